# Tourmalet-LSU floorplan generator

import math
import re
import sys

import odb

# outline targets
TILE_UTILISATION = 0.56
TILE_ASPECT = 1.5
# The first routed tile grew 11.5% from the scan netlist, mostly buffers and hold cells.
ROUTED_GROWTH = 1.115
TILE_MARGIN_UM = 1.08
TOP_MARGIN_UM = 2.16
CHANNEL_MIN_UM = 4.32
CHANNEL_MAX_UM = 10.0
MACRO_HALO_UM = 1.0
# The register files have all their pins on the west edge on M4. A 1 um halo left the
# router no way out of them (run P12), so the west side keeps 5 um free of rows, as
# MACRO_ROWS_HALO_X in the top's settings does.
MACRO_PIN_HALO_UM = 5.0
# The top buffers each column port between its pin and its tile. The tiles stand back
# from the west edge by the 5 um row halo of every macro plus 2.56 um of rows for those
# buffers. With no rows there (run P19), the ports met the tiles' pins unbuffered.
PORT_BUFFER_UM = 7.56
TOP_LOGIC_UTILISATION = 0.45
TOP_LOGIC_MIN_WIDTH_UM = 40.0

# kit grid
ROW_UM = 0.27
SITE_UM = 0.054
M4_PITCH_UM = 0.048
TILE_PITCH_GRID_UM = 2.16
M4_OFFSET_UM = 0.012
M5_PITCH_UM = 0.048
M5_OFFSET_UM = 0.012
PIN_LONG_UM = 0.192
PIN_WIDE_UM = 0.024

# scan swap
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# tile pins, west edge from north to south
TILE_WEST = [
    "col_ld_valid", "col_ld_addr", "col_ld_be", "col_ld_iter",
    "col_st_valid", "col_st_addr", "col_st_be", "col_st_iter", "col_st_data",
    "col_rd_valid", "col_rd_data",
    "ctl_cmt_valid", "ctl_cmt_iter", "ctl_sq_valid", "ctl_sq_iter",
    "ctl_mis_valid", "ctl_mis_iter",
]

# tile pins, east edge from north to south
TILE_EAST = [
    "xb_ld_valid", "xb_ld_addr",
    "xb_rd_data",
    "xb_dr_valid", "xb_dr_addr", "xb_dr_be", "xb_dr_stamp", "xb_dr_data",
    "xb_dr_credit", "xb_dr_ack",
    "cfg_enable", "cfg_mis_enable", "sts_sb_overflow", "sts_lh_overflow",
    "rst_n", "clk", "scan_en", "scan_in", "scan_out",
]

# top pins on the south edge, from west to east
TOP_SOUTH = [
    "scan_en", "test_mode", "scan_in", "scan_out", "rst_n", "presetn", "pclk",
    "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata",
    "apb_prdata", "apb_pready", "apb_pslverr",
]

def fail(message):
    print(f"floorplan: ERROR {message}", flush=True)
    sys.exit(1)


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def on_track(value, pitch, offset):
    return round((value - offset) / pitch) * pitch + offset


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def load_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    return db, chip.getBlock()


def master_area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def find_master(db, name):
    for library in db.getLibs():
        for master in library.getMasters():
            if master.getName() == name:
                return master
    return None


def scan_growth_um2(db, block, dbu):
    """Area that the scan swap adds, flop by flop."""
    growth = 0.0
    flops = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        stem = name.split("_ASAP7")[0]
        if stem not in SCAN_TWIN:
            continue
        twin = find_master(db, name.replace(stem, SCAN_TWIN[stem]))
        if twin is None:
            fail(f"no scan twin for {name}")
        growth += master_area_um2(twin, dbu) - master_area_um2(inst.getMaster(), dbu)
        flops += 1
    return growth, flops


def standard_cell_area_um2(block, dbu):
    area = 0.0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        area += master_area_um2(master, dbu)
        cells += 1
    return area, cells


def ports_by_bus(block):
    buses = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        buses.setdefault(bus_name(term.getName()), []).append(term.getName())
    for names in buses.values():
        names.sort(key=bit_index)
    return buses


def ordered_pins(buses, order, side):
    pins = []
    for bus in order:
        if bus not in buses:
            fail(f"port {bus} for the {side} edge is missing")
        pins.extend(buses.pop(bus))
    return pins


