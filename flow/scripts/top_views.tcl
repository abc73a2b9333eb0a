# ============================================================================
# top_views.tcl : top views, and read-back of either level's views
# ============================================================================

# Run through ORFS's run target, which gives the platform's library lists.
# VIEWS_STEP is lef, liberty or sdc for the top's views, or check for the
# views folder of either level.
set step $::env(VIEWS_STEP)
if {$step ni {lef liberty sdc check}} {
  utl::error FLW 861 "VIEWS_STEP is $step, not one of lef liberty sdc check"
}
set libraries [dict create \
  slow    WC_NLDM_LIB_FILES \
  typical TC_NLDM_LIB_FILES \
  fast    BC_NLDM_LIB_FILES]

source $::env(PLATFORM_TCL)
source [file join [file dirname [info script]] views_common.tcl]

# ============================================================================
# Abstract
# ============================================================================
if {$step eq "lef"} {
  set lef $::env(VIEWS_LEF)
  read_db $::env(VIEWS_ODB)
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  write_abstract_lef -bloat_occupied_layers $lef

  # Read back
  set master [abstract_master $lef [$block getName] 862]
  report lef_size [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    "[ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"

  # Pins against the top's ports, by name, direction and use. The top has
  # no supply ports, and the abstract gives each supply net a pin.
  set ports {}
  foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType]]
  }
  set supplies {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && ![dict exists $ports [$net getName]]} {
      dict set ports [$net getName] [list INOUT [$net getSigType]]
      lappend supplies [$net getName]
    }
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType]]
  }
  set differ {}
  foreach name [lsort -unique [concat [dict keys $ports] [dict keys $pins]]] {
    if {![dict exists $ports $name] || ![dict exists $pins $name]
        || [dict get $ports $name] ne [dict get $pins $name]} {
      lappend differ $name
    }
  }
  report lef_pins [expr {[llength $differ] == 0}] \
    "[dict size $pins] pins, [dict size $ports] ports and supply nets ($supplies)[expr {[llength $differ] ? ", differ: [lrange $differ 0 9]" : ""}]"

  if {$failures > 0} {
    puts "TOP LEF FAIL: $failures"
    exit 1
  }
  puts "TOP LEF PASS"
  exit 0
}

# ============================================================================
# Read-back of a views folder
# ============================================================================
# Each view must be present and read without an error or a warning: the
# abstract by read_lef, the Liberty views by read_liberty, and the netlist,
# parasitics and the SDC of each mode together.
if {$step eq "check"} {
  set folder $::env(VIEWS_CHECK_DIR)
  set design $::env(VIEWS_CHECK_DESIGN)
  set corners [dict keys $libraries]
  # VIEWS_CHECK_EARLY=0 checks a folder of late views only, such as the
  # one the top's flow reads before the early views are written
  set kinds [list ""]
  if {![info exists ::env(VIEWS_CHECK_EARLY)] || $::env(VIEWS_CHECK_EARLY)} {
    lappend kinds _min
  }

  # Files
  set files [list $design.gds $design.lef $design.v $design.spef $design.func.sdc $design.shift.sdc]
  foreach corner $corners {
    foreach kind $kinds {
      lappend files ${design}_$corner$kind.lib
    }
  }
  set missing {}
  foreach file $files {
    set path [file join $folder $file]
    if {![file isfile $path] || [file size $path] == 0} {
      lappend missing $file
    }
  }
  report view_files [expr {[llength $missing] == 0}] \
    "[expr {[llength $files] - [llength $missing]}] of [llength $files] present in $folder[expr {[llength $missing] ? ", missing or empty: $missing" : ""}]"
  if {[llength $missing] > 0} {
    puts "VIEWS CHECK FAIL: $failures"
    exit 1
  }

  # Runs one read, returns its error or the count of its warnings
  proc read_view {command} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $command} message]
    set output [utl::teeStringEnd]
    if {$failed} {
      return "error: [lindex [split $message \n] 0]"
    }
    set warnings [regexp -all -line {^\[WARNING} $output]
    return [expr {$warnings ? "$warnings warnings" : ""}]
  }

  # Netlist against the platform's slow cells and the macros of its level
  foreach file [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $file
  }
  foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $file
  }
  set problem [read_view [list read_verilog [file join $folder $design.v]]]
  if {$problem eq ""} {
    set problem [read_view [list link_design $design]]
  }
  report view_netlist [expr {$problem eq ""}] "$design.v $problem"
  if {$problem ne ""} {
    puts "VIEWS CHECK FAIL: $failures"
    exit 1
  }
  set block [ord::get_db_block]
  set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]

  set problem [read_view [list read_spef [file join $folder $design.spef]]]
  report view_spef [expr {$problem eq ""}] "$design.spef $problem"

  # Each mode in a mode of its own, so that the second file does not
  # replace the first's port delays
  foreach mode {func shift} {
    set problem [read_view [list read_sdc -mode $mode [file join $folder $design.$mode.sdc]]]
    report view_sdc_$mode [expr {$problem eq ""}] "$design.$mode.sdc $problem"
  }

  # Abstract, with its signal pins against the netlist's ports. The netlist
  # has no supply ports.
  set problem [read_view [list read_lef -library [file join $folder $design.lef]]]
  set pins {}
  set supplies {}
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $design]
    if {$master eq "NULL" || ![$master isBlock]} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
      } else {
        lappend pins [$mterm getName]
      }
    }
  }
  set pins     [lsort $pins]
  set supplies [lsort $supplies]
  report view_lef [expr {$problem eq "" && $pins eq $ports && [llength $supplies] > 0}] \
    "$design.lef [llength $pins] signal pins, supplies {$supplies}, [llength $ports] ports $problem"

  # Timing views: signal pins against the netlist's ports, bus by bit, and
  # supply pins against the abstract's
  proc liberty_pins {cell} {
    set signals  {}
    set supplies {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_pwr_gnd]} {
        lappend supplies [get_name $port]
      } elseif {[$port is_bus]} {
        set bits [$port member_iterator]
        while {[$bits has_next]} {
          lappend signals [get_name [$bits next]]
        }
        $bits finish
      } else {
        lappend signals [get_name $port]
      }
    }
    $ports finish
    return [list [lsort $signals] [lsort $supplies]]
  }
  foreach corner $corners {
    foreach library [lmap kind $kinds {string cat ${design}_$corner $kind}] {
      set problem [read_view [list read_liberty [file join $folder $library.lib]]]
      set cell [get_lib_cells -quiet $library/$design]
      lassign [expr {[llength $cell] == 1 ? [liberty_pins $cell] : {{} {}}}] signals liberty_supplies
      report view_liberty_[string range $library [string length $design]+1 end] \
        [expr {$problem eq "" && [llength $cell] == 1 && $signals eq $ports && $liberty_supplies eq $supplies}] \
        "$library.lib [llength $signals] signal pins, supplies {$liberty_supplies} $problem"
    }
  }

  if {$failures > 0} {
    puts "VIEWS CHECK FAIL: $failures"
    exit 1
  }
  puts "VIEWS CHECK PASS"
  exit 0
}

