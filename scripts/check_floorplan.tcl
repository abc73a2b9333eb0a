# ============================================================================
# check_floorplan.tcl : holds a placed bank to its floorplan and scan targets
# ============================================================================
# Usage: openroad -exit -no_splash scripts/check_floorplan.tcl
#   env UMQ_STAGE   start (floorplan database) or placed
#   env UMQ_ODB     the database of that stage
#   env UMQ_CONFIG  the bank's ORFS config.mk

set stage    $::env(UMQ_STAGE)
set odb_file $::env(UMQ_ODB)
set config   $::env(UMQ_CONFIG)
set failures 0

proc report {name passed value} {
  global failures
  if {$passed} {
    puts "PASS $name $value"
  } else {
    puts "FAIL $name $value"
    incr failures
  }
}

proc config_value {config name} {
  set handle [open $config]
  set text [read $handle]
  close $handle
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*)$" $text -> value]} {
    return ""
  }
  return [string trim $value]
}

proc is_macro {inst} {
  return [string match "fakeram*" [[$inst getMaster] getName]]
}

proc is_filler {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match "TAPCELL*" $name] || [string match "FILLER*" $name] || [string match "DECAP*" $name]}]
}

# ----------------------------------------------------------------------------
# Utilization at start
# ----------------------------------------------------------------------------
read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[is_macro $inst]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![is_filler $inst]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
if {$stage eq "start"} {
  report utilization_at_start [expr {$utilization >= 45.0 && $utilization <= 55.0}] [format "%.1f%% (45 to 55)" $utilization]
  if {$failures > 0} {
    puts "FLOORPLAN CHECK FAIL: $failures"
    exit 1
  }
  puts "FLOORPLAN CHECK PASS"
  exit 0
}

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Macro places and orientations
# ----------------------------------------------------------------------------
set key_rams  {}
set desc_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend key_rams $inst }
    fakeram_256x64  { lappend desc_rams $inst }
  }
}
report macro_count [expr {[llength $key_rams] == 2 && [llength $desc_rams] == 2}] \
  "[llength $key_rams] key, [llength $desc_rams] descriptor"

set mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [concat $key_rams $desc_rams] {
  set box    [$inst getBBox]
  set west   [expr {[$box xMax] < $mid_x}]
  set south  [expr {[$box yMax] < $mid_y}]
  set want_south [expr {[[$inst getMaster] getName] eq "fakeram7_64x256"}]
  set want_orient [expr {$west ? "MY" : "R0"}]
  set side_ok [expr {$south == $want_south}]
  set orient_ok [expr {[$inst getOrient] eq $want_orient}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set status_ok [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  report "macro [$inst getName]" [expr {$side_ok && $orient_ok && $inside && $status_ok}] \
    "[$inst getOrient] [expr {$west ? "west" : "east"}] [expr {$south ? "south" : "north"}] [$inst getPlacementStatus]"
}

# One SRAM of each kind on each side, none overlapping another
foreach rams [list $key_rams $desc_rams] {
  set west_count 0
  foreach inst $rams {
    if {[[$inst getBBox] xMax] < $mid_x} {
      incr west_count
    }
  }
  report "macro_sides [[[lindex $rams 0] getMaster] getName]" [expr {$west_count == 1}] "$west_count of [llength $rams] west"
}
set overlaps 0
set all_rams [concat $key_rams $desc_rams]
for {set i 0} {$i < [llength $all_rams]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $all_rams]} {incr j} {
    set a [[lindex $all_rams $i] getBBox]
    set b [[lindex $all_rams $j] getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      incr overlaps
    }
  }
}
report macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# Pins of each SRAM face the central column
foreach inst [concat $key_rams $desc_rams] {
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    break
  }
  set facing_east [expr {abs([lindex $pin_x 0] - [$box xMax]) < abs([lindex $pin_x 0] - [$box xMin])}]
  set west [expr {[$box xMax] < $mid_x}]
  report "macro_pins_face_centre [$inst getName]" [expr {$facing_east == $west}] [expr {$facing_east ? "east edge" : "west edge"}]
}

