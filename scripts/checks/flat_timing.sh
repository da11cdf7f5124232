#!/usr/bin/env bash
# Flat timing across both levels in OpenSTA, one session per corner and mode
# usage: scripts/checks/flat_timing.sh [--top-netlist V] [--top-spef SPEF] [--part-netlist V] [--part-spef SPEF] [--corners "SS FF"] [--modes "func shift"] [--alone] [--work DIR]
set -u
cd "$(dirname "$0")/../.."

top_netlist=build/peniche_llr/views/peniche_llr.v
top_spef=build/peniche_llr/views/peniche_llr.spef
part_netlist=build/llr_part/views/llr_part.v
part_spef=build/llr_part/views/llr_part.spef
corners="SS FF"
modes="func shift"
alone=0
work=build/checks/own/flat_timing
while (($#)); do
    case $1 in
        --top-netlist) top_netlist=$2; shift 2 ;;
        --top-spef) top_spef=$2; shift 2 ;;
        --part-netlist) part_netlist=$2; shift 2 ;;
        --part-spef) part_spef=$2; shift 2 ;;
        --corners) corners=$2; shift 2 ;;
        --modes) modes=$2; shift 2 ;;
        --alone) alone=1; shift ;;
        --work) work=$2; shift 2 ;;
        -h|--help) sed -n '3p' "$0"; exit 0 ;;
        *) echo "flat_timing: unknown argument $1"; exit 2 ;;
    esac
done

fail() {
    echo "flat_timing: $*"
    echo "flat_timing: FAIL"
    exit 1
}

for tool in sta timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done

# design and parasitics
# With --alone the partition is timed by itself against its own SDC.
if ((alone)); then
    design=llr_part
    netlists=($part_netlist)
    spefs=(. $part_spef)
else
    design=peniche_llr
    netlists=($top_netlist $part_netlist)
    spefs=(. $top_spef)
fi
for file in "${netlists[@]}" "${spefs[@]:1:1}" $part_spef; do
    [[ -f $file ]] || fail "$file not found"
done
if ((!alone)); then
    instances=$(sed -n 's/^ *llr_part *\\\?\([^ ]*\) *(.*/\1/p' $top_netlist)
    [[ -n $instances ]] || fail "no llr_part instance in $top_netlist"
    for instance in $instances; do spefs+=($instance $part_spef); done
fi
rm -rf $work
mkdir -p $work

# The top on the partitions' models first, as its own sign-off times it: its
# worst paths into and out of the partitions are timed flat again at SS in
# func, for the comparison of the two.
boundary=""
if ((!alone)) && [[ " $corners " == *" SS "* && " $modes " == *" func "* ]]; then
    part_lib=$(dirname $part_netlist)/llr_part_SS.lib
    [[ -f $part_lib ]] || fail "$part_lib not found"
    MODEL_CORNER=SS MODEL_MODE=func MODEL_REPORTS=$work/models MODEL_LIB=$part_lib MODEL_NETLIST=$top_netlist \
        MODEL_SPEF=$top_spef timeout 1800 sta -no_init -no_splash -threads 1 -exit scripts/checks/top_models.tcl \
        >$work/models.log 2>&1 || fail "the session on the partitions' models ended with code $? (log $work/models.log)"
    boundary=$work/models/boundary_paths.txt
    [[ -s $boundary ]] || fail "no boundary paths in $boundary"
fi

# sessions, at most four at a time on one thread each
run_session() {
    local corner=$1 mode=$2
    local reports=$work/${corner}_$mode
    local paths=""
    [[ $corner == SS && $mode == func ]] && paths=$boundary
    FLAT_DESIGN=$design FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_SDC=constraints/$design.$mode.sdc \
        FLAT_NETLISTS="${netlists[*]}" FLAT_SPEFS="${spefs[*]}" FLAT_REPORTS=$reports FLAT_BOUNDARY=$paths \
        timeout 3600 sta -no_init -no_splash -threads 1 -exit scripts/checks/flat_timing.tcl \
        >$work/${corner}_$mode.log 2>&1
    echo $? >$work/${corner}_$mode.code
}
sessions=()
for corner in $corners; do
    for mode in $modes; do
        [[ -f constraints/$design.$mode.sdc ]] || fail "constraints/$design.$mode.sdc not found"
        sessions+=("$corner $mode")
    done
