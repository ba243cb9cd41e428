#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time

LEVELS = {
    "lsu_tile": {"chains": 4, "clocks": ["clk"]},
    "tourmalet_lsu": {"chains": 40, "clocks": ["clk", "pclk"]},
}
TILE_MODULE = "lsu_tile"
HIGH_INPUTS = ("scan_en", "test_mode", "rst_n", "presetn")
PATTERN_BITS = 256
MARGIN_CYCLES = 64
PERIOD_NS = 10
CLOCK_TO_OUTPUT_NS = 0.1
SAMPLE_AHEAD_NS = 1
BUILD_TIMEOUT_S = 3600
RUN_TIMEOUT_S = 3600

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
CELL_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODEL = os.path.join(REPOSITORY, "rtl/models/fakeregfile_128x64.sv")

BUFFER_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
SCAN_FLOP_CELL = re.compile(r"^SDFH")
SYNCHRONISER_CELL = re.compile(r"^DFFASRHQN")
OTHER_STATE_CELL = re.compile(r"^(DFF|SDFL|DHL|DLL)")


class Failure(Exception):
    pass


def say(text):
    program = os.path.splitext(os.path.basename(sys.argv[0]))[0]
    print(f"{program}: {text}", flush=True)


# Netlist reader

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[()\[\]{},;.:=#])"
    r"|(?P<other>.)",
    re.S,
)


class Module:
    def __init__(self, name):
        self.name = name
        self.order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Reader:
    def __init__(self, text, origin):
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind is None:
                continue
            if kind == "other":
                raise Failure(f"{origin}: unexpected character {match.group()!r}")
            self.tokens.append(match.group())
        self.position = 0
        self.origin = origin

    def peek(self):
        if self.position >= len(self.tokens):
            return None
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise Failure(f"{self.origin}: unexpected end of file")
        if expected is not None and token != expected:
            raise Failure(f"{self.origin}: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def read_range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def read_constant(self, token):
        if "'" not in token:
            width_text, base, digits = "32", "d", token
        else:
            width_text, value_text = token.split("'", 1)
            value_text = value_text.lstrip("sS")
            base = value_text[0].lower()
            digits = value_text[1:].replace("_", "").lower()
        width = int(width_text) if width_text else 32
        if any(digit in "xz?" for digit in digits):
            return ["<x>"] * width
        value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        return ["<1>" if (value >> index) & 1 else "<0>" for index in range(width - 1, -1, -1)]

    def read_expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.read_expression(module)
                if self.take() == "}":
                    return bits
        if token[0].isdigit() or token[0] == "'":
            return self.read_constant(token)
        name = token
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def read_module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.order.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                span = None
                if self.peek() == "[":
                    span = self.read_range()
                while True:
                    name = self.take()
                    if span is not None:
                        module.ranges[name] = span
                    if token in ("input", "output", "inout"):
                        module.ports[name] = token
                    if self.take() == ";":
                        break
                continue
            if token == "assign":
                target = self.read_expression(module)
                self.take("=")
                source = self.read_expression(module)
                self.take(";")
                module.assigns.append((target, source))
                continue
            if token in ("reg", "parameter", "localparam", "supply"):
                self.skip_statement()
                continue
            cell = token
            if self.peek() == "#":
                depth = 0
                self.take("#")
                while True:
                    part = self.take()
                    if part == "(":
                        depth += 1
                    elif part == ")":
                        depth -= 1
                        if depth == 0:
                            break
            name = self.take()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                if self.take() == ",":
                    continue
                pin = self.take()
                self.take("(")
                bits = []
                if self.peek() != ")":
                    bits = self.read_expression(module)
                self.take(")")
                pins[pin] = bits
            self.take(")")
            self.take(";")
            module.instances.append((cell, name, pins))

    def read_all(self):
        modules = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.read_module()
                modules[module.name] = module
            elif token == "`timescale":
                self.skip_statement()
        return modules


def read_netlist(path):
    if not os.path.isfile(path):
        raise Failure(f"netlist {path} is missing")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"^\s*`[^\n]*", "", text, flags=re.M)
    return Reader(text, path).read_all()


