# ============================================================================
# top_scan_trace.tcl : traces the top scan chains through the banks
# ============================================================================
# Usage: openroad -exit -no_splash tests/scan/top_scan_trace.tcl
#   env UMQ_TOP_NETLIST   gate-level netlist of umq
#   env UMQ_BANK_NETLIST  gate-level netlist of umq_bank
#   env UMQ_TOP_REPORT    top chain report of the stitching
#   env UMQ_BANK_REPORT   bank chain report of the stitching

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x64.lef

# Connectivity only, so no Liberty is read. The bank's module fills its
# eight instances and the design is linked flat.
suppress_message ORD 2011
read_verilog $::env(UMQ_BANK_NETLIST)
read_verilog $::env(UMQ_TOP_NETLIST)
link_design umq

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains in the stitch reports
# ----------------------------------------------------------------------------

# Names are compared without backslashes, as the reports and the flat
# netlist escape them differently.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set bank_chains {}
set handle  [open $::env(UMQ_BANK_REPORT)]
set current -1
while {[gets $handle line] >= 0} {
  if {[regexp {^chain ([0-9]+):} $line -> current]} {
    dict set bank_chains $current {}
  } elseif {$current >= 0 && [regexp {^\s+[0-9]+\s+(\S+)\s+[-0-9.]+\s+[-0-9.]+} $line -> name]} {
    dict lappend bank_chains $current [plain $name]
  }
}
close $handle

set top_chains {}
set top_banks  {}
set handle  [open $::env(UMQ_TOP_REPORT)]
set current -1
while {[gets $handle line] >= 0} {
  if {[regexp {^chain ([0-9]+): (.*)$} $line -> current path]} {
    dict set top_chains $current {}
    set banks {}
    if {[regexp {^scan_in\[[0-9]+\] -> (\S+) scan_in\[[0-9]+\] \.\.\. (\S+) scan_out\[[0-9]+\] -> } $path -> first last]} {
      regexp {([0-9]+)$} $first -> from
      regexp {([0-9]+)$} $last -> to
      for {set b $from} {$b <= $to} {incr b} {
        lappend banks u_bank$b
      }
    }
    dict set top_banks $current $banks
  } elseif {$current >= 0 && [regexp {^\s+(\S+)\s+[-0-9.]+\s+[-0-9.]+\s*$} $line -> name]} {
    dict lappend top_chains $current [plain $name]
  }
}
close $handle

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
  set order     {}
  set inverters 0
  set ended     0

  while {!$ended} {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      puts "TRACE FAIL chain $k: [llength $loads] scan loads after [expr {[llength $order] == 0 ? "scan_in\[$k\]" : [plain [$flop getName]]}]"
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
      puts "TRACE FAIL chain $k: [plain [$flop getName]] reached twice"
      incr failures
      break
    }
    dict set on_chains [$flop getName] $k
    lappend order [plain [$flop getName]]
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      puts "TRACE FAIL chain $k: [plain [$flop getName]] drives nothing"
      incr failures
      break
    }
  }
  if {!$ended} {
    continue
  }

  # Pieces in bank order, then the top's own flops
  set pieces {}
  set previous ""
  foreach name $order {
    set part [expr {[regexp {^(u_bank[0-9]+)/} $name -> bank] ? $bank : "top"}]
    if {$part ne $previous} {
      lappend pieces $part 0
      set previous $part
    }
    lset pieces end [expr {[lindex $pieces end] + 1}]
  }
  set length   [llength $order]
  set polarity [expr {($length + $inverters) % 2 ? "inverted" : "true"}]
  puts "TRACE chain $k flops $length inverters $inverters polarity $polarity pieces $pieces"

  # Flop by flop against the reports
  if {![dict exists $top_chains $k]} {
    puts "TRACE FAIL chain $k: not in the top chain report"
    incr failures
    continue
  }
  set expected {}
  foreach bank [dict get $top_banks $k] {
    if {![dict exists $bank_chains $k]} {
      puts "TRACE FAIL chain $k: not in the bank chain report"
      incr failures
      break
    }
    foreach name [dict get $bank_chains $k] {
      lappend expected $bank/$name
    }
  }
  lappend expected {*}[dict get $top_chains $k]
  for {set i 0} {$i < max([llength $expected], $length)} {incr i} {
    if {[lindex $order $i] ne [lindex $expected $i]} {
      puts "TRACE FAIL chain $k: flop $i is [expr {$i < $length ? [lindex $order $i] : "past the end"}],\
        the reports give [expr {$i < [llength $expected] ? [lindex $expected $i] : "the end"}]"
      incr failures
      break
    }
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
  puts "TRACE FAIL [llength $off] scan flops on no chain, first [plain [lindex $off 0]]"
  incr failures
}
if {$failures == 0} {
  puts "TRACE PASS"
}
