# ============================================================================
# bank_lef.tcl : bank abstract with the M6 band left open
# ============================================================================

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set lef   $::env(VIEWS_LEF)
set write [expr {![info exists ::env(VIEWS_LEF_CHECK_ONLY)] || !$::env(VIEWS_LEF_CHECK_ONLY)}]

# ----------------------------------------------------------------------------
# Rectangles
# ----------------------------------------------------------------------------
proc overlap {a b} {
  lassign $a axlo aylo axhi ayhi
  lassign $b bxlo bylo bxhi byhi
  return [expr {$axlo < $bxhi && $bxlo < $axhi && $aylo < $byhi && $bylo < $ayhi}]
}

proc clip {a b} {
  lassign $a axlo aylo axhi ayhi
  lassign $b bxlo bylo bxhi byhi
  return [list [expr {max($axlo, $bxlo)}] [expr {max($aylo, $bylo)}] \
               [expr {min($axhi, $bxhi)}] [expr {min($ayhi, $byhi)}]]
}

# Rectangle less a set of rectangles, as rectangles cut in horizontal slabs
# and joined again where a slab repeats the one below
proc subtract {rect holes} {
  lassign $rect xlo ylo xhi yhi
  set cuts {}
  set heights [list $ylo $yhi]
  foreach hole $holes {
    if {[overlap $rect $hole]} {
      set cut [clip $rect $hole]
      lappend cuts $cut
      lappend heights [lindex $cut 1] [lindex $cut 3]
    }
  }
  if {[llength $cuts] == 0} {
    return [list $rect]
  }
  set heights [lsort -integer -unique $heights]
  set pieces {}
  set running {}
  foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
    set blocked {}
    foreach cut $cuts {
      if {[lindex $cut 1] <= $bottom && [lindex $cut 3] >= $top} {
        lappend blocked [list [lindex $cut 0] [lindex $cut 2]]
      }
    }
    set spans {}
    set x $xlo
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span span_lo span_hi
      if {$span_lo > $x} {
        lappend spans [list $x $span_lo]
      }
      set x [expr {max($x, $span_hi)}]
    }
    if {$x < $xhi} {
      lappend spans [list $x $xhi]
    }
    set next {}
    foreach span $spans {
      dict set next $span [expr {[dict exists $running $span] ? [dict get $running $span] : $bottom}]
    }
    dict for {span start} $running {
      if {![dict exists $next $span]} {
        lappend pieces [list [lindex $span 0] $start [lindex $span 1] $bottom]
      }
    }
    set running $next
  }
  dict for {span start} $running {
    lappend pieces [list [lindex $span 0] $start [lindex $span 1] $yhi]
  }
  return $pieces
}

proc covered {rect cover} {
  return [expr {[llength [subtract $rect $cover]] == 0}]
}

# Rectangles without those that another one contains
proc outermost {rects} {
  set rects [lsort -unique $rects]
  set kept {}
  foreach rect $rects {
    lassign $rect xlo ylo xhi yhi
    set inside 0
    foreach other $rects {
      lassign $other oxlo oylo oxhi oyhi
      if {$other ne $rect && $oxlo <= $xlo && $oylo <= $ylo && $oxhi >= $xhi && $oyhi >= $yhi} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend kept $rect
    }
  }
  return $kept
}

# Spacing that a minimum-width wire keeps from a shape of this width
proc keepout {layer width} {
  if {![$layer hasV55SpacingRules]} {
    return [$layer getSpacing]
  }
  return [$layer findV55Spacing [expr {max($width, [$layer getWidth])}] 0]
}

proc bloat {rect by} {
  lassign $rect xlo ylo xhi yhi
  return [list [expr {$xlo - $by}] [expr {$ylo - $by}] [expr {$xhi + $by}] [expr {$yhi + $by}]]
}

