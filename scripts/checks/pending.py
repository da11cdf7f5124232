#!/usr/bin/env python3
"""Verdict of one own check against the project's rows in signoff/pending.

usage: scripts/checks/pending.py CHECK REVISION CODE LOG [PENDING]

CHECK is the name that run_all.sh gives the check, REVISION is base or
final, CODE the check's exit code and LOG its output. Prints one line,
'CHECK PASS', 'CHECK OPEN (ROWS)' or 'CHECK FAIL (REASON)', and exits 0 for
PASS and OPEN, 1 for FAIL, as signoff treats its own pending rows.

A failed check is OPEN only when it exited with code 1 and every line that
it printed as a failing item ('CHECK: ...: FAIL') is covered by a listed
row. A check that failed without naming a failing item (a crash, a missing
file or tool, a time-out) is FAIL whatever is listed. Own rows carry the
revision in their key: nothing for the base, '-final' for the final one.
Only these items can be covered:

  targets-ITEM[-final]    the targets.sh item ITEM, spaces written as '-'
                          (targets-llr_part-utilization), when measured
  flat_timing[-final]     the setup slack items of flat_timing.sh

A row of this revision under which nothing fails must be removed: when the
check passes, or fails without that row's item, the verdict is FAIL.
"""
import re
import sys

PATTERNS = {
    "targets": re.compile(r"^targets: (?P<item>.+?): (?!not measured).*: FAIL$"),
    "flat_timing": re.compile(r"^flat_timing: (?P<item>\S+ \S+ \S+ setup) WNS .*: FAIL$"),
}


def key_of(check, item, suffix):
    if check == "targets":
        return "targets-" + item.replace(" ", "-") + suffix
    if check == "flat_timing":
        return "flat_timing" + suffix
    return None


def rows_of(path, check, suffix):
    """The listed own rows that belong to this check and revision."""
    rows = []
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return rows
    for line in lines:
        fields = line.split()
        if not fields or line.startswith("#") or ":" in fields[0]:
            continue
        key = fields[0]
        final = key.endswith("-final")
        if final != (suffix == "-final"):
            continue
        if key == check + suffix or key.startswith(check + "-"):
            rows.append(key)
    return rows


def main(argv):
    if len(argv) not in (5, 6):
        print(__doc__.splitlines()[2].strip())
        return 2
    check, revision, code, log = argv[1:5]
    pending = argv[5] if len(argv) == 6 else "signoff/pending"
    if revision not in ("base", "final"):
        print(f"{check} FAIL (unknown revision {revision})")
        return 1
    suffix = "-final" if revision == "final" else ""
    listed = rows_of(pending, check, suffix)
    text = open(log, errors="replace").read().splitlines()
    verdict_line = f"{check}: FAIL"
    failing = [line for line in text if line.endswith(": FAIL") and line != verdict_line]
    pattern = PATTERNS.get(check)
    covered, uncovered = set(), []
    for line in failing:
        match = pattern.match(line) if pattern else None
        key = key_of(check, match.group("item"), suffix) if match else None
        if key is not None and key in listed:
            covered.add(key)
        else:
            uncovered.append(line)
    idle = [row for row in listed if row not in covered]
    if code == "0":
        if idle:
            print(f"{check} FAIL (passes, but signoff/pending lists {', '.join(idle)}: remove the row)")
            return 1
        print(f"{check} PASS")
        return 0
    if code != "1":
        print(f"{check} FAIL (exit code {code})")
        return 1
    if not failing:
        print(f"{check} FAIL (no failing item named; log above)")
        return 1
    if uncovered:
        print(f"{check} FAIL ({len(uncovered)} failing items not listed in signoff/pending: {uncovered[0]})")
        return 1
    if idle:
        print(f"{check} FAIL (signoff/pending lists {', '.join(idle)}, under which nothing fails: remove the row)")
        return 1
    print(f"{check} OPEN (every failing item is listed in signoff/pending: {', '.join(sorted(covered))})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
