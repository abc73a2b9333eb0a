# ============================================================================
# top_slew_split.tcl : a repeater halfway along wires whose slew is over
# ============================================================================

# An edit of eco_round.tcl on the routed top, read with sign-off's
# parasitics. repair_design sizes and buffers by the platform's wire
# resistance, which on run 38 put the slew at place10863/A, 129 um from its
# BUFx5, at 136 ps, where the extracted wire gives 322 ps against the
# 320 ps limit. So every cell input pin whose slew, as extracted, exceeds
# TOP_SLEW_SPLIT_LIMIT ps gets a TOP_SLEW_SPLIT_CELL halfway between its
# net's driver and the pins over the limit, which it then drives.
set cell  $::env(TOP_SLEW_SPLIT_CELL)
set limit $::env(TOP_SLEW_SPLIT_LIMIT)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Pins over the limit at any corner, by net; the slew is in the Liberty's
# time unit, ps
set over [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  dict lappend over [[$iterm getNet] getName] [list $pin $iterm $slew]
}

set split {}
dict for {net_name loads} $over {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    utl::warn FLW 960 "net $net_name has no cell driver; its slew is left to repair_design"
    continue
  }
  lassign [inst_centre $driver] dx dy
  set sx 0.0
  set sy 0.0
  set pins {}
  set worst 0
  foreach load $loads {
    lassign $load pin iterm slew
    lassign [inst_centre [$iterm getInst]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend pins $pin
    set worst [expr {max($worst, $slew)}]
  }
  set n [llength $loads]
  set x [expr {($dx + $sx / $n) / 2.0 / $dbu}]
  set y [expr {($dy + $sy / $n) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name slew_stage -net_name slew_net
  lappend split [format "%s (%d pins, %.1f ps)" $net_name $n $worst]
}
puts "Repeaters halfway on nets with slew over $limit ps: [llength $split] ($cell): [join $split {, }]"
