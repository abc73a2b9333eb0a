# ============================================================================
# spine_cut.tcl : east-west demand and supply across the spine
# ============================================================================

# Counts the signal nets that cross a north-south cut through the top, and
# the horizontal tracks that the cut offers to them: M2, M4 and M6 in the
# spine, and M6 over the two banks beside it where their abstracts leave it
# open. Tracks under a power shape or a bank obstruction are not counted.
# The cut is at the centre of the cells of UMQ_CUT_UNIT (the selector by
# default), or at UMQ_CUT_X in um.

read_db $::env(UMQ_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Cut position
# ----------------------------------------------------------------------------
set unit [expr {[info exists ::env(UMQ_CUT_UNIT)] ? $::env(UMQ_CUT_UNIT) : "u_select"}]
if {[info exists ::env(UMQ_CUT_X)]} {
  set cut_x [expr {int($::env(UMQ_CUT_X) * $dbu)}]
} else {
  set sum 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "$unit/*" [$inst getName]]} {
      set box [$inst getBBox]
      incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 871 "no cells of $unit to place the cut"
  }
  set cut_x [expr {$sum / $count}]
}

# ----------------------------------------------------------------------------
# Spine and the banks beside the cut
# ----------------------------------------------------------------------------
set upper {}
set lower {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getOrient] eq "MX"} {
    lappend lower $inst
  } else {
    lappend upper $inst
  }
}
if {[llength $upper] == 0 || [llength $lower] == 0} {
  utl::error FLW 872 "no bank rows found"
}
set spine_bottom [tcl::mathfunc::max {*}[lmap inst $lower {[$inst getBBox] yMax}]]
set spine_top    [tcl::mathfunc::min {*}[lmap inst $upper {[$inst getBBox] yMin}]]

set beside {}
foreach inst [concat $upper $lower] {
  set box [$inst getBBox]
  if {[$box xMin] <= $cut_x && $cut_x <= [$box xMax]} {
    lappend beside $inst
  }
}

# ----------------------------------------------------------------------------
# Blocked spans on a layer at the cut
# ----------------------------------------------------------------------------
# Power shapes of the top, and every obstruction and pin shape of the banks,
# their supply straps among them
proc blocked_spans {layer} {
  set spans {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {[$box xMin] <= $::cut_x && $::cut_x <= [$box xMax]} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  foreach inst $::beside {
    set box    [$inst getBBox]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
      utl::error FLW 875 "bank [$inst getName] in $orient, not R0 or MX"
    }
    set shapes [[$inst getMaster] getObstructions]
    foreach mterm [[$inst getMaster] getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
    foreach shape $shapes {
      if {[$shape getTechLayer] ne $layer} {
        continue
      }
      if {[$box xMin] + [$shape xMin] > $::cut_x || [$box xMin] + [$shape xMax] < $::cut_x} {
        continue
      }
      if {$orient eq "R0"} {
        lappend spans [list [expr {[$box yMin] + [$shape yMin]}] [expr {[$box yMin] + [$shape yMax]}]]
      } else {
        lappend spans [list [expr {[$box yMin] + $height - [$shape yMax]}] [expr {[$box yMin] + $height - [$shape yMin]}]]
      }
    }
  }
  return $spans
}

# Free tracks of a layer between two heights
proc free_tracks {layer low high} {
  set grid [$::block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    utl::error FLW 873 "no track grid on [$layer getName]"
  }
  set spans   [blocked_spans $layer]
  set keepout [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set free 0
  set total 0
  foreach y [$grid getGridY] {
    if {$y < $low || $y > $high} {
      continue
    }
    incr total
    set open 1
    foreach span $spans {
      lassign $span span_low span_high
      if {$y > $span_low - $keepout && $y < $span_high + $keepout} {
        set open 0
        break
      }
    }
    incr free $open
  }
  return [list $free $total]
}

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------
set supply 0
puts [format "cut at x = %.3f um, spine %.3f to %.3f um" [um $cut_x] [um $spine_bottom] [um $spine_top]]
foreach name {M2 M4 M6} {
  set layer [$tech findLayer $name]
  lassign [free_tracks $layer $spine_bottom $spine_top] free total
  puts [format "  spine %-3s %6d of %6d tracks free" $name $free $total]
  incr supply $free
}
set m6 [$tech findLayer M6]
foreach inst $beside {
  set box [$inst getBBox]
  lassign [free_tracks $m6 [$box yMin] [$box yMax]] free total
  puts [format "  %-10s M6 %6d of %6d tracks free" [$inst getName] $free $total]
  incr supply $free
}

# ----------------------------------------------------------------------------
# Demand
# ----------------------------------------------------------------------------
# Net spans in x, for the cut and for a sweep across the die
set spans {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[llength $xs] > 1} {
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
}

proc crossing {spans x} {
  set count 0
  foreach span $spans {
    if {[lindex $span 0] < $x && $x < [lindex $span 1]} {
      incr count
    }
  }
  return $count
}

set demand [crossing $spans $cut_x]
set busiest_x 0
set busiest 0
set die [$block getDieArea]
for {set x [$die xMin]} {$x < [$die xMax]} {incr x [expr {10 * $dbu}]} {
  set count [crossing $spans $x]
  if {$count > $busiest} {
    set busiest $count
    set busiest_x $x
  }
}
puts [format "busiest cut of a 10 um sweep: %d nets at x = %.1f um" $busiest [um $busiest_x]]

if {$supply == 0} {
  utl::error FLW 874 "no free tracks at the cut"
}
puts [format "SPINE CUT demand %d nets, supply %d tracks, %.1f%%" $demand $supply \
  [expr {100.0 * $demand / $supply}]]
