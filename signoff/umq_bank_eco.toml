# ----------------------------------------------------------------------------
# umq_bank_eco.toml : bank partition sign-off, traffic-class ECO
# ----------------------------------------------------------------------------
include = "signoff/umq_bank.limits.toml"
design  = "build/eco/designs/umq_bank.json"

[files]
synth = "build/eco/flow/umq_bank/results/asap7/umq_bank/eco/1_2_yosys.v"
odb   = "build/eco/flow/umq_bank/results/asap7/umq_bank/eco/6_final.odb"
gds   = "build/eco/flow/umq_bank/results/asap7/umq_bank/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
# The post's class register is the only set of new flops, and it joins
# existing clock leaves.
[frozen]
start  = "build/flow/umq_bank/results/asap7/umq_bank/eco_round/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["scan_class*"]
reason = "the ECO adds the four class flops on existing clock leaves and places its gates without moving base cells"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------
# The specification's share of a partition's cells that an ECO may change
[[goal]]
figure = "eco_changed_cells_pct"
value  = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max    = 2.0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/umq_bank/umq_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/umq_bank/umq_bank.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every bank port is registered on both sides, and the cycle less the setup
# uncertainty is split at the pin: 500 ps outside for the top's flop and the
# spine wire, 470 ps inside.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# A spine wire of about 50 um and the input it reaches
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan and netlist findings
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops and the chains are stitched in the layout flow"

[[allow]]
what   = "unread_input"
names  = ["post_mask[0]", "post_mask[1]", "post_mask[2]", "post_mask[3]"]
reason = "mask bits 3:0 are ignored in both revisions, and the pins stay so that the bank takes the whole mask"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload,eco"
mode     = "func"
