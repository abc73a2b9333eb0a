# ============================================================================
# top_cts_pre.tcl : clock wire model and the top's own trunk
# ============================================================================

# The platform estimates clock wires at the M2 to M3 resistance. The tree's
# trunk runs on M5 and above, so its wires are estimated on M5.
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] top_clock_trunk.tcl]
