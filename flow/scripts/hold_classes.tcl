# ============================================================================
# hold_classes.tcl : hold buffers of a bank database split by endpoint class
# ============================================================================
# Usage: HOLD_DB=<odb> openroad -no_settings -exit flow/scripts/hold_classes.tcl
#
# A hold buffer is an instance whose leaf name is hold followed by a number
# (the name that repair_timing gives). Each chain of hold buffers is
# followed forward, through inverters and buffers, to the pins that it
# feeds, and its buffers are counted against the class of its sinks:
#   sram_data  SRAM write data and byte enables
#   sram_addr  SRAM address, chip enable and write enable
#   scan       scan input (SI) or scan enable (SE) of a flop
#   flop       data pin of any other flop
#   other      anything else (clock gate enables, output ports, logic)
# A chain that feeds several classes counts once, under the first class in
# the list above.

read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]
}

# Inverters and other buffers between a chain and its sink are passed
# through, since a flop's only output here is QN.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match "INVx*" $master] || [string match "BUFx*" $master]}]
}

proc sink_class {iterm} {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  if {[string match "fakeram*" $master]} {
    if {[string match "wd_in*" $pin] || [string match "w_mask_in*" $pin]} {
      return sram_data
    }
    return sram_addr
  }
  if {[string match "*DFF*" $master] || [string match "SDF*" $master]} {
    if {$pin eq "SI" || $pin eq "SE"} {
      return scan
    }
    return flop
  }
  set master_kind [regsub {x[0-9p]+.*$} $master ""]
  incr ::other_pins($master_kind/$pin)
  return other
}

set order {sram_data sram_addr scan flop other}
foreach class $order {
  set count($class) 0
  set chains($class) 0
}
set unknown 0
set total 0

# Heads of chains: hold buffers whose input is not driven by another one
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set input_net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  set head 1
  if {$input_net ne "NULL"} {
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
        set head 0
      }
    }
  }
  if {!$head} {
    continue
  }
  # Walk the tree of hold buffers under this head
  set members 0
  set classes {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[info exists seen($current)]} {
      continue
    }
    set seen($current) 1
    if {[is_hold $current]} {
      incr members
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        if {[is_hold [$sink getInst]] || [is_repeater [$sink getInst]]} {
          lappend queue [$sink getInst]
        } else {
          lappend classes [sink_class $sink]
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend classes other
      }
    }
  }
  set chosen ""
  foreach class $order {
    if {[lsearch $classes $class] >= 0} {
      set chosen $class
      break
    }
  }
  if {$chosen eq ""} {
    incr unknown $members
    continue
  }
  incr count($chosen) $members
  incr chains($chosen)
}

puts "hold buffers: $total"
set counted 0
foreach class $order {
  incr counted $count($class)
  puts [format "  %-10s %6d buffers in %5d chains (%.1f%%)" $class $count($class) $chains($class) \
          [expr {$total ? 100.0 * $count($class) / $total : 0}]]
}
puts "  unresolved $unknown buffers reach only sinks counted with another chain"
puts "other sinks by cell and pin:"
foreach {name number} [lrange [lsort -stride 2 -index 1 -integer -decreasing [array get other_pins]] 0 19] {
  puts [format "  %-24s %6d" $name $number]
}
if {$counted + $unknown != $total} {
  puts "HOLD CLASSES FAIL: [expr {$total - $counted - $unknown}] buffers not counted"
  exit 1
}
