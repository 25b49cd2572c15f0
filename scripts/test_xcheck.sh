#!/usr/bin/env bash
# =============================================================================
# test_xcheck.sh : four-state check against its bad stand-in
# =============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/xcheck_bad}

output=$("$root/scripts/xcheck.sh" --build "$build" --dut "$root/tests/cases/xcheck_bad_uninit.sv" 2>&1)
status=$?

if [ $status -eq 1 ] && printf '%s\n' "$output" | grep -q "^unknown  req_ready"; then
    echo "ok       xcheck_bad_uninit.sv fails on an unknown req_ready"
    exit 0
fi
printf '%s\n' "$output" | sed 's/^/         /'
echo "WRONG    xcheck_bad_uninit.sv: exit $status without an unknown req_ready"
exit 1
