#!/usr/bin/env python3
"""BIST and scan map from the final netlists"""

import argparse
import os
import re
import sys

# Reuse the scan trace of the simulation check, without leaving its bytecode in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "sim"))
import scan_chains  # noqa: E402

ENGINE = "bier_engine"
TOP = "bier_fwd"
# macro order within an engine, as the register map numbers it (m = 4e + k)
WRAPPERS = ["u_map", "u_mask_low", "u_mask_high", "u_port"]
TABLES = {"u_map": "map", "u_mask_low": "mask low", "u_mask_high": "mask high", "u_port": "port"}
ICG = re.compile(r"^ICGx\w+_ASAP7")
MACRO = re.compile(r"^fakeram\w*")


def progress(message):
    print(f"bist-scan-map: {message}", flush=True)


def read_lefs(paths):
    """Pin directions and bus widths of every master in the LEF files."""
    directions = {}
    widths = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                    widths[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].lower()
                    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                    if match:
                        bus, bit = match.group(1), int(match.group(2))
                        low, high = widths[master].get(bus, (bit, bit))
                        widths[master][bus] = (min(low, bit), max(high, bit))
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    if not directions:
        sys.exit("bist-scan-map: no masters in the LEF files")
    return directions, {master: {bus: (high, low) for bus, (low, high) in buses.items()}
                        for master, buses in widths.items()}


class Level:
    """One level's netlist with a driver for every net."""

    def __init__(self, path, top, directions, widths, blocks):
        progress(f"reading {path}")
        modules = scan_chains.parse(path)
        if top not in modules:
            sys.exit(f"bist-scan-map: {path} has no module {top}")
        self.path = path
        self.module = modules[top]
        self.cells = {}
        self.bits = {}
        self.drivers = {}
        for name, kind in self.module.ports.items():
            if kind == "input":
                for bit in scan_chains.port_bits(self.module, name):
                    self.drivers[bit] = ("port", bit, None)
        for cell, name, pins in self.module.instances:
            if cell in blocks:
                pin_widths = blocks[cell].widths
                pin_directions = {}
                for port, kind in blocks[cell].ports.items():
                    for bit in scan_chains.port_bits(blocks[cell], port):
                        pin_directions[bit] = kind
            elif cell in directions:
                pin_widths = widths[cell]
                pin_directions = directions[cell]
            else:
                sys.exit(f"bist-scan-map: {path}: no LEF or netlist for the cell {cell} of {name}")
            bits = scan_chains.expand_bus(pins, pin_widths)
            self.cells[name] = cell
            self.bits[name] = bits
            for pin, net in bits.items():
                if pin not in pin_directions:
                    sys.exit(f"bist-scan-map: {path}: {cell} has no pin {pin} ({name})")
                if pin_directions[pin] == "output":
                    self.drivers[net] = ("instance", name, pin)
        for left, right in self.module.assigns:
            self.drivers[left] = ("assign", right, None)
        progress(f"{top}: {len(self.cells)} instances, {len(self.drivers)} driven nets")

    def inputs(self, name, directions, blocks):
        cell = self.cells[name]
        if cell in blocks:
            return []
        return [net for pin, net in self.bits[name].items() if directions[cell].get(pin) == "input"]

    def sources(self, net, directions, blocks):
        """Registers, macros, blocks and ports whose outputs reach a net through logic alone."""
        found = set()
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if driver is None:
                if not re.fullmatch(r"\d+'[bB][01]", current):
                    sys.exit(f"bist-scan-map: {self.path}: net {current} has no driver")
                continue
            kind, name, pin = driver
            if kind == "port":
                found.add(("port", name, None))
            elif kind == "assign":
                pending.append(name)
            else:
                cell = self.cells[name]
                if (cell in blocks or MACRO.match(cell) or ICG.match(cell) or scan_chains.FLOP.match(cell)
                        or scan_chains.PLAIN_FLOP.match(cell) or scan_chains.LATCH.match(cell)):
                    found.add((cell, name, pin))
                else:
                    pending.extend(self.inputs(name, directions, blocks))
        return found

    def clock_port(self, net, directions):
        """The clock port behind a register's clock net, through buffers, inverters and clock gates."""
        seen = set()
        while True:
            if net in seen:
                sys.exit(f"bist-scan-map: {self.path}: the clock net {net} loops")
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                sys.exit(f"bist-scan-map: {self.path}: the clock net {net} has no driver")
            kind, name, pin = driver
            if kind == "port":
                return name
            if kind == "assign":
                net = name
                continue
            cell = self.cells[name]
            if ICG.match(cell):
                net = self.bits[name]["CLK"]
                continue
            inputs = [input_pin for input_pin, direction in directions[cell].items() if direction == "input"]
            if len(inputs) != 1 or inputs[0] not in self.bits[name]:
                sys.exit(f"bist-scan-map: {self.path}: the clock net {net} comes from {cell} {name}")
            net = self.bits[name][inputs[0]]


