#!/usr/bin/env python3
"""Flat timing results for the hand-off"""

import argparse
import os
import re
import shutil
import subprocess
import sys

MODES = ["func", "shift", "mbist"]
CORNERS = {"SS": "setup", "FF": "hold"}
GROUP = re.compile(r"^(max|min)_delay/(setup|hold) group (.+)$")
ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$")


def worst_by_group(path):
    """The first endpoint of each path group, which report_checks sorts worst first."""
    groups = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        match = GROUP.match(line)
        if not match:
            continue
        endpoint = None
        for following in lines[index + 1:]:
            if GROUP.match(following) or following.startswith("Startpoint:"):
                break
            endpoint = ENDPOINT.match(following)
            if endpoint:
                break
        if not endpoint:
            sys.exit(f"flat: no endpoint under '{line}' in {path}")
        groups.append((match.group(3), endpoint.group(1), float(endpoint.group(4))))
    if not groups:
        sys.exit(f"flat: no path group in {path}")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="the flat timing run's folder")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Copy the six reports
    copied = []
    for mode in MODES:
        for corner in CORNERS:
            source = os.path.join(arguments.reports, f"{mode}_{corner}.rpt")
            if not os.path.isfile(source) or os.path.getsize(source) == 0:
                sys.exit(f"flat: missing or empty {source}")
            destination = os.path.join(arguments.out, os.path.basename(source))
            shutil.copyfile(source, destination)
            copied.append(destination)
            print(f"flat: copied {source}")

    # Summarize by mode with the flow's own summary, which exits 1 on a miss as well as on an unread report
    result = subprocess.run([sys.executable, "scripts/flat_summary.py"] + copied, capture_output=True, text=True)
    summary = result.stdout.strip().splitlines()
    unread = [line for line in summary if "cannot read" in line or "no reports" in line]
    verdict = summary[-1] if summary else ""
    if unread or len(summary) != len(copied) + 1 or verdict not in ("FLAT TIMING PASS", "FLAT TIMING FAIL"):
        print(result.stdout + result.stderr)
        sys.exit("flat: scripts/flat_summary.py did not read every report")

    # Summarize by path group
    rows = []
    for mode in MODES:
        for corner, check in CORNERS.items():
            for group, endpoint, slack in worst_by_group(os.path.join(arguments.out, f"{mode}_{corner}.rpt")):
                rows.append((mode, check, corner, group, slack, endpoint))
    lines = [
        "Flat timing across both levels (scripts/flat_timing.tcl, setup at SS and hold at FF in every mode)",
        "",
        "By mode (scripts/flat_summary.py)",
        "",
    ]
    lines += summary
    lines += [
        "",
        "By path group: the worst endpoint of each group",
        "",
        f"{'mode':<6} {'check':<6} {'corner':<7} {'group':<11} {'slack (ps)':>10}  endpoint",
    ]
    for mode, check, corner, group, slack, endpoint in rows:
        lines.append(f"{mode:<6} {check:<6} {corner:<7} {group:<11} {slack:>10.1f}  {endpoint}")
    lines += ["", "The worst paths of each group are in the reports beside this file."]
    path = os.path.join(arguments.out, "flat_summary.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"flat: {verdict.lower()}, {len(rows)} path groups; wrote {path}")


if __name__ == "__main__":
    main()
