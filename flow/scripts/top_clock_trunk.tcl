# ============================================================================
# top_clock_trunk.tcl : top clock input, trunk, taps and bank branch
# ============================================================================

# ORFS sources this file inside a procedure. What the procedures below and
# top_cts_post.tcl share is kept in ::top_clock.
global top_clock
array unset top_clock
set block [ord::get_db_block]
set top_clock(dbu)          [$block getDbUnitsPerMicron]
set top_clock(scene)        slow
set top_clock(delay_buffer) BUFx4_ASAP7_75t_L
set top_clock(stage_delay)  25.0

source [file join [file dirname [info script]] clock_regions.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# Rows by height, and the cells already placed on them
proc map_free_sites {} {
  global top_clock
  array unset top_clock row,*
  array unset top_clock used,*
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend top_clock(row,[$box yMin]) [list [$box xMin] [$box xMax] [lindex [$row getOrigin] 0] \
      [[$row getSite] getWidth] [$row getOrient]]
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend top_clock(used,[$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

# Puts a cell on the free sites nearest to x y (um), on rows between the
# heights low and high (um), and returns how far it landed from x y
proc place_free {inst x y low high status} {
  global top_clock
  set dbu    $top_clock(dbu)
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x      [expr {round($x * $dbu)}]
  set y      [expr {round($y * $dbu)}]
  set low    [expr {round($low * $dbu)}]
  set high   [expr {round($high * $dbu)}]

  set rows {}
  foreach key [array names top_clock row,*] {
    set row_y [lindex [split $key ,] 1]
    if {$row_y >= $low && $row_y + $height <= $high} {
      lappend rows [list [expr {abs($row_y + $height / 2 - $y)}] $row_y]
    }
  }

  set best {}
  set best_cost 1e18
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry distance row_y
    if {$distance >= $best_cost} {
      break
    }
    set used {}
    if {[info exists top_clock(used,$row_y)]} {
      set used [lsort -integer -index 0 $top_clock(used,$row_y)]
    }
    foreach row $top_clock(row,$row_y) {
      lassign $row row_min row_max origin site orient
      set start $row_min
      foreach span [concat $used [list [list $row_max $row_max]]] {
        lassign $span span_min span_max
        if {$span_max <= $start} {
          continue
        }
        set gap_end [expr {min($span_min, $row_max)}]
        set first   [expr {$origin + int(ceil(double($start - $origin) / $site)) * $site}]
        set last    [expr {$origin + int(floor(double($gap_end - $width - $origin) / $site)) * $site}]
        if {$first <= $last} {
          set wanted [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
          set left   [expr {min(max($wanted, $first), $last)}]
          set cost   [expr {abs($left + $width / 2 - $x) + $distance}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $left $row_y $orient]
          }
        }
        set start [expr {max($start, $span_max)}]
        if {$start >= $row_max} {
          break
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 880 "no free site for [$inst getName] near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
  }

  lassign $best left row_y orient
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus $status
  lappend top_clock(used,$row_y) [list $left [expr {$left + $width}]]
  return [expr {$best_cost / double($dbu)}]
}

# A buffer named after the clock net that it drives, placed FIRM near x y
proc new_buffer {net_name master input x y low high} {
  global top_clock
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${net_name}_buffer]
  set net    [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  set moved [place_free $buffer $x $y $low $high FIRM]
  lappend top_clock(placed) [list [$buffer getName] $master $x $y $moved]
  return $net
}

# Rising min and max clock tree path of the bank's clk in its Liberty, in ps
proc bank_insertion {liberty} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    utl::error FLW 882 "$liberty does not count time in ps"
  }
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 883 "$liberty gives no $kind rise for the bank's clk"
    }
    lappend found $value
  }
  return $found
}

# Mean clock arrival at the bank's registers, in ps, as its view notes it
proc bank_register_arrival {liberty} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  if {![regexp {/\* clk register arrival mean ([0-9.]+) ps \*/} $text -> value]} {
    utl::error FLW 879 "$liberty notes no mean register arrival for the bank's clk"
  }
  return $value
}

# The slow bank view that the flow reads
proc bank_liberty {} {
  set liberty [lsearch -inline -glob $::env(SLOW_LIB_FILES) *umq_bank*]
  if {$liberty eq "" || ![file readable $liberty]} {
    utl::error FLW 884 "no readable bank view among SLOW_LIB_FILES"
  }
  return $liberty
}

# One delay buffer ahead of a load pin, placed FIRM beside the load.
# insert_buffer appends one running number to both names, so the buffer and
# its net take different stems: a module may not hold an instance and a net
# of one name, and Verilator refuses a netlist that does.
proc insert_stage {inst_name pin name} {
  global top_clock
  set load [[ord::get_db_block] findInst $inst_name]
  lassign [$load getLocation] x y
  set location [list [expr {double($x) / $top_clock(dbu)}] [expr {double($y) / $top_clock(dbu)}]]
  insert_buffer -buffer_cell $top_clock(delay_buffer) -load_pins [get_pins $inst_name/$pin] \
    -location $location -buffer_name ${name}_stage -net_name ${name}_net
  set net [[$load findITerm $pin] getNet]
  $net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set stage [$iterm getInst]
      place_free $stage {*}$location 0 1e6 FIRM
      lappend top_clock(placed) [list [$stage getName] $top_clock(delay_buffer) {*}$location 0]
    }
  }
}

