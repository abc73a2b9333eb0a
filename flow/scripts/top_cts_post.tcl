# ============================================================================
# top_cts_post.tcl : branch balance and bank lead, then timing repair
# ============================================================================

# The procedures and ::top_clock come from top_clock_trunk.tcl, which the
# tree step's PRE hook sourced in this session.
global top_clock
set_propagated_clock [all_clocks]
estimate_parasitics -placement
map_free_sites

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# The tree builder builds each listed net alone, so the free branch and the
# gated branches of a tap meet only as the trunk left them. Every branch's
# mean slow arrival over its registers is measured, and each branch that is
# earlier than the latest by half a stage or more gets delay buffers at its
# head: the free buffer's input, or the clock gate's CLK. The branch with
# the widest gap is delayed stage by stage, which measures a stage, and the
# others take as many stages as their gap needs.
proc branch_means {} {
  global top_clock
  set means {}
  dict for {key pins} [clock_branches] {
    dict set means $key [mean_arrival $pins $top_clock(scene)]
  }
  if {[dict size $means] == 0} {
    utl::error FLW 930 "no register below any clock tap: top_clock_trunk.tcl has not run"
  }
  return $means
}

set before [branch_means]
set latest [tcl::mathfunc::max {*}[dict values $before]]
set gaps   {}
dict for {key mean} $before {
  lappend gaps [list $key [expr {$latest - $mean}]]
}

set measured 0
foreach entry [lsort -real -decreasing -index 1 $gaps] {
  lassign $entry key gap
  if {$gap < $top_clock(stage_delay) / 2} {
    break
  }
  lassign $key tap branch
  if {$branch eq "free"} {
    lassign [list clk_free_${tap}_buffer A Y] head input output
  } else {
    lassign [list $branch CLK GCLK] head input output
  }
  if {!$measured} {
    add_delay $head $input $output $gap clk_balance
    set measured 1
    continue
  }
  set stages [expr {int(round($gap / $top_clock(stage_delay)))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_stage $head $input clk_balance
  }
}
estimate_parasitics -placement
set after    [branch_means]
set branches [clock_branches]
foreach key [lsort -dictionary -index 0 [dict keys $after]] {
  utl::info FLW 931 [format "tap %-7s %-52s %6.1f ps before, %6.1f ps after, %4d registers" \
    {*}$key [dict get $before $key] [dict get $after $key] [llength [dict get $branches $key]]]
}

# ----------------------------------------------------------------------------
# Bank lead
# ----------------------------------------------------------------------------
# Bank pin arrival plus the bank's mean register arrival from its view must
# meet the top's mean
# register arrival, both measured here on the balanced tree. The earlier
# side gets delay buffers at its head: the bank branch, or the register
# trunk, which the channel stem shares, so every top register moves alike
# and the balance above holds.
set registers {}
dict for {key pins} $branches {
  lappend registers {*}$pins
}
set bank_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "umq_bank"} {
    lappend bank_pins [$inst getName]/clk
  }
}
set top_mean  [mean_arrival $registers $top_clock(scene)]
set bank_mean [mean_arrival $bank_pins $top_clock(scene)]
set insertion [bank_register_arrival [bank_liberty]]
set lag       [expr {$bank_mean + $insertion - $top_mean}]
utl::info FLW 932 [format "top registers %.1f ps, bank pins %.1f ps plus %.1f ps inside, %+.1f ps from the top" \
  $top_mean $bank_mean $insertion $lag]

if {$lag >= $top_clock(stage_delay) / 2} {
  lassign [add_delay clk_trunk_0_0_buffer A Y $lag clk_trunk_delay] stages reached
  utl::info FLW 933 [format "register trunk delayed %.1f ps by %d stages" $reached $stages]
} elseif {-$lag >= $top_clock(stage_delay) / 2} {
  lassign [add_delay clk_bank_0_0_buffer A Y [expr {-$lag}] clk_bank_delay] stages reached
  utl::info FLW 933 [format "bank branch delayed %.1f ps by %d stages" $reached $stages]
}

set top_mean  [mean_arrival $registers $top_clock(scene)]
set bank_mean [mean_arrival $bank_pins $top_clock(scene)]
utl::info FLW 934 [format "top registers %.1f ps, bank registers %.1f ps, %+.1f ps from the top after the lead" \
  $top_mean [expr {$bank_mean + $insertion}] [expr {$bank_mean + $insertion - $top_mean}]]

# ----------------------------------------------------------------------------
# Constraints again, with the tree built
# ----------------------------------------------------------------------------
# The port budgets follow the mean clock arrival, which only the built tree
# gives, so the constraints are read again here (the flow has unset
# SDC_FILE by now).
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)

source [file join [file dirname [info script]] hold_cells.tcl]
free_hold_delay_cells

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Cells added by the tree, the balance and repair join the supplies
global_connect
