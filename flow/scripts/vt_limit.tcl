# ============================================================================
# vt_limit.tcl : return SLVT cells with setup slack to LVT
# ============================================================================

# Synthesis maps wherever SLVT is faster, which leaves more than the
# specification's 28% of cells in SLVT. A cell whose worst setup slack
# exceeds the margin goes to its LVT twin, which has the same footprint and
# pins, so placement and wiring stay as they are.
set margin 150

set db     [ord::get_db]
set block  [ord::get_db_block]
set cells  0
set slvt   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    lappend slvt $inst
  }
}

set swaps {}
foreach inst $slvt {
  set slack Inf
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne ""} {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
    }
  }
  if {$slack > $margin} {
    lappend swaps $inst [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
  }
}

# Every slack is read before the first swap, so a path loses the sum of its
# swapped cells' delays; the margin covers several of them.
foreach {inst master} $swaps {
  $inst swapMaster $master
}

set left [expr {[llength $slvt] - [llength $swaps] / 2}]
puts [format "VT limit: %d SLVT cells to LVT, %d SLVT of %d cells left (%.1f%%)" \
        [expr {[llength $swaps] / 2}] $left $cells [expr {100.0 * $left / $cells}]]
