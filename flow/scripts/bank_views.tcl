# ============================================================================
# bank_views.tcl : bank timing view or resolved SDC, one corner
# ============================================================================

# Run through ORFS's run target, which gives the platform's library lists.
# One corner a session: with several loaded, the fast view takes the slow
# clock to output.
set corner $::env(VIEWS_CORNER)
set libraries [dict create \
  slow    WC_NLDM_LIB_FILES \
  typical TC_NLDM_LIB_FILES \
  fast    BC_NLDM_LIB_FILES]
if {![dict exists $libraries $corner]} {
  utl::error FLW 851 "VIEWS_CORNER is $corner, not one of [dict keys $libraries]"
}
set liberty  [expr {[info exists ::env(VIEWS_LIBERTY)] ? $::env(VIEWS_LIBERTY) : ""}]
set resolved [expr {[info exists ::env(VIEWS_RESOLVED_SDC)] ? $::env(VIEWS_RESOLVED_SDC) : ""}]
if {($liberty eq "") == ($resolved eq "")} {
  utl::error FLW 852 "set exactly one of VIEWS_LIBERTY and VIEWS_RESOLVED_SDC"
}

# ----------------------------------------------------------------------------
# Routed bank
# ----------------------------------------------------------------------------
source $::env(PLATFORM_TCL)
source [file join [file dirname [info script]] views_common.tcl]

# The SRAMs have a typical view only, which every corner reads
foreach file [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)

# A bank before its detailed route, for a trial of the top, has placement
# estimates in place of extracted parasitics
if {$::env(VIEWS_SPEF) eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::views_parasitics {estimate_parasitics -placement}
} else {
  set ::views_parasitics [list read_spef $::env(VIEWS_SPEF)]
}
reload_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets follow the built tree. The timing view leaves out the
# clock port's driving cell, which write_timing_model would add to every arc.
set placed [expr {$::env(VIEWS_SPEF) eq "placement"}]
set ::clock_tree_built [expr {!$placed}]
set ::views_without_clock_driver [expr {$liberty ne ""}]
set sdc [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : $::env(BANK_FUNC_SDC)}]
read_sdc $sdc

# A placed bank has no clock tree: its clock net alone reads some 3 ns and
# 2 pF at the pin. Its view takes one buffer at the pin, as the tree's root
# will be, and an ideal clock with the insertion that the routed bank is
# expected to have.
if {$placed} {
  insert_buffer -net clk -buffer_cell BUFx16f_ASAP7_75t_R -buffer_name clk_view_root
  set_clock_latency $::env(VIEWS_PLACED_LATENCY) [get_clocks clk]
  set register_arrival $::env(VIEWS_PLACED_LATENCY)
} else {
  set_propagated_clock [all_clocks]
}

# The top derates every cell, this view's arcs among them, so the view keeps
# only the SRAMs' own derate, which the top cannot reach inside it
if {$liberty ne ""} {
  set_timing_derate -early 1.0
  set_timing_derate -late  1.0
}

if {!$placed} {
  set register_arrival [mean_clock_arrival clk]
}
puts [format "clock clk mean arrival at the registers, %s: %.1f ps" $corner $register_arrival]

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
if {$resolved ne ""} {
  write_sdc -no_timestamp $resolved
  puts "Wrote $resolved"
} else {
  set block  [ord::get_db_block]
  set design [$block getName]
  write_timing_model -library_name ${design}_$corner -cell_name $design $liberty

  # The supply ports become pg_pin groups. The top's clock lead reads the
  # registers' mean arrival, which the view's clock tree paths (an SRAM pin
  # at the minimum) do not give.
  set supplies {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supplies [$bterm getName] [$bterm getSigType]
    }
  }
  set note [format "  /* clk register arrival mean %.1f ps */\n" $register_arrival]
  liberty_supplies $liberty $supplies $note 1

  # The early view's session writes the late view as its template only
  if {!$placed && ![info exists ::env(VIEWS_MIN_LIBERTY)]} {
    tabulate_setup $liberty $sdc
  }
  puts "Wrote $liberty"

  # Early view beside it, read as the minimum library
  if {[info exists ::env(VIEWS_MIN_LIBERTY)]} {
    write_early_view $liberty $::env(VIEWS_MIN_LIBERTY) ${design}_${corner}_min $sdc $::env(VIEWS_MIN_FIGURES)
    puts "Wrote $::env(VIEWS_MIN_LIBERTY)"
  }
}
