#!/usr/bin/env python3
# Four-state reset simulation
#
# Icarus simulates the RTL or a final netlist from power-up, with every register
# unknown, through the interface's minimum reset. After release every output but the
# don't-care ones must stay known: first for an idle window with every input low, then
# for a window in which every functional input takes seeded random values at each clk
# cycle. The idle window alone misses a flag without reset whose only path to an output
# is ANDed with an idle valid input (a store-buffer entry's valid flag, for one); the
# random window reaches it.

import argparse
import json
import os
import re
import shutil
import sys
import time

from scan_shift import (CELL_DIR, MACRO_MODEL, REPOSITORY, Failure, model_files, prepare_netlist,
                        read_netlist, run_logged, say)

DESIGNS = {"lsu_tile": "designs/lsu_tile.json", "tourmalet_lsu": "design.json"}
SEQUENTIAL_MODEL = os.path.join(CELL_DIR, "asap7sc7p5t_SEQ_RVT_TT_220101.v")
INTERFACE_DOCUMENT = os.path.join(REPOSITORY, "doc/interface.rst")
CONTROL = re.compile(r"(_valid|_ready|_pready|_pslverr|_credit|_ack|_error|_overflow|_resp)$")

# Unchecked outputs
# Load data is meaningful only with col_rd_valid. A stitched scan output follows the last
# flop of its chain, which in func may be a data register without reset.
DONT_CARE = {"col_rd_data", "scan_out"}

CHECK_CYCLES = 200
# After the idle window, every functional input is driven with random values, so that
# state which the idle inputs mask (a flag without reset behind an AND with an idle valid)
# reaches the outputs. Scan and test inputs stay low: the check is of functional mode.
TRAFFIC_CYCLES = 200
HELD_LOW = {"scan_en", "test_mode"}
NOISE_BITS = 2048
RELEASE_OFFSET_NS = 0.25
PCLK_PHASE_NS = 2.1
TIMEOUT_S = 1800


def minimum_reset_ns(pclk_period):
    if not os.path.isfile(INTERFACE_DOCUMENT):
        raise Failure(f"{INTERFACE_DOCUMENT} is missing")
    with open(INTERFACE_DOCUMENT) as handle:
        text = handle.read()
    section = re.search(r"^Resets\n=+\n(.*?)(?:^\S[^\n]*\n=+\n|\Z)", text, re.S | re.M)
    if not section:
        raise Failure("the interface has no Resets section")
    found = re.search(r"at\s+least\s+(\d+)\s+``pclk``\s+periods", section.group(1))
    if not found:
        raise Failure("the Resets section gives no minimum length in pclk periods")
    return int(found.group(1)), int(found.group(1)) * pclk_period


def read_design(level):
    path = os.path.join(REPOSITORY, DESIGNS[level])
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as handle:
        design = json.load(handle)
    try:
        clocks = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
        resets = [reset["port"] for reset in [design["reset"]] + design.get("more_resets", [])]
        files = [os.path.join(REPOSITORY, name) for name in design["files"]]
    except (KeyError, TypeError, ValueError) as error:
        raise Failure(f"{path} lacks clocks, reset or files ({error})")
    if "clk" not in clocks:
        raise Failure(f"{path} has no clk clock")
    return {"clocks": clocks, "resets": resets, "files": files}


# Port lists

def rtl_ports(path, level):
    with open(path) as handle:
        text = handle.read()
    header = re.search(rf"\bmodule\s+{level}\b(.*?)\);", text, re.S)
    if not header:
        raise Failure(f"{path} has no module {level}")
    body = re.sub(r"//[^\n]*", "", header.group(1))
    ports = []
    declaration = re.compile(r"\b(input|output)\s+(?:logic|wire)?\s*(\[[^\]]*\])?\s*(\w+)")
    for direction, span, name in declaration.findall(body):
        ports.append((direction, span, name))
    if not ports:
        raise Failure(f"no ports read from {path}")
    return ports


def netlist_ports(module):
    ports = []
    for name in module.order:
        span = module.ranges.get(name)
        text = f"[{span[0]}:{span[1]}]" if span else ""
        ports.append((module.ports[name], text, name))
    return ports


# Bench

