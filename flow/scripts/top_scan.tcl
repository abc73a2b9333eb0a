# ============================================================================
# top_scan.tcl : top scan flops joined behind the bank chains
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
# half of the flops and back along the north half, then does the same to the
# west, so that the chain ends at the centre again.
proc chain_order {flops centre} {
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
    lappend order {*}[column_order [lrange $part 0 [expr {$half - 1}]] $outward]
    lappend order {*}[column_order [lrange $part $half end] $inward]
  }
  return $order
}

# Order that enters from the last bank's side of the spine at its far end,
# sweeps back to x = centre, goes out along the north half of the other side
# and comes back along its south half, to leave for the central channel.
proc spine_order {flops centre entry} {
  set near {}
  set far  {}
  foreach flop $flops {
    if {([lindex $flop 1] >= $centre) == ($entry eq "east")} {
      lappend near $flop
    } else {
      lappend far $flop
    }
  }
  set exit [expr {$entry eq "east" ? "west" : "east"}]
  set far  [lsort -integer -index 2 $far]
  set half [expr {[llength $far] / 2}]
  set order [column_order $near $exit]
  lappend order {*}[column_order [lrange $far $half end] $exit]
  lappend order {*}[column_order [lrange $far 0 [expr {$half - 1}]] $entry]
  return $order
}

# Order that comes down the central channel, then goes out west along the
# upper rows of the strip under the banks and back along its lower rows, and
# the same to the east, so that it ends beside the scan pins.
proc channel_order {column strip centre} {
  set order {}
  foreach flop [lsort -integer -decreasing -index 2 $column] {
    lappend order [lindex $flop 0]
  }
  set east {}
  set west {}
  foreach flop $strip {
    if {[lindex $flop 1] >= $centre} {
      lappend east $flop
    } else {
      lappend west $flop
    }
  }
  foreach part [list $west $east] outward {west east} inward {east west} {
    set part [lsort -integer -decreasing -index 2 $part]
    set half [expr {[llength $part] / 2}]
    lappend order {*}[column_order [lrange $part 0 [expr {$half - 1}]] $outward]
    lappend order {*}[column_order [lrange $part $half end] $inward]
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

# Chains 0-3 keep the wire from scan_in[k] to the first bank and take the
# top flops between the last bank and the port buffer of scan_out[k].
# Repeaters that placement put on the old wire from that bank to the pin go,
# and the port buffer moves to the pin, as the chain now ends beside it.
set heads       {}
set tails       {}
set first_banks {}
set last_banks  {}
set entries     {}
for {set k 0} {$k < 4} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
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
      set net [[$load findITerm Y] getNet]
    } else {
      utl::error FLW 824 "scan_in\[$k\] reaches [$load getName] before a bank"
    }
  }
  lappend first_banks "[[$bank_pin getInst] getName] [[$bank_pin getMTerm] getName]"

  set scan_out     [$block findBTerm "scan_out\[$k\]"]
  set port_buffer  NULL
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "NULL" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    utl::error FLW 827 "scan_out\[$k\] has no port buffer"
  }
  set buffer_input [$port_buffer findITerm A]
  set net [$buffer_input getNet]
  $buffer_input disconnect
  set bank_pin NULL
  while {$bank_pin eq "NULL"} {
    set drivers {}
    set loads   {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {[llength $drivers] != 1 || [llength $loads] != 0 || [llength [$net getBTerms]] != 0} {
      utl::error FLW 828 "scan_out\[$k\] branches before it reaches a bank"
    }
    set iterm  [lindex $drivers 0]
    set driver [$iterm getInst]
    if {[[$driver getMaster] getType] eq "BLOCK"} {
      set bank_pin $iterm
    } elseif {[string match BUF* [[$driver getMaster] getName]]} {
      set next [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $next
    } else {
      utl::error FLW 829 "scan_out\[$k\] is driven from [$driver getName] after a bank"
    }
  }
  set pin [$scan_out getBBox]
  $port_buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
  $port_buffer setPlacementStatus PLACED
  lappend last_banks "[[$bank_pin getInst] getName] [[$bank_pin getMTerm] getName]"
  lappend entries    [[$bank_pin getBBox] xMin]
  lappend heads $net
  lappend tails $buffer_input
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

# Chain 4 takes the hclk flops and returns to the centre for scan_out[4]
set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
set orders [lrepeat 4 {}]
lappend orders [chain_order $fabric_flops $centre]

# The central channel and the strip under the lower bank row
set core        [$block getCoreArea]
set middle      [expr {([$core yMin] + [$core yMax]) / 2}]
set spine_south [$core yMin]
set bank_bottom [$core yMax]
set gap_west    [$core xMin]
set gap_east    [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] > $middle} {
    continue
  }
  set spine_south [expr {max($spine_south, [$box yMax])}]
  set bank_bottom [expr {min($bank_bottom, [$box yMin])}]
  if {[$box xMax] <= $centre} {
    set gap_west [expr {max($gap_west, [$box xMax])}]
  }
  if {[$box xMin] >= $centre} {
    set gap_east [expr {min($gap_east, [$box xMin])}]
  }
}

