# ============================================================================
# scan_netlist.tcl : writes the logic netlist of a bank database
# ============================================================================
# Usage: openroad -exit -no_splash tests/scan/scan_netlist.tcl
#   env UMQ_ODB      bank database
#   env UMQ_NETLIST  netlist to write

read_db $::env(UMQ_ODB)

# Taps, fillers and decaps have supply pins only
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(UMQ_NETLIST)
