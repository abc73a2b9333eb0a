# ============================================================================
# umq.flow.sdc : functional constraints for the top's layout flow
# ============================================================================

# The flow repairs one set of constraints, the functional ones with scan_en
# and test_mode left free, so that the shift paths get their hold repair.
# Sign-off holds both inputs constant in each mode.
source $::env(TOP_FUNC_SDC)

unset_case_analysis [get_ports {scan_en test_mode}]

# Repair works to a transition limit 40 ps inside the sign-off's 320 ps
set_max_transition 280 [current_design]
