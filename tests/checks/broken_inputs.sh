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

# Partition SPEFs with the first net into a flop's D pin slowed down (its
# resistors 10,000 times as large) or left out
views=build/llr_part/views
python3 - $views/llr_part.spef $log/slow_net.spef $log/lost_net.spef <<'EOF_SPEF' || status=1
import re, sys
text = open(sys.argv[1]).read()
for block in re.finditer(r"\*D_NET .*?\*END\n", text, re.S):
    net = block.group(0)
    if re.search(r":D I \*D SDF", net) and re.search(r":(QN|Y) O ", net):
        break
else:
    sys.exit("broken_inputs: no flop D net in " + sys.argv[1])
head, resistors = net.split("*RES\n")
resistors = re.sub(r"^(\d+ \S+ \S+ )(\S+) *$", lambda m: "%s%g" % (m.group(1), float(m.group(2)) * 1e4), resistors, flags=re.M)
open(sys.argv[2], "w").write(text.replace(net, head + "*RES\n" + resistors))
open(sys.argv[3], "w").write(text.replace(net, ""))
print("broken_inputs: net", net.split()[1], "slowed down and left out")
EOF_SPEF
flat=(scripts/checks/flat_timing.sh --alone --corners SS --modes func --part-netlist $views/llr_part.v)
expect_failure flat_slow "func setup WNS -" "${flat[@]}" --part-spef $log/slow_net.spef --work $log/flat_slow
expect_failure flat_lost "parasitics: 1 unannotated drivers with loads" "${flat[@]}" --part-spef $log/lost_net.spef --work $log/flat_lost
# The shift mode with the ICG test enables held at 1, as scan_en alone holds
# them: the registers behind the clock gates have no clock.
flat_shift=(scripts/checks/flat_timing.sh --alone --corners FF --modes shift --part-netlist $views/llr_part.v)
expect_failure flat_unclocked "registers without a clock" env FLAT_ICG_SE_HIGH=1 "${flat_shift[@]}" \
    --part-spef $views/llr_part.spef --work $log/flat_unclocked

# The boundary slew at a quarter of its value, which the routed top's
# partition input pins exceed
expect_failure boundary_slew "over their limit (u_part" scripts/checks/boundary_slew.sh --scale 0.25 --work $log/boundary_slew

# The top with u_part1 moved 5 um east, which widens the channel to its west
cat >$log/move_partition.tcl <<EOF_TCL
read_db build/peniche_llr/place.odb
set inst [[ord::get_db_block] findInst u_part1]
set status [\$inst getPlacementStatus]
\$inst setPlacementStatus PLACED
lassign [\$inst getLocation] x y
\$inst setLocation [expr {\$x + 5000}] \$y
\$inst setPlacementStatus \$status
write_db $log/channel.odb
EOF_TCL
openroad -exit -no_init -no_splash -threads 1 $log/move_partition.tcl >$log/move_partition.log 2>&1 || status=1
expect_failure targets_channel "channel u_part0 to u_part1: 13.046 um" scripts/checks/targets.sh --placed --top $log/channel.odb --work $log/targets

if ((status)); then
    echo "broken_inputs: FAIL"
else
    echo "broken_inputs: PASS"
fi
exit $status
