#!/usr/bin/env python3
# =============================================================================
# cell_models.py
# Behavioural ASAP7 cell models from Liberty functions
# =============================================================================

# The kit's Verilog models cover the RVT cells only, and their flops switch
# with zero clock-to-Q delay, so a zero-delay shift races wherever the clock
# tree has more gates in front of one flop than in front of the next. These
# models come from the Liberty functions of every threshold voltage instead,
# and every storage element updates a fixed CLOCK_TO_Q after its edge.

import argparse
import gzip
import re
import sys
from pathlib import Path

CLOCK_TO_Q = "0.010"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
VT_LIBRARY = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign",
            "reg", "supply0", "supply1"}


# -----------------------------------------------------------------------------
# Netlist masters
# -----------------------------------------------------------------------------

def used_masters(netlists):
    defined = set()
    used = set()
    for path in netlists:
        text = Path(path).read_text()
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, re.M):
            if master not in KEYWORDS:
                used.add(master)
    return sorted(used - defined)


# -----------------------------------------------------------------------------
# Liberty reading
# -----------------------------------------------------------------------------

def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def cell_bodies(library_dir, wanted):
    """Text of each wanted cell group, from the typical-corner libraries."""
    bodies = {}
    by_vt = {}
    for cell in wanted:
        match = re.search(r"_ASAP7_75t_(\w+)$", cell)
        if match and match.group(1) in VT_LIBRARY:
            by_vt.setdefault(VT_LIBRARY[match.group(1)], set()).add(cell)
    for vt, cells in sorted(by_vt.items()):
        files = sorted(library_dir.glob(f"asap7sc7p5t_*_{vt}_TT_nldm_*.lib*"))
        for path in files:
            text = read_text(path)
            for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                name = match.group(1)
                if name not in cells or name in bodies:
                    continue
                depth = 1
                index = match.end()
                while depth:
                    brace = re.compile(r"[{}]").search(text, index)
                    depth += 1 if brace.group() == "{" else -1
                    index = brace.end()
                bodies[name] = text[match.end():index - 1]
    return bodies