def macro_size(cell, widths):
    address = widths[cell]["addr_in"]
    data = widths[cell]["rd_out"]
    return 2 ** (address[0] - address[1] + 1), data[0] - data[1] + 1


def read_scan_log(path):
    lengths = {}
    verdict = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"CHAIN (\d+) FLOPS (\d+) INVERTED \d", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
            match = re.match(r"SCAN (PASS|FAIL)", line)
            if match:
                verdict = match.group(1)
    return lengths, verdict


def read_bist_log(path):
    macros = {}
    verdict = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"bist: BIST_MACRO\[(\d+)\] (\S+) ", line)
            if match:
                macros[int(match.group(1))] = match.group(2)
            match = re.match(r"BIST (PASS|FAIL)", line)
            if match:
                verdict = match.group(1)
    return macros, verdict


def register_layout(package, registers):
    """The BIST_MACRO base address from the package, and the word layout the register file reads."""
    with open(package) as handle:
        match = re.search(r"REG_BIST_MACRO0\s*=\s*12'h([0-9A-Fa-f]+)", handle.read())
    if not match:
        sys.exit(f"bist-scan-map: no REG_BIST_MACRO0 in {package}")
    with open(registers) as handle:
        text = handle.read()
    layout = "assign macro_word = {16'd0, macro_fail_address[macro_index], 6'd0, macro_state[macro_index]};"
    if layout not in text:
        sys.exit(f"bist-scan-map: {registers} no longer reads BIST_MACRO as state in bits 1:0 and the "
                 f"failing address in bits 15:8")
    return int(match.group(1), 16)


