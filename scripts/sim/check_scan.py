#!/usr/bin/env python3
"""Scan shift result against the traced chains."""

import argparse
import json
import re
import sys


def read_log(path):
    measured = {}
    verdict = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"CHAIN (\d+) FLOPS (\d+) INVERTED (\d)", line)
            if match:
                measured[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
                continue
            match = re.match(r"CHAIN (\d+) BROKEN: (.*)", line)
            if match:
                measured[int(match.group(1))] = match.group(2).strip()
                continue
            match = re.match(r"SCAN (PASS|FAIL)", line)
            if match:
                verdict = match.group(1)
    return measured, verdict


def check_level(name, chains_path, log_path, source, limit):
    """Errors, the report section and the summary of one level."""
    with open(chains_path) as handle:
        traced = json.load(handle)
    measured, verdict = read_log(log_path)
    chains = traced["chains"]
    blocks = traced["blocks"]
    errors = []

    if verdict is None:
        errors.append(f"the bench log {log_path} has no SCAN PASS or SCAN FAIL line")
    if traced["plain_flops"]:
        errors.append(f"{len(traced['plain_flops'])} flops without scan, first {traced['plain_flops'][0]}")
    if traced["chained_flops"] != traced["scan_flops"]:
        errors.append(f"{traced['scan_flops'] - traced['chained_flops']} of {traced['scan_flops']} scan flops of "
                      f"{traced['top']} are on no chain")

    rows = []
    for chain in chains:
        index = chain["chain"]
        problems = []
        if chain["error"]:
            problems.append(f"trace: {chain['error']}")
        result = measured.get(index)
        if result is None:
            problems.append("no result in the bench log")
        elif isinstance(result, str):
            problems.append(f"simulation: {result}")
        else:
            flops, inverted = result
            if not chain["error"] and flops != chain["flops"]:
                problems.append(f"simulation shifts through {flops} flops, the netlist chains {chain['flops']}")
            if not chain["error"] and inverted != chain["inversions"] % 2:
                problems.append(f"simulation inverts {inverted}, the netlist has {chain['inversions']} inversions")
        if chain["flops"] > limit:
            problems.append(f"{chain['flops']} flops, over the limit of {limit}")

        # Every engine segment ends on its own lockup latch, and each clk chain of the top passes every
        # engine once. The last chain of a top is the pclk chain, which has no engine segment.
        if not chain["error"]:
            if blocks:
                expected = blocks if index < len(chains) - 1 else []
                passed = [segment["instance"] for segment in chain["segments"]]
                if sorted(passed) != sorted(expected):
                    problems.append(f"passes engines {passed}, expected {expected}")
                for segment in chain["segments"]:
                    if segment["latches"] != 1 or segment["segment"] != index:
                        problems.append(f"{segment['instance']} segment {segment['segment']} has "
                                        f"{segment['latches']} lockup latches")
                if chain["latches"] != len(chain["segments"]):
                    problems.append(f"{chain['latches']} lockup latches for {len(chain['segments'])} engine segments")
            elif chain["latches"] != 1:
                problems.append(f"{chain['latches']} lockup latches, expected one at the segment's end")

        block_flops = sum(segment["flops"] for segment in chain["segments"])
        rows.append((index, chain["flops"], block_flops, chain["own_flops"], chain["latches"],
                     chain["inversions"] % 2, "pass" if not problems else "FAIL"))
        for problem in problems:
            errors.append(f"chain {index}: {problem}")

    lengths = [row[1] for row in rows]
    passed = sum(1 for row in rows if row[6] == "pass")
    section = [f"{traced['top']}: {'PASS' if not errors else 'FAIL'}", ""]
    section.append(f"netlist     {traced['netlist']}" + (f" (from {source})" if source else ""))
    section.append(f"bench log   {log_path}")
    section.append(f"chains      {len(chains)}, {min(lengths)} to {max(lengths)} flops, limit {limit}")
    section.append(f"scan flops  {traced['scan_flops']} in {traced['top']}, {traced['chained_flops']} on chains")
    if blocks:
        section.append(f"engines     {len(blocks)}: {' '.join(blocks)}")
    section.append("")
    section.append(f"{'chain':>5} {'flops':>6} {'engine':>7} {'own':>5} {'latches':>8} {'inverts':>8}  result")
    for row in rows:
        section.append(f"{row[0]:>5} {row[1]:>6} {row[2]:>7} {row[3]:>5} {row[4]:>8} {row[5]:>8}  {row[6]}")
    section.append("")
    section.extend(f"error: {error}" for error in errors)
    summary = (f"{name} {passed} of {len(chains)} chains, {min(lengths)} to {max(lengths)} flops, "
               f"{sum(row[4] for row in rows)} lockup latches")
    return [f"{name}: {error}" for error in errors], "\n".join(section), summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "CHAINS", "LOG", "SOURCE"),
                        help="a level's trace from scan_chains.py, its bench log and the database of its netlist")
    parser.add_argument("--limit", type=int, default=800, help="most flops a chain may hold")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    errors = []
    sections = []
    summaries = []
    for name, chains_path, log_path, source in arguments.level:
        level_errors, section, summary = check_level(name, chains_path, log_path, source, arguments.limit)
        errors.extend(level_errors)
        sections.append(section)
        summaries.append(summary)

    with open(arguments.report, "w") as handle:
        handle.write("Scan shift simulation\n\n")
        handle.write("Each chain shifts a random pattern with scan_en high at 5 ns. Its length is the delay at\n")
        handle.write("which the pattern comes out, and must equal the flops traced in the netlist.\n\n")
        handle.write("\n\n".join(sections))
        handle.write(f"\n\nresult: {'PASS' if not errors else 'FAIL'}\n")

    for error in errors[:20]:
        print(f"check-scan-shift: {error}")
    if len(errors) > 20:
        print(f"check-scan-shift: {len(errors) - 20} more errors in {arguments.report}")
    print(f"check-scan-shift: {'PASS' if not errors else 'FAIL'} {'; '.join(summaries)}")
    return 0 if not errors else 1


if __name__ == "__main__":
    sys.exit(main())
