#!/usr/bin/env python3

import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time

KIT_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "empty.v",
]
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
MARGIN = 256
PERIOD_NS = 10


class CheckError(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


# netlist reading

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[(){}\[\]:;,.=#]")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise CheckError("netlist ends early")
        if expected is not None and token != expected:
            raise CheckError(f"netlist: expected '{expected}', found '{token}'")
        self.index += 1
        return token

    def modules(self):
        result = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                result[module.name] = module
        return result

    def module(self):
        module = Module(name_of(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.order.append(name_of(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, name_of(token))

    def declaration(self, module, kind):
        span = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            span = (msb, lsb)
        while True:
            name = name_of(self.take())
            if span is not None:
                module.ranges[name] = span
            if kind != "wire":
                module.ports[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            raise CheckError(f"netlist: parameters on an instance of {cell} are not expected")
        name = name_of(self.take())
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = name_of(self.take())
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    # a list of bits, most significant first; a bit is (name, index) or a constant string
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while self.peek() != "}":
                if self.peek() == ",":
                    self.take()
                    continue
                bits.extend(self.expression(module))
            self.take("}")
            return bits
        token = self.take()
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:], 16 if value[0] in "hH" else 10 if value[0] in "dD" else 2))[2:] \
                if not re.search(r"[xXzZ]", value) else None
            if digits is None:
                return ["x"] * int(width)
            return [f"c{bit}" for bit in digits.zfill(int(width))[-int(width):]]
        name = name_of(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [(name, i) for i in range(msb, lsb + step, step)]
            self.take("]")
            return [(name, msb)]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, i) for i in range(msb, lsb + step, step)]
        return [(name, None)]


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(tokenize(handle.read())).modules())
    return modules


# chain tracing

class Connectivity:
    """Nets of one module with assigns merged, and the pins on each net."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.loads = {}
        self.outputs = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                span = modules[cell].ranges.get(pin) if cell in modules else None
                for position, bit in enumerate(bits):
                    index = None
                    if span is not None:
                        index = span[0] - position if span[0] >= span[1] else span[0] + position
                    entry = (cell, name, pin, index)
                    key = self.find(bit)
                    if self.is_output(modules, cell, pin):
                        self.outputs[(name, pin, index)] = key
                    else:
                        self.loads.setdefault(key, []).append(entry)
        self.port_of = {}
        for port, kind in module.ports.items():
            if kind != "output":
                continue
            if port in module.ranges:
                msb, lsb = module.ranges[port]
                for index in range(min(msb, lsb), max(msb, lsb) + 1):
                    self.port_of.setdefault(self.find((port, index)), []).append(f"{port}[{index}]")
            else:
                self.port_of.setdefault(self.find((port, None)), []).append(port)

    @staticmethod
    def is_output(modules, cell, pin):
        if cell in modules:
            return modules[cell].ports.get(pin) == "output"
        return pin in ("QN", "Q", "Y", "GCLK", "CON", "SN", "H", "L", "rd_out")

    def find(self, bit):
        if isinstance(bit, str):
            return bit
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, a, b):
        if isinstance(a, str) or isinstance(b, str):
            return
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.parent[a] = b


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.nets = {}
        self.cache = {}

    def connectivity(self, name):
        if name not in self.nets:
            self.nets[name] = Connectivity(self.modules[name], self.modules)
        return self.nets[name]

    def scan_flops(self, name):
        total = 0
        for cell, _, _ in self.modules[name].instances:
            if SCAN_FLOP.match(cell):
                total += 1
            elif cell in self.modules:
                total += self.scan_flops(cell)
        return total

    def next_stage(self, net, start_key):
        """Follow a net through buffers and inverters to the next chain element."""
        frontier = [(start_key, 0)]
        seen = set()
        while frontier:
            key, parity = frontier.pop(0)
            if key in seen:
                continue
            seen.add(key)
            ports = net.port_of.get(key, [])
            scan_ports = [port for port in ports if port.startswith("scan_out")]
            if scan_ports:
                return ("port", scan_ports[0], parity)
            for cell, name, pin, index in net.loads.get(key, []):
                if SCAN_FLOP.match(cell) and pin == "SI":
                    return ("flop", name, parity)
                if cell in self.modules and pin == "scan_in":
                    return ("block", (cell, name, index), parity)
            for cell, name, pin, index in net.loads.get(key, []):
                if pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = net.outputs.get((name, "Y", None))
                    if output is not None:
                        frontier.append((output, parity ^ (1 if INVERTER.match(cell) else 0)))
        return ("none", None, 0)

    def trace(self, module_name, index):
        """Returns (end port, flops, inversions, problem) for scan_in[index] of a module.
        Each flop is its instance path and the parity from scan_in to its SI."""
        key = (module_name, index)
        if key in self.cache:
            return self.cache[key]
        net = self.connectivity(module_name)
        position = net.find(("scan_in", index))
        path = []
        inversions = 0
        visited = set()
        result = None
        while result is None:
            kind, item, parity = self.next_stage(net, position)
            inversions ^= parity
            if kind == "port":
                result = (item, path, inversions, None)
            elif kind == "flop":
                if item in visited:
                    result = (None, path, inversions, f"loops back to {item}")
                    break
                visited.add(item)
                path.append(([item], inversions))
                inversions ^= 1
                position = net.outputs.get((item, "QN", None))
                if position is None:
                    result = (None, path, inversions, f"scan flop {item} has no QN net")
            elif kind == "block":
                cell, instance, pin_index = item
                end, inner, inverted, problem = self.trace(cell, pin_index)
                path.extend(([instance] + names, parity ^ inversions) for names, parity in inner)
                inversions ^= inverted
                if problem is not None:
                    result = (None, path, inversions, f"inside {instance} ({cell}): {problem}")
                    break
                end_index = int(end[end.index("[") + 1:-1])
                position = net.outputs.get((instance, "scan_out", end_index))
                if position is None:
                    result = (None, path, inversions, f"{instance}.{end} drives nothing")
            else:
                result = (None, path, inversions, f"breaks after {len(path)} flops")
        self.cache[key] = result
        return result


def module_inputs(module):
    for port, kind in module.ports.items():
        if kind != "input":
            continue
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                yield (port, index)
        else:
            yield (port, None)


# cell models

def kit_models(kit_dir, cells):
    texts = []
    for file in KIT_FILES:
        path = os.path.join(kit_dir, file)
        if not os.path.isfile(path):
            raise CheckError(f"kit model {path} not found")
        with open(path) as handle:
            texts.append(handle.read())
    text = "\n".join(texts)
    primitives = re.findall(r"`ifdef _udp_def_\w+\n`else\n.*?`endif", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"module (\w+)\s*[(;].*?endmodule", text, flags=re.S):
        modules.setdefault(match.group(1), match.group(0))

    out = ["`timescale 1ns/10ps"]
    out.extend(primitives)
    missing = []
    for cell in sorted(cells):
        match = CELL_NAME.match(cell)
        base = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if base not in modules:
            missing.append(cell)
            continue
        body = modules[base].replace(base, cell, 1)
        # the timing checks only feed the delayed copies of the inputs, which then
        # follow the inputs directly; this keeps the function and halves the events
        delayed = re.findall(r"\bdelayed_(\w+)\b", body.split("// Function")[0])
        body = re.sub(r"\n\s*// Timing\n.*?(?=\nendmodule)", "", body, flags=re.S)
        for pin in sorted(set(delayed)):
            body = body.replace("\nendmodule", f"\n\tbuf (delayed_{pin}, {pin});\nendmodule")
        # flops get a clock-to-output delay, so that zero-delay clock gates and
        # buffers on the clock can't let a flop see its neighbour's new value
        body = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", body)
        out.append("`celldefine\n" + body + "\n`endcelldefine")
    return "\n\n".join(out) + "\n", missing


# cell models from the liberty functions, for simulators without UDP support

LIBERTY_TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"\\]+')
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', flags=re.M)


def liberty_group(tokens, index):
    """Attributes and subgroups of the group body that starts at tokens[index]."""
    attributes = {}
    groups = []
    while index < len(tokens) and tokens[index] != "}":
        name = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":":
            attributes[name] = tokens[index + 2].strip('"')
            index += 3
        elif following == "(":
            close = tokens.index(")", index)
            arguments = [token.strip('"') for token in tokens[index + 2:close] if token != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                inner, subgroups, index = liberty_group(tokens, index + 1)
                groups.append((name, arguments, inner, subgroups))
        else:
            index += 1
    return attributes, groups, index + 1


def liberty_cells(lib_dir, names):
    """Parsed liberty groups of the named cells, from the RVT typical libraries."""
    found = {}
    files = sorted(glob.glob(os.path.join(lib_dir, "*RVT_TT*.lib*")))
    if not files:
        raise CheckError(f"no RVT typical liberty files in {lib_dir}")
    for file in files:
        opener = gzip.open if file.endswith(".gz") else open
        with opener(file, "rt") as handle:
            text = handle.read()
        starts = list(LIBERTY_CELL.finditer(text))
        for position, match in enumerate(starts):
            if match.group(1) not in names or match.group(1) in found:
                continue
            end = starts[position + 1].start() if position + 1 < len(starts) else len(text)
            body = re.sub(r"/\*.*?\*/", " ", text[match.end():end], flags=re.S)
            attributes, groups, _ = liberty_group(LIBERTY_TOKEN.findall(body), 0)
            found[match.group(1)] = (attributes, groups)
    return found


class BooleanParser:
    """Liberty function syntax to a Verilog expression."""

    TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if match is None:
                raise CheckError(f"liberty function '{text}' not understood")
            self.tokens.append(match.group(1))
            position = match.end()
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        if self.peek() is None:
            raise CheckError("liberty function ends early")
        self.index += 1
        return self.tokens[self.index - 1]

    def parse(self):
        result = self.alternatives()
        if self.peek() is not None:
            raise CheckError(f"liberty function: unexpected '{self.peek()}'")
        return result

    def alternatives(self):
        terms = [self.product()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.product())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    # juxtaposition is an AND in liberty
    def product(self):
        factors = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive(self):
        operands = [self.unary()]
        while self.peek() == "^":
            self.take()
            operands.append(self.unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def unary(self):
        if self.peek() == "!":
            self.take()
            return f"(~{self.unary()})"
        token = self.take()
        if token == "(":
            result = self.alternatives()
            if self.take() != ")":
                raise CheckError("liberty function: unbalanced parentheses")
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise CheckError(f"liberty function: unexpected '{token}'")
        while self.peek() == "'":
            self.take()
            result = f"(~{result})"
        return result


def verilog_function(text):
    return BooleanParser(text).parse()


def clock_edge(text):
    text = text.strip()
    if re.fullmatch(r"\w+", text):
        return f"posedge {text}"
    inverted = re.fullmatch(r"!\s*(\w+)|(\w+)\s*'", text)
    if inverted:
        return f"negedge {inverted.group(1) or inverted.group(2)}"
    raise CheckError(f"liberty clock '{text}' not supported")


def liberty_model(cell, attributes, groups):
    pins = {arguments[0]: pin for kind, arguments, pin, _ in groups if kind == "pin"}
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
    lines = [f"module {cell} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]

    # flops
    for kind, arguments, group, _ in groups:
        if kind == "ff":
            if "clear" in group or "preset" in group:
                raise CheckError(f"{cell}: flops with clear or preset are not modelled")
            state, inverse = arguments
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            lines.append(f"  always @({clock_edge(group['clocked_on'])}) {state} <= {verilog_function(group['next_state'])};")
        elif kind in ("latch", "ff_bank", "latch_bank"):
            raise CheckError(f"{cell}: liberty group {kind} is not modelled")

    # integrated clock gate
    gating = attributes.get("clock_gating_integrated_cell")
    if gating is not None:
        if gating != "latch_posedge_precontrol":
            raise CheckError(f"{cell}: clock gate style {gating} is not modelled")
        role = {}
        for name, pin in pins.items():
            for attribute in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                if pin.get(attribute) == "true":
                    role[attribute] = name
        internal = [pin.get("internal_node", name) for name, pin in pins.items() if pin.get("direction") == "internal"]
        if len(role) != 3 or len(internal) != 1:
            raise CheckError(f"{cell}: clock gate pins not recognised")
        clock = role["clock_gate_clock_pin"]
        lines.append(f"  reg {internal[0]};")
        lines.append(f"  always_latch if (!{clock}) {internal[0]} = {role['clock_gate_enable_pin']} | {role['clock_gate_test_pin']};")

    # outputs
    for name in outputs:
        function = pins[name].get("function") or pins[name].get("state_function")
        if function is None:
            raise CheckError(f"{cell}: output {name} has no function")
        lines.append(f"  assign {name} = {verilog_function(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def liberty_models(lib_dir, cells, physical):
    """Models of the cells from their liberty functions. Cells without liberty data that
    are never connected (taps, fillers, decaps) become empty modules."""
    bases = {}
    for cell in cells:
        match = CELL_NAME.match(cell)
        bases[cell] = f"{match.group(1)}_ASAP7_75t_R" if match else cell
    found = liberty_cells(lib_dir, set(bases.values()))
    out = []
    missing = []
    for cell in sorted(cells):
        if bases[cell] in found:
            attributes, groups = found[bases[cell]]
            out.append(liberty_model(cell, attributes, groups))
        elif cell in physical:
            out.append(f"module {cell};\nendmodule")
        else:
            missing.append(cell)
    return "\n\n".join(out) + "\n", missing


# testbench

def write_bench(path, top, module, chains, cycles, pattern_file, clocks, paths):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", ""]
    width = len(chains)
    lines.append("  reg clock = 1'b0;")
    lines.append(f"  always #{PERIOD_NS // 2} clock = !clock;")
    lines.append(f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];")
    lines.append(f"  reg [{width - 1}:0] scan_in_value = '0;")
    connections = []
    for port in module.order:
        kind = module.ports.get(port)
        span = module.ranges.get(port)
        declared = f"[{span[0]}:{span[1]}] " if span else ""
        if kind == "output":
            lines.append(f"  wire {declared}{port};")
        elif port in clocks:
            lines.append(f"  wire {port} = clock;")
        elif port == "scan_in":
            lines.append(f"  wire {declared}scan_in;")
            for position, index in enumerate(chains):
                lines.append(f"  assign scan_in[{index}] = scan_in_value[{position}];")
        elif port in ("scan_en", "test_mode") or re.search(r"rst_n|resetn", port):
            lines.append(f"  wire {declared}{port} = '1;")
        else:
            lines.append(f"  wire {declared}{port} = '0;")
        connections.append(f"    .{port}({port})")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    samples = " ".join(["%b"] * width)
    outs = ", ".join(f"scan_out[{index}]" for index in chains)
    lines += [
        "",
        "  integer cycle;",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clock);",
        f"      $display(\"shift %0d {samples}\", cycle, {outs});",
        "      scan_in_value = pattern[cycle];",
        "    end",
    ]
    for index in chains if paths is not None else []:
        lines.append(f"    $write(\"state {index} \");")
        for names, _ in paths[index]:
            reference = ".".join(f"\\{name} " for name in names)
            lines.append(f"    $write(\"%b\", dut.{reference}.QN);")
        lines.append("    $write(\"\\n\");")
    lines += [
        "    $display(\"shift done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def pattern(cycles, seed):
    """Random runs of 16 to 48 equal bits. Every delay still gives a different
    stream, and a flop toggles in about one cycle of 32, which keeps the run short."""
    generator = random.Random(seed)
    bits = []
    value = generator.choice("01")
    while len(bits) < cycles:
        bits.extend(value * generator.randint(16, 48))
        value = "1" if value == "0" else "0"
    return "".join(bits[:cycles])


def measure(sent, seen, window=128):
    """Delay and polarity at which the seen stream repeats the sent one, or None."""
    cycles = len(seen)
    tail = seen[cycles - window:]
    if len(tail) < window or any(bit not in "01" for bit in tail):
        return None
    complement = sent.translate(str.maketrans("01", "10"))
    for polarity, stream in ((0, sent), (1, complement)):
        start = stream.find(tail)
        while start >= 0:
            delay = cycles - window - start
            if delay > 0 and seen[delay:] == stream[:cycles - delay]:
                return delay, polarity
            start = stream.find(tail, start + 1)
    return None


def expected_state(sent, path, cycles):
    """QN of every flop after the shift. The bench stops one half cycle after the last
    bit was applied, so flop k holds the bit sent 2 + k cycles before the end, inverted."""
    return "".join(str(int(sent[cycles - 2 - k]) ^ parity ^ 1) for k, (_, parity) in enumerate(path))


def run_logged(command, log, **options):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **options).returncode


def simulate_icarus(out, sources):
    binary = os.path.join(out, "sim.vvp")
    compile_log = os.path.join(out, "iverilog.log")
    if run_logged(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb"] + sources, compile_log) != 0:
        raise CheckError(f"iverilog failed (see {compile_log})")
    compiled = time.time()
    status = run_logged(["vvp", "-n", binary], os.path.join(out, "sim.log"))
    return compiled, status


# the bench and cell models are two-state here, so flops start from random values
# instead of x; a chain that never carries the pattern still fails on the stream
def simulate_verilator(args, out, sources, blocks):
    build = os.path.join(out, "verilator")
    compile_log = os.path.join(out, "verilator.log")
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--timescale", "1ns/10ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
               "--top-module", "scan_shift_tb", "-Mdir", build, "-o", "scan_shift_sim"]

    # verilate each partition once as a block of its own; flat, verilator orders the
    # logic of all eight copies together and the top takes twice as long to build
    if blocks:
        config = os.path.join(out, "blocks.vlt")
        with open(config, "w") as handle:
            handle.write("`verilator_config\n")
            handle.writelines(f"hier_block -module \"{name}\"\n" for name in blocks)
        command += ["--hierarchical", config]

    command += sources
    if run_logged(command, compile_log) != 0:
        raise CheckError(f"verilator failed (see {compile_log})")
    compiled = time.time()
    command = [os.path.join(build, "scan_shift_sim"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    status = run_logged(command, os.path.join(out, "sim.log"))
    return compiled, status


def write_netlist(odb, path, log):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_netlist.tcl")
    environment = dict(os.environ, SCAN_ODB=odb, SCAN_NETLIST=path)
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", script],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0 or not os.path.isfile(path):
        raise CheckError(f"openroad could not write a netlist from {odb} (see {log})")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a stitched netlist")
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--chains", type=int, required=True, help="number of chains expected at the top")
    parser.add_argument("--macro-model", action="append", default=[], dest="macro_models", help="model of a memory macro, repeated")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs for verilator")
    parser.add_argument("inputs", nargs="+", help="netlists (.v) or databases (.odb); the first holds the top")
    args = parser.parse_args()

    started = time.time()
    tools = ("iverilog", "vvp") if args.simulator == "icarus" else ("verilator", "make")
    for tool in tools:
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    kit_dir = os.path.join(platform, "verilog/stdcell" if args.simulator == "icarus" else "lib/NLDM")
    if not os.path.isdir(kit_dir):
        raise CheckError(f"kit cell data not found ({kit_dir}); is FLOW_HOME set?")
    os.makedirs(args.out, exist_ok=True)

    # netlists
    netlists = []
    for path in args.inputs:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
        if path.endswith(".odb"):
            if shutil.which("openroad") is None:
                raise CheckError("openroad not found")
            name = os.path.splitext(os.path.basename(path))[0]
            block = os.path.basename(os.path.dirname(os.path.abspath(path)))
            netlist = os.path.join(args.out, f"{block}_{name}.v")
            write_netlist(path, netlist, os.path.join(args.out, f"{block}_{name}_write.log"))
            say(f"wrote {netlist} from {path}")
            path = netlist
        netlists.append(path)
    modules = read_netlists(netlists)
    if args.top not in modules:
        raise CheckError(f"module {args.top} not found in {' '.join(netlists)}")
    top = modules[args.top]
    blocks = sorted({cell for module in modules.values() for cell, _, _ in module.instances if cell in modules})

    # chains in the netlist
    tracer = Tracer(modules)
    span = top.ranges.get("scan_in")
    out_span = top.ranges.get("scan_out")
    if span is None or out_span is None:
        raise CheckError(f"{args.top} has no scan_in or scan_out bus")
    chains = list(range(min(span), max(span) + 1))
    problems = []
    if len(chains) != args.chains or max(out_span) - min(out_span) + 1 != args.chains:
        problems.append(f"{args.top} has {len(chains)} scan inputs and {max(out_span) - min(out_span) + 1} scan outputs, expected {args.chains}")
    total = tracer.scan_flops(args.top)
    traced = {}
    paths = {}
    for index in chains:
        end, path, inversions, problem = tracer.trace(args.top, index)
        flops = len(path)
        traced[index] = (flops, inversions)
        paths[index] = path
        if problem is not None:
            problems.append(f"chain {index}: {problem}")
        elif end != f"scan_out[{index}]":
            problems.append(f"chain {index}: ends on {end}")
        elif flops == 0:
            problems.append(f"chain {index}: no flops between scan_in[{index}] and scan_out[{index}]")
    for name in sorted(tracer.nets):
        net = tracer.nets[name]
        drivers = {}
        for key in net.outputs.values():
            drivers[key] = drivers.get(key, 0) + 1
        for port in module_inputs(modules[name]):
            key = net.find(port)
            drivers[key] = drivers.get(key, 0) + 1
        shorted = [key for key, count in drivers.items() if count > 1 and not isinstance(key, str)]
        for key in shorted[:5]:
            names = net.port_of.get(key) or [f"{key[0]}[{key[1]}]" if key[1] is not None else key[0]]
            problems.append(f"{name}: net {names[0]} has {drivers[key]} drivers in the netlist")
        if len(shorted) > 5:
            problems.append(f"{name}: {len(shorted) - 5} more nets with several drivers")
    on_chains = sum(flops for flops, _ in traced.values())
    say(f"{total} scan flops in the netlist, {on_chains} on the traced chains")
    if on_chains != total:
        problems.append(f"{total - on_chains} scan flops are on no chain")

    # cell models and bench
    cells = set()
    connected = set()
    for module in modules.values():
        for cell, _, pins in module.instances:
            if cell not in modules:
                cells.add(cell)
                if pins:
                    connected.add(cell)
    macro_names = set()
    for path in args.macro_models:
        if not os.path.isfile(path):
            raise CheckError(f"missing macro model {path}")
        with open(path) as handle:
            macro_names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
    if args.simulator == "icarus":
        library, missing = kit_models(kit_dir, cells - macro_names)
    else:
        library, missing = liberty_models(kit_dir, cells - macro_names, cells - connected)
    if missing:
        raise CheckError(f"no model for {', '.join(sorted(missing))}")
    cell_file = os.path.join(args.out, "cells.v")
    with open(cell_file, "w") as handle:
        handle.write(library)

    longest = max([flops for flops, _ in traced.values()] + [total // max(1, len(chains))])
    cycles = longest + MARGIN
    sent = {index: pattern(cycles, args.seed * 100 + index) for index in chains}
    pattern_file = os.path.join(args.out, "pattern.mem")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(sent[index][cycle] for index in reversed(chains)) + "\n")
    clocks = [port for port, kind in top.ports.items() if kind == "input" and port.endswith("clk")]
    bench = os.path.join(args.out, "scan_shift_tb.v")
    # flop states after the shift are read back only where no block is verilated on
    # its own, because verilator can't reach into one
    read_state = args.simulator == "icarus" or not blocks
    write_bench(bench, args.top, top, chains, cycles, os.path.abspath(pattern_file), clocks,
                paths if read_state else None)
    say(f"clocks {', '.join(clocks)} at {1000 // PERIOD_NS} MHz, scan_en = 1, test_mode = 1, {cycles} shift cycles")

    # simulation
    prepared = time.time()
    sources = [bench, cell_file] + args.macro_models + netlists
    if args.simulator == "icarus":
        compiled, status = simulate_icarus(args.out, sources)
    else:
        compiled, status = simulate_verilator(args, args.out, sources, blocks)
    simulated = time.time()
    sim_log = os.path.join(args.out, "sim.log")
    seen = {index: [] for index in chains}
    states = {}
    finished = False
    with open(sim_log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "state":
                states[int(fields[1])] = fields[2].lower()
            elif fields[:2] == ["shift", "done"]:
                finished = True
            elif len(fields) == len(chains) + 2 and fields[0] == "shift":
                for position, index in enumerate(chains):
                    seen[index].append(fields[2 + position].lower().replace("z", "x"))
    if status != 0 or not finished:
        raise CheckError(f"simulation ended early (exit {status}, see {sim_log})")
    say(f"netlists and bench {prepared - started:.0f} s, {args.simulator} compile {compiled - prepared:.0f} s, "
        f"simulation {simulated - compiled:.0f} s")

    # judge every chain
    for index in chains:
        flops, inversions = traced[index]
        stream = "".join(seen[index])
        found = measure(sent[index], stream)
        polarity = "inverted" if inversions else "true"
        state = states.get(index, "")
        expected = expected_state(sent[index], paths[index], cycles) if read_state else ""
        wrong = next((k for k in range(len(expected)) if k >= len(state) or state[k] != expected[k]), None)
        if wrong is not None:
            names = ".".join(paths[index][wrong][0])
            held = "unknown" if wrong < len(state) and state[wrong] in "xz" else "wrong"
            where = f"first flop holding a {held} bit after the shift is number {wrong}, {names}"
        if found is None:
            unknown = stream[-MARGIN:].count("x")
            problems.append(f"chain {index}: pattern not seen at scan_out[{index}] after {cycles} cycles ({unknown} unknown bits in the last {MARGIN})")
            say(f"chain {index}: traced {flops} flops ({polarity}), pattern not seen")
            if wrong is not None:
                say(f"chain {index}: {where}")
            elif state:
                say(f"chain {index}: every traced flop holds its expected bit, so the fault lies after the last one")
            continue
        delay, seen_polarity = found
        verdict = "ok"
        if delay != flops:
            problems.append(f"chain {index}: shifts through {delay} flops, the netlist has {flops} on it")
            verdict = "FAIL"
        if seen_polarity != inversions:
            problems.append(f"chain {index}: polarity {'inverted' if seen_polarity else 'true'}, expected {polarity}")
            verdict = "FAIL"
        if wrong is not None:
            problems.append(f"chain {index}: {where}")
            verdict = "FAIL"
        say(f"chain {index}: traced {flops} flops ({polarity}), shifted length {delay} "
            f"({'inverted' if seen_polarity else 'true'}) {verdict}")

    for problem in problems:
        say(f"FAIL: {problem}")
    if problems:
        print(f"SCAN SHIFT FAIL ({len(problems)} problems, {time.time() - started:.0f} s)")
        return 1
    print(f"SCAN SHIFT PASS ({len(chains)} chains, {total} flops, {time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(str(error))
        print("SCAN SHIFT FAIL")
        sys.exit(1)
