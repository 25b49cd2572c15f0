#!/usr/bin/env bash
# =============================================================================
# test_check_partition_ports.sh : partition port check against its own cases
# =============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases

# -----------------------------------------------------------------------------
# Cases: top, partition, text that the failure must print (none for a pass)
# -----------------------------------------------------------------------------
failures=0

run_case() {
    local top=$1 partition=$2 expected=$3
    local output status
    output=$(python3 "$root/scripts/check_partition_ports.py" --top "$cases/$top" --top-module top \
        --partition "part=$cases/$partition" --clock clk 2>&1)
    status=$?
    if [ -z "$expected" ] && [ $status -eq 0 ]; then
        echo "ok       $top with $partition passes"
    elif [ -n "$expected" ] && [ $status -ne 0 ] && printf '%s\n' "$output" | grep -qF -- "$expected"; then
        echo "ok       $top with $partition fails: $expected"
    else
        echo "WRONG    $top with $partition: exit $status, expected '${expected:-a pass}'"
        printf '%s\n' "$output" | sed 's/^/         /'
        failures=$((failures + 1))
    fi
}

run_case partition_ports_top.v     partition_ports_good.v        ""
run_case partition_ports_top.v     partition_ports_bad_output.v  "data_out[1] reaches u_part/data_out[1], which part does not buffer at its pin"
run_case partition_ports_top.v     partition_ports_bad_fanout.v  "data_in[0] reaches u_part/data_in[0], which part does not buffer at its pin"
run_case partition_ports_top_bad.v partition_ports_good.v        "flag meets inverter1/Y (INVx1_ASAP7_75t_L) with no buffer"
run_case partition_ports_top.v     partition_ports_missing.v     "cannot read"

if [ $failures -ne 0 ]; then
    echo "test_check_partition_ports: $failures cases wrong"
    exit 1
fi
echo "test_check_partition_ports: every case as expected"
