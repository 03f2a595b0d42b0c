#!/usr/bin/env python3
# =============================================================================
# port_buffers.py
# Port buffers behind top ports wired to partitions
# =============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

BUFFER_MASTER = re.compile(r"^(BUF|INV)")
BUFFER_INPUT = "A"
BUFFER_OUTPUT = "Y"
DIRECTION_TEXT = {"input": "in", "output": "out", "inout": "inout"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<other>.)
""", re.S | re.X)

SKIPPED = ("space", "comment", "attribute")

# Keywords never taken for a cell master
KEYWORDS = {"always", "defparam", "function", "generate", "genvar", "initial",
            "integer", "localparam", "parameter", "real", "reg", "specify", "supply0",
            "supply1", "task", "tri", "wand", "wor"}


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Tokens
# -----------------------------------------------------------------------------

def tokenize(path, text):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise NetlistError(f"{path}:{line}: unexpected character {value!r}")
        if kind in SKIPPED:
            line += value.count("\n")
            continue
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value, line))
    return tokens


class Reader:
    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.position = 0

    def fail(self, message):
        if self.position < len(self.tokens):
            line = self.tokens[self.position][2]
            near = self.tokens[self.position][1]
            raise NetlistError(f"{self.path}:{line}: {message} (at {near!r})")
        raise NetlistError(f"{self.path}: {message} (at end of file)")

    def peek(self, offset=0):
        index = self.position + offset
        if index < len(self.tokens):
            return self.tokens[index]
        return ("end", "", 0)

    def line(self):
        return self.peek()[2]

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] == "end":
            self.fail(f"expected {value or kind}")
        if value is not None and token[1] != value:
            self.fail(f"expected {value!r}")
        if kind is not None and token[0] != kind:
            self.fail(f"expected a {kind}")
        self.position += 1
        return token[1]

    def accept(self, value):
        if self.peek()[1] == value and self.peek()[0] == "symbol":
            self.position += 1
            return True
        return False

    def integer(self):
        value = self.take(kind="number")
        if not value.isdigit():
            self.fail("expected a plain integer")
        return int(value)


# -----------------------------------------------------------------------------
# Modules
# -----------------------------------------------------------------------------

class Module:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.header = []
        self.directions = {}
        self.ranges = {}
        self.cells = {}
        self.assigns = []

    def declare(self, reader, name, width_range, line):
        if name in self.ranges and self.ranges[name] != width_range:
            raise NetlistError(f"{reader.path}:{line}: {name} declared twice with different ranges")
        self.ranges[name] = width_range

    def indices(self, name):
        width_range = self.ranges[name]
        if width_range is None:
            return [None]
        msb, lsb = width_range
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))


def read_range(reader):
    if not reader.accept("["):
        return None
    msb = reader.integer()
    reader.take(":")
    lsb = reader.integer()
    reader.take("]")
    return (msb, lsb)


def read_names(reader):
    names = [(reader.take(kind="name"), reader.line())]
    while reader.accept(","):
        names.append((reader.take(kind="name"), reader.line()))
    reader.take(";")
    return names


def read_expression(reader):
    line = reader.line()
    if reader.accept("{"):
        if reader.peek()[0] == "number" and reader.peek(1)[1] == "{":
            count = reader.integer()
            reader.take("{")
            items = read_list(reader)
            reader.take("}")
            reader.take("}")
            return ("repeat", count, items, line)
        items = read_list(reader)
        reader.take("}")
        return ("concat", items, line)

    kind, value, _ = reader.peek()
    if kind == "number":
        reader.take()
        return ("constant", constant_width(reader, value), line)
    if kind != "name":
        reader.fail("expected a net, constant or concatenation")
    name = reader.take()
    if not reader.accept("["):
        return ("net", name, line)
    high = reader.integer()
    if reader.accept(":"):
        low = reader.integer()
        reader.take("]")
        return ("slice", name, high, low, line)
    reader.take("]")
    return ("bit", name, high, line)


def read_list(reader):
    items = [read_expression(reader)]
    while reader.accept(","):
        items.append(read_expression(reader))
    return items


def constant_width(reader, value):
    if "'" not in value:
        return 32
    size = value.split("'")[0]
    if not size:
        return 32
    if int(size) < 1:
        reader.fail("constant of zero width")
    return int(size)


def read_instance(reader, module, master, line):
    if reader.peek()[1] == "#":
        reader.fail(f"parameters on instance of {master} are not read")
    name = reader.take(kind="name")
    if reader.peek()[1] == "[":
        reader.fail(f"instance array {name} is not read")
    reader.take("(")
    connections = []
    if not reader.accept(")"):
        while True:
            if not reader.accept("."):
                reader.fail(f"positional connection on {name} is not read")
            pin = reader.take(kind="name")
            reader.take("(")
            expression = None if reader.peek()[1] == ")" else read_expression(reader)
            reader.take(")")
            connections.append((pin, expression))
            if reader.accept(")"):
                break
            reader.take(",")
    reader.take(";")
    if name in module.cells:
        raise NetlistError(f"{reader.path}:{line}: cell {name} appears twice")
    module.cells[name] = (master, connections, line)


def read_module(reader):
    line = reader.line()
    reader.take("module")
    module = Module(reader.take(kind="name"), line)
    if reader.accept("("):
        if not reader.accept(")"):
            while True:
                if reader.peek()[1] in ("input", "output", "inout", "."):
                    reader.fail("only a plain list of port names is read in the module header")
                module.header.append(reader.take(kind="name"))
                if reader.accept(")"):
                    break
                reader.take(",")
    reader.take(";")

    while True:
        kind, word, line = reader.peek()
        if kind == "end":
            reader.fail(f"module {module.name} has no endmodule")
        if kind != "name":
            reader.fail("expected a statement")
        if word == "endmodule":
            reader.take()
            return module

        if word in ("input", "output", "inout"):
            reader.take()
            if reader.peek()[1] == "wire":
                reader.take()
            width_range = read_range(reader)
            for name, name_line in read_names(reader):
                if name in module.directions:
                    raise NetlistError(f"{reader.path}:{name_line}: port {name} declared twice")
                module.directions[name] = word
                module.declare(reader, name, width_range, name_line)
        elif word == "wire":
            reader.take()
            width_range = read_range(reader)
            for name, name_line in read_names(reader):
                module.declare(reader, name, width_range, name_line)
        elif word == "assign":
            reader.take()
            while True:
                target = read_expression(reader)
                reader.take("=")
                source = read_expression(reader)
                module.assigns.append((target, source, line))
                if reader.accept(";"):
                    break
                reader.take(",")
        elif word not in KEYWORDS and (reader.peek(1)[0] == "name" or reader.peek(1)[1] == "#"):
            reader.take()
            read_instance(reader, module, word, line)
        else:
            reader.fail(f"statement {word!r} is not read")


def read_netlist(path):
    if not path.is_file():
        raise NetlistError(f"{path}: no such file")
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"{path}: not readable: {error}")
    reader = Reader(path, tokenize(path, text))
    modules = {}
    while reader.peek()[0] != "end":
        if reader.peek()[1] != "module":
            reader.fail("expected module")
        module = read_module(reader)
        if module.name in modules:
            raise NetlistError(f"{path}:{module.line}: module {module.name} appears twice")
        modules[module.name] = module
    return modules


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


class Nets:
    """Bits of one module joined into nets, with what each net meets."""

    def __init__(self, path, module):
        self.path = path
        self.module = module
        self.parent = {}
        self.members = {}
        self.constants = 0

    def expand(self, expression):
        kind = expression[0]
        line = expression[-1]
        if kind == "concat":
            return [bit for item in expression[1] for bit in self.expand(item)]
        if kind == "repeat":
            return [bit for _ in range(expression[1]) for item in expression[2]
                    for bit in self.expand(item)]
        if kind == "constant":
            self.constants += 1
            return [("constant", self.constants, position) for position in range(expression[1])]

        name = expression[1]
        if name not in self.module.ranges:
            raise NetlistError(f"{self.path}:{line}: net {name} is not declared")
        indices = self.module.indices(name)
        if kind == "net":
            return [(name, index) for index in indices]
        if None in indices:
            raise NetlistError(f"{self.path}:{line}: scalar {name} is indexed")
        if kind == "bit":
            selected = [expression[2]]
        else:
            high, low = expression[2], expression[3]
            step = -1 if high >= low else 1
            selected = list(range(high, low + step, step))
        for index in selected:
            if index not in indices:
                raise NetlistError(f"{self.path}:{line}: {name}[{index}] is out of range")
        return [(name, index) for index in selected]

    def root(self, bit):
        path = []
        while self.parent.get(bit, bit) != bit:
            path.append(bit)
            bit = self.parent[bit]
        for item in path:
            self.parent[item] = bit
        return bit

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[second] = first

    def attach(self, bit, member):
        self.members.setdefault(bit, []).append(member)


def build_nets(path, module, partition=None):
    nets = Nets(path, module)

    # Header against declarations
    for name in module.header:
        if name not in module.directions:
            raise NetlistError(f"{path}:{module.line}: header port {name} has no direction")
    for name in module.directions:
        if name not in module.header:
            raise NetlistError(f"{path}:{module.line}: port {name} is not in the header")

    for name in module.header:
        for index in module.indices(name):
            nets.attach((name, index), ("port", name, index))

    for target, source, line in module.assigns:
        target_bits = nets.expand(target)
        source_bits = nets.expand(source)
        if len(target_bits) != len(source_bits):
            raise NetlistError(f"{path}:{line}: assign of {len(source_bits)} bits "
                               f"to {len(target_bits)} bits")
        for target_bit, source_bit in zip(target_bits, source_bits):
            if target_bit[0] == "constant":
                raise NetlistError(f"{path}:{line}: assign to a constant")
            if source_bit[0] != "constant":
                nets.join(target_bit, source_bit)

    for cell, (master, connections, line) in module.cells.items():
        for pin, expression in connections:
            if expression is None:
                continue
            bits = nets.expand(expression)
            if partition is not None and master == partition.name:
                if pin not in partition.directions:
                    raise NetlistError(f"{path}:{line}: {cell} pin {pin} is not a port of {master}")
                indices = partition.indices(pin)
                if len(indices) != len(bits):
                    raise NetlistError(f"{path}:{line}: {cell} pin {pin} takes {len(indices)} "
                                       f"bits, {len(bits)} connected")
            elif len(bits) == 1:
                indices = [None]
            else:
                indices = list(range(len(bits) - 1, -1, -1))
            for bit, index in zip(bits, indices):
                if bit[0] != "constant":
                    nets.attach(bit, ("pin", cell, master, pin, index))
    return nets


def group_members(nets):
    """Every member of every net, keyed by the net's root."""
    groups = {}
    for bit, members in nets.members.items():
        groups.setdefault(nets.root(bit), []).extend(members)
    return groups


