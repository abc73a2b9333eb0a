# ============================================================================
# swap_scan_inputs.tcl : deliberate test bug, two scan flops swap inputs
# ============================================================================
# Usage: openroad -exit -no_splash tests/faults/swap_scan_inputs.tcl
#   env UMQ_NETLIST       bank netlist
#   env UMQ_CHAIN_REPORT  chain order from the stitching
#   env UMQ_BAD_NETLIST   damaged copy

# Flops 500 and 501 of chain 2 take each other's scan input. Flop 500 then
# holds its own output and leaves the chain, which becomes one flop shorter
# and changes polarity.
set chain     2
set positions {500 501}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x64.lef
suppress_message ORD 2011
read_verilog $::env(UMQ_NETLIST)
link_design umq_bank
set block [ord::get_db_block]

# Flops by position
# The report and the netlist escape names differently, so both are compared
# without backslashes.
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set handle  [open $::env(UMQ_CHAIN_REPORT)]
set current -1
set flops   {}
while {[gets $handle line] >= 0} {
  regexp {^chain ([0-9]+):} $line -> current
  if {$current == $chain && [regexp {^\s+([0-9]+)\s+(\S+)} $line -> position name] && $position in $positions} {
    lappend flops [dict get $by_name [string map {\\ {}} $name]]
  }
}
close $handle
if {[llength $flops] != 2} {
  utl::error FLW 910 "chain $chain has no flops at positions $positions"
}

# Swap
lassign $flops first second
set first_net  [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net
puts "Swapped the scan inputs of [$first getName] and [$second getName]"

write_verilog $::env(UMQ_BAD_NETLIST)