def tokens(text):
    # A simple attribute ends at its semicolon or, where that is missing, at the line end
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,\n]|[^\s{}();:,"]+', text)


def parse_group(items, index=0):
    """Statements of a group body: (name, args, value, children)."""
    statements = []
    while index < len(items) and items[index] != "}":
        name = items[index]
        index += 1
        if name in ("\n", ";"):
            continue
        if items[index] == ":":
            end = index + 1
            while end < len(items) and items[end] not in (";", "\n", "}"):
                end += 1
            value = " ".join(items[index + 1:end]).strip('"')
            statements.append((name, [], value, None))
            index = end + 1 if items[end] != "}" else end
            continue
        if items[index] != "(":
            raise ValueError(f"unexpected token after {name}: {items[index]}")
        end = items.index(")", index)
        args = [item.strip('"') for item in items[index + 1:end] if item not in (",", "\n")]
        index = end + 1
        while index < len(items) and items[index] == "\n":
            index += 1
        if index < len(items) and items[index] == "{":
            children, index = parse_group(items, index + 1)
            statements.append((name, args, None, children))
            index += 1
        else:
            if index < len(items) and items[index] == ";":
                index += 1
            statements.append((name, args, None, None))
    return statements, index


def attributes(children):
    return {name: value for name, _, value, _ in children if value is not None}


def groups(children, kind):
    return [(args, body) for name, args, _, body in children if name == kind and body is not None]


# -----------------------------------------------------------------------------
# Expressions
# -----------------------------------------------------------------------------

def verilog_expression(function, names):
    """Liberty function to a Verilog expression, refusing any form it does not know."""
    parts = re.findall(r"\s*([A-Za-z_]\w*|[01]|[!*+^()])", function)
    if "".join(parts) != re.sub(r"\s+", "", function):
        raise ValueError(f"unknown operator in function {function!r}")
    previous = None
    result = []
    for part in parts:
        operand = re.fullmatch(r"[A-Za-z_]\w*|[01]", part) is not None
        if (operand or part in "!(") and previous in ("operand", ")"):
            raise ValueError(f"implicit AND in function {function!r}")
        if re.fullmatch(r"[A-Za-z_]\w*", part):
            if part not in names:
                raise ValueError(f"unknown name {part} in function {function!r}")
            result.append(part)
        elif part in "01":
            result.append(f"1'b{part}")
        else:
            result.append({"!": "~", "*": " & ", "+": " | ", "^": " ^ "}.get(part, part))
        previous = "operand" if operand else part
    return "(" + "".join(result) + ")"


# -----------------------------------------------------------------------------
# Model writing
# -----------------------------------------------------------------------------

def cell_model(name, body):
    children, _ = parse_group(tokens(body))
    pins = []
    for args, pin_body in groups(children, "pin"):
        pin_attributes = attributes(pin_body)
        pins.append((args[0], pin_attributes))
    inputs = [pin for pin, values in pins if values.get("direction") == "input"]
    outputs = [(pin, values) for pin, values in pins if values.get("direction") == "output"]
    cell_attributes = attributes(children)

    if not outputs:
        raise ValueError(f"{name}: no output pin read")
    lines = [f"module {name} ({', '.join(inputs + [pin for pin, _ in outputs])});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin, _ in outputs]
    names = set(inputs)

    flops = groups(children, "ff")
    latches = groups(children, "latch")
    gating = cell_attributes.get("clock_gating_integrated_cell")
    if len(flops) + len(latches) + (1 if gating else 0) > 1:
        raise ValueError(f"{name}: more than one storage group")

    # Edge-triggered storage
    for args, flop_body in flops:
        state, inverse = args
        values = attributes(flop_body)
        names.update(args)
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        clock = verilog_expression(values["clocked_on"], names)
        next_state = verilog_expression(values["next_state"], names)
        lines.append(f"  wire clock = {clock};")
        if "clear" in values or "preset" in values:
            clear = verilog_expression(values.get("clear", "0"), names)
            preset = verilog_expression(values.get("preset", "0"), names)
            both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}",
                    "X": "1'bx"}[values.get("clear_preset_var1", "X")]
            lines += [
                f"  wire clear = {clear};",
                f"  wire preset = {preset};",
                f"  always @(posedge clock) if (clear === 1'b0 && preset === 1'b0) {state} <= #{CLOCK_TO_Q} {next_state};",
                "  always @(clear or preset) begin",
                "    if (clear === 1'b1 && preset === 1'b1)",
                f"      {state} <= #{CLOCK_TO_Q} {both};",
                "    else if (clear === 1'b1)",
                f"      {state} <= #{CLOCK_TO_Q} 1'b0;",
                "    else if (preset === 1'b1)",
                f"      {state} <= #{CLOCK_TO_Q} 1'b1;",
                "    else if (clear !== 1'b0 || preset !== 1'b0)",
                f"      {state} <= #{CLOCK_TO_Q} 1'bx;",
                "  end",
            ]
        else:
            lines.append(f"  always @(posedge clock) {state} <= #{CLOCK_TO_Q} {next_state};")

    # Level-sensitive storage
    for args, latch_body in latches:
        state, inverse = args
        values = attributes(latch_body)
        names.update(args)
        enable = verilog_expression(values["enable"], names)
        data = verilog_expression(values["data_in"], names)
        lines += [
            f"  reg {state};",
            f"  wire {inverse} = ~{state};",
            f"  always @* if ({enable}) {state} <= #{CLOCK_TO_Q} {data};",
        ]

    # Clock gate: the enable latch is open while the clock is low
    if gating:
        if gating not in ("latch_posedge", "latch_posedge_precontrol"):
            raise ValueError(f"{name}: clock gate type {gating} not modelled")
        role = {}
        for pin, values in pins:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                        "clock_gate_test_pin", "clock_gate_out_pin"):
                if values.get(key) == "true":
                    role[key] = pin
        clock = role["clock_gate_clock_pin"]
        enable = role["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in role:
            enable = f"{enable} | {role['clock_gate_test_pin']}"
        lines += [
            "  reg IQ;",
            f"  always @* if (!{clock}) IQ <= {enable};",
            f"  assign {role['clock_gate_out_pin']} = {clock} & IQ;",
        ]
        outputs = [(pin, values) for pin, values in outputs
                   if pin != role["clock_gate_out_pin"]]

    # Outputs
    for pin, values in outputs:
        if "function" not in values:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(values['function'], names)};")

    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty-dir", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--provided", action="append", default=[],
                        help="a master modelled elsewhere (macro, lower level)")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    masters = [name for name in used_masters(arguments.netlists)
               if name not in arguments.provided]
    bodies = cell_bodies(arguments.liberty_dir, masters)

    models = [
        "// " + "=" * 77,
        f"// {arguments.output.name}",
        "// ASAP7 cell models written by cell_models.py",
        "// " + "=" * 77,
        "",
        "`timescale 1ns/1ps",
        "",
    ]
    errors = 0
    for name in masters:
        if name in bodies:
            try:
                models.append(cell_model(name, bodies[name]))
            except (ValueError, KeyError) as error:
                print(f"cell_models: {name}: {error}", file=sys.stderr)
                errors += 1
                continue
        elif PHYSICAL_ONLY.match(name):
            models.append(f"module {name};\nendmodule")
        else:
            print(f"cell_models: no Liberty cell for master {name}", file=sys.stderr)
            errors += 1
            continue
        models.append("")

    if errors:
        print(f"cell_models: {errors} masters not modelled", file=sys.stderr)
        return 1
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(models))
    print(f"cell_models: {len(masters)} masters modelled in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
