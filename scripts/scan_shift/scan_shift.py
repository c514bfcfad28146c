#!/usr/bin/env python3

import argparse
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
        """Returns (end port, flop paths, inversions, problem) for scan_in[index] of a module."""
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
                path.append([item])
                inversions ^= 1
                position = net.outputs.get((item, "QN", None))
                if position is None:
                    result = (None, path, inversions, f"scan flop {item} has no QN net")
            elif kind == "block":
                cell, instance, pin_index = item
                end, inner, inverted, problem = self.trace(cell, pin_index)
                path.extend([instance] + names for names in inner)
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
    for index in chains:
        lines.append(f"    $write(\"state {index} \");")
        for names in paths[index]:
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
    parser.add_argument("inputs", nargs="+", help="netlists (.v) or databases (.odb); the first holds the top")
    args = parser.parse_args()

    started = time.time()
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    kit_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    if not os.path.isdir(kit_dir):
        raise CheckError(f"kit cell models not found ({kit_dir}); is FLOW_HOME set?")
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
    for module in modules.values():
        for cell, _, _ in module.instances:
            if cell not in modules:
                cells.add(cell)
    macro_names = set()
    for path in args.macro_models:
        if not os.path.isfile(path):
            raise CheckError(f"missing macro model {path}")
        with open(path) as handle:
            macro_names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
    library, missing = kit_models(kit_dir, cells - macro_names)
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
    write_bench(bench, args.top, top, chains, cycles, os.path.abspath(pattern_file), clocks, paths)
    say(f"clocks {', '.join(clocks)} at {1000 // PERIOD_NS} MHz, scan_en = 1, test_mode = 1, {cycles} shift cycles")

    # simulation
    binary = os.path.join(args.out, "sim.vvp")
    compile_log = os.path.join(args.out, "iverilog.log")
    with open(compile_log, "w") as handle:
        status = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, cell_file]
                                + args.macro_models + netlists, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CheckError(f"iverilog failed (see {compile_log})")
    compiled = time.time()
    sim_log = os.path.join(args.out, "sim.log")
    with open(sim_log, "w") as handle:
        status = subprocess.run(["vvp", "-n", binary], stdout=handle, stderr=subprocess.STDOUT).returncode
    simulated = time.time()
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
    say(f"compile {compiled - started:.0f} s, simulation {simulated - compiled:.0f} s")

    # judge every chain
    for index in chains:
        flops, inversions = traced[index]
        stream = "".join(seen[index])
        found = measure(sent[index], stream)
        polarity = "inverted" if inversions else "true"
        if found is None:
            unknown = stream[-MARGIN:].count("x")
            problems.append(f"chain {index}: pattern not seen at scan_out[{index}] after {cycles} cycles ({unknown} unknown bits in the last {MARGIN})")
            say(f"chain {index}: traced {flops} flops ({polarity}), pattern not seen")
            state = states.get(index, "")
            first = re.search(r"[xz]", state)
            if first is not None:
                names = paths[index][first.start()]
                say(f"chain {index}: first flop left unknown is number {first.start()}, {'.'.join(names)}")
            elif state:
                say(f"chain {index}: every traced flop holds a known value, so the fault lies after the last one")
            continue
        delay, seen_polarity = found
        verdict = "ok"
        if delay != flops:
            problems.append(f"chain {index}: shifts through {delay} flops, the netlist has {flops} on it")
            verdict = "FAIL"
        if seen_polarity != inversions:
            problems.append(f"chain {index}: polarity {'inverted' if seen_polarity else 'true'}, expected {polarity}")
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
