# ============================================================================
# top_wire_split.tcl : a repeater halfway along slow wires of late paths
# ============================================================================

# An edit of eco_round.tcl on the routed top, read with sign-off's
# parasitics. Setup repair resizes the cells of a late path, but the new
# nets of a buffer that it adds are timed without wires in this session,
# and on the paths from the scan inputs to u_bank0 it stopped with the
# wires themselves as the delay (run 40: 73 ps on 137 um from scan_in[3]'s
# port buffer to the next cell). So on the worst path to each endpoint
# whose setup slack is under TOP_WIRE_SPLIT_SLACK ps, each wire from a
# driver to a load that takes more than TOP_WIRE_SPLIT_PS ps gets a
# TOP_WIRE_SPLIT_CELL halfway between the two cells, driving that load.
set cell      $::env(TOP_WIRE_SPLIT_CELL)
set slack_cut $::env(TOP_WIRE_SPLIT_SLACK)
set wire_cut  $::env(TOP_WIRE_SPLIT_PS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The pin's own shapes, so that a bank's pin counts where it stands on the
# bank's edge; a port has no cell pin and gives ""
proc pin_centre {pin} {
  if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Wires to split, found before any is split, so that one path's edit does
# not move another's timing under the search. Slack and arrival are in the
# Liberty's time unit, ps.
set wires [dict create]
foreach path [find_timing_paths -path_delay max -slack_max $slack_cut -group_path_count 10000 \
                -endpoint_path_count 1] {
  set previous ""
  foreach point [get_property $path points] {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous from from_arrival
      set delay [expr {$arrival - $from_arrival}]
      # A wire runs from a cell's output to a cell's input on one net
      if {[get_property $from direction] eq "output" && [get_property $pin direction] eq "input"
          && [pin_centre $from] ne "" && [pin_centre $pin] ne "" && $delay > $wire_cut} {
        set key [get_full_name $pin]
        if {![dict exists $wires $key] || [lindex [dict get $wires $key] 2] < $delay} {
          dict set wires $key [list $from $pin $delay]
        }
      }
    }
    set previous [list $pin $arrival]
  }
}

set split {}
dict for {key wire} $wires {
  lassign $wire from to delay
  lassign [pin_centre $from] fx fy
  lassign [pin_centre $to] tx ty
  insert_buffer -buffer_cell $cell -load_pins $to \
    -location [list [expr {($fx + $tx) / 2.0 / $dbu}] [expr {($fy + $ty) / 2.0 / $dbu}]] \
    -buffer_name wire_stage -net_name wire_net
  lappend split [format "%s (%.1f ps)" $key $delay]
}
puts "Repeaters halfway on wires over $wire_cut ps on paths under $slack_cut ps: [llength $split] ($cell): [join $split {, }]"
