# ============================================================================
# umq.shift.sdc : top-level constraints, scan shift mode
# ============================================================================

# Times in ps, loads in fF.  The file may be read again after the clock tree
# is built (::clock_tree_built set), and then gives the same constraints with
# the port budgets taken from the mean clock arrival.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clk_period  10000
set hclk_period 10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold  10 [get_clocks {clk hclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode holds scan shift and test mode on, so every clock gate is open
# and the reset synchronizer is bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so their cell delays take 10% each way.
# They stand inside the banks, so this binds only where their Liberty is
# loaded, as in flat timing across both levels.
foreach sram {fakeram7_64x256 fakeram_256x64} {
  set sram_cells [get_lib_cells -quiet */$sram]
  if {[llength $sram_cells]} {
    set_timing_derate -cell_delay -early 0.90 $sram_cells
    set_timing_derate -cell_delay -late  1.10 $sram_cells
  }
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# The hand-off views are written with views_without_clock_driver set, because
# write_timing_model adds the clock driver's delay to every arc of the view.
if {![info exists ::views_without_clock_driver] || !$::views_without_clock_driver} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_arrival  [at_mean_arrival clk]
set hclk_arrival [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# Ports against clk
# ----------------------------------------------------------------------------
# Streams, core reset and chains 0 to 3, 4 ns each way.  Test mode bypasses
# the reset synchronizer, so rst_n is timed here as a plain input.
set clk_inputs  [get_ports {rst_n ins_valid ins_key* ins_desc* ins_seq* post_valid post_key* post_mask* post_tag* res_ready
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set clk_outputs [get_ports {ins_ready post_ready res_valid res_hit res_tag* res_key* res_desc* res_seq*
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

set_input_delay  {*}$clk_arrival -max 4000 $clk_inputs
set_input_delay  {*}$clk_arrival -min 0    $clk_inputs
set_output_delay {*}$clk_arrival -max 4000 $clk_outputs
set_output_delay {*}$clk_arrival -min 0    $clk_outputs

# ----------------------------------------------------------------------------
# Ports against hclk
# ----------------------------------------------------------------------------
# AHB-Lite and chain 4, 4 ns each way
set hclk_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[4]}]
set hclk_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp scan_out[4]}]

set_input_delay  {*}$hclk_arrival -max 4000 $hclk_inputs
set_input_delay  {*}$hclk_arrival -min 0    $hclk_inputs
set_output_delay {*}$hclk_arrival -max 4000 $hclk_outputs
set_output_delay {*}$hclk_arrival -min 0    $hclk_outputs

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------
# The clocks stay asynchronous in shift.  The register unit is the only
# place where they meet, and as in the functional mode each crossing is
# bounded by one period of the clock that takes it.  The bypassed core reset
# also reaches the hclk status synchronizer here, from the pin's 4 ns budget.
# Hold between the clocks is void.
set_max_delay -ignore_clock_latency $clk_period  -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
