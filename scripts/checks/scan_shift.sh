#!/usr/bin/env bash
# Scan shift simulation through every chain of a netlist, in Icarus with the kit's cell models
# usage: scripts/checks/scan_shift.sh [--broken cut|swap|enable] NETLIST|DATABASE TOP [BLOCK_NETLIST...]
set -u
cd "$(dirname "$0")/../.."

defect=
while (($#)); do
    case $1 in
        --broken) defect=$2; shift 2 ;;
        -h|--help) sed -n '3p' "$0"; exit 0 ;;
        -*) echo "scan_shift: unknown option $1"; exit 2 ;;
        *) break ;;
    esac
done
if (($# < 2)); then
    sed -n '3p' "$0"
    exit 2
fi
netlist=$1
top=$2
shift 2
extra=("$@")
work=build/checks/scan_shift/$top${defect:+_broken_$defect}

fail() {
    echo "scan_shift: $*"
    echo "scan_shift $top: FAIL"
    exit 1
}

for tool in iverilog vvp python3 timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done
[[ -f $netlist ]] || fail "$netlist not found"
for file in "${extra[@]}"; do
    [[ -f $file ]] || fail "$file not found"
done
rm -rf $work
mkdir -p $work

# Netlist from the database
if [[ $netlist == *.odb ]]; then
    command -v openroad >/dev/null || fail "openroad not found"
    printf 'read_db %s\nwrite_verilog %s\n' "$netlist" $work/$top.v >$work/write_verilog.tcl
    openroad -exit -no_init -no_splash -threads 1 $work/write_verilog.tcl >$work/write_verilog.log 2>&1 \
        || fail "openroad could not write the netlist of $netlist (log $work/write_verilog.log)"
    netlist=$work/$top.v
fi

if [[ -n $defect ]]; then
    python3 scripts/checks/scan_chains.py break --netlist $netlist --output $work/broken.v --defect $defect \
        || fail "could not make the broken netlist"
    netlist=$work/broken.v
fi

# Cell models of every Vt flavour in use, renamed from the kit's _R
flavours=$(cat $netlist "${extra[@]}" | grep -o '_ASAP7_75t_[A-Z]\+\b' | sort -u | sed 's/_ASAP7_75t_//')
[[ -n $flavours ]] || fail "no ASAP7 cells in $netlist"
python3 scripts/checks/asap7_models.py $work/cells.v $flavours || fail "no cell models"
models=($work/cells.v rtl/mem/sim/*.sv)

python3 scripts/checks/scan_chains.py trace --top $top --netlist $netlist "${extra[@]}" \
    --models "${models[@]}" --work $work || fail "chains could not be traced"

log=$work/compile.log
TMPDIR=/tmp iverilog -g2012 -o $work/scan_shift.vvp -s scan_shift_tb \
    "${models[@]}" $netlist "${extra[@]}" $work/scan_shift_tb.v >$log 2>&1 \
    || { head -20 $log; fail "the netlist does not compile in Icarus (log $log)"; }

# The top's check took 238 s with its compilation beside two sign-off runs;
# beside more runs and two flow stages its simulation passed 300 s and
# timed out, so the simulation gets 900 s.
log=$work/scan_shift.log
timeout 900 vvp -n $work/scan_shift.vvp >$log 2>&1
code=$?
((code == 124)) && fail "simulation timed out"
((code == 0)) || { tail -5 $log; fail "simulation ended with code $code"; }
grep -q "^RESULT DONE" $log || fail "simulation did not finish (log $log)"

python3 scripts/checks/scan_chains.py judge --work $work || fail "scan_out differs from the shifted pattern"
echo "scan_shift $top: PASS"
