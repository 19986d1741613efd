#!/usr/bin/env python3
"""Memory BIST runs on the netlists against their verdicts."""

import argparse
import re
import sys


def read_run(path):
    run = {"verdict": None, "reason": "", "cycles": None, "macros": [], "errors": []}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = re.match(r"BIST (PASS|FAIL): (.*)", line)
            if match:
                run["verdict"], run["reason"] = match.groups()
                continue
            match = re.match(r"bist: BIST_CYCLES (\d+)", line)
            if match:
                run["cycles"] = int(match.group(1))
                continue
            match = re.match(r"bist: BIST_MACRO\[(\d+)\] (\S+) (.*), first failing address (\d+)", line)
            if match:
                run["macros"].append((int(match.group(1)), match.group(2), match.group(3), int(match.group(4))))
                continue
            if line.startswith("BIST ERROR"):
                run["errors"].append(line)
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("NAME", "LOG"))
    parser.add_argument("--netlists", default="")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    failures = []
    lines = []
    runs = []
    for name, log in arguments.run:
        run = read_run(log)
        runs.append((name, run))
        problems = []
        if run["verdict"] is None:
            problems.append("no BIST PASS or FAIL line")
        elif run["verdict"] == "FAIL":
            problems.append(run["reason"])
        if len(run["macros"]) != 32:
            problems.append(f"{len(run['macros'])} of 32 macros read back")
        if problems:
            failures.append(f"{name}: {problems[0]}")
        lines.append(f"{name}: {'PASS' if not problems else 'FAIL'}, {run['reason']}, BIST_CYCLES {run['cycles']}, "
                     f"log {log}")
        lines.extend(f"  {error}" for error in run["errors"][:10])

    with open(arguments.report, "w") as handle:
        handle.write("Memory BIST on the netlists\n\n")
        if arguments.netlists:
            handle.write(f"netlists {arguments.netlists}\n")
        handle.write("macro models from sim/, BIST started and read back over APB\n\n")
        handle.write("\n".join(lines) + "\n\n")
        header = f"{'macro':>5}  {'instance':<28}" + "".join(f"{name:>24}" for name, _ in runs) + "\n"
        handle.write(header)
        for index in range(32):
            row = None
            cells = []
            for _, run in runs:
                entry = next((macro for macro in run["macros"] if macro[0] == index), None)
                if entry is None:
                    cells.append("not read")
                    continue
                row = entry[1]
                cells.append(entry[2] if entry[2] != "failed" else f"failed at {entry[3]}")
            handle.write(f"{index:>5}  {row or '':<28}" + "".join(f"{cell:>24}" for cell in cells) + "\n")
        handle.write(f"\nresult: {'PASS' if not failures else 'FAIL'}\n")

    if failures:
        print(f"check-bist-netlist: FAIL {'; '.join(failures)}")
        return 1
    summary = "; ".join(f"{name}: {run['reason']}" for name, run in runs)
    print(f"check-bist-netlist: PASS {summary}, BIST_CYCLES {runs[0][1]['cycles']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
