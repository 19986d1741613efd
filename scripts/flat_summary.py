#!/usr/bin/env python3
"""Flat timing summary"""

import re
import sys

# Read the first line of each report and fail on a miss or an unread report
pattern = re.compile(r"^flat (\w+) (SS|FF) (setup|hold) worst slack (-?[\d.]+) ps, TNS (-?[\d.]+) ps$")
failed = False
if len(sys.argv) < 2:
    print("flat timing: no reports")
    sys.exit(1)
for path in sys.argv[1:]:
    with open(path) as handle:
        first = handle.readline().strip()
    match = pattern.match(first)
    if not match:
        print(f"flat timing: cannot read {path}: {first!r}")
        failed = True
        continue
    mode, corner, kind, worst, total = match.groups()
    verdict = "met" if float(worst) >= 0 else "MISSED"
    failed |= verdict != "met"
    print(f"flat timing: {mode:5} {kind:5} at {corner}: worst {float(worst):8.1f} ps, TNS {float(total):10.1f} ps, {verdict}")
print("FLAT TIMING " + ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
