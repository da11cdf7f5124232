#!/usr/bin/env bash
# Reset X, scan shift and merge latency checks
# usage: scripts/checks/run_all.sh [NETLIST|DATABASE TOP [BLOCK_NETLIST...]] (scan shift target, placed llr_part by default)
set -u
cd "$(dirname "$0")/../.."

scan=("$@")
((${#scan[@]})) || scan=(build/llr_part/place.odb llr_part)

summary=()
status=0
run() {
    local name=$1
    shift
    echo "== $name"
    if "$@"; then
        summary+=("$name PASS")
    else
        summary+=("$name FAIL")
        status=1
    fi
}

run reset_x scripts/checks/reset_x.sh
run scan_shift scripts/checks/scan_shift.sh "${scan[@]}"
run merge_latency scripts/checks/merge_latency.sh

echo "== summary"
printf '%s\n' "${summary[@]}"
if ((status)); then
    echo "checks: FAIL"
else
    echo "checks: PASS"
fi
exit $status