# Delay buffers ahead of one load pin, one at a time, until the slow
# arrival at the load's output has grown by the delay asked, to within half
# a stage. The output is measured, since the stages also sharpen the load's
# input slew. Returns the stage count and the delay reached in ps, and
# keeps the mean stage delay.
proc add_delay {inst_name pin output delay name} {
  global top_clock
  set measured "$inst_name/$output"
  set start    [clock_arrival $measured $top_clock(scene)]
  set reached  0.0
  for {set stages 1} {$stages <= 12} {incr stages} {
    set before [clock_arrival $measured $top_clock(scene)]
    insert_stage $inst_name $pin $name
    estimate_parasitics -placement
    set after   [clock_arrival $measured $top_clock(scene)]
    set reached [expr {$after - $start}]
    if {$reached + ($after - $before) / 2 >= $delay} {
      set top_clock(stage_delay) [expr {$reached / $stages}]
      return [list $stages $reached]
    }
  }
  utl::error FLW 885 "$measured reached only [format %.1f $reached] ps of $delay ps delay in 12 stages"
}

# Register clock pins below every tap, by tap and branch: free, or the name
# of the clock gate in between. Buffers and clock gates carry the walk on.
proc clock_branches {} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clk_tap_(\S+)_buffer$} [$inst getName] -> tap]} {
      continue
    }
    set pending [list [list [[$inst findITerm Y] getNet] free]]
    while {[llength $pending]} {
      set pending [lassign $pending entry]
      lassign $entry net branch
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load   [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match ICG* $master]} {
          lappend pending [list [[$load findITerm GCLK] getNet] [$load getName]]
        } elseif {[string match BUF* $master]} {
          lappend pending [list [[$load findITerm Y] getNet] $branch]
        } else {
          dict lappend branches [list $tap $branch] [$load getName]/[[$iterm getMTerm] getName]
        }
      }
    }
  }
  return $branches
}

# ----------------------------------------------------------------------------
# Floorplan by query
# ----------------------------------------------------------------------------
set dbu          $top_clock(dbu)
set die_top      [expr {[[$block getDieArea] yMax] / double($dbu)}]
set bounds       [clock_regions $block]
set spine_bottom [dict get $bounds spine_bottom]
set spine_top    [dict get $bounds spine_top]
set spine_length [dict get $bounds spine_length]
set channel_x    [dict get $bounds channel_x]
set levels       [dict get $bounds levels]
set top_clock(spine_left) [dict get $bounds spine_left]
set top_clock(taps)       [dict get $bounds taps]
set top_clock(tap_pitch)  [dict get $bounds tap_pitch]
set centre_x     [expr {$top_clock(spine_left) + $spine_length / 2}]
set centre_y     [expr {($spine_bottom + $spine_top) / 2}]

