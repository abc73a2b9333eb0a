# ============================================================================
# top_scan.tcl : top scan flops joined ahead of the bank chains
# ============================================================================

source [file join [file dirname [info script]] scan_ports.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Boustrophedon order in columns of five microns, going east or west
proc column_order {flops direction} {
  set width   [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {[lindex $flop 1] / $width}] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$direction eq "west"} {
    set keys [lreverse $keys]
  }
  set order {}
  set north 1
  foreach key $keys {
    set column [lsort -integer -index 2 [dict get $columns $key]]
    if {!$north} {
      set column [lreverse $column]
    }
    foreach flop $column {
      lappend order [lindex $flop 0]
    }
    set north [expr {!$north}]
  }
  return $order
}

# Order that leaves the scan pins at x = centre, goes east along the south
# half of the flops and back along the north half, then west. With
# return_west the west part comes back too, so that the chain ends at the
# centre again.
proc chain_order {flops centre return_west} {
  set east {}
  set west {}
  foreach flop $flops {
    if {[lindex $flop 1] >= $centre} {
      lappend east $flop
    } else {
      lappend west $flop
    }
  }
  set order {}
  foreach part [list $east $west] outward {east west} inward {west east} {
    set part  [lsort -integer -index 2 $part]
    set half  [expr {[llength $part] / 2}]
    set south [lrange $part 0 [expr {$half - 1}]]
    set north [lrange $part $half end]
    if {$outward eq "west" && !$return_west} {
      lappend order {*}[column_order $part west]
    } else {
      lappend order {*}[column_order $south $outward]
      lappend order {*}[column_order $north $inward]
    }
  }
  return $order
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
set domain {}
foreach clock {clk hclk} {
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    dict set domain [[sta::sta_to_db_inst $register] getName] $clock
  }
}

# A synchronizer's second stage rides right behind its first, so that no
# chain ends on a first stage.
set core_flops   {}
set fabric_flops {}
set second_stage {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(.*_sync/)q((?:\\?\[[0-9]+\\?\])?)(\$.*)$} $name -> unit bit suffix]} {
    set first [$block findInst "${unit}meta${bit}${suffix}"]
    if {$first ne "NULL" && [string match SDFH* [[$first getMaster] getName]]} {
      dict set second_stage [$first getName] $inst
      continue
    }
  }
  if {![dict exists $domain $name]} {
    utl::error FLW 821 "scan flop $name is clocked by neither clk nor hclk"
  }
  lassign [$inst getLocation] x y
  if {[dict get $domain $name] eq "clk"} {
    lappend core_flops [list $inst $x $y]
  } else {
    lappend fabric_flops [list $inst $x $y]
  }
}

# ----------------------------------------------------------------------------
# Chain heads and tails
# ----------------------------------------------------------------------------

# The port buffer that buffer_ports gave the other inputs
set buffer_master NULL
foreach bterm [$block getBTerms] {
  set loads [[$bterm getNet] getITerms]
  if {[$bterm getIoType] eq "INPUT" && [llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set buffer_master $master
      break
    }
  }
}
if {$buffer_master eq "NULL"} {
  utl::error FLW 822 "no port buffer to copy"
}

# Chains 0-3 run from the port buffer of scan_in[k] into the first bank.
# Repeaters that placement put on the old wire to that bank go, as the
# chain now starts beside the pins.
set heads {}
set tails {}
for {set k 0} {$k < 4} {incr k} {
  set port_net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set port_buffer [[lindex [$port_net getITerms] 0] getInst]
  set head [[$port_buffer findITerm Y] getNet]
  set net  $head
  set bank_pin NULL
  while {$bank_pin eq "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      utl::error FLW 823 "scan_in\[$k\] branches before it reaches a bank"
    }
    set iterm [lindex $loads 0]
    set load  [$iterm getInst]
    if {[[$load getMaster] getType] eq "BLOCK"} {
      set bank_pin $iterm
    } elseif {[string match BUF* [[$load getMaster] getName]]} {
      set next [[$load findITerm Y] getNet]
      odb::dbInst_destroy $load
      if {$net ne $head} {
        odb::dbNet_destroy $net
      }
      set net $next
    } else {
      utl::error FLW 824 "scan_in\[$k\] reaches [$load getName] before a bank"
    }
  }
  $bank_pin disconnect
  if {$net ne $head} {
    odb::dbNet_destroy $net
  }
  lappend heads $head
  lappend tails $bank_pin
}

# Chain 4 gets the input buffer that buffer_ports skipped, as scan_in[4] had
# no load, and its output buffer in place of the tie cell that held it low.
set scan_in  [$block findBTerm "scan_in\[4\]"]
set buffered [odb::dbNet_create $block scan_in_4_buffered]
set buffer   [odb::dbInst_create $block $buffer_master scan_in_4_port_buffer]
[$buffer findITerm A] connect [$scan_in getNet]
[$buffer findITerm Y] connect $buffered
set pin [$scan_in getBBox]
$buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
$buffer setPlacementStatus PLACED
lappend heads $buffered

set buffer [scan_out_port_buffer $block "scan_out\[4\]" $buffer_master scan_out_4_port_buffer]
lappend tails [$buffer findITerm A]

# ----------------------------------------------------------------------------
# Chain orders
# ----------------------------------------------------------------------------

# Chains 0-3 take the clk flops in four bands of the die from south to north.
# Each leaves the scan pins in the central channel, loops through the east
# half and ends in the west half, near the first bank's ports. Chain 4 takes
# the hclk flops and returns to the centre for scan_out[4].
set centre     [expr {([$pin xMin] + [$pin xMax]) / 2}]
set core_flops [lsort -integer -index 2 $core_flops]
set count      [llength $core_flops]
set orders     {}
for {set k 0} {$k < 4} {incr k} {
  set band [lrange $core_flops [expr {$k * $count / 4}] [expr {($k + 1) * $count / 4 - 1}]]
  lappend orders [chain_order $band $centre 0]
}
lappend orders [chain_order $fabric_flops $centre 1]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/3_scan_chains_top.rpt w]
for {set k 0} {$k < 5} {incr k} {
  set chain {}
  foreach flop [lindex $orders $k] {
    lappend chain $flop
    if {[dict exists $second_stage [$flop getName]]} {
      lappend chain [dict get $second_stage [$flop getName]]
    }
  }

  set previous [lindex $heads $k]
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set tail [lindex $tails $k]
  $tail connect $previous

  # SDFH drives !SI, so the top part inverts when it holds an odd count
  set length [llength $chain]
  set target [expr {$k < 4 ? "[[$tail getInst] getName] scan_in\[$k\]" : "scan_out\[4\]"}]
  puts $report "chain $k: scan_in\[$k\] -> $length top flops ([expr {$length % 2 ? "inverting" : "true"}]) -> $target"
  foreach flop $chain {
    lassign [$flop getLocation] x y
    puts $report [format "  %-70s %9.3f %9.3f" [$flop getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  utl::info FLW 826 "scan chain $k: $length top flops before $target"
}
close $report