# ============================================================================
# Routed top at one corner
# ============================================================================
# One corner a session: with several loaded, the fast view takes the slow
# clock to output. The bank is read as its own views of the same corner,
# the early one as the minimum library.
set corner $::env(VIEWS_CORNER)
if {![dict exists $libraries $corner]} {
  utl::error FLW 863 "VIEWS_CORNER is $corner, not one of [dict keys $libraries]"
}
foreach file [concat $::env([dict get $libraries $corner]) \
                [file join $::env(VIEWS_BANK) umq_bank_$corner.lib]] {
  read_liberty $file
}
read_liberty -min [file join $::env(VIEWS_BANK) umq_bank_${corner}_min.lib]
read_db $::env(VIEWS_ODB)
set ::views_parasitics [list read_spef $::env(VIEWS_SPEF)]
reload_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
set sdc $::env(VIEWS_SDC)

# write_timing_model would add the clock ports' driver to every arc, so the
# timing view reads the constraints without it
set ::views_without_clock_driver [expr {$step eq "liberty"}]
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Resolved constraints
# ----------------------------------------------------------------------------
if {$step eq "sdc"} {
  write_sdc -no_timestamp $::env(VIEWS_RESOLVED_SDC)
  puts "Wrote $::env(VIEWS_RESOLVED_SDC)"
  exit 0
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# The integrator derates every cell, this view's arcs among them. The SRAMs'
# own derate stays inside the bank's view.
set_timing_derate -early 1.0
set_timing_derate -late  1.0

set liberty $::env(VIEWS_LIBERTY)
set block   [ord::get_db_block]
set design  [$block getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty

# Each supply net becomes a pg_pin group. The top has no supply ports, so
# write_timing_model gives the supplies no pin.
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies [$net getName] [$net getSigType]
  }
}

# Mean register arrival of each clock, against which the port budgets count
set notes {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrival [mean_clock_arrival $name]
  puts [format "clock %s mean arrival at the registers, %s: %.1f ps" $name $corner $arrival]
  append notes [format "  /* %s register arrival mean %.1f ps */\n" $name $arrival]
}
liberty_supplies $liberty $supplies $notes 0
puts "Wrote $liberty"

# Early view beside it, read as the minimum library
write_early_view $liberty $::env(VIEWS_MIN_LIBERTY) ${design}_${corner}_min $sdc $::env(VIEWS_MIN_FIGURES)
puts "Wrote $::env(VIEWS_MIN_LIBERTY)"
