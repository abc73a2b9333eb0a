# ============================================================================
# move_cells.tcl : deliberate test bug, bank cells moved by one site
# ============================================================================

read_db $::env(UMQ_ODB)
set block [ord::get_db_block]

# Logic cells in name order, so the same cells move every time
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    lappend cells $inst
  }
}
set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set wanted     [expr {int(ceil([llength $cells] * $::env(UMQ_MOVED_PCT) / 100.0))}]
set stride     [expr {[llength $cells] / $wanted}]

# Every stride-th cell one site to the east
for {set index 0} {$index < $wanted} {incr index} {
  set inst [lindex $cells [expr {$index * $stride}]]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site_width}] $y
}
puts "moved $wanted of [llength $cells] logic cells by one site"

write_db $::env(UMQ_BAD_ODB)
