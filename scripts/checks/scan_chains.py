#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist, write the shift testbench, and judge its output.

  scan_chains.py trace --top TOP --models FILE... --netlist FILE... --work DIR
  scan_chains.py judge --work DIR
  scan_chains.py break --netlist FILE --output FILE --defect cut|swap|enable
"""
import argparse
import json
import os
import random
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<directive>`\w+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<symbol>.)
""", re.S | re.X)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name" if SIMPLE_NAME.match(value) else "escaped"
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    """Bits of a sized constant, most significant first."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [str(b) for b in format(value, "032b")]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = list(format(int(digits), "b"))
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit.replace("?", "z")] * per_digit
            else:
                bits += list(format(int(digit, 16), f"0{per_digit}b"))
    bits = ["0"] * max(0, width - len(bits)) + bits
    return bits[-width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.function = []

    def port_bits(self, port):
        width = self.ranges.get(port)
        if width is None:
            return [port]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise NetlistError(f"expected '{value}' but found '{token[1]}' near token {self.position}")
        self.position += 1
        return token

    def skip_to(self, value):
        while self.peek()[0] != "end" and self.peek()[1] != value:
            self.position += 1
        self.take(value)

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def parse(self):
        modules = {}
        while self.peek()[0] != "end":
            kind, value = self.peek()
            if value == "module":
                module = self.module()
                modules[module.name] = module
            elif value == "primitive":
                self.skip_to("endprimitive")
            else:
                self.position += 1
        return modules

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take("#")
            self.balanced("(", ")")
        if self.peek()[1] == "(":
            self.take("(")
            direction = None
            width = None
            while self.peek()[1] != ")":
                kind, value = self.peek()
                if value in DIRECTIONS:
                    direction = value
                    self.position += 1
                elif value in ("logic", "wire", "reg", "signed", "var"):
                    self.position += 1
                elif value == "[":
                    width = self.range()
                elif kind in ("name", "escaped"):
                    self.position += 1
                    module.port_order.append(value)
                    if direction:
                        module.directions[value] = direction
                        if width:
                            module.ranges[value] = width
                elif value == ",":
                    self.position += 1
                    if self.peek()[1] in DIRECTIONS:
                        width = None
                else:
                    self.position += 1
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if kind == "end":
                raise NetlistError(f"module {module.name} has no endmodule")
            if value == "endmodule":
                self.position += 1
                return module
            if value in DIRECTIONS or value in ("wire", "reg", "logic", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif value in ("specify",):
                self.skip_to("endspecify")
            elif value in ("always", "always_ff", "always_comb", "initial", "function", "task", "localparam",
                           "parameter", "genvar", "generate", "for", "if"):
                module.function.append("behavioural")
                self.skip_statement()
            elif value in ("buf", "not", "and", "or", "nand", "nor", "xor", "xnor"):
                self.position += 1
                if self.peek()[1] == "#":
                    self.take("#")
                    if self.peek()[1] == "(":
                        self.balanced("(", ")")
                    else:
                        self.take()
                module.function.append((value, self.balanced("(", ")")))
                self.take(";")
            elif kind in ("name", "escaped") and self.peek(1)[0] in ("name", "escaped", "symbol"):
                self.instance(module)
            else:
                self.position += 1

    def skip_statement(self):
        depth = 0
        while self.peek()[0] != "end":
            value = self.take()[1]
            if value in ("begin", "function", "task", "case", "fork", "generate"):
                depth += 1
            elif value in ("end", "endfunction", "endtask", "endcase", "join", "join_none", "join_any",
                           "endgenerate"):
                depth -= 1
                if depth <= 0:
                    return
            elif value == ";" and depth == 0:
                return

    def balanced(self, opening, closing):
        self.take(opening)
        depth = 1
        inner = []
        while depth:
            token = self.take()
            if token[0] == "end":
                raise NetlistError("unbalanced brackets")
            if token[1] == opening:
                depth += 1
            elif token[1] == closing:
                depth -= 1
                if not depth:
                    break
            inner.append(token)
        return inner

    def declaration(self, module):
        keyword = self.take()[1]
        direction = keyword if keyword in DIRECTIONS else None
        width = None
        named = False
        while True:
            kind, value = self.peek()
            if value in ("wire", "reg", "logic", "signed"):
                self.position += 1
            elif value == "[" and named:
                self.balanced("[", "]")
            elif value == "[":
                width = self.range()
            elif kind in ("name", "escaped"):
                named = True
                self.position += 1
                if width:
                    module.ranges[value] = width
                if direction:
                    module.directions[value] = direction
            elif value == ",":
                named = False
                self.position += 1
            elif value == ";":
                self.position += 1
                return
            elif value == "=":
                self.skip_to(";")
                return
            else:
                raise NetlistError(f"unexpected '{value}' in a declaration of {module.name}")

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits in {module.name}")
        module.assigns += list(zip(left, right))

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            self.balanced("(", ")")
        if self.peek()[1] == "(":
            self.balanced("(", ")")
            self.take(";")
            return
        name = self.take()[1]
        if self.peek(1)[1] not in (".", ")"):
            self.balanced("(", ")")
            self.take(";")
            module.instances.append((cell, name, None))
            return
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.position += 1
                continue
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            if self.peek()[1] == ")":
                bits = []
            else:
                bits = self.expression(module)
            self.take(")")
            connections[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.position += 1
            return ["1'b" + bit for bit in constant_bits(value)]
        if kind in ("name", "escaped"):
            self.position += 1
            if self.peek()[1] == "[":
                self.take("[")
                first = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    second = int(self.take()[1])
                    self.take("]")
                    step = -1 if first >= second else 1
                    return [f"{value}[{i}]" for i in range(first, second + step, step)]
                self.take("]")
                return [f"{value}[{first}]"]
            if value in module.ranges:
                return module.port_bits(value)
            return [value]
        raise NetlistError(f"unexpected '{value}' in an expression of {module.name}")


def read_modules(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"{path} not found")
        found = Parser(tokenize(open(path, errors="replace").read())).parse()
        for name, module in found.items():
            modules.setdefault(name, module)
    return modules


def cell_class(model):
    """buffer, inverter, and, scan (with its output pin), gate or other, from the model's function."""
    ports = model.directions
    inputs = [p for p in model.port_order if ports.get(p) == "input"]
    outputs = [p for p in model.port_order if ports.get(p) == "output"]
    if {"SI", "SE", "CLK"} <= set(inputs) and len(outputs) == 1:
        return ("scan", outputs[0])
    if "GCLK" in outputs:
        return ("clock_gate", None)
    primitives = [entry for entry in model.function if entry != "behavioural"]
    if len(inputs) == 1 and len(outputs) == 1 and len(primitives) == 1:
        gate = primitives[0][0]
        if gate == "buf":
            return ("buffer", inputs[0])
        if gate == "not":
            return ("inverter", inputs[0])
    if len(inputs) == 2 and len(outputs) == 1 and len(primitives) == 1 and primitives[0][0] == "and":
        return ("and", None)
    if "behavioural" in model.function:
        return ("macro", None)
    if any(p in ("Q", "QN") for p in outputs):
        return ("storage", None)
    return ("gate", None)


