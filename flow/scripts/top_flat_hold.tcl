# ============================================================================
# top_flat_hold.tcl : delay cells where flat timing misses hold
# ============================================================================

# An edit of eco_round.tcl on the routed top. The bank's timing views give
# each output its latest clock to output, so hold repair on them passes
# paths from a bank register to a top register that flat timing fails by
# up to 23 ps (run 31). Every endpoint that a flat session lists as a hold
# miss gets one delay cell ahead of its pin, which must cover the miss and
# the margin; a larger miss stops the round. Hold repair on the views
# leaves endpoints a few ps either side of zero in flat timing (run 38:
# -0.08 ps at two that the views held at 10 ps), so the near misses, which
# the flat sessions list as margin lines, get one as well.
set cell   $::env(TOP_FLAT_HOLD_CELL)
set cover  $::env(TOP_FLAT_HOLD_COVER)
# Endpoints that meet flat hold by less than TOP_FLAT_HOLD_WITHIN ps get a
# cell too, where setup at the pin has TOP_FLAT_HOLD_SETUP_ROOM ps to give
set within [expr {[info exists ::env(TOP_FLAT_HOLD_WITHIN)] ? $::env(TOP_FLAT_HOLD_WITHIN) : 0}]
set room   [expr {[info exists ::env(TOP_FLAT_HOLD_SETUP_ROOM)] ? $::env(TOP_FLAT_HOLD_SETUP_ROOM) : 0}]
set worst  [dict create]
foreach table $::env(TOP_FLAT_HOLD_TABLES) {
  set handle [open $table]
  set summary 0
  foreach line [split [read $handle] \n] {
    lassign [split $line \t] kind check slack pin
    if {$kind eq "slack" && $check eq "hold"} {
      set summary 1
    }
    if {$check ne "hold" || !($kind eq "violation" || ($kind eq "margin" && $slack < $within))} {
      continue
    }
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
  close $handle
  # A table without its hold summary was not written to its end
  if {!$summary} {
    utl::error FLW 950 "no hold summary in $table"
  }
}

# The delay cell is barred from the later repairs, so it is freed for the
# insertions alone
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
unset_dont_use [get_lib_cells $cell]
set tight    {}
set inserted 0
foreach pin [lsort [dict keys $worst]] {
  set slack [dict get $worst $pin]
  if {$slack < -$cover} {
    utl::error FLW 951 "flat hold miss of $slack ps at $pin is beyond one $cell ($cover ps)"
  }
  # An endpoint is a cell's pin or an output port, whose cell goes where
  # the port stands (run 51's closed top: scan_out[2], -1.21 ps at FF)
  set load_pin [get_pins -quiet $pin]
  set port     [get_ports -quiet $pin]
  if {[llength $load_pin] == 1} {
    set load [sta::sta_to_db_inst [get_cells -of_objects $load_pin]]
    lassign [$load getLocation] x y
  } elseif {[llength $port] == 1 && [get_property $port direction] eq "output"} {
    set load_pin [sta::get_port_pin_error port $port]
    set box [[$block findBTerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    utl::error FLW 952 "no single pin or output port $pin in the top"
  }
  if {$slack >= 0 && [get_property $load_pin slack_max] < $room} {
    lappend tight $pin
    continue
  }
  incr inserted
  insert_buffer -buffer_cell $cell -load_pins $load_pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name flat_hold_stage -net_name flat_hold_net
}
set_dont_use [get_lib_cells $cell]
puts "Delay cells ahead of flat hold misses and near misses (under $within ps): $inserted ($cell)"
puts "Near misses left, with under $room ps of setup: [llength $tight] [lsort $tight]"