def table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", required=True, help="the engine's final netlist")
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--engine-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells and macros")
    parser.add_argument("--package", default="rtl/bier_pkg.sv")
    parser.add_argument("--registers", default="rtl/top/bier_registers.sv")
    parser.add_argument("--scan-engine-log", required=True)
    parser.add_argument("--scan-top-log", required=True)
    parser.add_argument("--bist-log", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions, widths = read_lefs(arguments.lef)
    base = register_layout(arguments.package, arguments.registers)
    engine = Level(arguments.engine, ENGINE, directions, widths, {})
    blocks = {ENGINE: engine.module}
    top = Level(arguments.top, TOP, directions, widths, blocks)
    errors = []

    # Trace each engine status bit back to its macro
    progress("tracing the engines' bist_fail outputs to their macros")
    engine_macros = {}
    for bit in range(len(scan_chains.port_bits(engine.module, "bist_fail"))):
        registers = engine.sources(f"bist_fail[{bit}]", directions, blocks)
        if len(registers) != 1 or not scan_chains.FLOP.match(next(iter(registers))[0]):
            sys.exit(f"bist-scan-map: bist_fail[{bit}] of {ENGINE} comes from {sorted(registers)}, not one flop")
        cell, flop, _ = next(iter(registers))
        macros = {name for cell, name, _ in engine.sources(engine.bits[flop]["D"], directions, blocks)
                  if MACRO.match(cell)}
        if len(macros) != 1:
            sys.exit(f"bist-scan-map: the bist_fail[{bit}] flop {flop} compares {sorted(macros) or 'no macro'}")
        engine_macros[bit] = (macros.pop(), flop)

    # Trace each controller result register back to an engine's status bit
    progress("tracing the controller's fail_q registers to the engines")
    macros = {}
    for name, cell in top.cells.items():
        match = re.match(r"u_bist_control\.fail_q\[(\d+)\]", name)
        if not match or not scan_chains.FLOP.match(cell):
            continue
        index = int(match.group(1))
        found = [(instance, pin) for kind, instance, pin in top.sources(top.bits[name]["D"], directions, blocks)
                 if kind == ENGINE]
        if len(found) != 1:
            sys.exit(f"bist-scan-map: controller register {name} comes from {found or 'no engine'}")
        instance, pin = found[0]
        bit = int(re.fullmatch(r"bist_fail\[(\d+)\]", pin).group(1))
        macros[index] = (instance, bit, name)
    if sorted(macros) != list(range(32)):
        sys.exit(f"bist-scan-map: the controller has result registers for macros {sorted(macros)}, not 0 to 31")
    if len({(instance, bit) for instance, bit, _ in macros.values()}) != 32:
        errors.append("two controller registers read the same engine status bit")

    macro_rows = []
    macro_names = {}
    for index in range(32):
        instance, bit, register = macros[index]
        macro, flop = engine_macros[bit]
        wrapper = macro.rsplit(".", 1)[0]
        words, width = macro_size(engine.cells[macro], widths)
        engine_number = int(re.fullmatch(r"u_engine_(\d+)", instance).group(1))
        if wrapper not in WRAPPERS or index != 4 * engine_number + WRAPPERS.index(wrapper):
            errors.append(f"macro {index} is {instance}.{macro}, where the register map puts "
                          f"engine {index // 4} macro {index % 4}")
        macro_names[index] = f"{instance}.{wrapper}"
        address = base + 4 * index
        macro_rows.append([str(index), f"``{instance}``", f"``{macro}``", TABLES.get(wrapper, wrapper),
                           f"{words} x {width}", f"``bist_fail[{bit}]``", f"0x{address:03X} ``BIST_MACRO[{index}]``"])
    progress(f"32 macros mapped, {len(set(macro[0] for macro in macros.values()))} engines")

    # Trace the scan chains, the engine's first
    progress("tracing the scan chains")
    engine_chains = scan_chains.trace(engine.module, {}, scan_chains.port_bits(engine.module, "scan_in")[::-1],
                                      scan_chains.port_bits(engine.module, "scan_out")[::-1])
    block = {"chains": engine_chains, "widths": engine.module.widths}
    top_chains = scan_chains.trace(top.module, {ENGINE: block}, scan_chains.port_bits(top.module, "scan_in")[::-1],
                                   scan_chains.port_bits(top.module, "scan_out")[::-1])
    for level, chains in ((ENGINE, engine_chains), (TOP, top_chains)):
        for chain in chains:
            if chain["error"] or chain["output"] != f"scan_out[{chain['chain']}]":
                errors.append(f"{level} chain {chain['chain']}: {chain['error'] or 'ends at ' + str(chain['output'])}")

    engine_rows = []
    latches = {}
    for chain in engine_chains:
        names = [member for member in chain["members"] if scan_chains.LATCH.match(engine.cells[member])]
        latches[chain["chain"]] = names
        clocks = sorted({engine.clock_port(engine.bits[member]["CLK"], directions) for member in chain["members"]})
        engine_rows.append([str(chain["chain"]), f"``{chain['input']}``", f"``{chain['output']}``", " ".join(clocks),
                            str(chain["flops"]), " ".join(f"``{name}``" for name in names) or "none"])

    top_rows = []
    for chain in top_chains:
        members = [member for member in chain["members"]]
        clocks = {top.clock_port(top.bits[member]["CLK"], directions) for member in members}
        for segment in chain["segments"]:
            clocks.add(top.clock_port(top.bits[segment["instance"]]["clk"], directions))
        order = " ".join(segment["instance"].replace("u_engine_", "") for segment in chain["segments"])
        segment_flops = sorted({segment["flops"] for segment in chain["segments"]})
        if chain["segments"]:
            segments = (f"segment {chain['segments'][0]['segment']} of engines {order}, "
                        f"{'/'.join(str(flops) for flops in segment_flops)} flops each")
            if len({segment["segment"] for segment in chain["segments"]}) != 1:
                segments = ", ".join(f"{segment['instance']} segment {segment['segment']}"
                                     for segment in chain["segments"])
        else:
            segments = "none"
        top_latches = [member for member in members if scan_chains.LATCH.match(top.cells[member])]
        segment_latches = sorted({name for segment in chain["segments"] for name in latches[segment["segment"]]})
        latch_text = ""
        if chain["segments"]:
            latch_text = f"{' '.join(f'``{name}``' for name in segment_latches)} in each engine"
        if top_latches:
            latch_text = ", ".join(filter(None, [latch_text] + [f"``{name}``" for name in top_latches]))
        top_rows.append([str(chain["chain"]), f"``{chain['input']}``", f"``{chain['output']}``",
                         " ".join(sorted(clocks)), str(chain["flops"]), segments, str(chain["own_flops"]),
                         latch_text or "none"])
    progress(f"{len(engine_chains)} engine chains, {len(top_chains)} top chains")

    # Compare with the scan shift and BIST simulations
    progress("comparing with the simulations")
    for level, chains, log in ((ENGINE, engine_chains, arguments.scan_engine_log),
                               (TOP, top_chains, arguments.scan_top_log)):
        lengths, verdict = read_scan_log(log)
        if verdict != "PASS":
            errors.append(f"{level}: the scan shift log {log} reads {verdict or 'no verdict'}")
        if sorted(lengths) != [chain["chain"] for chain in chains]:
            errors.append(f"{level}: the scan shift log has {len(lengths)} chains, the netlist {len(chains)}")
        for chain in chains:
            simulated = lengths.get(chain["chain"])
            if simulated is not None and simulated != chain["flops"]:
                errors.append(f"{level} chain {chain['chain']}: the map has {chain['flops']} flops, the scan shift "
                              f"simulation {simulated}")
    simulated_macros, verdict = read_bist_log(arguments.bist_log)
    if verdict != "PASS":
        errors.append(f"the BIST log {arguments.bist_log} reads {verdict or 'no verdict'}")
    if sorted(simulated_macros) != list(range(32)):
        errors.append(f"the BIST log lists {len(simulated_macros)} macros, not 32")
    for index, name in macro_names.items():
        if index in simulated_macros and simulated_macros[index] != name:
            errors.append(f"macro {index}: the map has {name}, the BIST run {simulated_macros[index]}")

    if errors:
        for error in errors:
            print(f"bist-scan-map: error: {error}")
        print(f"bist-scan-map: FAIL, {len(errors)} errors, {arguments.out} not written")
        return 1

    # Write the map
    total = sum(chain["flops"] for chain in top_chains)
    longest = max(chain["flops"] for chain in top_chains)
    lines = [
        f".. Generated by scripts/bist_scan_map.py from the final netlists of engine run {arguments.engine_run}",
        f"   and top run {arguments.top_run}. Do not edit this file: run make bist-scan-map.",
        "",
        "BIST and scan map",
        "=================",
        "",
        f"This map is traced through the gates of the final netlists of engine run {arguments.engine_run} and",
        f"top run {arguments.top_run}. A later run can change the instance names and chain lengths below.",
        "",
        "Memory BIST",
        "-----------",
        "",
        "The BIST controller in the top (``u_bist_control``) tests the 32 macros of the eight engines at",
        "once. Each engine compares the read data of its own four macros and returns one status bit for",
        "each on ``bist_fail``. The controller keeps a state and a first failing address for each macro",
        f"index ``m``, and you read them in ``BIST_MACRO[m]`` at offset 0x{base:03X} + 4m: the state in bits",
        "1:0 (0 not run, 1 running, 2 passed, 3 failed) and the first failing address in bits 15:8.",
        "``STATUS.BIST_FAIL`` (bit 4) is set when any macro failed.",
        "",
        "The index is traced from each of the controller's result registers (``u_bist_control.fail_q[m]``)",
        "back to an engine's ``bist_fail`` output, and from that output's register in the engine back to",
        "the macro whose read data it compares.",
        "",
    ]
    lines += table(["m", "Engine", "Macro", "Table", "Words x bits", "Engine output", "Register"], macro_rows)
    lines += [
        "Scan chains",
        "-----------",
        "",
        f"The top has {len(top_chains)} chains and {total:,} scan flops, and its longest chain holds "
        f"{longest} flops.",
        f"Every chain but the last passes one segment of every engine. The engine has {len(engine_chains)} "
        "segments,",
        "and each ends on a lockup latch, so that the next engine's first flop takes the data half a cycle",
        "later. The last chain holds the top's ``pclk`` flops and passes no engine. Lengths count flops,",
        "not latches.",
        "",
        "Engine segments",
        "~~~~~~~~~~~~~~~",
        "",
        "Each latch is named as in the engine. In the top it sits under each engine instance (for example",
        "``u_engine_3/scan_lockup_0``).",
        "",
    ]
    lines += table(["Segment", "Scan in", "Scan out", "Clock", "Flops", "Lockup latch"], engine_rows)
    lines += [
        "Top chains",
        "~~~~~~~~~~",
        "",
        "The engines are listed in the order in which the chain passes them, and the top's own flops on",
        "each chain are counted apart.",
        "",
    ]
    lines += table(["Chain", "Scan in", "Scan out", "Clock", "Flops", "Engine segments", "Top flops",
                    "Lockup latches"], top_rows)
    lines += [
        "Checks",
        "------",
        "",
        f"When this map was written, the length of every chain ({len(engine_chains)} in the engine and "
        f"{len(top_chains)} in the top)",
        "equalled the length that the scan shift simulation (make check-scan-shift) measured, and the",
        "instance of every macro index equalled the one that the BIST simulation on the netlists (make",
        "check-bist-netlist) read back over APB. The script writes no map when any of them differ.",
    ]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    progress(f"PASS, wrote {arguments.out}: 32 macros, {len(engine_chains)} engine segments, "
             f"{len(top_chains)} top chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
