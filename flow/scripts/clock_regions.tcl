# ============================================================================
# clock_regions.tcl : top clock tap regions from the bank floorplan
# ============================================================================

# Spine between the bank rows, central channel between the middle columns,
# south edge channel below the lower row, in um. Four trunk levels below
# the head give sixteen taps, one every 33 um.
proc clock_regions {block} {
  set dbu  [$block getDbUnitsPerMicron]
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "umq_bank"} {
      lappend banks $inst
    }
  }
  if {[llength $banks] != 8} {
    utl::error FLW 886 "expected eight umq_bank instances, found [llength $banks]"
  }

  set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
  set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
  set spine_bottom 0.0
  set spine_top    [expr {[$die yMax] / double($dbu)}]
  set edge_top     $die_middle_y
  set channel_west 0.0
  set channel_east [expr {[$die xMax] / double($dbu)}]
  foreach bank $banks {
    set box [$bank getBBox]
    if {([$box yMin] + [$box yMax]) / 2.0 / $dbu < $die_middle_y} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax] / double($dbu))}]
      set edge_top     [expr {min($edge_top, [$box yMin] / double($dbu))}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin] / double($dbu))}]
    }
    if {([$box xMin] + [$box xMax]) / 2.0 / $dbu < $die_middle_x} {
      set channel_west [expr {max($channel_west, [$box xMax] / double($dbu))}]
    } else {
      set channel_east [expr {min($channel_east, [$box xMin] / double($dbu))}]
    }
  }

  set levels       4
  set spine_left   [expr {[$core xMin] / double($dbu)}]
  set spine_length [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
  return [dict create \
    dbu            $dbu \
    spine_bottom   $spine_bottom \
    spine_top      $spine_top \
    edge_top       $edge_top \
    channel_x      [expr {($channel_west + $channel_east) / 2}] \
    spine_left     $spine_left \
    spine_length   $spine_length \
    levels         $levels \
    taps           [expr {1 << $levels}] \
    tap_pitch      [expr {$spine_length / (1 << $levels)}] \
    channel_margin 10.0]
}

# Tap region of a cell's centre: its tap index along the spine or, clear of
# the spine to the south, channel (central channel) or edge_west and
# edge_east (south edge channel, either side of the central channel)
proc clock_region {regions inst} {
  dict with regions {}
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y > $spine_top + $channel_margin} {
    utl::error FLW 898 "[$inst getName] stands north of the spine, where no clock tap reaches"
  }
  if {$y < $edge_top} {
    return [expr {$x < $channel_x ? "edge_west" : "edge_east"}]
  }
  if {$y < $spine_bottom - $channel_margin} {
    return channel
  }
  set index [expr {int(floor(($x - $spine_left) / $tap_pitch))}]
  return [expr {min(max($index, 0), $taps - 1)}]
}
