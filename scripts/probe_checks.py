#!/usr/bin/env python3
"""Run each of the project's own checks once on a bad input, and require it to fail.

Each probe makes one damaged copy of a real input under build/probes, runs the check on
it and expects a non-zero exit and the check's FAIL line. A probe whose damage cannot be
made (the text or object it edits is not found), or whose check passes, fails this
script. The inputs are those of `make signoff`: both levels' final netlists and the
tile's sign-off folder.

Flat timing is probed on the tile alone at one corner and mode (a run across the whole
hierarchy takes tens of minutes). It also failed on real runs of the top, on the clock
spread and on setup, as the records of those runs show.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")
TILE_FINAL = os.path.join(BUILD, "lsu_tile/orfs/results/asap7/lsu_tile/base")
TILE_SIGNOFF = os.path.join(BUILD, "signoff/lsu_tile")


class ProbeError(Exception):
    pass


def edit_text(source, target, pattern, replacement, count=1):
    """Copy source to target with the first `count` matches of pattern replaced."""
    with open(source) as file:
        text = file.read()
    new, done = re.subn(pattern, replacement, text, count=count, flags=re.MULTILINE)
    if done != count:
        raise ProbeError(f"{pattern!r} matched {done} times in {source}, expected {count}")
    with open(target, "w") as file:
        file.write(new)


def odb_edit(source, target, tcl, work):
    """Copy an odb through an OpenROAD script that edits the block."""
    script = os.path.join(work, os.path.basename(target) + ".tcl")
    with open(script, "w") as file:
        file.write(f"read_db {source}\nset block [ord::get_db_block]\nset db [ord::get_db]\n{tcl}\n"
                   f"write_db {target}\n")
    run = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit", script],
                         capture_output=True, text=True, timeout=1800)
    if run.returncode != 0 or "[ERROR" in run.stdout + run.stderr or not os.path.isfile(target):
        raise ProbeError(f"openroad could not write {target}: {(run.stdout + run.stderr).strip()[-400:]}")
    return run.stdout


def run_check(command, fail_text, log, settings=None):
    """Run a check; return (caught, exit code, its FAIL line, seconds)."""
    start = time.time()
    environment = dict(os.environ, **(settings or {}))
    run = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=3600, env=environment)
    with open(log, "w") as file:
        file.write(" ".join(command) + "\n" + run.stdout + run.stderr)
    lines = [line for line in (run.stdout + run.stderr).splitlines() if fail_text in line]
    caught = run.returncode != 0 and bool(lines)
    tail = lines[-1] if lines else (run.stdout + run.stderr).strip().splitlines()[-1:] or ["(no output)"]
    if isinstance(tail, list):
        tail = tail[0]
    return caught, run.returncode, tail, time.time() - start


# The probes

def probe_reset(work):
    """Four-state reset: the store-buffer entries' valid flags hold their value in reset."""
    copy = os.path.join(work, "lsu_sb_entry.sv")
    edit_text(os.path.join(ROOT, "rtl/tile/lsu_sb_entry.sv"), copy,
              r"^(\s*)valid <= 1'b0;", r"\g<1>valid <= valid;")
    return ([sys.executable, "scripts/reset_four_state.py", "lsu_tile", "--work", os.path.join(work, "sims"),
             "--replace", f"rtl/tile/lsu_sb_entry.sv={copy}"], "FAIL reset_four_state")


def probe_scan(work):
    """Scan shift: one scan input of the tile's final netlist tied to 0, cutting its chain."""
    copy = os.path.join(work, "lsu_tile_cut.v")
    edit_text(os.path.join(TILE_FINAL, "6_final.v"), copy,
              r"(\\ld_addr_q\[10\]\$_DFF_P_\s+\([^;]*?\.SI\()[^)]*\)", r"\g<1>1'b0)")
    return ([sys.executable, "scripts/scan_shift.py", "lsu_tile", copy, "--work", os.path.join(work, "sims")],
            "FAIL scan_shift")


def probe_slvt(work):
    """SLVT share: every RVT cell of the tile's final layout swapped to its SLVT twin."""
    target = os.path.join(work, "lsu_tile_all_slvt.odb")
    out = odb_edit(os.path.join(TILE_SIGNOFF, "layout/final.odb"), target, """
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin] && [set master [$db findMaster $twin]] ne "NULL"} {
    $inst swapMaster $master
    incr swapped
  }
}
puts "probe|swapped|$swapped"
""", work)
    swapped = re.search(r"probe\|swapped\|(\d+)", out)
    if not swapped or int(swapped.group(1)) == 0:
        raise ProbeError("no RVT cell was swapped")
    return ([sys.executable, "scripts/slvt_share.py", target], "SLVT SHARE FAIL")


