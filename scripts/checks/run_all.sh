#!/usr/bin/env bash
# Reset X, scan shift, merge latency, flat timing, boundary slew and target checks
# usage: scripts/checks/run_all.sh [--final] [--part-db DB] [--top-db DB] [--part-netlist V] [--part-spef SPEF] [--top-netlist V] [--top-spef SPEF] [NETLIST|DATABASE TOP [BLOCK_NETLIST...]] (one scan shift target; both final netlists by default)
set -u
cd "$(dirname "$0")/../.."

flat=()
targets=()
while (($#)); do
    case $1 in
        --final) targets+=(--final); shift ;;
        --part-db) targets+=(--part "$2"); shift 2 ;;
        --top-db) targets+=(--top "$2"); shift 2 ;;
        --part-netlist|--part-spef|--top-netlist|--top-spef) flat+=("$1" "$2"); shift 2 ;;
        -h|--help) sed -n '3p' "$0"; exit 0 ;;
        *) break ;;
    esac
done
scan=("$@")
part_netlist=build/llr_part/views/llr_part.v
top_netlist=build/peniche_llr/views/peniche_llr.v
top_spef=build/peniche_llr/views/peniche_llr.spef
for ((i = 0; i < ${#flat[@]}; i += 2)); do
    case ${flat[i]} in
        --part-netlist) part_netlist=${flat[i + 1]} ;;
        --top-netlist) top_netlist=${flat[i + 1]} ;;
        --top-spef) top_spef=${flat[i + 1]} ;;
    esac
done

# Each check's verdict is judged against the project's rows in signoff/pending
# (scripts/checks/pending.py): PASS, OPEN where every failing item is listed,
# FAIL otherwise, and FAIL where a listed row has nothing failing under it.
# The exit code is 0 only when no check has FAIL, as signoff's own is for OPEN.
revision=base
for arg in "${targets[@]}"; do [[ $arg == --final ]] && revision=final; done
logs=build/checks/own/logs
mkdir -p $logs
summary=()
status=0
run() {
    local name=$1
    shift
    echo "== $name"
    "$@" 2>&1 | tee $logs/$name.log
    local code=${PIPESTATUS[0]}
    local verdict
    verdict=$(python3 scripts/checks/pending.py $name $revision $code $logs/$name.log) || status=1
    [[ -n $verdict ]] || { verdict="$name FAIL (scripts/checks/pending.py gave no verdict)"; status=1; }
    summary+=("$verdict")
}

run reset_x scripts/checks/reset_x.sh
if ((${#scan[@]})); then
    run scan_shift scripts/checks/scan_shift.sh "${scan[@]}"
else
    run scan_shift_llr_part scripts/checks/scan_shift.sh $part_netlist llr_part
    run scan_shift_peniche_llr scripts/checks/scan_shift.sh $top_netlist peniche_llr $part_netlist
fi
run merge_latency scripts/checks/merge_latency.sh
run flat_timing scripts/checks/flat_timing.sh "${flat[@]}"
run boundary_slew scripts/checks/boundary_slew.sh --top-netlist $top_netlist --top-spef $top_spef \
    --part-lib $(dirname $part_netlist)/llr_part_SS.lib
run targets scripts/checks/targets.sh "${targets[@]}"

echo "== summary"
printf '%s\n' "${summary[@]}"
if ((status)); then
    echo "checks: FAIL"
elif printf '%s\n' "${summary[@]}" | grep -q " OPEN "; then
    echo "checks: OPEN (every failing item is listed in signoff/pending)"
else
    echo "checks: PASS"
fi
exit $status