proc box_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set um_format "%.[expr {int(ceil(log10($dbu)))}]f"
proc um {value} {
  return [format $::um_format [expr {double($value) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Band and layers
# ----------------------------------------------------------------------------
# The band is the routing obstruction that passes supply nets
set bands {}
foreach obstruction [$block getObstructions] {
  if {[$obstruction isExceptPGNetsObstruction]} {
    lappend bands [$obstruction getBBox]
  }
}
if {[llength $bands] != 1} {
  utl::error FLW 841 "expected one supply-passing obstruction for the band, found [llength $bands]"
}
set band_layer [[lindex $bands 0] getTechLayer]
set band       [box_rect [lindex $bands 0]]
set die_rect   [box_rect $die]

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers $layer
    if {$layer eq $band_layer} {
      break
    }
  }
}
set layer_names [lmap layer $layers {$layer getName}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
foreach name $layer_names {
  set pins($name)      {}
  set holes($name)     {}
  set hole_list($name) {}
}

set pin_names {}
foreach bterm [$block getBTerms] {
  set pin [$bterm getName]
  lappend pin_names $pin
  set pin_net($pin)  [[$bterm getNet] getName]
  set pin_kind($pin) [list [$bterm getIoType] [$bterm getSigType]]
  set pin_ports($pin) {}
  set extension($pin) {}
  foreach bpin [$bterm getBPins] {
    set port {}
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set name  [$layer getName]
      if {![info exists pins($name)]} {
        utl::error FLW 846 "pin $pin on $name, above the band layer"
      }
      set rect [box_rect $box]
      lappend port [list $name {*}$rect]
      lappend pins($name) $rect

      # The pin keeps its spacing free on its own layer, so the top can reach it
      lassign $rect xlo ylo xhi yhi
      set hole [clip [bloat $rect [keepout $layer [expr {min($xhi - $xlo, $yhi - $ylo)}]]] $die_rect]
      lappend holes($name) $hole
      lappend hole_list($name) [list $hole $pin $pin_net($pin)]
    }
    lappend pin_ports($pin) $port
  }
}

# ----------------------------------------------------------------------------
# Layout shapes near pins and in the band
# ----------------------------------------------------------------------------
# Only these places differ from a full obstruction, so only their shapes are
# gathered, each with its net: wires, supply wires, vias and cell shapes
set band_name [$band_layer getName]
foreach name $layer_names {
  set regions($name) $holes($name)
}
lappend regions($band_name) [bloat $band [keepout $band_layer [$die dy]]]

foreach name $layer_names {
  set shapes($name) {}
  set reach($name)  {}
  if {[llength $regions($name)] > 0} {
    set xs {}
    set ys {}
    foreach rect $regions($name) {
      lappend xs [lindex $rect 0] [lindex $rect 2]
      lappend ys [lindex $rect 1] [lindex $rect 3]
    }
    set reach($name) [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                           [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
}

proc gather {name rect net} {
  if {![info exists ::reach($name)] || [llength $::reach($name)] == 0 || ![overlap $rect $::reach($name)]} {
    return
  }
  foreach region $::regions($name) {
    if {[overlap $rect $region]} {
      lappend ::shapes($name) [list $rect $net]
      return
    }
  }
}

proc via_boxes {via} {
  if {![info exists ::via_cache($via)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] {*}[box_rect $box]]
    }
    set ::via_cache($via) $boxes
  }
  return $::via_cache($via)
}

proc gather_via {via x y net} {
  foreach box [via_boxes $via] {
    lassign $box name xlo ylo xhi yhi
    gather $name [list [expr {$xlo + $x}] [expr {$ylo + $y}] [expr {$xhi + $x}] [expr {$yhi + $y}]] $net
  }
}

set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set wire_paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  set net_name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire_paths begin $wire
    while {[$wire_paths getNextPath $path]} {
      while {[$wire_paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set frame [$via getBBox]
          gather_via $via [expr {[$shape xMin] - [$frame xMin]}] [expr {[$shape yMin] - [$frame yMin]}] $net_name
        } else {
          gather [[$shape getTechLayer] getName] \
            [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $net_name
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        gather_via $via {*}[$box getViaXY] $net_name
      } elseif {[$box getTechLayer] ni $layers} {
        utl::error FLW 842 "supply wire of $net_name on [[$box getTechLayer] getName], above the band layer"
      } else {
        gather [[$box getTechLayer] getName] [box_rect $box] $net_name
      }
    }
  }
}

# Cells are placed inside the core, so this finds none unless a pin or the
# band comes close to one
set all_reach {}
foreach name $layer_names {
  if {[llength $reach($name)] > 0} {
    lappend all_reach $reach($name)
  }
}
foreach inst [$block getInsts] {
  set inst_rect [box_rect [$inst getBBox]]
  set near 0
  foreach rect $all_reach {
    if {[overlap $inst_rect $rect]} {
      set near 1
    }
  }
  if {!$near} {
    continue
  }
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  lassign $inst_rect x y
  if {$orient ni {R0 MX MY R180}} {
    utl::error FLW 845 "[$inst getName] in $orient near a pin or the band"
  }
  set boxes {}
  foreach box [$master getObstructions] {
    lappend boxes [list $box ""]
  }
  foreach mterm [$master getMTerms] {
    set net [[$inst findITerm [$mterm getName]] getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list $box $net_name]
      }
    }
  }
  foreach entry $boxes {
    lassign $entry box net_name
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    lassign [box_rect $box] xlo ylo xhi yhi
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $xhi}] [expr {$width - $xlo}]] xlo xhi
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $yhi}] [expr {$height - $ylo}]] ylo yhi
    }
    gather [$layer getName] [list [expr {$x + $xlo}] [expr {$y + $ylo}] [expr {$x + $xhi}] [expr {$y + $yhi}]] $net_name
  }
}

