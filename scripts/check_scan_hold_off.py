#!/usr/bin/env python3
"""Scan paths held off by scan_en"""

import argparse
import gzip
import itertools
import os
import re
import sys

# Reuse the netlist and LEF readers of the BIST and scan map, without leaving bytecode in the checkout
sys.dont_write_bytecode = True
import bist_scan_map  # noqa: E402
from bist_scan_map import scan_chains  # noqa: E402

ENGINE = "bier_engine"
TOP = "bier_fwd"
ENABLE = "scan_en"
FLOP = scan_chains.FLOP
BUFFER = scan_chains.BUFFER
INVERTER = scan_chains.INVERTER
LATCH = re.compile(r"^(DLL|DHL)x\w+_ASAP7")
SCAN_IN = re.compile(r"scan_in\[\d+\]")
SCAN_OUT = re.compile(r"scan_out\[\d+\]")
ESCAPED_SELECT = re.compile(r"\\\S+\s+\[")
CASE = re.compile(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?\s*scan_en\s*\}?\s*\]\s*$")


def progress(message):
    print(f"scan-hold-off: {message}", flush=True)


class Failure(Exception):
    pass


def read_liberty(paths):
    """Pin directions, output functions and sequential groups of every cell."""
    cells = {}
    cell = None
    pin = None
    group = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*(cell|pin|ff|latch)\s*\(\s*\"?([^\")]*)\"?\s*\)", line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = {"pins": {}, "functions": {}, "ff": {}, "latch": {}}
                        cells[name] = cell
                        pin = group = None
                    elif kind == "pin" and cell is not None:
                        pin = name
                        group = None
                        cell["pins"].setdefault(pin, None)
                    elif cell is not None:
                        group = kind
                        pin = None
                    continue
                match = re.match(r"\s*(direction|function|next_state|clocked_on|data_in|enable)\s*:\s*\"?([^\";]*)\"?\s*;",
                                 line)
                if not match or cell is None:
                    continue
                attribute, value = match.group(1), match.group(2).strip()
                if attribute == "direction" and pin is not None:
                    cell["pins"][pin] = value
                elif attribute == "function" and pin is not None:
                    cell["functions"][pin] = value
                elif group is not None and attribute in ("next_state", "clocked_on", "data_in", "enable"):
                    cell[group][attribute] = value
    return cells


def evaluate(expression, values):
    """A Liberty Boolean expression with ! * + & | and parentheses."""
    words = re.findall(r"[A-Za-z_]\w*|[!*+&|()]|\S", expression)
    text = []
    for word in words:
        if word in ("*", "&"):
            text.append(" and ")
        elif word in ("+", "|"):
            text.append(" or ")
        elif word == "!":
            text.append(" not ")
        elif word in ("(", ")"):
            text.append(word)
        elif word in values:
            text.append(f"_{word}")
        else:
            raise Failure(f"cannot read the Liberty expression '{expression}'")
    return bool(eval("".join(text), {"__builtins__": {}}, {f"_{name}": value for name, value in values.items()}))


def confirm_cell(cell, kind, liberty):
    """The Liberty view of a cell behaves as its name says."""
    view = liberty.get(cell)
    if view is None:
        return f"{cell} is not in the Liberty files"
    inputs = sorted(pin for pin, direction in view["pins"].items() if direction == "input")
    function = {pin: re.sub(r"[\s()]", "", text) for pin, text in view["functions"].items()}
    if kind in ("buffer", "inverter"):
        expected = "A" if kind == "buffer" else "!A"
        if inputs != ["A"] or function.get("Y") != expected:
            return f"{cell} is not a {kind} in Liberty (inputs {inputs}, Y = {function.get('Y')})"
    elif kind == "latch":
        if view["latch"].get("data_in") != "D" or "Q" not in view["pins"]:
            return f"{cell} is not a latch from D to Q in Liberty"
    elif kind == "scan flop":
        state = view["ff"].get("next_state")
        if not state or not {"D", "SE", "SI", "CLK"} <= set(inputs):
            return f"{cell} has no next state over D, SE and SI in Liberty (inputs {inputs})"

        # With SE low the next state must follow D and never SI, and with SE high the reverse
        for enable, data, scan in itertools.product((0, 1), repeat=3):
            now = evaluate(state, {"D": data, "SE": enable, "SI": scan})
            other_data = evaluate(state, {"D": 1 - data, "SE": enable, "SI": scan})
            other_scan = evaluate(state, {"D": data, "SE": enable, "SI": 1 - scan})
            followed, ignored = (other_data, other_scan) if enable == 0 else (other_scan, other_data)
            if followed == now or ignored != now:
                return f"{cell}: next state '{state}' does not select {'D' if enable == 0 else 'SI'} with SE={enable}"
    return None


class Level:
    """One netlist, with the loads and drivers of every net."""

    def __init__(self, path, top, directions, widths, blocks):
        progress(f"reading {path}")
        try:
            modules = scan_chains.parse(path)
        except SystemExit as stop:
            raise Failure(f"{path}: unparsed netlist: {stop}")
        if top not in modules:
            raise Failure(f"{path} has no module {top}")

        # The reader drops a bit select that follows an escaped name, so refuse one
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if ESCAPED_SELECT.search(line):
                    raise Failure(f"{path}:{number}: unparsed bit select of an escaped name: {line.strip()[:80]}")
        module = modules[top]
        self.path = path
        self.module = module
        self.inputs = set()
        self.outputs = set()
        for name, kind in module.ports.items():
            if kind not in ("input", "output"):
                raise Failure(f"{path}: port {name} is {kind}")
            bits = scan_chains.port_bits(module, name)
            (self.inputs if kind == "input" else self.outputs).update(bits)
        self.cells = {}
        self.bits = {}
        self.loads = {}
        self.drivers = {}

        # Index every pin, and fail on a connection that was not read in full
        for cell, name, pins in module.instances:
            if cell in blocks:
                pin_widths = blocks[cell].widths
                pin_directions = {bit: kind for port, kind in blocks[cell].ports.items()
                                  for bit in scan_chains.port_bits(blocks[cell], port)}
            elif cell in directions:
                pin_widths = widths.get(cell, {})
                pin_directions = directions[cell]
            else:
                raise Failure(f"{path}: no LEF or netlist for the cell {cell} of {name}")
            for pin, nets in pins.items():
                width = pin_widths.get(pin)
                count = 1 if width is None else abs(width[0] - width[1]) + 1
                if nets and len(nets) != count:
                    raise Failure(f"{path}: unparsed connection of {name} pin {pin}: {len(nets)} nets for {count} bits")
            bits = scan_chains.expand_bus(pins, pin_widths)
            for pin in pin_directions:
                if pin_directions[pin] == "input" and pin not in bits:
                    raise Failure(f"{path}: {cell} {name} leaves its input {pin} unconnected or unread")
            self.cells[name] = cell
            self.bits[name] = bits
            for pin, net in bits.items():
                direction = pin_directions.get(pin)
                if direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                elif direction == "output":
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    raise Failure(f"{path}: {cell} {name} pin {pin} is {direction or 'not in its LEF'}")

        # Take an assign as a buffer from its right side to its left
        for left, right in module.assigns:
            if not scan_chains.TOKEN.fullmatch(left) or not scan_chains.TOKEN.fullmatch(right):
                raise Failure(f"{path}: unparsed assign {left} = {right}")
            name = f"assign {left}"
            self.cells[name] = "assign"
            self.bits[name] = {"A": right, "Y": left}
            self.loads.setdefault(right, []).append((name, "A"))
            self.drivers.setdefault(left, []).append((name, "Y"))
        used = sum(1 for bits in self.bits.values() if bits)
        progress(f"{top}: {len(self.cells)} instances, {used} with connections, {len(self.loads)} loaded nets")

    def kind(self, name, blocks):
        cell = self.cells[name]
        if cell == "assign" or BUFFER.match(cell):
            return "buffer"
        if INVERTER.match(cell):
            return "inverter"
        if LATCH.match(cell):
            return "latch"
        if FLOP.match(cell):
            return "scan flop"
        if cell in blocks:
            return "block"
        return "other"

    def forward(self, start, blocks):
        """The scan loads of a net through buffers, inverters and latches, and every other load as an error."""
        reached = {}
        passed = {"buffer": 0, "inverter": 0, "latch": 0}
        errors = []
        pending = [start]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                if SCAN_OUT.fullmatch(net):
                    reached.setdefault("scan_out port", set()).add(net)
                else:
                    errors.append(f"reaches the output port {net}")
            for name, pin in self.loads.get(net, []):
                kind = self.kind(name, blocks)
                cell = self.cells[name]
                if kind in ("buffer", "inverter") and pin == "A" or kind == "latch" and pin == "D":
                    passed[kind] += 1
                    output = self.bits[name].get("Y" if kind != "latch" else "Q")
                    if output is not None:
                        pending.append(output)
                elif kind == "scan flop" and pin == "SI":
                    reached.setdefault("scan flop SI", set()).add(name)
                elif kind == "block" and SCAN_IN.fullmatch(pin):
                    reached.setdefault(f"{cell} scan_in", set()).add(f"{name}/{pin}")
                else:
                    what = {"other": "a logic or macro pin", "block": "a block pin"}.get(kind, f"a {kind} pin")
                    errors.append(f"reaches {what}: {cell} {name} pin {pin} (net {net})")
        if not reached and not errors:
            errors.append("reaches no scan input and no scan_out port")
        return reached, passed, errors

    def enable_source(self, net, port):
        """Follow a scan enable back through buffers and inverters to its port."""
        inversions = 0
        path = []
        seen = set()
        while True:
            if net in seen:
                return f"loops at net {net}", path
            seen.add(net)
            if net in self.inputs:
                if net != port:
                    return f"comes from the input port {net}, not {port}", path
                if inversions % 2:
                    return f"is {port} through {inversions} inverters", path
                return None, path
            drivers = self.drivers.get(net, [])
            if re.fullmatch(r"\d+'[bB][01]", net):
                return f"is tied to {net}", path
            if len(drivers) != 1:
                what = "no driver" if not drivers else f"{len(drivers)} drivers"
                return f"comes from net {net}, which has {what}", path
            name, pin = drivers[0]
            cell = self.cells[name]
            if pin != "Y" or not (cell == "assign" or BUFFER.match(cell) or INVERTER.match(cell)):
                return f"comes from {cell} {name} pin {pin} (net {net})", path
            path.append(f"{cell} {name}")
            if INVERTER.match(cell):
                inversions += 1
            net = self.bits[name].get("A")
            if net is None:
                return f"comes from {cell} {name}, whose input is open", path


def check_enables(level, names, pin, port, errors):
    """Every named instance's enable pin traces back to the port, and the longest path."""
    longest = 0
    for name in names:
        net = level.bits[name].get(pin)
        if net is None:
            errors.append(f"{level.module.name}: {pin} of {level.cells[name]} {name} is unconnected")
            continue
        problem, path = level.enable_source(net, port)
        longest = max(longest, len(path))
        if problem:
            through = f" (through {', '.join(path)})" if path else ""
            errors.append(f"{level.module.name}: {pin} of {level.cells[name]} {name} {problem}{through}")
    return longest


def check_cones(level, starts, blocks, label, errors):
    """Forward cones of the start nets, with counts of what they pass and reach."""
    reached = {}
    passed = {"buffer": 0, "inverter": 0, "latch": 0}
    for start, net in starts:
        if net is None:
            errors.append(f"{level.module.name}: {start} is unconnected")
            continue
        found, through, problems = level.forward(net, blocks)
        for kind, items in found.items():
            reached.setdefault(kind, set()).update(items)
        for kind in passed:
            passed[kind] += through[kind]
        errors.extend(f"{level.module.name}: {start} {problem}" for problem in problems)
    counts = ", ".join(f"{kind} {len(items)}" for kind, items in sorted(reached.items())) or "nothing"
    progress(f"{label}: reach {counts}")
    progress(f"{label}: pass {passed['buffer']} buffers, {passed['inverter']} inverters, {passed['latch']} latches")
    return reached


def check_cells(levels, liberty, errors):
    """Every buffer, inverter, latch and scan flop used behaves in Liberty as its name says."""
    kinds = {}
    for level in levels:
        for cell in set(level.cells.values()):
            if cell == "assign":
                continue
            for kind, pattern in (("buffer", BUFFER), ("inverter", INVERTER), ("latch", LATCH), ("scan flop", FLOP)):
                if pattern.match(cell):
                    kinds[cell] = kind
    for cell, kind in sorted(kinds.items()):
        problem = confirm_cell(cell, kind, liberty)
        if problem:
            errors.append(problem)
    summary = {}
    for kind in kinds.values():
        summary[kind] = summary.get(kind, 0) + 1
    progress("cell types against Liberty: " + ", ".join(f"{count} {kind}" for kind, count in sorted(summary.items())))
    if not any(kind == "scan flop" for kind in kinds.values()):
        errors.append("no scan flop type in either netlist")


def check_case_analysis(paths, errors):
    for path in paths:
        with open(path) as handle:
            values = [match.group(1) for match in map(CASE.match, handle) if match]
        held = values == ["0"]
        progress(f"{path}: scan_en {'held at 0' if held else 'not held at 0'} by case analysis")
        if not held:
            errors.append(f"{path} does not hold scan_en at 0 by set_case_analysis (it sets {values or 'none'})")


def run(arguments, errors):
    # Read the inputs, all of which must exist
    paths = [arguments.top, arguments.engine] + arguments.lef + arguments.liberty + arguments.case_sdc
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise Failure(f"missing file {', '.join(missing)}")
    progress(f"reading {len(arguments.lef)} LEF files")
    try:
        directions, widths = bist_scan_map.read_lefs(arguments.lef)
    except SystemExit as stop:
        raise Failure(str(stop))
    progress(f"reading {len(arguments.liberty)} Liberty files")
    liberty = read_liberty(arguments.liberty)
    if not liberty:
        raise Failure("no cells in the Liberty files")
    check_case_analysis(arguments.case_sdc, errors)
    engine = Level(arguments.engine, ENGINE, directions, widths, {})
    blocks = {ENGINE: engine.module}
    top = Level(arguments.top, TOP, directions, widths, blocks)
    check_cells([engine, top], liberty, errors)

    # Find the engines and the scan pins
    engines = sorted(name for name, cell in top.cells.items() if cell == ENGINE)
    scan_out = [(f"{name}/{pin}", net) for name in engines for pin, net in top.bits[name].items()
                if SCAN_OUT.fullmatch(pin)]
    engine_scan_in = [(port, port) for port in sorted(engine.inputs) if SCAN_IN.fullmatch(port)]
    progress(f"{len(engines)} engines in {TOP} {' '.join(engines)}".rstrip())
    progress(f"{len(scan_out)} engine scan_out pins in {TOP}, {len(engine_scan_in)} scan_in ports in {ENGINE}")
    for level in (engine, top):
        if ENABLE not in level.inputs:
            raise Failure(f"{level.module.name} has no input port {ENABLE}")
    if not engines:
        raise Failure(f"no {ENGINE} instance in {TOP}")
    if not scan_out:
        raise Failure(f"no scan_out pin on the {ENGINE} instances")
    if not engine_scan_in:
        raise Failure(f"no scan_in port on {ENGINE}")

    # Follow the engines' scan_out pins in the top, and the scan_in ports in the engine
    progress(f"following the engine scan_out pins through {TOP}")
    check_cones(top, scan_out, blocks, f"{TOP} engine scan_out pins", errors)
    progress(f"following the scan_in ports through {ENGINE}")
    check_cones(engine, engine_scan_in, {}, f"{ENGINE} scan_in ports", errors)

    # Trace every scan enable back to scan_en
    for level in (engine, top):
        flops = sorted(name for name, cell in level.cells.items() if FLOP.match(cell))
        if not flops:
            errors.append(f"{level.module.name}: no scan flop")
        progress(f"tracing SE of {len(flops)} scan flops in {level.module.name} to {ENABLE}")
        longest = check_enables(level, flops, "SE", ENABLE, errors)
        progress(f"{level.module.name}: {len(flops)} SE pins traced, at most {longest} buffers and inverters deep")
    progress(f"tracing scan_en of {len(engines)} engines in {TOP} to {ENABLE}")
    longest = check_enables(top, engines, ENABLE, ENABLE, errors)
    progress(f"{TOP}: {len(engines)} engine scan_en pins traced, at most {longest} buffers and inverters deep")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help=f"the {TOP} gate netlist")
    parser.add_argument("--engine", required=True, help=f"the {ENGINE} gate netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells and macros")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the buffers, inverters and registers")
    parser.add_argument("--case-sdc", nargs="*", default=[], help="constraints that must hold scan_en at 0")
    arguments = parser.parse_args()

    errors = []
    try:
        run(arguments, errors)
    except Failure as failure:
        errors.append(str(failure))
    for error in errors:
        print(f"scan-hold-off: error: {error}")
    if errors:
        print(f"scan-hold-off: FAIL, {len(errors)} errors")
        return 1
    print("scan-hold-off: PASS, the engine scan pins reach only scan inputs and chain ports, "
          "and every SE follows scan_en")
    return 0


if __name__ == "__main__":
    sys.exit(main())
