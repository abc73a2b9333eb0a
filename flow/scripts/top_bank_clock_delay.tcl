# ============================================================================
# top_bank_clock_delay.tcl : a clock buffer ahead of a bank's clock pin
# ============================================================================

# An edit of eco_round.tcl on the routed top. The plan sizes the banks'
# clock branch so that a bank's registers meet the mean clock arrival of
# the top's; on run 39 they came 12.7 to 15.0 ps early at SS (1.4 to 3.3 ps
# at FF), and the scan inputs' paths to u_bank0, which end on the bank's
# clock, missed setup by 1.3 to 8.3 ps on run 42. TOP_BANK_CLOCK_DELAY
# gives bank and cell pairs: each bank's clk pin is driven through one more
# buffer of that cell, placed at the pin. A bank whose pin is already
# driven by such a buffer is left as it is, so the edit can run again.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set added {}
foreach {bank cell} $::env(TOP_BANK_CLOCK_DELAY) {
  set inst [$block findInst $bank]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "no bank $bank in the top"
  }
  set iterm [$inst findITerm clk]
  set net    [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [[$other getInst] getName]
    }
  }
  if {[string match "bank_clock_stage_*" $driver]} {
    puts "Clock pin of $bank already driven by $driver"
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  # insert_buffer refuses a clock pin (RSZ-3017), so the buffer is made in
  # the database: it takes the old net at its input and drives the pin
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 971 "no cell $cell"
  }
  set buffer [odb::dbInst_create $block $master "bank_clock_stage_$bank"]
  set output [odb::dbNet_create $block "bank_clock_net_$bank"]
  $output setSigType CLOCK
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  # The clock tree's nets are dont_touch; the mark is lifted for the edit
  # and set on both nets after it
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $net setDoNotTouch $held
  $output setDoNotTouch $held
  lappend added "$bank ($cell after $driver)"
}
puts "Buffers ahead of bank clock pins: [llength $added]: [join $added {, }]"
