# Tourmalet-LSU

Tourmalet-LSU is the speculative load-store subsystem of a CGRA with eight memory columns, built
in ASAP7 for 850 MHz at SS, 0.63 V, 100 C. Each column has its own hardened `lsu_tile` with a
39-entry store buffer, byte-wise forwarding from the youngest older store, a 32-entry load history
that reports misspeculated loads for replay, and a drain path with credits. The top level
`tourmalet_lsu` places eight tiles beside eight word-interleaved banks of two `fakeregfile_128x64`
macros each, with the request and read crossbars, the drain switch, APB and a March C- BIST.

<img src="doc/figures/tourmalet_lsu_routed.png" alt="tourmalet_lsu after detailed routing" width="150">

Run P25's final routing picture (38-entry tiles), west to the left: eight tiles behind the
column-port buffers, the top logic, and the 16 register files on the east edge. The routed
39-entry tile (runs T10 and T11, which differ only in cell flavours) is in
`doc/figures/lsu_tile_routed.png`.

## State

The figures below are of commit 23c0c38's design and flow unless a row names another run.

Closed:

- Tile T11 (39 store-buffer entries) gives `SIGNOFF PASS`, 28 checks with the locked limits
  compared, and its scan-shift, four-state reset and floorplan checks pass
  (`runs/rebuild_39_entries.rst`).

Open:

- The top is not signed off on the 39-entry tile. Run P30 (the top from its clock tree on
  T11's views, with the trunk kept out of the tree's repairs) was routed, with no marker
  left, and in the flow's final report when these figures were written; no top sign-off
  figure comes from it yet. The last
  signed-off pair, tile T7 and top P26, had 38 entries and the bumps at twice the allowed
  density; `runs/history.rst` and `runs/closure.rst` keep their figures.
- On P30's routed database (the flow's extraction, SS) the tiles' registers are clocked
  within 2.3 ps of each other (538.3 to 540.6 ps, means by tile), and on its global route
  the tile clock pins were 7.0 ps apart (target 10 ps; P29: 32.5 ps). These are the flow's
  figures, not sign-off's (`runs/rebuild_39_entries.rst`).