# Chain tracing

class Connectivity:
    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for target, source in module.assigns:
            if len(target) != len(source):
                raise Failure(f"{module.name}: assign of {len(source)} bits to {len(target)}")
            for left, right in zip(target, source):
                self.join(left, right)
        self.loads = {}
        self.nets = []
        for index, (cell, name, pins) in enumerate(module.instances):
            nets = {}
            for pin, bits in pins.items():
                for pin_bit, net in zip(self.pin_bits(cell, pin, len(bits), modules), bits):
                    root = self.find(net)
                    nets[pin_bit] = root
                    self.loads.setdefault(root, []).append((index, pin_bit))
            self.nets.append(nets)

    @staticmethod
    def pin_bits(cell, pin, width, modules):
        if cell in modules:
            return modules[cell].bits(pin)
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            if right.startswith("<"):
                left, right = right, left
            self.parent[right] = left

    def pin_net(self, index, pin):
        return self.nets[index].get(pin)


def trace_chains(module, modules, chain_count, tile_chains):
    connectivity = Connectivity(module, modules)
    outputs = {}
    for bit in module.bits("scan_out"):
        outputs.setdefault(connectivity.find(bit), []).append(bit)
    results = {}
    for chain in range(chain_count):
        results[chain] = trace_one(module, connectivity, outputs, chain, tile_chains)
    return results


def trace_one(module, connectivity, outputs, chain, tile_chains):
    net = connectivity.find(f"scan_in[{chain}]")
    length = 0
    parity = 0
    seen = set()
    while True:
        targets = reach(module, connectivity, outputs, net)
        if not targets:
            return {"error": f"ends after {length} flops at net {net}"}
        if len(targets) > 1:
            names = ", ".join(describe(module, target) for target in targets[:4])
            return {"error": f"net {net} after {length} flops feeds {len(targets)} scan inputs ({names})"}
        kind, place, inversion = targets[0]
        parity ^= inversion
        if kind == "port":
            if place != f"scan_out[{chain}]":
                return {"error": f"reaches {place} after {length} flops"}
            return {"length": length, "parity": parity}
        if place in seen:
            return {"error": f"loops back to {describe(module, targets[0])} after {length} flops"}
        seen.add(place)
        index, pin = place
        cell = module.instances[index][0]
        if kind == "flop":
            length += 1
            parity ^= 1
            net = connectivity.pin_net(index, "QN")
        else:
            lane = int(pin[len("scan_in["):-1])
            inner = tile_chains[lane]
            if "error" in inner:
                return {"error": f"passes {describe(module, targets[0])}, whose chain {inner['error']}"}
            length += inner["length"]
            parity ^= inner["parity"]
            net = connectivity.pin_net(index, f"scan_out[{lane}]")
        if net is None:
            return {"error": f"{cell} {module.instances[index][1]} has no output net"}


def reach(module, connectivity, outputs, start):
    targets = []
    pending = [(start, 0)]
    visited = set()
    while pending:
        net, inversion = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for bit in outputs.get(net, []):
            targets.append(("port", bit, inversion))
        for index, pin in connectivity.loads.get(net, []):
            cell = module.instances[index][0]
            if SCAN_FLOP_CELL.match(cell) and pin == "SI":
                targets.append(("flop", (index, pin), inversion))
            elif cell == TILE_MODULE and pin.startswith("scan_in["):
                targets.append(("tile", (index, pin), inversion))
            elif BUFFER_CELL.match(cell) and pin == "A":
                output = connectivity.pin_net(index, "Y")
                if output is not None:
                    pending.append((output, inversion ^ bool(INVERTER_CELL.match(cell))))
    return targets


def describe(module, target):
    kind, place, _ = target
    if kind == "port":
        return place
    index, pin = place
    cell, name, _ = module.instances[index]
    return f"{cell} {name} pin {pin}"


