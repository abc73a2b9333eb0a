# ============================================================================
# hold_views.tcl : hold across bank pins, flat or on the bank's views
# ============================================================================

set level   $::env(UMQ_LEVEL)
set source  $::env(UMQ_SOURCE)
set corner  $::env(UMQ_CORNER)
set out     $::env(UMQ_OUT)
set stem    [file join $out hold_${level}_${source}_$corner]
set started [clock seconds]

file mkdir $out
file delete -force $stem.tsv $stem.tsv.partial
source [file join [file dirname [info script]] .. flow scripts views_common.tcl]

proc fail {message} {
  global level source corner
  puts "HOLD_VIEWS FAIL $level $source $corner: $message"
  exit 1
}

proc progress {text} {
  global started
  puts "[format %5d [expr {[clock seconds] - $started}]] s: $text"
  flush stdout
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file exists $::env($name)]} {
    fail "$name names $::env($name), which does not exist"
  }
  return $::env($name)
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {$level ni {bank top} || $source ni {flat views}} {
  fail "level '$level' or source '$source' is not known"
}
switch $corner {
  slow    { set tag SS }
  typical { set tag TT }
  fast    { set tag FF }
  default { fail "corner '$corner' is not slow, typical or fast" }
}
set sdc     [input UMQ_SDC]
set lib_dir [input UMQ_LIB_DIR]
if {$source eq "flat"} {
  set bank_netlist [input UMQ_BANK_NETLIST]
  set bank_spef    [input UMQ_BANK_SPEF]
} else {
  set bank_late  [input UMQ_BANK_LATE]
  set bank_early [input UMQ_BANK_EARLY]
}
if {$level eq "top"} {
  set top_netlist [input UMQ_TOP_NETLIST]
  set top_spef    [input UMQ_TOP_SPEF]
}

# The platform's cells of every threshold voltage, and the SRAMs' typical view
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                     OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                     SEQ_${vt}_${tag}_nldm_220123.lib] {
    lappend libraries $lib_dir/asap7sc7p5t_$file
  }
}
lappend libraries $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x64.lib
foreach library $libraries {
  if {![file exists $library]} {
    fail "Liberty file $library does not exist"
  }
}

set table [open $stem.tsv.partial w]
puts $table [join [list input level $level] \t]
puts $table [join [list input source $source] \t]
puts $table [join [list input corner $corner] \t]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
sta::set_thread_count 1
progress "reading Liberty and netlists"
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
if {$source eq "flat"} {
  read_verilog $bank_netlist
} else {
  read_liberty $bank_late
  read_liberty -min $bank_early
}

if {$level eq "bank"} {
  if {$source eq "views"} {
    set cell [get_lib_cells -quiet */umq_bank]
    if {[llength $cell] == 0} {
      fail "no cell umq_bank in $bank_late"
    }
    set wrapper [file join $out hold_bank_${corner}_wrapper.v]
    liberty_wrapper [lindex $cell 0] umq_bank $wrapper
    read_verilog $wrapper
    set top umq_bank_wrapper
    set banks u_block
  } else {
    set top umq_bank
    set banks {}
  }
} else {
  read_verilog $top_netlist
  set top umq
}
if {[catch {link_design $top} message]} {
  fail "$top does not link: $message"
}
if {$level eq "top"} {
  set banks [lsort [lmap bank [get_cells -hierarchical -quiet -filter "ref_name == umq_bank" *] {get_full_name $bank}]]
  if {[llength $banks] != 8} {
    fail "[llength $banks] instances of umq_bank, not 8"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
progress "reading parasitics"
if {$source eq "flat"} {
  if {$level eq "bank"} {
    read_spef $bank_spef
  } else {
    foreach bank $banks {
      read_spef -path $bank $bank_spef
    }
  }
}
if {$level eq "top"} {
  read_spef $top_spef
}

# A net across a bank pin has a piece in each SPEF, and OpenSTA keeps only
# the last piece read, which leaves the net without its wire. The joined
# networks, read last, replace both pieces (scripts/spef_join.py).
if {$source eq "flat" && $level eq "top"} {
  if {[catch {exec python3 [file join [file dirname [info script]] spef_join.py] \
                --top $top_spef --bank $bank_spef --out $stem.joined.spef} message]} {
    fail "the nets across bank pins do not join: $message"
  }
  progress $message
  read_spef $stem.joined.spef
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no count of partially annotated drivers"
}
if {$partial > 0} {
  fail "$partial drivers have parasitics on only part of their net"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port budgets count from the clock port, as before the tree, so that both
# sources see the same boundary; the mean register arrival would differ
# between them.
progress "reading constraints"
set_operating_conditions -analysis_type on_chip_variation
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Hold across the interface
# ----------------------------------------------------------------------------
# Every path across a bank pin is judged at the pin: the worst hold slack
# through the loads of its net that stand on the far side, inside the bank
# for an input and outside it for an output. On the views an input's load
# is the bank's own pin, whose hold check the early view gives.
proc pin_slack {pin inside} {
  set worst INF
  set input [expr {[get_property $pin direction] eq "input"}]
  set pins  [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set load [$pins next]
    if {![$load is_leaf] || ![$load is_load]} {
      continue
    }
    set within [expr {$inside eq "" || [string first "$inside/" [get_full_name $load]] == 0}]
    if {$within != $input} {
      continue
    }
    set slack [get_property $load slack_min]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  $pins finish
  return $worst
}

# A bank's clock pin is left out: it has no hold check of its own
proc on_clock_net {pin} {
  set clocked 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [sta::is_clock $other]} {
      set clocked 1
    }
  }
  $pins finish
  return $clocked
}

progress "timing"
sta::worst_slack_cmd min
set count 0
if {$level eq "bank"} {
  # The bank's ports stand for its pins, with the boundary outside them
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set pin  [expr {$source eq "views" ? [get_pins u_block/$name] : [sta::get_port_pin_error port $port]}]
    if {[get_property $port direction] eq "input"} {
      set slack [pin_slack $pin [expr {$source eq "views" ? "u_block" : ""}]]
    } else {
      set slack [get_property $port slack_min]
    }
    puts $table [join [list pin $name [get_property $port direction] $slack] \t]
    incr count
  }
} else {
  foreach bank $banks {
    foreach pin [get_pins $bank/*] {
      set direction [get_property $pin direction]
      if {$direction ni {input output} || [on_clock_net $pin]} {
        continue
      }
      puts $table [join [list pin [get_full_name $pin] $direction [pin_slack $pin $bank]] \t]
      incr count
    }
  }
}
if {$count == 0} {
  fail "no bank pin found"
}

puts $table [join [list end complete [expr {[clock seconds] - $started}]] \t]
close $table
file rename -force $stem.tsv.partial $stem.tsv
puts "HOLD_VIEWS SESSION $level $source $corner: $count pins written to $stem.tsv in [expr {[clock seconds] - $started}] s"
