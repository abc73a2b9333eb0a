# ============================================================================
# move_bank.tcl : deliberate test bug, a bank pulled into the spine
# ============================================================================
# Usage: openroad -exit -no_splash tests/faults/move_bank.tcl
#   env UMQ_ODB  top database, env UMQ_BAD_ODB  damaged copy
#   env UMQ_BANK  bank instance, env UMQ_SHIFT_UM  distance toward the spine

read_db $::env(UMQ_ODB)
set block [ord::get_db_block]
set inst  [$block findInst $::env(UMQ_BANK)]
set shift [expr {round($::env(UMQ_SHIFT_UM) * [$block getDefUnits])}]

# Upper banks move down and lower banks up, so the outer channel widens
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set box [$inst getBBox]
if {[$box yMin] > $die_middle} {
  set shift [expr {-$shift}]
}
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [$box xMin] [expr {[$box yMin] + $shift}]
$inst setPlacementStatus $status
write_db $::env(UMQ_BAD_ODB)
