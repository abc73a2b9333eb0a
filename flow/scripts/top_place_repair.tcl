# ============================================================================
# top_place_repair.tcl : setup repair of the placed top
# ============================================================================

# The stock flow repairs setup only once the clock tree is built. The top
# repairs its long paths here already, while cells can still move, so that
# the placed database shows what the RTL leaves. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 831 "Placement violations after setup repair [check_placement -verbose]."
estimate_parasitics -placement
