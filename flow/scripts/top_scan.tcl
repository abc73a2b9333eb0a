# ============================================================================
# top_scan.tcl : top scan flops joined behind the bank chains
# ============================================================================

source [file join [file dirname [info script]] scan_ports.tcl]
source [file join [file dirname [info script]] clock_regions.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Boustrophedon order in bands five microns wide, going east, west, north
# or south. Flops are lists of instance, x and y.
proc band_order {flops direction} {
  set width  [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set along  [expr {$direction in {east west} ? 1 : 2}]
  set across [expr {3 - $along}]
  set bands  {}
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop $along] / $width}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$direction in {west south}} {
    set keys [lreverse $keys]
  }
  set order   {}
  set forward 1
  foreach key $keys {
    set band [lsort -integer -index $across [dict get $bands $key]]
    if {!$forward} {
      set band [lreverse $band]
    }
    lappend order {*}$band
    set forward [expr {!$forward}]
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
    lappend order {*}[band_order [lrange $part 0 [expr {$half - 1}]] $outward]
    lappend order {*}[band_order [lrange $part $half end] $inward]
  }
  return [lmap flop $order {lindex $flop 0}]
}

# Tap region and clock branch of a flop: free, or the clock gate on its CLK
proc clock_group {bounds inst} {
  set branch free
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set branch [[$iterm getInst] getName]
    }
  }
  return [list [clock_region $bounds $inst] $branch]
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

# Neighbours on different taps or branches differ by 10 to 40 ps of clock
# arrival, and the short QN to SI wire then needs hold buffers. Chains 0-3
# therefore pass through whole groups of flops that share a tap region and
# a branch: the free branch, or the clock gate as synthesized, since the
# tree step clones a gate per region later. A synchronizer goes with its
# first stage.
set bounds   [clock_regions $block]
set group_of {}
set spine    {}
set channels {}
foreach flop $core_flops {
  set inst  [lindex $flop 0]
  set group [clock_group $bounds $inst]
  dict set group_of $inst $group
  if {[dict exists $second_stage [$inst getName]]} {
    set second [dict get $second_stage [$inst getName]]
    dict set group_of $second [clock_group $bounds $second]
  }
  if {[string is integer [lindex $group 0]]} {
    dict lappend spine $group $flop
  } else {
    dict lappend channels $group $flop
  }
}

# Chains 0-3 share the clk flops evenly, counting a synchronizer as two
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

# Every chain ends on a group south of the spine, walked along its longer
# side towards the scan pins. The heaviest walk is dealt alternately into
# two until each chain can end on one. Walks go to the chain with the
# lightest end so far.
set walks {}
dict for {group flops} $channels {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set west  [tcl::mathfunc::min {*}$xs]
  set east  [tcl::mathfunc::max {*}$xs]
  set south [tcl::mathfunc::min {*}$ys]
  set north [tcl::mathfunc::max {*}$ys]
  if {$east - $west >= $north - $south} {
    set direction [expr {$west + $east < 2 * $centre ? "east" : "west"}]
  } else {
    set direction [expr {$south + $north > 2 * [$pin yMin] ? "south" : "north"}]
  }
  set walk [band_order $flops $direction]
  lappend walks [list [tcl::mathop::+ {*}[lmap flop $walk {dict get $weight [lindex $flop 0]}]] $walk]
}
while {[llength $walks] < 4} {
  set walks [lsort -integer -decreasing -index 0 $walks]
  set walks [lassign $walks heaviest]
  set walk  [lindex $heaviest 1]
  if {[llength $walk] < 2} {
    utl::error FLW 825 "too few clk flops south of the spine to end four chains beside the scan pins"
  }
  foreach start {0 1} {
    set half {}
    for {set i $start} {$i < [llength $walk]} {incr i 2} {
      lappend half [lindex $walk $i]
    }
    lappend walks [list [tcl::mathop::+ {*}[lmap flop $half {dict get $weight [lindex $flop 0]}]] $half]
  }
}
set ends   [lrepeat 4 {}]
set filled [lrepeat 4 0]
foreach entry [lsort -integer -decreasing -index 0 $walks] {
  lassign $entry load walk
  set k [lsearch -exact $filled [tcl::mathfunc::min {*}$filled]]
  lset ends $k [concat [lindex $ends $k] $walk]
  lset filled $k [expr {[lindex $filled $k] + $load}]
}

# The spine groups are walked region by region from the last bank's end of
# the spine, and the groups of a region alternate in direction, so that the
# last one leaves towards the next region. The chain whose end starts
# nearest the last bank takes the first group and a piece of the walk from
# there on. The others begin on the next three groups, near the last bank
# too, and then take the following pieces.
set outward [expr {[lindex $entries 0] >= $centre ? "west" : "east"}]
set inward  [expr {$outward eq "west" ? "east" : "west"}]
set regions [lsort -integer -unique [lmap group [dict keys $spine] {lindex $group 0}]]
if {$outward eq "west"} {
  set regions [lreverse $regions]
}
set group_walks {}
foreach region $regions {
  set groups    [lsort -index 1 [lsearch -all -inline -index 0 [dict keys $spine] $region]]
  set direction [expr {[llength $groups] % 2 ? $outward : $inward}]
  foreach group $groups {
    lappend group_walks [band_order [dict get $spine $group] $direction]
    set direction [expr {$direction eq "west" ? "east" : "west"}]
  }
}

set ranked {}
for {set k 0} {$k < 4} {incr k} {
  lappend ranked [list $k [lindex $ends $k 0 1]]
}
set ranked [lsort -integer -index 1 $ranked]
if {$outward eq "west"} {
  set ranked [lreverse $ranked]
}
set ranked [lmap entry $ranked {lindex $entry 0}]

set openings [lrepeat 4 {}]
foreach k [lrange $ranked 1 end] walk [lrange $group_walks 1 3] {
  lset openings $k $walk
}
set path [concat [lindex $group_walks 0] {*}[lrange $group_walks 4 end]]
set next 0
foreach k $ranked {
  set piece {}
  set need  [expr {[lindex $targets $k] - [lindex $filled $k]}]
  foreach flop [lindex $openings $k] {
    incr need -[dict get $weight [lindex $flop 0]]
  }
  while {$next < [llength $path] && ($need > 0 || $k == [lindex $ranked end])} {
    set flop [lindex $path $next]
    lappend piece $flop
    incr need -[dict get $weight [lindex $flop 0]]
    incr next
  }
  lset orders $k [lmap flop [concat [lindex $openings $k] $piece [lindex $ends $k]] {lindex $flop 0}]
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
  if {$k < 4} {
    set changes 0
    for {set i 1} {$i < $length} {incr i} {
      if {[dict get $group_of [lindex $chain $i]] ne [dict get $group_of [lindex $chain $i-1]]} {
        incr changes
      }
    }
    utl::info FLW 832 "scan chain $k: $changes changes of clock tap or branch between top flops"
  }
}
close $report