def count_state(module):
    counts = {"scan": 0, "synchroniser": 0, "other": 0, "tiles": 0}
    for cell, _, _ in module.instances:
        if SCAN_FLOP_CELL.match(cell):
            counts["scan"] += 1
        elif SYNCHRONISER_CELL.match(cell):
            counts["synchroniser"] += 1
        elif OTHER_STATE_CELL.match(cell):
            counts["other"] += 1
        elif cell == TILE_MODULE and module.name != TILE_MODULE:
            counts["tiles"] += 1
    return counts


# Bench

def write_bench(path, module, level, chains, cycles, log_path):
    clocks = LEVELS[level]["clocks"]
    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_bench;",
        f"  localparam integer CHAINS = {chains};",
        f"  localparam integer CYCLES = {cycles};",
        "",
    ]
    for clock in clocks:
        lines.append(f"  reg {clock} = 1'b0;")
    lines += [
        "  reg [CHAINS-1:0] scan_in = '0;",
        "  wire [CHAINS-1:0] scan_out;",
        "  reg [31:0] state [0:CHAINS-1];",
        "  integer cycle;",
        "  integer chain;",
        "  integer file;",
        "",
        "  // clocks in phase",
        "  always begin",
        f"    #{PERIOD_NS / 2};",
    ]
    for clock in clocks:
        lines.append(f"    {clock} = ~{clock};")
    lines += ["  end", "", f"  {module.name} dut ("]
    connections = []
    for port in module.order:
        direction = module.ports.get(port)
        if port in clocks or port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            value = "'1" if port in HIGH_INPUTS else "'0"
            connections.append(f"    .{port}({value})")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // shift one pseudo-random stream into each chain",
        "  initial begin",
        f"    file = $fopen(\"{log_path}\", \"w\");",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "      state[chain] = 32'h9e3779b9 ^ (chain * 32'h85ebca6b) ^ (chain << 7);",
        "    end",
        "    $display(\"BENCH start chains=%0d cycles=%0d\", CHAINS, CYCLES);",
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        f"      @(negedge {clocks[0]});",
        "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "        state[chain] = state[chain] ^ (state[chain] << 13);",
        "        state[chain] = state[chain] ^ (state[chain] >> 17);",
        "        state[chain] = state[chain] ^ (state[chain] << 5);",
        "        scan_in[chain] = state[chain][0];",
        "      end",
        "",
        "      // sample just ahead of the rising edge, so that a chain without flops shows no delay",
        f"      #{PERIOD_NS / 2 - SAMPLE_AHEAD_NS};",
        "      $fwrite(file, \"%0d %b %b\\n\", cycle, scan_in, scan_out);",
        "      if (cycle % 1000 == 0) begin",
        "        $display(\"BENCH cycle %0d\", cycle);",
        "        $fflush;",
        "      end",
        "    end",
        "    $fclose(file);",
        "    $display(\"BENCH done cycles=%0d\", CYCLES);",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# Models

def prepare_netlist(source, target):
    # Only the regular-threshold models are shipped. The other flavours have the same
    # logic, so their cells are renamed to the regular ones in a run-time copy.
    cells = set()
    pattern = re.compile(r"^(\s*)([A-Za-z0-9_]+)_ASAP7_75t_(?:L|SL|R)(\s)", re.M)

    def rename(match):
        cells.add(match.group(2) + "_ASAP7_75t_R")
        return f"{match.group(1)}{match.group(2)}_ASAP7_75t_R{match.group(3)}"

    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(pattern.sub(rename, text))
    return cells


