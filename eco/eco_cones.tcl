# ============================================================================
# eco_cones.tcl : changed cones into the routed bank, placed
# ============================================================================

read_db $::env(ECO_BASE_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]

remove_fillers

source $::env(ECO_EDIT)

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc net_name {name} {
  return [string map {[ _ ] _ / _ $ _ . _} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  return $inst
}

set new_insts {}
set touched   {}
array set eco_net {}

# ----------------------------------------------------------------------------
# Sources of new pins
# ----------------------------------------------------------------------------
proc port_buffer {bterm} {
  global block db new_insts
  set outer [$bterm getNet]
  set loads [$outer getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[lindex $loads 0] getInst] findITerm Y]
  }
  if {[llength $loads] > 0} {
    utl::error FLW 911 "port [$bterm getName] has loads but no port buffer"
  }

  # An input that the base left unread gets the buffer that the others have
  set name   [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${name}_port_buffer]
  set inner  [odb::dbNet_create $block ${name}_buffered]
  [$buffer findITerm A] connect $outer
  [$buffer findITerm Y] connect $inner
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  return [$buffer findITerm Y]
}

# ----------------------------------------------------------------------------
# Patch points
# ----------------------------------------------------------------------------
# Every base net is looked up before the first edit, because a patch point
# loses its driver and can then no longer be found through it.
array set base_net {}
set references $eco_patches
foreach list {eco_cells eco_flops eco_pins eco_rewires} {
  foreach entry [set $list] {
    lappend references {*}$entry
  }
}
foreach word $references {
  if {[lindex $word 0] eq "old"} {
    set word [lindex $word 1]
  }
  if {[lindex $word 0] eq "drive" && ![info exists base_net($word)]} {
    set iterm [[find_inst [lindex $word 1]] findITerm [lindex $word 2]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 912 "no base net behind $word"
    }
    set base_net($word) [$iterm getNet]
  }
}

# The old driver leaves the net and keeps its own gate, so no base cell is
# removed; a new net takes its output where the patch reads it.
array set old_driver {}
set index 0
foreach entry $eco_patches {
  set inst [find_inst [lindex $entry 1]]
  set iterm [$inst findITerm [lindex $entry 2]]
  lappend touched [[$iterm getNet] getName]
  $iterm disconnect
  set old_driver($entry) [list $iterm eco_old_net_$index]
  incr index
}

proc source_net {source} {
  global block eco_net base_net old_driver
  switch [lindex $source 0] {
    new {
      set name [net_name [lindex $source 1]]
      if {![info exists eco_net($name)]} {
        set eco_net($name) [odb::dbNet_create $block $name]
      }
      return $eco_net($name)
    }
    drive {
      return $base_net($source)
    }
    old {
      lassign $old_driver([lindex $source 1]) iterm name
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block $name]
      }
      return [$iterm getNet]
    }
    port {
      return [[port_buffer [$block findBTerm [lindex $source 1]]] getNet]
    }
    default {
      utl::error FLW 913 "source $source cannot be wired"
    }
  }
}

# ----------------------------------------------------------------------------
# New cells and flops
# ----------------------------------------------------------------------------
foreach entry $eco_cells {
  lassign $entry name master pin net
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  [$inst findITerm $pin] connect [source_net $net]
  lappend new_insts $inst
}

# Flops become scan flops like the base's, under their own names
set new_flops {}
set clock_roots {}
foreach entry $eco_flops {
  lassign $entry name master outputs clock
  regsub {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master {SDFHx\1_ASAP7_75t_\2} scan_master
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] [db_name $name]]
  foreach {pin net} $outputs {
    [$inst findITerm $pin] connect [source_net $net]
  }
  dict set clock_roots $inst [source_net $clock]
  lappend new_insts $inst
  lappend new_flops $inst
}

foreach entry $eco_pins {
  lassign $entry name pin source
  set net [source_net $source]
  [[find_inst $name] findITerm $pin] connect $net
  lappend touched [$net getName]
}

# ----------------------------------------------------------------------------
# Rewired endpoints
# ----------------------------------------------------------------------------
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

foreach entry $eco_rewires {
  lassign $entry name pin source
  set iterm [[find_inst $name] findITerm $pin]
  lappend touched [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [source_net $source]
  lappend touched [[$iterm getNet] getName]
}
puts "ECO cones: [llength $new_insts] cells added, [llength $eco_patches] base nets patched, [llength $eco_rewires] endpoints rewired"

# ----------------------------------------------------------------------------
# Start places
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the cells it meets, new ones included
# from the second pass on.
array set target {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[info exists target($peer)]} {
          lassign $target($peer) x y
        } elseif {[lsearch -exact $new_insts $peer] < 0} {
          lassign [$peer getLocation] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      set target($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Clock leaves, scan enable and chains of new flops
# ----------------------------------------------------------------------------
proc distance {inst x y} {
  lassign [$inst getLocation] fx fy
  return [expr {abs($fx - $x) + abs($fy - $y)}]
}

proc leaf_sinks {root} {
  set sinks {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend sinks $inst
      } elseif {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
    lappend scan_flops $inst
  }
}

proc nearest {insts x y} {
  set best ""
  foreach inst $insts {
    set d [distance $inst $x $y]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

foreach flop $new_flops {
  lassign $target($flop) x y
  set sinks [leaf_sinks [dict get $clock_roots $flop]]
  if {[llength $sinks] == 0} {
    utl::error FLW 915 "no clock leaf under [[dict get $clock_roots $flop] getName] for [$flop getName]"
  }
  set leaf [[[nearest $sinks $x $y] findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  lappend touched [$leaf getName]
  [$flop findITerm SE] connect [[[nearest $scan_flops $x $y] findITerm SE] getNet]
}

# The new flops go in one run between two chain neighbours, so that every
# chain keeps the parity of its length when their count is even.
if {[llength $new_flops] > 0} {
  lassign $target([lindex $new_flops 0]) x y
  set candidates [lsort -command [list apply {{x y a b} {
    expr {[distance $a $x $y] < [distance $b $x $y] ? -1 : 1}
  }} $x $y] $scan_flops]
  set successor ""
  foreach previous [lrange $candidates 0 50] {
    set nets [list [[$previous findITerm QN] getNet]]
    while {[llength $nets] > 0 && $successor eq ""} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
          set successor $iterm
          break
        }
        if {![$iterm isOutputSignal] && [is_buffer $inst]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$successor ne ""} {
      break
    }
  }
  if {$successor eq ""} {
    utl::error FLW 916 "no chain neighbours near the new flops"
  }
  set chain_net [[$previous findITerm QN] getNet]
  foreach flop $new_flops {
    [$flop findITerm SI] connect $chain_net
    set chain_net [[$flop findITerm QN] getNet]
  }
  set old [$successor getNet]
  $successor disconnect
  $successor connect $chain_net
  puts "ECO cones: [llength $new_flops] flops joined the chain after [$previous getName]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
foreach inst $new_insts {
  if {[info exists target($inst)]} {
    lassign $target($inst) x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
  }
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Supplies and wires
# ----------------------------------------------------------------------------
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER"} {
      $iterm connect [$block findNet VDD]
    } elseif {$type eq "GROUND"} {
      $iterm connect [$block findNet VSS]
    } elseif {[$iterm getNet] ne "NULL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}

# Nets whose pins changed lose their wires, so the round routes them anew
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO cones: $rerouted nets to route again"

write_db $::env(ECO_OUT_ODB)
