# ----------------------------------------------------------------------------
# umq.limits.toml : Gilding-UMQ top level, limits from the specification
# ----------------------------------------------------------------------------
kind = "block"
kit  = "asap7"
cells = 28000                     # ceiling: twice the planned 14,000 top cells

[limits]
ir_drop_pct = 2.0                 # top share of the 3% per rail; banks take 1%

[routing]
top_layer = "M7"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "hclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.060]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["ins_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = ["post_*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 0.90]
output_ns = [0.0, 0.90]

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Throughput and latency, from the testbench's FIGURE lines
# ----------------------------------------------------------------------------
[[goal]]
figure = "bench_insert_per_kcycle"      # inserts accepted in 1,000 cycles of offered load
min    = 1000

[[goal]]
figure = "bench_post_per_kcycle"        # unflagged posts accepted in 1,000 cycles
min    = 1000

[[goal]]
figure = "bench_max_unflagged_latency"  # cycles from acceptance to result
max    = 8

[[goal]]
figure = "bench_max_scan_hold"          # cycles a scan holds its bank
max    = 70

# ----------------------------------------------------------------------------
# Outline at RTL freeze
# ----------------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"                 # 528.5 x 250.0 um: bank outlines, 5 um channels, spine up to 30 um
max    = 132200