# ----------------------------------------------------------------------------
# Obstructions and pin wires
# ----------------------------------------------------------------------------
# Every layer up to the band layer is obstructed over the whole die, but for
# the pins with their spacing and the band on its layer. The full obstruction
# takes the minimum width for spacing, because the layout keeps only
# minimum-width wires near the die edge and the pins.
#
# Layout shapes in those openings are obstructed as drawn, but for the pin's
# own wire next to it. That wire joins the pin's port instead: as an
# obstruction it put the top's wire end on the pin in breach of the M5
# end-of-line keep-out.
foreach layer $layers {
  set name [$layer getName]
  set open $holes($name)
  if {$layer eq $band_layer} {
    lappend open $band
  }
  set blocked($name) [subtract $die_rect $open]

  set drawn {}
  foreach entry $shapes($name) {
    lassign $entry shape net
    set own {}
    foreach hole $hole_list($name) {
      lassign $hole rect pin owner
      if {$owner eq $net && [overlap $shape $rect]} {
        lappend own $rect
        foreach piece [subtract [clip $shape $rect] $pins($name)] {
          lappend extension($pin) [list $name {*}$piece]
        }
      }
    }
    set keep [concat $pins($name) $own]
    foreach hole $hole_list($name) {
      lassign $hole rect pin owner
      if {$owner ne $net && [overlap $shape $rect]} {
        lappend drawn {*}[subtract [clip $shape $rect] $keep]
      }
    }
    if {$layer eq $band_layer && [overlap $shape $band]} {
      lappend drawn {*}[subtract [clip $shape $band] $keep]
    }
  }
  set drawn_obs($name) [outermost $drawn]
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
set origin_x [$die xMin]
set origin_y [$die yMin]
proc lef_rect {rect} {
  lassign $rect xlo ylo xhi yhi
  return "RECT [um [expr {$xlo - $::origin_x}]] [um [expr {$ylo - $::origin_y}]] [um [expr {$xhi - $::origin_x}]] [um [expr {$yhi - $::origin_y}]] ;"
}

if {$write} {
  set design [$block getName]
  set out [open $lef w]
  puts $out "VERSION 5.8 ;"
  puts $out "BUSBITCHARS \"\[\]\" ;"
  puts $out "DIVIDERCHAR \"/\" ;"
  puts $out "UNITS"
  puts $out "  DATABASE MICRONS $dbu ;"
  puts $out "END UNITS"
  puts $out ""
  puts $out "MACRO $design"
  puts $out "  CLASS BLOCK ;"
  puts $out "  ORIGIN 0 0 ;"
  puts $out "  FOREIGN $design 0 0 ;"
  puts $out "  SIZE [um [$die dx]] BY [um [$die dy]] ;"

  foreach pin $pin_names {
    lassign $pin_kind($pin) direction use
    puts $out "  PIN $pin"
    puts $out "    DIRECTION $direction ;"
    puts $out "    USE $use ;"
    set ports $pin_ports($pin)
    set wires {}
    foreach name $layer_names {
      foreach rect [outermost [lmap box $extension($pin) {expr {[lindex $box 0] eq $name ? [lrange $box 1 end] : [continue]}}]] {
        lappend wires [list $name {*}$rect]
      }
    }
    lset ports 0 [concat [lindex $ports 0] $wires]
    foreach port $ports {
      puts $out "    PORT"
      set previous ""
      foreach box [lsort -index 0 $port] {
        if {[lindex $box 0] ne $previous} {
          set previous [lindex $box 0]
          puts $out "      LAYER $previous ;"
        }
        puts $out "        [lef_rect [lrange $box 1 end]]"
      }
      puts $out "    END"
    }
    puts $out "  END $pin"
  }

  puts $out "  OBS"
  foreach layer $layers {
    set name [$layer getName]
    if {[llength $blocked($name)] > 0} {
      puts $out "    LAYER $name DESIGNRULEWIDTH [um [$layer getWidth]] ;"
      foreach rect $blocked($name) {
        puts $out "      [lef_rect $rect]"
      }
    }
    if {[llength $drawn_obs($name)] > 0} {
      puts $out "    LAYER $name ;"
      foreach rect $drawn_obs($name) {
        puts $out "      [lef_rect $rect]"
      }
    }
  }
  puts $out "  END"
  puts $out "END $design"
  puts $out ""
  puts $out "END LIBRARY"
  close $out
  puts "Wrote $lef"
}

# ============================================================================
# Check of the abstract as read back
# ============================================================================
source [file join [file dirname [info script]] views_common.tcl]
set master [abstract_master $lef [$block getName] 843]

proc moved {rect dx dy} {
  lassign $rect xlo ylo xhi yhi
  return [list [expr {$xlo + $dx}] [expr {$ylo + $dy}] [expr {$xhi + $dx}] [expr {$yhi + $dy}]]
}

# ----------------------------------------------------------------------------
# Size and pins
# ----------------------------------------------------------------------------
report lef_size [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
  "[um [$master getWidth]] x [um [$master getHeight]] um"

# A pin holds its layout shapes, and beyond them only wire of its own net
set matched  0
set extended 0
set differ   {}
foreach pin $pin_names {
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} {
    lappend differ $pin
    continue
  }
  set got {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend got [list [[$box getTechLayer] getName] {*}[moved [box_rect $box] $origin_x $origin_y]]
    }
  }
  set wanted {}
  foreach port $pin_ports($pin) {
    lappend wanted {*}$port
  }
  set good [expr {[list [$mterm getIoType] [$mterm getSigType]] eq $pin_kind($pin)}]
  foreach box $wanted {
    if {[lsearch -exact $got $box] < 0} {
      set good 0
    }
  }
  set added 0
  foreach box $got {
    if {[lsearch -exact $wanted $box] >= 0} {
      continue
    }
    set added 1
    set name [lindex $box 0]
    set rect [lrange $box 1 end]
    set wire {}
    if {[info exists shapes($name)]} {
      foreach entry $shapes($name) {
        if {[lindex $entry 1] eq $pin_net($pin) && [overlap [lindex $entry 0] $rect]} {
          lappend wire [lindex $entry 0]
        }
      }
    }
    if {![covered $rect $wire]} {
      set good 0
    }
  }
  if {$good} {
    incr matched
    incr extended $added
  } else {
    lappend differ $pin
  }
}
set extra [expr {[llength [$master getMTerms]] - [llength $pin_names]}]
report lef_pins [expr {[llength $differ] == 0 && $extra == 0}] \
  "$matched of [llength $pin_names] pins hold their layout shapes ($extended with their own wire beside them), $extra extra[expr {[llength $differ] ? ", differ: [lrange $differ 0 9]" : ""}]"

