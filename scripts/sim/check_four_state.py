#!/usr/bin/env python3
"""Four-state reset runs against their verdicts."""

import argparse
import re
import sys


def read_run(path):
    run = {"verdict": None, "reason": "", "done_ps": None, "errors": [], "late_errors": [], "values": [],
           "registers": 0, "cycles": ""}
    with open(path) as handle:
        lines = handle.readlines()
    pending = None
    for line in lines:
        line = line.rstrip("\n")
        match = re.match(r"FOUR-STATE (PASS|FAIL): (.*)", line)
        if match:
            run["verdict"], run["reason"] = match.groups()
            continue
        match = re.match(r"four-state: both resets done at (\d+) ps", line)
        if match:
            run["done_ps"] = int(match.group(1))
            continue
        if line.startswith("FOUR-STATE ERROR"):
            run["errors"].append(line)
            continue
        match = re.match(r"four-state: (\d+ clk and \d+ pclk cycles) checked", line)
        if match:
            run["cycles"] = match.group(1)
            continue
        if re.match(r"four-state: (hdr_ready|rep_valid|pready|pslverr|u_engine_\d)", line):
            run["values"].append(line[len("four-state: "):])
            continue
        if re.match(r"four-state: \S+\s+= [0-9a-fx]{8} pslverr", line):
            run["registers"] += 1
            continue

        # The RTL's own checks print their time on the next line. Those before the resets end
        # come from the unknown start.
        if line.startswith("ERROR:"):
            pending = line
            continue
        match = re.match(r"\s+Time: (\d+)", line)
        if match and pending:
            if run["done_ps"] is not None and int(match.group(1)) >= run["done_ps"]:
                run["late_errors"].append(f"{pending.strip()} at {match.group(1)} ps")
            pending = None
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("DESIGN", "SEQUENCE", "LOG"))
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    failures = []
    sections = []
    for design, sequence, log in arguments.run:
        run = read_run(log)
        problems = []
        if run["verdict"] is None:
            problems.append("no FOUR-STATE PASS or FAIL line")
        elif run["verdict"] == "FAIL":
            problems.append(run["reason"])
        if run["done_ps"] is None:
            problems.append("the resets never ended")
        problems.extend(f"RTL check after reset: {error}" for error in run["late_errors"][:5])
        status = "PASS" if not problems else "FAIL"
        if problems:
            failures.append(f"{design} {sequence}: {problems[0]}")
        section = [f"{design}, sequence {sequence}: {status}",
                   f"  log {log}, {run['cycles'] or 'no'} checked, {run['registers']} registers read"]
        section.extend(f"  {value}" for value in run["values"])
        section.extend(f"  {error}" for error in run["errors"][:10])
        if len(run["errors"]) > 10:
            section.append(f"  {len(run['errors']) - 10} more errors in the log")
        section.extend(f"  {problem}" for problem in problems)
        sections.append("\n".join(section))

    with open(arguments.report, "w") as handle:
        handle.write("Four-state reset check\n\n")
        handle.write("Icarus from an unknown state, each reset at its minimum length (rst_n 8 clk cycles, presetn 4 pclk\n")
        handle.write("cycles). Control outputs are checked every cycle from 4 cycles after their reset, and the\n")
        handle.write("registers are read over APB against their reset values.\n\n")
        handle.write("\n\n".join(sections))
        handle.write(f"\n\nresult: {'PASS' if not failures else 'FAIL'}\n")

    runs = len(arguments.run)
    if failures:
        print(f"check-four-state: FAIL {len(failures)} of {runs} runs: {'; '.join(failures)}")
        return 1
    print(f"check-four-state: PASS {runs} of {runs} runs ({', '.join(f'{d} {s}' for d, s, _ in arguments.run)}), "
          f"no control output unknown after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
