#!/usr/bin/env python3
"""Hand-off completeness check"""

import argparse
import os
import re
import sys

LEVELS = ["bier_engine", "bier_fwd"]
CORNERS = ["ss", "tt", "ff"]
MODES = ["func", "shift", "mbist"]


def expected_files():
    """Every file of the hand-off, with a test of its content."""
    files = []
    for level in LEVELS:
        files += [
            (f"{level}/{level}.gds", "gds", level),
            (f"{level}/{level}.v", "verilog", level),
            (f"{level}/{level}_physical.v", "verilog", level),
            (f"{level}/{level}.lef", "lef", level),
        ]
        for corner in CORNERS:
            files.append((f"{level}/{level}_{corner}.lib", "liberty", f"{level}_{corner}"))
            files.append((f"{level}/{level}_{corner}.spef", "spef", level))
        for mode in MODES:
            files.append((f"{level}/constraints/{level}_{mode}.sdc", "sdc", None))
    files += [
        ("bier_engine/constraints/bier_engine_ports.sdc", "text", "set_input_delay"),
        ("bier_engine/bier_engine_port_budgets.csv", "text", "hdr_data,in,"),
    ]
    for mode in MODES:
        for corner in ("SS", "FF"):
            files.append((f"flat/{mode}_{corner}.rpt", "text", f"flat {mode} {corner} "))
    files += [
        ("flat/flat_summary.txt", "text", "FLAT TIMING "),
        ("bist_scan_map.rst", "text", "BIST and scan map"),
    ]
    return files


def head(path, size=4096):
    with open(path, "rb") as handle:
        return handle.read(size)


def content_problem(path, kind, name):
    """What is wrong with a file's content, or None."""
    if kind == "gds":
        return None if head(path, 4) == b"\x00\x06\x00\x02" else "no GDS header record"
    text = head(path, 1 << 20).decode("utf-8", "replace")
    if kind == "verilog":
        return None if re.search(rf"^module {name}\b", text, re.M) else f"no module {name} in its first megabyte"
    if kind == "lef":
        return None if re.search(rf"^MACRO {name}$", text, re.M) else f"no MACRO {name}"
    if kind == "liberty":
        if not re.search(rf"^library \({name}\)", text, re.M):
            return f"no library {name}"
        return None if re.search(r'^\s*cell \("?\w+"?\)', text, re.M) else "no cell"
    if kind == "spef":
        if not text.startswith("*SPEF"):
            return "no *SPEF header"
        return None if re.search(rf'^\*DESIGN "?{name}"?$', text, re.M) else f"no *DESIGN {name}"
    if kind == "sdc":
        return None if "create_clock" in text else "no create_clock"
    return None if name in text else f"no '{name}'"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--manifest", required=True)
    arguments = parser.parse_args()

    print(f"handoff check: {arguments.folder}")
    problems = []
    rows = []
    for relative, kind, name in expected_files():
        path = os.path.join(arguments.folder, relative)
        if not os.path.isfile(path):
            problems.append(f"{relative}: missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            problems.append(f"{relative}: empty")
            continue
        problem = content_problem(path, kind, name)
        if problem:
            problems.append(f"{relative}: {problem}")
            continue
        rows.append((relative, size))
        print(f"handoff check: {relative} {size:,} bytes")

    # Anything else in the folder but the session logs was not asked for
    listed = {relative for relative, _, _ in expected_files()}
    for root, _, names in os.walk(arguments.folder):
        for name in names:
            relative = os.path.relpath(os.path.join(root, name), arguments.folder)
            if relative.startswith("logs" + os.sep) or relative == os.path.relpath(arguments.manifest, arguments.folder):
                continue
            if relative not in listed:
                problems.append(f"{relative}: not on the list of hand-off files")

    for problem in problems:
        print(f"handoff check: error: {problem}")
    if problems:
        print(f"handoff check: FAIL, {len(problems)} of {len(listed)} files wrong or unlisted")
        return 1
    with open(arguments.manifest, "w") as handle:
        for relative, size in rows:
            handle.write(f"{size:>12,}  {relative}\n")
    print(f"handoff check: PASS, {len(rows)} files, {sum(size for _, size in rows) / 1e6:,.1f} MB; "
          f"wrote {arguments.manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
