# ============================================================================
# scan_trace.tcl : traces the scan chains of a bank netlist
# ============================================================================
# Usage: openroad -exit -no_splash tests/scan/scan_trace.tcl
#   env UMQ_NETLIST  gate-level netlist of umq_bank

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x64.lef
# Connectivity only, so no Liberty is read
suppress_message ORD 2011
read_verilog $::env(UMQ_NETLIST)
link_design umq_bank

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan loads of a net
# ----------------------------------------------------------------------------

# Every SI pin and scan_out port that the net reaches through buffers and
# inverters, with the inverters passed on the way. Functional loads end the
# search, so a flop output that also feeds logic still has one scan load.
proc scan_loads {net inverters} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
      lappend loads [list port [$bterm getName] $inverters]
    }
  }

  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend loads [list flop $inst $inverters]
      continue
    }

    switch -glob -- $master {
      BUF* - HB* - CKBUF* {
        set step 0
      }
      INV* - CKINV* {
        set step 1
      }
      default {
        continue
      }
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend loads {*}[scan_loads [$output getNet] [expr {$inverters + $step}]]
      }
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set failures 0
set on_chains {}
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] "scan_in*"]]

for {set k 0} {$k < $chains} {incr k} {
  set net       [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length    0
  set inverters 0
  set ended     0

  while {!$ended} {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      puts "TRACE FAIL chain $k: [llength $loads] scan loads after [expr {$length == 0 ? "scan_in\[$k\]" : [$flop getName]}]"
      incr failures
      break
    }
    lassign [lindex $loads 0] kind target passed
    incr inverters $passed

    # End of the chain
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$k\]"} {
        puts "TRACE FAIL chain $k: ends on $target"
        incr failures
      }
      set ended 1
      continue
    }

    # Next flop
    set flop $target
    if {[dict exists $on_chains [$flop getName]]} {
      puts "TRACE FAIL chain $k: [$flop getName] reached twice"
      incr failures
      break
    }
    dict set on_chains [$flop getName] $k
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      puts "TRACE FAIL chain $k: [$flop getName] drives nothing"
      incr failures
      break
    }
  }

  # Each flop inverts, as does each inverter on the way
  if {$ended} {
    set polarity [expr {($length + $inverters) % 2 ? "inverted" : "true"}]
    puts "TRACE chain $k flops $length inverters $inverters polarity $polarity"
  }
}

# ----------------------------------------------------------------------------
# Flops off the chains
# ----------------------------------------------------------------------------
set flops 0
set off   {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    if {![dict exists $on_chains [$inst getName]]} {
      lappend off [$inst getName]
    }
  }
}
puts "TRACE scan flops $flops on chains [dict size $on_chains]"
if {[llength $off] > 0} {
  puts "TRACE FAIL [llength $off] scan flops on no chain, first [lindex $off 0]"
  incr failures
}
if {$failures == 0} {
  puts "TRACE PASS"
}