def model_files(cells, defined, work):
    files = [os.path.join(CELL_DIR, name) for name in CELL_FILES]
    files.append(MACRO_MODEL)
    for path in files:
        if not os.path.isfile(path):
            raise Failure(f"model file {path} is missing")

    # delay the flop outputs
    # The models have no delays, and a flop behind a clock gate or a clock buffer sees the
    # edge a few delta cycles late. A clock-to-output delay in a run-time copy of the
    # sequential models keeps the zero-delay clock tree from shifting two stages at once.
    sequential = os.path.join(work, "sequential_cells.v")
    with open(files[0]) as handle:
        text = handle.read()
    delayed_output = f"buf #({CLOCK_TO_OUTPUT_NS}) (QN, int_fwire_IQN);"
    text, delayed = re.subn(r"\bbuf \(QN, int_fwire_IQN\);", delayed_output, text)
    if delayed == 0:
        raise Failure(f"no flop output found to delay in {files[0]}")
    with open(sequential, "w") as handle:
        handle.write(text)
    files[0] = sequential

    names = set(defined)
    for path in files:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    missing = sorted(cell for cell in cells if cell not in names)
    if missing:
        raise Failure(f"no simulation model for {', '.join(missing[:10])}")
    return files


# Simulation

def run_logged(command, timeout, log_path, step, relay=False):
    say(f"{step}: {' '.join(command[:3])} ... (log {log_path})")
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

        # copy the output on a thread of its own, so that a silent hang still times out
        def copy():
            for line in process.stdout:
                log.write(line)
                if relay and line.startswith("BENCH"):
                    say(line.strip())

        reader = threading.Thread(target=copy, daemon=True)
        reader.start()
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            reader.join(5)
            raise Failure(f"{step} timed out after {timeout} s")
        reader.join()
    if process.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-5:]
        raise Failure(f"{step} exited with {process.returncode}: {' | '.join(tail)}")
    say(f"{step} took {time.time() - start:.1f} s")


def simulate(simulator, work, sources, threads, build_timeout, run_timeout):
    if shutil.which(simulator) is None:
        raise Failure(f"{simulator} is not installed")
    if simulator == "verilator":
        objects = os.path.join(work, "obj_dir")
        shutil.rmtree(objects, ignore_errors=True)
        command = [
            "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "--top-module", "scan_shift_bench",
            "-j", str(threads), "--Mdir", objects, "-o", "bench",
        ] + sources
        run_logged(command, build_timeout, os.path.join(work, "build.log"), "build")
        binary = [os.path.join(objects, "bench")]
    else:
        image = os.path.join(work, "bench.vvp")
        command = ["iverilog", "-g2012", "-s", "scan_shift_bench", "-o", image] + sources
        run_logged(command, build_timeout, os.path.join(work, "build.log"), "build")
        binary = ["vvp", "-n", image]
    run_logged(binary, run_timeout, os.path.join(work, "run.log"), "simulation", relay=True)
    with open(os.path.join(work, "run.log")) as log:
        text = log.read()
    if "BENCH done" not in text:
        raise Failure("the bench never reported its end")


def read_shift_log(path, chains, cycles):
    if not os.path.isfile(path):
        raise Failure(f"shift record {path} is missing")
    driven_lines = []
    sampled_lines = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or len(fields[1]) != chains or len(fields[2]) != chains:
                raise Failure(f"unreadable shift record line: {line.strip()!r}")
            if int(fields[0]) != len(driven_lines):
                raise Failure(f"shift record has cycle {fields[0]} where {len(driven_lines)} was expected")
            driven_lines.append(fields[1])
            sampled_lines.append(fields[2].lower())
    if len(driven_lines) != cycles:
        raise Failure(f"shift record holds {len(driven_lines)} cycles, {cycles} expected")

    # one integer per chain, bit t for cycle t
    inputs = []
    outputs = []
    unknown = []
    for chain in range(chains):
        column = chains - 1 - chain
        driven = "".join(line[column] for line in reversed(driven_lines))
        sampled = "".join(line[column] for line in reversed(sampled_lines))
        inputs.append(int(driven.replace("x", "0").replace("z", "0"), 2))
        outputs.append(int(re.sub("[xz]", "0", sampled), 2))
        unknown.append(int(re.sub("[xz]", "1", re.sub("[01]", "0", sampled)), 2))
    return inputs, outputs, unknown


