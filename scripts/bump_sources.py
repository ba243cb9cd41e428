#!/usr/bin/env python3
# Bump feed points for the top's IR analysis

import math
import os
import sys

import odb

PITCH_UM = 50.0
PAD_UM = 16.0
MACRO = "fakeregfile_128x64"
LAYER = "M9"
RAILS = ("VDD", "VSS")
TOLERANCE_UM = 1e-3


def stop(message):
    print(f"bump_sources: ERROR {message}", flush=True)
    sys.exit(1)


def straps(block, net_name):
    """M9 rectangles of a supply net, in um."""
    net = block.findNet(net_name)
    if net is None:
        stop(f"no net {net_name}")
    dbu = block.getDbUnitsPerMicron()
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if box.isVia() or layer is None or layer.getName() != LAYER:
                continue
            found.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    if not found:
        stop(f"{net_name} has no {LAYER} straps")
    return found


def macro_column(block, dbu):
    """Centre line of the register-file column, in um."""
    centres = set()
    for inst in block.getInsts():
        if inst.getMaster().getName() == MACRO:
            box = inst.getBBox()
            centres.add(round((box.xMin() + box.xMax()) / 2 / dbu, 3))
    if len(centres) != 1:
        stop(f"expected one column of {MACRO}, found centres {sorted(centres)}")
    return centres.pop()


def feed_points(rects, pad):
    """Three points on the centre line of each strap under the pad."""
    left, bottom, right, top = pad
    points = []
    for x0, y0, x1, y1 in rects:
        low_x, high_x = max(x0, left), min(x1, right)
        low_y, high_y = max(y0, bottom), min(y1, top)
        if low_x >= high_x or low_y >= high_y:
            continue
        if x1 - x0 >= y1 - y0:
            # horizontal strap
            y = (y0 + y1) / 2
            points += [(low_x + 0.5, y), ((low_x + high_x) / 2, y), (high_x - 0.5, y)]
        else:
            x = (x0 + x1) / 2
            points += [(x, low_y + 0.5), (x, (low_y + high_y) / 2), (x, high_y - 0.5)]
    return points


def check_array(bumps):
    """Stop unless every bump has a neighbour at exactly one pitch, none nearer, and neighbours alternate rails."""
    for index, (x, y, rail) in enumerate(bumps):
        neighbours = 0
        for other_x, other_y, other_rail in bumps[:index] + bumps[index + 1:]:
            distance = math.hypot(other_x - x, other_y - y)
            if distance < PITCH_UM - TOLERANCE_UM:
                stop(f"bumps at ({x:.3f}, {y:.3f}) and ({other_x:.3f}, {other_y:.3f}) are "
                     f"{distance:.3f} um apart, under the {PITCH_UM:.0f} um pitch")
            if abs(distance - PITCH_UM) <= TOLERANCE_UM:
                neighbours += 1
                if other_rail == rail:
                    stop(f"neighbouring bumps at ({x:.3f}, {y:.3f}) and ({other_x:.3f}, {other_y:.3f}) "
                         f"are both {rail}")
        if neighbours < 2:
            stop(f"the {rail} bump at ({x:.3f}, {y:.3f}) has fewer than two neighbours at "
                 f"{PITCH_UM:.0f} um, so the die holds no {PITCH_UM:.0f} um array")


def main():
    if len(sys.argv) != 3:
        stop("usage: bump_sources.py TOP_ODB OUT_TOML")
    path, out = sys.argv[1:]
    if not os.path.isfile(path):
        stop(f"missing {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.xMax() / dbu, die.yMax() / dbu
    print(f"bump_sources: {block.getName()} die {width:.2f} x {height:.2f} um", flush=True)
    rects = {rail: straps(block, rail) for rail in RAILS}

    # Place the bump columns
    # Columns are counted west from the register-file column, so that both rails have
    # bumps over the macros. A pad centred on that column would overhang the east edge,
    # so the column moves in until the pad's edge meets the die's.
    column = min(macro_column(block, dbu), width - PAD_UM / 2)
    columns = []
    x = column
    while x - PAD_UM / 2 >= 0:
        columns.append(x)
        x -= PITCH_UM
    print(f"bump_sources: columns at {', '.join(f'{x:.2f}' for x in sorted(columns))} um", flush=True)

    # Centre the rows
    rows_count = int((height - PAD_UM) // PITCH_UM) + 1
    first = (height - (rows_count - 1) * PITCH_UM) / 2
    rows = [first + row * PITCH_UM for row in range(rows_count)]
    print(f"bump_sources: {rows_count} rows from {first:.2f} to {rows[-1]:.2f} um", flush=True)

    # Lay out the checkerboard
    # Both rails share one 50 um array, so neighbours along a row or a column belong to
    # opposite rails, and each rail's own bumps stand 71 um apart on the diagonals.
    bumps = []
    for row, y in enumerate(rows):
        for steps_west, x in enumerate(columns):
            rail = "VSS" if (row + steps_west) % 2 == 0 else "VDD"
            bumps.append((x, y, rail))
    check_array(bumps)

    # Feed each pad at its rail's straps
    points = {rail: [] for rail in RAILS}
    counts = {rail: 0 for rail in RAILS}
    for x, y, rail in bumps:
        pad = (x - PAD_UM / 2, y - PAD_UM / 2, x + PAD_UM / 2, y + PAD_UM / 2)
        found = feed_points(rects[rail], pad)
        if not found:
            stop(f"no {rail} {LAYER} strap under the {rail} bump at ({x:.3f}, {y:.3f})")
        points[rail] += found
        counts[rail] += 1
    for rail in RAILS:
        print(f"bump_sources: {rail} {counts[rail]} bumps, {len(points[rail])} feed points", flush=True)
    print(f"bump_sources: edge strips west {min(columns) - PAD_UM / 2:.2f}, east {width - max(columns) - PAD_UM / 2:.2f}, "
          f"south {rows[0] - PAD_UM / 2:.2f}, north {height - rows[-1] - PAD_UM / 2:.2f} um outside the pads",
          flush=True)

    # Write the sources
    lines = [
        "# Bump feed points for the top's IR analysis",
        f"# Written by scripts/bump_sources.py from {os.path.basename(path)}, die {width:.3f} x {height:.3f} um.",
        f"# {len(bumps)} bumps stand on one {PITCH_UM:.0f} um checkerboard, {counts['VDD']} VDD and {counts['VSS']} VSS.",
        "# Run it again whenever the outline or the grid changes.",
        "",
        "[power]",
    ]
    for rail in RAILS:
        text = ", ".join(f'["{LAYER}", {px:.3f}, {py:.3f}]' for px, py in points[rail])
        lines.append(f"sources.{rail} = [{text}]")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"bump_sources: wrote {out}", flush=True)


main()