def edge_positions(count, low, high, pitch, offset):
    """Spread count pins evenly over [low, high] on a track grid, first pin at high."""
    if count == 0:
        return []
    span = high - low
    step = snap_down(span / count, pitch)
    if step < pitch:
        fail(f"{count} pins do not fit in {span:.2f} um")
    top = on_track(high - step / 2, pitch, offset)
    return [top - i * step for i in range(count)]


def tile_pin_offsets(buses, height, margin):
    """West and east pin heights inside a tile of the given height."""
    west = ordered_pins(buses, TILE_WEST, "west")
    east = ordered_pins(buses, TILE_EAST, "east")
    low = margin
    high = height - margin
    west_y = edge_positions(len(west), low, high, M4_PITCH_UM, M4_OFFSET_UM)
    east_y = edge_positions(len(east), low, high, M4_PITCH_UM, M4_OFFSET_UM)
    return list(zip(west, west_y)), list(zip(east, east_y))


def place_pin_line(name, layer, x, y, width, height):
    return (f"place_pin -pin_name {{{name}}} -layer {layer} "
            f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{width:.3f} {height:.3f}}}")


def write_outputs(directory, die, core, lines, summary):
    die_text = " ".join(f"{value:.3f}" for value in die)
    core_text = " ".join(f"{value:.3f}" for value in core)
    with open(f"{directory}/floorplan.mk", "w") as handle:
        handle.write("# Written by flow/floorplan.py\n")
        handle.write(f"export DIE_AREA = {die_text}\n")
        handle.write(f"export CORE_AREA = {core_text}\n")
    with open(f"{directory}/floorplan.tcl", "w") as handle:
        handle.write("# Written by flow/floorplan.py\n\n")
        handle.write("\n".join(lines) + "\n")
    for key, value in summary.items():
        print(f"floorplan: {key} = {value}", flush=True)


def tile_floorplan(db, block, directory):
    dbu = block.getDbUnitsPerMicron()

    # size the core from the routed cell area
    area, cells = standard_cell_area_um2(block, dbu)
    growth, flops = scan_growth_um2(db, block, dbu)
    routed = (area + growth) * ROUTED_GROWTH
    core_area = routed / TILE_UTILISATION
    width = snap_up(math.sqrt(core_area * TILE_ASPECT), SITE_UM)
    height = snap_up(core_area / width, ROW_UM)
    die_width = width + 2 * TILE_MARGIN_UM
    die_height = height + 2 * TILE_MARGIN_UM
    die = (0.0, 0.0, die_width, die_height)
    core = (TILE_MARGIN_UM, TILE_MARGIN_UM, TILE_MARGIN_UM + width, TILE_MARGIN_UM + height)

    # place pins on the west and east edges
    buses = ports_by_bus(block)
    west, east = tile_pin_offsets(buses, die_height, TILE_MARGIN_UM)
    if buses:
        fail(f"ports without an edge: {sorted(buses)}")
    lines = ["# pins"]
    for name, y in west:
        lines.append(place_pin_line(name, "M4", PIN_LONG_UM / 2, y, PIN_LONG_UM, PIN_WIDE_UM))
    for name, y in east:
        lines.append(place_pin_line(name, "M4", die_width - PIN_LONG_UM / 2, y,
                                    PIN_LONG_UM, PIN_WIDE_UM))

    write_outputs(directory, die, core, lines, {
        "cells": cells,
        "cell_area_um2": f"{area:.1f}",
        "scan_flops": flops,
        "scan_growth_um2": f"{growth:.1f}",
        "routed_area_estimate_um2": f"{routed:.1f}",
        "core_um": f"{width:.3f} x {height:.3f}",
        "die_um": f"{die_width:.3f} x {die_height:.3f}",
    })


