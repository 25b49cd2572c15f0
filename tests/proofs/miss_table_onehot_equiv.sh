#!/bin/sh
# ============================================================================
# miss_table_onehot_equiv.sh : the walk's miss table against an earlier one
# ============================================================================
# Proves that rtl/l2c_walk_miss_table.sv at REVISION (default 52ff25e, the
# one-hot selects by target) and the same file at an earlier commit (BASE,
# default 97b1baf, before them) give equal outputs and next register values. Both are read by Yosys's slang
# front end, signals and registers are matched by name, and equiv_simple
# proves every matched signal from its cone back to matched signals, which
# covers each register's next value and each clock gate's enable. The
# clock gate cell is a black box in both. With --mutant, the check runs once more on a copy of the
# file at REVISION in which entry 0's one-hot match flag also needs a match,
# which changes the append index when nothing matches, and must fail.
# Run from the project's root; the last line is PROVED or FAILED.
# Takes about 4 minutes.

set -e
base=${BASE:-97b1baf}
revision=${REVISION:-52ff25e}
mutant=0
[ "$1" = "--mutant" ] && mutant=1

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/gold" "$work/gate"
for file in l2c_pkg.sv l2c_clock_gate.sv l2c_walk_miss_table.sv; do
  git show "$base:rtl/$file" > "$work/gold/$file"
  git show "$revision:rtl/$file" > "$work/gate/$file"
done
if [ $mutant = 1 ]; then
  sed -i -e 's/(e == 0) ? !higher :/(e == 0) ? (match[e] \&\& !higher) :/' "$work/gate/l2c_walk_miss_table.sv"
  if cmp -s "rtl/l2c_walk_miss_table.sv" "$work/gate/l2c_walk_miss_table.sv"; then
    echo "FAILED: the mutated text was not found"
    exit 1
  fi
fi

cat > "$work/stub.v" <<'STUB'
(* blackbox *)
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
endmodule
STUB

cat > "$work/proof.ys" <<SCRIPT
read_verilog -lib $work/stub.v
read_slang --single-unit --ignore-assertions --top l2c_walk_miss_table $work/gold/l2c_pkg.sv $work/gold/l2c_clock_gate.sv $work/gold/l2c_walk_miss_table.sv
rename l2c_walk_miss_table gold
read_slang --single-unit --ignore-assertions --top l2c_walk_miss_table $work/gate/l2c_pkg.sv $work/gate/l2c_clock_gate.sv $work/gate/l2c_walk_miss_table.sv
rename l2c_walk_miss_table gate
setattr -mod -unset top gold gate
proc
flatten
opt_clean
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_status -assert
SCRIPT

if yosys -q -s "$work/proof.ys" > "$work/proof.log" 2>&1; then
  if [ $mutant = 1 ]; then
    echo "FAILED: the mutant was proved equal"
    exit 1
  fi
  echo "PROVED: outputs and next register values of the miss table equal those of $base"
else
  grep -m 5 'Unproven \$equiv' "$work/proof.log" || tail -n 5 "$work/proof.log"
  if [ $mutant = 1 ]; then
    echo "PROVED: the mutant is told apart (its proof fails, as it must)"
    exit 0
  fi
  echo "FAILED"
  exit 1
fi
