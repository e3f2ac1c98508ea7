#!/usr/bin/env python3
# ============================================================================
# eco_patch.py
# Functional patch between two synthesized netlists
# ============================================================================

"""Compares the released and the patched netlist of the top, register by
register, and writes the cells that the layout must take in as a Tcl file
for the ECO stage.

Registers are matched by name. The patch holds the registers that only the
patched netlist has, and the logic cones in front of them and of the
changed registers, cut at registers, ports, partition pins and constants.
Gate and net names are not matched."""

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def lef_directions(paths):
    """Pin directions of every cell and block in the given LEF files."""
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return token


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0], value[1:].replace("_", "")
    width = int(width)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + b for b in bits]


def read_netlist(path):
    """Ports with their directions and bit names, and cells."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        direction = match.group(1)
        for name in match.group(5).split(","):
            name = name.strip()
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                step = 1 if high >= low else -1
                for bit in range(low, high + step, step):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    cells = {}
    body = text[text.index(");") + 2:]
    for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);\s*$",
                             body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("input", "output", "inout", "wire", "module", "assign"):
            continue
        pins = {}
        for pin_match in re.finditer(r"\.([A-Za-z0-9_]+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", connections, re.S):
            pin, expr = pin_match.groups()
            expr = expr.strip()
            if expr == "":
                continue
            if expr.startswith("{"):
                items = [item.strip() for item in expr[1:-1].split(",")]
            else:
                items = [expr]
            bits = []
            for item in items:
                if "'" in item and not item.startswith("\\"):
                    bits.extend(constant_bits(item))
                else:
                    bits.append(net_name(item.strip()))
            pins[pin] = bits
        cells[net_name(name)] = (master, pins)
    if "assign" in re.findall(r"^\s*(assign)\b", body, re.M):
        sys.exit("eco_patch: %s has assign statements, which this reader does not take" % path)
    return ports, cells


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

def register_base(name):
    return name.split("$", 1)[0]


class Design:
    def __init__(self, path, directions):
        self.ports, self.cells = read_netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, bits in pins.items():
                direction = self.direction(master, pin)
                for index, net in enumerate(bits):
                    key = (name, pin, index if len(bits) > 1 else None)
                    if direction == "OUTPUT":
                        if net in self.driver:
                            sys.exit("eco_patch: net %s has two drivers in %s" % (net, path))
                        self.driver[net] = key
                    else:
                        self.loads[net].append(key)
        self.registers = {}
        for name, (master, _) in self.cells.items():
            if SEQUENTIAL.match(master):
                base = register_base(name)
                if base in self.registers:
                    sys.exit("eco_patch: two registers named %s" % base)
                self.registers[base] = name

    def direction(self, master, pin):
        pins = self.directions.get(master)
        if pins is None:
            sys.exit("eco_patch: no LEF view of %s" % master)
        if pin not in pins:
            sys.exit("eco_patch: %s has no pin %s in its LEF" % (master, pin))
        return pins[pin]

    def is_leaf(self, name):
        master = self.cells[name][0]
        return not SEQUENTIAL.match(master) and master in self.directions and \
            not master.startswith("bin_bank")

    def source(self, net):
        """Where a net comes from, named so that both netlists agree, or
        None for the output of a combinational gate."""
        if net.startswith("1'b"):
            return ("const", net)
        if net in self.ports and self.ports[net] == "input":
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        cell, pin, index = self.driver[net]
        master = self.cells[cell][0]
        if SEQUENTIAL.match(master):
            return ("reg", register_base(cell), pin)
        if not self.is_leaf(cell):
            return ("block", cell, pin, index)
        return None

    def input_pins(self, name):
        master, pins = self.cells[name]
        return [(pin, bits) for pin, bits in sorted(pins.items())
                if self.direction(master, pin) != "OUTPUT"]

    def cone(self, nets):
        """Combinational gates behind the nets, cut at named sources."""
        gates = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.source(net) is not None:
                continue
            cell = self.driver[net][0]
            if cell in gates:
                continue
            gates.add(cell)
            for _, bits in self.input_pins(cell):
                stack.extend(bits)
        return gates


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def wildcard(pattern):
    """A name pattern in which * is the only wildcard, as in the sign-off
    configuration, so that brackets stand for themselves."""
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


def compare(old, new, patterns):
    """New registers by name, and the existing ones that the patch changes.
    Synthesis restructures unchanged logic too, so a changed register is
    named from the RTL patch rather than found by structure, and the
    equivalence of the result with the patched RTL is proved at sign-off."""
    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    changed = []
    for pattern in patterns:
        matches = [base for base in sorted(set(new.registers) & set(old.registers))
                   if wildcard(pattern).fullmatch(base)]
        if not matches:
            sys.exit("eco_patch: no register matches %s" % pattern)
        changed.extend(matches)
    return added, removed, sorted(set(changed))


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def tcl_word(text):
    return "{" + text + "}"


def write_patch(path, old, new, added, changed):
    roots = []
    for base in added + changed:
        for _, bits in new.input_pins(new.registers[base]):
            roots.extend(bits)
    gates = sorted(new.cone(roots))

    net_ids = {}

    def endpoint(net):
        """How the ECO stage finds a net in the routed database."""
        origin = new.source(net)
        if origin is None:
            if net not in net_ids:
                net_ids[net] = "eco_net_%d" % len(net_ids)
            return ["new", net_ids[net]]
        kind = origin[0]
        if kind == "const":
            return ["const", net[-1]]
        if kind == "port":
            return ["port", net]
        if kind == "reg":
            _, base, pin = origin
            if base in old.registers:
                return ["reg", old.registers[base], pin]
            return ["newreg", new.registers[base], pin]
        if kind == "block":
            _, cell, pin, index = origin
            return ["block", cell, pin if index is None else "%s[%d]" % (pin, len(new.cells[cell][1][pin]) - 1 - index)]
        sys.exit("eco_patch: %s is undriven in the patched netlist" % net)

    lines = ["# Functional patch of the top, written by scripts/eco_patch.py.",
             "# Generated: do not edit.", ""]
    lines.append("set eco_gates {")
    for name in gates:
        master, pins = new.cells[name]
        connections = []
        for pin, bits in sorted(pins.items()):
            if new.direction(master, pin) == "OUTPUT":
                connections.append([pin, "out"] + endpoint(bits[0]))
            else:
                connections.append([pin, "in"] + endpoint(bits[0]))
        lines.append("  {%s %s {%s}}" % (tcl_word(name), master,
                     " ".join("{" + " ".join(tcl_word(w) for w in c) + "}" for c in connections)))
    lines.append("}")
    lines.append("")
    lines.append("set eco_registers {")
    for base in added:
        name = new.registers[base]
        master, pins = new.cells[name]
        connections = []
        for pin, bits in sorted(pins.items()):
            if new.direction(master, pin) == "OUTPUT":
                connections.append([pin, "out", "newreg", name, pin])
            elif pin == "CLK":
                origin = new.source(bits[0])
                if origin[0] != "port":
                    sys.exit("eco_patch: new register %s is clocked by %s, not a clock port" % (name, bits[0]))
                connections.append([pin, "clock", bits[0]])
            else:
                connections.append([pin, "in"] + endpoint(bits[0]))
        lines.append("  {%s %s {%s}}" % (tcl_word(name), master,
                     " ".join("{" + " ".join(tcl_word(w) for w in c) + "}" for c in connections)))
    lines.append("}")
    lines.append("")
    lines.append("set eco_changed {")
    for base in changed:
        name = new.registers[base]
        master, pins = new.cells[name]
        for pin, bits in new.input_pins(name):
            if pin == "CLK":
                continue
            lines.append("  {%s %s %s}" % (tcl_word(old.registers[base]), pin,
                         " ".join(tcl_word(w) for w in endpoint(bits[0]))))
    lines.append("}")
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changed", action="append", default=[])
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    old = Design(args.old, directions)
    new = Design(args.new, directions)
    added, removed, changed = compare(old, new, args.changed)
    if removed:
        sys.exit("eco_patch: the patch removes registers, which this flow does not take: %s" % " ".join(removed))
    gates = write_patch(args.patch, old, new, added, changed)

    with open(args.report, "w") as report:
        report.write("registers_added    %d\n" % len(added))
        report.write("registers_changed  %d\n" % len(changed))
        report.write("gates              %d\n" % len(gates))
        for base in added:
            report.write("added    %s\n" % base)
        for base in changed:
            report.write("changed  %s\n" % base)
    print(open(args.report).read().split("added")[0].strip())


if __name__ == "__main__":
    main()
