# ============================================================================
# bank_close.tcl : ECO round edit that closes the routed bank
# ============================================================================

# The routed database's SDC set the SRAM clock pins' hold uncertainty alone,
# and a pin's uncertainty replaces the clock's for both checks, so the flow
# timed the SRAM inputs with no setup uncertainty. Sign-off found 17 address
# paths short by up to 26 ps. The pins get the clock's 30 ps here, as the
# flow constraints now give them.
set_clock_uncertainty -setup 30 [get_pins */u_ram/clk]

# The router stopped on the scan enable pin of a successor flop that the
# round did not touch (DRT-1231, no access point) while the old wire of its
# net still ended there. That net is routed again.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_rows/successor*248*_DFFE_PP_} [$inst getName]]} {
    lappend ::eco_reroute_nets [[[$inst findITerm SE] getNet] getName]
  }
}