def top_floorplan(db, block, directory):
    dbu = block.getDbUnitsPerMicron()

    # find tiles and macros
    tiles = {}
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == "lsu_tile":
            column = re.search(r"g_col\[(\d+)\]", inst.getName().replace("\\", ""))
            if not column:
                fail(f"tile {inst.getName()} has no column index")
            tiles[int(column.group(1))] = inst
        elif master.getName() == "fakeregfile_128x64":
            bank = re.search(r"g_bank\[(\d+)\]", inst.getName().replace("\\", ""))
            if not bank:
                fail(f"macro {inst.getName()} has no bank index")
            macros.setdefault(int(bank.group(1)), []).append(inst)
    if sorted(tiles) != list(range(8)):
        fail(f"expected tiles 0 to 7, found {sorted(tiles)}")
    if sorted(macros) != list(range(8)) or any(len(pair) != 2 for pair in macros.values()):
        fail("expected two macros in each of banks 0 to 7")
    tile_master = tiles[0].getMaster()
    tile_width = tile_master.getWidth() / dbu
    tile_height = tile_master.getHeight() / dbu
    macro_master = macros[0][0].getMaster()
    macro_width = macro_master.getWidth() / dbu
    macro_height = macro_master.getHeight() / dbu

    # tile pitch holds a bank pair with its halo
    pair = snap_up(macro_height, TILE_PITCH_GRID_UM) + macro_height + 2 * MACRO_HALO_UM
    channel = max(CHANNEL_MIN_UM, pair - tile_height)
    channel = snap_up(channel, ROW_UM)
    if channel > CHANNEL_MAX_UM:
        fail(f"channel of {channel:.2f} um exceeds {CHANNEL_MAX_UM} um")
    # Rows (0.27 um) and M4 tracks (0.048 um) repeat together every 2.16 um. A pitch on
    # that grid puts every tile's pins on the top's M4 tracks, as tile 0's are; the
    # first routed trial, at 82.89 um, left tiles 1 to 7 without pin access (DRT-0073).
    pitch = snap_up(tile_height + channel, TILE_PITCH_GRID_UM)
    channel = pitch - tile_height
    if channel > CHANNEL_MAX_UM:
        fail(f"channel of {channel:.2f} um exceeds {CHANNEL_MAX_UM} um")

    # top-logic column from the top's own cell area
    area, cells = standard_cell_area_um2(block, dbu)
    die_height = snap_up(2 * TOP_MARGIN_UM + 8 * pitch - channel, ROW_UM)
    logic_width = max(TOP_LOGIC_MIN_WIDTH_UM, area / TOP_LOGIC_UTILISATION / die_height)
    logic_width = snap_up(logic_width, SITE_UM)
    die_width = snap_up(2 * TOP_MARGIN_UM + PORT_BUFFER_UM + tile_width + logic_width
                        + macro_width + MACRO_HALO_UM + MACRO_PIN_HALO_UM, SITE_UM)
    die = (0.0, 0.0, die_width, die_height)
    core = (TOP_MARGIN_UM, TOP_MARGIN_UM, die_width - TOP_MARGIN_UM, die_height - TOP_MARGIN_UM)

    # tiles on the west, tile 0 at the south
    lines = ["# tiles", "set block [ord::get_db_block]", "set dbu [$block getDbUnitsPerMicron]"]
    tile_x = TOP_MARGIN_UM + PORT_BUFFER_UM
    tile_y = {}
    for column in range(8):
        tile_y[column] = TOP_MARGIN_UM + column * pitch
        lines.append(f"place_inst -name {{{tiles[column].getName()}}} "
                     f"-location {{{tile_x:.3f} {tile_y[column]:.3f}}} -orientation R0 -status FIRM")

    # macros on the east edge, bank k beside tile k, upper macro above lower
    lines.append("")
    lines.append("# macros")
    macro_x = snap_down(core[2] - macro_width, SITE_UM)
    for bank in range(8):
        pair_insts = sorted(macros[bank], key=lambda inst: inst.getName())
        # The register files' M4 pins sit on the kit's M4 tracks only when the macro
        # stands on the 2.16 um grid of rows and tracks, as the tiles do. Run P15 placed
        # them on rows alone, and detailed routing found no path to 70 of their pins
        # (DRT-0419 on every pin, then DRT-0255). The upper one therefore stands
        # 34.56 um above the lower, not 33.6 um.
        base = snap_down(tile_y[bank] + (tile_height - 2 * macro_height) / 2, TILE_PITCH_GRID_UM)
        step = snap_up(macro_height, TILE_PITCH_GRID_UM)
        for index, inst in enumerate(pair_insts):
            y = base + index * step
            lines.append(f"place_inst -name {{{inst.getName()}}} "
                         f"-location {{{macro_x:.3f} {y:.3f}}} -orientation R0 -status FIRM")

    # column pins on the west in front of their tile
    buses = ports_by_bus(block)
    tile_buses = {name: [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]
                  for name, width in tile_bus_widths().items()}
    tile_west, _ = tile_pin_offsets(tile_buses, tile_height, TILE_MARGIN_UM)
    lines.append("")
    lines.append("# pins")
    used = set()
    for column in range(8):
        for name, y in tile_west:
            bus = bus_name(name)
            if bus in ("ctl_cmt_valid", "ctl_cmt_iter", "ctl_sq_valid", "ctl_sq_iter"):
                continue
            width = tile_bus_widths()[bus]
            index = bit_index(name)
            top_name = f"{bus}[{column * width + index}]"
            if top_name not in buses.get(bus, []):
                fail(f"port {top_name} is missing")
            used.add(top_name)
            lines.append(place_pin_line(top_name, "M4", PIN_LONG_UM / 2, tile_y[column] + y,
                                        PIN_LONG_UM, PIN_WIDE_UM))

    # controller broadcast at mid-height on the west, in the middle channel
    broadcast = ordered_pins(buses, ["ctl_cmt_valid", "ctl_cmt_iter", "ctl_sq_valid", "ctl_sq_iter"],
                             "west")
    middle_low = tile_y[3] + tile_height
    middle_high = tile_y[4]
    for name, y in zip(broadcast, edge_positions(len(broadcast), middle_low, middle_high,
                                                 M4_PITCH_UM, M4_OFFSET_UM)):
        used.add(name)
        lines.append(place_pin_line(name, "M4", PIN_LONG_UM / 2, y, PIN_LONG_UM, PIN_WIDE_UM))

    # APB, reset, scan and test on the south, under the top-logic column
    south = ordered_pins(buses, TOP_SOUTH, "south")
    logic_low = tile_x + tile_width + 2 * MACRO_HALO_UM
    logic_high = macro_x - MACRO_PIN_HALO_UM
    xs = edge_positions(len(south), logic_low, logic_high, M5_PITCH_UM, M5_OFFSET_UM)
    for name, x in zip(reversed(south), xs):
        used.add(name)
        lines.append(place_pin_line(name, "M5", x, PIN_LONG_UM / 2, PIN_WIDE_UM, PIN_LONG_UM))

    # clock at mid-height on the east
    clock_y = on_track(die_height / 2, M4_PITCH_UM, M4_OFFSET_UM)
    used.add("clk")
    lines.append(place_pin_line("clk", "M4", die_width - PIN_LONG_UM / 2, clock_y,
                                PIN_LONG_UM, PIN_WIDE_UM))
    buses.pop("clk", None)

    left = sorted(name for names in buses.values() for name in names if name not in used)
    if left:
        fail(f"ports without an edge: {left[:8]}")

    write_outputs(directory, die, core, lines, {
        "top_cells": cells,
        "top_cell_area_um2": f"{area:.1f}",
        "tile_um": f"{tile_width:.3f} x {tile_height:.3f}",
        "channel_um": f"{channel:.3f}",
        "tile_pitch_um": f"{pitch:.3f}",
        "logic_column_um": f"{logic_width:.3f}",
        "die_um": f"{die_width:.3f} x {die_height:.3f}",
    })


