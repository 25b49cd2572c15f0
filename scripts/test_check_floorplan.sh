#!/usr/bin/env bash
# =============================================================================
# test_check_floorplan.sh : floorplan check against its own cases
# =============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases
kit=${FLOW_HOME:?FLOW_HOME must point at the flow installation}/platforms/asap7/lef

top_lefs="--lef $kit/asap7_tech_1x_201209.lef --lef $kit/asap7sc7p5t_28_R_1x_220121a.lef --lef $kit/fakeram_256x64.lef"
bank_lefs="$top_lefs --lef $kit/fakeram_256x128.lef"
base_top="$top_lefs --lef $cases/floorplan_partitions.lef --level l2c --settings $cases/floorplan_top.mk"
reduced_top="$top_lefs --lef $cases/floorplan_partitions_reduced.lef --level l2c --variant reduced --settings $cases/floorplan_top.mk --base-def $cases/floorplan_good_top.def"
bank="$bank_lefs --level l2c_bank --settings $cases/floorplan_bank.mk"

# -----------------------------------------------------------------------------
# Cases: DEF, options, checks that must fail (none for a good case)
# -----------------------------------------------------------------------------
failures=0

run_case() {
    local def=$1 options=$2 expected=$3
    local output status failed
    output=$(python3 "$root/scripts/check_floorplan.py" --def "$cases/$def" $options 2>&1)
    status=$?
    failed=$(printf '%s\n' "$output" | awk '$1 == "FAIL" { print $2 }' | sort | xargs)
    if [ -z "$expected" ] && [ $status -eq 0 ] && [ -z "$failed" ]; then
        echo "ok       $def passes"
    elif [ -n "$expected" ] && [ $status -eq 1 ] && [ "$failed" = "$expected" ]; then
        echo "ok       $def fails $expected"
    else
        echo "WRONG    $def: exit $status, failed '${failed}', expected '${expected}'"
        printf '%s\n' "$output" | sed 's/^/         /'
        failures=$((failures + 1))
    fi
}

run_case floorplan_good_top.def            "$base_top"    ""
run_case floorplan_good_bank.def           "$bank"        ""
run_case floorplan_good_bank.def           "$bank --variant reduced" ""
run_case floorplan_good_top_reduced.def    "$reduced_top" ""

run_case floorplan_bad_pin_side.def        "$base_top"    "pins"
run_case floorplan_bad_pin_band.def        "$base_top"    "pins"
run_case floorplan_bad_channel.def         "$base_top"    "channels"
run_case floorplan_bad_walk_channel.def    "$base_top"    "channels"
run_case floorplan_bad_orientation.def     "$base_top"    "macros"
run_case floorplan_bad_utilization.def     "$bank"        "utilization"
run_case floorplan_bad_top_utilization.def "$base_top"    "macros utilization"
run_case floorplan_bad_macro_pins.def      "$bank"        "macros"
run_case floorplan_bad_keepout.def         "$bank"        "macros"
run_case floorplan_bad_scan.def            "$bank"        "scan"
run_case floorplan_bad_reduced_pins.def    "$reduced_top" "revision"
run_case floorplan_good_bank.def           "${bank/floorplan_bank.mk/floorplan_bad_layers.mk}" "layers"

# Unreadable inputs and missing sections
run_case floorplan_missing.def             "$bank"        "read"
run_case floorplan_good_top.def            "$base_top --require-scan" "scan"
run_case floorplan_good_top_reduced.def    "${reduced_top%--base-def*}" "die revision"

if [ $failures -ne 0 ]; then
    echo "$failures cases did not behave as expected"
    exit 1
fi
echo "all cases behaved as expected"
