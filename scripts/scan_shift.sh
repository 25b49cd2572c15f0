#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh : shift simulation through every scan chain of a level
# =============================================================================
set -uo pipefail

usage="usage: scan_shift.sh LEVEL [--netlist FILE] [--stage NAME] [--variant NAME] [--build DIR]"
root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
[ -n "$level" ] || { echo "$usage" >&2; exit 2; }
shift
own_netlist=""
stage=6_final
variant=base
build=""

while [ $# -gt 0 ]; do
    case $1 in
        --netlist) own_netlist=$(realpath "$2"); shift 2 ;;
        --stage)   stage=$2; shift 2 ;;
        --variant) variant=$2; shift 2 ;;
        --build)   build=$(realpath -m "$2"); shift 2 ;;
        *)         echo "$usage" >&2; exit 2 ;;
    esac
done

case $level in
    l2c)               levels=(l2c l2c_bank l2c_walk) ;;
    l2c_bank|l2c_walk) levels=("$level") ;;
    *)                 echo "scan_shift.sh: no level $level" >&2; exit 2 ;;
esac
build=${build:-$root/build/scan/$level.$variant}
mkdir -p "$build"
cd "$root"

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# The top holds each partition as a black box, so the partitions come from
# their own netlists of the same stage.
netlists=()
for one in "${levels[@]}"; do
    results=build/results/asap7/$one/$variant
    if [ "$one" = "$level" ] && [ -n "$own_netlist" ]; then
        netlists+=("$own_netlist")
    elif [ -f "$results/$stage.v" ]; then
        netlists+=("$root/$results/$stage.v")
    elif [ -f "$results/$stage.odb" ]; then
        echo "writing the netlist of $results/$stage.odb"
        if ! DATABASE=$results/$stage.odb NETLIST=$build/$one.v \
            openroad -exit -no_init tests/scan/write_netlist.tcl > "$build/$one.write.log" 2>&1; then
            cat "$build/$one.write.log"
            echo "SCAN SHIFT FAIL $level: no netlist from $results/$stage.odb"
            exit 1
        fi
        netlists+=("$build/$one.v")
    else
        echo "SCAN SHIFT FAIL $level: neither $results/$stage.v nor $results/$stage.odb exists"
        exit 1
    fi
done

# -----------------------------------------------------------------------------
# Trace and bench
# -----------------------------------------------------------------------------
rm -f "$build/shift.out"
sources=()
for netlist in "${netlists[@]}"; do
    sources+=(--netlist "$netlist")
done
if ! python3 tests/scan/scan_chains.py prepare --top "$level" "${sources[@]}" \
    --kit "$FLOW_HOME/platforms/asap7/verilog/stdcell" --models models --out "$build"; then
    echo "SCAN SHIFT FAIL $level: the netlist could not be traced"
    exit 1
fi

# -----------------------------------------------------------------------------
# Compile and run
# -----------------------------------------------------------------------------
if ! iverilog -g2012 -s scan_shift_tb -o "$build/shift.vvp" -c "$build/sources.f" > "$build/compile.log" 2>&1; then
    grep -v "^.*: sorry: ifnone" "$build/compile.log" | head -20
    python3 tests/scan/scan_chains.py check --out "$build"
    echo "SCAN SHIFT FAIL $level: the bench does not compile"
    exit 1
fi
(cd "$build" && vvp -n shift.vvp > run.log 2>&1)

python3 tests/scan/scan_chains.py check --out "$build"
