#!/usr/bin/env python3
"""Copy of a netlist with one scan link cut."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="trace from scan_chains.py")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="flop on the chain whose scan input is cut")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.chains) as handle:
        chain = json.load(handle)["chains"][arguments.chain]
    flop = chain["members"][arguments.position]
    with open(arguments.netlist) as handle:
        text = handle.read()

    # Find the flop's statement by its name, escaped or plain, and leave its SI pin open.
    name = re.escape("\\" + flop + " ") if not re.fullmatch(r"[A-Za-z_]\w*", flop) else re.escape(flop) + r"\s"
    match = re.search(r"\s" + name + r"\s*\(", text)
    if not match:
        sys.exit(f"plant: {flop} not found in {arguments.netlist}")
    end = text.index(";", match.end())
    statement = text[match.start():end]
    cut, count = re.subn(r"\.SI\([^()]*\)", ".SI()", statement)
    if count != 1:
        sys.exit(f"plant: {flop} has {count} SI pins")
    with open(arguments.out, "w") as handle:
        handle.write(text[:match.start()] + cut + text[end:])
    print(f"plant: {arguments.out}: SI of {flop}, flop {arguments.position} of chain {arguments.chain}, left open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
