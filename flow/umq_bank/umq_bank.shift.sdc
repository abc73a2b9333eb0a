# ============================================================================
# umq_bank.shift.sdc : bank partition constraints, scan shift mode
# ============================================================================

# Times in ps, loads in fF.  The file may be read again after the clock tree
# is built (::clock_tree_built set), and then gives the same constraints with
# the port budgets taken from the mean clock arrival.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set clk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode holds scan shift and test mode on, so every clock gate is open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so their cell delays take 10% each way
# at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# A bank output drives the spine wire up to the first top cell beyond the
# 5 um channel.  That is at most about 50 um of wire at 0.18 fF/um on M4 to
# M6 and one input pin, so 10 fF in all.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# The hand-off views are written with views_without_clock_driver set, because
# write_timing_model adds the clock driver's delay to every arc of the view.
if {![info exists ::views_without_clock_driver] || !$::views_without_clock_driver} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Bank ports against clk
# ----------------------------------------------------------------------------
set bank_inputs  [get_ports {reset_n ins_* post_* scan_start remove_* scan_in*}]
set bank_outputs [get_ports {flag report_* credit_grant rebuilding scan_out*}]

# Every port, 4 ns each way
set_input_delay  {*}$clk_arrival -max 4000 $bank_inputs
set_input_delay  {*}$clk_arrival -min 0    $bank_inputs
set_output_delay {*}$clk_arrival -max 4000 $bank_outputs
set_output_delay {*}$clk_arrival -min 0    $bank_outputs
