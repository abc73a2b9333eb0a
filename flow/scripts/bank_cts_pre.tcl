# ============================================================================
# bank_cts_pre.tcl : clock wire model and SRAM clock pins before the tree
# ============================================================================

# The platform estimates clock wires at the M2 to M3 resistance; the tree is
# routed on M5 and above, so its wires are estimated on M5.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, which clocked the SRAMs
# well ahead of the flops and cost hold buffers on every SRAM input. The
# SRAM clock pins are taken off the clock net here and joined to the
# register tree after it is built (bank_cts_post.tcl).
set block [ord::get_db_block]
set ::umq_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match "fakeram*" [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::umq_sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "SRAM clock pins taken off the clock net: [llength $::umq_sram_clock_pins]"
