# ============================================================================
# bank_band.tcl : M6 band near the spine kept for top buses
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# The obstruction passes supply nets, so the band's straps stay the bank's
# M6 pins while no bank signal is routed there.
set die_width [expr {double([$die dx]) / $dbu}]
set band_top  $::env(BANK_BAND_HEIGHT)
create_obstruction -region [list 0 0 $die_width $band_top] -layer M6 -except_pg
puts [format "M6 band for top buses: 0 to %.2f um, signals blocked" $band_top]
