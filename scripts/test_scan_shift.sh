#!/usr/bin/env bash
# =============================================================================
# test_scan_shift.sh : shift simulation on a broken and a good chain
# =============================================================================
set -u

usage="usage: test_scan_shift.sh [--stage NAME] [--build DIR]"
root=$(cd "$(dirname "$0")/.." && pwd)
stage=6_final
build=$root/build/scan_test

while [ $# -gt 0 ]; do
    case $1 in
        --stage) stage=$2; shift 2 ;;
        --build) build=$(realpath -m "$2"); shift 2 ;;
        *)       echo "$usage" >&2; exit 2 ;;
    esac
done
results=$root/build/results/asap7/l2c_bank/base
failures=0

# -----------------------------------------------------------------------------
# Good netlist
# -----------------------------------------------------------------------------
output=$("$root/scripts/scan_shift.sh" l2c_bank --stage "$stage" --build "$build/good" 2>&1)
status=$?
if [ $status -eq 0 ] && printf '%s\n' "$output" | grep -q "^SCAN SHIFT PASS l2c_bank"; then
    echo "ok       l2c_bank $stage passes"
else
    printf '%s\n' "$output" | sed 's/^/         /'
    echo "WRONG    l2c_bank $stage: exit $status without a pass"
    failures=$((failures + 1))
fi

# -----------------------------------------------------------------------------
# Broken netlist
# -----------------------------------------------------------------------------
# The good run wrote the netlist itself when the stage had only a database.
netlist=$results/$stage.v
[ -f "$netlist" ] || netlist=$build/good/l2c_bank.v
mkdir -p "$build/broken"
sed -f "$root/tests/cases/scan_broken_swap.sed" "$netlist" > "$build/broken/l2c_bank_swapped.v"

output=$("$root/scripts/scan_shift.sh" l2c_bank --netlist "$build/broken/l2c_bank_swapped.v" --build "$build/broken" 2>&1)
status=$?
if [ $status -eq 1 ] && printf '%s\n' "$output" | grep -q "chain 0 shift: mismatch" \
        && printf '%s\n' "$output" | grep -q "chain 0 leaves on scan_out\[1\]"; then
    echo "ok       scan_broken_swap.sed fails on chains 0 and 1"
else
    printf '%s\n' "$output" | sed 's/^/         /'
    echo "WRONG    scan_broken_swap.sed: exit $status without the chain 0 faults"
    failures=$((failures + 1))
fi

[ $failures -eq 0 ]
