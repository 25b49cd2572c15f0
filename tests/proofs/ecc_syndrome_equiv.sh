#!/bin/sh
# ============================================================================
# ecc_syndrome_equiv.sh : SAT proof that the syndrome constant mutant is equivalent
# ============================================================================
# The check-bit test of l2c_ecc_decode with 'syndrome - 7'd1' changed to
# 'syndrome - 7'd0' is compared with the original over all inputs. Run from
# the project's root; the last line is PROVED or FAILED.

set -e
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

sed -e "s/syndrome - 7'd1/syndrome - 7'd0/" \
    -e "s/^module l2c_ecc_decode/module l2c_ecc_decode_mutant/" \
    rtl/l2c_ecc_decode.sv > "$work/l2c_ecc_decode_mutant.sv"
if cmp -s rtl/l2c_ecc_decode.sv "$work/l2c_ecc_decode_mutant.sv"; then
  echo "FAILED: the mutated text was not found"
  exit 1
fi

cat > "$work/proof.ys" <<SCRIPT
read_slang --single-unit --ignore-assertions --top l2c_ecc_decode rtl/l2c_pkg.sv rtl/l2c_ecc_decode.sv
rename l2c_ecc_decode gold
read_slang --single-unit --ignore-assertions --top l2c_ecc_decode_mutant rtl/l2c_pkg.sv $work/l2c_ecc_decode_mutant.sv
rename l2c_ecc_decode_mutant gate
proc
miter -equiv -make_outputs -ignore_gold_x gold gate miter
hierarchy -top miter
flatten
sat -verify -prove trigger 0 -show-ports miter
SCRIPT

if yosys -q -s "$work/proof.ys" > "$work/proof.log" 2>&1; then
  echo "PROVED: single_error, double_error and corrected match for every input"
else
  tail -n 30 "$work/proof.log"
  echo "FAILED"
  exit 1
fi
