#!/usr/bin/env python3
# Floorplan and scan check
#
# Usage: scripts/check_floorplan.py LEVEL PLACED_ODB CONFIG_MK
# Holds a placed database and its flow settings to the floorplan and scan targets.
# Runs itself under openroad -python when odb is not importable.

import os
import re
import subprocess
import sys

TIMEOUT_S = 900

# targets
TILE_UTILISATION_PCT = (45.0, 60.0)
CHANNEL_MAX_UM = 10.0
EDGE_TOLERANCE_UM = 0.5
ROUTING_LAYER = {"lsu_tile": "M6", "tourmalet_lsu": "M7"}
SUPPLY_PIN_LAYER = {"lsu_tile": "M6", "tourmalet_lsu": "M9"}
WEST_PREFIXES = ("col_", "ctl_")
SOUTH_PREFIXES = ("apb_", "scan_", "test_mode", "rst_n", "presetn", "pclk")
BROADCAST_PREFIXES = ("ctl_cmt_", "ctl_sq_")
COLUMNS = 8

results = []


def record(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def stop(message):
    print(f"check_floorplan: ERROR {message}", flush=True)
    sys.exit(1)


def relaunch():
    """Run this file again inside OpenROAD's Python."""
    command = ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    try:
        completed = subprocess.run(command, timeout=TIMEOUT_S)
    except FileNotFoundError:
        stop("openroad not found")
    except subprocess.TimeoutExpired:
        stop(f"openroad did not finish within {TIMEOUT_S} s")
    sys.exit(completed.returncode if completed.returncode else 0)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def pin_box(term, dbu):
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None
    x1 = min(box.xMin() for box in boxes) / dbu
    y1 = min(box.yMin() for box in boxes) / dbu
    x2 = max(box.xMax() for box in boxes) / dbu
    y2 = max(box.yMax() for box in boxes) / dbu
    return x1, y1, x2, y2


def pin_side(box, die):
    x1, y1, x2, y2 = box
    if abs(x1 - die[0]) <= EDGE_TOLERANCE_UM:
        return "west"
    if abs(x2 - die[2]) <= EDGE_TOLERANCE_UM:
        return "east"
    if abs(y1 - die[1]) <= EDGE_TOLERANCE_UM:
        return "south"
    if abs(y2 - die[3]) <= EDGE_TOLERANCE_UM:
        return "north"
    return "inside"


def signal_terms(block):
    return [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]


def check_routing_layers(level, settings):
    top_layer = settings.get("MAX_ROUTING_LAYER")
    expected = ROUTING_LAYER[level]
    record("routing_layers", top_layer == expected,
           f"MAX_ROUTING_LAYER {top_layer}, expected {expected}")
    low_layer = settings.get("MIN_ROUTING_LAYER")
    record("lowest_routing_layer", low_layer in ("M1", "M2"),
           f"MIN_ROUTING_LAYER {low_layer}")


def check_supply_pins(level, block):
    expected = SUPPLY_PIN_LAYER[level]
    layers = set()
    supplies = 0
    for term in block.getBTerms():
        if term.getSigType() not in ("POWER", "GROUND"):
            continue
        supplies += 1
        for pin in term.getBPins():
            for box in pin.getBoxes():
                layers.add(box.getTechLayer().getName())
    top = sorted(layers)[-1] if layers else None
    record("supply_pins", supplies == 2 and top == expected,
           f"{supplies} supply ports, pins up to {top}, expected VDD and VSS on {expected}")


def check_placed(block):
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    record("placed", not unplaced,
           f"{len(unplaced)} unplaced instances" + (f", first {unplaced[0]}" if unplaced else ""))


def driven_by_port(net, port, cache, depth=0):
    """True when the net comes from the port through buffers only."""
    if net is None or depth > 32:
        return False
    key = net.getName()
    if key in cache:
        return cache[key]
    found = any(term.getName() == port for term in net.getBTerms())
    if not found:
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            driver = iterm.getInst()
            if driver.getMaster().getName().startswith("BUF"):
                found = driven_by_port(driver.findITerm("A").getNet(), port, cache, depth + 1)
    cache[key] = found
    return found


def check_scan(block):
    cache = {}
    plain = []
    scan = 0
    wrong_enable = []
    gates = 0
    open_gates = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("DFFHQ"):
            plain.append(inst.getName())
        elif master.startswith("SDFH"):
            scan += 1
            if not driven_by_port(inst.findITerm("SE").getNet(), "scan_en", cache):
                wrong_enable.append(inst.getName())
        elif master.startswith("ICG"):
            gates += 1
            if not driven_by_port(inst.findITerm("SE").getNet(), "scan_en", cache):
                open_gates.append(inst.getName())
    record("scan_swapped", scan > 0 and not plain,
           f"{scan} SDFH, {len(plain)} plain flops" + (f", first {plain[0]}" if plain else ""))
    record("scan_enable", not wrong_enable,
           f"{len(wrong_enable)} scan flops off scan_en"
           + (f", first {wrong_enable[0]}" if wrong_enable else ""))
    record("clock_gate_test_enable", not open_gates,
           f"{gates} clock gates, {len(open_gates)} with SE off scan_en"
           + (f", first {open_gates[0]}" if open_gates else ""))


def clock_port(net, depth=0):
    """The input port that clocks a net, through clock gates and buffers."""
    if net is None or depth > 32:
        return None
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term.getName()
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            return clock_port(inst.findITerm("CLK").getNet(), depth + 1)
        if master.startswith(("BUF", "HB", "CKINV", "INV")):
            return clock_port(inst.findITerm("A").getNet(), depth + 1)
    return None


def chain_next(net):
    """Shift inputs and ports that a net reaches through buffers."""
    found = []
    ports = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports.extend(term.getName() for term in current.getBTerms() if term.getIoType() == "OUTPUT")
        for iterm in current.getITerms():
            if iterm.isOutputSignal() or not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.getName().startswith("SDFH") and pin == "SI":
                found.append(("flop", inst, pin))
            elif master.isBlock() and pin.startswith("scan_in"):
                found.append(("block", inst, pin))
            elif master.getName().startswith(("BUF", "HB")):
                pending.append(inst.findITerm("Y").getNet())
    return found, ports


def check_chains(block):
    chains = sorted((term for term in block.getBTerms() if bus_name(term.getName()) == "scan_in"),
                    key=lambda term: bit_index(term.getName()))
    on_chain = {}
    problems = []
    lengths = []
    for term in chains:
        index = bit_index(term.getName())
        net = term.getNet()
        domains = set()
        length = 0
        last = None
        while True:
            found, ports = chain_next(net)
            if len(found) > 1:
                problems.append(f"chain {index} branches after {last}")
                break
            if not found:
                if ports != [f"scan_out[{index}]"]:
                    problems.append(f"chain {index} ends at {ports or 'nothing'} after {last}")
                break
            kind, inst, pin = found[0]
            name = inst.getName()
            # a hardened block carries several chains, one per scan input
            stage = f"{name}/{pin}" if kind == "block" else name
            if stage in on_chain:
                problems.append(f"chain {index} meets chain {on_chain[stage]} at {stage}")
                break
            on_chain[stage] = index
            if kind == "block":
                # a hardened block's chain counts as one stage
                net = inst.findITerm(pin.replace("scan_in", "scan_out")).getNet()
                domains.add(clock_port(inst.findITerm("clk").getNet()))
                length += 1
            else:
                net = inst.findITerm("QN").getNet()
                domains.add(clock_port(inst.findITerm("CLK").getNet()))
                length += 1
            last = name
        if len(domains) != 1 or None in domains:
            problems.append(f"chain {index} has clocks {sorted(str(d) for d in domains)}")
        if last is not None and re.search(r"_sync\.meta", last):
            problems.append(f"chain {index} ends on the synchroniser first stage {last}")
        lengths.append(length)
    off = [inst.getName() for inst in block.getInsts()
           if inst.getMaster().getName().startswith("SDFH") and inst.getName() not in on_chain]
    record("scan_chains", bool(chains) and not problems and not off,
           f"{len(chains)} chains, stages {min(lengths, default=0)} to {max(lengths, default=0)}, "
           f"{len(off)} scan flops off every chain"
           + (f", first {off[0]}" if off else "")
           + (f"; {problems[0]}" if problems else ""))


def utilisation_pct(block, dbu):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        # taps, fill and decaps take no logic
        if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight() / dbu / dbu
    return 100.0 * area / core_area


def check_tile(block, dbu, die):
    # utilisation
    value = utilisation_pct(block, dbu)
    low, high = TILE_UTILISATION_PCT
    record("utilisation", low <= value <= high,
           f"{value:.1f}% of the core, band {low} to {high}% for 56% after routing")

    # outline
    width = die[2] - die[0]
    height = die[3] - die[1]
    ratio = width / height
    record("aspect", 1.3 <= ratio <= 1.7 and width > height,
           f"{width:.2f} x {height:.2f} um, {ratio:.2f}:1, long side east-west")

    # pin sides
    wrong = []
    for term in signal_terms(block):
        name = term.getName()
        box = pin_box(term, dbu)
        if box is None:
            wrong.append(f"{name} has no pin")
            continue
        expected = "west" if name.startswith(WEST_PREFIXES) else "east"
        side = pin_side(box, die)
        if side != expected:
            wrong.append(f"{name} on {side}, expected {expected}")
    record("pin_sides", not wrong, f"{len(wrong)} misplaced" + (f", first {wrong[0]}" if wrong else ""))


def check_top(block, dbu, die):
    tiles = {}
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == "lsu_tile":
            column = re.search(r"g_col\[(\d+)\]", inst.getName().replace("\\", ""))
            tiles[int(column.group(1)) if column else -1] = inst
        elif master == "fakeregfile_128x64":
            bank = re.search(r"g_bank\[(\d+)\]", inst.getName().replace("\\", ""))
            macros.setdefault(int(bank.group(1)) if bank else -1, []).append(inst)
    record("tiles", sorted(tiles) == list(range(COLUMNS)), f"tile columns {sorted(tiles)}")
    record("macros", sorted(macros) == list(range(COLUMNS))
           and all(len(pair) == 2 for pair in macros.values()),
           f"banks {sorted(macros)}, {sum(len(pair) for pair in macros.values())} macros")
    if sorted(tiles) != list(range(COLUMNS)):
        return

    # tiles stacked on the west with narrow channels
    boxes = {column: inst.getBBox() for column, inst in tiles.items()}
    west = min(box.xMin() for box in boxes.values()) / dbu
    aligned = all(box.xMin() == boxes[0].xMin() for box in boxes.values())
    record("tiles_west", aligned and west - die[0] <= CHANNEL_MAX_UM,
           f"tiles at x {west:.2f} um, aligned {aligned}")
    channels = [(boxes[column + 1].yMin() - boxes[column].yMax()) / dbu for column in range(COLUMNS - 1)]
    record("channels", all(0.0 <= channel <= CHANNEL_MAX_UM for channel in channels),
           f"channels {min(channels):.2f} to {max(channels):.2f} um, at most {CHANNEL_MAX_UM}")
    record("tile_orientation", all(inst.getOrient() == "R0" for inst in tiles.values()),
           f"orientations {sorted(set(inst.getOrient() for inst in tiles.values()))}")

    # macros in R0 at the east edge beside their tile
    orientations = sorted(set(inst.getOrient() for pair in macros.values() for inst in pair))
    record("macro_orientation", orientations == ["R0"], f"orientations {orientations}")
    core = block.getCoreArea()
    beside = []
    for bank, pair in macros.items():
        for inst in pair:
            box = inst.getBBox()
            east = core.xMax() - box.xMax() <= EDGE_TOLERANCE_UM * dbu
            tile = boxes.get(bank)
            overlap = tile is not None and box.yMin() >= tile.yMin() - 5 * dbu \
                and box.yMax() <= tile.yMax() + 5 * dbu
            if not (east and overlap):
                beside.append(inst.getName())
    record("macro_beside_tile", not beside,
           f"{len(beside)} macros off the east edge or away from their tile"
           + (f", first {beside[0]}" if beside else ""))

    # pins
    buses = {}
    for term in signal_terms(block):
        buses.setdefault(bus_name(term.getName()), []).append(term)
    wrong = []
    for bus, terms in buses.items():
        for term in terms:
            name = term.getName()
            box = pin_box(term, dbu)
            if box is None:
                wrong.append(f"{name} has no pin")
                continue
            side = pin_side(box, die)
            if name == "clk":
                middle = (die[1] + die[3]) / 2
                centre = (box[1] + box[3]) / 2
                if side != "east" or abs(centre - middle) > 0.1 * (die[3] - die[1]):
                    wrong.append(f"clk on {side} at y {centre:.1f}")
            elif name.startswith(BROADCAST_PREFIXES):
                if side != "west":
                    wrong.append(f"{name} on {side}, expected west")
            elif name.startswith(WEST_PREFIXES):
                width = len(terms) // COLUMNS
                column = bit_index(name) // max(width, 1)
                tile = boxes[column]
                centre = (box[1] + box[3]) / 2 * dbu
                if side != "west" or not tile.yMin() <= centre <= tile.yMax():
                    wrong.append(f"{name} on {side}, expected west in front of tile {column}")
            elif name.startswith(SOUTH_PREFIXES):
                if side != "south":
                    wrong.append(f"{name} on {side}, expected south")
            else:
                wrong.append(f"{name} has no planned side")
    record("pin_sides", not wrong, f"{len(wrong)} misplaced" + (f", first {wrong[0]}" if wrong else ""))


def check_macro_tracks(block):
    # A register-file pin off the M4 tracks leaves the router no straight way in.
    layer = block.getDataBase().getTech().findLayer("M4")
    grid = block.findTrackGrid(layer) if layer else None
    if grid is None:
        record("macro_pin_tracks", False, "no M4 track grid")
        return
    tracks = set(grid.getGridY())
    pins = 0
    off = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != "fakeregfile_128x64":
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer().getName() != "M4":
                        continue
                    pins += 1
                    centre = inst.getLocation()[1] + (box.yMin() + box.yMax()) // 2
                    if centre not in tracks:
                        off.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    record("macro_pin_tracks", pins > 0 and not off,
           f"{pins} register-file M4 pins, {len(off)} off the M4 tracks"
           + (f", first {off[0]}" if off else ""))


def check_macro_halo(block, dbu, settings):
    # The register files' pins face west, so the settings' row halo there must hold no cell.
    if "MACRO_ROWS_HALO_X" not in settings:
        record("macro_halo", False, "MACRO_ROWS_HALO_X is not in the settings")
        return
    halo = float(settings["MACRO_ROWS_HALO_X"].split()[0])
    keep_outs = []
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == "fakeregfile_128x64":
            box = inst.getBBox()
            keep_outs.append((box.xMin() - halo * dbu, box.yMin(), box.xMin(), box.yMax()))
        elif not master.isBlock() and not master.isFiller():
            cells.append(inst)
    inside = []
    for inst in cells:
        box = inst.getBBox()
        for x1, y1, x2, y2 in keep_outs:
            if box.xMax() > x1 and box.xMin() < x2 and box.yMax() > y1 and box.yMin() < y2:
                inside.append(inst.getName())
                break
    record("macro_halo", bool(keep_outs) and not inside,
           f"{len(keep_outs)} register files, {len(inside)} cells within {halo:g} um of their west pins"
           + (f", first {inside[0]}" if inside else ""))


def main():
    if len(sys.argv) != 4:
        stop("usage: check_floorplan.py LEVEL PLACED_ODB CONFIG_MK")
    level, path, config = sys.argv[1:]
    if level not in ROUTING_LAYER:
        stop(f"unknown level {level}")
    for name in (path, config):
        if not os.path.isfile(name):
            stop(f"cannot read {name}")
    try:
        import odb
    except ImportError:
        relaunch()

    print(f"check_floorplan: {level} from {path}", flush=True)
    settings = read_settings(config)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"{path} holds no design")
    block = chip.getBlock()
    if block.getName() != level:
        stop(f"{path} holds {block.getName()}, not {level}")
    dbu = block.getDbUnitsPerMicron()
    outline = block.getDieArea()
    die = (outline.xMin() / dbu, outline.yMin() / dbu, outline.xMax() / dbu, outline.yMax() / dbu)

    check_routing_layers(level, settings)
    check_supply_pins(level, block)
    check_placed(block)
    check_scan(block)
    check_chains(block)
    if level == "lsu_tile":
        check_tile(block, dbu, die)
    else:
        check_top(block, dbu, die)
        check_macro_halo(block, dbu, settings)
        check_macro_tracks(block)

    failed = results.count(False)
    print(f"{results.count(True)} passed, {failed} failed", flush=True)
    sys.exit(1 if failed else 0)


main()
