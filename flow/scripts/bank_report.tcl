# ============================================================================
# bank_report.tcl : placed bank figures at the loaded corners
# ============================================================================

# Run through ORFS's run target with CORNERS naming one corner, so that the
# figures are that corner's alone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Functional mode, as sign-off reads it: the flow's constraints leave the test
# inputs free
set_case_analysis 0 [get_ports {scan_en test_mode}]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set counts     [dict create cells 0 flops 0 gates 0 buffers 0 inverters 0 logic 0 slvt 0 macros 0 physical 0]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    dict incr counts physical
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  switch -glob $name {
    SDF* - DFF* { dict incr counts flops }
    ICG*        { dict incr counts gates }
    BUF* - HB*  { dict incr counts buffers }
    INV*        { dict incr counts inverters }
    default     { dict incr counts logic }
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts "\nBank cells"
puts [format "  %-24s %9d" "standard cells" [dict get $counts cells]]
foreach kind {flops gates buffers inverters logic} {
  puts [format "  %-24s %9d" $kind [dict get $counts $kind]]
}
puts [format "  %-24s %9d" "taps and end caps" [dict get $counts physical]]
puts [format "  %-24s %9d" macros [dict get $counts macros]]
puts [format "  %-24s %8.1f%%" "SLVT share" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts [format "  %-24s %9.1f um2" "cell area" $cell_area]
puts [format "  %-24s %9.1f um2" "core area" $core_area]
puts [format "  %-24s %9.1f um2" "macro area" $macro_area]
puts [format "  %-24s %8.1f%%" "utilization" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# Compare column, the partial blockage between the key SRAMs
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    set column [$blockage getBBox]
  }
}
set column_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![[$inst getMaster] isBlock] && $x >= [$column xMin] && $x < [$column xMax]
      && $y >= [$column yMin] && $y < [$column yMax]} {
    set column_area [expr {$column_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
}
puts [format "  %-24s %8.1f%%" "compare column density" \
  [expr {100.0 * $column_area * $dbu * $dbu / ([$column getDX] * double([$column getDY]))}]]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
puts "\nTiming"
report_wns -max
report_tns -max
puts "setup violations [sta::endpoint_violation_count max]"
report_wns -min
report_tns -min
puts "hold violations [sta::endpoint_violation_count min]"

puts "\nWorst setup endpoints"
report_checks -path_delay max -group_path_count 20 -format end

# Failing endpoints by register, bit indices folded
set groups {}
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack < 0} {
    set name [regsub -all {\[[0-9]+\]} [regsub {\$_[A-Z0-9_]+_/} [get_full_name $pin] /] {[*]}]
    dict lappend groups $name $slack
  }
}
puts "\nFailing setup endpoints by register"
foreach name [lsort [dict keys $groups]] {
  set slacks [dict get $groups $name]
  puts [format "  %8.1f ps  %5d  %s" [tcl::mathfunc::min {*}$slacks] [llength $slacks] $name]
}

puts "\nWorst setup path"
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
puts "\nWorst hold endpoints"
report_checks -path_delay min -group_path_count 10 -format end

puts "\nElectrical"
report_check_types -max_slew -max_capacitance -max_fanout
puts "slew violations [sta::max_slew_violation_count]"
puts "capacitance violations [sta::max_capacitance_violation_count]"
puts "fanout violations [sta::max_fanout_violation_count]"

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# With timing loaded, global_route prints its usage table only when verbose
set_thread_count $::env(NUM_CORES)
global_route -allow_congestion -critical_nets_percentage 0 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
