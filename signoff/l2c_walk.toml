# ============================================================================
# l2c_walk.toml : walk engine partition sign-off
# ============================================================================

include = "signoff/l2c_walk.limits.toml"
design  = "designs/l2c_walk.json"

# Every tool's time-out is doubled. The clocks check's session at SS took
# 3,445 s of its 3,600 on r87's database (runs section 2.63) and had not
# ended after 3,860 s on r92's, with a detailed route beside it (section
# 2.64).
patience = 2

# The routed database comes from the base flow, or from its ECO round
# with -D variant=eco.
[vars]
variant = "base"

[files]
synth = "build/results/asap7/l2c_walk/base/1_2_yosys.v"
odb   = "build/results/asap7/l2c_walk/$variant/6_final.odb"
gds   = "build/results/asap7/l2c_walk/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/l2c_walk.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/l2c_walk.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every partition port is registered on both sides. The top keeps 700 ps of
# each cycle for its own flop and the run to the walk, or for the 640 ps AXI
# budget and the short run from its south pins, and the walk keeps the rest.
[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# The top's bench runs the whole design, so the banks' macros need models.
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "negative lockup latches where a scan chain passes from one clock gate's flops to another's"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
          "axi_arlen[0]", "axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]",
          "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_arid[5]"]
reason = "every fetch reads one 64-byte group as a burst of four 16-byte beats, and its ID is the fill buffer slot, 0 to 31"

[[allow]]
what   = "constant_output"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]",
          "axi_awid[0]", "axi_awid[1]", "axi_awid[2]", "axi_awid[3]", "axi_awid[4]", "axi_awid[5]",
          "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "writes start on a 16-byte beat, use write ID 0 so that their responses return in order, and are at most 16 beats long"

[[allow]]
what   = "constant_output"
names  = ["wdone_kind[0]"]
reason = "the walk reports done only for line and journal writes, whose kinds (0 and 2) have bit 0 clear"

[[allow]]
what   = "unread_input"
names  = ["axi_bid[0]", "axi_bid[1]", "axi_bid[2]", "axi_bid[3]", "axi_bid[4]", "axi_bid[5]"]
reason = "every write uses ID 0, so a response's ID carries nothing"

[[allow]]
what   = "unread_input"
names  = ["miss_line[0]", "miss_line[1]"]
reason = "a walk is keyed by the 64-byte group of four lines, so the line within the group is not read"
