# ============================================================================
# slvt_share.tcl : share of SLVT cells at each level
# ============================================================================
# Usage: openroad -exit -no_splash scripts/slvt_share.tcl
#   env UMQ_LEVELS     list of level name and database pairs
#   env UMQ_LIMIT_PCT  highest SLVT share of the standard cells
#   env UMQ_OUT        folder for slvt_share.rpt

source [file join [file dirname [info script]] check_report.tcl]

set limit  $::env(UMQ_LIMIT_PCT)
open_report SLVT_SHARE slvt_share.rpt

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

  set cells 0
  set flavours {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_counted $master]} {
      continue
    }
    incr cells
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      give_up "$level cell [$inst getName] has master [$master getName], of no known threshold voltage"
    }
    dict incr flavours $flavour
  }
  if {$cells == 0} {
    give_up "$level database $odb_file holds no standard cells"
  }
  set slvt  [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
  set lvt   [expr {[dict exists $flavours L] ? [dict get $flavours L] : 0}]
  set rvt   [expr {[dict exists $flavours R] ? [dict get $flavours R] : 0}]
  set share [expr {100.0 * $slvt / $cells}]
  set passed [expr {$share <= $limit}]
  if {!$passed} {
    lappend failures $level
  }
  say [format "%-4s %-5s %6d SLVT of %6d cells, %5.2f%% (limit %.1f%%); LVT %d, RVT %d; %s" \
    [expr {$passed ? "PASS" : "FAIL"}] $level $slvt $cells $share $limit $lvt $rvt $odb_file]
  lappend figures [format "%s %.2f%%" $level $share]
  odb::dbDatabase_destroy $db
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures] > 0} {
  say "SLVT_SHARE FAIL [join $failures {, }] over $limit%: [join $figures {, }]"
  close $handle
  exit 1
}
say "SLVT_SHARE PASS [join $figures {, }] (at most $limit%)"
close $handle
