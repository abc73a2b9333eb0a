# ============================================================================
# scan_ports.tcl : port buffer in place of a scan output's tie
# ============================================================================

# The RTL ties each scan output low. The tie cell, and any buffer after it,
# give way to a port buffer at the pin, whose input the caller joins to the
# chain's last flop.
proc scan_out_port_buffer {block port_name buffer_master buffer_name} {
  set scan_out [$block findBTerm $port_name]
  set out_net  [$scan_out getNet]
  set net      $out_net
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {![string match TIELO* $master] && ![string match BUF* $master]} {
      utl::error FLW 904 "$port_name is driven by [$driver getName] ($master), not a tie cell"
    }
    set input [expr {[string match BUF* $master] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    if {$net ne $out_net && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    if {$input eq "NULL"} {
      break
    }
    set net $input
  }

  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  [$buffer findITerm Y] connect $out_net
  set pin [$scan_out getBBox]
  $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}
