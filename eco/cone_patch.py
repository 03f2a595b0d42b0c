#!/usr/bin/env python3
# =============================================================================
# cone_patch.py
# Fan-in cones of changed registers, as an ECO patch
# =============================================================================

# Reads the synthesized netlist of the patched RTL and writes, for each
# register whose name matches a --changed pattern, the combinational gates
# between its D pin and the registers, macros and ports that feed it. The
# ECO script (eco/counters.tcl) builds these gates in the routed database.
# Register names are the synthesized ones, which the routed database keeps;
# gate and net names are new.
#
# Patch lines, tab separated:
#   register NAME MASTER        a changed register of the patched netlist
#   cell     NAME MASTER        a gate to build
#   connect  INSTANCE PIN REF   a pin of a new gate, or a register's D pin
# A REF is net:N (a new net), q:REGISTER:PIN (a register output), macro:
# INSTANCE:PIN (a macro output bit) or port:NAME (a top input bit).

import argparse
import collections
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")

# Registers and clock gates end a cone. Tie cells are copied with it.
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


def fail(message):
    print(f"cone_patch: {message}", file=sys.stderr)
    sys.exit(1)


# -----------------------------------------------------------------------------
# LEF pin directions
# -----------------------------------------------------------------------------

def lef_pins(paths):
    pins = collections.defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def strip_name(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self):
        self.ranges = {}
        self.inputs = set()
        self.instances = []


def parse(path, top):
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    position = 0
    module = None
    found = None

    def statement():
        nonlocal position
        start = position
        depth = 0
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token in "({":
                depth += 1
            elif token in ")}":
                depth -= 1
            elif token == ";" and depth == 0:
                return tokens[start:position - 1]
        fail("netlist ends inside a statement")

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            position += 1
            name = strip_name(tokens[position])
            statement()
            module = Module() if name == top else None
            if module is not None:
                found = module
            continue
        if token == "endmodule":
            position += 1
            module = None
            continue
        words = statement()
        if module is None or not words:
            continue
        keyword = words[0]
        if keyword in ("wire", "input", "output", "inout", "reg"):
            rest = words[1:]
            bounds = None
            if rest and rest[0] == "[":
                bounds = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for item in rest:
                if item == ",":
                    continue
                name = strip_name(item)
                module.ranges[name] = bounds
                if keyword == "input":
                    module.inputs.add(name)
        elif keyword == "assign":
            fail(f"assign statements are not handled: {' '.join(words)}")
        else:
            master = keyword
            name = strip_name(words[1])
            if words[2] != "(":
                fail(f"instance {name} of {master} has parameters or no port list")
            connections = {}
            index = 3
            while index < len(words) - 1:
                if words[index] == ",":
                    index += 1
                    continue
                if words[index] != ".":
                    fail(f"instance {name}: positional connections are not handled")
                pin = strip_name(words[index + 1])
                depth = 0
                start = index + 3
                index += 2
                while True:
                    if words[index] == "(":
                        depth += 1
                    elif words[index] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    index += 1
                connections[pin] = words[start:index]
                index += 1
            module.instances.append((master, name, connections))
    if found is None:
        fail(f"no module {top} in {path}")
    return found


def expression_bits(module, words):
    """Bits of a connection, most significant first."""
    if not words:
        return []
    if words[0] == "{":
        bits = []
        term = []
        for word in words[1:-1]:
            if word == ",":
                bits += expression_bits(module, term)
                term = []
            else:
                term.append(word)
        return bits + expression_bits(module, term)
    first = words[0]
    constant = re.match(r"(\d+)'([bBhH])([0-9a-fA-FxXzZ_]+)", first)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) in "bB" else 16)
        return [f"const:{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    name = strip_name(first)
    bounds = module.ranges.get(name)
    if len(words) == 1:
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if words[1] == "[" and words[3] == "]":
        return [f"{name}[{words[2]}]"]
    if words[1] == "[" and words[3] == ":":
        high, low = int(words[2]), int(words[4])
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    fail(f"connection {' '.join(words)} is not handled")


def pin_bits(pins, master, pin, width):
    if width == 1 and pin in pins[master]:
        return [pin]
    return [f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)]


# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", action="append", required=True,
                        help="regular expression on a register's name before its $ suffix")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    pins = lef_pins(arguments.lef)
    module = parse(arguments.netlist, arguments.top)
    patterns = [re.compile(pattern + "$") for pattern in arguments.changed]

    # Driver and loads of every bit
    driver = {}
    instance_of = {}
    for master, name, connections in module.instances:
        if master not in pins:
            fail(f"no LEF for {master} ({name})")
        instance_of[name] = (master, connections)
        for pin, words in connections.items():
            bits = expression_bits(module, words)
            names = pin_bits(pins, master, pin, len(bits))
            for bit, pin_bit in zip(bits, names):
                direction = pins[master].get(pin_bit)
                if direction is None:
                    fail(f"{master} has no pin {pin_bit}")
                if direction == "OUTPUT":
                    if bit in driver:
                        fail(f"{bit} has two drivers")
                    driver[bit] = (name, pin_bit)
    for name in module.inputs:
        bounds = module.ranges.get(name)
        bits = [name] if bounds is None else expression_bits(module, [name])
        for bit in bits:
            driver[bit] = ("port", bit)

    registers = [(name, master) for master, name, _ in module.instances
                 if SEQUENTIAL.match(master) and not master.startswith("ICG")
                 and any(p.match(name.split("$")[0]) for p in patterns)]
    if not registers:
        fail("no register matches the --changed patterns")
    for pattern in patterns:
        if not any(pattern.match(name.split("$")[0]) for name, _ in registers):
            fail(f"pattern {pattern.pattern} matches no register")

    new_nets = {}
    cells = {}
    lines = []

    def reference(bit, stack):
        if bit.startswith("const:"):
            fail(f"constant {bit} feeds a cone: tie cells are expected from synthesis")
        if bit not in driver:
            fail(f"{bit} has no driver")
        owner, pin_bit = driver[bit]
        if owner == "port":
            return f"port:{pin_bit}"
        master, _ = instance_of[owner]
        if SEQUENTIAL.match(master):
            return f"q:{owner}:{pin_bit}"
        if not re.match(r".*_ASAP7_75t_(L|R|SL)$", master):
            return f"macro:{owner}:{pin_bit}"
        if owner not in cells:
            cells[owner] = f"eco_counters_{len(cells) + 1}"
            stack.append(owner)
        if bit not in new_nets:
            new_nets[bit] = len(new_nets) + 1
            lines.append(f"connect\t{cells[owner]}\t{pin_bit}\tnet:{new_nets[bit]}")
        return f"net:{new_nets[bit]}"

    stack = []
    register_lines = []
    for name, master in sorted(registers):
        _, connections = instance_of[name]
        bits = expression_bits(module, connections["D"])
        register_lines.append(f"register\t{name}\t{master}")
        lines.append(f"connect\t{name}\tD\t{reference(bits[0], stack)}")

    cell_lines = []
    while stack:
        owner = stack.pop()
        master, connections = instance_of[owner]
        cell_lines.append(f"cell\t{cells[owner]}\t{master}")
        for pin, words in sorted(connections.items()):
            if pins[master][pin] == "OUTPUT":
                continue
            bit = expression_bits(module, words)[0]
            lines.append(f"connect\t{cells[owner]}\t{pin}\t{reference(bit, stack)}")

    with open(arguments.output, "w") as handle:
        handle.write("# Generated by eco/cone_patch.py from " + arguments.netlist + "\n")
        handle.write("\n".join(register_lines + cell_lines + lines) + "\n")

    boundary = collections.Counter(line.split("\t")[3].split(":")[0]
                                   for line in lines if line.startswith("connect"))
    print(f"cone_patch: {len(registers)} registers, {len(cells)} gates, "
          f"{len(new_nets)} nets; references {dict(sorted(boundary.items()))}")


if __name__ == "__main__":
    main()
