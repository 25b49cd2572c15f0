# ============================================================================
# l2c.toml : translator top level sign-off
# ============================================================================

include = ["signoff/l2c.limits.toml", "signoff/l2c_power.toml"]
design  = "design.json"

# Each level's routed database comes from its base flow, or from its ECO
# round with -D variant=eco or -D partitions=eco.
[vars]
abstract   = "build/results/asap7"
variant    = "base"
partitions = "base"

[files]
synth = "build/results/asap7/l2c/base/1_2_yosys.v"
odb   = "build/results/asap7/l2c/$variant/6_final.odb"
gds   = "build/results/asap7/l2c/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/l2c.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/l2c.sdc"]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
[[macro]]
name = "l2c_bank"
lef  = "$abstract/l2c_bank/$partitions/l2c_bank.lef"
gds  = "$abstract/l2c_bank/$partitions/6_final.gds"
lib  = { slow = "$abstract/l2c_bank/$partitions/l2c_bank_slow.lib", typical = "$abstract/l2c_bank/$partitions/l2c_bank_typical.lib", fast = "$abstract/l2c_bank/$partitions/l2c_bank_fast.lib" }

[[macro]]
name = "l2c_walk"
lef  = "$abstract/l2c_walk/$partitions/l2c_walk.lef"
gds  = "$abstract/l2c_walk/$partitions/6_final.gds"
lib  = { slow = "$abstract/l2c_walk/$partitions/l2c_walk_slow.lib", typical = "$abstract/l2c_walk/$partitions/l2c_walk_typical.lib", fast = "$abstract/l2c_walk/$partitions/l2c_walk_fast.lib" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_reg_n"]
modes  = ["func"]
reason = "each reset is asserted at its pin and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "rst_reg_n"]
modes  = ["shift"]
reason = "in test mode each pin drives its domain's reset directly, so that shift and capture control every register's reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_crossing.cross_req", "u_regs.u_crossing.cross_ack", "u_regs.irq_level"]
reason = "the request and acknowledge levels of the register port's four-phase handshake, and the registered interrupt level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_crossing.held_write", "u_regs.u_crossing.held_addr", "u_regs.u_crossing.held_wdata", "u_regs.u_crossing.result_rdata", "u_regs.u_crossing.result_err"]
reason = "the command and the read result are held still by their sender until the synchronized handshake level tells the receiver to capture them"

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
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "l2c_bank_rmw"
text   = ["range_last = (range_sum > 5'd15)"]
reason = "the ingress clips every length to the window and replays carry the clipped length, so block plus length never passes 15"
