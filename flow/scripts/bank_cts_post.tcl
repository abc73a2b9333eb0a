# ============================================================================
# bank_cts_post.tcl : SRAMs onto the register tree, then timing repair
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM clock pins onto the tree above the nearest register leaf
# ----------------------------------------------------------------------------
# A leaf qualifies only when buffers alone lead from it back to the clk
# port: a leaf behind a clock gate would stop the SRAM with its enable.
proc ungated_leaf {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {![string match "BUF*" $master] && ![string match "INV*" $master] && ![string match "CKINV*" $master]} {
      return 0
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# The net that feeds a tree net through one buffer, or NULL at the root
proc net_above {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {![string match "BUF*" [[$driver getMaster] getName]]} {
      return "NULL"
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set above [$input getNet]
        if {$above ne "NULL" && [llength [$above getBTerms]] == 0} {
          return $above
        }
      }
    }
  }
  return "NULL"
}

set block [ord::get_db_block]
set leaf_ok [dict create]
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
    set leaf_name [$leaf getName]
    if {![dict exists $leaf_ok $leaf_name]} {
      dict set leaf_ok $leaf_name [ungated_leaf $leaf]
    }
    if {![dict get $leaf_ok $leaf_name]} {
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

  # The SRAM inputs need about 50 ps of hold, so the pin joins the tree a
  # few buffers above the leaf and its data pins need fewer hold buffers.
  set node $best_net
  for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
    set above [net_above $node]
    if {$above eq "NULL"} {
      break
    }
    set node $above
  }
  [$sram findITerm clk] connect $node
  puts [format "SRAM %s clock joined %d buffers above leaf %s (%s), %.1f um from the leaf's nearest flop" \
          $inst_name $level [$best_net getName] [$node getName] \
          [expr {double($best_distance) / [$block getDefUnits]}]]
}

# ----------------------------------------------------------------------------
# Constraints again, with the tree built
# ----------------------------------------------------------------------------
# The port budgets follow the mean clock arrival, which only the built tree
# gives, so the SDC is read again here (the flow has unset SDC_FILE).
set ::clock_tree_built 1
source $::env(BANK_FLOW_SDC)

source [file join [file dirname [info script]] hold_cells.tcl]
free_hold_delay_cells

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Cells added by the tree and by repair join the supplies
global_connect
