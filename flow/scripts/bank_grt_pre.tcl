# ============================================================================
# bank_grt_pre.tcl : repair margin for the global route stage
# ============================================================================

# Against global route's estimates, the detailed route of run 7 cost 22 ps
# of setup on the worst path, so the setup repair at global route works to a
# margin that covers it. The hold margin stays the configuration's, and the
# flow constraints widen hold only at the SRAM clock pins, where the loss was.
set ::env(SETUP_SLACK_MARGIN) 15

source [file join [file dirname [info script]] hold_cells.tcl]
free_hold_delay_cells
