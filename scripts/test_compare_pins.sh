#!/usr/bin/env bash
# =============================================================================
# test_compare_pins.sh : pin comparison against its own cases
# =============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases
base=$cases/floorplan_good_top.def

# -----------------------------------------------------------------------------
# Cases: revision DEF, text that the failure must print (none for a good case)
# -----------------------------------------------------------------------------
failures=0

run_case() {
    local def=$1 expected=$2
    local output status
    output=$(python3 "$root/scripts/compare_pins.py" --base "$base" --revision "$cases/$def" --strip-fraction 0.05 2>&1)
    status=$?
    if [ -z "$expected" ] && [ $status -eq 0 ]; then
        echo "ok       $def passes"
    elif [ -n "$expected" ] && [ $status -eq 1 ] && printf '%s\n' "$output" | grep -qF -- "$expected"; then
        echo "ok       $def fails: $expected"
    else
        echo "WRONG    $def: exit $status, expected '${expected:-a pass}'"
        printf '%s\n' "$output" | sed 's/^/         /'
        failures=$((failures + 1))
    fi
}

run_case floorplan_good_top_reduced.def  ""
run_case floorplan_bad_reduced_pins.def  "north pins change order"
run_case pins_bad_layer.def              "req_ready changed layer (M6 to M4)"
run_case pins_bad_south_moved.def        "axi_rdata[0] on the south edge is +0.048"
run_case pins_bad_north_place.def        "reg_ack on the north edge is +0.048"
run_case pins_bad_missing.def            "scan_out[0] is missing in the revision"
run_case pins_bad_strip.def              "strip 2.464 um, wanted 12.318 um"
run_case pins_no_such_file.def           "cannot read"

if [ $failures -ne 0 ]; then
    echo "$failures cases did not behave as expected"
    exit 1
fi
echo "all cases behaved as expected"
