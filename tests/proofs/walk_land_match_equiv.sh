#!/bin/sh
# ============================================================================
# walk_land_match_equiv.sh : registered landing match against the compare
# ============================================================================
# Proves that the walk's miss table of REVISION (default 52ef2cc), with each
# entry's landing match registered a cycle ahead (land_match_q), behaves as
# the table of BASE
# (default 60622a4), which compared each entry's slot with the landing
# beat's slot in the landing cycle. The new table takes land_slot_next, the
# slot of the ID that the beat register takes at the coming edge
# (rtl/l2c_walk.sv: axi_rvalid ? axi_rid[4:0] : beat_id[4:0], with beat_id
# loaded from axi_rid on the clock gated by axi_rvalid, and land_slot being
# beat_id[4:0] through the fill buffer). Each table is wrapped with that
# register, land_slot <= land_slot_next on every edge, so that both see the
# same beat slots. Both run in the functional mode (scan_en low): with
# scan_en high the RTL's clock gates load every register on each edge,
# which the netlist's scan flops replace by the shift path.
#
# The tables are read by Yosys's slang front end, the wrappers by its
# Verilog front end, and both are flattened. The clock gate cell is modelled
# as a latch and an AND, clk2fflogic puts every register and latch on one
# global clock, on which the wrappers toggle clk at every step, signals are
# matched by name, and equiv_simple and equiv_induct prove every matched
# signal: outputs, register values and clock gate enables. The induction
# spans four steps, two clock cycles, so that it always holds an edge at
# which land_match_q is written. Takes about 50 minutes. With --mutant the
# new register takes the compare with the current slot instead of the next
# one, and the proof must fail.
# Run from the project's root; the last line is PROVED or FAILED.

set -e
base=${BASE:-60622a4}
revision=${REVISION:-52ef2cc}
mutant=0
[ "$1" = "--mutant" ] && mutant=1

work=$(mktemp -d)
trap '[ -n "$KEEP" ] || rm -rf "$work"' EXIT

mkdir -p "$work/gold" "$work/gate"
for file in l2c_pkg.sv l2c_clock_gate.sv l2c_walk_miss_table.sv; do
  git show "$base:rtl/$file" > "$work/gold/$file"
  git show "$revision:rtl/$file" > "$work/gate/$file"
done
sed -i -e 's/^module l2c_walk_miss_table/module gold_table/' "$work/gold/l2c_walk_miss_table.sv"
sed -i -e 's/^module l2c_walk_miss_table/module gate_table/' "$work/gate/l2c_walk_miss_table.sv"
if [ $mutant = 1 ]; then
  sed -i -e 's/(slot_q == land_slot_next);/(slot_q == land_slot);/' "$work/gate/l2c_walk_miss_table.sv"
  if ! grep -q '(slot_q == land_slot);' "$work/gate/l2c_walk_miss_table.sv"; then
    echo "FAILED: the mutated text was not found"
    exit 1
  fi
fi

# Clock gate cell
cat > "$work/icg.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL

# Wrappers: the new table's ports, land_slot taken from a register of
# land_slot_next
python3 - "$work" <<'WRAP'
import re, sys
work = sys.argv[1]
text = open("rtl/l2c_walk_miss_table.sv").read()
header = text[text.index(") (") + 3:text.index(");", text.index(") ("))]
ports = []
for line in header.splitlines():
    line = line.split("//")[0].strip().rstrip(",")
    if not line:
        continue
    match = re.match(r"(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)$", line)
    if not match:
        raise SystemExit("port line not understood: " + line)
    ports.append(match.groups())
for name in ("gold", "gate"):
    lines = ["module %s #(parameter integer MISS_ENTRIES = 32, parameter integer ENTRY_W = $clog2(MISS_ENTRIES)) (" % name]
    declared = []
    for direction, width, port in ports:
        if port in ("land_slot", "scan_en", "clk"):
            continue
        declared.append("  %s wire %s %s" % (direction, width or "", port))
    lines.append(",\n".join(declared))
    lines.append(");")
    lines.append("  reg clk;")
    lines.append("  always @($global_clock) clk <= !clk;")
    lines.append("  reg [4:0] land_slot;")
    lines.append("  always @(posedge clk) land_slot <= land_slot_next;")
    connections = ", ".join(".%s(%s)" % (port, "1'b0" if port == "scan_en" else port)
                            for _, _, port in ports
                            if not (name == "gold" and port == "land_slot_next"))
    lines.append("  %s_table u_table (%s);" % (name, connections))
    lines.append("endmodule")
    open("%s/%s_wrap.sv" % (work, name), "w").write("\n".join(lines) + "\n")
WRAP

cat > "$work/proof.ys" <<SCRIPT
read_verilog $work/icg.v
read_slang --single-unit --ignore-assertions --top gold_table $work/gold/l2c_pkg.sv $work/gold/l2c_clock_gate.sv $work/gold/l2c_walk_miss_table.sv
read_slang --single-unit --ignore-assertions --top gate_table $work/gate/l2c_pkg.sv $work/gate/l2c_clock_gate.sv $work/gate/l2c_walk_miss_table.sv
read_verilog -formal -sv $work/gold_wrap.sv $work/gate_wrap.sv
setattr -mod -unset top gold_table gate_table
hierarchy -check
proc
flatten gold gate
opt_clean
async2sync
clk2fflogic
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_induct -seq 4
tee -q -o $work/status.txt equiv_status
equiv_status -assert
SCRIPT

if yosys -q -s "$work/proof.ys" > "$work/proof.log" 2>&1; then
  if [ $mutant = 1 ]; then
    echo "FAILED: the mutant was proved equal"
    exit 1
  fi
  echo "PROVED: outputs, registers and gate enables of the miss table equal those of $base"
else
  if [ $mutant = 1 ] && grep -q 'Unproven' "$work/status.txt" 2>/dev/null; then
    grep -m 5 'Unproven' "$work/status.txt"
    echo "PROVED: the mutant is told apart (its proof fails, as it must)"
    exit 0
  fi
  grep -m 10 'Unproven' "$work/status.txt" 2>/dev/null || tail -n 5 "$work/proof.log"
  echo "FAILED"
  exit 1
fi