# ----------------------------------------------------------------------------
# Abstract shapes by layer
# ----------------------------------------------------------------------------
foreach name $layer_names {
  set abstract($name) {}
}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [info exists abstract([$layer getName])]} {
    lappend abstract([$layer getName]) [list [moved [box_rect $box] $origin_x $origin_y] [$box getDesignRuleWidth]]
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {[info exists abstract([$layer getName])]} {
        lappend abstract([$layer getName]) [list [moved [box_rect $box] $origin_x $origin_y] 0]
      }
    }
  }
}

# Every gathered layout shape lies under the abstract's shapes
set uncovered 0
set total 0
foreach name $layer_names {
  set cover [lmap entry $abstract($name) {lindex $entry 0}]
  foreach entry $shapes($name) {
    set shape [lindex $entry 0]
    incr total
    set near {}
    foreach rect $cover {
      if {[overlap $shape $rect]} {
        lappend near $rect
      }
    }
    if {![covered $shape $near]} {
      incr uncovered
    }
  }
}
report lef_cover [expr {$uncovered == 0}] "$uncovered of $total layout shapes near pins and in the band left uncovered"

# ----------------------------------------------------------------------------
# Free tracks in the band
# ----------------------------------------------------------------------------
# A track counts when its wire lies in the band and keeps the minimum spacing
# from the band's edges inside the die. It is free when a minimum-width wire
# along the whole band keeps the spacing table's distance from every shape.
set grid [$block findTrackGrid $band_layer]
if {$grid eq "NULL"} {
  utl::error FLW 844 "no track grid on $band_name"
}
set horizontal [expr {[$band_layer getDirection] eq "HORIZONTAL"}]
set half    [expr {[$band_layer getWidth] / 2}]
set minimum [$band_layer getSpacing]
lassign $band band_xlo band_ylo band_xhi band_yhi
lassign $die_rect die_xlo die_ylo die_xhi die_yhi
if {$horizontal} {
  set lanes [$grid getGridY]
  set low   [expr {$band_ylo + ($band_ylo > $die_ylo ? $minimum : 0)}]
  set high  [expr {$band_yhi - ($band_yhi < $die_yhi ? $minimum : 0)}]
} else {
  set lanes [$grid getGridX]
  set low   [expr {$band_xlo + ($band_xlo > $die_xlo ? $minimum : 0)}]
  set high  [expr {$band_xhi - ($band_xhi < $die_xhi ? $minimum : 0)}]
}

