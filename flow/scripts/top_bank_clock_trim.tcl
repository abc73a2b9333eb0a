# ============================================================================
# top_bank_clock_trim.tcl : bank clock branch trimmed by threshold voltage
# ============================================================================

# An edit of eco_round.tcl on the routed top. The tree step leads the bank
# branch on placement estimates, and on the routed top the banks' registers
# stood up to 18 ps from the top's at FF, unevenly between the four bank
# pairs (run 51). A delay stage adds about 25 ps, too coarse for that. Each
# buffer of the branch (its head, the two pair buffers and the four column
# buffers, each column feeding two banks) therefore takes the flavour of
# the same cell that brings the banks nearest the top's mean at both
# corners. A flavour keeps the footprint and the pins, so no cell moves and
# the round keeps every wire (flavour_key in eco_round.tcl). Each buffer's
# change at the eight bank clock pins is timed alone in this session, the
# changes are summed for every choice, and the sum is added to the bank
# offsets that the flat sessions of the input measured
# (TOP_FLAT_HOLD_TABLES, func mode). The choice made is timed again whole.
source [file join [file dirname [info script]] clock_arrival.tcl]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Bank offsets from the flat sessions
# ----------------------------------------------------------------------------
set offsets [dict create]
foreach table $::env(TOP_FLAT_HOLD_TABLES) {
  set handle [open $table]
  set lines  [split [read $handle] \n]
  close $handle
  set mode   ""
  set corner ""
  set banks  {}
  set ended  0
  foreach line $lines {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      input {
        if {[lindex $fields 1] eq "mode"} { set mode [lindex $fields 2] }
        if {[lindex $fields 1] eq "corner"} { set corner [lindex $fields 2] }
      }
      bank { lappend banks [lindex $fields 1] }
      end { set ended [expr {[lindex $fields 1] eq "complete"}] }
    }
  }
  if {$mode ne "func"} {
    continue
  }
  if {!$ended || [llength $banks] != 8} {
    utl::error FLW 972 "$table is not a complete flat session with eight banks"
  }

  # Register means of each level, SRAM clock pins left out
  set sums [dict create]
  foreach line $lines {
    lassign [split $line \t] kind clock pin early late cell
    if {$kind ne "sink" || $clock ne "clk" || [string match fakeram* $cell]} {
      continue
    }
    set level top
    foreach bank $banks {
      if {[string first "$bank/" $pin] == 0} {
        set level $bank
      }
    }
    if {![dict exists $sums $level]} {
      dict set sums $level {0.0 0}
    }
    lassign [dict get $sums $level] sum count
    dict set sums $level [list [expr {$sum + ($early + $late) / 2.0}] [expr {$count + 1}]]
  }
  if {![dict exists $sums top]} {
    utl::error FLW 973 "$table lists no top register on clk"
  }
  lassign [dict get $sums top] sum count
  set top_mean [expr {$sum / $count}]
  foreach bank $banks {
    if {![dict exists $sums $bank]} {
      utl::error FLW 974 "$table lists no register of $bank on clk"
    }
    lassign [dict get $sums $bank] sum count
    dict set offsets $corner $bank [expr {$sum / $count - $top_mean}]
  }
}
foreach corner {slow fast} {
  if {![dict exists $offsets $corner]} {
    utl::error FLW 975 "no func flat session at the $corner corner among TOP_FLAT_HOLD_TABLES"
  }
}

# ----------------------------------------------------------------------------
# Branch buffers
# ----------------------------------------------------------------------------
set branch {clk_bank_0_0 clk_bank_1_0 clk_bank_1_1 clk_bank_2_0 clk_bank_2_1 clk_bank_2_2 clk_bank_2_3}
set buffers [dict create]
foreach name $branch {
  set inst [$block findInst ${name}_buffer]
  if {$inst eq "NULL"} {
    utl::error FLW 976 "the bank clock branch has no ${name}_buffer"
  }
  dict set buffers $name $inst
}
set banks [dict keys [dict get $offsets slow]]
set flavours {SL L R}

proc flavour_master {master flavour} {
  set name [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] "_ASAP7_75t_$flavour"]
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    utl::error FLW 977 "no cell $name"
  }
  return $found
}

proc flavour_of {inst} {
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour
  return $flavour
}

proc set_flavour {inst flavour} {
  $inst swapMaster [flavour_master [$inst getMaster] $flavour]
}

# Arrival at each bank clock pin, corner -> bank -> ps
proc bank_arrivals {banks} {
  set arrivals [dict create]
  foreach corner {slow fast} {
    foreach bank $banks {
      set arrival [clock_arrival $bank/clk $corner]
      if {$arrival eq ""} {
        utl::error FLW 971 "no propagated clk arrival at $bank/clk"
      }
      dict set arrivals $corner $bank $arrival
    }
  }
  return $arrivals
}

# Mean arrival at the top's own registers, corner -> ps
set top_clock_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  if {![string match u_bank* $name] && ![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend top_clock_pins $name
  }
}
proc top_mean {pins} {
  set means [dict create]
  foreach corner {slow fast} {
    dict set means $corner [mean_arrival $pins $corner]
  }
  return $means
}

