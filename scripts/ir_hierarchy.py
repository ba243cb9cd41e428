#!/usr/bin/env python3
# Static IR drop across the hierarchy

import argparse
import csv
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCALE = 1.25
LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
TILE_MODULE = "lsu_tile"


class Failure(Exception):
    pass


def supply_volts(run, rail):
    """The corner's supply as the run's IR script set it, and whether the log solved a ground net."""
    script = os.path.join(run, "ir", f"{rail}.tcl")
    log = os.path.join(run, "ir", f"{rail}.log")
    for path in (script, log):
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")
    with open(script) as file:
        match = re.search(r'^set ::so::volts "([0-9.eE+-]+)"$', file.read(), re.MULTILINE)
    if not match:
        raise Failure(f"no supply voltage in {script}")
    volts = float(match.group(1))
    with open(log) as file:
        text = file.read()
    logged = re.search(r"^Supply voltage\s*:\s*([0-9.eE+-]+) V$", text, re.MULTILINE)
    worst = re.search(r"^Worstcase IR drop\s*:\s*([0-9.eE+-]+) V$", text, re.MULTILINE)
    if not logged or not worst:
        raise Failure(f"{log} has no IR report")
    # A ground net is solved at 0 V, and its drop is the rise above that.
    ground = abs(float(logged.group(1))) < 1e-9
    if not ground and abs(float(logged.group(1)) - volts) > 1e-6:
        raise Failure(f"{log} gives {logged.group(1)} V, its script {volts} V")
    return volts, ground, float(worst.group(1))


