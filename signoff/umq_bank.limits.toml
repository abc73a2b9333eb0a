# ----------------------------------------------------------------------------
# umq_bank.limits.toml : bank partition, limits from the specification
# ----------------------------------------------------------------------------
kind = "block"
kit  = "asap7"
cells = 46000                     # ceiling: twice the planned 23,000 bank cells

[limits]
ir_drop_pct = 1.0                 # bank share of the 3% per rail; the top takes 2%

[routing]
top_layer = "M6"

[power.macro_mw]                  # SRAM power for IR
fakeram7_64x256 = 3.0
fakeram_256x64  = 3.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ----------------------------------------------------------------------------
# Outline at RTL freeze
# ----------------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"                 # 125.874 x 104.94 um: 50% utilization at start
max    = 13210