utl::info FLW 887 [format "spine %.3f to %.3f um, %.3f um long, %d taps %.3f um apart, root at %.3f %.3f um" \
  $spine_bottom $spine_top $spine_length $top_clock(taps) $top_clock(tap_pitch) $centre_x $centre_y]

# ----------------------------------------------------------------------------
# Sinks by query
# ----------------------------------------------------------------------------
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set free_sinks {}
set gates      {}
set bank_pins  {}
foreach iterm [$clock_net getITerms] {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "umq_bank"} {
    lappend bank_pins $iterm
  } elseif {[string match ICG* $master]} {
    lappend gates $inst
  } else {
    dict lappend free_sinks [clock_region $bounds $inst] $iterm
  }
}
if {[llength $bank_pins] != 8} {
  utl::error FLW 888 "clk reaches [llength $bank_pins] bank clock pins, not 8"
}

# Gated registers by region. A gate behind a gate would need a tap of its own.
set gated_sinks {}
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      utl::error FLW 889 "[$gate getName] drives another clock gate"
    }
    set regions [expr {[dict exists $gated_sinks [$gate getName]] ? [dict get $gated_sinks [$gate getName]] : {}}]
    dict lappend regions [clock_region $bounds [$iterm getInst]] $iterm
    dict set gated_sinks [$gate getName] $regions
  }
}

set used_regions [dict keys $free_sinks]
dict for {gate regions} $gated_sinks {
  foreach region [dict keys $regions] {
    if {$region ni $used_regions} {
      lappend used_regions $region
    }
  }
}

