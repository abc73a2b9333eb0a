# ============================================================================
# top_clock_report.tcl : clock arrival by tap and bank after the top's tree
# ============================================================================
# Usage: openroad -exit -no_splash flow/scripts/top_clock_report.tcl
#   env UMQ_ODB           the top's database after the tree (4_1_cts.odb, 4_cts.odb)
#   env UMQ_SDC           the constraints written with it (4_cts.sdc)
#   env CORNER            slow or fast
#   env UMQ_BANK_VIEWS    folder of the bank's views, umq_bank_CORNER.lib
#   env UMQ_PLATFORM_DIR  the platform folder (lib/NLDM, setRC.tcl)
#   env UMQ_OUT           folder for top_clock_CORNER.rpt

source [file join [file dirname [info script]] .. .. scripts check_report.tcl]

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
open_report TOP_CLOCK top_clock_$corner.rpt

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
switch $corner {
  slow { set tag SS }
  fast { set tag FF }
  default { give_up "CORNER '$corner' is neither slow nor fast" }
}
foreach name {UMQ_ODB UMQ_SDC UMQ_BANK_VIEWS UMQ_PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
  if {![file readable $::env($name)]} {
    give_up "$name names $::env($name), which cannot be read"
  }
}
set odb_file   $::env(UMQ_ODB)
set sdc_file   $::env(UMQ_SDC)
set bank_view  [file join $::env(UMQ_BANK_VIEWS) umq_bank_$corner.lib]
set lib_dir    [file join $::env(UMQ_PLATFORM_DIR) lib NLDM]

set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                     OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                     SEQ_${vt}_${tag}_nldm_220123.lib] {
    lappend libraries [file join $lib_dir asap7sc7p5t_$file]
  }
}
lappend libraries $bank_view
foreach library $libraries {
  if {![file readable $library]} {
    give_up "Liberty file $library is missing"
  }
  if {[catch {read_liberty $library} message]} {
    give_up "Liberty file $library does not read: $message"
  }
}
if {[catch {read_db $odb_file} message]} {
  give_up "database $odb_file does not read: $message"
}
if {[catch {read_sdc $sdc_file} message]} {
  give_up "constraints $sdc_file do not read: $message"
}
say "Top database $odb_file, corner $corner, bank view $bank_view"

# Rising min and max clock tree path of the bank's clk, in ps
set liberty_handle [open $bank_view]
set text   [read $liberty_handle]
close $liberty_handle
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
  give_up "$bank_view does not count time in ps"
}
set insertion {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $text -> value]} {
    give_up "$bank_view gives no $kind rise for the bank's clk"
  }
  lappend insertion $value
}
lassign $insertion insertion_min insertion_max
if {![regexp {/\* clk register arrival mean ([0-9.]+) ps \*/} $text -> register_arrival]} {
  give_up "$bank_view notes no mean register arrival for the bank's clk"
}

source [file join $::env(UMQ_PLATFORM_DIR) setRC.tcl]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branches below the taps
# ----------------------------------------------------------------------------
# From each tap buffer the walk passes buffers and clock gates down to the
# registers. A net that drives more registers than a tree leaf would shows
# that no tree was built below it. The stock tree's leaves drove at most 30.
set most_leaves 40
set block [ord::get_db_block]
set branches {}
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^clk_tap_(\S+)_buffer$} [$inst getName] -> tap]} {
    continue
  }
  lappend taps $tap
  set box [$inst getBBox]
  set tap_x($tap) [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set pending [list [list [[$inst findITerm Y] getNet] free]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net branch
    if {$net eq "NULL"} {
      continue
    }
    set leaves 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load   [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match ICG* $master]} {
        lappend pending [list [[$load findITerm GCLK] getNet] gated]
      } elseif {[string match BUF* $master]} {
        lappend pending [list [[$load findITerm Y] getNet] $branch]
      } else {
        dict lappend branches [list $tap $branch] [$load getName]/[[$iterm getMTerm] getName]
        incr leaves
      }
    }
    if {$leaves > $most_leaves} {
      give_up "no clock tree below tap $tap: [$net getName] drives $leaves registers directly"
    }
  }
}
if {[llength $taps] == 0} {
  give_up "no clock tap in $odb_file: the top's trunk is not built"
}

# Every register on clk lies below a tap
set reached {}
dict for {key pins} $branches {
  foreach pin $pins {
    dict set reached $pin 1
  }
}
set stray {}
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    continue
  }
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || $master eq "umq_bank"} {
    continue
  }
  if {![dict exists $reached [$inst getName]/[[$iterm getMTerm] getName]]} {
    lappend stray [get_full_name $pin]
  }
}
if {[llength $stray]} {
  give_up "[llength $stray] registers on clk lie below no tap, [lindex $stray 0] the first"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Rising clk arrival at a pin in ps, midway between early and late
proc arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    give_up "pin $pin_name is not in the timing graph"
  }
  get_property $pin arrival_max_rise
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
        dict lappend times $side [$path arrival]
      }
    }
    $paths finish
  }
  if {![dict exists $times min] || ![dict exists $times max]} {
    give_up "no propagated clk arrival at $pin_name"
  }
  return [expr {([tcl::mathfunc::min {*}[dict get $times min]] + [tcl::mathfunc::max {*}[dict get $times max]]) / 2 * 1e12}]
}

proc spread {values} {
  if {[llength $values] == 0} {
    return [format "%5d %7s %7s %7s" 0 - - -]
  }
  return [format "%5d %7.1f %7.1f %7.1f" [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set all {}
say ""
say "Registers by tap, clock arrival in ps (mean of early and late)"
say [format "%-8s %8s   %5s %7s %7s %7s   %5s %7s %7s %7s" tap x_um free min mean max gated min mean max]
foreach tap [lsort -dictionary $taps] {
  set columns {}
  foreach kind {free gated} {
    set values {}
    if {[dict exists $branches [list $tap $kind]]} {
      foreach pin [dict get $branches [list $tap $kind]] {
        lappend values [arrival $pin]
      }
    }
    lappend all {*}$values
    lappend columns [spread $values]
  }
  say [format "%-8s %8.2f   %s   %s" $tap $tap_x($tap) {*}$columns]
}
if {[llength $all] == 0} {
  give_up "no register below any tap"
}
set top_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
say [format "%-8s %8s   %s" all "" [spread $all]]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "umq_bank"} {
    lappend banks [$inst getName]
  }
}
if {[llength $banks] != 8} {
  give_up "[llength $banks] instances of umq_bank, not 8"
}
say ""
say [format "Bank clock pins, view insertion %.1f to %.1f ps, registers' mean %.1f ps" $insertion_min $insertion_max $register_arrival]
say [format "%-8s %8s %8s %8s %10s" bank pin inside sum to_top]
foreach bank [lsort -dictionary $banks] {
  set pin_arrival [arrival $bank/clk]
  set sum [expr {$pin_arrival + $register_arrival}]
  say [format "%-8s %8.1f %8.1f %8.1f %+10.1f" $bank $pin_arrival $register_arrival $sum [expr {$sum - $top_mean}]]
}

say ""
say [format "TOP_CLOCK done: %s corner, %d registers below %d taps, mean %.1f ps" \
  $corner [llength $all] [llength $taps] $top_mean]
