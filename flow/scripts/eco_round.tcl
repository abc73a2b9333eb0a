# ============================================================================
# eco_round.tcl : edit, repair and reroute a routed database
# ============================================================================

# Run through ORFS's run target. The result is 6_1_fill.odb and .sdc of the
# run's FLOW_VARIANT, so that the finish report and the GDS follow from it.
source $::env(SCRIPTS_DIR)/load.tcl

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_INPUT_ODB)
# ECO_MODE_SDC, where given, is read in place of the input's written SDC once
# the parasitics are in (below), so that port budgets that count from the
# mean clock arrival are measured on this layout as sign-off measures them.
# The written SDC keeps the reference pins of the session that wrote it: on
# run 36 its pin for scan_in[1] arrived 10 ps before sign-off's.
set mode_sdc [env_var_exists_and_non_empty ECO_MODE_SDC]
if {!$mode_sdc} {
  log_cmd read_sdc $::env(ECO_INPUT_SDC)
}
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]

# Sign-off's parasitics of the input, as corner and file pairs. Without them
# every net is timed on its global route. Extraction (extract_parasitics)
# must not run in this session: it rewrites every wire, the router then
# reads the old wires as broken ("pin not visited") and routes every net
# again on top of them.
set signoff_parasitics [env_var_exists_and_non_empty ECO_SPEF]
if {$signoff_parasitics} {
  foreach {corner spef} $::env(ECO_SPEF) {
    log_cmd read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -global_routing
}
if {$mode_sdc} {
  set ::clock_tree_built 1
  log_cmd read_sdc $::env(ECO_MODE_SDC)
  set_propagated_clock [all_clocks]
}

proc report_round {title} {
  puts "\n$title"
  report_worst_slack -max -digits 2
  report_tns -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -min -digits 2
}

report_round "Before the round"

# ----------------------------------------------------------------------------
# Cells, pins and wires as routed
# ----------------------------------------------------------------------------
remove_fillers

proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

# A master's shapes on routing and cut layers, named by the first master
# read with the same shapes. The flavours of a cell differ only in their
# threshold voltage implant, so a flavour swap leaves its nets unchanged
# and their routed wires are kept: run 51's second round routed the bank
# clock branch again after its trim swapped the flavours of three buffers,
# and the new wires put the banks' registers up to 28 ps later than the
# trim had timed on the old ones.
set ::footprints   [dict create]
set ::footprint_of [dict create]

proc shape_of {box} {
  set layer [$box getTechLayer]
  set name  [expr {$layer eq "NULL" ? "via [[$box getTechVia] getName]" : [$layer getName]}]
  list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc flavour_key {master} {
  set name [$master getName]
  if {[dict exists $::footprint_of $name]} {
    return [dict get $::footprint_of $name]
  }
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [shape_of $box]
      }
    }
    lappend shapes [$mterm getName] [lsort $boxes]
  }
  set blockages {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] in {ROUTING CUT}} {
      lappend blockages [shape_of $box]
    }
  }
  lappend shapes [lsort $blockages]
  if {![dict exists $::footprints $shapes]} {
    dict set ::footprints $shapes $name
  }
  set key [dict get $::footprints $shapes]
  dict set ::footprint_of $name $key
  return $key
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                    [flavour_key [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set cells_routed [dict create]
foreach inst [$block getInsts] {
  dict set cells_routed [$inst getName] [cell_state $inst]
}

# repair_timing destroys the wire of every net that it tries a move on,
# kept or undone, so the wires are set aside before it and given back after
# legalisation to the nets whose pins stand as routed. Both happen outside
# the incremental global route: wires detached inside it sent every net back
# to global routing.
set pins_routed  [dict create]
set wires_routed [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    dict set pins_routed [$net getName] [net_pins $net]
    dict set wires_routed [$net getName] $wire
    $wire detach
  }
}

# ----------------------------------------------------------------------------
# Legalisation and parasitics from global routes
# ----------------------------------------------------------------------------
# New cells, and cells whose width has changed, are legalised around the
# others, which are locked for the step. A cell resized to a master of its
# own width (a flavour swap, or a hold buffer made a buffer) keeps its
# place, as the traffic-class ECO's frozen placement allows no base cell to
# move.
proc legalise_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::cells_routed $name]} {
      continue
    }
    set routed_master [[ord::get_db] findMaster [lindex [dict get $::cells_routed $name] 0]]
    if {$routed_master ne "NULL" && [$routed_master getWidth] == [[$inst getMaster] getWidth]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# New nets, and nets whose pins or cell footprints differ from the routed database
proc changed_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $::pins_routed $name]
        || [dict get $::pins_routed $name] ne [net_pins $net])} {
      lappend names $name
    }
  }
  return $names
}

