# ============================================================================
# bank_pins.tcl : bank ports on the spine edge between key SRAMs
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Span between the key SRAMs' pin edges
set key_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    lappend key_edges [$box xMin] [$box xMax]
  }
}
set key_edges [lsort -integer $key_edges]
set span_lx [expr {double([lindex $key_edges 1]) / $dbu + 1.0}]
set span_ux [expr {double([lindex $key_edges 2]) / $dbu - 1.0}]
set middle  [expr {($span_lx + $span_ux) / 2.0}]

# ----------------------------------------------------------------------------
# Clock and scan chain ports at the middle
# ----------------------------------------------------------------------------

# clk sits where the top's spine tree ends. Chain k's ports stand in the
# order of the chains, west to east, which follow the flops' x order.
set pin_size {0.024 0.384}
place_pin -pin_name clk -layer M5 -location [list $middle 0] -pin_size $pin_size -force_to_die_boundary
set fixed_pins {clk}

set chains [llength [get_ports scan_in*]]
set step   0.48
for {set k 0} {$k < $chains} {incr k} {
  set slot [expr {2 * $k - 2 * ($chains / 2) + ($k >= $chains / 2)}]
  place_pin -pin_name "scan_in\[$k\]" -layer M5 -location [list [expr {$middle + $slot * $step}] 0] \
    -pin_size $pin_size -force_to_die_boundary
  place_pin -pin_name "scan_out\[$k\]" -layer M5 -location [list [expr {$middle + ($slot + 1) * $step}] 0] \
    -pin_size $pin_size -force_to_die_boundary
  lappend fixed_pins "scan_in\[$k\]" "scan_out\[$k\]"
}

# ----------------------------------------------------------------------------
# Every other port between the key SRAMs
# ----------------------------------------------------------------------------
set free_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $fixed_pins [$bterm getName]] < 0} {
    lappend free_pins [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $free_pins -region [format "bottom:%.3f-%.3f" $span_lx $span_ux]
puts [format "Bank ports: %d on the spine edge from %.2f to %.2f um, clk at %.2f um" \
        [expr {[llength $free_pins] + [llength $fixed_pins]}] $span_lx $span_ux $middle]
