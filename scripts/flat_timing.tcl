# ============================================================================
# flat_timing.tcl : one flat timing session of the top and its banks
# ============================================================================
# Usage: sta -no_splash -exit scripts/flat_timing.tcl
#   env UMQ_MODE          func or shift
#   env UMQ_CORNER        slow or fast
#   env UMQ_SDC           the top's SDC of that mode
#   env UMQ_TOP_NETLIST   the top's final netlist
#   env UMQ_TOP_SPEF      the top's SPEF, or empty to time the top's nets without parasitics
#   env UMQ_BANK_NETLIST  the bank's final netlist
#   env UMQ_BANK_SPEF     the bank's SPEF, read under every bank instance
#   env UMQ_LIB_DIR       the platform's NLDM Liberty folder
#   env UMQ_OUT           folder for flat_MODE_CORNER.rpt and .tsv
#   env UMQ_JOIN_BANK_NETS 0 leaves the nets across bank pins unjoined (for the fault)

set mode     $::env(UMQ_MODE)
set corner   $::env(UMQ_CORNER)
set out      $::env(UMQ_OUT)
set stem     [file join $out flat_${mode}_${corner}]
set report   $stem.rpt
set figures  $stem.tsv
set started  [clock seconds]

file mkdir $out
file delete -force $report $figures $figures.partial

proc fail {message} {
  global mode corner
  puts "FLAT_TIMING FAIL $mode $corner: $message"
  exit 1
}

proc emit {args} {
  global table
  puts $table [join $args \t]
}

proc ps {seconds} {
  if {$seconds eq "INF" || abs($seconds) > 1e-3} {
    return INF
  }
  return [format %.2f [expr {$seconds * 1e12}]]
}

proc progress {text} {
  global started
  puts "[format %5d [expr {[clock seconds] - $started}]] s: $text"
  flush stdout
}

proc note {text} {
  global report
  set handle [open $report a]
  puts $handle $text
  close $handle
  puts $text
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {$mode ni {func shift}} {
  fail "mode '$mode' is neither func nor shift"
}
switch $corner {
  slow { set tag SS }
  fast { set tag FF }
  default { fail "corner '$corner' is neither slow nor fast" }
}

set inputs {}
foreach name {UMQ_SDC UMQ_TOP_NETLIST UMQ_BANK_NETLIST UMQ_BANK_SPEF UMQ_LIB_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file exists $::env($name)]} {
    fail "$name names $::env($name), which does not exist"
  }
  dict set inputs $name $::env($name)
}
set top_spef ""
if {[info exists ::env(UMQ_TOP_SPEF)] && $::env(UMQ_TOP_SPEF) ne ""} {
  set top_spef $::env(UMQ_TOP_SPEF)
  if {![file exists $top_spef]} {
    fail "UMQ_TOP_SPEF names $top_spef, which does not exist"
  }
}

# The flow's own Liberty set for each threshold voltage, and the SRAMs' typical view
set lib_dir [dict get $inputs UMQ_LIB_DIR]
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

# OpenSTA drops an arc without a when condition once another arc between the
# same pins has a condition that holds. The clock gate's falling CLK to GCLK
# arc is conditional on ENA + SE, so with either held at 1 the rising arc went
# and shift mode left 1,272 of the bank's 4,229 registers unclocked. Each
# session reads a copy of the SEQ Liberty without that condition. The enable's
# own setup and hold arcs are not touched.
file mkdir [file join $out liberty]
set gate_condition {(timing_type : combinational_fall;[ \t]*\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";[ \t]*\n}
set read_list {}
foreach library $libraries {
  if {![string match "*_SEQ_*" [file tail $library]]} {
    lappend read_list $library
    continue
  }
  set handle [open $library]
  set text [read $handle]
  close $handle
  set count [regsub -all $gate_condition $text {\1} text]
  if {$count == 0} {
    fail "no clock gate condition found in $library"
  }
  set copy [file join $out liberty ${mode}_${corner}_[file tail $library]]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  lappend read_list $copy
}
set libraries $read_list

set table [open $figures.partial w]
emit input mode $mode
emit input corner $corner
dict for {name path} $inputs {
  emit input [string tolower [string range $name 4 end]] $path
}
emit input top_spef [expr {$top_spef eq "" ? "none" : $top_spef}]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
sta::set_thread_count 1
progress "reading Liberty and netlists"
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
read_verilog [dict get $inputs UMQ_BANK_NETLIST]
read_verilog [dict get $inputs UMQ_TOP_NETLIST]
if {[catch {link_design umq} message]} {
  fail "the top does not link: $message"
}

# Every bank must come from its netlist, never from a black box or Liberty view
set banks [get_cells -hierarchical -quiet -filter "ref_name == umq_bank" *]
if {[llength $banks] != 8} {
  fail "[llength $banks] instances of umq_bank, not 8"
}
foreach bank $banks {
  if {![get_property $bank is_hierarchical]} {
    fail "[get_full_name $bank] is a leaf cell, so the bank netlist did not define umq_bank"
  }
}
set bank_names [lsort [lmap bank $banks {get_full_name $bank}]]
foreach name $bank_names {
  emit bank $name
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
progress "reading parasitics"
foreach name $bank_names {
  if {[catch {read_spef -path $name [dict get $inputs UMQ_BANK_SPEF]} message]} {
    fail "the bank SPEF does not read under $name: $message"
  }
}
if {$top_spef ne ""} {
  if {[catch {read_spef $top_spef} message]} {
    fail "the top SPEF does not read: $message"
  }
  note "Top nets: parasitics from $top_spef"

  # A net across a bank pin has a piece in each SPEF, and OpenSTA keeps
  # only the last piece read, which leaves the net without its wire. The
  # joined networks, read last, replace both pieces.
  set joined $stem.joined.spef
  if {[info exists ::env(UMQ_JOIN_BANK_NETS)] && $::env(UMQ_JOIN_BANK_NETS) eq "0"} {
    note "Nets across bank pins: NOT JOINED (UMQ_JOIN_BANK_NETS is 0)"
  } elseif {[catch {exec python3 [file join [file dirname [info script]] spef_join.py] \
                --top $top_spef --bank [dict get $inputs UMQ_BANK_SPEF] --out $joined} message]} {
    fail "the nets across bank pins do not join: $message"
  } elseif {[catch {read_spef $joined} problem]} {
    fail "the joined SPEF does not read: $problem"
  } else {
    emit input joined_spef $joined
    note "Nets across bank pins: $message"
  }
} else {
  note "Top nets: NO PARASITICS (no top SPEF given), so the top's wires are timed as ideal"
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "report_parasitic_annotation gave no count"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no count of partially annotated drivers"
}
emit annotation unannotated_drivers $unannotated
emit annotation partial_drivers $partial

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The checks are enabled ahead of the SDC, whose port budgets time the
# design once, so that the design is not timed again after it.
progress "reading constraints"
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set ::clock_tree_built 1
read_sdc [dict get $inputs UMQ_SDC]
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  emit clock [get_name $clock] [ps [$clock period]]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
progress "timing"
note "Flat timing of umq, mode $mode, corner $corner ($tag), [llength $bank_names] banks from [dict get $inputs UMQ_BANK_NETLIST]"
note $annotation
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set failing [sta::endpoint_violation_count $side]
  emit slack $check [ps $worst] [ps $total] $failing
  note [format "%-6s WNS %s ps, TNS %s ps, %d failing endpoints" $check [ps $worst] [ps $total] $failing]
  report_checks -path_delay $side -group_path_count 5 -format end >> $report

  # Every failing endpoint, for a repair at the top by its own deficit. A
  # path's slack property is in the Liberty's unit, ps. -slack_max 0 also
  # returns paths at exactly zero, which the count above (slack below zero)
  # leaves out, so they are skipped here.
  foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack >= 0} {
      continue
    }
    emit violation $check [format %.2f $slack] [get_full_name [get_property $path endpoint]]
  }
}

