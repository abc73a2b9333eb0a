# ============================================================================
# umq_bank.flow.sdc : functional constraints for the layout flow
# ============================================================================

# The flow repairs a single set of constraints: the functional ones, with
# scan_en and test_mode left free. The scan enable then gets its buffer tree
# and the shift paths their hold repair, which case analysis would hide.
# Sign-off holds both inputs constant in each mode.
source $::env(BANK_FUNC_SDC)

unset_case_analysis [get_ports {scan_en test_mode}]

# Repair works to a transition limit 40 ps inside the sign-off's 320 ps, so
# that the lane fan-out in the key store is buffered with room to spare
set_max_transition 280 [current_design]

# The detailed route of run 7 cost up to 14 ps of hold at the descriptor
# SRAMs' data pins against global route's estimates. Repair sees 15 ps more
# hold uncertainty at every SRAM clock pin, and the specification's 10 ps
# elsewhere. An uncertainty set on a pin replaces the clock's for both
# checks, so the pins carry the clock's setup uncertainty as well.
set_clock_uncertainty -setup 30 [get_pins */u_ram/clk]
set_clock_uncertainty -hold 25 [get_pins */u_ram/clk]
