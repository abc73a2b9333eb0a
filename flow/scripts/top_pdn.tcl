# ============================================================================
# top_pdn.tcl : top power grid from M1 rails to M9
# ============================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# Rows exist only in the spine and the channels, so the rails stop at the
# banks. M7 crosses the whole die and picks up the banks' M6 supply pins,
# and M8 and M9 spread the bump current over it. M8 and M9 carry no signals
# and are thin, so they take two thirds of their area; straps of 2 um need
# 1 um to their neighbours.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.40  -offset 1.000
add_pdn_stripe -grid top -layer M8 -width 2.000 -spacing 1.000 -pitch 6.00  -offset 2.000
add_pdn_stripe -grid top -layer M9 -width 2.000 -spacing 1.000 -pitch 6.00  -offset 2.000

# Vias
# The default via arrays break the V6, V7 and V8 spacing rules, so every
# connection that passes V6 or a higher cut gives its cut pitch, the rail
# stacks from M2 to M7 too. A rail stack is one cut wide: as wide as the
# M7 strap (seven cuts), its plates on M3 to M6 closed every M3 and M5
# track under the straps at each rail, a fifth of the spine's vertical
# tracks, which global routing did not see, and the detailed route of the
# early top (run 27) kept 4,200 shorts and spacing misses against them
# among 9,759 after its second pass. One cut a layer adds some 86 ohm in
# series at a crossing, about 2 mV at the spine's current.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.080 0.080} -max_columns 1
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.080 0.080}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Bank supply pins
set bank_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [lsearch -exact $bank_masters [$master getName]] < 0} {
    lappend bank_masters [$master getName]
  }
}
define_pdn_grid -macro -name bank -cells $bank_masters -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.080 0.080}
