# Tourmalet-LSU

Tourmalet-LSU is the speculative load-store subsystem of a CGRA with eight memory columns, built
in ASAP7 for 850 MHz at SS, 0.63 V, 100 C. Each column has its own hardened `lsu_tile` with a
39-entry store buffer, byte-wise forwarding from the youngest older store, a 32-entry load history
that reports misspeculated loads for replay, and a drain path with credits. The top level
`tourmalet_lsu` places eight tiles beside eight word-interleaved banks of two `fakeregfile_128x64`
macros each, with the request and read crossbars, the drain switch, APB and a March C- BIST.

<img src="doc/figures/tourmalet_lsu_routed.png" alt="tourmalet_lsu after detailed routing" width="150">

Run P30's final routing picture, west to the left: eight tiles behind the column-port buffers,
the top logic, and the 16 register files on the east edge. The routed tile (run T11) is in
`doc/figures/lsu_tile_routed.png`.

## State

A clean checkout's `make signoff` does not sign the top off. On commit e4c5f58 it failed
sign-off's clock slew at TT in both modes: 80.087 ps (limit 60 ps) at
`u_drain_switch.g_queue[5].u_queue.head_stamp[4]`, 5 of 8,859 clock pins over. Top P30, which
passed, was not a clean build: it kept a placement made on tile T10's views, while a clean build
places the top on T11's, and the two sign-off results differ (`runs/clock_slew_tt.rst`).