def voltages(run, rail):
    """Rows of ir/RAIL.voltage.csv as (instance, x, y, volts)."""
    path = os.path.join(run, "ir", f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    rows = []
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise Failure(f"{path}: unexpected header {header}")
        for number, fields in enumerate(reader, 2):
            try:
                if len(fields) != len(VOLTAGE_HEADER):
                    raise ValueError
                # The CSV keeps DEF's escapes in names, which the netlist and odb leave out.
                rows.append((fields[0].replace("\\", ""), float(fields[3]), float(fields[4]), float(fields[5])))
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line {','.join(fields)[:100]}")
    if not rows:
        raise Failure(f"{path} has no rows")
    return rows


def standard_cells(run):
    """Names of the standard cells placed in the run's layout, each of which has one pin on every rail."""
    path = os.path.join(run, "layout", "final.def")
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    names = set()
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside:
                words = line.split()
                if len(words) > 2 and words[0] == "-" and "_ASAP7_75t_" in words[2]:
                    names.add(words[1].replace("\\", ""))
    raise Failure(f"{path} has no complete COMPONENTS section")


def worst_drop(run, rail):
    """Worst drop of one rail of one run, in volts, with the supply and the rows."""
    volts, ground, logged = supply_volts(run, rail)
    rows = voltages(run, rail)
    # A CSV cut off at a line end still parses, so every standard cell must appear in it.
    missing = standard_cells(run) - {row[0] for row in rows}
    if missing:
        raise Failure(f"{run}/ir/{rail}.voltage.csv lacks {len(missing)} standard cells, such as {sorted(missing)[0]}")
    if ground:
        drops = [(row[3], row) for row in rows]
    else:
        drops = [(volts - row[3], row) for row in rows]
    drop, row = max(drops, key=lambda item: item[0])
    # The solver's log rounds to three digits, so the two agree only to that.
    if abs(drop - logged) > 0.01 * logged + 2e-6:
        raise Failure(f"{run}/ir/{rail}: worst drop {drop * 1e3:.3f} mV in the CSV, {logged * 1e3:.3f} mV in the log")
    return drop, row, volts, drops


def tile_instances(top_run):
    """Names of the tile instances in the top's netlist."""
    path = os.path.join(top_run, "layout", "final.v")
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    names = set()
    with open(path) as file:
        for line in file:
            match = re.match(rf"^\s*{TILE_MODULE}\s+(\\\S+|\S+)\s*\(", line)
            if match:
                names.add(match.group(1).lstrip("\\"))
    return names


def main():
    parser = argparse.ArgumentParser(description="static IR drop across the hierarchy at 1.25 times power-virus power")
    parser.add_argument("--tile", default=os.path.join(ROOT, "build/signoff/lsu_tile"), help="the tile's signoff folder")
    parser.add_argument("--top", default=os.path.join(ROOT, "build/signoff/tourmalet_lsu"), help="the top's signoff folder")
    parser.add_argument("--tile-only", action="store_true", help="leave the top out (a test of the tile's data alone)")
    arguments = parser.parse_args()

    print("ir_hierarchy: method: each rail's figure is 1.25 x (worst drop anywhere at the top + worst drop inside the tile),")
    print("ir_hierarchy: against 3% of the supply. Static drop scales with current, and the worst top drop bounds")
    print("ir_hierarchy: the drop at every tile pin, so the sum bounds every tile cell. The figure at the tiles' own pins")
    print("ir_hierarchy: is printed beside it where the top's CSV names them.")
    figures = []
    failures = []
    for rail in RAILS:
        try:
            print(f"ir_hierarchy: {rail}: reading {os.path.relpath(arguments.tile, ROOT)}")
            tile_drop, tile_row, tile_volts, _ = worst_drop(arguments.tile, rail)
            print(f"ir_hierarchy: {rail}: tile worst {tile_drop * 1e3:.3f} mV at {tile_row[0]} "
                  f"({tile_row[1]:.2f}, {tile_row[2]:.2f}), supply {tile_volts} V")
            top_drop = 0.0
            volts = tile_volts
            at_pins = None
            if not arguments.tile_only:
                print(f"ir_hierarchy: {rail}: reading {os.path.relpath(arguments.top, ROOT)}")
                top_drop, top_row, volts, drops = worst_drop(arguments.top, rail)
                if abs(volts - tile_volts) > 1e-6:
                    raise Failure(f"the top's supply {volts} V differs from the tile's {tile_volts} V")
                print(f"ir_hierarchy: {rail}: top worst {top_drop * 1e3:.3f} mV at {top_row[0]} "
                      f"({top_row[1]:.2f}, {top_row[2]:.2f})")
                tiles = tile_instances(arguments.top)
                if len(tiles) == 0:
                    raise Failure(f"no {TILE_MODULE} instance in the top's netlist")
                pins = [drop for drop, row in drops if row[0] in tiles]
                if pins:
                    at_pins = max(pins)
                    print(f"ir_hierarchy: {rail}: top worst at the tiles' pins {at_pins * 1e3:.3f} mV ({len(pins)} rows)")
                else:
                    print(f"ir_hierarchy: {rail}: note: the top's CSV has no row for the {len(tiles)} tile instances")
            total = SCALE * (top_drop + tile_drop)
            percent = 100.0 * total / volts
            figures.append((rail, total, percent, volts))
            print(f"ir_hierarchy: {rail}: {SCALE} x ({top_drop * 1e3:.3f} + {tile_drop * 1e3:.3f}) mV = "
                  f"{total * 1e3:.3f} mV, {percent:.3f}% of {volts} V")
            if at_pins is not None:
                near = SCALE * (at_pins + tile_drop)
                print(f"ir_hierarchy: {rail}: at the tiles' pins {SCALE} x ({at_pins * 1e3:.3f} + "
                      f"{tile_drop * 1e3:.3f}) mV = {near * 1e3:.3f} mV, {100.0 * near / volts:.3f}%")
            if percent > LIMIT_PCT:
                failures.append(f"{rail} {percent:.3f}%")
        except Failure as failure:
            print(f"ir_hierarchy: {rail}: {failure}")
            failures.append(f"{rail}: {failure}")

    # Judge
    scope = "tile alone, top left out" if arguments.tile_only else "top and tile"
    figure = ", ".join(f"{rail} {percent:.3f}% ({total * 1e3:.2f} mV)" for rail, total, percent, _ in figures)
    if failures or len(figures) != len(RAILS):
        print(f"IR HIERARCHY FAIL ({scope}): {figure or 'no figure'}; {'; '.join(failures)} (limit {LIMIT_PCT:.0f}%)")
        sys.exit(1)
    print(f"IR HIERARCHY PASS ({scope}): {figure} (limit {LIMIT_PCT:.0f}%)")


if __name__ == "__main__":
    main()