# ----------------------------------------------------------------------------
# Input path and root
# ----------------------------------------------------------------------------
# Buffers up the central channel from the clk pin, one every 65 um or less,
# to the root at the spine's centre
map_free_sites
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_nets   {}
set port_box     [$clock_port getBBox]
set port_y       [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set input_spacing 65.0
set input_count  [expr {int(ceil(($centre_y - $port_y) / $input_spacing))}]
set input        $clock_net
for {set index 0} {$index < $input_count} {incr index} {
  set y [expr {$port_y + $index * ($centre_y - $port_y) / $input_count}]
  set input [new_buffer clk_input_$index $trunk_buffer $input $channel_x $y 0 $spine_top]
  lappend trunk_nets [$input getName]
}
set root [new_buffer clk_root $trunk_buffer $input $centre_x $centre_y $spine_bottom $spine_top]

# ----------------------------------------------------------------------------
# Register trunk
# ----------------------------------------------------------------------------
# An H-tree in one dimension along the spine: level l has 2^l buffers, each driving
# two children at plus and minus spine_length / 2^(l+2). Branches with no
# sink below them are left out.
set needed {}
foreach region $used_regions {
  if {[string is integer $region]} {
    dict set needed $levels $region 1
  }
}
for {set level [expr {$levels - 1}]} {$level >= 0} {incr level -1} {
  foreach index [dict keys [dict get $needed [expr {$level + 1}]]] {
    dict set needed $level [expr {$index / 2}] 1
  }
}

set head [new_buffer clk_trunk_0_0 $trunk_buffer $root $centre_x $centre_y $spine_bottom $spine_top]
lappend trunk_nets clk_trunk_0_0
set node_x(0,0) $centre_x
for {set level 1} {$level < $levels} {incr level} {
  set offset [expr {$spine_length / (1 << ($level + 1))}]
  for {set index 0} {$index < (1 << $level)} {incr index} {
    set parent [expr {$index / 2}]
    set node_x($level,$index) [expr {$node_x([expr {$level - 1}],$parent) + ($index % 2 ? $offset : -$offset)}]
    if {![dict exists $needed $level $index]} {
      continue
    }
    new_buffer clk_trunk_${level}_$index $trunk_buffer [$block findNet clk_trunk_[expr {$level - 1}]_$parent] \
      $node_x($level,$index) $centre_y $spine_bottom $spine_top
    lappend trunk_nets clk_trunk_${level}_$index
  }
}

# Taps, and the free branch's buffer beside each
set last [expr {$levels - 1}]
foreach region [lsort -integer [dict keys [dict get $needed $levels]]] {
  set x [expr {$top_clock(spine_left) + ($region + 0.5) * $top_clock(tap_pitch)}]
  set tap_x($region) $x
  set tap_y($region) $centre_y
  set tap_net($region) [new_buffer clk_tap_$region $trunk_buffer [$block findNet clk_trunk_${last}_[expr {$region / 2}]] \
    $x $centre_y $spine_bottom $spine_top]
  if {[dict exists $free_sinks $region]} {
    new_buffer clk_free_$region $trunk_buffer $tap_net($region) $x $centre_y $spine_bottom $spine_top
  }
}

# ----------------------------------------------------------------------------
# Channel branches
# ----------------------------------------------------------------------------
# Registers clear of the spine stand in the central channel and along the
# south edge channel on either side of it. Each of these regions gets a tap
# at its registers' centroid, the central one on the channel's centre line.
# A stem runs down the central channel from the trunk head to the point on
# that line from which the taps' wires differ least, and its last buffer
# feeds all three. Stem and tap are as deep as the spine's taps.
set channel_taps {}
foreach region {channel edge_west edge_east} {
  if {$region ni $used_regions} {
    continue
  }
  set sinks [expr {[dict exists $free_sinks $region] ? [dict get $free_sinks $region] : {}}]
  dict for {gate regions} $gated_sinks {
    if {[dict exists $regions $region]} {
      lappend sinks {*}[dict get $regions $region]
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set tap_x($region) [expr {$region eq "channel" ? $channel_x : $sum_x / [llength $sinks]}]
  set tap_y($region) [expr {$sum_y / [llength $sinks]}]
  lappend channel_taps $region
}

if {[llength $channel_taps]} {
  set lowest [tcl::mathfunc::min {*}[lmap region $channel_taps {set tap_y($region)}]]
  set split_y $lowest
  set least   1e9
  for {set y $lowest} {$y < $centre_y} {set y [expr {$y + 0.5}]} {
    set lengths [lmap region $channel_taps {
      expr {abs($tap_x($region) - $channel_x) + abs($tap_y($region) - $y)}
    }]
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread < $least - 0.01} {
      set least   $spread
      set split_y $y
    }
  }

  set input $head
  for {set index 1} {$index < $levels} {incr index} {
    set y [expr {$centre_y + ($split_y - $centre_y) * $index / ($levels - 1)}]
    set input [new_buffer clk_channel_$index $trunk_buffer $input $channel_x $y 0 $die_top]
    lappend trunk_nets clk_channel_$index
  }
  foreach region $channel_taps {
    set tap_net($region) [new_buffer clk_tap_$region $trunk_buffer $input $tap_x($region) $tap_y($region) 0 $die_top]
    if {[dict exists $free_sinks $region]} {
      new_buffer clk_free_$region $trunk_buffer $tap_net($region) $tap_x($region) $tap_y($region) 0 $die_top
    }
  }
  utl::info FLW 899 [format "channel stem splits at %.2f %.2f um, tap wires differ by %.1f um" \
    $channel_x $split_y $least]
}

# ----------------------------------------------------------------------------
# Registers and clock gates onto their taps
# ----------------------------------------------------------------------------
dict for {region iterms} $free_sinks {
  set free_net [$block findNet clk_free_$region]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $free_net
  }
}

# A gate whose registers span several regions is cloned in each, with the
# same enables. The original keeps the region that holds most of them.
set gated_nets {}
set clones     {}
dict for {name regions} $gated_sinks {
  set gate   [$block findInst $name]
  set ranked [lsort -integer -decreasing -index 1 [lmap region [dict keys $regions] {
    list $region [llength [dict get $regions $region]]
  }]]
  foreach entry $ranked {
    lassign $entry region count
    if {$region eq [lindex $ranked 0 0]} {
      set copy      $gate
      set gated_net [[$gate findITerm GCLK] getNet]
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] ${name}_tap_$region]
      [$gate getModule] addInst $copy
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set gated_net [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_tap_$region]
      $gated_net setSigType CLOCK
      [$copy findITerm GCLK] connect $gated_net
      foreach iterm [dict get $regions $region] {
        $iterm disconnect
        $iterm connect $gated_net
      }
      lappend clones [list [$copy getName] $region $count]
    }
    [$copy findITerm CLK] disconnect
    [$copy findITerm CLK] connect $tap_net($region)
    place_free $copy $tap_x($region) $tap_y($region) 0 $die_top PLACED
    lappend gated_nets [$gated_net getName]
  }
}