def describe(member):
    if member[0] == "port":
        return "port " + bit_name(member[1], member[2])
    _, cell, master, pin, index = member
    return f"{cell}/{bit_name(pin, index)} ({master})"


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_partition_bit(partition, nets, groups, name, index):
    """The partition port bit's cell, and the reason when it fails."""
    direction = partition.directions[name]
    members = groups[nets.root((name, index))]
    others = [member for member in members if member != ("port", name, index)]
    cells = [member for member in others if member[0] == "pin"]
    ports = [member for member in others if member[0] == "port"]

    if direction == "inout":
        return "-", "inout port"
    if ports:
        return "-", "net also reaches " + ", ".join(describe(member) for member in ports)
    if not cells:
        return "-", "port meets no cell"
    if len(cells) > 1:
        shown = ", ".join(describe(member) for member in cells[:4])
        more = f" and {len(cells) - 4} more" if len(cells) > 4 else ""
        return f"{len(cells)} cells", f"port meets {len(cells)} cells: {shown}{more}"

    _, cell, master, pin, pin_index = cells[0]
    text = f"{cell}/{bit_name(pin, pin_index)} {master}"
    if not BUFFER_MASTER.match(master):
        return text, f"port meets {master}, not a buffer or inverter"
    wanted = BUFFER_INPUT if direction == "input" else BUFFER_OUTPUT
    if pin != wanted or pin_index is not None:
        return text, f"{direction} port meets {master} on pin {bit_name(pin, pin_index)}, not {wanted}"
    return text, None


