# ============================================================================
# hold_share.tcl : hold-buffer area against cell area at each level
# ============================================================================
# Usage: openroad -exit -no_splash scripts/hold_share.tcl
#   env UMQ_LEVELS     list of level name and database pairs
#   env UMQ_LIMIT_PCT  hold-buffer share of cell area that must not be reached
#   env UMQ_OUT        folder for hold_share.rpt

source [file join [file dirname [info script]] check_report.tcl]

set limit  $::env(UMQ_LIMIT_PCT)
open_report HOLD_SHARE hold_share.rpt

# Hold repair names its buffers hold<N>, inside a module's path or not, and
# also uses the platform's delay cells (HB*) wherever it finds them useful.
proc is_hold_buffer {name master} {
  set leaf [lindex [split $name /] end]
  return [expr {[regexp {^hold[0-9]+$} $leaf] || [string match "HB*_ASAP7_*" $master]}]
}

# ----------------------------------------------------------------------------
# Each level's database
# ----------------------------------------------------------------------------
set levels [level_databases]

set failures {}
set figures {}
foreach {level odb_file} $levels {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb_file
  set block [[$db getChip] getBlock]
  set dbu2  [expr {double([$block getDefUnits]) ** 2}]

  set cell_area  0.0
  set hold_area  0.0
  set hold_count 0
  set named      0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_counted $master]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
    set cell_area [expr {$cell_area + $area}]
    if {[is_hold_buffer [$inst getName] [$master getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
      if {[string match "hold*" [lindex [split [$inst getName] /] end]]} {
        incr named
      }
    }
  }
  if {$cell_area <= 0.0} {
    give_up "$level database $odb_file holds no standard cells"
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  set passed [expr {$share < $limit}]
  if {!$passed} {
    lappend failures $level
  }
  say [format "%-4s %-5s %6d hold buffers (%d named hold*), %8.1f um2 of %9.1f um2 cell area, %5.2f%% (limit under %.1f%%), %s" \
    [expr {$passed ? "PASS" : "FAIL"}] $level $hold_count $named $hold_area $cell_area $share $limit $odb_file]
  lappend figures [format "%s %.2f%%" $level $share]
  odb::dbDatabase_destroy $db
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures] > 0} {
  say "HOLD_SHARE FAIL [join $failures {, }] at or over $limit%: [join $figures {, }]"
  close $handle
  exit 1
}
say "HOLD_SHARE PASS [join $figures {, }] (under $limit%)"
close $handle