# Units of a SPEF header, as factors of the SI unit
proc spef_units {line units} {
  set scale [dict create FF 1e-15 PF 1e-12 NF 1e-9 OHM 1 KOHM 1e3 MOHM 1e6]
  lassign $line key value unit
  if {![dict exists $scale $unit]} {
    utl::error FLW 926 "SPEF unit $unit of $key is not read"
  }
  dict set units $key [expr {$value * [dict get $scale $unit]}]
  return $units
}

# One SPEF of the extraction's nets, less the named ones, and of the named
# nets' global route estimates, turned into the extraction's units.
# read_spef replaces every parasitic of its corner, so the two cannot be
# read one over the other. Returns the names of the nets estimated.
proc merge_spef {extraction estimates names target} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted [string map {\\ {}} $name] 1
  }
  set output [open $target w]

  set input    [open $extraction]
  set units    [dict create]
  set mapped   [dict create]
  set in_map   0
  set keep     1
  while {[gets $input line] >= 0} {
    switch -glob -- $line {
      {\*C_UNIT *} - {\*R_UNIT *} {
        set units [spef_units $line $units]
      }
      {\*NAME_MAP*} {
        set in_map 1
      }
      {\*D_NET *} {
        set name [lindex [split $line] 1]
        if {[dict exists $mapped $name]} {
          set name [dict get $mapped $name]
        }
        set keep [expr {![dict exists $wanted [string map {\\ {}} $name]]}]
      }
      {\**} {
        if {$in_map && [regexp {^(\*[0-9]+) (\S+)$} $line match index name]} {
          dict set mapped $index $name
        } else {
          set in_map 0
        }
      }
    }
    if {$keep} {
      puts $output $line
    }
  }
  close $input

  set input     [open $estimates]
  set estimated {}
  set factors   [dict create]
  set keep      0
  set section   {}
  while {[gets $input line] >= 0} {
    switch -glob -- $line {
      {\*C_UNIT *} - {\*R_UNIT *} {
        set factors [spef_units $line $factors]
        continue
      }
      {\*D_NET *} {
        lassign [split $line] key name total
        set keep [dict exists $wanted [string map {\\ {}} $name]]
        if {$keep} {
          lappend estimated [string map {\\ {}} $name]
          set cap_scale [expr {[dict get $factors *C_UNIT] / [dict get $units *C_UNIT]}]
          set res_scale [expr {[dict get $factors *R_UNIT] / [dict get $units *R_UNIT]}]
          set line "$key $name [expr {$total * $cap_scale}]"
        }
        set section {}
      }
      {\*CAP} - {\*RES} - {\*CONN} - {\*END} {
        set section $line
      }
      default {
        if {$keep && $section in {*CAP *RES} && [regexp {^(\d+ .*) (\S+)$} $line match head value]} {
          set scale [expr {$section eq "*CAP" ? $cap_scale : $res_scale}]
          set line "$head [expr {$value * $scale}]"
        }
      }
    }
    if {$keep} {
      puts $output $line
    }
  }
  close $input
  close $output
  return $estimated
}

