#!/usr/bin/env bash
# Four-state reset simulation of the RTL in Icarus
# usage: scripts/checks/reset_x.sh [--replace RTL_FILE=COPY]... [--broken] [peniche_llr] [llr_part]
set -u
cd "$(dirname "$0")/../.."

work=build/checks/reset_x
replacements=()
levels=()
while (($#)); do
    case $1 in
        --replace) replacements+=("$2"); shift 2 ;;
        --broken) broken=1; shift ;;
        -h|--help) sed -n '3p' "$0"; exit 0 ;;
        -*) echo "reset_x: unknown option $1"; exit 2 ;;
        *) levels+=("$1"); shift ;;
    esac
done
((${#levels[@]})) || levels=(peniche_llr llr_part)

fail() {
    echo "reset_x: $*"
    echo "reset_x: FAIL"
    exit 1
}

for tool in iverilog vvp python3 timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done
mkdir -p $work

# Broken input: one control register loses its reset
if [[ ${broken:-0} == 1 ]]; then
    original=rtl/part/lane_path.sv
    copy=$work/broken/lane_path.sv
    mkdir -p $work/broken
    python3 - $original $copy <<'EOF' || fail "could not make the broken copy of lane_path.sv"
import sys
text = open(sys.argv[1]).read()
line = "      fifo_count <= '0;\n"
if text.count(line) != 1:
    sys.exit("the reset of fifo_count is not found exactly once")
open(sys.argv[2], "w").write(text.replace(line, ""))
EOF
    echo "reset_x: broken input, $copy has no reset of fifo_count"
    replacements+=("$original=$copy")
fi

# Clock gate model: the kit ships ICGx2 only as _R
python3 scripts/checks/asap7_models.py $work/cells.v L || fail "no cell models"

results=()
status=0
for level in "${levels[@]}"; do
    case $level in
        peniche_llr) bench=tests/checks/reset_x_top_tb.sv; bench_top=reset_x_top_tb ;;
        llr_part) bench=tests/checks/reset_x_part_tb.sv; bench_top=reset_x_part_tb ;;
        *) fail "unknown level $level" ;;
    esac

    files=$(python3 flow/scripts/design_files.py designs/$level.json) || fail "no file list for $level"
    for pair in "${replacements[@]}"; do
        original=${pair%%=*}
        copy=${pair#*=}
        [[ -f $copy ]] || fail "replacement $copy not found"
        [[ " $files " == *" $original "* ]] || continue
        files=${files/$original/$copy}
    done

    log=$work/$level.compile.log
    if ! TMPDIR=/tmp iverilog -g2012 -o $work/$level.vvp -s $bench_top \
            $work/cells.v $files rtl/mem/sim/*.sv $bench >$log 2>&1; then
        grep -v "constant selects in always_" $log | head -20
        echo "reset_x: $level does not compile in Icarus (log $log)"
        results+=("$level FAIL")
        status=1
        continue
    fi

    log=$work/$level.log
    timeout 120 vvp -n $work/$level.vvp >$log 2>&1
    code=$?
    grep -E "^(reset_x|ERROR|RESULT)" $log | head -40
    if ((code == 124)); then
        echo "reset_x: $level simulation timed out"
        results+=("$level FAIL")
        status=1
    elif ((code != 0)) || grep -q "^ERROR" $log || ! grep -q "^RESULT PASS" $log; then
        results+=("$level FAIL")
        status=1
    else
        results+=("$level PASS")
    fi
done

if ((status)); then
    echo "reset_x: FAIL (${results[*]})"
else
    echo "reset_x: PASS (${results[*]})"
fi
exit $status