def match_delay(source, sampled, unknown, cycles, delay):
    window = ((1 << cycles) - 1) ^ ((1 << delay) - 1)
    if unknown & window:
        return None
    difference = ((source << delay) ^ sampled) & window
    if difference == 0:
        return 0
    if difference == window:
        return 1
    return None


def measure(chain, inputs, outputs, unknown, cycles, expected):
    longest = cycles - PATTERN_BITS
    if expected is not None and 1 <= expected <= longest:
        parity = match_delay(inputs[chain], outputs[chain], unknown[chain], cycles, expected)
        if parity is not None:
            return expected, parity, None
    found = []
    for delay in range(0, longest + 1):
        parity = match_delay(inputs[chain], outputs[chain], unknown[chain], cycles, delay)
        if parity is not None:
            found.append((delay, parity))
    if len(found) == 1:
        return found[0][0], found[0][1], None
    if len(found) > 1:
        return None, None, f"pattern matches at {len(found)} delays"

    # look for the pattern of another chain
    for other in range(len(inputs)):
        if other == chain:
            continue
        for delay in range(0, longest + 1):
            if match_delay(inputs[other], outputs[chain], unknown[chain], cycles, delay) is not None:
                return None, None, f"shows the pattern of scan_in[{other}] after {delay} cycles"
    tail = outputs[chain] >> longest
    if unknown[chain] >> longest:
        state = "unknown"
    elif tail == 0:
        state = "stuck at 0"
    elif tail == (1 << PATTERN_BITS) - 1:
        state = "stuck at 1"
    else:
        state = "toggling"
    return None, None, f"never shows its pattern (last {PATTERN_BITS} cycles {state})"


# Main

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlist")
    parser.add_argument("--tile", help="netlist that defines lsu_tile (top level only)")
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build/sims"))
    parser.add_argument("--simulator", choices=["iverilog", "verilator"], default="iverilog")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=BUILD_TIMEOUT_S)
    parser.add_argument("--run-timeout", type=int, default=RUN_TIMEOUT_S)
    arguments = parser.parse_args()
    start = time.time()
    try:
        passed, summary = check(arguments)
    except Failure as failure:
        print(f"FAIL scan_shift {arguments.level}: {failure}", flush=True)
        return 1
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict} scan_shift {arguments.level}: {summary} ({time.time() - start:.0f} s)", flush=True)
    return 0 if passed else 1


