# ============================================================================
# hold_cells.tcl : platform delay cells freed for hold repair
# ============================================================================

# The platform bars every *xp* cell, the HB delay buffers among them, so
# hold repair pads with BUFx2 and needs two to three of them an endpoint.
# The barred patterns are expanded to cell names here, the regular and low
# Vt delay buffers are left out, and DONT_USE_CELLS is rewritten so that a
# later set_dont_use in the stage's own script keeps them free.
proc free_hold_delay_cells {} {
  set barred {}
  set freed  {}
  foreach cell [get_lib_cells -quiet $::env(DONT_USE_CELLS)] {
    set name [get_name $cell]
    if {[regexp {^HB[0-9]xp[0-9]+_ASAP7_75t_[RL]$} $name]} {
      lappend freed $name
    } else {
      lappend barred $name
    }
  }
  if {[llength $freed] == 0} {
    utl::error FLW 920 "no HB delay cell found among the barred cells"
  }
  set ::env(DONT_USE_CELLS) [lsort -unique $barred]
  unset_dont_use [get_lib_cells [lsort -unique $freed]]
  puts "Delay cells freed for hold repair: [lsort -unique $freed]"
}
