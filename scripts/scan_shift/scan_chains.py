#!/usr/bin/env python3
# =============================================================================
# scan_chains.py
# Trace scan chains through a flat placed netlist
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return "\\" + text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def split_top(text, separator=","):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = {}

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def port_bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_modules(path):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$",
                                   statement, re.S)
            if declaration:
                direction, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    module.ports[name.strip()] = (
                        direction, None if msb is None else int(msb),
                        None if lsb is None else int(lsb))
                continue
            if re.match(r"(wire|reg|supply0|supply1)\b", statement):
                continue
            assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assignment:
                module.aliases[net_name(assignment.group(1))] = net_name(assignment.group(2))
                continue
            instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise ValueError(f"{path}: statement not read: {statement[:80]}")
            master, name, body = instance.groups()
            pins = {}
            for connection in split_top(body):
                pin = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
                if not pin:
                    raise ValueError(f"{path}: connection not read: {connection[:80]}")
                value = pin.group(2).strip()
                if value.startswith("{"):
                    pins[pin.group(1)] = [net_name(item) for item in split_top(value[1:-1])]
                elif value:
                    pins[pin.group(1)] = net_name(value)
            module.instances[net_name(name)] = (master, pins)
        modules[module.name] = module
    return modules


def cell_directions(path):
    directions = {}
    text = Path(path).read_text()
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule\b", text, re.S):
        directions[match.group(1)] = dict(
            (pin, kind) for kind, pin in re.findall(r"\b(input|output)\s+(\w+)\s*;", match.group(2)))
    return directions


# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------

class Tracer:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.chains = {}

    def loads(self, module):
        """Net to the (instance, pin) pairs that read it."""
        result = {}
        for name, (master, pins) in module.instances.items():
            child = self.modules.get(master)
            for pin, net in pins.items():
                if child is not None:
                    if child.ports.get(pin, ("",))[0] != "input":
                        continue
                    bits = child.port_bits(pin)
                    nets = net if isinstance(net, list) else [net]
                    for bit, bit_net in zip(bits, nets):
                        result.setdefault(module.resolve(bit_net), []).append((name, bit))
                elif self.directions.get(master, {}).get(pin) == "input":
                    result.setdefault(module.resolve(net), []).append((name, pin))
        return result

    def output_net(self, module, name, pin):
        master, pins = module.instances[name]
        child = self.modules.get(master)
        if child is not None:
            port = pin.split("[")[0]
            bits = child.port_bits(port)
            nets = pins.get(port)
            nets = nets if isinstance(nets, list) else [nets]
            return module.resolve(dict(zip(bits, nets)).get(pin))
        net = pins.get(pin)
        return None if net is None else module.resolve(net)

    def trace_module(self, name):
        """Chains of one module: {chain: (flops, own flops, inversions, end, errors)}."""
        if name in self.chains:
            return self.chains[name]
        module = self.modules[name]
        loads = self.loads(module)
        outputs = {module.resolve(bit): bit for bit in module.port_bits("scan_out")}
        chains = {}
        for start in sorted(module.port_bits("scan_in"), key=lambda bit: int(bit[8:-1])):
            chain = int(start[8:-1])
            chains[chain] = self.trace_chain(module, loads, outputs, module.resolve(start), chain)
        self.chains[name] = chains
        return chains

    def trace_chain(self, module, loads, outputs, net, chain):
        flops = own = inversions = 0
        visited = set()
        errors = []
        last = f"scan_in[{chain}]"
        while True:
            targets = []
            frontier = [(net, 0)]
            seen = set()
            while frontier:
                current, inverted = frontier.pop()
                if current in seen or current is None:
                    continue
                seen.add(current)
                if current in outputs:
                    targets.append(("port", outputs[current], inverted))
                for instance, pin in loads.get(current, []):
                    master = module.instances[instance][0]
                    if master in self.modules and pin.startswith("scan_in["):
                        targets.append(("child", (instance, pin), inverted))
                    elif SCAN_FLOP.match(master) and pin == "SI":
                        targets.append(("flop", instance, inverted))
                    elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                        step = 1 if INVERTER.match(master) else 0
                        frontier.append((self.output_net(module, instance, "Y"), inverted + step))
            if len(targets) != 1:
                what = "no scan input or scan_out" if not targets else \
                       "several scan inputs: " + ", ".join(str(target[1]) for target in targets[:4])
                errors.append(f"net {net} after {last} reaches {what}")
                return flops, own, inversions, None, errors
            kind, target, inverted = targets[0]
            inversions += inverted
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    errors.append(f"chain from scan_in[{chain}] ends at {target}")
                return flops, own, inversions, target, errors
            if target in visited:
                errors.append(f"loop at {target}")
                return flops, own, inversions, None, errors
            visited.add(target)
            if kind == "flop":
                flops += 1
                own += 1
                inversions += 1
                last = target
                net = self.output_net(module, target, "QN")
                continue
            instance, pin = target
            child_chain = int(re.search(r"\[(\d+)\]", pin).group(1))
            child = self.trace_module(module.instances[instance][0])[child_chain]
            child_flops, _, child_inversions, child_end, child_errors = child
            errors += [f"{instance}: {error}" for error in child_errors]
            if child_end is None:
                return flops + child_flops, own, inversions + child_inversions, None, errors
            flops += child_flops
            inversions += child_inversions
            last = f"{instance}/{child_end}"
            net = self.output_net(module, instance, child_end)


