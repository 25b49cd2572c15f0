#!/usr/bin/env bash
# =============================================================================
# test_xcheck.sh : four-state check against its bad stand-ins
# =============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/xcheck_bad}
status=0

# -----------------------------------------------------------------------------
# RTL run
# -----------------------------------------------------------------------------
output=$("$root/scripts/xcheck.sh" --rtl --build "$build/uninit" --dut "$root/tests/cases/xcheck_bad_uninit.sv" 2>&1)
result=$?
if [ $result -eq 1 ] && printf '%s\n' "$output" | grep -q "^unknown  req_ready from"; then
    echo "ok       xcheck_bad_uninit.sv fails on an unknown req_ready"
else
    printf '%s\n' "$output" | sed 's/^/         /'
    echo "WRONG    xcheck_bad_uninit.sv: exit $result without an unknown req_ready"
    status=1
fi

# -----------------------------------------------------------------------------
# Netlist run
# -----------------------------------------------------------------------------
# The stand-in's RTL keeps req_ready known, so the failure must come from
# its netlist alone.
output=$("$root/scripts/xcheck.sh" --build "$build/netlist" --dut "$root/tests/cases/xcheck_bad_netlist.sv" 2>&1)
result=$?
if [ $result -eq 1 ] && printf '%s\n' "$output" | grep -q "^unknown  req_ready in the netlist from" \
        && printf '%s\n' "$output" | grep -q "^differs  req_ready from" \
        && ! printf '%s\n' "$output" | grep -q "^unknown  req_ready from"; then
    echo "ok       xcheck_bad_netlist.sv fails on an unknown req_ready in its netlist alone"
else
    printf '%s\n' "$output" | sed 's/^/         /'
    echo "WRONG    xcheck_bad_netlist.sv: exit $result without an unknown req_ready in the netlist alone"
    status=1
fi

exit $status
