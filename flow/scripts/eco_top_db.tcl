# ============================================================================
# eco_top_db.tcl : the top's ECO revision around the ECO bank's abstract
# ============================================================================

# The traffic-class ECO lies inside the banks, whose outline and pins stay,
# so the top's own cells, wires and clock tree are the closed top's. Its
# database is read here from the closed top's DEF with the ECO bank's LEF,
# so that every bank instance refers to the abstract that the ECO bank's
# layout was written with. Inputs (environment): ECO_TOP_DEF, the closed
# top's DEF; ECO_TOP_ODB, the database to write; TECH_LEF, SC_LEF and
# ADDITIONAL_LEFS from the flow's configuration with the ECO bank's views.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_TOP_DEF)

set block [ord::get_db_block]
set bank_lef [lindex $::env(ADDITIONAL_LEFS) 0]
set banks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "umq_bank"} {
    incr banks
    if {[[$master getLib] getName] ne [file rootname [file tail $bank_lef]]} {
      error "bank [$inst getName] refers to library [[$master getLib] getName], not $bank_lef"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "bank [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
  }
}
if {$banks != 8} {
  error "$banks bank instances in $::env(ECO_TOP_DEF), not 8"
}

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "$unrouted nets of $::env(ECO_TOP_DEF) have no wire"
}
puts [format "ECO top: %d instances, %d nets, %d banks on %s" \
  [llength [$block getInsts]] [llength [$block getNets]] $banks $bank_lef]
write_db $::env(ECO_TOP_ODB)