# -----------------------------------------------------------------------------
# Testbench parameters
# -----------------------------------------------------------------------------

def tie(port, width):
    if port == "scan_mode" or port == "scan_en" or "rst_n" in port:
        return f"{{{width}{{1'b1}}}}"
    if "clk" in port:
        return f"{{{width}{{1'b0}}}}"
    return f"{{{width}{{1'bx}}}}"


def write_parameters(module, chains, output):
    count = len(chains)
    lines = [f"localparam int CHAINS = {count};", "",
             "function automatic int chain_length(input int chain);",
             "  case (chain)"]
    lines += [f"    {chain}: chain_length = {flops};" for chain, (flops, *_) in chains.items()]
    lines += ["    default: chain_length = 0;", "  endcase", "endfunction", "",
              "function automatic logic chain_inverts(input int chain);",
              "  case (chain)"]
    lines += [f"    {chain}: chain_inverts = 1'b{inversions % 2};"
              for chain, (_, _, inversions, _, _) in chains.items()]
    lines += ["    default: chain_inverts = 1'b0;", "  endcase", "endfunction", ""]
    (output / "scan_shift_parameters.svh").write_text("\n".join(lines))

    connections = []
    for port, (direction, msb, lsb) in module.ports.items():
        width = 1 if msb is None else abs(msb - lsb) + 1
        if port in ("scan_clk", "scan_in", "scan_out"):
            connections.append(f"  .{port} ({port})")
        elif direction == "input":
            connections.append(f"  .{port} ({tie(port, width)})")
        else:
            connections.append(f"  .{port} ()")
    text = f"{module.name} dut (\n" + ",\n".join(connections) + "\n);\n"
    (output / "scan_shift_dut.svh").write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="cell models, for pin directions")
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        if not Path(path).is_file():
            print(f"scan_chains: netlist {path} missing")
            return 1
        modules.update(read_modules(path))
    if arguments.top not in modules:
        print(f"scan_chains: module {arguments.top} not in the netlists")
        return 1
    module = modules[arguments.top]
    for port in ("scan_in", "scan_out", "scan_clk", "scan_en", "scan_mode"):
        if port not in module.ports:
            print(f"scan_chains: {arguments.top} has no port {port}")
            return 1

    tracer = Tracer(modules, cell_directions(arguments.cells))
    chains = tracer.trace_module(arguments.top)

    # Chain table
    failed = False
    print(f"{'chain':>5}  {'flops':>6}  {'own':>6}  {'inversions':>10}  {'end':<12}  result")
    for chain, (flops, own, inversions, end, errors) in chains.items():
        bad = errors or flops == 0
        failed |= bool(bad)
        print(f"{chain:>5}  {flops:>6}  {own:>6}  {inversions:>10}  {str(end):<12}  "
              f"{'FAIL' if bad else 'ok'}")
        for error in errors:
            print(f"       {error}")
        if flops == 0 and not errors:
            print("       chain holds no flop")

    # Every scan flop of this level sits on exactly one of its chains
    total = sum(1 for master, _ in module.instances.values() if SCAN_FLOP.match(master))
    stitched = sum(own for _, own, _, _, _ in chains.values())
    print(f"scan flops in {arguments.top}: {total}, on its chains: {stitched}")
    if total != stitched:
        print(f"scan_chains: {total - stitched} scan flops are on no chain")
        failed = True

    arguments.output.mkdir(parents=True, exist_ok=True)
    write_parameters(module, chains, arguments.output)
    print(f"scan_chains: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