def write_bench(path, level, design, ports, reset_ns, uses_package):
    clocks = design["clocks"]
    resets = design["resets"]
    names = {name for _, _, name in ports}
    for port in list(clocks) + resets:
        if port not in names:
            raise Failure(f"{level} has no port {port}")
    checked = [(name, span) for direction, span, name in ports
               if direction == "output" and name not in DONT_CARE]
    lines = ["`timescale 1ns/1ps", "module reset_bench;"]
    if uses_package:
        lines.append("  import lsu_pkg::*;")
    lines.append("")
    for direction, span, name in ports:
        if direction == "input":
            lines.append(f"  logic {span} {name} = '0;" if span else f"  logic {name} = '0;")
        else:
            lines.append(f"  wire {span} {name};" if span else f"  wire {name};")
    for name, _ in checked:
        lines.append(f"  bit seen_{name};")
    lines += ["  bit checking;", "  integer cycle;", "  integer seed = 1;", f"  logic [{NOISE_BITS - 1}:0] noise;", ""]
    driven = [name for direction, _, name in ports
              if direction == "input" and name not in clocks and name not in resets and name not in HELD_LOW]

    # clocks
    lines.append("  // clocks, pclk offset from clk")
    for clock, period in clocks.items():
        phase = PCLK_PHASE_NS if clock != "clk" else 0.0
        lines.append(f"  initial begin #{phase:.3f}; forever #{period / 2:.3f} {clock} = ~{clock}; end")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines += [f"  {level} dut (", connections, "  );", ""]

    # first unknown value of each checked output
    lines.append("  // report the first unknown value of each checked output")
    events = " or ".join(f"negedge {clock}" for clock in clocks)
    lines.append(f"  always @({events}) begin")
    lines.append("    if (checking) begin")
    for name, _ in checked:
        lines += [
            f"      if (!seen_{name} && $isunknown({name})) begin",
            f"        seen_{name} = 1'b1;",
            f"        $display(\"UNKNOWN {name} at %0t ps value %b\", $realtime, {name});",
            "      end",
        ]
    lines += ["    end", "  end", ""]

    # reset and release
    release = reset_ns + RELEASE_OFFSET_NS
    lines += [
        "  // hold the resets, release them away from the clock edges",
        "  initial begin",
        f"    $display(\"BENCH resets low for {reset_ns:.3f} ns with clocks running\");",
        f"    #{release:.3f};",
    ]
    for reset in resets:
        lines.append(f"    {reset} = 1'b1;")
    lines += [
        "    checking = 1'b1;",
        "    $display(\"BENCH resets released at %0t ps\", $realtime);",
        f"    for (cycle = 0; cycle < {CHECK_CYCLES}; cycle = cycle + 1) begin",
        "      @(posedge clk);",
        "      if (cycle % 50 == 0) begin",
        "        $display(\"BENCH cycle %0d after release\", cycle);",
        "        $fflush;",
        "      end",
        "    end",
        f"    $display(\"BENCH idle window done, random values on {len(driven)} inputs for {TRAFFIC_CYCLES} cycles\");",
        f"    for (cycle = 0; cycle < {TRAFFIC_CYCLES}; cycle = cycle + 1) begin",
        "      @(negedge clk);",
    ]
    for name in driven:
        lines += [
            f"      if ($bits({name}) > {NOISE_BITS}) $fatal(1, \"{name} is wider than the noise word\");",
            f"      for (int b = 0; b < {NOISE_BITS}; b = b + 32) noise[b +: 32] = $random(seed);",
            f"      {name} = noise;",
        ]
    lines += [
        "      if (cycle % 50 == 0) begin",
        "        $display(\"BENCH traffic cycle %0d\", cycle);",
        "        $fflush;",
        "      end",
        "    end",
        "    @(negedge clk);",
        f"    $display(\"BENCH done, {len(checked)} outputs checked for {CHECK_CYCLES + TRAFFIC_CYCLES} clk cycles\");",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return checked


# Sources

def rtl_sources(level, design, replacements):
    files = list(design["files"])
    for original, copy in replacements.items():
        if original not in files:
            raise Failure(f"{original} is not in the file list of {level}")
        files[files.index(original)] = copy
        say(f"using {copy} in place of {original}")
    top_file = [path for path in files if os.path.basename(path) == f"{level}.sv"]
    if not top_file:
        raise Failure(f"no {level}.sv in the file list")
    files += [MACRO_MODEL, SEQUENTIAL_MODEL]
    for path in files:
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
    return files, rtl_ports(top_file[0], level)


def netlist_sources(level, netlist, tile, work):
    say(f"reading {netlist}")
    modules = read_netlist(netlist)
    if level not in modules:
        raise Failure(f"{netlist} defines no module {level}")
    netlists = [netlist]
    if "lsu_tile" not in modules:
        if not tile:
            raise Failure(f"{netlist} instantiates lsu_tile, so it needs --tile")
        say(f"reading {tile}")
        tile_modules = read_netlist(tile)
        if "lsu_tile" not in tile_modules:
            raise Failure(f"{tile} defines no module lsu_tile")
        modules.update(tile_modules)
        netlists.append(tile)
    cells = set()
    copies = []
    for index, path in enumerate(netlists):
        copy = os.path.join(work, f"netlist_{index}.v")
        cells |= prepare_netlist(path, copy)
        copies.append(copy)
    return model_files(cells, set(modules), work) + copies, netlist_ports(modules[level])


# Main

def main():
    parser = argparse.ArgumentParser(description="Check that no output is unknown after reset")
    parser.add_argument("level", choices=sorted(DESIGNS))
    parser.add_argument("--netlist", help="simulate this netlist instead of the RTL")
    parser.add_argument("--tile", help="netlist that defines lsu_tile, for a top netlist")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the RTL file FILE")
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build/sims"))
    parser.add_argument("--timeout", type=int, default=TIMEOUT_S)
    arguments = parser.parse_args()
    start = time.time()
    source = "netlist" if arguments.netlist else "RTL"
    try:
        unknown, checked = check(arguments)
    except Failure as failure:
        print(f"FAIL reset_four_state {arguments.level} {source}: {failure}", flush=True)
        return 1
    elapsed = time.time() - start
    if unknown:
        print(f"FAIL reset_four_state {arguments.level} {source}: {len(unknown)} of {checked} outputs "
              f"unknown after reset: {', '.join(unknown)} ({elapsed:.0f} s)", flush=True)
        return 1
    print(f"PASS reset_four_state {arguments.level} {source}: {checked} outputs known for {CHECK_CYCLES} idle and "
          f"{TRAFFIC_CYCLES} random-input clk cycles after reset, unknown outputs: none ({elapsed:.0f} s)",
          flush=True)
    return 0


def check(arguments):
    level = arguments.level
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        raise Failure("iverilog or vvp is not installed")
    tag = "netlist" if arguments.netlist else "rtl"
    work = os.path.join(os.path.abspath(arguments.work), f"reset_{level}_{tag}")
    os.makedirs(work, exist_ok=True)

    # read the minimum reset
    # The minimum reset is given at the top in pclk periods, and the tile takes it too.
    design = read_design(level)
    top_clocks = read_design("tourmalet_lsu")["clocks"]
    if "pclk" not in top_clocks:
        raise Failure("the top design has no pclk clock")
    periods, reset_ns = minimum_reset_ns(top_clocks["pclk"])
    say(f"minimum reset from the interface: {periods} pclk periods, {reset_ns:.0f} ns")

    # collect the sources
    replacements = {}
    for item in arguments.replace:
        if "=" not in item:
            raise Failure(f"--replace needs FILE=COPY, not {item}")
        original, copy = item.split("=", 1)
        replacements[os.path.abspath(original)] = os.path.abspath(copy)
    if arguments.netlist:
        if replacements:
            raise Failure("--replace applies to the RTL only")
        files, ports = netlist_sources(level, arguments.netlist, arguments.tile, work)
    else:
        files, ports = rtl_sources(level, design, replacements)

    # write the bench
    bench = os.path.join(work, "reset_bench.sv")
    checked = write_bench(bench, level, design, ports, reset_ns, not arguments.netlist)
    control = [name for name, _ in checked if CONTROL.search(name)]
    data = [name for name, _ in checked if not CONTROL.search(name)]
    say(f"checking control outputs {', '.join(control)}")
    say(f"checking data outputs {', '.join(data)}; don't-care: {', '.join(sorted(DONT_CARE))}")
    if not control:
        raise Failure("no control output found")

    # build and run
    image = os.path.join(work, "reset_bench.vvp")
    compile_command = ["iverilog", "-g2012", "-s", "reset_bench", "-o", image] + files + [bench]
    run_logged(compile_command, arguments.timeout, os.path.join(work, "build.log"), "build")
    run_logged(["vvp", "-n", image], arguments.timeout, os.path.join(work, "run.log"), "simulation",
               relay=True)

    # read the result
    with open(os.path.join(work, "run.log")) as handle:
        text = handle.read()
    for expected in ("BENCH resets released", "BENCH idle window done", "BENCH done"):
        if expected not in text:
            raise Failure(f"the simulation log has no '{expected}' line")
    unknown = []
    for name, moment, value in re.findall(r"^UNKNOWN (\w+) at (\d+) ps value (\S+)", text, re.M):
        kind = "control" if CONTROL.search(name) else "data"
        say(f"{kind} output {name} unknown {int(moment) / 1000 - reset_ns - RELEASE_OFFSET_NS:.3f} ns "
            f"after release: {value}")
        unknown.append(name)
    return unknown, len(checked)


if __name__ == "__main__":
    sys.exit(main())
