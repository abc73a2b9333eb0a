# ----------------------------------------------------------------------------
# umq_eco.toml : top-level sign-off, traffic-class ECO
# ----------------------------------------------------------------------------
include = ["signoff/umq.limits.toml", "signoff/umq.bumps.toml"]
design  = "build/eco/designs/umq.json"

# The ECO bank's hand-off views
[vars]
bank_views = "build/eco/views"

[files]
synth = "build/eco/flow/umq/results/asap7/umq/eco/1_2_yosys.v"
odb   = "build/eco/flow/umq/results/asap7/umq/eco/6_final.odb"
gds   = "build/eco/flow/umq/results/asap7/umq/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
# The ECO changes only the inside of the banks, whose pins and outline stay,
# so the top's own layout is the closed base top's.
[frozen]
start  = "build/flow/umq/results/asap7/umq/eco_final/6_final.odb"
keep   = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the traffic-class ECO lies inside the bank partitions, so the top's cells, wires and clock tree stay as in the base"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/umq/umq.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/umq/umq.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name   = "umq_bank"
lef    = "$bank_views/umq_bank.lef"
gds    = "$bank_views/umq_bank.gds"
lib    = { slow = "$bank_views/umq_bank_slow.lib", typical = "$bank_views/umq_bank_typical.lib", fast = "$bank_views/umq_bank_fast.lib" }
report = "build/signoff/umq_bank_eco/report.json"

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset pin is asynchronous and enters the two-flop synchronizer u_rst_sync, which test mode bypasses"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs/ctrl_request", "u_regs/snap_request", "u_regs/ctrl_acknowledge", "u_regs/snap_acknowledge",
          "u_regs/window_stall_core", "u_regs/seq_error_core", "u_regs/rebuilding_core", "u_regs/insert_stall_core",
          "u_rst_sync/q"]
reason = "requests, acknowledges and status bits of the register unit each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs/ctrl_sent", "u_regs/insert_snapshot", "u_regs/post_snapshot", "u_regs/hit_snapshot",
          "u_regs/flagged_snapshot", "u_regs/live_snapshot"]
reason = "the control value is held while its request is up and is taken on the synchronized request, and the snapshots are read only while the synchronized handshake shows no snapshot request"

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
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize*"]
reason = "every access is a word access, so the byte address and the size are not read"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both start a transfer while IDLE and BUSY start none, so only bit 1 is read"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]",
          "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]",
          "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
          "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "CTRL has three bits and SNAPSHOT ignores the value written, so the upper write data is not read"

[[allow]]
what   = "constant_output"
names  = ["ahb_hreadyout", "ahb_hresp"]
reason = "the subordinate inserts no wait states and always answers OKAY"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload,eco"
mode     = "func"
