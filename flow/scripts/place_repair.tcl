# ============================================================================
# place_repair.tcl : setup repair of the placed bank before legalisation
# ============================================================================

# The stock flow repairs setup only once the clock tree is built. The
# placer's buffering of the row-table selects left them up to 130 ps short
# at the slow corner, which sizing recovers before the tree is built.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp

# Buffers added by repair join the supplies
global_connect
