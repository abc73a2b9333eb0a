# ============================================================================
# scan_stitch.tcl : stitch the bank's scan chains by location
# ============================================================================

source [file join [file dirname [info script]] scan_ports.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set chains [llength [get_ports scan_in*]]

# ----------------------------------------------------------------------------
# Flops by location
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

# Each chain takes one strip of the bank, west to east. It runs north through
# the strip's west half and back south through its east half, in bands of
# ten rows crossed alternately, so that both ends lie near the spine edge.
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set orders {}
for {set k 0} {$k < $chains} {incr k} {
  set strip [lrange $flops [expr {$k * $count / $chains}] [expr {($k + 1) * $count / $chains - 1}]]
  set half  [expr {[llength $strip] / 2}]
  set order {}
  foreach side {west east} part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] {
    set rows {}
    foreach flop $part {
      dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set bands [lsort -integer [dict keys $rows]]
    if {$side eq "east"} {
      set bands [lreverse $bands]
    }
    set forward 1
    foreach b $bands {
      set row [lsort -integer -index 1 [dict get $rows $b]]
      if {!$forward} {
        set row [lreverse $row]
      }
      foreach flop $row {
        lappend order [lindex $flop 0]
      }
      set forward [expr {!$forward}]
    }
  }
  lappend orders $order
}

# ----------------------------------------------------------------------------
# Port buffer cell
# ----------------------------------------------------------------------------

# buffer_ports passed over the scan ports, which had no logic yet, and the
# inputs under case analysis. They get the buffer that the other ports have.
foreach bterm [$block getBTerms] {
  set loads [[$bterm getNet] getITerms]
  if {[$bterm getIoType] eq "INPUT" && [llength $loads] == 1} {
    set buffer_master [[[lindex $loads 0] getInst] getMaster]
    if {[string match BUF* [$buffer_master getName]]} {
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
for {set k 0} {$k < $chains} {incr k} {
  set order [lindex $orders $k]
  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]

  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL's tie on scan_out gives way to a port buffer
  set buffer [scan_out_port_buffer $block "scan_out\[$k\]" $buffer_master scan_out_${k}_port_buffer]
  [$buffer findITerm A] connect $previous

  # SDFH holds and drives !SI, so every flop inverts the chain
  set length [llength $order]
  puts $report "chain $k: scan_in\[$k\] -> $length flops -> scan_out\[$k\],\
    scan_out carries scan_in [expr {$length % 2 ? "inverted" : "true"}]"
  puts $report [format "  %5s  %-60s %9s %9s  %s" position instance x_um y_um "flop holds scan_in"]
  set position 0
  foreach flop $order {
    lassign [$flop getLocation] x y
    puts $report [format "  %5d  %-60s %9.3f %9.3f  %s" $position [$flop getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$position % 2 ? "inverted" : "true"}]]
    incr position
  }
  puts "Scan stitch: chain $k has $length flops"
}
close $report

# ----------------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------------
proc buffer_input {bterm buffer_master} {
  set block [ord::get_db_block]
  set outer [$bterm getNet]
  set name  [string map {[ _ ] {}} [$bterm getName]]
  set inner [odb::dbNet_create $block ${name}_buffered]
  foreach iterm [$outer getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }

  set buffer [odb::dbInst_create $block $buffer_master ${name}_port_buffer]
  [$buffer findITerm A] connect $outer
  [$buffer findITerm Y] connect $inner
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
}

set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq $buffer_master} {
    continue
  }
  buffer_input $bterm $buffer_master
  lappend buffered [$bterm getName]
}
puts "Port buffers added: $buffered"