- Whole-block IR drop with the new bump array is estimated only (OpenROAD's analysis on
  P29's placed database): VDD 8.27 mV and VSS 7.98 mV at the top at 1x power with the
  added M7 straps, against 10.96 and 10.57 mV without them.
- Release 1.0 and its `make signoff` run are not made.

## Targets and results

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| throughput | 8 loads and 8 stores per cycle | 8.0 and 8.0 | T11 sign-off, bench `+test=virus` (23c0c38) | met |
| load latency | at most 9 cycles, equal for every load | 8 in every run | T11 sign-off (23c0c38) | met |
| stores at the live-load bound | every store kept at commit distance 32, `STATUS` 0 | 0 of 2,048 words lost (fails at 38 entries: 48 lost) | bench `+test=virus_bound` (4aca2bd) | met |
| bench on RTL | all runs pass | 16 of 16 at the top, 15 of 15 at the tile | sign-off `--only bench` on 4aca2bd, T11 sign-off | met |
| tile sign-off | `SIGNOFF PASS` | PASS, 28 checks | T11 (23c0c38) | met |
| tile setup and hold, SS and FF, both modes | 0 ps | setup +12.5 ps, hold +2.8 ps | T11 | met |
| tile gate simulation | every run, four starts | 24 of 24 | T11 | met |
| tile coverage | 90% of lines and branches | 100% and 100% | T11 | met |
| mutants | 26 of 30, 14 of 20 control | tile 29 of 30, 17 of 20; top 30 of 30, 18 of 20 | T11 (tile), sign-off `--only mutants` on 4aca2bd (top) | met |
| tile DRC and LVS | no error beyond a stock block's | pass (metal traced to pins) | T11 | met |
| tile IR drop | 0.5% at measured power | VDD 0.35% (2.47 mV), VSS 0.41% (2.88 mV) | T11 | met |
| tile power, power-virus run | | 10.96 mW | T11 | measured |
| tile scan chains and shift | every register on a chain, every chain shifts | 4 chains of 1,580, shift passes | T11 floorplan check and `scripts/scan_shift.py` | met |
| tile four-state reset | no control output unknown | final netlist passes | `scripts/reset_four_state.py` on T11 | met |
| tile utilisation | 56% | 56.1% routed | floorplan check on T11 | met |
| tile die area | at most 9,550 um2 | 9,164.4 um2 | T11 | met |
| tile cells | about 24,000 | 25,921 at synthesis | T10 | met |
| top sign-off and every top figure | `SIGNOFF PASS`, flat timing, skew, IR at 1.25 x power, SLVT, scan, reset, BIST on the final netlist | not measured on the 39-entry design | P30 unfinished | open |
| top die area | at most 128,000 um2 | 123,012 um2 (182.898 x 672.570 um) | P29 and P30 floorplan | met at floorplan |
| channels between tiles | at most 10 um | 5.67 um | P29 and P30 floorplan | met at floorplan |

## Open items

- The top's sign-off on the 39-entry tile (above), and with it flat timing and clock skew
  across the hierarchy, IR drop at 1.25 times power from the new bump array, and the BIST,
  scan and reset checks on the top's final netlist.
- T11's hold margin (+2.8 ps at FF) is under the 4 to 6 ps by which flat timing has read a
  tile's hold worse than the tile alone.
- Run time: the tile's detailed routing took 1 h 48 min at 14 threads beside other work, so
  `make signoff` has no clean time yet; the 5-hour aim is not shown.
- The timing views carry no on-chip-variation derate (see `doc/integration.rst`). The
  reset check's random inputs ignore the interface's rules, and the flat-timing probe runs
  the tile alone. Two top and four tile mutants survive, answered by reading the RTL
  (`runs/mutants.rst`).

## Building and testing

You need `signoff`, the project's sign-off command (only `SIGNOFF PASS` counts as signed off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout's Python module and Python 3.11; `make model` also needs `rumur`.

The test command, run by CI through `.ci/run`, is `make ci`: the bench, coverage and mutants at both
levels, the placed tile and synthesised top with `signoff run --early` on each, the floorplan and scan
check of the placed tile, and the four-state reset check on both RTLs and on a bad input.

| target | what it does |
|---|---|
| `make bench` | the bench on the RTL through `signoff` |
| `make model` | the two Murphi ordering models (outside CI); `python3 model/lsu_model.py --selftest` tests the reference model |
| `make tile-place`, `make top-place` | synthesis, floorplan, scan and placement with setup repair |
| `make tile-route`, `make top-route` | clock tree, routing, the threshold ECO and GDS (the tile then its clock-gate and slew ECO stage, the top a setup ECO stage, each with its GDS again) |
| `make views`, `make` | LEF and slow, fast and typical Liberty of both levels; `make` copies every hand-off view to `build/handoff/` and counts the tiles and register files in the top's GDS |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, the project's own checks and their probes, then the stand-alone SDC of each level, mode and corner, checked against sign-off's slacks |
| `make reset-check`, `make probes` | the four-state reset check on both RTLs and on a bad input (part of `make ci`); each own check on a bad input made from the build's results, which must fail (`runs/check_probes.rst`) |

`flow/tourmalet_lsu/rename_port_nets.tcl` is an ECO for run P19's routed top, which the flow no
longer needs, since `flow/scan_repeaters.tcl` now names those nets at placement. It stays outside
the build and CI, and runs at commit d8cc765.

`build/` holds every result and is never committed. A stage reruns when its inputs' content changes.
Documents: `doc/specification.rst`, `doc/interface.rst` (ports, registers, every collision),
`doc/integration.rst` (chip integration), `doc/design_review.rst`, `doc/ordering_models.rst`, `runs/`.