# ----------------------------------------------------------------------------
# Bank branch
# ----------------------------------------------------------------------------
# The bank clock pins stand in four columns, at the middle of each bank's
# spine edge. A head beside the root drives one buffer between each pair of
# columns, which drives one buffer per column on the spine's centre line,
# which drives the north and the south bank.
set columns {}
foreach iterm $bank_pins {
  set box [$iterm getBBox]
  dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $iterm
}
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 4} {
  utl::error FLW 890 "bank clock pins stand in [llength $column_x] columns, not 4"
}

set bank_head [new_buffer clk_bank_0_0 $trunk_buffer $root $centre_x $centre_y $spine_bottom $spine_top]
lappend trunk_nets clk_bank_0_0
foreach side {0 1} {
  set pair [lrange $column_x [expr {2 * $side}] [expr {2 * $side + 1}]]
  set x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0 / $dbu}]
  set pair_net [new_buffer clk_bank_1_$side $trunk_buffer $bank_head $x $centre_y $spine_bottom $spine_top]
  lappend trunk_nets clk_bank_1_$side
  foreach column $pair {
    set index [lsearch $column_x $column]
    set column_net [new_buffer clk_bank_2_$index $trunk_buffer $pair_net [expr {$column / double($dbu)}] \
      $centre_y $spine_bottom $spine_top]
    lappend trunk_nets clk_bank_2_$index
    foreach iterm [dict get $columns $column] {
      $iterm disconnect
      $iterm connect $column_net
    }
  }
}

# ----------------------------------------------------------------------------
# Wiring rule
# ----------------------------------------------------------------------------
# Trunk nets get double spacing at the default width. At double width the
# trunk's jogs and via landings broke M3 to M5's rectangles-only rule and
# its spacing at the spine's centre line, 162 of the 206 violations left
# after five detailed-route passes (run 30).
create_ndr -name clock_trunk -spacing {*2}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# ----------------------------------------------------------------------------
# Channel taps
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The channel stem has shorter wires than the trunk, so its taps' mean is
# brought to the spine taps' mean at its first buffer.
set spine_taps {}
foreach region [array names tap_net] {
  if {[string is integer $region]} {
    lappend spine_taps clk_tap_${region}_buffer/Y
  }
}
set spine_mean [mean_arrival $spine_taps $top_clock(scene)]
if {[llength $channel_taps]} {
  set channel_mean [mean_arrival [lmap region $channel_taps {string cat clk_tap_ $region _buffer/Y}] $top_clock(scene)]
  set gap [expr {$spine_mean - $channel_mean}]
  if {$gap >= $top_clock(stage_delay) / 2} {
    lassign [add_delay clk_channel_1_buffer A Y $gap clk_channel_delay] stages reached
    utl::info FLW 897 [format "channel stem delayed %.1f ps by %d stages for a gap of %.1f ps" $reached $stages $gap]
  }
}

