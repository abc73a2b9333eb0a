# ============================================================================
# bank_pdn.tcl : bank power grid, M1 rails to M6 pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
define_pdn_grid -name bank -voltage_domains CORE -pins M6

# Rails
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 over the whole bank, SRAMs included. A strap that only grazes the ends
# of an SRAM's M4 supply pins, or the core's edge, gets no via there, so the
# offset is the first that keeps each strap pair half a micron clear of the
# SRAM and core edges. The offset is the centre of a pair's first strap.
set m5_width   0.12
set m5_spacing 0.072
set m5_pitch   5.4
set core_lx    [expr {double([$core xMin]) / $dbu}]
set edges      [list $core_lx [expr {double([$core xMax]) / $dbu}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
  }
}

set pair_start [expr {-$m5_width / 2}]
set pair_end   [expr {$pair_start + 2 * $m5_width + $m5_spacing}]
for {set m5_offset 0.5} {$m5_offset < $m5_pitch} {set m5_offset [expr {$m5_offset + 0.1}]} {
  set clear 1
  foreach edge $edges {
    set place [expr {fmod($edge - $core_lx - $m5_offset + 2 * $m5_pitch, $m5_pitch)}]
    if {$place < $pair_end + 0.5 || $place > $m5_pitch + $pair_start - 0.5} {
      set clear 0
    }
  }
  if {$clear} {
    break
  }
}
add_pdn_stripe -grid bank -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [format %.1f $m5_offset]

# M6 pins on a 5.4 um grid. The band nearest the spine (BANK_BAND_HEIGHT)
# keeps every third strap only, so that more than a third of the bank's M6
# tracks are left to the top's buses.
set m6_width    0.288
set m6_spacing  0.096
set main_pitch  5.4
set band_pitch  [expr {3 * $main_pitch}]
set pair_width  [expr {2 * $m6_width + $m6_spacing}]
set band_top    $::env(BANK_BAND_HEIGHT)
set core_ly     [expr {double([$core yMin]) / $dbu}]
set band_straps [expr {int(($band_top - $core_ly - 1.0 - $pair_width) / $band_pitch) + 1}]
set main_offset [expr {1.0 + ceil(($band_top - $core_ly - 1.0) / $main_pitch) * $main_pitch}]

add_pdn_stripe -grid bank -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $band_pitch -offset 1.0 -number_of_straps $band_straps
add_pdn_stripe -grid bank -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $main_pitch -offset $main_offset

# The default via arrays pass the deck up to M6. The top's M7 joins these
# pins with a cut pitch of its own.
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}

# The rows stop 1.08 um from each SRAM, so a halo of that size also took the
# vias of the first rail beside it. That rail then fed 18 um of cells from
# one end, the bank's worst VSS drop.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
