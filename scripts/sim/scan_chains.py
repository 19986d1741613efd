#!/usr/bin/env python3
"""Scan chain trace through a netlist."""

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)

FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
PLAIN_FLOP = re.compile(r"^(DFF\w+|DHL\w+)_ASAP7")
LATCH = re.compile(r"^DLLx\d+_ASAP7")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7")


# Nets keep their names as written. An escaped name keeps its backslash, since \\a[0] is a net of
# its own and not bit 0 of a.
def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def parse(path):
    """Read the modules of a structural netlist: ports, instances and plain assigns."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module "):
            name = TOKEN.findall(statement[len("module "):])[0]
            module = Module(plain(name))
            modules[module.name] = module
            continue
        if module is None:
            continue
        match = DECLARATION.match(statement)
        if match:
            kind, msb, lsb, names = match.groups()
            if kind == "wire":
                continue
            for name in TOKEN.findall(names):
                name = plain(name)
                module.ports[name] = kind
                module.widths[name] = (int(msb), int(lsb)) if msb is not None else None
            continue
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            module.assigns.append((left.strip(), right.strip()))
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"scan chains: {path}: cannot read the statement '{statement[:80]}'")
        cell, name, body = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[pin] = TOKEN.findall(value)
        module.instances.append((cell, plain(name), pins))
    return modules


def expand_bus(pins, widths):
    """Split bus connections into bits, msb first as written."""
    bits = {}
    for pin, nets in pins.items():
        if len(nets) == 1 and (widths.get(pin) is None):
            bits[pin] = nets[0]
            continue
        msb, lsb = widths.get(pin) or (len(nets) - 1, 0)
        step = -1 if msb >= lsb else 1
        for offset, net in enumerate(nets):
            bits[f"{pin}[{msb + step * offset}]"] = net
    return bits


def port_bits(module, name):
    width = module.widths[name]
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def trace(module, blocks, chains_in, chains_out):
    """Follow every chain from its input port to an output port."""
    sinks = {}
    drives = {}

    def sink(net, entry):
        sinks.setdefault(net, []).append(entry)

    for cell, name, pins in module.instances:
        if cell in blocks:
            bits = expand_bus(pins, blocks[cell]["widths"])
            for pin, net in bits.items():
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if match:
                    sink(net, ("block", name, cell, int(match.group(1))))
            drives[name] = bits
            continue
        nets = {pin: values[0] for pin, values in pins.items() if len(values) == 1}
        if FLOP.match(cell):
            if "SI" in nets:
                sink(nets["SI"], ("flop", name, nets.get("QN")))
        elif LATCH.match(cell):
            if "D" in nets:
                sink(nets["D"], ("latch", name, nets.get("Q")))
        elif BUFFER.match(cell) or INVERTER.match(cell):
            if "A" in nets:
                sink(nets["A"], ("buffer", name, nets.get("Y"), bool(INVERTER.match(cell))))
    for left, right in module.assigns:
        sink(right, ("buffer", f"assign {left}", left, False))
    outputs = set(chains_out)
    for net in outputs:
        sink(net, ("port", net))

    def next_stops(net):
        """Scan loads of a net, through buffers and inverters, with the inversions on the way."""
        stops = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, inversions = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for entry in sinks.get(current, []):
                if entry[0] == "buffer":
                    if entry[2] is not None:
                        pending.append((entry[2], inversions + int(entry[3])))
                else:
                    stops.append((entry, inversions))
        return stops

    results = []
    for index, start in enumerate(chains_in):
        chain = {"chain": index, "input": start, "flops": 0, "latches": 0, "inversions": 0, "segments": [],
                 "members": [], "output": None, "error": None}
        net = start
        seen = set()
        top_flops = 0
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                what = "no scan load" if not stops else f"{len(stops)} scan loads"
                chain["error"] = f"{what} on net {net} after {chain['flops']} flops"
                break
            (entry, inversions) = stops[0]
            chain["inversions"] += inversions
            if entry[0] == "port":
                chain["output"] = entry[1]
                break
            if entry[1] in seen:
                chain["error"] = f"loop at {entry[1]}"
                break
            seen.add(entry[1])
            if entry[0] != "block":
                chain["members"].append(entry[1])
            if entry[0] == "flop":
                chain["flops"] += 1
                chain["inversions"] += 1
                top_flops += 1
                net = entry[2]
            elif entry[0] == "latch":
                chain["latches"] += 1
                net = entry[2]
            else:
                kind, name, cell, segment = entry
                inner = blocks[cell]["chains"][segment]
                if inner["error"] or inner["output"] != f"scan_out[{segment}]":
                    chain["error"] = f"{name} segment {segment} is broken: {inner['error'] or inner['output']}"
                    break
                chain["segments"].append({"instance": name, "segment": segment, "flops": inner["flops"],
                                          "latches": inner["latches"]})
                chain["flops"] += inner["flops"]
                chain["latches"] += inner["latches"]
                chain["inversions"] += inner["inversions"]
                net = drives[name].get(f"scan_out[{segment}]")
            if net is None:
                chain["error"] = f"{entry[1]} drives nothing"
                break
        chain["own_flops"] = top_flops
        results.append(chain)
    return results


def trace_level(path, top, blocks):
    modules = parse(path)
    if top not in modules:
        sys.exit(f"scan chains: {path} has no module {top}")
    module = modules[top]
    for name in ("scan_in", "scan_out"):
        if name not in module.ports:
            sys.exit(f"scan chains: {top} has no port {name}")
    return trace(module, blocks, port_bits(module, "scan_in")[::-1], port_bits(module, "scan_out")[::-1]), module


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", nargs=3, metavar=("MODULE", "NETLIST", "CHAINS"), action="append", default=[],
                        help="a hardened block's netlist and its own trace")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    blocks = {}
    for name, netlist, chains in arguments.block:
        with open(chains) as handle:
            traced = json.load(handle)
        module = parse(netlist)[name]
        blocks[name] = {"chains": traced["chains"], "widths": module.widths}

    print(f"scan chains: tracing {arguments.top} in {arguments.netlist}")
    chains, module = trace_level(arguments.netlist, arguments.top, blocks)
    for chain in chains:
        if chain["error"]:
            print(f"scan chains: chain {chain['chain']} broken: {chain['error']}")
        elif chain["output"] != f"scan_out[{chain['chain']}]":
            chain["error"] = f"ends at {chain['output']}"
            print(f"scan chains: chain {chain['chain']} {chain['error']}")
    # Every flop of the level must be a scan flop on some chain.
    flops = [name for cell, name, _ in module.instances if FLOP.match(cell)]
    plain = [name for cell, name, _ in module.instances if PLAIN_FLOP.match(cell)]
    instances = [name for cell, name, _ in module.instances if cell in blocks]
    chained = sum(chain["own_flops"] for chain in chains)
    print(f"scan chains: {len(flops)} scan flops in {arguments.top}, {chained} on chains, {len(plain)} without scan; "
          f"{len(instances)} blocks")
    with open(arguments.out, "w") as handle:
        json.dump({"top": arguments.top, "netlist": arguments.netlist, "scan_flops": len(flops), "chained_flops": chained,
                   "plain_flops": plain, "blocks": instances, "chains": chains}, handle, indent=1)
    broken = sum(1 for chain in chains if chain["error"])
    lengths = [chain["flops"] for chain in chains if not chain["error"]]
    if lengths:
        print(f"scan chains: {len(chains)} chains, {broken} broken, {min(lengths)} to {max(lengths)} flops")
    else:
        print(f"scan chains: {len(chains)} chains, all broken")
    return 0


if __name__ == "__main__":
    sys.exit(main())