# The bank lead needs the top's mean register arrival, which only the built
# tree gives, so top_cts_post.tcl sets it. These are its starting figures.
set tap_mean       [mean_arrival [lmap region [array names tap_net] {string cat clk_tap_ $region _buffer/Y}] $top_clock(scene)]
set bank_pin_names [lmap iterm $bank_pins {string cat [[$iterm getInst] getName] /clk}]
set bank_mean      [mean_arrival $bank_pin_names $top_clock(scene)]
lassign [bank_insertion [bank_liberty]] insertion_min insertion_max
utl::info FLW 891 [format "taps %.1f ps, bank pins %.1f ps, bank view insertion %.1f to %.1f ps" \
  $tap_mean $bank_mean $insertion_min $insertion_max]

foreach region [array names tap_net] {
  set top_clock(tap_arrival,$region) [clock_arrival clk_tap_${region}_buffer/Y $top_clock(scene)]
}
foreach name $bank_pin_names {
  set top_clock(bank_arrival,$name) [clock_arrival $name $top_clock(scene)]
}
unset_propagated_clock [all_clocks]

# Repair keeps off the trunk so that its two halves stay alike. The root
# and tap nets stay free, since the bank lead and the branch balance after
# the tree put their delay buffers there.
set_dont_touch [get_nets $trunk_nets]
global_connect

# ----------------------------------------------------------------------------
# Tree builder below the taps
# ----------------------------------------------------------------------------
# CTS_ARGS replaces every argument that cts.tcl would build, so the stock
# flags and settings are repeated here. The free nets and every gated net
# are listed, since an unlisted gated net would get no tree. Other clocks
# (hclk) keep a tree of their own.
set tree_nets {}
foreach region [lsort [dict keys $free_sinks]] {
  lappend tree_nets clk_free_$region
}
lappend tree_nets {*}$gated_nets
foreach clock [all_clocks] {
  if {[get_name $clock] eq "clk"} {
    continue
  }
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      lappend tree_nets [[$port getNet] getName]
    }
  }
}

set cts_args [list -sink_clustering_enable -repair_clock_nets]
append_env_var cts_args CTS_BUF_DISTANCE     -distance_between_buffers     1
append_env_var cts_args CTS_CLUSTER_SIZE     -sink_clustering_size         1
append_env_var cts_args CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter 1
append_env_var cts_args CTS_BUF_LIST         -buf_list                     1
append_env_var cts_args CTS_LIB_NAME         -library                      1
lappend cts_args -clk_nets [join $tree_nets]
set ::env(CTS_ARGS) $cts_args

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
foreach region [lsort -dictionary [array names tap_net]] {
  set gated 0
  set gate_count 0
  dict for {gate regions} $gated_sinks {
    if {[dict exists $regions $region]} {
      incr gated [llength [dict get $regions $region]]
      incr gate_count
    }
  }
  set free [expr {[dict exists $free_sinks $region] ? [llength [dict get $free_sinks $region]] : 0}]
  lassign [[$block findInst clk_tap_${region}_buffer] getLocation] x y
  utl::info FLW 893 [format "tap %-7s at %7.2f %7.2f um: %4d free, %4d gated on %2d gates, tap at %.1f ps" \
    $region [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $free $gated $gate_count $top_clock(tap_arrival,$region)]
}
foreach clone $clones {
  utl::info FLW 894 [format "clone %s for tap %s (%d registers)" {*}$clone]
}
foreach name $bank_pin_names {
  utl::info FLW 895 [format "bank pin %s at %.1f ps" $name $top_clock(bank_arrival,$name)]
}
utl::info FLW 896 [format "%d buffers placed, %d clock gates cloned, %d nets for the tree builder" \
  [llength $top_clock(placed)] [llength $clones] [llength $tree_nets]]
