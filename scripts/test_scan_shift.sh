#!/usr/bin/env bash
# =============================================================================
# test_scan_shift.sh : shift simulation on good and broken chains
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

# -----------------------------------------------------------------------------
# Joined chains
# -----------------------------------------------------------------------------
# Chain 0 runs on into chain 1, which puts both halves over the limit.
mkdir -p "$build/joined"
sed -f "$root/tests/cases/scan_joined_chains.sed" "$netlist" > "$build/joined/l2c_bank_joined.v"

output=$("$root/scripts/scan_shift.sh" l2c_bank --netlist "$build/joined/l2c_bank_joined.v" --build "$build/joined" 2>&1)
status=$?
if [ $status -eq 1 ] && printf '%s\n' "$output" | grep -q "chain 0 holds [0-9]* flops, over the limit of 2000"; then
    echo "ok       scan_joined_chains.sed fails on chain 0's length"
else
    printf '%s\n' "$output" | sed 's/^/         /'
    echo "WRONG    scan_joined_chains.sed: exit $status without chain 0 over the limit"
    failures=$((failures + 1))
fi

# -----------------------------------------------------------------------------
# Stitch over the limit
# -----------------------------------------------------------------------------
# Three chains leave each over the limit, so the stitch stops before it
# changes the placed database.
if [ -f "$results/3_3_place_gp.odb" ]; then
    output=$(cd "$root" && make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" \
        DESIGN_CONFIG=tests/cases/scan_three_chains.mk WORK_HOME=build FLOW_VARIANT=base NUM_CORES=1 \
        run RUN_SCRIPT="$root/tests/scan/restitch.tcl" RUN_LOG_NAME_STEM=scan_three_chains 2>&1)
    status=$?
else
    output="no placed bank database $results/3_3_place_gp.odb"
    status=0
fi
if [ $status -ne 0 ] && printf '%s\n' "$output" | grep -q "over the limit of 2000"; then
    echo "ok       scan_three_chains.mk stops the stitch"
else
    printf '%s\n' "$output" | tail -5 | sed 's/^/         /'
    echo "WRONG    scan_three_chains.mk: exit $status without the limit error"
    failures=$((failures + 1))
fi

[ $failures -eq 0 ]
