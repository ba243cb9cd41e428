#!/usr/bin/env python3
# SLVT share at each level

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

LIMIT_PCT = 25.0
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_LEVELS = ["lsu_tile", "tourmalet_lsu"]
CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavor>R|L|SL|SRAM)$")
# Physical cells carry no logic, so they are left out of the count.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL"}

ODB_SCRIPT = """
read_db $::env(SLVT_ODB)
set block [ord::get_db_block]
puts "slvt|design|[$block getName]"
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts "[$master getName] [$master getType]"
}
dict for {key count} $counts {
  puts "slvt|cell|[lindex $key 0]|[lindex $key 1]|$count"
}
puts "slvt|end"
"""

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def fail(message):
    print(f"slvt_share: {message}")
    print(f"SLVT SHARE FAIL: {message}")
    sys.exit(1)


def read_odb(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(ODB_SCRIPT)
    environment = dict(os.environ, SLVT_ODB=path)
    try:
        run = subprocess.run(
            ["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit", script.name],
            capture_output=True, text=True, env=environment, timeout=1200)
    except subprocess.TimeoutExpired:
        fail(f"openroad timed out on {path}")
    finally:
        os.unlink(script.name)
    if run.returncode != 0 or "[ERROR" in run.stdout + run.stderr:
        fail(f"openroad failed on {path}: {(run.stdout + run.stderr).strip()[-400:]}")
    design = None
    masters = collections.Counter()
    kinds = {}
    ended = False
    for line in run.stdout.splitlines():
        if not line.startswith("slvt|"):
            continue
        fields = line.split("|")
        if fields[1] == "design" and len(fields) == 3:
            design = fields[2]
        elif fields[1] == "cell" and len(fields) == 5 and fields[4].isdigit():
            masters[fields[2]] += int(fields[4])
            kinds[fields[2]] = fields[3]
        elif fields[1] == "end" and len(fields) == 2:
            ended = True
        else:
            fail(f"unparsed line from openroad: {line}")
    if not ended or design is None:
        fail(f"openroad gave no complete cell list for {path}")
    return design, masters, kinds


def read_verilog(path):
    design = None
    masters = collections.Counter()
    in_statement = False
    with open(path) as netlist:
        for number, raw in enumerate(netlist, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            words = line.split()
            if in_statement:
                in_statement = not line.endswith(";")
                continue
            if words[0] in VERILOG_KEYWORDS:
                if words[0] == "module":
                    if design is not None:
                        fail(f"{path}:{number}: more than one module; give each level's own netlist")
                    design = re.match(r"module\s+([\w$]+)", line).group(1)
                in_statement = words[0] != "endmodule" and not line.endswith(";")
                continue
            match = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", line)
            if not match:
                fail(f"{path}:{number}: unparsed line: {line[:120]}")
            masters[match.group(1)] += 1
            in_statement = not line.endswith(";")
    if design is None:
        fail(f"{path}: no module")
    if in_statement or words[0] != "endmodule":
        fail(f"{path}: ends before endmodule, so the netlist is cut off")
    return design, masters, {}


def share(path):
    print(f"slvt_share: reading {os.path.relpath(path, ROOT)}")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    if path.endswith(".odb"):
        design, masters, kinds = read_odb(path)
    elif path.endswith(".v"):
        design, masters, kinds = read_verilog(path)
    else:
        fail(f"{path} is neither an .odb nor a .v file")
    flavors = collections.Counter()
    physical = collections.Counter()
    macros = collections.Counter()
    for master, count in masters.items():
        match = CELL.match(master)
        if master.startswith(PHYSICAL) or kinds.get(master) in PHYSICAL_TYPES:
            physical[master] += count
        elif match:
            flavors[match.group("flavor")] += count
        elif kinds.get(master, "BLOCK") == "BLOCK":
            macros[master] += count
        else:
            fail(f"{design}: master {master} of type {kinds[master]} is neither a standard cell nor a macro")
    cells = sum(flavors.values())
    if cells == 0:
        fail(f"{design}: no standard cells in {path}")
    slvt = flavors["SL"]
    percent = 100.0 * slvt / cells
    print(f"slvt_share: {design}: {cells} standard cells, "
          + ", ".join(f"{flavor} {flavors[flavor]}" for flavor in ("L", "R", "SL", "SRAM") if flavors[flavor]))
    kinds = collections.Counter()
    for master, count in physical.items():
        kinds[next((prefix for prefix in PHYSICAL if master.startswith(prefix)), master)] += count
    print(f"slvt_share: {design}: left out {sum(physical.values())} physical cells ("
          + (", ".join(f"{name} {count}" for name, count in sorted(kinds.items())) or "none") + ")"
          + (f" and macros {', '.join(f'{name} x{count}' for name, count in sorted(macros.items()))}" if macros else ""))
    return design, cells, slvt, percent


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells at each level")
    parser.add_argument("layouts", nargs="*",
                        help="final .odb or .v of each level (default: each level's signoff layout/final.odb)")
    arguments = parser.parse_args()
    paths = arguments.layouts or [os.path.join(ROOT, "build/signoff", level, "layout/final.odb")
                                  for level in DEFAULT_LEVELS]
    results = [share(os.path.abspath(path)) for path in paths]

    # Tabulate and judge
    print()
    print(f"{'level':<16} {'cells':>8} {'SLVT':>7} {'share':>7}")
    for design, cells, slvt, percent in results:
        print(f"{design:<16} {cells:>8} {slvt:>7} {percent:>6.2f}%")
    print()
    worst = max(results, key=lambda result: result[3])
    figure = ", ".join(f"{design} {percent:.2f}%" for design, _, _, percent in results)
    if worst[3] > LIMIT_PCT:
        print(f"SLVT SHARE FAIL: {figure} (limit {LIMIT_PCT:.0f}%)")
        sys.exit(1)
    print(f"SLVT SHARE PASS: {figure} (limit {LIMIT_PCT:.0f}%)")


if __name__ == "__main__":
    main()
