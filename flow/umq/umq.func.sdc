# ============================================================================
# umq.func.sdc : top-level constraints, functional mode
# ============================================================================

# Times in ps, loads in fF.  The file may be read again after the clock tree
# is built (::clock_tree_built set), and then gives the same constraints with
# the port budgets taken from the mean clock arrival.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clk_period  1000
set hclk_period 2000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold  10 [get_clocks {clk hclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds scan shift and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# Streams against clk
# ----------------------------------------------------------------------------
set insert_inputs  [get_ports {ins_valid ins_key* ins_desc* ins_seq*}]
set post_inputs    [get_ports {post_valid post_key* post_mask* post_tag*}]
set ready_outputs  [get_ports {ins_ready post_ready}]
set result_outputs [get_ports {res_valid res_hit res_tag* res_key* res_desc* res_seq*}]

# Inserts
set_input_delay  {*}$clk_arrival -max 450 $insert_inputs
set_input_delay  {*}$clk_arrival -min 0   $insert_inputs

# Posts and result back-pressure
set_input_delay  {*}$clk_arrival -max 500 $post_inputs
set_input_delay  {*}$clk_arrival -min 0   $post_inputs
set_input_delay  {*}$clk_arrival -max 500 [get_ports res_ready]
set_input_delay  {*}$clk_arrival -min 0   [get_ports res_ready]

# Ready flags and results
set_output_delay {*}$clk_arrival -max 550 $ready_outputs
set_output_delay {*}$clk_arrival -min 0   $ready_outputs
set_output_delay {*}$clk_arrival -max 550 $result_outputs
set_output_delay {*}$clk_arrival -min 0   $result_outputs

# Scan chains 0 to 3, half the period each way
set clk_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

set_input_delay  {*}$clk_arrival -max [expr {$clk_period / 2}] $clk_scan_inputs
set_input_delay  {*}$clk_arrival -min 0 $clk_scan_inputs
set_output_delay {*}$clk_arrival -max [expr {$clk_period / 2}] $clk_scan_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_scan_outputs

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------
# rst_n is asynchronous and reaches only the first stage of its two-flop
# synchronizer, so it has no input delay and no hold check.  The bound of one
# clk period lets the two stages still catch an assertion within the four
# cycles that rst_n must stay low.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] -to [get_pins u_rst_sync/meta*/D]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# AHB-Lite against hclk
# ----------------------------------------------------------------------------
set ahb_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

set_input_delay  {*}$hclk_arrival -max 900 $ahb_inputs
set_input_delay  {*}$hclk_arrival -min 0   $ahb_inputs
set_output_delay {*}$hclk_arrival -max 900 $ahb_outputs
set_output_delay {*}$hclk_arrival -min 0   $ahb_outputs

# Scan chain 4, half the period each way
set_input_delay  {*}$hclk_arrival -max [expr {$hclk_period / 2}] [get_ports {scan_in[4]}]
set_input_delay  {*}$hclk_arrival -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$hclk_arrival -max [expr {$hclk_period / 2}] [get_ports {scan_out[4]}]
set_output_delay {*}$hclk_arrival -min 0 [get_ports {scan_out[4]}]

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------
# The register unit is the only place where the clocks meet.  Requests,
# acknowledges and status bits enter two-flop synchronizers, and the control
# value and the snapshots are held while a request is up.  Each crossing is
# bounded by one period of the clock that takes it, which is shorter than the
# two synchronizer stages that qualify the held data.  The snapshots reach
# ahb_hrdata through the read multiplexer alone, so that bound leaves them the
# same time as any hclk path to the port.  Hold between the clocks is void.
set_max_delay -ignore_clock_latency $clk_period  -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
