#!/usr/bin/env python3
"""Usage: scripts/check_router.py REPORT...

The router's own count of violations in each final report of the detailed router (the flow's
routing stage, every ECO round). The sign-off DRC draws only a share of the die's windows, so this
check reads the router's whole count. A report that is missing, or holds a line that is not part of
a violation record, fails. Prints one line per report and ends with CHECK PASS or CHECK FAIL.
"""
import re
import sys

RECORD = (
    re.compile(r"^violation type: (.+)$"),
    re.compile(r"^\s+srcs: .*$"),
    re.compile(r"^\s+bbox = \(.*\) - \(.*\) on Layer \S+$"),
    re.compile(r"^\s*$"),
)


def count(path):
    """Violations by type in one report; raises on a missing file or an unparsed line."""
    kinds = {}
    with open(path, encoding="utf-8") as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            match = RECORD[0].match(line)
            if match:
                kinds[match.group(1)] = kinds.get(match.group(1), 0) + 1
            elif not any(pattern.match(line) for pattern in RECORD[1:]):
                raise ValueError(f"line {number} not understood: {line[:80]}")
    return kinds


def main(paths):
    if not paths:
        print(__doc__.strip())
        print("CHECK FAIL")
        return 1
    failures = 0
    for path in paths:
        try:
            kinds = count(path)
        except (OSError, ValueError) as error:
            print(f"FAIL  {path}  cannot be read: {error}")
            failures += 1
            continue
        total = sum(kinds.values())
        detail = ", ".join(f"{n} {kind}" for kind, n in sorted(kinds.items(), key=lambda k: -k[1]))
        if total:
            print(f"FAIL  {path}  {total} violations in the router's count: {detail}")
            failures += 1
        else:
            print(f"pass  {path}  0 violations in the router's count")
    print(f"{len(paths)} reports, {failures} failed")
    print("CHECK FAIL" if failures else "CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
