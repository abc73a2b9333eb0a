# ============================================================================
# top_pins.tcl : top port regions from the data flow
# ============================================================================

# Bank rows by query
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set upper {}
set lower {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  if {[$inst getOrient] eq "MX"} {
    lappend lower $entry
  } else {
    lappend upper $entry
  }
}
set lower [lsort -integer -index 0 $lower]
set upper [lsort -integer -index 0 $upper]

# Spine band
set spine_bottom [tcl::mathfunc::max {*}[lmap entry $lower {lindex $entry 3}]]
set spine_top    [tcl::mathfunc::min {*}[lmap entry $upper {lindex $entry 2}]]
set spine_region [format "%.3f-%.3f" [expr {$spine_bottom / double($dbu)}] [expr {$spine_top / double($dbu)}]]

# Central channel of the lower row
set middle         [expr {[llength $lower] / 2}]
set channel_west   [lindex $lower [expr {$middle - 1}] 1]
set channel_east   [lindex $lower $middle 0]
set channel_region [format "%.3f-%.3f" [expr {$channel_west / double($dbu)}] [expr {$channel_east / double($dbu)}]]

# Scan inputs of the bank chains
# Chains 0 to 3 enter at bank 0, the west bank above the spine, whose scan
# pins sit at the middle of its spine edge. From the south edge their wires
# ran about 330 um on M2 and M3 and missed setup at SS, so these inputs
# enter on the west edge in the top 4 um of the spine band, about 70 um from
# bank 0's pins, and the west streams keep the rest of the band.
set spine_scan_bottom [expr {$spine_top - 4 * $dbu}]
set bank_scan_region  [format "%.3f-%.3f" [expr {$spine_scan_bottom / double($dbu)}] [expr {$spine_top / double($dbu)}]]
set west_region       [format "%.3f-%.3f" [expr {$spine_bottom / double($dbu)}] [expr {$spine_scan_bottom / double($dbu)}]]
set bank_scan_ports   [lmap k {0 1 2 3} {string cat "scan_in\[" $k "\]"}]
set_io_pin_constraint -region left:$bank_scan_region -pin_names $bank_scan_ports

# Streams within the spine's height
set west_ports  [lsort -dictionary [lmap port [get_ports {ins_* post_*}] {get_full_name $port}]]
set east_ports  [lsort -dictionary [lmap port [get_ports {res_*}] {get_full_name $port}]]
set_io_pin_constraint -region left:$west_region   -pin_names $west_ports
set_io_pin_constraint -region right:$spine_region -pin_names $east_ports

# AHB-Lite, clocks, resets and test
set south_ports {}
foreach port [lsort -dictionary [lmap port [get_ports {ahb_* clk hclk rst_n scan_* test_mode}] {get_full_name $port}]] {
  if {[lsearch -exact $bank_scan_ports $port] < 0} {
    lappend south_ports $port
  }
}
set_io_pin_constraint -region bottom:$channel_region -pin_names $south_ports

# Every port has a side
set placed [concat $west_ports $east_ports $bank_scan_ports $south_ports]
foreach port [lmap port [get_ports *] {get_full_name $port}] {
  if {[lsearch -exact $placed $port] < 0} {
    utl::error FLW 811 "port $port has no side"
  }
}

utl::info FLW 812 "spine $spine_region um, central channel $channel_region um, bank scan inputs left $bank_scan_region um"