# Hold endpoints that meet by less than UMQ_HOLD_NEAR ps (10 by default),
# for a repair at the top that leaves a margin in flat timing
set near [expr {[info exists ::env(UMQ_HOLD_NEAR)] ? $::env(UMQ_HOLD_NEAR) : 10}]
foreach path [find_timing_paths -path_delay min -slack_min 0 -slack_max $near -group_path_count 100000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {$slack >= 0 && $slack < $near} {
    emit margin hold [format %.2f $slack] [get_full_name [get_property $path endpoint]]
  }
}

# ----------------------------------------------------------------------------
# Paths across bank pins
# ----------------------------------------------------------------------------
# Clock pins are left out of -through, as a hold search through them had not
# ended after 15 minutes on the flat design.
proc on_clock_net {pin} {
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[$other is_leaf] && [sta::is_clock $other]} {
      return 1
    }
  }
  return 0
}

progress "paths across bank pins"
set crossing {}
set clock_pins {}
foreach name $bank_names {
  foreach pin [get_pins $name/*] {
    if {[on_clock_net $pin]} {
      lappend clock_pins [get_full_name $pin]
    } else {
      lappend crossing $pin
    }
  }
}
note "Bank pins: [llength $crossing] data pins timed through, [llength $clock_pins] clock pins left out"
if {[llength $crossing] == 0} {
  fail "no data pin found on the banks"
}

foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -through $crossing -group_path_count 10 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    emit crossing $check none
    note "$check across bank pins: no path"
    continue
  }
  foreach end $ends {
    emit crossing $check [ps [$end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
  }
  note "Worst $check paths across bank pins"
  report_checks -path_delay $side -through $crossing -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay $side -through $crossing -format full_clock_expanded -fields {fanout cap slew} >> $report
}

# ----------------------------------------------------------------------------
# Clock arrival at every register and SRAM clock pin
# ----------------------------------------------------------------------------
# Each sink's arrival is that of the rising edge, early and late, less the
# edge's time, so that it is the insertion delay from the clock's source.
proc arrivals {vertex} {
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        continue
      }
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      if {[dict exists $found $clock $side]} {
        set time [expr {$side eq "min" ? min($time, [dict get $found $clock $side]) : max($time, [dict get $found $clock $side])}]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  return $found
}

progress "clock arrivals"
set sinks [all_registers -clock_pins]
set unclocked 0
foreach pin $sinks {
  set found [arrivals [lindex [$pin vertices] 0]]
  if {[dict size $found] == 0} {
    incr unclocked
    emit sink none [get_full_name $pin]
    continue
  }
  dict for {clock times} $found {
    if {![dict exists $times min] || ![dict exists $times max]} {
      fail "[get_full_name $pin] has only one side of the arrival of $clock"
    }
    emit sink $clock [get_full_name $pin] [ps [dict get $times min]] [ps [dict get $times max]] \
      [get_property [get_cells -of_objects $pin] ref_name]
  }
}
note "Clock sinks: [llength $sinks], $unclocked with no propagated clock"

emit end complete [expr {[clock seconds] - $started}]
close $table
file rename -force $figures.partial $figures
puts "FLAT_TIMING SESSION $mode $corner written to $figures in [expr {[clock seconds] - $started}] s"
