#!/usr/bin/env bash
# Slew at every partition input pin of the routed top against the boundary slew, at SS in both modes
# usage: scripts/checks/boundary_slew.sh [--top-netlist V] [--top-spef SPEF] [--part-lib LIB] [--scale FACTOR] [--work DIR]
set -u
cd "$(dirname "$0")/../.."

top_netlist=build/peniche_llr/views/peniche_llr.v
top_spef=build/peniche_llr/views/peniche_llr.spef
part_lib=build/llr_part/views/llr_part_SS.lib
scale=""
work=build/checks/own/boundary_slew
while (($#)); do
    case $1 in
        --top-netlist) top_netlist=$2; shift 2 ;;
        --top-spef) top_spef=$2; shift 2 ;;
        --part-lib) part_lib=$2; shift 2 ;;
        --scale) scale=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        -h|--help) sed -n '3p' "$0"; exit 0 ;;
        *) echo "boundary_slew: unknown argument $1"; exit 2 ;;
    esac
done

fail() {
    echo "boundary_slew: $*"
    echo "boundary_slew: FAIL"
    exit 1
}

command -v sta >/dev/null || fail "sta not found"
for file in $top_netlist $top_spef $part_lib constraints/boundary.sdc; do
    [[ -f $file ]] || fail "$file not found"
done
rm -rf $work
mkdir -p $work

# With --scale the limits are multiplied, for the broken-input test.
for mode in func shift; do
    MODEL_CORNER=SS MODEL_MODE=$mode MODEL_REPORTS=$work/$mode MODEL_LIB=$part_lib \
        MODEL_NETLIST=$top_netlist MODEL_SPEF=$top_spef ${scale:+MODEL_SCALE=$scale} \
        timeout 1800 sta -no_init -no_splash -threads 1 -exit scripts/checks/top_models.tcl >$work/$mode.log 2>&1 &
done
wait

status=0
for mode in func shift; do
    log=$work/$mode.log
    value() { sed -n "s/^figure $1 //p" $log; }
    read checked <<<"$(value slew_checked)"
    read worst_pin worst_slew worst_limit <<<"$(value slew_worst)"
    read over over_pins <<<"$(value slew_over)"
    if [[ -z $checked || -z $over || -z $worst_pin ]]; then
        grep -m3 "^top_models:\|^Error" $log | sed 's/^/    /'
        echo "boundary_slew: $mode: no slew figures in $log"
        status=1
        continue
    fi
    verdict=PASS
    ((over)) && verdict=FAIL
    echo "boundary_slew: SS $mode: $checked partition input pins, $over over their limit${over_pins:+ ($over_pins)}, worst $worst_pin $worst_slew ps against $worst_limit ps: $verdict"
    [[ $verdict == PASS ]] || status=1
done

if ((status)); then
    echo "boundary_slew: FAIL"
else
    echo "boundary_slew: PASS"
fi
exit $status
