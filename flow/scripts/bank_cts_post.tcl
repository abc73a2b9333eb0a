# ============================================================================
# bank_cts_post.tcl : SRAMs onto the register tree, then timing repair
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM clock pins onto the nearest register leaf
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
foreach entry $::umq_sram_clock_pins {
  lassign $entry inst_name net_name
  set sram [$block findInst $inst_name]
  set sram_box [$sram getBBox]
  set pin_box [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Nearest clock pin of a scan flop, on a net that the tree built
  set best_net "NULL"
  set best_distance -1
  foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    set leaf [$clock_iterm getNet]
    if {$leaf eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_net $leaf
    }
  }
  if {$best_net eq "NULL"} {
    utl::error FLW 910 "no register leaf found for $inst_name"
  }
  [$sram findITerm clk] connect $best_net
  puts [format "SRAM %s clock joined to leaf %s, %.1f um away" $inst_name [$best_net getName] \
          [expr {double($best_distance) / [$block getDefUnits]}]]
}

# ----------------------------------------------------------------------------
# Constraints again, with the tree built
# ----------------------------------------------------------------------------
# The port budgets follow the mean clock arrival, which only the built tree
# gives, so the SDC is read again here (the flow has unset SDC_FILE).
set ::clock_tree_built 1
source $::env(BANK_FLOW_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Cells added by the tree and by repair join the supplies
global_connect
