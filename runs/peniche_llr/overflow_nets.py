"""Summary of a global-route congestion report (first_pass_overflow.tcl):
overflowed gcells by direction and 20 um square, and the nets with the most
overflowed gcells, with the span of those gcells.
Usage: python3 overflow_nets.py congestion.rpt"""
import collections
import re
import sys

text = open(sys.argv[1]).read()
entries = text.split('violation type: ')[1:]
if not entries:
    sys.exit('overflow_nets: no violation in ' + sys.argv[1])
squares = collections.Counter()
nets = collections.Counter()
spans = collections.defaultdict(list)
for entry in entries:
    kind = entry.split('\n')[0].split()[0]
    box = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', entry)
    if not box:
        sys.exit('overflow_nets: unparsed entry: ' + entry[:200])
    x, y = float(box.group(1)), float(box.group(2))
    squares[(kind, int(x // 20) * 20, int(y // 20) * 20)] += 1
    for net in re.findall(r'net:(\S+)', entry):
        nets[net] += 1
        spans[net].append((x, y))
print(f'{len(entries)} overflowed gcells, {len(nets)} nets')
for (kind, x, y), count in squares.most_common(10):
    print(f'  {kind:10s} x {x:3d}-{x + 20:3d} y {y:3d}-{y + 20:3d}: {count}')
for net, count in nets.most_common(12):
    xs = [p[0] for p in spans[net]]
    ys = [p[1] for p in spans[net]]
    print(f'  {net:45s} {count:4d} gcells, x {min(xs):6.1f}-{max(xs):6.1f} y {min(ys):6.1f}-{max(ys):6.1f}')
