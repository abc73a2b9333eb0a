# ============================================================================
# top_port_buffers.tcl : a buffer at each input port whose first cell is far
# ============================================================================

# An edit of eco_round.tcl on the routed top. The placer pulls a port's
# input buffer towards the port's loads, so the BUFx2 that the constraints
# give as the port's driver then drives the whole wire: on run 36,
# scan_in[1]'s buffer stood 137 um from the pad, the port saw 26 fF and
# 0.22 ns of slew, and the path to u_bank0 missed setup by 25.6 ps.
# Each input port (clocks left out) whose nearest load is farther than
# TOP_PORT_BUFFER_REACH um from the port gets one TOP_PORT_BUFFER_CELL just
# inside the die at the port, driving the load as before.
set cell  $::env(TOP_PORT_BUFFER_CELL)
set reach $::env(TOP_PORT_BUFFER_REACH)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set inset [expr {2.0 * $dbu}]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  lassign [box_centre [$bterm getBBox]] px py
  set nearest {}
  foreach iterm $loads {
    lassign [box_centre [[$iterm getInst] getBBox]] x y
    set distance [expr {(abs($x - $px) + abs($y - $py)) / $dbu}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $iterm]
    }
  }
  if {[lindex $nearest 0] <= $reach} {
    continue
  }
  # Just inside the core at the port; legalisation finds the row
  set x [expr {min(max($px, [$core xMin] + $inset), [$core xMax] - $inset) / $dbu}]
  set y [expr {min(max($py, [$core yMin] + $inset), [$core yMax] - $inset) / $dbu}]
  set load_pins {}
  foreach iterm $loads {
    lappend load_pins [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  insert_buffer -buffer_cell $cell -load_pins $load_pins -location [list $x $y] \
    -buffer_name port_stage -net_name port_net
  lappend buffered [format "%s (%.1f um)" [$bterm getName] [lindex $nearest 0]]
}
puts "Buffers at input ports farther than $reach um from their loads: [llength $buffered] ($cell): [join $buffered {, }]"