set column {}
set strip  {}
set spine  {}
foreach flop $core_flops {
  lassign $flop inst x y
  if {$y < $bank_bottom} {
    lappend strip $flop
  } elseif {$y < $spine_south && $x >= $gap_west && $x < $gap_east} {
    lappend column $flop
  } else {
    lappend spine $flop
  }
}

# Chains 0-3 share the clk flops evenly, counting a synchronizer as two. The
# channel flops are dealt out in turn from the pin end of one path through
# the channel, so that every chain ends beside the scan pins. The spine flops
# then go in four bands from south to north, each sized to fill its chain.
set weight {}
set total  0
foreach flop $core_flops {
  set inst [lindex $flop 0]
  dict set weight $inst [expr {[dict exists $second_stage [$inst getName]] ? 2 : 1}]
  incr total [dict get $weight $inst]
}
set targets {}
for {set k 0} {$k < 4} {incr k} {
  lappend targets [expr {$total / 4 + ($k < $total % 4)}]
}

set channel_parts [lrepeat 4 {}]
set filled        [lrepeat 4 0]
set path          [channel_order $column $strip $centre]
set count         [llength $path]
for {set i 0} {$i < $count} {incr i} {
  set inst [lindex $path $i]
  set k    [expr {($count - 1 - $i) % 4}]
  lset channel_parts $k end+1 $inst
  lset filled $k [expr {[lindex $filled $k] + [dict get $weight $inst]}]
}

set spine [lsort -integer -index 2 $spine]
set next  0
for {set k 0} {$k < 4} {incr k} {
  set band {}
  set need [expr {[lindex $targets $k] - [lindex $filled $k]}]
  while {$next < [llength $spine] && ($need > 0 || $k == 3)} {
    set flop [lindex $spine $next]
    lappend band $flop
    incr need -[dict get $weight [lindex $flop 0]]
    incr next
  }
  set entry [expr {[lindex $entries $k] >= $centre ? "east" : "west"}]
  lset orders $k [concat [spine_order $band $centre $entry] [lindex $channel_parts $k]]
}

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
  set length   [llength $chain]
  set polarity [expr {$length % 2 ? "inverting" : "true"}]
  if {$k < 4} {
    set banks "[lindex $first_banks $k] ... [lindex $last_banks $k]"
    puts $report "chain $k: scan_in\[$k\] -> $banks -> $length top flops ($polarity) -> scan_out\[$k\]"
  } else {
    puts $report "chain $k: scan_in\[$k\] -> $length top flops ($polarity) -> scan_out\[$k\]"
  }
  foreach flop $chain {
    lassign [$flop getLocation] x y
    puts $report [format "  %-70s %9.3f %9.3f" [$flop getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  utl::info FLW 826 "scan chain $k: $length top flops before scan_out\[$k\]"
}
close $report