# Worst bank offset from the top's mean over both corners, with the bank
# pins moved by shift (corner -> bank -> ps) and the top's mean by top_shift
proc worst_offset {offsets shift {top_shift {slow 0.0 fast 0.0}}} {
  set worst 0.0
  foreach corner {slow fast} {
    dict for {bank offset} [dict get $offsets $corner] {
      set moved [expr {$offset + [dict get $shift $corner $bank] - [dict get $top_shift $corner]}]
      set worst [expr {max($worst, abs($moved))}]
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Each buffer's flavours alone
# ----------------------------------------------------------------------------
set start [dict create]
dict for {name inst} $buffers {
  dict set start $name [flavour_of $inst]
}
set base     [bank_arrivals $banks]
set top_base [top_mean $top_clock_pins]
puts "Bank branch flavours as routed: [join [lmap name $branch {string cat $name = [dict get $start $name]}] {, }]"

set changes [dict create]
dict for {name inst} $buffers {
  foreach flavour $flavours {
    if {$flavour eq [dict get $start $name]} {
      continue
    }
    set_flavour $inst $flavour
    set arrivals [bank_arrivals $banks]
    foreach corner {slow fast} {
      foreach bank $banks {
        dict set changes $name $flavour $corner $bank \
          [expr {[dict get $arrivals $corner $bank] - [dict get $base $corner $bank]}]
      }
    }
    set_flavour $inst [dict get $start $name]
  }
}

# The starting flavours must time as before. A swap that dropped the nets'
# parasitics would read tens of ps early (seen with placement estimates,
# which the resizer drops on a swap; extracted SPEF stays).
set again [bank_arrivals $banks]
foreach corner {slow fast} {
  foreach bank $banks {
    if {abs([dict get $again $corner $bank] - [dict get $base $corner $bank]) > 0.5} {
      utl::error FLW 978 [format "%s/clk times %.1f ps at %s after the trial swaps, %.1f ps before" \
        $bank [dict get $again $corner $bank] $corner [dict get $base $corner $bank]]
    }
  }
}

# ----------------------------------------------------------------------------
# Every choice, by the summed changes
# ----------------------------------------------------------------------------
proc summed_shift {choice start changes banks} {
  set shift [dict create]
  foreach corner {slow fast} {
    foreach bank $banks {
      set sum 0.0
      dict for {name flavour} $choice {
        if {$flavour ne [dict get $start $name]} {
          set sum [expr {$sum + [dict get $changes $name $flavour $corner $bank]}]
        }
      }
      dict set shift $corner $bank $sum
    }
  }
  return $shift
}

set choices [list [dict create]]
foreach name $branch {
  set longer {}
  foreach choice $choices {
    foreach flavour $flavours {
      lappend longer [dict merge $choice [dict create $name $flavour]]
    }
  }
  set choices $longer
}

set kept [worst_offset $offsets [summed_shift $start $start $changes $banks]]
set best [list $kept 0 $start]
foreach choice $choices {
  set worst   [worst_offset $offsets [summed_shift $choice $start $changes $banks]]
  set swapped 0
  foreach name $branch {
    if {[dict get $choice $name] ne [dict get $start $name]} {
      incr swapped
    }
  }
  lassign $best best_worst best_swapped
  if {$worst < $best_worst - 0.05 || ($worst < $best_worst + 0.05 && $swapped < $best_swapped)} {
    set best [list $worst $swapped $choice]
  }
}
lassign $best predicted swapped choice
puts [format "Bank branch choice of %d: worst bank %.1f ps from the top's mean by the summed changes, %.1f ps as routed" \
  [llength $choices] $predicted $kept]

# ----------------------------------------------------------------------------
# The choice timed whole
# ----------------------------------------------------------------------------
# A change must gain half a picosecond, so that a second round keeps the
# first's choice where the first met its aim
dict for {name flavour} $choice {
  set_flavour [dict get $buffers $name] $flavour
}
set arrivals [bank_arrivals $banks]
set shift [dict create]
foreach corner {slow fast} {
  foreach bank $banks {
    dict set shift $corner $bank [expr {[dict get $arrivals $corner $bank] - [dict get $base $corner $bank]}]
  }
}
set top_now   [top_mean $top_clock_pins]
set top_shift [dict create]
foreach corner {slow fast} {
  dict set top_shift $corner [expr {[dict get $top_now $corner] - [dict get $top_base $corner]}]
}
set timed [worst_offset $offsets $shift $top_shift]
foreach corner {slow fast} {
  puts [format "Bank branch trial at %-4s: top mean %+5.1f ps, bank offsets %s" $corner [dict get $top_shift $corner] \
    [join [lmap bank $banks {format "%s %+5.1f" $bank [expr {[dict get $offsets $corner $bank] \
      + [dict get $shift $corner $bank] - [dict get $top_shift $corner]}]}] {, }]]
}
if {$kept - $timed < 0.5} {
  dict for {name flavour} $start {
    set_flavour [dict get $buffers $name] $flavour
  }
  puts [format "Bank branch kept as routed: worst bank %.1f ps from the top's mean (%.1f ps with the choice timed)" \
    $kept $timed]
} else {
  puts [format "Bank branch trimmed to %s: worst bank %.1f ps from the top's mean (%.1f ps summed, %.1f ps before)" \
    [join [lmap name $branch {string cat $name = [dict get $choice $name]}] {, }] $timed $predicted $kept]
}