# Every net is first estimated from its global route. With the input's
# extraction given, each corner then reads the extraction for the nets as
# routed and the estimates for the new and changed nets, merged into one
# file. The resizer keeps estimating the nets it changes from their global
# routes.
proc route_parasitics {} {
  set estimates $::env(OBJECTS_DIR)/6_eco_global_route
  file delete -force {*}[glob -nocomplain $estimates*.spef]
  log_cmd estimate_parasitics -global_routing -spef_file $estimates.spef
  if {!$::signoff_parasitics} {
    set ::parasitics_source "every net from its global route"
    return
  }

  # With more than one corner the estimates are written one file a corner
  set changed [changed_nets]
  foreach {corner spef} $::env(ECO_SPEF) {
    set source $estimates.spef
    if {[llength [get_scenes *]] > 1} {
      set source ${estimates}_$corner.spef
    }
    set merged $::env(OBJECTS_DIR)/6_eco_parasitics_$corner.spef
    set estimated [merge_spef $spef $source $changed $merged]
    log_cmd read_spef -corner $corner $merged
  }

  # A changed net without a global route has no parasitics
  set unrouted {}
  foreach name $changed {
    set net [[ord::get_db_block] findNet $name]
    if {[lsearch -exact $estimated [string map {\\ {}} $name]] < 0
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
  }
  set ::parasitics_source [format "%d changed nets from global routes, %d without one, the rest extracted" \
                             [llength $estimated] [llength $unrouted]]
  puts "ECO parasitics: $::parasitics_source"
  if {[llength $unrouted] > 0} {
    puts "ECO changed nets without a global route: [lsort $unrouted]"
  }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# The resizer builds the trees of the nets it repairs from their global
# routes and stops with RSZ-0074 on a net that has none, so the routes of
# every net are loaded from the guides before the incremental route.
#
# An input edited outside a round, such as the ECO bank's cones, holds nets
# that have no guides, and the router then loads none. The whole database
# is then routed globally under the platform's layers, which gives every
# net its guides and leaves the detailed wires as they are: the router later
# routes again only the nets whose wires the round removes.
if {![grt::have_routes]} {
  set unguided 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getGuides]] == 0
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unguided
    }
  }
  if {$unguided == 0} {
    utl::error FLW 925 "the input database holds no global route guides"
  }
  puts "ECO input: $unguided nets without global route guides; global route of the whole database"
  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
  } else {
    source $::env(PLATFORM_DIR)/fastroute.tcl
  }
  log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/6_eco_input_congestion.rpt
  if {![grt::have_routes]} {
    utl::error FLW 926 "global route of the input left nets without routes"
  }
}
log_cmd global_route -start_incremental

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source [file join [file dirname [info script]] hold_cells.tcl]

# Nets to route again although their pins stay, such as a net with a short,
# come from ECO_REROUTE_NETS and from an edit script, which adds them to
# ::eco_reroute_nets since the wires are set aside here. A pin that has lost
# its access point stops the router with DRT-1231, on nets that the round
# did not touch too: those nets go on ECO_REROUTE_NETS for a second run.
set ::eco_reroute_nets [expr {[env_var_exists_and_non_empty ECO_REROUTE_NETS] ? $::env(ECO_REROUTE_NETS) : {}}]
if {[env_var_exists_and_non_empty ECO_EDIT_TCL]} {
  foreach edit $::env(ECO_EDIT_TCL) {
    log_cmd source $edit
  }
}

legalise_new_cells
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/6_eco_edit_congestion.rpt

# ECO_FRESH_GLOBAL_ROUTE = 1 routes the whole database globally after the
# edits, before the repairs build their trees from the routes: run 51's
# second top round, on the first round's result, stopped in repair_design
# with RSZ-0074 on net10661 (route to 2 pins of 3), a net to which the
# first round had added a repeater and whose guides reach all four of its
# pins. Routed before the edits instead, the bank clock trim's trial swaps
# no longer timed back to their start (FLW-0978). The detailed wires stay.
if {[env_var_exists_and_non_empty ECO_FRESH_GLOBAL_ROUTE] && $::env(ECO_FRESH_GLOBAL_ROUTE)} {
  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
  } else {
    source $::env(PLATFORM_DIR)/fastroute.tcl
  }
  log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/6_eco_fresh_congestion.rpt
}
route_parasitics
report_round "After the edits"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Repairs to run (ECO_REPAIR), setup and hold by default; "design" adds
# slew and capacitance repair ahead of them. ECO_SETUP_MOVES can narrow
# setup repair to moves that leave every cell where it stands.
set repairs [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : {setup hold}}]
set setup_moves {}
if {[env_var_exists_and_non_empty ECO_SETUP_MOVES]} {
  set setup_moves [list -sequence $::env(ECO_SETUP_MOVES)]
}
if {"design" in $repairs} {
  log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
}
# The resizer times each net that a move touches on its global route, and
# on the long nets of the top those estimates lie well below extraction
# (run 55: slew_net12905 at 1.53 kohm and 13.8 fF, extracted 2.93 kohm and
# 17.7 fF). A flavour swap keeps its wires, so the round's end reads them
# extracted again, and run 55's third round went from +20.02 ps after
# repair to -25.16 ps. Each further pass (ECO_SETUP_PASSES) reads the
# extraction again for every net whose wire stays and repairs from there.
set setup_passes [expr {[env_var_exists_and_non_empty ECO_SETUP_PASSES] ? $::env(ECO_SETUP_PASSES) : 1}]
if {"setup" in $repairs} {
  for {set pass 1} {$pass <= $setup_passes} {incr pass} {
    if {$pass > 1} {
      route_parasitics
      puts [format "ECO setup pass %d starts at WNS %+.2f ps on the extraction of kept wires" \
              $pass [worst_slack -max]]
    }
    log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
      -skip_gate_cloning -skip_buffer_removal {*}$setup_moves -verbose
  }
}
# The delay cells are freed for hold repair alone: with them free,
# repair_design took HB1xp67 as a repeater on long wires (run 33, 0.64 ns
# of slew on scan_in[1] and a setup miss of 324 ps in flat timing)
if {"hold" in $repairs} {
  free_hold_delay_cells
  log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

report_round "After repair"

# ----------------------------------------------------------------------------
# Legalisation of new and resized cells
# ----------------------------------------------------------------------------
log_cmd global_route -start_incremental
legalise_new_cells
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt

# The incremental route gives no guide to a net that an earlier session
# added, such as a functional ECO's cones, and the detailed router leaves a
# net without a guide unrouted. If any net lacks one, the whole design is
# routed globally again while its wires are still set aside; the wires
# given back below keep their routes.
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getGuides]] == 0
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
puts "ECO nets without a route guide after the incremental route: $unguided"
if {$unguided > 0} {
  log_cmd global_route -congestion_iterations 30 \
    -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion_full.rpt
}