class Design:
    def __init__(self, modules, models):
        self.modules = modules
        self.models = models
        self.drivers = {}

    def definition(self, cell):
        if cell in self.modules:
            return self.modules[cell], True
        if cell in self.models:
            return self.models[cell], False
        raise NetlistError(f"no model or netlist for cell {cell}")

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}

        def add(bit, source):
            if bit.startswith("1'b"):
                return
            if bit in drivers:
                raise NetlistError(f"{module.name}: net {bit} has two drivers")
            drivers[bit] = source

        for port in module.port_order:
            if module.directions.get(port) == "input":
                for bit in module.port_bits(port):
                    add(bit, ("port", bit))
        for left, right in module.assigns:
            add(left, ("assign", right))
        for cell, name, connections in module.instances:
            if connections is None:
                raise NetlistError(f"{module.name}: {name} is connected by position")
            definition, _ = self.definition(cell)
            for pin, bits in connections.items():
                if definition.directions.get(pin) != "output":
                    continue
                pin_bits = definition.port_bits(pin)
                if len(pin_bits) != len(bits):
                    raise NetlistError(f"{module.name}: {name}.{pin} has {len(bits)} bits, {cell} has {len(pin_bits)}")
                for pin_bit, bit in zip(pin_bits, bits):
                    add(bit, ("cell", cell, name, pin_bit, connections))
        self.drivers[module.name] = drivers
        return drivers

    def through_buffers(self, module, bit):
        drivers = self.driver_map(module)
        for _ in range(10000):
            source = drivers.get(bit)
            if source is None or source[0] == "port":
                return bit
            if source[0] == "assign":
                bit = source[1]
                continue
            definition, hierarchical = self.definition(source[1])
            kind, pin = ("module", None) if hierarchical else cell_class(definition)
            if kind != "buffer":
                return bit
            bit = source[4][pin][0]
        raise NetlistError(f"{module.name}: buffer loop at {bit}")

    def trace(self, module, bit, scan_enable, used, path=""):
        """Walk back from bit to an input port: (origin port bit, stages, inversions)."""
        drivers = self.driver_map(module)
        stages = []
        inversions = 0
        seen = set()
        while True:
            if bit in seen:
                raise NetlistError(f"{module.name}: the chain loops at net {bit}")
            seen.add(bit)
            if bit.startswith("1'b"):
                raise NetlistError(f"{module.name}: the chain is tied to {bit} after {len(stages)} flops")
            source = drivers.get(bit)
            if source is None:
                raise NetlistError(f"{module.name}: net {bit} has no driver, {len(stages)} flops from the chain's end")
            if source[0] == "port":
                stages.reverse()
                return bit, stages, inversions
            if source[0] == "assign":
                bit = source[1]
                continue
            _, cell, name, pin_bit, connections = source
            definition, hierarchical = self.definition(cell)
            if hierarchical:
                origin, inner, inner_inversions = self.trace(definition, pin_bit, scan_enable, used, f"{path}{name}/")
                stages += list(reversed(inner))
                inversions += inner_inversions
                port = origin.split("[")[0]
                port_bits = definition.port_bits(port)
                bits = connections.get(port, [])
                if len(bits) != len(port_bits):
                    raise NetlistError(f"{module.name}: {name}.{port} is not connected")
                bit = bits[port_bits.index(origin)]
                continue
            kind, pin = cell_class(definition)
            if kind == "scan":
                if path + name in used:
                    raise NetlistError(f"flop {path}{name} is on two chains")
                used.add(path + name)
                stages.append(path + name)
                if pin_bit.startswith("QN"):
                    inversions += 1
                bits = connections.get("SI", [])
                if not bits:
                    raise NetlistError(f"{module.name}: SI of {name} is not connected")
                bit = bits[0]
            elif kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                bit = connections[pin][0]
            elif kind == "and":
                inputs = [p for p in definition.port_order if definition.directions.get(p) == "input"]
                enabled = [p for p in inputs
                           if self.through_buffers(module, connections[p][0]) == scan_enable]
                if len(enabled) != 1:
                    raise NetlistError(f"{module.name}: the chain passes {cell} {name}, which is not gated by {scan_enable}")
                other = [p for p in inputs if p not in enabled][0]
                bit = connections[other][0]
            else:
                raise NetlistError(f"{module.name}: the chain passes {cell} {name}.{pin_bit}, "
                                   f"which is no scan flop, buffer or inverter")

    def scan_flops(self, module, path=""):
        """Every scan flop and every other storage cell below module, as hierarchical names."""
        flops, others = [], []
        for cell, name, _ in module.instances:
            definition, hierarchical = self.definition(cell)
            if hierarchical:
                inner_flops, inner_others = self.scan_flops(definition, f"{path}{name}/")
                flops += inner_flops
                others += inner_others
                continue
            kind, _ = cell_class(definition)
            if kind == "scan":
                flops.append(path + name)
            elif kind == "storage":
                others.append(f"{path}{name} ({cell})")
        return flops, others


