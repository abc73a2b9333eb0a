# ============================================================================
# top_grt_pre.tcl : repair margin and hold cells at global route
# ============================================================================

# The bank lost 22 ps of setup from global to detailed route before its
# repair at global route had a margin, so the top's has one too
set ::env(SETUP_SLACK_MARGIN) 15

source [file join [file dirname [info script]] hold_cells.tcl]
free_hold_delay_cells