done
((${#sessions[@]})) || fail "no corner or mode given"
for session in "${sessions[@]}"; do
    while (($(jobs -rp | wc -l) >= 4)); do wait -n; done
    run_session $session &
done
wait

# results
status=0
# Each failing item ends in ': FAIL', as run_all.sh reads them
bad() {
    echo "flat_timing: $*: FAIL"
    status=1
}
for session in "${sessions[@]}"; do
    read corner mode <<<"$session"
    log=$work/${corner}_$mode.log
    label="$design $corner $mode"
    code=$(cat $work/${corner}_$mode.code)
    if ((code == 124)); then
        bad "$label: timed out (log $log)"
        continue
    elif ((code != 0)); then
        grep -m3 "^flat_timing:\|^Error" $log | sed 's/^flat_timing: //; s/^/    /'
        bad "$label: the session ended with code $code (log $log)"
        continue
    fi

    # Every warning stops the check but three. Taps have no timing view, and
    # aclk is divided from clk outside the block, so no path joins the ports.
    # The third is the conflict on the ICG test enables that the shift SDC
    # holds at 0, on those pins only.
    conflict="^Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin "
    held=$work/${corner}_$mode/icg_se.txt
    if [[ ! -f $held ]]; then
        bad "$label: no $held"
        continue
    fi
    stray=$(grep "$conflict" $log | sed "s/$conflict//; s/\.\$//" | sort -u | comm -23 - <(sort -u $held))
    if [[ -n $stray ]]; then
        echo "$stray" | head -5 | sed 's/^/    /'
        bad "$label: $(echo "$stray" | wc -l) conflicts of case analysis on pins that the session does not hold (log $log)"
    fi
    warnings=$(grep "^Warning" $log | grep -v "module TAPCELL_ASAP7_75t_L not found" |
        grep -v "generated clock aclk source pin aclk missing paths from master clock clk" | grep -v "$conflict" | sort -u)
    if [[ -n $warnings ]]; then
        echo "$warnings" | head -5 | sed 's/^/    /'
        bad "$label: $(echo "$warnings" | wc -l) warnings (log $log)"
    fi

    value() { sed -n "s/^figure $1 //p" $log; }
    for check in setup hold; do
        wns=$(value "$check wns")
        tns=$(value "$check tns")
        endpoint=$(value "$check endpoint")
        if [[ -z $wns || -z $tns ]]; then
            bad "$label $check: no slack in $log"
            continue
        fi
        verdict=PASS
        awk -v slack=$wns 'BEGIN { exit !(slack < 0) }' && verdict=FAIL
        echo "flat_timing: $label $check WNS $wns ps TNS $tns ps, worst endpoint $endpoint: $verdict"
        [[ $verdict == PASS ]] || status=1
    done
    read unclocked unclocked_names <<<"$(value unclocked)"
    read icg_se <<<"$(value icg_se)"
    if [[ -z $unclocked || -z $icg_se ]]; then
        bad "$label: no clock counts in $log"
        continue
    fi
    verdict=PASS
    ((unclocked)) && verdict=FAIL
    echo "flat_timing: $label clocks: $unclocked registers without a clock${unclocked_names:+ ($unclocked_names)}, $icg_se ICG cells: $verdict"
    [[ $verdict == PASS ]] || status=1
    read unannotated names <<<"$(value unannotated)"
    read partial <<<"$(value partial)"
    read idle idle_names <<<"$(value idle)"
    if [[ -z $unannotated || -z $partial ]]; then
        bad "$label: no annotation counts in $log"
        continue
    fi
    verdict=PASS
    ((unannotated || partial)) && verdict=FAIL
    echo "flat_timing: $label parasitics: $unannotated unannotated drivers with loads${names:+ ($names)}, $partial partially annotated, $idle without loads${idle_names:+ ($idle_names)}: $verdict"
    [[ $verdict == PASS ]] || status=1

    groups=$(value clock_group)
    if [[ -n $groups ]]; then
        echo "flat_timing: $label mean clock arrival by group (registers, ps): $(echo "$groups" | awk '{printf "%s%s %s (%s)", (NR > 1 ? ", " : ""), $1, $3, $2}')"
    fi
done

# The twenty worst paths into and out of the partitions on the models, with
# their flat slack. This is a record for the run, not a verdict.
if [[ -n $boundary && -f $work/SS_func.log ]]; then
    echo "flat_timing: worst boundary paths at SS in func, slack on the partitions' models and flat (ps):"
    sed -n 's/^figure boundary //p' $work/SS_func.log | sort -g -k4 | head -20 |
        awk '{printf "    %-3s %-40s %-40s %8.1f %8.1f %+6.1f\n", $1, $2, $3, $4, $5, $5 - $4}'
fi

if ((status)); then
    echo "flat_timing: FAIL"
else
    echo "flat_timing: PASS"
fi
exit $status
