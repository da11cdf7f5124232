#!/usr/bin/env bash
# Each check must fail on its broken input, and for the expected reason
set -u
cd "$(dirname "$0")/../.."

log=build/checks/broken_inputs
mkdir -p $log
status=0

expect_failure() {
    local name=$1 reason=$2
    shift 2
    "$@" >$log/$name.log 2>&1
    local code=$?
    if ((code != 1)); then
        echo "broken_inputs: $name exited with $code, expected 1 (log $log/$name.log)"
        status=1
    elif ! grep -q -- "$reason" $log/$name.log; then
        echo "broken_inputs: $name failed, but without '$reason' (log $log/$name.log)"
        status=1
    else
        echo "broken_inputs: $name fails as it should: $(grep -m1 -- "$reason" $log/$name.log)"
    fi
}

expect_failure reset_x "RESULT FAIL llr_part" scripts/checks/reset_x.sh --broken llr_part
expect_failure scan_cut "is not connected" scripts/checks/scan_shift.sh --broken cut build/llr_part/place.odb llr_part
expect_failure scan_swap "on no chain" scripts/checks/scan_shift.sh --broken swap build/llr_part/place.odb llr_part
expect_failure scan_enable "the pattern does not return" scripts/checks/scan_shift.sh --broken enable build/llr_part/place.odb llr_part
expect_failure merge_latency "FAIL (5 cycles, limit 4)" scripts/checks/merge_latency.sh --limit 4

if ((status)); then
    echo "broken_inputs: FAIL"
else
    echo "broken_inputs: PASS"
fi
exit $status
