# ============================================================================
# top_cts_pre.tcl : clock wire model before the top's tree
# ============================================================================

# The platform estimates clock wires at the M2 to M3 resistance. The tree's
# trunk runs on M5 and above, so its wires are estimated on M5.
set_wire_rc -clock -layer M5
