# ============================================================================
# channel_width.tcl : channels around the top's bank macros
# ============================================================================
# Usage: openroad -exit -no_splash scripts/channel_width.tcl
#   env UMQ_ODB        the top's database
#   env UMQ_LIMIT_UM   widest channel allowed
#   env UMQ_OUT        folder for channel_width.rpt

source [file join [file dirname [info script]] check_report.tcl]

set odb_file $::env(UMQ_ODB)
set limit    $::env(UMQ_LIMIT_UM)
open_report CHANNEL_WIDTH channel_width.rpt

if {![file exists $odb_file]} {
  give_up "top database $odb_file does not exist"
}
read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Bank outlines
# ----------------------------------------------------------------------------
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "umq_bank"} {
    if {![$inst isPlaced]} {
      give_up "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend banks [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $banks] != 8} {
  give_up "[llength $banks] instances of umq_bank, not 8"
}
say "Top database $odb_file, die [format %.3f [expr {double([$die dx]) / $dbu}]] um x [format %.3f [expr {double([$die dy]) / $dbu}]] um"

# Two rows face each other across the spine, which is no channel
set centres [lsort -integer [lmap bank $banks {expr {([lindex $bank 2] + [lindex $bank 4]) / 2}}]]
set spine_low  [lindex $centres 3]
set spine_high [lindex $centres 4]
if {$spine_low == $spine_high} {
  give_up "the banks do not stand in two rows"
}
set middle [expr {($spine_low + $spine_high) / 2}]

proc overlaps {low_a high_a low_b high_b} {
  return [expr {$low_a < $high_b && $low_b < $high_a}]
}

# ----------------------------------------------------------------------------
# Nearest bank or die edge on each side
# ----------------------------------------------------------------------------
set failures 0
set widest -1
set narrowest -1
set count 0
foreach bank $banks {
  lassign $bank name x_low y_low x_high y_high
  set upper [expr {$y_low > $middle}]
  foreach side {west east south north} {
    switch $side {
      west  { set gap [expr {$x_low - [$die xMin]}];  set facing "die edge" }
      east  { set gap [expr {[$die xMax] - $x_high}]; set facing "die edge" }
      south { set gap [expr {$y_low - [$die yMin]}];  set facing "die edge" }
      north { set gap [expr {[$die yMax] - $y_high}]; set facing "die edge" }
    }
    foreach other $banks {
      lassign $other other_name other_x_low other_y_low other_x_high other_y_high
      if {$other_name eq $name} {
        continue
      }
      switch $side {
        west  { set apart [expr {$x_low - $other_x_high}]; set beside [overlaps $y_low $y_high $other_y_low $other_y_high] }
        east  { set apart [expr {$other_x_low - $x_high}]; set beside [overlaps $y_low $y_high $other_y_low $other_y_high] }
        south { set apart [expr {$y_low - $other_y_high}]; set beside [overlaps $x_low $x_high $other_x_low $other_x_high] }
        north { set apart [expr {$other_y_low - $y_high}]; set beside [overlaps $x_low $x_high $other_x_low $other_x_high] }
      }
      if {$beside && $apart >= 0 && $apart < $gap} {
        set gap $apart
        set facing $other_name
      }
    }
    set width [expr {double($gap) / $dbu}]
    if {($upper && $side eq "south") || (!$upper && $side eq "north")} {
      say [format "spine    %-8s %-5s to %-9s %8.3f um" $name $side $facing $width]
      continue
    }
    incr count
    set passed [expr {$width <= $limit}]
    if {!$passed} {
      incr failures
    }
    if {$widest < 0 || $width > $widest} {
      set widest $width
      set widest_at "$name $side to $facing"
    }
    if {$narrowest < 0 || $width < $narrowest} {
      set narrowest $width
    }
    say [format "%-8s %-8s %-5s to %-9s %8.3f um" [expr {$passed ? "PASS" : "FAIL"}] $name $side $facing $width]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set figures [format "%d bank sides %.3f to %.3f um, widest %s (limit %.1f um)" $count $narrowest $widest $widest_at $limit]
if {$failures > 0} {
  say "CHANNEL_WIDTH FAIL $failures over the limit: $figures"
  close $handle
  exit 1
}
say "CHANNEL_WIDTH PASS $figures"
close $handle
