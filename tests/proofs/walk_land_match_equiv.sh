#!/bin/sh
# ============================================================================
# walk_land_match_equiv.sh : the walk with the registered landing match
# against the walk before it
# ============================================================================
# Proves that the walk (rtl/l2c_walk.sv and its units) and the same files at
# an earlier commit (BASE, default 60622a4, where each miss table entry
# compared its slot with the beat's ID in the landing cycle) give equal
# outputs and next register values. The miss table now registers each
# entry's landing match a cycle ahead (land_match_q, from the slot after the
# edge and the ID that the beat register takes at the edge); that register
# has no partner in BASE. Both walks are read by Yosys's slang front end and
# flattened, signals and registers are matched by name, and equiv_induct
# proves every matched signal by temporal induction: assuming all of them
# equal in one cycle, they are equal in the next, which holds from the
# first cycle after reset because land_match_q is written in every cycle.
# The clock gate cell and the two SRAM macros are black boxes in both.
# With --mutant, the check runs once more on a copy in which the register
# takes the compare with the current beat ID instead of the next one, and
# must fail.
# Run from the project's root; the last line is PROVED or FAILED.

set -e
base=${BASE:-60622a4}
mutant=0
[ "$1" = "--mutant" ] && mutant=1

files="l2c_pkg.sv l2c_clock_gate.sv l2c_walk_axi_master.sv l2c_sram_128x64.sv l2c_walk_fill_buffer.sv
       l2c_walk_miss_table.sv l2c_walk_sender.sv l2c_ecc_decode.sv l2c_walk_leaf_table.sv
       l2c_walk_sequencer.sv l2c_sram_64x28.sv l2c_walk_waiters.sv l2c_walk_write_count.sv l2c_walk.sv"

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/gold" "$work/gate"
for file in $files; do
  git show "$base:rtl/$file" > "$work/gold/$file"
  cp "rtl/$file" "$work/gate/$file"
done
if [ $mutant = 1 ]; then
  sed -i -e 's/(slot_q == land_slot_next);/(slot_q == land_slot);/' "$work/gate/l2c_walk_miss_table.sv"
  if cmp -s "rtl/l2c_walk_miss_table.sv" "$work/gate/l2c_walk_miss_table.sv"; then
    echo "FAILED: the mutated text was not found"
    exit 1
  fi
fi

cat > "$work/stub.v" <<'STUB'
(* blackbox *)
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
endmodule
(* blackbox *)
module fakeram7_128x64 (input clk, input ce_in, input we_in, input [6:0] addr_in, input [63:0] wd_in, output [63:0] rd_out);
endmodule
(* blackbox *)
module fakeram7_64x28 (input clk, input ce_in, input we_in, input [5:0] addr_in, input [27:0] wd_in, output [27:0] rd_out);
endmodule
STUB

gold_list=$(for file in $files; do printf '%s ' "$work/gold/$file"; done)
gate_list=$(for file in $files; do printf '%s ' "$work/gate/$file"; done)

cat > "$work/proof.ys" <<SCRIPT
read_verilog -lib $work/stub.v
read_slang --single-unit --ignore-assertions --top l2c_walk $gold_list
rename l2c_walk gold
read_slang --single-unit --ignore-assertions --top l2c_walk $gate_list
rename l2c_walk gate
setattr -mod -unset top gold gate
proc
flatten gold gate
opt_clean
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert
SCRIPT

if yosys -q -s "$work/proof.ys" > "$work/proof.log" 2>&1; then
  if [ $mutant = 1 ]; then
    echo "FAILED: the mutant was proved equal"
    exit 1
  fi
  echo "PROVED: outputs and next register values of the walk equal those of $base"
else
  grep -m 5 'Unproven \$equiv' "$work/proof.log" || tail -n 5 "$work/proof.log"
  if [ $mutant = 1 ] && grep -q 'Unproven \$equiv' "$work/proof.log"; then
    echo "PROVED: the mutant is told apart (its proof fails, as it must)"
    exit 0
  fi
  echo "FAILED"
  exit 1
fi
