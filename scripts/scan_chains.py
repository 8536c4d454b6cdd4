#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist from scan_out back to scan_in."""

import argparse
import json
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<punct>[()\[\]{};:,.=#])
""", re.S | re.X)

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MEMORY_SIZE = re.compile(r"(\d+)x(\d+)$")


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the netlist near: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group()
        if kind == "escaped":
            yield "name", value[1:]
        else:
            yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def read_modules(text):
    """Structural Verilog: declarations, assigns and instances only."""
    stream = list(tokens(text))
    modules = {}
    index = 0

    def peek():
        return stream[index][1] if index < len(stream) else None

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise NetlistError("unexpected end of the netlist")
        value = stream[index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        index += 1
        return value

    def read_range():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def read_expression():
        if peek() == "{":
            take("{")
            parts = []
            while True:
                parts.append(read_expression())
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return ("concat", parts)
        kind, value = stream[index]
        if kind == "number":
            take()
            return ("const", value)
        name = take()
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                return ("slice", name, high, low)
            take("]")
            return ("bit", name, high)
        return ("net", name)

    while index < len(stream):
        word = take()
        if word != "module":
            raise NetlistError(f"expected a module, found {word!r}")
        module = Module(take())
        if peek() == "#":
            raise NetlistError(f"module {module.name} has parameters; give a netlist")
        if peek() == "(":
            take("(")
            while peek() != ")":
                if peek() in ("input", "output", "inout"):
                    raise NetlistError(f"module {module.name}: ANSI port lists are not read")
                module.ports.append(take())
                if peek() == ",":
                    take(",")
            take(")")
        take(";")

        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                if peek() in ("wire", "reg"):
                    take()
                bus = read_range() if peek() == "[" else None
                while True:
                    name = take()
                    if bus is not None:
                        module.ranges[name] = bus
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    elif word in ("supply0", "supply1"):
                        module.assigns.append((("net", name), ("const", "1'b0" if word == "supply0" else "1'b1")))
                    if peek() == ",":
                        take(",")
                        continue
                    take(";")
                    break
            elif word == "assign":
                while True:
                    target = read_expression()
                    take("=")
                    source = read_expression()
                    module.assigns.append((target, source))
                    if peek() == ",":
                        take(",")
                        continue
                    take(";")
                    break
            else:
                cell = word
                if peek() == "#":
                    take("#")
                    take("(")
                    depth = 1
                    while depth:
                        value = take()
                        depth += value == "("
                        depth -= value == ")"
                name = take()
                take("(")
                pins = {}
                while peek() != ")":
                    if peek() != ".":
                        raise NetlistError(f"{cell} {name}: ordered connections are not read")
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = read_expression() if peek() != ")" else None
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, name, pins))
        take("endmodule")
        modules[module.name] = module
    return modules


def read_cell_pins(paths):
    """Output pins of every cell model, keyed by the RVT name."""
    outputs = {}
    module = re.compile(r"\bmodule\s+([A-Za-z_]\w*)(.*?)\bendmodule\b", re.S)
    output = re.compile(r"\boutput\b(?:\s+(?:wire|reg))?\s*(?:\[[^\]]*\])?\s*([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)")
    keywords = {"input", "output", "inout", "wire", "reg"}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in module.finditer(text):
            pins = set()
            for names in output.findall(match.group(2)):
                pins.update(name.strip() for name in names.split(",") if name.strip() not in keywords)
            outputs[match.group(1)] = pins
    return outputs


def model_name(cell):
    return VT_SUFFIX.sub("_ASAP7_75t_R", cell)


class Netlist:
    """A flattened netlist: leaf cells and their pins on merged bit nets."""

    def __init__(self, modules, top, cell_outputs):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlist")
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.parent = {}
        self.cells = []
        self.top = modules[top]
        self.unknown = set()
        self.expand(self.top, (), {})

    def find(self, key):
        parent = self.parent
        root = key
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(key, key) != root:
            parent[key], key = root, parent[key]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # constants stay roots, so that a tied net reads as a constant
        if second[0] == "const":
            first, second = second, first
        self.parent[second] = first

    def bits(self, module, scope, expression):
        kind = expression[0]
        if kind == "concat":
            result = []
            for part in expression[1]:
                result.extend(self.bits(module, scope, part))
            return result
        if kind == "const":
            text = expression[1]
            size, _, digits = text.partition("'")
            if not digits:
                value = int(text)
                return [("const", str((value >> bit) & 1)) for bit in reversed(range(32))]
            base = digits[0].lower() if digits[0].lower() != "s" else digits[1].lower()
            digits = digits.lstrip("sS")[1:].replace("_", "").lower()
            width = int(size) if size else 32
            step = {"b": 1, "o": 3, "h": 4}.get(base)
            if step is None:
                value = int(digits)
                return [("const", str((value >> bit) & 1)) for bit in reversed(range(width))]
            result = []
            for digit in digits:
                if digit in "xz?":
                    result.extend([("const", "x")] * step)
                else:
                    result.extend(("const", bit) for bit in format(int(digit, 16), f"0{step}b"))
            result = result[-width:]
            return [("const", "0")] * (width - len(result)) + result
        name = expression[1]
        bus = module.ranges.get(name)
        if kind == "net":
            if bus is None:
                return [(scope, name, None)]
            high, low = bus
            step = -1 if high >= low else 1
            return [(scope, name, bit) for bit in range(high, low + step, step)]
        if kind == "bit":
            return [(scope, name, expression[2])]
        high, low = expression[2], expression[3]
        step = -1 if high >= low else 1
        return [(scope, name, bit) for bit in range(high, low + step, step)]

    def expand(self, module, scope, ports):
        for name, bits in ports.items():
            for key, outer in zip(self.bits(module, scope, ("net", name)), bits):
                self.union(key, outer)
        for target, source in module.assigns:
            for left, right in zip(self.bits(module, scope, target), self.bits(module, scope, source)):
                self.union(left, right)
        for cell, name, pins in module.instances:
            path = scope + (name,)
            if cell in self.modules:
                child = self.modules[cell]
                mapped = {}
                for pin, expression in pins.items():
                    if expression is None:
                        continue
                    outer = self.bits(module, scope, expression)
                    width = len(self.bits(child, path, ("net", pin)))
                    mapped[pin] = outer[-width:]
                self.expand(child, path, mapped)
                continue
            if model_name(cell) not in self.cell_outputs:
                self.unknown.add(cell)
            connections = {}
            for pin, expression in pins.items():
                if expression is not None:
                    connections[pin] = self.bits(module, scope, expression)
            self.cells.append((cell, path, connections))

    def resolve(self):
        """Driver of every net, and each cell's pins on merged nets."""
        self.drivers = {}
        self.pins = []
        for number, (cell, path, connections) in enumerate(self.cells):
            outputs = self.cell_outputs.get(model_name(cell), set())
            resolved = {}
            for pin, bits in connections.items():
                nets = [self.find(bit) for bit in bits]
                resolved[pin] = nets
                if pin in outputs:
                    for net in nets:
                        self.drivers.setdefault(net, []).append((number, pin))
            self.pins.append(resolved)
        for name, direction in self.top.directions.items():
            if direction == "input":
                for bit in self.bits(self.top, (), ("net", name)):
                    self.drivers.setdefault(self.find(bit), []).append(("port", bit[1], bit[2]))

    def port_net(self, name, bit):
        return self.find(((), name, bit))


def base_cell(cell):
    return VT_SUFFIX.sub("", cell)


def describe_driver(netlist, driver):
    if driver[0] == "port":
        return driver[1] if driver[2] is None else f"{driver[1]}[{driver[2]}]"
    cell, path, _ = netlist.cells[driver[0]]
    return f"{cell} {'/'.join(path)} pin {driver[1]}"


def trace_chain(netlist, chain):
    """Walk back from scan_out[chain]; returns the elements from the scan_in side."""
    net = netlist.port_net("scan_out", chain)
    inversions = 0
    elements = []
    latches = []
    seen = set()
    while True:
        if net in seen:
            raise NetlistError(f"chain {chain} runs in a loop")
        seen.add(net)
        if net[0] == "const":
            raise NetlistError(f"chain {chain} runs into a constant {net[1]}, "
                               f"{len(elements)} flops before scan_out[{chain}]")
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            where = f"{len(elements)} flops before scan_out[{chain}]" if elements else f"at scan_out[{chain}]"
            if not drivers:
                raise NetlistError(f"chain {chain} reaches a net without a driver {where}")
            names = ", ".join(describe_driver(netlist, driver) for driver in drivers)
            raise NetlistError(f"chain {chain} reaches a net with {len(drivers)} drivers {where}: {names}")
        driver = drivers[0]
        if driver[0] == "port":
            if driver[1] == "scan_in" and driver[2] == chain:
                break
            port = driver[1] if driver[2] is None else f"{driver[1]}[{driver[2]}]"
            raise NetlistError(f"chain {chain} starts at {port}, not at scan_in[{chain}]")
        number, pin = driver
        cell, path, _ = netlist.cells[number]
        pins = netlist.pins[number]
        kind = base_cell(cell)
        if kind.startswith("SDFH") and pin == "QN":
            elements.append({"path": list(path), "cell": cell, "after": inversions})
            inversions ^= 1
            net = pins["SI"][0]
        elif kind.startswith("DLL") and pin == "Q":
            latches.append("/".join(path))
            net = pins["D"][0]
        elif re.match(r"(BUF|HB)", kind) and pin == "Y":
            net = pins["A"][0]
        elif re.match(r"(INV|CKINV)", kind) and pin == "Y":
            inversions ^= 1
            net = pins["A"][0]
        else:
            raise NetlistError(f"chain {chain} runs into {cell} {'/'.join(path)} pin {pin}, "
                               f"{len(elements)} flops before scan_out[{chain}]")
    elements.reverse()
    for element in elements:
        # parity from scan_in to this flop's QN
        element["parity"] = inversions ^ element.pop("after")
    return {"index": chain, "length": len(elements), "out_parity": inversions,
            "latches": list(reversed(latches)), "elements": elements}


def verilog_path(path):
    parts = []
    for name in path:
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
            parts.append(name)
        else:
            parts.append("\\" + name + " ")
    return ".".join(parts)


def write_bench_include(result, path):
    chains = result["chains"]
    flops = [element for chain in chains for element in chain["elements"]]
    total = len(flops)
    lines = [
        f"localparam integer CHAIN_COUNT = {len(chains)};",
        f"localparam integer FLOP_COUNT = {total};",
        f"localparam integer MAX_LENGTH = {max(chain['length'] for chain in chains)};",
        f"localparam integer MEMORY_COUNT = {len(result['memories'])};",
        "",
        "wire [FLOP_COUNT-1:0] flop_state;",
        "reg  [FLOP_COUNT-1:0] flop_parity;",
        "integer chain_offset [0:CHAIN_COUNT-1];",
        "integer chain_length [0:CHAIN_COUNT-1];",
        "reg     chain_parity [0:CHAIN_COUNT-1];",
        "",
        "task load_chains;",
        "    begin",
    ]
    parity = 0
    for number, element in enumerate(flops):
        parity |= element["parity"] << number
    lines.append(f"        flop_parity = {total}'h{parity:x};")
    offset = 0
    for chain in chains:
        index = chain["index"]
        lines.append(f"        chain_offset[{index}] = {offset};")
        lines.append(f"        chain_length[{index}] = {chain['length']};")
        lines.append(f"        chain_parity[{index}] = 1'b{chain['out_parity']};")
        offset += chain["length"]
    lines += ["    end", "endtask", ""]

    for number, element in enumerate(flops):
        lines.append(f"assign flop_state[{number}] = dut.{verilog_path(element['path'])}.QN;")
    lines.append("")

    for number, memory in enumerate(result["memories"]):
        lines.append(f"reg [{memory['width'] - 1}:0] memory_{number}_saved [0:{memory['depth'] - 1}];")
    lines += ["", "task fill_memories;", "    integer address;", "    begin"]
    for number, memory in enumerate(result["memories"]):
        where = f"dut.{verilog_path(memory['path'])}"
        word = "{" + ", ".join(["$random"] * (memory["width"] // 32)) + "}"
        lines += [
            f"        for (address = 0; address < {memory['depth']}; address = address + 1) begin",
            f"            {where}.mem[address] = {word};",
            f"            memory_{number}_saved[address] = {where}.mem[address];",
            "        end",
            f"        {where}.rd_out = {word};",
        ]
    lines += ["    end", "endtask", ""]
    lines += ["task check_memories;", "    output integer changed;", "    integer address;", "    begin",
              "        changed = 0;"]
    for number, memory in enumerate(result["memories"]):
        where = f"dut.{verilog_path(memory['path'])}"
        name = "/".join(memory["path"])
        lines += [
            f"        for (address = 0; address < {memory['depth']}; address = address + 1) begin",
            f"            if ({where}.mem[address] !== memory_{number}_saved[address]) begin",
            "                changed = changed + 1;",
            "                if (changed <= 10) begin",
            f"                    $display(\"scan-shift: {name} word %0d changed\", address);",
            "                end",
            "            end",
            "        end",
        ]
    lines += ["    end", "endtask", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ultx")
    parser.add_argument("--models", nargs="+", required=True,
                        help="cell and memory models, for pin directions")
    parser.add_argument("--chains", type=int, default=20)
    parser.add_argument("--memories", type=int, default=9)
    parser.add_argument("--json", help="chain description to write")
    parser.add_argument("--bench", help="testbench include to write")
    args = parser.parse_args()

    paths = []
    for path in args.models:
        if os.path.isdir(path):
            paths += sorted(os.path.join(path, name) for name in os.listdir(path) if name.endswith(".v"))
        else:
            paths.append(path)

    try:
        with open(args.netlist) as handle:
            modules = read_modules(handle.read())
        netlist = Netlist(modules, args.top, read_cell_pins(paths))
        if netlist.unknown:
            raise NetlistError("cells without a model: " + " ".join(sorted(netlist.unknown)))
        netlist.resolve()

        problems = []
        for name in ("scan_in", "scan_out"):
            bus = netlist.top.ranges.get(name)
            width = abs(bus[0] - bus[1]) + 1 if bus else 0
            if width != args.chains:
                problems.append(f"{name} has {width} bits, {args.chains} chains are needed")
        chains = []
        for chain in range(args.chains):
            try:
                chains.append(trace_chain(netlist, chain))
            except NetlistError as error:
                problems.append(str(error))

        owner = {}
        for chain in chains:
            for element in chain["elements"]:
                name = "/".join(element["path"])
                if name in owner:
                    problems.append(f"{name} is on chains {owner[name]} and {chain['index']}")
                owner[name] = chain["index"]
        unchained = sorted("/".join(path) for cell, path, _ in netlist.cells
                           if base_cell(cell).startswith("SDF") and "/".join(path) not in owner)
        if unchained and len(chains) == args.chains:
            problems.append(f"{len(unchained)} scan flops are on no chain, first {unchained[0]}")

        memories = []
        for cell, path, _ in netlist.cells:
            if cell.startswith("fakeram"):
                depth, width = (int(value) for value in MEMORY_SIZE.search(cell).groups())
                memories.append({"path": list(path), "cell": cell, "depth": depth, "width": width})
        if len(memories) != args.memories:
            problems.append(f"{len(memories)} memories found, {args.memories} expected")
    except (NetlistError, OSError) as error:
        print(f"scan-chains: FAIL, {error}")
        return 1

    for chain in chains:
        print(f"scan-chains: chain {chain['index']:2d}  {chain['length']:4d} flops  "
              f"{len(chain['latches'])} lockup latches  {'inverting' if chain['out_parity'] else 'non-inverting'}")
    if chains:
        lengths = [chain["length"] for chain in chains]
        print(f"scan-chains: {len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, "
              f"{len(memories)} memories")
    for problem in problems:
        print(f"scan-chains: {problem}")
    if problems:
        print("scan-chains: FAIL")
        return 1

    result = {"netlist": os.path.abspath(args.netlist), "chains": chains, "memories": memories}
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)
    if args.bench:
        write_bench_include(result, args.bench)
    print("scan-chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
