# ============================================================================
# bank_grt_pre.tcl : repair margins for the global route stage
# ============================================================================

# Against global route's estimates, the detailed route of run 7 cost 22 ps
# of setup on the worst path and up to 14 ps of hold at the descriptor SRAM
# data pins. The repair at global route works to margins that cover them.
# The clock tree stage keeps the configuration's own margins.
set ::env(SETUP_SLACK_MARGIN) 15
set ::env(HOLD_SLACK_MARGIN)  15
