#!/usr/bin/env bash
# =============================================================================
# xcheck.sh : four-state Icarus run of l2c after reset
# =============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/xcheck
stand_in=""

while [ $# -gt 0 ]; do
    case $1 in
        --build) build=$2; shift 2 ;;
        --dut)   stand_in=$2; shift 2 ;;
        *)       echo "usage: xcheck.sh [--build DIR] [--dut FILE]" >&2; exit 2 ;;
    esac
done

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# The clock gate model comes first because it sets the time scale that the
# RTL files, which have none, then take.
cd "$root"
sources=(tests/xcheck/ICGx1_ASAP7_75t_L.sv rtl/l2c_pkg.sv)
defines=()
if [ -z "$stand_in" ]; then
    for file in rtl/*.sv models/*.sv; do
        [ "$file" = rtl/l2c_pkg.sv ] || sources+=("$file")
    done
else
    sources+=("$stand_in")
    defines+=("-DXCHECK_DUT=$(basename "$stand_in" .sv)")
fi
sources+=(tests/xcheck/l2c_xcheck_tb.sv)

# -----------------------------------------------------------------------------
# Compile and run
# -----------------------------------------------------------------------------
mkdir -p "$build"
if ! iverilog -g2012 -s l2c_xcheck_tb "${defines[@]}" -o "$build/xcheck.vvp" "${sources[@]}" > "$build/compile.log" 2>&1; then
    cat "$build/compile.log"
    echo "XCHECK FAIL: the sources do not compile"
    exit 1
fi

vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1
cat "$build/run.log"
if grep -q "^XCHECK PASS" "$build/run.log"; then
    exit 0
fi
grep -q "^XCHECK FAIL" "$build/run.log" || echo "XCHECK FAIL: the run ended without a result"
exit 1