# ----------------------------------------------------------------------------
# Round's end figures
# ----------------------------------------------------------------------------
# The legalised cells' nets are estimated again from their final global
# routes, and the figures are printed in one fixed form for the run records.
route_parasitics
foreach corner [concat [get_scenes *] all] {
  set scope [expr {$corner eq "all" ? {} : [list -corner $corner]}]
  puts [format "ECO round end %-5s setup WNS %+8.2f ps TNS %9.2f ps  hold WNS %+8.2f ps TNS %9.2f ps" \
          $corner [worst_slack -max {*}$scope] [total_negative_slack -max {*}$scope] \
          [worst_slack -min {*}$scope] [total_negative_slack -min {*}$scope]]
}
puts "ECO round end parasitics: $parasitics_source"

# ----------------------------------------------------------------------------
# Wires given back
# ----------------------------------------------------------------------------
set kept      0
set destroyed 0
dict for {name wire} $wires_routed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [lsearch -exact $::eco_reroute_nets $name] < 0
      && [dict get $pins_routed $name] eq [net_pins $net]} {
    $wire attach $net
    incr kept
  } else {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}

set added   0
set resized 0
set moved   0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_routed $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_routed $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
set removed 0
foreach name [dict keys $cells_routed] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

set to_route [unrouted_nets]
puts [format "ECO cells: %d added, %d removed, %d resized, %d moved" $added $removed $resized $moved]
puts [format "ECO wires: %d kept, %d destroyed, %d nets to route" $kept $destroyed [llength $to_route]]
puts "ECO nets to route: [lsort $to_route]"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The tree's root nets carry a non-default rule (double spacing). A wire
# that an earlier route made and this one reads back is checked against it
# as a whole, pin access included, so the router of run 33 reported 822
# spacing markers between kept clock root wires and the M1 and M2 rails,
# worked on them for ten passes and left them, while sign-off's deck passed
# the same shapes. With ECO_CLEAR_NDR set, the rule is taken off each net
# whose routed wire is kept: its shapes stay as routed, spacing included.
if {[env_var_equals ECO_CLEAR_NDR 1]} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "ECO nets whose kept wire loses its non-default rule: $cleared"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
                     -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

# A pin that loses its access point stops the router with DRT-1231, also on
# nets that the round did not touch. The router's messages are kept, the
# wires of the nets named there are destroyed, and the route runs again.
set route_start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set router_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set stopped {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $router_log] {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend stopped [$net getName]
    }
  }
  if {[llength $stopped] == 0 || $attempt >= 4} {
    error "detailed route stopped: $message"
  }
  puts "ECO detailed route stopped on a pin without access, attempt $attempt; routing again with [join $stopped { }]"
}
puts [format "ECO detailed route took %d s in %d attempts" [expr {[clock seconds] - $route_start}] $attempt]

if {[llength [unrouted_nets]] > 0} {
  error "Design has unrouted nets: [unrouted_nets]"
}

# ----------------------------------------------------------------------------
# Fill, supplies and result
# ----------------------------------------------------------------------------
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
