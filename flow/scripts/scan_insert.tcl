# ============================================================================
# scan_insert.tcl : swap bank flops for ASAP7 scan flops
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# OpenROAD's scan_replace fails on ASAP7 and SDFH has pins that DFFHQN lacks,
# so each flop is rebuilt under its own name. Both drive QN = !D.
set keep_pattern [expr {[info exists ::env(SCAN_KEEP)] ? $::env(SCAN_KEEP) : "*sync*"}]
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }

  # Reset synchronizers stay plain flops
  if {[string match -nocase $keep_pattern $name]} {
    lappend kept $name
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops to SDFH, [llength $kept] kept: $kept"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every other flop type would leave a register off the chains
set unscanned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master] && [lsearch -exact $kept [$inst getName]] < 0} {
    puts "Scan swap: [$inst getName] ($master) has no scan twin"
    incr unscanned
  }
}
if {$unscanned > 0} {
  utl::error FLW 902 "$unscanned registers cannot join a scan chain"
}

# Clock gates must open in shift, so scan_en reaches every test enable. The
# netlist is traced, as the SDC may hold scan_en by case analysis.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set nets [list [[$inst findITerm SE] getNet]]
  set found 0
  for {set depth 0} {$depth < 8 && !$found && [llength $nets] > 0} {incr depth} {
    set drivers {}
    foreach net $nets {
      if {$net eq $scan_enable} {
        set found 1
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend drivers [$input getNet]
            }
          }
        }
      }
    }
    set nets $drivers
  }
  if {!$found} {
    utl::error FLW 903 "clock gate [$inst getName] has no scan_en on SE"
  }
}
puts "Scan swap: $gates clock gates enabled by scan_en"
