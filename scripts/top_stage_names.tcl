# ============================================================================
# top_stage_names.tcl : clock balance stages renamed apart from their nets
# ============================================================================

# Tops built before the clock balance stages took their own name stem hold
# instances named exactly like nets (clk_balance12397 and others), which a
# Verilog netlist may not hold. Each such instance is renamed with the stem
# the clock script now gives, and the database and its netlist are written
# again. Connectivity, placement and wiring are untouched.
read_db $::env(UMQ_ODB)
set block [ord::get_db_block]

set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  if {![regexp {^(.*clk_[a-z_]+)([0-9]+)$} $name -> stem number]} {
    utl::error FLW 941 "instance $name shares its name with a net and is no clock stage"
  }
  $inst rename ${stem}_stage$number
  incr renamed
}
if {$renamed == 0} {
  utl::error FLW 942 "no instance shares its name with a net"
}
puts "Instances renamed apart from their nets: $renamed"

# The netlist leaves out cells without signal pins (taps, decaps, fill), as
# the flow's own does
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical_only [$master getName]
    }
  }
}
write_db $::env(UMQ_OUT_ODB)
write_verilog -remove_cells $physical_only $::env(UMQ_OUT_V)