def pattern_for(length, seed):
    """Alternating bits, a walking one and a walking zero, then ones at pseudo-random gaps, longer than the chain.

    The sparse tail keeps the cone logic quiet, which the simulation time
    depends on, while its uneven gaps fix the delay at which it can match.
    """
    bits = [i % 2 for i in range(32)]
    bits += [1 if i == 15 else 0 for i in range(32)]
    bits += [0 if i == 15 else 1 for i in range(32)]
    generator = random.Random(seed)
    total = length + 128
    while len(bits) < total:
        bits += [0] * generator.randint(16, 120) + [1]
    return bits[:total]


def command_trace(args):
    models = read_modules(args.models)
    modules = read_modules(args.netlist)
    for name in modules:
        models.pop(name, None)
    if args.top not in modules:
        raise NetlistError(f"module {args.top} is not in {', '.join(args.netlist)}")
    top = modules[args.top]
    design = Design(modules, models)

    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in top.directions:
            raise NetlistError(f"{args.top} has no port {port}")
    chains = len(top.port_bits("scan_out"))
    if len(top.port_bits("scan_in")) != chains:
        raise NetlistError(f"{args.top}: scan_in and scan_out differ in width")

    used = set()
    results = []
    errors = []
    for out_bit in sorted(top.port_bits("scan_out"), key=lambda bit: int(re.sub(r"\D", "", bit) or 0)):
        index = int(re.sub(r"\D", "", out_bit) or 0)
        try:
            origin, stages, inversions = design.trace(top, out_bit, "scan_en", used)
        except NetlistError as error:
            errors.append(f"chain {index}: {error}")
            continue
        expected = f"scan_in[{index}]" if top.ranges.get("scan_in") else "scan_in"
        if origin != expected:
            errors.append(f"chain {index}: {out_bit} comes from {origin}, not {expected}")
            continue
        if not stages:
            errors.append(f"chain {index}: no flop between {origin} and {out_bit}")
            continue
        results.append({"chain": index, "length": len(stages), "inverted": inversions % 2,
                        "first": stages[0], "last": stages[-1]})

    flops, others = design.scan_flops(top)
    if not errors:
        left_out = [flop for flop in flops if flop not in used]
        if left_out:
            errors.append(f"{len(left_out)} scan flops are on no chain, such as {left_out[0]}")
    if others:
        errors.append(f"{len(others)} storage cells have no scan, such as {others[0]}")

    os.makedirs(args.work, exist_ok=True)
    for result in results:
        print(f"scan_shift: chain {result['chain']}: {result['length']} flops, "
              f"{'inverted' if result['inverted'] else 'true'} at scan_out, {result['first']} to {result['last']}")
    if errors:
        for error in errors:
            print(f"scan_shift: {error}")
        return 1

    # Stimulus, one line a cycle, scan_in with its most significant bit first
    patterns = [pattern_for(result["length"], 1 + result["chain"]) for result in results]
    cycles = max(result["length"] + len(pattern) for result, pattern in zip(results, patterns)) + 8
    with open(os.path.join(args.work, "scan_in.txt"), "w") as stimulus:
        for cycle in range(cycles):
            line = "".join(str(patterns[k][cycle]) if cycle < len(patterns[k]) else "0"
                           for k in reversed(range(chains)))
            stimulus.write(line + "\n")
    json.dump({"top": args.top, "chains": results, "patterns": patterns, "cycles": cycles,
               "flops": len(flops)},
              open(os.path.join(args.work, "chains.json"), "w"))

    # Testbench: clocks toggle, scan_en is high, every other input is low
    clocks = [port for port in args.clocks if top.directions.get(port) == "input"]
    if not clocks:
        raise NetlistError(f"{args.top} has none of the clock ports {', '.join(args.clocks)}")
    connections = []
    declarations = []
    for port in top.port_order:
        direction = top.directions.get(port)
        width = len(top.port_bits(port))
        if port in clocks:
            connections.append(f"    .{port}(clock)")
        elif port == "scan_en":
            connections.append(f"    .{port}(1'b1)")
        elif port == "scan_in":
            connections.append(f"    .{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f"    .{port}(scan_out)")
        elif direction == "input":
            connections.append(f"    .{port}({width}'b0)")
        else:
            connections.append(f"    .{port}()")
    port_list = ",\n".join(connections)
    port_name = lambda name: name if SIMPLE_NAME.match(name) else f"\\{name} "
    with open(os.path.join(args.work, "scan_shift_tb.v"), "w") as bench:
        bench.write(f"""// Generated by scripts/checks/scan_chains.py for {args.top}; do not edit
`timescale 1ns/1ps
module scan_shift_tb;
  localparam integer CYCLES = {cycles};
  reg clock = 1'b0;
  reg [{chains - 1}:0] scan_in;
  wire [{chains - 1}:0] scan_out;
  reg [{chains - 1}:0] stimulus [0:CYCLES - 1];
  integer cycle;
  integer trace;

  {port_name(args.top)} dut (
{port_list}
  );

  always #5 clock = ~clock;

  initial begin
    $readmemb("{os.path.join(args.work, 'scan_in.txt')}", stimulus);
    trace = $fopen("{os.path.join(args.work, 'scan_out.txt')}", "w");
    // Sample and drive at the falling edge, so cycle t shows the chains after t shifts
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #1 $fwrite(trace, "%b\\n", scan_out);
      @(negedge clock);
    end
    $fclose(trace);
    $display("RESULT DONE %0d cycles", CYCLES);
    $finish;
  end
endmodule
""")
    print(f"scan_shift: {len(results)} chains traced, {len(flops)} scan flops, {cycles} shift cycles")
    return 0


def command_judge(args):
    expected = json.load(open(os.path.join(args.work, "chains.json")))
    path = os.path.join(args.work, "scan_out.txt")
    if not os.path.isfile(path):
        raise NetlistError(f"{path} not found")
    lines = [line.strip() for line in open(path) if line.strip()]
    cycles = expected["cycles"]
    if len(lines) != cycles:
        raise NetlistError(f"{path} has {len(lines)} cycles, expected {cycles}")
    width = len(lines[0])
    failed = 0
    for result, pattern in zip(expected["chains"], expected["patterns"]):
        chain = result["chain"]
        length = result["length"]
        inverted = result["inverted"]
        seen = [line[width - 1 - chain] for line in lines]
        problems = []

        # Before the first bit arrives the chain still shows its unknown start state
        early = [t for t in range(min(length, cycles)) if seen[t] in "01"]
        if early:
            problems.append(f"known value in cycle {early[0]}, before {length} shift cycles")
        wrong = [t for t in range(length, min(cycles, length + len(pattern)))
                 if seen[t] != str(pattern[t - length] ^ inverted)]
        if wrong:
            problems.append(f"{len(wrong)} of {min(cycles, length + len(pattern)) - length} bits wrong, "
                            f"first in cycle {wrong[0]} ({seen[wrong[0]]} for {pattern[wrong[0] - length] ^ inverted})")
            best = None
            for delay in range(0, cycles):
                for polarity in (0, 1):
                    span = range(delay, min(cycles, delay + len(pattern)))
                    if len(span) < 64:
                        continue
                    matches = sum(seen[t] == str(pattern[t - delay] ^ polarity) for t in span)
                    if matches == len(span) and (best is None or delay < best[0]):
                        best = (delay, polarity)
            if best:
                problems.append(f"the pattern returns after {best[0]} cycles "
                                f"{'inverted' if best[1] else 'true'}")
            else:
                problems.append("the pattern does not return at any delay")
        state = "FAIL" if problems else "PASS"
        failed += bool(problems)
        print(f"scan_shift: chain {chain}: {state}, {length} cycles, "
              f"{'inverted' if inverted else 'true'}" + ("; " + "; ".join(problems) if problems else ""))
    return 1 if failed else 0


def command_break(args):
    """Copy a netlist with one scan defect: an SI cut, two SI nets swapped, or one SE tied low."""
    text = open(args.netlist).read()
    flops = list(re.finditer(r"^ *SDF\w+ +(\S+) +\((.*?)\);$", text, flags=re.M | re.S))
    if len(flops) < 1002:
        raise NetlistError(f"{args.netlist} has only {len(flops)} scan flops")
    first, second = flops[1000], flops[1001]
    pieces = []
    if args.defect == "cut":
        body = re.sub(r"\.SI\([^()]*\)", ".SI()", first.group(0), count=1)
        pieces.append((first, body))
        detail = f"SI of {first.group(1)} cut"
    elif args.defect == "swap":
        si_first = re.search(r"\.SI\([^()]*\)", first.group(0)).group(0)
        si_second = re.search(r"\.SI\([^()]*\)", second.group(0)).group(0)
        pieces.append((first, first.group(0).replace(si_first, si_second)))
        pieces.append((second, second.group(0).replace(si_second, si_first)))
        detail = f"SI of {first.group(1)} and {second.group(1)} swapped"
    else:
        body = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", first.group(0), count=1)
        pieces.append((first, body))
        detail = f"SE of {first.group(1)} tied low"
    for match, body in sorted(pieces, key=lambda piece: -piece[0].start()):
        text = text[:match.start()] + body + text[match.end():]
    open(args.output, "w").write(text)
    print(f"scan_shift: broken netlist {args.output}, {detail}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--netlist", nargs="+", required=True)
    trace.add_argument("--models", nargs="+", required=True)
    trace.add_argument("--clocks", nargs="+", default=["clk", "aclk"])
    trace.add_argument("--work", required=True)
    judge = commands.add_parser("judge")
    judge.add_argument("--work", required=True)
    damage = commands.add_parser("break")
    damage.add_argument("--netlist", required=True)
    damage.add_argument("--output", required=True)
    damage.add_argument("--defect", choices=["cut", "swap", "enable"], required=True)
    args = parser.parse_args()
    command = {"trace": command_trace, "judge": command_judge, "break": command_break}[args.command]
    try:
        return command(args)
    except NetlistError as error:
        print(f"scan_shift: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
