# ============================================================================
# top_place_repair.tcl : setup repair of the placed top
# ============================================================================

# The stock flow repairs setup only once the clock tree is built. The top
# repairs its long paths here already, while cells can still move, so that
# the placed database shows what the RTL leaves. Hold waits for the tree.
estimate_parasitics -placement

# Repair keeps 30 ps of setup slack in hand, because the port paths into
# the middle of the spine lose up to 31 ps to the 5% derate once the clock
# paths that they do not share are built. The place stage does not pass the
# flow's SETUP_SLACK_MARGIN on, so the margin binds this repair alone.
set ::env(SETUP_SLACK_MARGIN) 30
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 831 "Placement violations after setup repair [check_placement -verbose]."
estimate_parasitics -placement
