# ============================================================================
# top_floorplan.tcl : top die, bank rows and spine
# ============================================================================

# Banks by query
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  utl::error FLW 801 "expected eight bank macros, found [llength $banks]"
}

# Bank outline
set bank_master [[lindex $banks 0] getMaster]
set bank_width  [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Die from the outline
set channel     5.0
set spine       $::env(TOP_SPINE_HEIGHT)
set site_width  0.054
set row_pair    0.540
set die_width   [expr {4 * $bank_width + 5 * $channel}]
set die_height  [expr {2 * $bank_height + $spine + 2 * $channel}]
set die_width   [expr {ceil($die_width / $site_width) * $site_width}]
set die_height  [expr {ceil($die_height / $row_pair) * $row_pair}]
set die_area    [list 0 0 $die_width $die_height]

# Core one row pair inside the die, so that the edge rails keep their vias
set core_area   [list $row_pair $row_pair [expr {$die_width - $row_pair}] [expr {$die_height - $row_pair}]]

initialize_floorplan \
  -die_area  $die_area \
  -core_area $core_area \
  -site      $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Spine band
set spine_bottom [expr {$channel + $bank_height}]
set spine_top    [expr {$die_height - $channel - $bank_height}]
utl::info FLW 802 [format "die %.3f x %.3f um, bank %.3f x %.3f um, spine %.3f to %.3f um" \
  $die_width $die_height $bank_width $bank_height $spine_bottom $spine_top]

# Bank placement
# Banks 0-3 stand above the spine in R0 and banks 4-7 below it in MX, west to
# east, so that every bank's port edge faces the spine. place_macro without
# -exact moves each copy onto the routing tracks, mirrored ones too.
foreach inst $banks {
  if {![regexp {([0-7])\D*$} [$inst getName] -> index]} {
    utl::error FLW 803 "unexpected bank instance [$inst getName]"
  }
  set column [expr {$index % 4}]
  set x [expr {$channel + $column * ($bank_width + $channel)}]
  if {$index < 4} {
    set y           $spine_top
    set orientation R0
  } else {
    set y           $channel
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Channel report
set columns {}
foreach inst $banks {
  set box [$inst getBBox]
  lappend columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getName]]
}
foreach entry [lsort -real -index 0 $columns] {
  lassign $entry x_min x_max y_min y_max name
  utl::info FLW 804 [format "%-8s x %8.3f to %8.3f  y %8.3f to %8.3f" $name $x_min $x_max $y_min $y_max]
}

# ----------------------------------------------------------------------------
# Channels without a clock tap
# ----------------------------------------------------------------------------
# Only the spine, the central channel below it and the south edge channel
# have clock taps. The placer's routability inflation once pushed spine
# flops into a channel north of the spine, so the rows are cut back to those
# areas. Placement blockages there would overlap the tap cells.
set die_box      [$block getDieArea]
set north_bottom [expr {round($spine_top * $dbu)}]
set south_top    [expr {round($spine_bottom * $dbu)}]
set south_bottom [$die_box yMax]
set column_edges {}
foreach inst $banks {
  set box [$inst getBBox]
  lappend column_edges [list [$box xMin] [$box xMax]]
  if {[$box yMin] < $north_bottom} {
    set south_bottom [expr {min($south_bottom, [$box yMin])}]
  }
}
set column_edges [lsort -unique -integer -index 0 $column_edges]
set gaps {}
set left [$die_box xMin]
foreach edge $column_edges {
  lappend gaps [list $left [lindex $edge 0]]
  set left [lindex $edge 1]
}
lappend gaps [list $left [$die_box xMax]]
set central [expr {[llength $gaps] / 2}]

set no_cells {}
set index 0
foreach gap $gaps {
  lassign $gap gap_left gap_right
  lappend no_cells [list $gap_left $north_bottom $gap_right [$die_box yMax]]
  if {$index != $central} {
    lappend no_cells [list $gap_left $south_bottom $gap_right $south_top]
  }
  incr index
}

set rows_cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach area $no_cells {
    lassign $area area_left area_bottom area_right area_top
    if {[$box yMin] >= $area_top || [$box yMax] <= $area_bottom} {
      continue
    }
    set kept {}
    foreach span $spans {
      lassign $span span_left span_right
      if {$area_left > $span_left} {
        lappend kept [list $span_left [expr {min($span_right, $area_left)}]]
      }
      if {$area_right < $span_right} {
        lappend kept [list [expr {max($span_left, $area_right)}] $span_right]
      }
    }
    set spans $kept
  }
  if {[llength $spans] == 1 && $spans eq [list [list [$box xMin] [$box xMax]]]} {
    continue
  }
  set site      [$row getSite]
  set site_step [$row getSpacing]
  set name      [$row getName]
  set orient    [$row getOrient]
  set origin_y  [lindex [$row getOrigin] 1]
  odb::dbRow_destroy $row
  incr rows_cut
  set part 0
  foreach span $spans {
    lassign $span span_left span_right
    set first [expr {int(ceil(double($span_left - [$box xMin]) / $site_step))}]
    set count [expr {int(floor(double($span_right - [$box xMin]) / $site_step)) - $first}]
    if {$count > 0} {
      odb::dbRow_create $block ${name}_$part $site [expr {[$box xMin] + $first * $site_step}] \
        $origin_y $orient HORIZONTAL $count $site_step
      incr part
    }
  }
}
utl::info FLW 805 "$rows_cut rows cut back from [llength $no_cells] channels without a clock tap"
