#!/usr/bin/env python3
"""Engine port budgets for the hand-off"""

import argparse
import csv
import re
import sys

def read_plan(path):
    """Rows of the list-table under the plan's engine port heading whose first column is Port."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = next(index for index, line in enumerate(lines)
                     if line.strip() == "Engine ports" and set(lines[index + 1].strip()) == {"~"})
    except StopIteration:
        sys.exit(f"budgets: no 'Engine ports' section in {path}")
    rows = []
    row = None
    in_table = False
    for line in lines[start + 2:]:
        if re.match(r"^\S.*$", line) and set(line.strip()) == {"~"}:
            break
        if line.startswith(".. list-table::"):
            if rows:
                break
            in_table = True
            rows = []
            continue
        if not in_table:
            continue
        match = re.match(r"^   \* - (.*)$", line)
        if match:
            row = [match.group(1).strip()]
            rows.append(row)
            continue
        match = re.match(r"^     - (.*)$", line)
        if match and row is not None:
            row.append(match.group(1).strip())
            continue
        if line.strip() and not line.startswith("   :"):
            if rows and rows[0][0] == "Port":
                break
            in_table = False
            rows = []
    if not rows or rows[0][0] != "Port":
        sys.exit(f"budgets: no port table under 'Engine ports' in {path}")
    return rows[0], rows[1:]


def number(text, where):
    if text == "-":
        return ""
    try:
        float(text)
    except ValueError:
        sys.exit(f"budgets: cannot read '{text}' in {where}")
    return text


def read_sdc(path):
    """Latest and earliest input arrivals and output shares that the ports SDC sets."""
    with open(path) as handle:
        text = handle.read()
    budgets = {}
    match = re.search(r"set ::engine_input_budgets \{(.*?)\n\}", text, re.S)
    if not match:
        sys.exit(f"budgets: no input budgets in {path}")
    for ports, latest, earliest in re.findall(r"\{(\S+)\}\s+(\d+)\s+(\d+)", match.group(1)):
        budgets[re.sub(r"\[\*\]$", "", ports)] = ("in", latest, earliest)
    match = re.search(r"set engine_output_budgets \{(.*?)\n\}", text, re.S)
    if not match:
        sys.exit(f"budgets: no output budgets in {path}")
    for ports, share in re.findall(r"\{(\S+)\}\s+(\d+)", match.group(1)):
        budgets[re.sub(r"\[\*\]$", "", ports)] = ("out", share, "0")
    return budgets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    header, rows = read_plan(arguments.plan)
    if len(header) != 7:
        sys.exit(f"budgets: the plan's port table has {len(header)} columns, not 7: {header}")
    table = []
    for row in rows:
        if len(row) != 7:
            sys.exit(f"budgets: the plan's row {row} has {len(row)} columns")
        port = row[0].strip("`")
        share = re.fullmatch(r"([-\d.]+) \((engine \d)\)", row[2])
        if not share:
            sys.exit(f"budgets: cannot read the top's share '{row[2]}' of {port}")
        table.append([port, row[1], number(share.group(1), port), share.group(2), number(row[3], port),
                      number(row[4], port), number(row[5], port), number(row[6], port)])
    print(f"budgets: {len(table)} ports in the plan's table")

    # The table and the SDC must give each port the same budget
    sdc = read_sdc(arguments.sdc)
    errors = []
    for port, direction, _, _, _, budget, _, minimum in table:
        if port not in sdc:
            errors.append(f"{port} is in the plan's table and not in {arguments.sdc}")
            continue
        given = sdc[port]
        if given[0] != direction or float(given[1]) != float(budget) or float(given[2]) != float(minimum):
            errors.append(f"{port}: the plan gives {direction} {budget} ps, minimum {minimum} ps; {arguments.sdc} "
                          f"gives {sdc[port][0]} {sdc[port][1]} ps, minimum {sdc[port][2]} ps")
    for port in sorted(set(sdc) - {row[0] for row in table}):
        errors.append(f"{port} is in {arguments.sdc} and not in the plan's table")
    if errors:
        for error in errors:
            print(f"budgets: error: {error}")
        sys.exit(f"budgets: FAIL, {len(errors)} differences between the plan and the SDC")

    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow([header[0], header[1], f"{header[2]} [ps]", "Worst engine"]
                        + [f"{name} [ps]" for name in header[3:]])
        writer.writerows(table)
    print(f"budgets: the plan and {arguments.sdc} agree on every port; wrote {arguments.out}")


if __name__ == "__main__":
    main()
