# ============================================================================
# rotate_key_ram.tcl : deliberate test bug, a key SRAM turned in place
# ============================================================================
# Usage: openroad -exit -no_splash tests/faults/rotate_key_ram.tcl
#   env UMQ_ODB  placed bank database, env UMQ_BAD_ODB  damaged copy

read_db $::env(UMQ_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [$inst getOrient] eq "MY"} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    break
  }
}
write_db $::env(UMQ_BAD_ODB)