def check(arguments):
    level = arguments.level
    chains = LEVELS[level]["chains"]
    work = os.path.join(os.path.abspath(arguments.work), f"scan_shift_{level}")
    os.makedirs(work, exist_ok=True)

    # read the netlists
    say(f"reading {arguments.netlist}")
    modules = read_netlist(arguments.netlist)
    if level not in modules:
        raise Failure(f"{arguments.netlist} defines no module {level}")
    netlists = [arguments.netlist]
    if level != TILE_MODULE:
        if not arguments.tile:
            raise Failure("the top level needs --tile with the tile netlist")
        say(f"reading {arguments.tile}")
        tile_modules = read_netlist(arguments.tile)
        if TILE_MODULE not in tile_modules:
            raise Failure(f"{arguments.tile} defines no module {TILE_MODULE}")
        if TILE_MODULE in modules:
            raise Failure(f"{arguments.netlist} defines {TILE_MODULE} itself")
        modules[TILE_MODULE] = tile_modules[TILE_MODULE]
        netlists.append(arguments.tile)
    top = modules[level]

    # check the scan ports
    for port in LEVELS[level]["clocks"] + ["scan_en", "scan_in", "scan_out"]:
        if port not in top.ports:
            raise Failure(f"{level} has no port {port}")
    if len(top.bits("scan_in")) != chains or len(top.bits("scan_out")) != chains:
        raise Failure(f"{level} scan ports are not {chains} bits wide")
    say(f"{level} test_mode port: {'present, held at 1' if 'test_mode' in top.ports else 'absent'}")

    # trace the chains
    tile_chains = {}
    tile_counts = None
    if level != TILE_MODULE:
        tile = modules[TILE_MODULE]
        tile_chains = trace_chains(tile, modules, LEVELS[TILE_MODULE]["chains"], {})
        tile_counts = count_state(tile)
        for lane, result in tile_chains.items():
            say(f"traced {TILE_MODULE} chain {lane}: {result}")
    traced = trace_chains(top, modules, chains, tile_chains)
    counts = count_state(top)
    scan_total = counts["scan"]
    if tile_counts:
        scan_total += counts["tiles"] * tile_counts["scan"]
        counts["synchroniser"] += counts["tiles"] * tile_counts["synchroniser"]
        counts["other"] += counts["tiles"] * tile_counts["other"]
    say(f"scan flops {scan_total}, reset synchroniser flops {counts['synchroniser']}, "
        f"other state cells {counts['other']}, tile instances {counts['tiles']}")
    problems = []
    for chain in range(chains):
        if "error" in traced[chain]:
            problems.append(f"chain {chain} trace {traced[chain]['error']}")
            say(f"traced chain {chain}: {traced[chain]['error']}")
    lengths = [result["length"] for result in traced.values() if "length" in result]
    if not problems:
        say(f"traced {chains} chains, lengths {min(lengths)} to {max(lengths)}, total {sum(lengths)}")
        if sum(lengths) != scan_total:
            problems.append(f"chains hold {sum(lengths)} flops of {scan_total}")
    if counts["other"]:
        problems.append(f"{counts['other']} state cells are neither scan flops nor reset synchronisers")

    # choose the shift length
    # A chain that fails its trace has failed already, so the longest traced chain sets the
    # length. Only with no chain traced does the shift cover every scan flop.
    longest = max(lengths) if lengths else scan_total
    cycles = longest + MARGIN_CYCLES + PATTERN_BITS

    # write the bench and the run-time netlists
    cells = set()
    copies = []
    for index, netlist in enumerate(netlists):
        copy = os.path.join(work, f"netlist_{index}.v")
        cells |= prepare_netlist(netlist, copy)
        copies.append(copy)
    defined = set(modules)
    files = model_files(cells, defined, work)
    bench = os.path.join(work, "scan_shift_bench.sv")
    record = os.path.join(work, "shift.txt")
    if os.path.exists(record):
        os.remove(record)
    write_bench(bench, top, level, chains, cycles, record)
    say(f"shifting {cycles} cycles at {PERIOD_NS} ns with {arguments.simulator}")

    # simulate
    simulate(arguments.simulator, work, files + copies + [bench], arguments.threads,
             arguments.build_timeout, arguments.run_timeout)
    inputs, outputs, unknown = read_shift_log(record, chains, cycles)

    # compare each scan output with its own stream
    measured = []
    for chain in range(chains):
        expected = traced[chain].get("length")
        delay, parity, error = measure(chain, inputs, outputs, unknown, cycles, expected)
        if error:
            problems.append(f"scan_out[{chain}] {error}")
            say(f"chain {chain}: FAIL scan_out[{chain}] {error}")
            continue
        note = "inverting" if parity else "non-inverting"
        status = "ok"
        if expected is not None and delay != expected:
            status = f"FAIL, netlist trace gives {expected}"
            problems.append(f"chain {chain} shifts in {delay} cycles, netlist trace gives {expected}")
        elif expected is not None and parity != traced[chain]["parity"]:
            status = "FAIL, netlist trace gives the other parity"
            problems.append(f"chain {chain} parity differs from the netlist trace")
        elif delay == 0:
            status = "FAIL, no flops"
            problems.append(f"chain {chain} holds no flops")
        say(f"chain {chain}: length {delay}, {note}, {status}")
        measured.append(delay)

    if problems:
        plural = "s" if len(problems) != 1 else ""
        return False, f"{len(problems)} problem{plural}: " + "; ".join(problems[:8])
    return True, (f"{chains} chains, {sum(measured)} flops, lengths {min(measured)} to {max(measured)}, "
                  f"{cycles} shift cycles")


if __name__ == "__main__":
    sys.exit(main())
