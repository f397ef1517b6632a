#!/usr/bin/env python3
"""Hold-repair cells by what they end at"""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

MACROS = ("fakeregfile_128x64", "fakeram_256x64", "fakeram7_128x64")
SEQUENTIAL = re.compile(r"(ASYNC_DFF|DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"SDF")
BUFFER = re.compile(r"(BUF|INV|HB)")
HOLD_NAME = re.compile(r"hold\d+$")

# A hold cell whose chain reaches loads of several classes is counted once, under the
# first of these that it reaches, so the classes add up to the total. The scan class
# comes first because it is the one that scan reordering can remove.
CLASSES = ("scan-in", "sram", "flop-data", "port", "other")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{}.,;:#=])
""", re.VERBOSE | re.DOTALL)
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


def base_name(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def read_lefs(paths):
    """Size and pin directions of every MACRO in the LEF files."""
    cells = {}
    for path in paths:
        try:
            with open(path) as lef:
                lines = lef.readlines()
        except OSError as error:
            raise NetlistError(f"cannot read LEF {path} ({error.strerror})")
        macro = None
        pin = None
        found = 0
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                cells[macro] = {"area": None, "pins": {}}
                found += 1
            elif macro is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4:
                cells[macro]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                cells[macro]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
        if found == 0:
            raise NetlistError(f"LEF {path} defines no MACRO")
        print(f"hold_cells: read {found} cells from {path}")
    return cells


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        tokens.append((kind, match.group(), match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
    return tokens


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.index = 0
        self.vectors = {}
        self.ports = {}
        self.instances = []
        self.aliases = []

    def fail(self, message):
        if self.index < len(self.tokens):
            position = self.tokens[self.index][2]
            line = self.text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: {message}, at {self.tokens[self.index][1]!r}")
        raise NetlistError(f"end of file: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None, kind=None):
        if self.index >= len(self.tokens):
            self.fail(f"expected {expected or kind}")
        token_kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}")
        if kind is not None and token_kind not in kind:
            self.fail(f"expected {' or '.join(kind)}")
        self.index += 1
        return value

    def identifier(self):
        value = self.take(kind=("name", "escaped"))
        if value.startswith("\\"):
            plain = value[1:]
            return plain if PLAIN_NAME.match(plain) else value
        return value

    def integer(self):
        value = self.take(kind=("number",))
        if not value.isdigit():
            self.fail("expected a plain integer")
        return int(value)

    def bit_range(self):
        self.take("[")
        high = self.integer()
        low = high
        if self.peek() == ":":
            self.take(":")
            low = self.integer()
        self.take("]")
        return high, low

    @staticmethod
    def bits(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        """Net names of one connection, with None for a constant bit."""
        if self.peek() == "{":
            self.take("{")
            nets = self.expression()
            while self.peek() == ",":
                self.take(",")
                nets.extend(self.expression())
            self.take("}")
            return nets
        if self.index < len(self.tokens) and self.tokens[self.index][0] == "number":
            value = self.take()
            width = re.match(r"(\d*)\s*'", value)
            return [None] * (int(width.group(1)) if width and width.group(1) else 1)
        name = self.identifier()
        if self.peek() == "[":
            high, low = self.bit_range()
            return self.bits(name, high, low)
        if name in self.vectors:
            return self.bits(name, *self.vectors[name])
        return [name]

    def declaration(self, keyword):
        bounds = self.bit_range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if bounds is not None:
                self.vectors[name] = bounds
            if keyword in ("input", "output", "inout"):
                for net in self.bits(name, *bounds) if bounds else [name]:
                    self.ports[net] = keyword
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self):
        master = self.identifier()
        if self.peek() == "#":
            self.fail("parameters on an instance are not expected in a gate-level netlist")
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"instance {name}: expected a named connection")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
            elif self.peek() != ")":
                self.fail(f"instance {name}: expected ',' or ')'")
        self.take(")")
        self.take(";")
        self.instances.append((name, master, pins))

    def module(self):
        self.take("module")
        name = self.identifier()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.identifier()
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word is None:
                self.fail(f"module {name} has no endmodule")
            if word == "endmodule":
                self.take()
                return name
            if word in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(word)
            elif word == "assign":
                self.take()
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    self.fail("assignment of unequal widths")
                self.aliases.extend(zip(target, source))
            elif self.tokens[self.index][0] in ("name", "escaped"):
                self.instance()
            else:
                self.fail("unparsed statement")

    def parse(self):
        modules = []
        while self.peek() is not None:
            if self.peek() != "module":
                self.fail("expected module")
            modules.append(self.module())
        if not modules:
            raise NetlistError("no module")
        if len(modules) > 1:
            raise NetlistError(f"{len(modules)} modules ({', '.join(modules[:4])}), a flat netlist has one")
        return modules[0]


class Design:
    def __init__(self, parser, cells):
        self.cells = cells
        self.instances = parser.instances
        self.ports = parser.ports

        # Join the nets that an assign makes one
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for target, source in parser.aliases:
            if target is not None and source is not None:
                parent[find(target)] = find(source)
        self.find = find
        self.outputs = {find(net) for net, direction in self.ports.items() if direction == "output"}
        self.inputs = {find(net) for net, direction in self.ports.items() if direction == "input"}

        # Index every connection by net
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for index, (name, master, pins) in enumerate(self.instances):
            directions = cells.get(master, {}).get("pins", {})
            for pin, nets in pins.items():
                for net in nets:
                    if net is None:
                        continue
                    net = find(net)
                    if directions.get(pin) == "OUTPUT":
                        self.drivers[net].append((index, pin))
                    else:
                        self.loads[net].append((index, pin))

    def master_base(self, index):
        return base_name(self.instances[index][1])

    def single_net(self, index, pin):
        nets = self.instances[index][2].get(pin, [])
        if len(nets) != 1 or nets[0] is None:
            return None
        return self.find(nets[0])

    def buffer_pins(self, index):
        """Input and output of a plain buffer, inverter or delay cell, else None."""
        if not BUFFER.match(self.master_base(index)):
            return None, None
        return self.signal_pins(index)

    def signal_pins(self, index):
        """The single input and the output of a buffer-like cell."""
        master = self.instances[index][1]
        pins = self.cells[master]["pins"]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None, None
        return inputs[0], outputs[0]


def classify(design, index, pin):
    master = design.instances[index][1]
    base = base_name(master)
    if master in MACROS:
        return "sram"
    if SCAN_FLOP.match(base) and pin == "SI":
        return "scan-in"
    if SEQUENTIAL.match(base) and pin not in ("SI", "CLK"):
        return "flop-data"
    return "other"


def hold_classes(design, holds):
    """Classes of the first loads beyond each hold cell, through hold cells, buffers and inverters."""
    outputs = {}
    for index in holds:
        _, output_pin = design.signal_pins(index)
        outputs[index] = design.single_net(index, output_pin)

    # Walk on through plain buffers and inverters as well, because they end no timing
    # path: a hold cell in front of the inverter of a flop's QN pads the SRAM pin or D
    # pin behind it, not the inverter.
    reached = {}
    mixed = Counter()
    buffered = Counter()
    dangling = 0
    for index in holds:
        classes = set()
        direct = set()
        seen = {index}
        pending = [(outputs[index], False)]
        while pending:
            net, behind_buffer = pending.pop()
            if net is None:
                continue
            if net in design.outputs:
                classes.add("port")
                if not behind_buffer:
                    direct.add("port")
            for load, pin in design.loads[net]:
                if load in seen:
                    continue
                if load in holds:
                    seen.add(load)
                    pending.append((outputs[load], behind_buffer))
                    continue
                input_pin, output_pin = design.buffer_pins(load)
                if pin == input_pin:
                    seen.add(load)
                    pending.append((design.single_net(load, output_pin), True))
                else:
                    classes.add(classify(design, load, pin))
                    if not behind_buffer:
                        direct.add(classify(design, load, pin))
        if not classes:
            dangling += 1
            classes.add("other")
            direct.add("other")
        reached[index] = next(name for name in CLASSES if name in classes)
        if len(classes) > 1:
            mixed[reached[index]] += 1
        if reached[index] not in direct:
            buffered[reached[index]] += 1
    return reached, mixed, buffered, dangling


def scan_hops(design, holds):
    """Trace every scan input back through buffers to its launching flop or port."""
    scan = {"hops": 0, "hops_with_hold": 0, "hold_cells_on_hops": 0, "heads": 0, "heads_with_hold": 0,
            "hold_cells_on_heads": 0}
    odd = Counter()
    for index, (name, master, pins) in enumerate(design.instances):
        if not SCAN_FLOP.match(base_name(master)) or "SI" not in pins:
            continue
        net = design.single_net(index, "SI")
        found = 0
        source = "a loop of buffers"
        for _ in range(1000):
            if net is None:
                source = "a constant"
                break
            if net in design.inputs:
                source = "port"
                break
            drivers = design.drivers[net]
            if len(drivers) != 1:
                source = "no driver" if not drivers else "several drivers"
                break
            driver = drivers[0][0]
            if driver in holds:
                found += 1
            elif not BUFFER.match(design.master_base(driver)):
                source = "flop" if SEQUENTIAL.match(design.master_base(driver)) else "logic"
                break
            input_pin, _ = design.signal_pins(driver)
            net = design.single_net(driver, input_pin)
        if source == "port":
            scan["heads"] += 1
            scan["heads_with_hold"] += found > 0
            scan["hold_cells_on_heads"] += found
        elif source == "flop":
            scan["hops"] += 1
            scan["hops_with_hold"] += found > 0
            scan["hold_cells_on_hops"] += found
        else:
            odd[source] += 1
    return scan, odd


def parse_arguments():
    parser = argparse.ArgumentParser(description="Count hold-repair cells by the pins they end at.")
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, repeated")
    parser.add_argument("--max-total", type=int, required=True)
    parser.add_argument("--max-scan-in", type=int, required=True)
    parser.add_argument("--out", help="JSON file for the table")
    return parser.parse_args()


def measure(arguments):
    cells = read_lefs(arguments.lef)

    # Read the netlist
    try:
        with open(arguments.netlist) as netlist:
            text = netlist.read()
    except OSError as error:
        raise NetlistError(f"cannot read {arguments.netlist} ({error.strerror})")
    print(f"hold_cells: reading {arguments.netlist}")
    parser = Parser(text)
    module = parser.parse()
    design = Design(parser, cells)
    if not design.instances:
        raise NetlistError(f"module {module} has no instances")
    print(f"hold_cells: module {module}, {len(design.instances)} instances, {len(design.ports)} port bits")

    # Refuse masters that neither the LEFs nor the macro list know
    unknown = sorted({master for _, master, _ in design.instances if master not in cells and master not in MACROS})
    if unknown:
        raise NetlistError(f"masters in no LEF: {', '.join(unknown[:6])}")

    # Find the hold cells
    holds = set()
    for index, (name, master, _) in enumerate(design.instances):
        if not HOLD_NAME.match(name.lstrip("\\")):
            continue
        if cells.get(master, {}).get("area") is None:
            raise NetlistError(f"hold cell {name} is a {master}, which has no SIZE in the LEFs")
        input_pin, output_pin = design.signal_pins(index)
        if input_pin is None:
            raise NetlistError(f"hold cell {name} is a {master}, which is not a one-input cell")
        if design.single_net(index, output_pin) is None:
            raise NetlistError(f"hold cell {name} has no single net on {output_pin}")
        holds.add(index)
    flops = sum(1 for _, master, _ in design.instances if SEQUENTIAL.match(base_name(master)))
    if not holds and not flops:
        raise NetlistError("no hold cells and no flip-flops, so this is not the block's netlist")
    print(f"hold_cells: {len(holds)} hold cells among {flops} sequential cells")

    # Sort them by what they end at
    reached, mixed, buffered, dangling = hold_classes(design, holds)
    table = []
    for name in CLASSES + ("total",):
        members = [index for index in holds if name == "total" or reached[index] == name]
        masters = Counter(design.master_base(index) for index in members)
        area = sum(cells[design.instances[index][1]]["area"] for index in members)
        table.append({"class": name, "cells": len(members), "area_um2": round(area, 3),
                      "through_buffer": buffered[name] if name != "total" else sum(buffered.values()),
                      "several_classes": mixed[name] if name != "total" else sum(mixed.values()),
                      "masters": dict(masters.most_common())})

    scan, odd = scan_hops(design, holds)
    scan["dangling"] = dangling
    return table, scan, odd


def main():
    arguments = parse_arguments()
    try:
        table, scan, odd = measure(arguments)
    except NetlistError as error:
        print(f"hold_cells: {arguments.netlist}: {error}: FAIL")
        sys.exit(2)

    # Report
    # "through buffer" counts the cells that reach their class only behind a plain buffer or
    # inverter, and "several" those that also reach loads of a later class.
    print(f"hold_cells: {'class':<10} {'cells':>6} {'area um2':>9} {'through buffer':>15} {'several':>8}  masters")
    for row in table:
        masters = ", ".join(f"{master} {count}" for master, count in row["masters"].items()) or "none"
        print(f"hold_cells: {row['class']:<10} {row['cells']:>6} {row['area_um2']:>9.1f} "
              f"{row['through_buffer']:>15} {row['several_classes']:>8}  {masters}")
    if scan["dangling"]:
        print(f"hold_cells: {scan['dangling']} cells reach no load and are counted as other")
    print(f"hold_cells: scan hops with a hold cell {scan['hops_with_hold']} of {scan['hops']}, "
          f"{scan['hold_cells_on_hops']} hold cells on them")
    print(f"hold_cells: scan inputs fed from scan_in ports {scan['heads']}, "
          f"{scan['heads_with_hold']} of them with a hold cell, {scan['hold_cells_on_heads']} hold cells on them")
    for source, count in sorted(odd.items()):
        print(f"hold_cells: {count} scan inputs traced back to {source}, counted as neither hop nor head")

    total = table[-1]["cells"]
    scan_in = table[0]["cells"]
    verdict = "PASS" if total <= arguments.max_total and scan_in <= arguments.max_scan_in else "FAIL"
    if arguments.out:
        with open(arguments.out, "w") as out:
            json.dump({"generator": "checks/hold_cells.py", "netlist": arguments.netlist, "classes": table,
                       "scan": scan, "limits": {"total": arguments.max_total, "scan_in": arguments.max_scan_in},
                       "verdict": verdict}, out, indent=1)
            out.write("\n")
        print(f"hold_cells: wrote {arguments.out}")
    print(f"hold_cells: hold-repair cells {total}, limit {arguments.max_total}, "
          f"at scan inputs {scan_in}, limit {arguments.max_scan_in}: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
