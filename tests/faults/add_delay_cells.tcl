# ============================================================================
# add_delay_cells.tcl : deliberate test bug, extra delay cells in a level
# ============================================================================
# Usage: openroad -exit -no_splash tests/faults/add_delay_cells.tcl
#   env UMQ_ODB  database, env UMQ_BAD_ODB  damaged copy, env UMQ_COUNT  cells to add

read_db $::env(UMQ_ODB)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
if {$master eq "NULL"} {
  error "HB1xp67_ASAP7_75t_R is not in the database's libraries"
}
for {set index 0} {$index < $::env(UMQ_COUNT)} {incr index} {
  odb::dbInst_create $block $master fault_delay_$index
}
write_db $::env(UMQ_BAD_ODB)
