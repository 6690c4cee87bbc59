#!/usr/bin/env python3
"""Scan chains of a placed or final netlist, and the shift testbench that flushes them"""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
PORT = re.compile(r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(\[[^\]]*\])?\s*([A-Za-z_]\w*)")

# Buffers and inverters pass a chain on, clock gates pass a clock on
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

# Register name of the first stage inside civet_sync
SYNC_FIRST_STAGE = re.compile(r"(^|/)stage1(\$|$)")


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


# Cell pins and sequential cells

def read_cells(paths, directions, sequential):
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*[(#;](.*?)\bendmodule\b", text, re.S):
            name = match.group(1).lstrip("\\")
            body = match.group(2)
            directions[name] = {port: kind for kind, _, port in PORT.findall(body)}
            if sequential is not None and re.search(r"\breg\b", body):
                sequential.add(name)


# Structural netlist as written by OpenROAD

def tokens_of(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


def parse_range(tokens, position):
    high = int(tokens[position + 1])
    low = int(tokens[position + 3])
    return (high, low), position + 5


def parse_expression(module, tokens, position):
    """Bits of one connection, most significant first"""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(module, tokens, position)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    constant = re.match(r"(\d+)'[bB]([01xXzZ_]+)$", token)
    if constant:
        digits = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
        return [f"1'b{digit}" for digit in digits[-int(constant.group(1)):]], position + 1
    if tokens[position + 1] == "[":
        first = int(tokens[position + 2])
        if tokens[position + 3] == ":":
            last = int(tokens[position + 4])
            step = -1 if first >= last else 1
            return [f"{token}[{index}]" for index in range(first, last + step, step)], position + 6
        return [f"{token}[{first}]"], position + 4
    return module.bits(token), position + 1


def parse_netlist(path, modules):
    tokens = tokens_of(path)
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1], path)
            modules[module.name] = module
            position += 2
            if tokens[position] == "(":
                while tokens[position] != ")":
                    if tokens[position] not in "(,":
                        module.ports.append(tokens[position])
                    position += 1
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            span = None
            if tokens[position] == "[":
                span, position = parse_range(tokens, position)
            while tokens[position] != ";":
                name = tokens[position]
                if name != ",":
                    if span:
                        module.ranges[name] = span
                    if token != "wire":
                        module.direction[name] = token
                position += 1
            position += 1
        elif token == "assign":
            left, position = parse_expression(module, tokens, position + 1)
            right, position = parse_expression(module, tokens, position + 1)
            module.assigns.append((left, right))
            position += 1
        else:
            cell = token
            name = tokens[position + 1]
            position += 2
            if tokens[position] != "(":
                raise SystemExit(f"{path}: cannot read the statement at {cell} {name}")
            position += 1
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    if tokens[position + 3] == ")":
                        connections[pin] = []
                        position += 4
                    else:
                        bits, position = parse_expression(module, tokens, position + 3)
                        connections[pin] = bits
                        position += 1
                else:
                    position += 1
            module.instances.append((cell, name, connections))
            position += 2


# One flat netlist over every level, nets joined across ports and assigns

class Design:
    def __init__(self, modules, top):
        self.parent = {}
        self.instances = []
        self.own = set()
        self.top = modules[top]
        self.expand(modules, self.top, "", {})
        self.loads = defaultdict(list)
        self.driver = {}
        self.nets = []
        for index, (cell, name, connections) in enumerate(self.instances):
            resolved = {}
            for pin, bits in connections.items():
                resolved[pin] = [self.find(bit) for bit in bits]
            self.nets.append(resolved)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def expand(self, modules, module, prefix, outside):
        def net(bit):
            return outside.get(bit, prefix + bit)
        for left, right in module.assigns:
            for left_bit, right_bit in zip(left, right):
                self.join(net(left_bit), net(right_bit) if not right_bit.startswith("1'b") else right_bit)
        for cell, name, connections in module.instances:
            if cell in modules:
                inner = modules[cell]
                mapping = {}
                for pin, bits in connections.items():
                    for inner_bit, outer_bit in zip(inner.bits(pin), bits):
                        mapping[inner_bit] = outer_bit if outer_bit.startswith("1'b") else net(outer_bit)
                self.expand(modules, inner, f"{prefix}{name}/", mapping)
            else:
                mapped = {}
                for pin, bits in connections.items():
                    mapped[pin] = [bit if bit.startswith("1'b") else net(bit) for bit in bits]
                if not prefix:
                    self.own.add(len(self.instances))
                self.instances.append((cell, prefix + name, mapped))

    def connect(self, directions):
        missing = set()
        for index, (cell, name, _) in enumerate(self.instances):
            if cell not in directions:
                missing.add(cell)
                continue
            for pin, bits in self.nets[index].items():
                kind = directions[cell].get(pin)
                for bit in bits:
                    if kind == "output":
                        self.driver[bit] = (index, pin)
                    else:
                        self.loads[bit].append((index, pin))
        return missing


# Chain tracing

def successors(design, net, inverted):
    """Scan inputs and scan outputs reached from a net through buffers and inverters"""
    found = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in design.output_bits.get(net, []):
            found.append(("port", port, inverted))
        for index, pin in design.loads[net]:
            cell = design.instances[index][0]
            if pin == "SI":
                found.append(("flop", index, inverted))
            elif BUFFER.match(cell) and pin == "A":
                pending.append((design.nets[index]["Y"][0], inverted))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((design.nets[index]["Y"][0], not inverted))
    return found


def clock_root(design, net, memo):
    start = net
    path = []
    root = None
    while root is None:
        if net in memo:
            root = memo[net]
            break
        path.append(net)
        if net in design.input_bits:
            root = design.input_bits[net]
        elif net not in design.driver:
            root = "undriven"
        else:
            index, pin = design.driver[net]
            cell = design.instances[index][0]
            if CLOCK_GATE.match(cell):
                net = design.nets[index]["CLK"][0]
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = design.nets[index]["A"][0]
            else:
                root = f"{cell} {design.instances[index][1]}"
        if len(path) > 1000:
            root = f"loop at {start}"
    for step in path:
        memo[step] = root
    return root


def trace(design, chain):
    flops = []
    inverted = False
    net = design.find(f"scan_in[{chain}]")
    visited = set()
    while True:
        found = successors(design, net, inverted)
        if len(found) != 1:
            where = design.instances[flops[-1][0]][1] if flops else f"scan_in[{chain}]"
            targets = ", ".join(target if kind == "port" else design.instances[target][1] for kind, target, _ in found)
            return flops, None, inverted, f"after {where} the chain reaches {len(found)} scan inputs or outputs ({targets or 'none'})"
        kind, target, inverted = found[0]
        if kind == "port":
            return flops, target, inverted, None
        if target in visited:
            return flops, None, inverted, f"loop at {design.instances[target][1]}"
        visited.add(target)
        flops.append((target, inverted))
        pins = design.nets[target]
        if "QN" in pins:
            net = pins["QN"][0]
            inverted = not inverted
        else:
            net = pins["Q"][0]


# Bad input: swap the scan inputs of two flops of different chains

def break_copy(path, output, design, first, second):
    text = open(path).read()
    names = [design.instances[index][1] for index in (first, second)]
    blocks = []
    for name in names:
        written = "\\" + name if re.search(r"[^A-Za-z0-9_]", name) else name
        start = text.index(f" {written}  (") if f" {written}  (" in text else text.index(f" {written} (")
        end = text.index(";", start)
        blocks.append((start, end))
    inputs = [re.search(r"\.SI\(([^()]*)\)", text[start:end]).group(1) for start, end in blocks]
    for (start, end), swapped in sorted(zip(blocks, reversed(inputs)), reverse=True):
        block = re.sub(r"\.SI\([^()]*\)", lambda match: f".SI({swapped})", text[start:end])
        text = text[:start] + block + text[end:]
    open(output, "w").write(text)
    print(f"scan inputs of {names[0]} and {names[1]} swapped in {output}")


# Testbench

def write_bench(path, design, chains, clocks, cycles):
    top = design.top
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverts = ", ".join("1'b1" if chain["inverted"] else "1'b0" for chain in chains)
    domains = ", ".join(str(clocks.index(chain["clock"]) if chain["clock"] in clocks else 0) for chain in chains)
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{inverts}}};",
        f"  localparam int DOMAIN [CHAINS] = '{{{domains}}};",
        f"  localparam int CLOCKS = {len(clocks)};",
        "",
    ]
    for clock in clocks:
        lines.append(f"  logic {clock} = 1'b0;")
    lines += [
        "  logic [CHAINS-1:0] scan_in;",
        "  wire [CHAINS-1:0] scan_out;",
        "",
        f"  {top.name} dut (",
    ]
    connections = []
    for port in top.ports:
        if port in clocks or port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif port == "scan_en":
            connections.append("    .scan_en(1'b1)")
        elif top.direction.get(port) == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]

    lines.append("  // Shift clocks at 10 ns, offset so that no two edges coincide")
    for number, clock in enumerate(clocks):
        lines.append(f"  initial #{1 + 3 * number} forever #5 {clock} = ~{clock};")
    lines += [
        "",
        "  bit [31:0] state [CHAINS];",
        "  bit sent [CHAINS][CYCLES];",
        "  int errors [CHAINS];",
        "  int first_error [CHAINS];",
        "  int edges [CLOCKS];",
        "",
        "  function automatic bit next_bit(int chain);",
        "    state[chain] ^= state[chain] << 13;",
        "    state[chain] ^= state[chain] >> 17;",
        "    state[chain] ^= state[chain] << 5;",
        "    return state[chain][0];",
        "  endfunction",
        "",
        "  // After k rising edges a chain of L flops shows the bit sent before edge k - L + 1",
        "  function automatic void shift(int domain);",
        "    int cycle;",
        "    bit expected;",
        "    edges[domain]++;",
        "    cycle = edges[domain];",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (DOMAIN[chain] == domain && cycle < CYCLES) begin",
        "        if (cycle >= LENGTH[chain]) begin",
        "          expected = sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain];",
        "          if (scan_out[chain] !== expected) begin",
        "            if (errors[chain] == 0) first_error[chain] = cycle;",
        "            errors[chain]++;",
        "          end",
        "        end",
        "        sent[chain][cycle] = next_bit(chain);",
        "        scan_in[chain] = sent[chain][cycle];",
        "      end",
        "    end",
        "  endfunction",
        "",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      state[chain] = 32'h9e3779b9 * (chain + 1);",
        "      sent[chain][0] = next_bit(chain);",
        "      scan_in[chain] = sent[chain][0];",
        "    end",
        "  end",
        "",
    ]
    for number, clock in enumerate(clocks):
        lines.append(f"  always @(negedge {clock}) shift({number});")
    lines += [
        "",
        "  initial begin",
        "    int failed;",
        "    failed = 0;",
    ]
    for number in range(len(clocks)):
        lines.append(f"    wait (edges[{number}] >= CYCLES);")
    lines += [
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (errors[chain] == 0) begin",
        "        $display(\"shift chain %0d: %0d flops, %0d bits checked, pass\", chain, LENGTH[chain], CYCLES - LENGTH[chain]);",
        "      end else begin",
        "        $display(\"shift chain %0d: %0d flops, %0d of %0d bits wrong from shift %0d, FAIL\",",
        "                 chain, LENGTH[chain], errors[chain], CYCLES - LENGTH[chain], first_error[chain]);",
        "        failed++;",
        "      end",
        "    end",
        "    if (failed != 0) $fatal(1, \"shift: %0d chains failed\", failed);",
        "    $display(\"shift: every chain passed\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True, help="cell models from the Liberty")
    parser.add_argument("--models", action="append", default=[], help="macro and clock gate models")
    parser.add_argument("--bench")
    parser.add_argument("--report")
    parser.add_argument("--break-copy", help="write a copy of the top's netlist with two chains crossed")
    parser.add_argument("--margin", type=int, default=300)
    options = parser.parse_args()

    directions = {}
    sequential = set()
    read_cells(options.cells, directions, sequential)
    read_cells(options.models, directions, None)
    modules = {}
    for path in options.netlist:
        parse_netlist(path, modules)
    design = Design(modules, options.top)
    missing = design.connect(directions)
    failures = []
    if missing:
        failures.append(f"cells without a model: {' '.join(sorted(missing))}")

    top = design.top
    design.input_bits = {}
    design.output_bits = defaultdict(list)
    for port in top.ports:
        for bit in top.bits(port):
            if top.direction[port] == "input":
                design.input_bits[design.find(bit)] = port
            elif port == "scan_out":
                design.output_bits[design.find(bit)].append(bit)

    # Chains
    chain_count = len(top.bits("scan_in"))
    memo = {}
    chains = []
    on_chain = {}
    for chain in range(chain_count):
        flops, end, inverted, fault = trace(design, chain)
        clocks = sorted({clock_root(design, design.nets[index]["CLK"][0], memo) for index, _ in flops})
        record = {"flops": flops, "end": end, "inverted": inverted, "clocks": clocks,
                  "clock": clocks[0] if clocks else "clk"}
        chains.append(record)
        if fault:
            failures.append(f"chain {chain}: {fault}")
        elif end != f"scan_out[{chain}]":
            failures.append(f"chain {chain}: ends on {end}")
        if len(clocks) > 1:
            failures.append(f"chain {chain}: mixes clocks {' '.join(clocks)}")
        for index, _ in flops:
            if index in on_chain:
                failures.append(f"chain {chain}: {design.instances[index][1]} is also on chain {on_chain[index]}")
            on_chain[index] = chain
        names = [design.instances[index][1] for index, _ in flops]
        record["starts_on_sync"] = bool(names) and bool(SYNC_FIRST_STAGE.search(names[0]))
        record["ends_on_sync"] = bool(names) and bool(SYNC_FIRST_STAGE.search(names[-1]))
        if record["ends_on_sync"]:
            failures.append(f"chain {chain}: ends on the synchronizer stage {names[-1]}")

    # Flops off every chain
    registers = [index for index, (cell, _, _) in enumerate(design.instances) if cell in sequential]
    off_chain = [design.instances[index][1] for index in registers if index not in on_chain]
    if off_chain:
        failures.append(f"{len(off_chain)} flops on no chain, first {off_chain[0]}")
    first_stages = [design.instances[index][1] for index in registers
                    if SYNC_FIRST_STAGE.search(design.instances[index][1])]

    # Report
    lines = [f"{options.top}: {chain_count} chains, {len(on_chain)} of {len(registers)} flops on chains "
             f"({100.0 * len(on_chain) / max(len(registers), 1):.2f}% scanned)",
             "",
             f"{'chain':>5}  {'flops':>6}  {'clock':<10}  {'ends on':<14}  {'inverts':<7}  first flop / last flop"]
    for chain, record in enumerate(chains):
        names = [design.instances[index][1] for index, _ in record["flops"]]
        lines.append(f"{chain:>5}  {len(names):>6}  {'/'.join(record['clocks']) or '-':<10}  {record['end'] or '-':<14}  "
                     f"{'yes' if record['inverted'] else 'no':<7}  {names[0] if names else '-'} / {names[-1] if names else '-'}")
    lines.append("")
    lines.append(f"synchronizer first stages: {len(first_stages)}")
    for name in first_stages:
        index = next(index for index in registers if design.instances[index][1] == name)
        chain = on_chain.get(index)
        if chain is None:
            lines.append(f"  {name}: on no chain")
            continue
        position = [flop for flop, _ in chains[chain]["flops"]].index(index) + 1
        lines.append(f"  {name}: chain {chain}, flop {position} of {len(chains[chain]['flops'])}")
    starts = [str(chain) for chain, record in enumerate(chains) if record["starts_on_sync"]]
    ends = [str(chain) for chain, record in enumerate(chains) if record["ends_on_sync"]]
    lines.append(f"chains starting on a first stage: {' '.join(starts) or 'none'}")
    lines.append(f"chains ending on a first stage: {' '.join(ends) or 'none'}")
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append(f"trace: {'FAIL' if failures else 'pass'}")
    text = "\n".join(lines) + "\n"
    if not options.break_copy:
        print(text, end="")
    if options.report:
        open(options.report, "w").write(text)

    # Bench, also for a faulty netlist, so that the shift shows the fault too
    if options.bench:
        clock_ports = sorted({record["clock"] for record in chains if record["clock"] in top.ports} |
                             {port for port in ("clk", "strm_clk") if port in top.ports})
        longest = max(len(record["flops"]) for record in chains)
        write_bench(options.bench, design, chains, clock_ports, longest + options.margin)

    if options.break_copy:
        own = [(chain, record) for chain, record in enumerate(chains)
               if record["flops"] and record["flops"][0][0] in design.own]
        pairs = [(first, second) for first in own for second in own
                 if first[0] < second[0] and first[1]["clock"] == second[1]["clock"]]
        if not pairs:
            raise SystemExit(f"{options.top}: no two chains of one clock to cross")
        (first_chain, first), (second_chain, second) = pairs[0]
        first_flop = first["flops"][len(first["flops"]) // 2][0]
        second_flop = second["flops"][len(second["flops"]) // 2][0]
        print(f"crossing chains {first_chain} and {second_chain}")
        break_copy(top.path, options.break_copy, design, first_flop, second_flop)
        return 0

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
