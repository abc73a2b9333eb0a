# ============================================================================
# top_swap_scan_inputs.tcl : deliberate test bug, two top flops swap inputs
# ============================================================================
# Usage: openroad -exit -no_splash tests/scan/top_swap_scan_inputs.tcl
#   env UMQ_NETLIST       top netlist or database
#   env UMQ_CHAIN_REPORT  top chain order from the stitching
#   env UMQ_BAD_NETLIST   damaged netlist

# Top flops 10 and 11 of chain 1, behind its eight bank chains, take each
# other's scan input. Flop 10 then holds its own output and leaves the
# chain, which becomes one flop shorter and changes polarity.
set chain     1
set positions {10 11}

# Flops by position
set handle  [open $::env(UMQ_CHAIN_REPORT)]
set current -1
set position 0
set flops   {}
while {[gets $handle line] >= 0} {
  if {[regexp {^chain ([0-9]+):} $line -> current]} {
    set position 0
  } elseif {$current == $chain && [regexp {^\s+(\S+)\s+[-0-9.]+\s+[-0-9.]+\s*$} $line -> name]} {
    if {$position in $positions} {
      lappend flops [string map {\\ {}} $name]
    }
    incr position
  }
}
close $handle
if {[llength $flops] != 2} {
  utl::error FLW 911 "chain $chain has no top flops at positions $positions"
}

# Netlist of a database
set netlist $::env(UMQ_NETLIST)
if {[string match *.odb $netlist]} {
  set ::env(UMQ_ODB)     $netlist
  set ::env(UMQ_NETLIST) [file rootname $::env(UMQ_BAD_NETLIST)]_source.v
  source [file join [file dirname [info script]] scan_netlist.tcl]
  set netlist $::env(UMQ_NETLIST)
}
set handle [open $netlist]
set text   [read $handle]
close $handle

# Scan input of each flop in the text
# An escaped Verilog name starts with a backslash and ends at a space.
set inputs {}
foreach flop $flops {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $flop]} {
    set start [string first " $flop (" $text]
  } else {
    set start [string first "\\$flop " $text]
  }
  set end [string first ");" $text $start]
  if {$start < 0 || $end < 0
      || ![regexp -indices -start $start {\.SI\(([^)]*)\)} $text -> net] || [lindex $net 0] > $end} {
    utl::error FLW 912 "no scan input of $flop in $netlist"
  }
  lappend inputs $net
}

# Swap, later one first, so that the earlier indices hold
lassign $inputs first second
set first_net  [string range $text {*}$first]
set second_net [string range $text {*}$second]
foreach range [lsort -integer -decreasing -index 0 [list $first $second]] {
  set net [expr {$range eq $first ? $second_net : $first_net}]
  set text [string replace $text {*}$range $net]
}
puts "Swapped the scan inputs of [lindex $flops 0] ($first_net) and [lindex $flops 1] ($second_net)"

set handle [open $::env(UMQ_BAD_NETLIST) w]
puts -nonewline $handle $text
close $handle