# ----------------------------------------------------------------------------
# Keep-outs around the SRAMs
# ----------------------------------------------------------------------------
set halo_x [expr {int([config_value $config MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {int([config_value $config MACRO_ROWS_HALO_Y] * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[is_macro $inst] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach ram [concat $key_rams $desc_rams] {
    set ram_box [$ram getBBox]
    if {[$box xMax] > [$ram_box xMin] - $halo_x && [$box xMin] < [$ram_box xMax] + $halo_x &&
        [$box yMax] > [$ram_box yMin] - $halo_y && [$box yMin] < [$ram_box yMax] + $halo_y} {
      incr intruders
    }
  }
}
report macro_keepout [expr {$intruders == 0}] "$intruders cells inside a halo of $halo_x x $halo_y dbu"

# ----------------------------------------------------------------------------
# Pins on the spine edge, on allowed layers
# ----------------------------------------------------------------------------
set min_layer [config_value $config MIN_ROUTING_LAYER]
set max_layer [config_value $config MAX_ROUTING_LAYER]
report routing_layers [expr {$min_layer eq "M2" && $max_layer eq "M6"}] "$min_layer to $max_layer"

set min_level [[$tech findLayer $min_layer] getRoutingLevel]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
set off_edge 0
set off_layer 0
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] != [$die yMin]} {
        incr off_edge
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $min_level || $level > $max_level} {
        incr off_layer
      }
    }
  }
}
report pins_on_spine_edge [expr {$off_edge == 0 && $pin_count > 0}] "$off_edge of $pin_count pins off the south edge"
report pin_layers [expr {$off_layer == 0}] "$off_layer pin shapes outside $min_layer to $max_layer"

# ----------------------------------------------------------------------------
# M6 band for the top's buses
# ----------------------------------------------------------------------------
set band_top [expr {[$die yMin] + [$die dy] / 3}]
set band_cover 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M6"} {
    continue
  }
  if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] && [$box yMin] <= [$die yMin] && [$box yMax] >= $band_top - 1} {
    set band_cover 1
  }
}
report m6_band $band_cover "signal obstruction over the south third on M6"

# ----------------------------------------------------------------------------
# Compare column density
# ----------------------------------------------------------------------------
set key_boxes [lsort -integer -index 0 [lmap ram $key_rams {list [[$ram getBBox] xMin] [[$ram getBBox] xMax] [[$ram getBBox] yMax]}]]
set column_lx [lindex $key_boxes 0 1]
set column_ux [lindex $key_boxes 1 0]
set column_uy [lindex $key_boxes 0 2]
set column_area [expr {double($column_ux - $column_lx) * ($column_uy - [$core yMin])}]
set column_cells 0.0
foreach inst [$block getInsts] {
  if {[is_macro $inst] || [is_filler $inst] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x >= $column_lx && $x < $column_ux && $y >= [$core yMin] && $y < $column_uy} {
    set column_cells [expr {$column_cells + double([$box getDX]) * [$box getDY]}]
  }
}
set column_density [expr {100.0 * $column_cells / $column_area}]
report compare_column_density [expr {$column_density < 60.0}] [format "%.1f%% (below 60)" $column_density]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match "SDFH*" $name]} {
    incr scan_flops
  } elseif {[string match "DFF*" $name] || [string match "DHL*" $name] || [string match "DLL*" $name]} {
    lappend plain_flops [$inst getName]
  }
}
report plain_flops [expr {[llength $plain_flops] == 0}] "[llength $plain_flops] flops without scan"

# Repair may put buffers on the enable and between chain flops
proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match "BUF*" $name] || [string match "INV*" $name] || [string match "HB*" $name]}]
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The port that drives a net through buffers, or NULL
proc source_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return "NULL"
    }
    set net [buffer_input $driver]
  }
  return "NULL"
}

# The next scan flop, or the output port, that a net reaches through buffers
proc chain_next {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
    set following {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match "SDFH*" [[$inst getMaster] getName]]} {
          return [list flop $inst]
        }
        if {[is_buffer $inst]} {
          lappend following [buffer_output $inst]
        }
      }
    }
    set nets $following
  }
  return [list none ""]
}

set wrong_enable 0
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr wrong_enable
    }
  }
}
report scan_enable [expr {$wrong_enable == 0}] "$wrong_enable scan flops not on scan_en"

set chained 0
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set reached 0
  set visited [dict create]
  while {$net ne "NULL" && $length <= $scan_flops} {
    lassign [chain_next $net] kind object
    if {$kind eq "port"} {
      set reached [expr {$object eq "scan_out\[$chain\]"}]
      break
    }
    if {$kind ne "flop" || [dict exists $visited [$object getName]]} {
      break
    }
    dict set visited [$object getName] 1
    incr length
    set net [[$object findITerm QN] getNet]
  }
  set chained [expr {$chained + $length}]
  report "scan_chain $chain" [expr {$reached && $length > 0}] "$length flops, [expr {$reached ? "reaches" : "does not reach"}] scan_out\[$chain\]"
}
report scan_coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the four chains"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
report supply_pins [expr {$open_supply == 0}] "$open_supply supply pins on no net"
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set wired [expr {$net ne "NULL" && [llength [$net getSWires]] > 0 && [llength [$net getBTerms]] > 0}]
  report "supply_grid $supply" $wired [expr {$wired ? "straps and pins" : "no straps or no pin"}]
}

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[is_macro $inst] || [is_filler $inst]} {
    continue
  }
  incr cells
  if {[string match "*_ASAP7_75t_SL" [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
report slvt_share [expr {$slvt_share <= 28.0}] [format "%.1f%% of %d cells (at most 28)" $slvt_share $cells]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
