#!/usr/bin/env python3
"""Hand-off excerpt for runs/"""

import argparse
import os
import re
import sys


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"excerpt: missing or empty {path}")
    with open(path) as handle:
        return handle.read()


def liberty_header(path):
    """The library's units and operating point, and the first pin of its cell."""
    text = read(path)
    lines = text.splitlines()
    keep = [line for line in lines[:40] if re.match(r"^\s*(library|time_unit|capacitive_load_unit|voltage_unit|"
                                                      r"nom_process|nom_temperature|nom_voltage)", line)]
    start = next((index for index, line in enumerate(lines) if re.match(r'^\s*cell \("?\w+"?\)', line)), None)
    if start is None or not keep:
        sys.exit(f"excerpt: no library header or cell in {path}")
    keep += lines[start:start + 26] + ["    ..."]
    return keep


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--inputs", nargs=2, action="append", default=[], metavar=("NAME", "PATH"))
    parser.add_argument("--fault-log", nargs=2, action="append", default=[], metavar=("TARGET", "LOG"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = [
        f"Written by flow/handoff/excerpt.py from {arguments.handoff} (make handoff, handoff-fault and "
        "bist-scan-map-fault); do not edit.",
        "",
        "Inputs",
        "",
    ]
    lines += [f"  {name:<16} {path}" for name, path in arguments.inputs]
    lines += ["", "Files (bytes), from the hand-off check's manifest", ""]
    lines += ["  " + line for line in read(os.path.join(arguments.handoff, "manifest.txt")).splitlines()]
    lines += ["", "Liberty header, bier_engine/bier_engine_ss.lib", ""]
    lines += ["  " + line for line in liberty_header(os.path.join(arguments.handoff, "bier_engine", "bier_engine_ss.lib"))]
    lines += ["", "Liberty header, bier_fwd/bier_fwd_ss.lib", ""]
    lines += ["  " + line for line in liberty_header(os.path.join(arguments.handoff, "bier_fwd", "bier_fwd_ss.lib"))]
    lines += ["", "Engine port budgets, bier_engine/bier_engine_port_budgets.csv (first rows)", ""]
    lines += ["  " + line for line in read(os.path.join(arguments.handoff, "bier_engine",
                                                        "bier_engine_port_budgets.csv")).splitlines()[:6]]
    lines += ["", "Flat timing, flat/flat_summary.txt", ""]
    lines += ["  " + line for line in read(os.path.join(arguments.handoff, "flat", "flat_summary.txt")).splitlines()]
    for target, log in arguments.fault_log:
        lines += ["", f"Planted fault, make {target} ({log})", ""]
        if os.path.isfile(log):
            lines += ["  " + line for line in read(log).splitlines() if not re.search(r"^handoff check: \S+ [\d,]+ bytes$", line)]
        else:
            lines += ["  not run since the last make handoff"]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"excerpt: wrote {arguments.out}")


if __name__ == "__main__":
    main()