def probe_floorplan(work):
    """Floorplan check: one standard cell of the tile's final layout left unplaced."""
    target = os.path.join(work, "lsu_tile_unplaced.odb")
    out = odb_edit(os.path.join(TILE_SIGNOFF, "layout/final.odb"), target, """
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [string match "SDFH*" [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
    puts "probe|unplaced|[$inst getName]"
    break
  }
}
""", work)
    if "probe|unplaced|" not in out:
        raise ProbeError("no scan flop was found to unplace")
    return (["openroad", "-python", "-exit", "scripts/check_floorplan.py", "lsu_tile", target,
             "flow/lsu_tile/config.mk"], "FAIL placed")


def cut_ir_folder(work, name):
    """A copy of the tile's sign-off folder whose VDD drop CSV lost its last 100 rows."""
    folder = os.path.join(work, name)
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for entry in os.listdir(TILE_SIGNOFF):
        if entry != "ir":
            os.symlink(os.path.join(TILE_SIGNOFF, entry), os.path.join(folder, entry))
    shutil.copytree(os.path.join(TILE_SIGNOFF, "ir"), os.path.join(folder, "ir"))
    csv = os.path.join(folder, "ir", "VDD.voltage.csv")
    with open(csv) as file:
        lines = file.readlines()
    if len(lines) < 1000:
        raise ProbeError(f"{csv} has only {len(lines)} lines")
    with open(csv, "w") as file:
        file.writelines(lines[:-100])
    return folder


def probe_ir_hierarchy(work):
    """IR across the hierarchy: the tile's VDD CSV cut short by 100 rows."""
    folder = cut_ir_folder(work, "signoff_cut_hier")
    return ([sys.executable, "scripts/ir_hierarchy.py", "--tile-only", "--tile", folder], "IR HIERARCHY FAIL")


def probe_ir_maps(work):
    """IR maps: the same cut CSV."""
    folder = cut_ir_folder(work, "signoff_cut_maps")
    return ([sys.executable, "scripts/ir_maps.py", folder, "--out", os.path.join(work, "maps")], "IR MAPS FAIL")


def probe_flat_timing(work):
    """Flat timing: the tile's SS parasitics with their capacitance unit tripled (tile alone, SS, func)."""
    folder = os.path.join(work, "signoff_scaled")
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(os.path.join(folder, "parasitics"))
    for entry in os.listdir(TILE_SIGNOFF):
        if entry != "parasitics":
            os.symlink(os.path.join(TILE_SIGNOFF, entry), os.path.join(folder, entry))
    edit_text(os.path.join(TILE_SIGNOFF, "parasitics/SS.spef"), os.path.join(folder, "parasitics/SS.spef"),
              r"^\*C_UNIT 1 PF$", "*C_UNIT 3 PF")
    settings = {"FLAT_LEVEL": "tile", "FLAT_TILE_RUN": folder, "FLAT_CORNERS": "SS", "FLAT_MODES": "func",
                "FLAT_OUT": os.path.join(work, "out")}
    return ["sta", "-no_splash", "-exit", "scripts/flat_timing.tcl"], "FLAT TIMING FAIL", settings


PROBES = [
    ("reset_four_state.py", probe_reset),
    ("scan_shift.py", probe_scan),
    ("slvt_share.py", probe_slvt),
    ("check_floorplan.py", probe_floorplan),
    ("ir_hierarchy.py", probe_ir_hierarchy),
    ("ir_maps.py", probe_ir_maps),
    ("flat_timing.tcl", probe_flat_timing),
]


def main():
    parser = argparse.ArgumentParser(description="each own check on a bad input must fail")
    parser.add_argument("--work", default=os.path.join(BUILD, "probes"))
    parser.add_argument("--only", help="comma-separated check names")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    wanted = set(arguments.only.split(",")) if arguments.only else None
    missed = []
    for name, probe in PROBES:
        if wanted and name not in wanted:
            continue
        work = os.path.join(arguments.work, name.split(".")[0])
        os.makedirs(work, exist_ok=True)
        try:
            command, fail_text, *settings = probe(work)
        except (ProbeError, OSError, subprocess.TimeoutExpired) as error:
            print(f"PROBE FAIL {name}: the bad input could not be made: {error}", flush=True)
            missed.append(name)
            continue
        try:
            caught, code, line, seconds = run_check(command, fail_text, os.path.join(work, "check.log"),
                                                    settings[0] if settings else None)
        except subprocess.TimeoutExpired:
            print(f"PROBE FAIL {name}: the check timed out", flush=True)
            missed.append(name)
            continue
        state = "PROBE PASS" if caught else "PROBE FAIL"
        print(f"{state} {name}: {probe.__doc__.strip()} -> exit {code}, {seconds:.0f} s: {line.strip()}",
              flush=True)
        if not caught:
            missed.append(name)
    if missed:
        print(f"PROBES FAIL: {len(missed)} checks passed a bad input or were not probed: {', '.join(missed)}")
        return 1
    print("PROBES PASS: every probed check failed on its bad input")
    return 0


if __name__ == "__main__":
    sys.exit(main())