def check(arguments):
    lines = []
    failures = []

    top_modules = read_netlist(arguments.top)
    partition_modules = read_netlist(arguments.partition)
    for modules, name, path in ((top_modules, arguments.top_module, arguments.top),
                                (partition_modules, arguments.partition_module, arguments.partition)):
        if name not in modules:
            raise NetlistError(f"{path}: no module {name}")
    top = top_modules[arguments.top_module]
    partition = partition_modules[arguments.partition_module]

    top_nets = build_nets(arguments.top, top, partition)
    partition_nets = build_nets(arguments.partition, partition)
    top_groups = group_members(top_nets)
    partition_groups = group_members(partition_nets)

    copies = sorted(cell for cell, (master, _, _) in top.cells.items() if master == partition.name)
    if not copies:
        raise NetlistError(f"{arguments.top}: no instance of {partition.name}")

    # Top port bits that reach a partition pin
    rows = []
    mixed = []
    port_bits = 0
    partition_results = {}
    for name in top.header:
        for index in sorted(top.indices(name), key=lambda value: -1 if value is None else value):
            port_bits += 1
            members = top_groups[top_nets.root((name, index))]
            pins = [member for member in members
                    if member[0] == "pin" and member[2] == partition.name]
            if not pins:
                continue
            others = [member for member in members
                      if member != ("port", name, index) and member not in pins[:1]]
            reasons = []
            top_text = "wire"
            if others:
                top_text = f"+{len(others)}"
                shown = ", ".join(describe(member) for member in others[:4])
                more = f" and {len(others) - 4} more" if len(others) > 4 else ""
                reasons.append(f"top net also meets {shown}{more}")
                if any(member[0] == "pin" and member[2] != partition.name for member in others):
                    mixed.append((bit_name(name, index), shown + more))

            _, cell, _, pin, pin_index = pins[0]
            pin_text = f"{cell}/{bit_name(pin, pin_index)}"
            top_direction = top.directions[name]
            partition_direction = partition.directions[pin]
            if top_direction != partition_direction:
                reasons.append(f"top {top_direction} wired to partition {partition_direction}")

            key = (pin, pin_index)
            if key not in partition_results:
                partition_results[key] = check_partition_bit(
                    partition, partition_nets, partition_groups, pin, pin_index)
            cell_text, partition_reason = partition_results[key]
            if partition_reason:
                reasons.append(f"in {partition.name}: {partition_reason}")

            # Clock inputs meet their test clock mux, as sign-off allows
            port = bit_name(name, index)
            clock = top_direction == "input" and any(
                fnmatch.fnmatchcase(name, pattern) for pattern in arguments.clock_inputs)
            if clock and not others:
                rows.append((port, DIRECTION_TEXT[top_direction], pin_text, top_text, cell_text,
                             "clock"))
                continue
            rows.append((port, DIRECTION_TEXT[top_direction], pin_text, top_text, cell_text,
                         "FAIL" if reasons else "pass"))
            failures.extend(f"{port}: {reason}" for reason in reasons)

    # Table
    lines.append(f"Port buffers behind the top ports wired to {partition.name} copies")
    lines.append(f"Top:        {arguments.top} ({top.name})")
    lines.append(f"Partition:  {arguments.partition} ({partition.name}, "
                 f"copies {' '.join(copies)})")
    lines.append("")
    lines.append(f"Each top port bit that meets a pin of a {partition.name} copy is listed. It passes")
    lines.append("when its top net is a plain wire to exactly one partition pin, and the partition")
    lines.append(f"port meets exactly one buffer or inverter, on pin {BUFFER_INPUT} for an input and "
                 f"on pin {BUFFER_OUTPUT} for an output.")
    lines.append(f"Clock inputs ({' '.join(arguments.clock_inputs) or 'none'}) are listed and not judged,")
    lines.append("as sign-off judges no clock input's buffer at either level.")
    lines.append("")
    header = ("Port bit", "Dir", "Partition pin", "Top net", "Partition cell", "Result")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())

    if failures:
        lines.append("")
        lines.append("Failures")
        lines.extend("  " + failure for failure in failures)
    if mixed:
        lines.append("")
        lines.append("Top port bits that meet a partition pin and other cells")
        lines.extend(f"  {port}: {shown}" for port, shown in mixed)

    passed = sum(1 for row in rows if row[-1] == "pass")
    clocks = sum(1 for row in rows if row[-1] == "clock")
    lines.append("")
    lines.append("Counts")
    lines.append(f"  top port bits                   {port_bits:6d}")
    lines.append(f"  meeting a partition pin         {len(rows):6d}")
    lines.append(f"  pass                            {passed:6d}")
    lines.append(f"  clock inputs, not judged        {clocks:6d}")
    lines.append(f"  fail                            {len(rows) - passed - clocks:6d}")
    lines.append(f"  meeting a partition and a cell  {len(mixed):6d}")
    if not rows:
        failures.append("no top port bit meets a partition pin")
        lines.append(f"FAIL  no top port bit meets a pin of {partition.name}")
    return lines, not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True, help="top level's final netlist")
    parser.add_argument("--top-module", required=True)
    parser.add_argument("--partition", type=Path, required=True,
                        help="partition's final netlist")
    parser.add_argument("--partition-module", required=True)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--clock-inputs", nargs="*", default=[],
                        help="top clock input ports (patterns), listed and not judged")
    arguments = parser.parse_args()

    try:
        lines, passed = check(arguments)
    except NetlistError as error:
        lines = [f"Port buffers behind the top ports wired to {arguments.partition_module} copies",
                 f"FAIL  {error}"]
        passed = False

    lines.append(f"port_buffers: {'PASS' if passed else 'FAIL'}")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
