#!/usr/bin/env bash
# Merge latency of llr_part in Icarus, from the first plane read at the macro pins to the first llr_valid
# usage: scripts/checks/merge_latency.sh [--limit CYCLES] [--reads N]
set -u
cd "$(dirname "$0")/../.."

work=build/checks/merge_latency
limit=6
reads=3
while (($#)); do
    case $1 in
        --limit) limit=$2; shift 2 ;;
        --reads) reads=$2; shift 2 ;;
        -h|--help) sed -n '3p' "$0"; exit 0 ;;
        *) echo "merge_latency: unknown argument $1"; exit 2 ;;
    esac
done

fail() {
    echo "merge_latency: $*"
    echo "merge_latency: FAIL"
    exit 1
}

[[ $limit =~ ^[0-9]+$ ]] || fail "limit $limit is not a cycle count"
[[ $reads =~ ^[1-7]$ ]] || fail "read count $reads is not 1 to 7"
for tool in iverilog vvp python3 timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done
mkdir -p $work

python3 scripts/checks/asap7_models.py $work/cells.v L || fail "no cell models"
files=$(python3 flow/scripts/design_files.py designs/llr_part.json) || fail "no file list for llr_part"

log=$work/compile.log
if ! TMPDIR=/tmp iverilog -g2012 -o $work/merge_latency.vvp -s merge_latency_tb \
        $work/cells.v $files rtl/mem/sim/*.sv tests/checks/merge_latency_tb.sv >$log 2>&1; then
    grep -v "constant selects in always_" $log | head -20
    fail "llr_part does not compile in Icarus (log $log)"
fi

log=$work/merge_latency.log
timeout 60 vvp -n $work/merge_latency.vvp +reads=$reads >$log 2>&1
code=$?
grep -E "^(merge_latency|ERROR|RESULT)" $log
((code == 124)) && fail "simulation timed out"
((code == 0)) || fail "simulation ended with code $code"
grep -q "^ERROR" $log && fail "the RTL reported an error"
grep -q "^RESULT DONE" $log || fail "no complete merge was measured"

cycles=$(sed -n 's/^merge_latency_cycles \([0-9]\+\)$/\1/p' $log)
[[ -n $cycles ]] || fail "no merge_latency_cycles line in $log"
if ((cycles > limit)); then
    echo "merge_latency: FAIL ($cycles cycles, limit $limit)"
    exit 1
fi
echo "merge_latency: PASS ($cycles cycles, limit $limit)"
