#!/usr/bin/env bash
# =============================================================================
# cold_walk_spread.sh : cold walk figure of cold_rand over many seeds
# =============================================================================
set -uo pipefail

usage="usage: cold_walk_spread.sh [--seeds N] [--first SEED] [--test NAME] [--build DIR]"
root=$(cd "$(dirname "$0")/.." && pwd)
seeds=16
first=1
test_name=cold_rand
build=$root/build/cold_walk

while [ $# -gt 0 ]; do
    case $1 in
        --seeds) seeds=$2; shift 2 ;;
        --first) first=$2; shift 2 ;;
        --test)  test_name=$2; shift 2 ;;
        --build) build=$(realpath -m "$2"); shift 2 ;;
        *)       echo "$usage" >&2; exit 2 ;;
    esac
done

for tool in verilator python3 git; do
    command -v "$tool" > /dev/null || { echo "COLD WALK FAIL: $tool not found"; exit 1; }
done

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# The clock gate model comes first because it is the cell that the RTL
# instantiates and the kit has no behavioural model of it.
cd "$root"
mapfile -t design < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))')
sources=(tests/xcheck/ICGx1_ASAP7_75t_L.sv models/*.sv "${design[@]}")
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

commit=$(git rev-parse --short HEAD)
if [ -n "$(git status --porcelain -- rtl tb models design.json)" ]; then
    commit="$commit with local changes"
fi

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
mkdir -p "$build"
if ! verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        --timescale 1ns/1ps --x-initial unique --x-assign unique \
        --output-groups 2 --output-split-cfuncs 1000 \
        --top-module l2c_tb -o bench --Mdir "$build/obj" "${sources[@]}" \
        > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "COLD WALK FAIL: the bench does not translate"
    exit 1
fi

# The bench's initial blocks come out as one file of tens of megabytes, on
# which -Os takes most of an hour, so the model is built at -O0.
if ! make -C "$build/obj" -f Vl2c_tb.mk -j 2 OPT_FAST=-O0 >> "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "COLD WALK FAIL: the bench does not build"
    exit 1
fi

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
echo "commit $commit, +test=$test_name, seeds $first to $((first + seeds - 1))"
printf '%-6s  %-8s  %-8s  %s\n' seed cycles fetches bench
figures=()
missing=0

for ((seed = first; seed < first + seeds; seed++)); do
    log=$build/seed_$seed.log
    "$build/obj/bench" "+test=$test_name" "+seed=$seed" "+period_ns=$period_ns" > "$log" 2>&1
    figure=$(sed -n 's/^NOTE cold random misses: \([0-9.]*\) cycles a miss$/\1/p' "$log")
    fetches=$(sed -n 's/^FETCH cold_rand_walks fetches \([0-9]*\) .*/\1/p' "$log")
    result=$(grep -m1 -o '^BENCH [A-Z]*' "$log" || echo "no result")
    printf '%-6s  %-8s  %-8s  %s\n' "$seed" "${figure:--}" "${fetches:--}" "$result"
    if [ -z "$figure" ]; then
        missing=$((missing + 1))
    else
        figures+=("$figure")
    fi
done

if [ "$missing" -gt 0 ]; then
    echo "COLD WALK FAIL: $missing of $seeds runs printed no cold walk figure (logs in $build)"
    exit 1
fi
printf '%s\n' "${figures[@]}" | sort -n | awk 'NR == 1 { low = $1 } { high = $1 }
    END { printf "range %.1f to %.1f cycles a miss over %d runs\n", low, high, NR }'
