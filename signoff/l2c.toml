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

[[crossing]]
scheme = "static"
from   = ["u_bank*.wt_kind[1]", "u_walk.wdone_kind[0]"]
reason = "constant outputs of the partitions, tied in their netlists and listed under [[allow]] there: a bank writes only line and no-write records, so wt_kind[1] is 0, and the walk reports done only for kinds 0 and 2, so wdone_kind[0] is 0; their timing views carry no arc, so they read as asynchronous"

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
names  = ["ext_data[12]", "ext_data[13]", "ext_data[14]", "ext_data[15]",
          "ext_data[96]", "ext_data[97]", "ext_data[98]", "ext_data[99]",
          "ext_data[100]", "ext_data[101]", "ext_data[102]", "ext_data[103]",
          "ext_data[104]", "ext_data[105]", "ext_data[106]", "ext_data[107]",
          "ext_data[108]", "ext_data[109]", "ext_data[110]", "ext_data[111]",
          "ext_data[112]", "ext_data[113]", "ext_data[114]", "ext_data[115]",
          "ext_data[116]", "ext_data[117]", "ext_data[118]", "ext_data[119]",
          "ext_data[120]", "ext_data[121]", "ext_data[122]", "ext_data[123]",
          "ext_data[124]", "ext_data[125]", "ext_data[126]", "ext_data[127]"]
reason = "the zero fields of the response word, bits 15 to 12 and 127 to 96"

[[allow]]
what   = "unread_input"
names  = ["req_data[9]", "req_data[10]", "req_data[11]", "req_data[12]", "req_data[13]", "req_data[14]", "req_data[15]",
          "req_data[96]", "req_data[97]", "req_data[98]", "req_data[99]",
          "req_data[100]", "req_data[101]", "req_data[102]", "req_data[103]",
          "req_data[104]", "req_data[105]", "req_data[106]", "req_data[107]",
          "req_data[108]", "req_data[109]", "req_data[110]", "req_data[111]",
          "req_data[112]", "req_data[113]", "req_data[114]", "req_data[115]",
          "req_data[116]", "req_data[117]", "req_data[118]", "req_data[119]",
          "req_data[120]", "req_data[121]", "req_data[122]", "req_data[123]",
          "req_data[124]", "req_data[125]", "req_data[126]", "req_data[127]"]
reason = "the reserved fields of the request word, bits 15 to 9 and 127 to 96, are ignored"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[8]"]
reason = "no register holds bit 8: ROOT_LO starts at bit 9, JOURNAL_LO at bit 12, and the other writable fields end at bit 7"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "l2c_bank_rmw"
text   = ["range_last = (range_sum > 5'd15)"]
reason = "the ingress clips every length to the window and replays carry the clipped length, so block plus length never passes 15"
