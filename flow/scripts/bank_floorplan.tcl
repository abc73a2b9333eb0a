# ============================================================================
# bank_floorplan.tcl : bank macros, keep-outs and compare column density
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

# ----------------------------------------------------------------------------
# Macro placement on the site, row and M4 track grids
# ----------------------------------------------------------------------------

# Every SRAM pin is an M4 stub at the M4 pitch, so a macro off the track grid
# would have no pin that the router can reach on a track. From the wanted
# corner the macro steps a row at a time away from the edge until its first
# pin sits on a track. R0 and MY keep the master's y.
proc place_bank_macro {inst orient x y step_y} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set site  [[lindex [$block getRows] 0] getSite]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] track_origin track_count track_step

  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]

  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
  while {($y + $pin_y - $track_origin) % $track_step != 0} {
    incr y [expr {$step_y * $row_height}]
  }

  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
}

# SRAMs by master. In name order the first key SRAM holds slots 0 to 3 and
# the first descriptor SRAM the even entries.
set key_rams {}
set desc_rams {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend key_rams $inst }
    fakeram_256x64  { lappend desc_rams $inst }
  }
}
if {[llength $key_rams] != 2 || [llength $desc_rams] != 2} {
  utl::error FLW 901 "bank needs two key and two descriptor SRAMs"
}
lassign $key_rams key0 key1
lassign $desc_rams desc0 desc1

# Spine corners, pins facing the central column
set key0_box [place_bank_macro $key0 MY $core_lx $core_ly 1]
set key1_x   [expr {$core_ux - [[$key1 getMaster] getWidth]}]
set key1_box [place_bank_macro $key1 R0 $key1_x $core_ly 1]

# Far corners, pins facing the centre
set desc_height [[$desc0 getMaster] getHeight]
set desc0_box [place_bank_macro $desc0 MY $core_lx [expr {$core_uy - $desc_height}] -1]
set desc1_x   [expr {$core_ux - [[$desc1 getMaster] getWidth]}]
set desc1_box [place_bank_macro $desc1 R0 $desc1_x [expr {$core_uy - $desc_height}] -1]

foreach inst [list $key0 $key1 $desc0 $desc1] {
  puts "Bank macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] at [$inst getLocation]"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Gaps under 5.4 um between a key SRAM and the descriptor SRAM above it, or
# above a descriptor SRAM, would only hold stranded cells
set um     [expr {1.0 / $dbu}]
set sliver [expr {int(5.4 * $dbu)}]
foreach {lx ly ux uy} [list \
    $core_lx [lindex $key0_box 3] [lindex $desc0_box 2] [lindex $desc0_box 1] \
    [lindex $desc1_box 0] [lindex $key1_box 3] $core_ux [lindex $desc1_box 1] \
    $core_lx [lindex $desc0_box 3] [lindex $desc0_box 2] $core_uy \
    [lindex $desc1_box 0] [lindex $desc1_box 3] $core_ux $core_uy] {
  if {$uy > $ly && $uy - $ly < $sliver} {
    create_blockage -region [list [expr {$lx * $um}] [expr {$ly * $um}] [expr {$ux * $um}] [expr {$uy * $um}]]
  }
}

# ----------------------------------------------------------------------------
# Compare column
# ----------------------------------------------------------------------------

# The column between the key SRAMs takes the hold buffers of their pins and
# the ECO's gates later, so its placement density is capped below 60%. The
# blockage is made soft because the detailed placer takes a hard partial
# blockage as a full one, while the global placer keeps the density either
# way. create_blockage drops -soft when -max_density is given.
set column_lx [expr {[lindex $key0_box 2] * $um}]
set column_ux [expr {[lindex $key1_box 0] * $um}]
set column_uy [expr {[lindex $key0_box 3] * $um}]
set column [create_blockage -region [list $column_lx [expr {$core_ly * $um}] $column_ux $column_uy] -max_density 55]
$column setSoft
puts [format "Compare column %.2f to %.2f um wide, %.2f um high, density at most 55%%" \
        $column_lx $column_ux [expr {$column_uy - $core_ly * $um}]]
