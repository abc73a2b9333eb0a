# ============================================================================
# top_bank_clock_trim.tcl : bank clock branch trimmed by threshold voltage
# ============================================================================

# An edit of eco_round.tcl on the routed top. The tree step leads the bank
# branch on placement estimates, and on the routed top the banks' registers
# came 12.7 to 16.8 ps before the top's at SS and 1.4 to 3.3 ps at FF (runs
# 39 to 44). A delay stage adds about 25 ps, too coarse for that. The
# branch's head and its two pair buffers therefore take the flavour of the
# same cell whose delay brings the banks nearest the top's mean at both
# corners. A flavour keeps the footprint and the pins, so no cell moves and
# no wire changes. Each flavour's change at the bank clock pins is timed in
# this session and added to the bank offsets that the flat sessions of the
# input measured (TOP_FLAT_HOLD_TABLES, func mode).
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
# Flavours of the branch's first two levels
# ----------------------------------------------------------------------------
set head  [$block findInst clk_bank_0_0_buffer]
set pairs [lmap side {0 1} {$block findInst clk_bank_1_${side}_buffer}]
if {$head eq "NULL" || "NULL" in $pairs} {
  utl::error FLW 976 "the bank clock branch has no clk_bank_0_0 or clk_bank_1_* buffer"
}
set bank_pins [lmap bank [dict keys [dict get $offsets slow]] {string cat $bank /clk}]

proc flavour_master {master flavour} {
  set name [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] "_ASAP7_75t_$flavour"]
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    utl::error FLW 977 "no cell $name"
  }
  return $found
}

proc set_flavours {head pairs head_flavour pair_flavour} {
  $head swapMaster [flavour_master [$head getMaster] $head_flavour]
  foreach pair $pairs {
    $pair swapMaster [flavour_master [$pair getMaster] $pair_flavour]
  }
}

proc flavour_of {inst} {
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour
  return $flavour
}

set start_head [flavour_of $head]
set start_pair [flavour_of [lindex $pairs 0]]
set base [dict create]
foreach corner {slow fast} {
  dict set base $corner [mean_arrival $bank_pins $corner]
}

# Worst bank offset over both corners for each pair of flavours
set best {}
foreach head_flavour {SL L R} {
  foreach pair_flavour {SL L R} {
    set_flavours $head $pairs $head_flavour $pair_flavour
    set worst 0.0
    set shifts {}
    foreach corner {slow fast} {
      set shift [expr {[mean_arrival $bank_pins $corner] - [dict get $base $corner]}]
      lappend shifts $shift
      dict for {bank offset} [dict get $offsets $corner] {
        set worst [expr {max($worst, abs($offset + $shift))}]
      }
    }
    puts [format "Bank branch head %-2s pairs %-2s: bank pins %+6.1f ps at SS, %+6.1f ps at FF, worst bank %5.1f ps from the top" \
      $head_flavour $pair_flavour {*}$shifts $worst]
    if {$head_flavour eq $start_head && $pair_flavour eq $start_pair} {
      set kept $worst
    }
    if {$best eq "" || $worst < [lindex $best 0]} {
      set best [list $worst $head_flavour $pair_flavour]
    }
  }
}

# The starting flavours must time as before. A swap that dropped the nets'
# parasitics would read tens of ps early (seen with placement estimates,
# which the resizer drops on a swap; extracted SPEF stays).
set_flavours $head $pairs $start_head $start_pair
foreach corner {slow fast} {
  set again [mean_arrival $bank_pins $corner]
  if {abs($again - [dict get $base $corner]) > 0.5} {
    utl::error FLW 978 [format "bank pins time %.1f ps at %s after the trial swaps, %.1f ps before" \
      $again $corner [dict get $base $corner]]
  }
}

# A change must gain half a picosecond, so that a second round keeps the first's
lassign $best worst head_flavour pair_flavour
if {$kept - $worst < 0.5} {
  lassign [list $kept $start_head $start_pair] worst head_flavour pair_flavour
}
set_flavours $head $pairs $head_flavour $pair_flavour
puts [format "Bank branch trimmed to head %s, pairs %s: worst bank %.1f ps from the top's mean (%.1f ps before)" \
  $head_flavour $pair_flavour $worst $kept]
