#!/usr/bin/env bash
# =============================================================================
# xcheck.sh : four-state Icarus run of l2c, RTL and netlist
# =============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/xcheck
stand_in=""
netlist=1

while [ $# -gt 0 ]; do
    case $1 in
        --build) build=$2; shift 2 ;;
        --dut)   stand_in=$2; shift 2 ;;
        --rtl)   netlist=0; shift ;;
        *)       echo "usage: xcheck.sh [--build DIR] [--dut FILE] [--rtl]" >&2; exit 2 ;;
    esac
done

for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || { echo "XCHECK FAIL: $tool is not on the PATH"; exit 1; }
done
if [ $netlist = 1 ]; then
    command -v yosys > /dev/null || { echo "XCHECK FAIL: yosys is not on the PATH"; exit 1; }
fi

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# The clock gate model comes first because it sets the time scale that the
# RTL files, which have none, then take.
cd "$root"
models=(tests/xcheck/ICGx1_ASAP7_75t_L.sv models/*.sv)
design=()
defines=()
if [ -z "$stand_in" ]; then
    top=l2c
    for file in rtl/*.sv; do
        [ "$file" = rtl/l2c_pkg.sv ] || design+=("$file")
    done
else
    top=$(basename "$stand_in" .sv)
    design+=("$stand_in")
    defines+=("-DXCHECK_DUT=$top")
fi

mkdir -p "$build"
rm -f "$build"/*.log "$build"/*.vvp "$build"/netlist.v
started=$SECONDS

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
# Generic cells, with the macros and the clock gate kept as black boxes so
# that the run uses the same models as the RTL. Enables and synchronous
# resets become logic in front of plain flops, and the flops become the
# models of tests/xcheck/xcheck_cells.v, which start unknown and take an
# unknown clock edge pessimistically. Icarus takes over ten minutes to build
# the flops as processes of one flat module, and seconds as instances.
netlist_sources=()
if [ $netlist = 1 ]; then
    cat > "$build/netlist.ys" <<SCRIPT
read_verilog -sv -lib ${models[*]} tests/xcheck/xcheck_cells.v
read_slang --ignore-assertions --top $top rtl/l2c_pkg.sv ${design[*]}
hierarchy -check -top $top
synth -flatten -top $top
dfflegalize -cell \$_DFF_P_ x -cell \$_DFF_PN0_ x -cell \$_DFF_PN1_ x
techmap -map tests/xcheck/xcheck_map.v
opt_clean -purge
rename -wire -suffix _reg t:xcheck_dff*
rename $top xcheck_netlist
stat
write_verilog -noattr $build/netlist.v
SCRIPT
    if ! YOSYS_MAX_THREADS=2 timeout 1800 yosys -q -l "$build/synth.log" -s "$build/netlist.ys" > /dev/null 2>&1; then
        tail -n 20 "$build/synth.log"
        echo "XCHECK FAIL: synthesis of $top failed"
        exit 1
    fi
    flops=$(grep -E '^ +[0-9]+ +xcheck_dff' "$build/synth.log" | awk '{ sum += $1 } END { print sum + 0 }')
    cells=$(grep -E '^ +[0-9]+ +cells$' "$build/synth.log" | tail -n 1 | awk '{ print $1 }')
    echo "xcheck   netlist of $top: ${cells:-?} cells, $flops flops, synthesized in $((SECONDS - started)) s"
    netlist_sources=(tests/xcheck/xcheck_cells.v "$build/netlist.v")
    defines+=(-DXCHECK_NETLIST)
fi

# -----------------------------------------------------------------------------
# Compile and run
# -----------------------------------------------------------------------------
stage=$SECONDS
if ! iverilog -g2012 -s l2c_xcheck_tb "${defines[@]}" -o "$build/xcheck.vvp" "${models[@]}" \
        rtl/l2c_pkg.sv "${design[@]}" "${netlist_sources[@]}" tests/xcheck/l2c_xcheck_tb.sv \
        > "$build/compile.log" 2>&1; then
    grep -v 'sorry: constant selects' "$build/compile.log" | tail -n 20
    echo "XCHECK FAIL: the sources do not compile"
    exit 1
fi

timeout 1800 vvp -n "$build/xcheck.vvp" +census="$build/unknown_flops.txt" > "$build/run.log" 2>&1
status=$?
grep -v '^$' "$build/run.log"
echo "xcheck   compiled and run in $((SECONDS - stage)) s, $((SECONDS - started)) s in all"
if [ $status = 0 ] && grep -q "^XCHECK PASS" "$build/run.log"; then
    exit 0
fi
if [ $status = 124 ]; then
    echo "XCHECK FAIL: the simulation timed out after 1800 s"
elif ! grep -q "^XCHECK FAIL" "$build/run.log"; then
    echo "XCHECK FAIL: the run ended without a result (vvp exit $status)"
fi
exit 1