proc blocks_lane {rect width lane} {
  set spacing [keepout $::band_layer $width]
  lassign $rect xlo ylo xhi yhi
  if {$::horizontal} {
    return [expr {$ylo < $lane + $::half + $spacing && $yhi > $lane - $::half - $spacing &&
                  $xlo < $::band_xhi + $spacing && $xhi > $::band_xlo - $spacing}]
  }
  return [expr {$xlo < $lane + $::half + $spacing && $xhi > $lane - $::half - $spacing &&
                $ylo < $::band_yhi + $spacing && $yhi > $::band_ylo - $spacing}]
}

set layout_shapes [concat [lmap entry $shapes($band_name) {lindex $entry 0}] $pins($band_name)]
set lane_count    0
set layout_free   0
set abstract_free 0
set differ        {}
foreach lane $lanes {
  if {$lane - $half < $low || $lane + $half > $high} {
    continue
  }
  incr lane_count
  set in_layout 1
  foreach rect $layout_shapes {
    lassign $rect xlo ylo xhi yhi
    if {[blocks_lane $rect [expr {min($xhi - $xlo, $yhi - $ylo)}] $lane]} {
      set in_layout 0
      break
    }
  }
  set in_abstract 1
  foreach entry $abstract($band_name) {
    lassign $entry rect rule_width
    lassign $rect xlo ylo xhi yhi
    set width [expr {$rule_width > 0 ? $rule_width : min($xhi - $xlo, $yhi - $ylo)}]
    if {[blocks_lane $rect $width $lane]} {
      set in_abstract 0
      break
    }
  }
  incr layout_free $in_layout
  incr abstract_free $in_abstract
  if {$in_layout != $in_abstract} {
    lappend differ [um $lane]
  }
}
report lef_band_tracks [expr {$abstract_free == $layout_free && $lane_count > 0}] \
  "$band_name band [um $band_ylo] to [um $band_yhi] um: $lane_count tracks, $layout_free free in the layout, $abstract_free in the abstract[expr {[llength $differ] ? ", differ at [lrange $differ 0 9]" : ""}]"

if {$failures > 0} {
  puts "LEF CHECK FAIL: $failures"
  exit 1
}
puts "LEF CHECK PASS"