def tile_bus_widths():
    return {
        "col_ld_valid": 1, "col_ld_addr": 11, "col_ld_be": 8, "col_ld_iter": 8,
        "col_st_valid": 1, "col_st_addr": 11, "col_st_be": 8, "col_st_iter": 8, "col_st_data": 64,
        "col_rd_valid": 1, "col_rd_data": 64,
        "ctl_cmt_valid": 1, "ctl_cmt_iter": 8, "ctl_sq_valid": 1, "ctl_sq_iter": 8,
        "ctl_mis_valid": 1, "ctl_mis_iter": 8,
        "xb_ld_valid": 1, "xb_ld_addr": 11, "xb_rd_data": 64,
        "xb_dr_valid": 1, "xb_dr_addr": 11, "xb_dr_be": 8, "xb_dr_stamp": 6, "xb_dr_data": 64,
        "xb_dr_credit": 1, "xb_dr_ack": 1, "cfg_enable": 1, "cfg_mis_enable": 1,
        "sts_sb_overflow": 1, "sts_lh_overflow": 1,
        "rst_n": 1, "clk": 1, "scan_en": 1, "scan_in": 4, "scan_out": 4,
    }


def main():
    if len(sys.argv) != 4:
        fail("usage: floorplan.py LEVEL SYNTH_ODB OUTPUT_DIR")
    level, path, directory = sys.argv[1:]
    db, block = load_block(path)
    print(f"floorplan: {level} from {path}", flush=True)
    if level == "lsu_tile":
        tile_floorplan(db, block, directory)
    elif level == "tourmalet_lsu":
        top_floorplan(db, block, directory)
    else:
        fail(f"unknown level {level}")


main()
