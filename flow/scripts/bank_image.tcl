# ============================================================================
# bank_image.tcl : layout picture of a placed or routed bank database
# ============================================================================

# Run as openroad -no_settings -exit bank_image.tcl with LAYOUT_DB and
# LAYOUT_PNG in the environment, and QT_QPA_PLATFORM=offscreen without a
# display. M1 and M2 are left out, so cells show as outlines beside the SRAMs,
# pins, blockages, power straps and the M6 band kept for the top.
read_db $::env(LAYOUT_DB)

save_image -width 1200 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  $::env(LAYOUT_PNG)