The flow since commit faaae1e splits a small clock gate's far registers at the tree and strengthens
the drivers of clock pins over a slew target at the tree, the global route and the routed ECO. Its
top, run P31 on a clean build's tile and placement, has been built through its routed ECO, final
report, threshold ECO and GDS: no routing marker, setup +15.03 ps and hold +5.18 ps in the flow's
report, and its worst register clock pin 47.4 ps at SS on the extracted routed design (0 of 8,883
over the repair's 55 ps target). P31's setup ECO stage, views and sign-off had not finished at this
commit, so the top's sign-off on the current flow is open. On P31's global route the worst register
clock pin reads 45.9 ps at TT, where the tree of e4c5f58 reads 72.1 ps on the same placement.

The figures below are of tile T11 and top P30 (commit 2929f44's design and flow) unless a row names
another run. The run records are `runs/clock_slew_tt.rst`, `runs/rebuild_39_entries.rst` and
`runs/runs.rst`.

Closed:

- Tile T11 (39 store-buffer entries) gives `SIGNOFF PASS`, 28 checks with the locked limits
  compared, and its scan-shift, four-state reset and floorplan checks pass. A clean build of the
  tile here gave T11's clock-gate ECO figures again (32 gates swapped, setup +12.48 ps, hold
  +2.91 ps in the flow's report), and that tile (run T12) gives `SIGNOFF PASS` too, 28 checks,
  with its scan-shift, four-state reset and floorplan checks passing (`make tile-signoff`).

Open:

- The top's sign-off from a clean checkout: the clock slew miss above, on e4c5f58. Top P30 gave
  `SIGNOFF PASS`, 30 checks with the locked limits compared, and every project check passed on it
  (flat timing and clock spread across the hierarchy, SLVT share, floorplan and channels, IR drop
  across the hierarchy, scan shift, four-state reset, the shipped SDC of both levels, the probes),
  but P30 is not what the flow builds from a clean checkout.
- Release 1.0, a `make signoff` from a clean checkout that passes, is not shown. One invocation
  takes longer than a working session here: on P31's build the tile to its views took 1 h 47 min,
  the top to its placement 14 min, its tree step 55 min and its global route 31 min, and P30's
  detailed routing and routed ECO took about 3 h 15 min.

## Targets and results

The top's rows give P30's figures. Of the clean build of e4c5f58, only the failing items of its
sign-off report are known here, and they are the two clock slew items above.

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
| top sign-off | `SIGNOFF PASS` | PASS, 30 checks on P30; FAIL on a clean build of e4c5f58 (clock slew at TT) | P30 (2929f44); clean build of e4c5f58 | open |
| top setup and hold, SS and FF, both modes | 0 ps | setup +12.6 ps (a drain head's clock-gate enable), hold +5.0 ps | P30 | met |
| top clock slew and port skew | 60 ps; 58.8 ps | P30: 57.5 ps; 27.7 ps at SS, 0 of 158 port registers over. Clean build of e4c5f58: 80.087 ps at TT, 5 of 8,859 pins over | P30; clean build of e4c5f58 | miss on the clean build |
| flat timing across the hierarchy | 0 ps | setup +12.5 ps, hold +5.0 ps | `scripts/flat_timing.tcl` on P30 and T11 | met |
| clock spread across the hierarchy | 100 ps | 89.8 ps at SS, 80.9 ps at FF (register files counted at their arrival plus the planned 50 ps lead; 130.9 and 115.7 ps without it) | `scripts/flat_timing.tcl` on P30 and T11 | met |
| top gate simulation | every run on both netlists, four starts | 24 of 24, BIST included | P30 | met |
| top DRC and LVS | no error beyond a stock block's | pass (metal traced to pins) | P30 | met |
| top IR drop, bumps to tiles and top cells | 1.9% at measured power | VDD 1.18% (8.23 mV), VSS 1.15% (8.04 mV), both in the register-file column | P30 | met |
| IR drop of the whole block | 3% per rail at 1.25 x power | VDD 1.91% (13.37 mV), VSS 1.95% (13.66 mV) | `scripts/ir_hierarchy.py` on P30 and T11 | met |
| top power, power-virus run | | 234.4 mW with its tiles (register files estimated) | P30 | measured |
| SLVT share | at most 25% per level | tile 3.45%, top 4.02% | `scripts/slvt_share.py` on T11 and P30 | met |
| top scan chains and shift | every register but the reset synchronisers on a chain, every chain shifts | 40 chains, 59,411 flops with the tiles', shift passes | floorplan check and `scripts/scan_shift.py` on P30 | met |
| top four-state reset | no control output unknown | RTL and final netlist pass | `scripts/reset_four_state.py` on P30 | met |
| shipped SDC | every mode and corner within 1 ps of sign-off | both levels equal to sign-off to the printed 0.001 ps | `scripts/check_shipped_sdc.tcl` on T11 and P30 | met |
| top die area | at most 128,000 um2 | 123,012 um2 (182.898 x 672.570 um) | P30 | met |
| channels between tiles | at most 10 um | 5.67 um | floorplan check on P30 | met |
| top cells | 78,000 planned, at most 117,000 | 35,779 without buffers and ties, 50,361 placed | P30 sign-off | met |

## Open items

- The top's clock slew at TT on a clean build (80.087 ps on e4c5f58, limit 60 ps) and the top's
  sign-off on the current flow: P31 is routed with its threshold ECO (worst register clock pin
  47.4 ps at SS, extracted), and its setup ECO stage and sign-off have not finished (`runs/clock_slew_tt.rst`).
- Release 1.0: one `make signoff` from a clean checkout, passing, in the 5-hour aim. The clock
  balance on the routed top costs two router passes over the whole top after its first detailed
  routing, about 45 minutes each on P30.
- Margins on P30 are small. The top's setup is +12.6 ps at sign-off and +12.5 ps flat, the hold
  +5.0 ps, and the clock spread across the hierarchy 89.8 ps against 100 ps.
- The timing views carry no on-chip-variation derate (see `doc/integration.rst`). The
  reset check's random inputs ignore the interface's rules, and the flat-timing probe runs
  the tile alone. Two top and four tile mutants survive, answered by reading the RTL
  (`runs/mutants.rst`).
- The register files have a typical-only timing and power view, so the top's power and IR
  figures, and every path that touches a register file, are estimates.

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
