# ============================================================================
# l2c_bank.toml : cache bank partition sign-off
# ============================================================================

include = "signoff/l2c_bank.limits.toml"
design  = "designs/l2c_bank.json"

# The routed database comes from the base flow, or from its ECO round
# with -D variant=eco.
[vars]
variant = "base"

[files]
synth = "build/results/asap7/l2c_bank/base/1_2_yosys.v"
odb   = "build/results/asap7/l2c_bank/$variant/6_final.odb"
gds   = "build/results/asap7/l2c_bank/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Port bench
# ----------------------------------------------------------------------------
# The bank's own ports, driven directly: reset values and message fields
# held while their valid is low, which the top's queues never show because
# they load a bank output only on its valid.
[[extra_bench]]
top      = "l2c_bank_tb"
files    = ["tb/l2c_ref_model.sv", "tb/l2c_bank_tb.sv"]
plusargs = ["+test=ports"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/l2c_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/l2c_bank.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every partition port is registered on both sides. The top keeps 700 ps of
# each cycle for its own flop and the run to the bank's corner, and the bank
# keeps the rest for its port flops.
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
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# The top's bench runs the whole design, so the walk's macros need models.
[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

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
names  = ["wt_kind[1]"]
reason = "the bank sends line and no-write records only; the journal kind of the shared write format comes from the top's journal"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the bank has no reset synchronizer or clock that test mode controls, and its clock gates take scan_en; the port keeps the partitions' test port lists alike"
