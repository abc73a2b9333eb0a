# ============================================================================
# top_cts_post.tcl : port budgets on the built tree, then timing repair
# ============================================================================

# The port budgets follow the mean clock arrival, which only the built tree
# gives, so the constraints are read again here (the flow has unset
# SDC_FILE by now).
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Cells added by the tree and by repair join the supplies
global_connect
