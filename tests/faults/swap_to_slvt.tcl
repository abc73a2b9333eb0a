# ============================================================================
# swap_to_slvt.tcl : deliberate test bug, every cell swapped to SLVT
# ============================================================================
# Usage: openroad -exit -no_splash tests/faults/swap_to_slvt.tcl
#   env UMQ_ODB  database, env UMQ_BAD_ODB  damaged copy

read_db $::env(UMQ_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(UMQ_BAD_ODB)
