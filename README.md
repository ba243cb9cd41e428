# Tourmalet-LSU

Tourmalet-LSU is the speculative load-store subsystem of a CGRA with eight memory
columns, built in ASAP7 for 850 MHz at SS, 0.63 V, 100 C. Each column has its own
hardened `lsu_tile` with a 38-entry store buffer, byte-wise forwarding from the
youngest older store, a 32-entry load history that reports misspeculated loads for
replay, and a drain path with credits. The top level `tourmalet_lsu` places eight
tiles beside eight word-interleaved banks of two `fakeregfile_128x64` macros each,
with the request and read crossbars, the drain switch, APB configuration and status,
and a March C- memory BIST. Every load returns 8 cycles after it is presented.

![lsu_tile after detailed routing](doc/figures/lsu_tile_routed.png)

The picture is the routed tile of run T7, drawn by the flow's final report and scaled
with ImageMagick. West is left: requests come in on the west edge, and the bank side
is on the east edge. The routed top of run P19 is in
`doc/figures/tourmalet_lsu_routed.png` (the flow's final routing picture, 287 by 1,026
pixels): the eight tiles stacked on the west, the top logic's routing in the middle
column and the sixteen register files on the east edge.

**State: not signed off.** `lsu_tile` gives `SIGNOFF PASS` (run T7 with its
threshold-voltage ECO, commit 9c2d10b; rebuilt on this machine from an empty build
folder with the same figures). `tourmalet_lsu` is routed and has had its first full
sign-off run (run P19, the flow of commit 58f3fb8): `SIGNOFF FAIL`, 21 checks passed
(DRC, LVS, gate simulation with BIST on the final netlist, bench, coverage, mutants
among them), six failed and two open. Setup misses by 67.0 ps and hold by 20.0 ps
(FF) and by 392.9 ps of removal in shift mode; the misses and their causes are in
`signoff/pending` and `runs/top_route.rst`. RTL freeze is not declared.

## Targets and results

Tile figures are from `signoff run signoff/lsu_tile.toml` on run T7 after its ECO
(`runs/tile_signoff.rst`). Top figures are from `signoff run
signoff/tourmalet_lsu.toml` on run P19 (`runs/top_route.rst`) unless the row says
otherwise; `runs/signoff.csv` holds both runs' figures. The run table is
`runs/runs.rst`.

| target | specification | measured | source | state |
|---|---|---|---|---|
| throughput | 8 loads and 8 stores per cycle | 8.0 and 8.0 | bench, `+test=virus` | met |
| load latency | at most 9 cycles, equal for every load | 8 in every run | bench | met |
| bench on RTL | all runs pass | 16 of 16 at the top, 15 of 15 at the tile | T7 and P19 sign-off | met |
| tile sign-off | `SIGNOFF PASS` | PASS, 26 checks | T7 | met |
| tile setup and hold, SS and FF, both modes | 0 ps | setup +3.4 ps, hold +0.9 ps | T7 sign-off | met |
| top sign-off | `SIGNOFF PASS` | FAIL: 21 passed; equiv, rtl, crossings, ir, clocks, electrical failed; structure and slack open. After the net rename and the crossing entries, equiv, rtl, structure and crossings pass in `--only` runs; slack, ir, clocks and electrical remain | P19 | open |
| top setup at SS | 0 ps | -67.0 ps, 24 endpoints (drain queue head stamp into a clock gate's enable) | P19 sign-off | open |
| top hold, both modes | 0 ps | -20.0 ps at FF (read-crossbar data into tile 3), -6.0 ps at TT; removal -392.9 ps in shift mode (reset ports) | P19 sign-off | open |
| gate simulation | every run on both netlists, four starts | tile 24 of 24, top 24 of 24 (BIST runs on the final netlist) | T7 and P19 sign-off | met |
| coverage | 90% of lines and branches | tile 100% and 98.5%; top passes | T7 and P19 sign-off | met |
| mutants | 26 of 30, 14 of 20 control | tile 29 of 30, 17 of 20 control; top passes | T7 and P19 sign-off | met |
| DRC and LVS | no error beyond a stock block's | tile and top pass (metal traced to pins) | T7 and P19 sign-off | met |
| static IR drop inside a level | 1.9% at measured power (top), 0.5% (tile) | tile 0.35% VDD, 0.33% VSS; top VDD passes, VSS 2.31% at a register file | T7 and P19 sign-off | open at the top |
| static IR drop at 1.25 x power, whole block | 3% per rail | VDD 2.35%, VSS 3.30% | `scripts/ir_hierarchy.py` on P19 | open |
| power, power-virus run | | tile 10.69 mW, top 229.0 mW with its tiles | T7 and P19 sign-off | measured |
| tile utilisation | 56% | 55.9% routed | floorplan check on T7 | met |
| top floorplan check | every item | 18 of 18 on sign-off's final database | `scripts/check_floorplan.py` on P19 | met |
| scan chains | every register but the reset synchronisers on a chain | tile 4 chains of 1,552 and 1,553; top 40 chains | floorplan check | met |
| scan shift simulation | every chain of each final netlist | tile passes (4 chains); top passes on P19's renamed netlist (40 chains, 58,523 flops with the tiles'), 17 of 40 on the netlist as first written | `scripts/scan_shift.py` | met |
| four-state reset simulation | no control output unknown after reset | RTL of both levels and both final netlists pass | `scripts/reset_four_state.py` | met |
| SLVT share | at most 25% per level | tile 2.83%, top 3.44% | `scripts/slvt_share.py` on T7 and P19 | met |
| channels between tiles | at most 10 um | 5.67 um | floorplan | met |
| flat timing and clock skew across the hierarchy | 0 ps; 100 ps | tile alone (T7): setup +3.4 ps, hold +0.9 ps, spread 41.7 ps; top with its tiles (P19 renamed): setup -66.3 ps, hold -33.1 ps at FF (func), removal -388.2 ps (shift), spread 208.0 ps at SS | `scripts/flat_timing.tcl` | open at the top |
| tile cells | about 24,000 | 25,821 at synthesis (about 24,300 without buffers) | synthesis | met |
| top cells | 34,000 locked | 39,095 at synthesis | P19 sign-off | see below |

The top's own logic counts 39,095 cells at synthesis, over the locked figure of
34,000, which the locked limits call twice the planned 17,000. The drain queues (64
entries of 89 bits), their multiplexers and the bank registers make up most of it.
Sign-off's size bar is 1.5 times the locked figure, so the size check passes, but
the plan's estimate was low; the specification records the recount.

The per-rail IR maps of both levels are in `doc/figures/ir/`, written by
`scripts/ir_maps.py` from the sign-off runs' `ir` output (tile: run T6; top: run P19).
They are the maps from before any hot-spot work.

## Open items

The misses stand in `signoff/pending` with their figures and causes:

- Scan outputs in the written netlist: `flow/scan_repeaters.tcl` moved each scan
  output port to its last repeater's net and left the old net with the port's name,
  so the netlist written from P19 gave both nets one name and 23 scan outputs became
  loops. That failed structure, equiv, rtl, the top's scan shift and its flat timing
  in P19's full run; the layout is unaffected. The script is fixed for the next run;
  on P19's database `flow/tourmalet_lsu/rename_port_nets.tcl` renamed the nets, after
  which equiv, rtl, structure and crossings pass in `--only` runs and the top's scan
  shift passes (`runs/top_route.rst`). The full run has not been repeated on it.
- Clock arrivals across the hierarchy spread 208.0 ps at SS (limit 100 ps); the tile
  alone spreads 41.7 ps.
- Top setup -67.0 ps at SS: a drain queue's head stamp into a clock gate's enable,
  after the threshold ECO.
- Top hold -20.0 ps at FF on read-crossbar data into the tiles: the tile's view asks
  121 ps of hold at `xb_rd_data`; the tile pads only its column inputs.
- Shift-mode removal -392.9 ps from `presetn` and `rst_n` into the reset
  synchronisers.
- Slew up to 872 ps on the inputs of the per-tile command copies (about 340 um of
  wire): the flow's repair has no wire-length bound.
- Clock slew 115.5 ps at TT on 65 clock pins; port skew 68.8 ps at one port register.
- IR: VSS 2.31% inside the top (limit 1.9%) and 3.30% at 1.25 times power across the
  hierarchy (limit 3%), at the register files, whose VSS pins drop 12 to 16 mV
  against 4 to 8 mV in the logic beside them.
- `make signoff` has not been run end to end in one command; this state's stages ran
  one by one from an empty build folder, as `runs/` records. RTL freeze is not
  declared.
- Three top mutants and four tile mutants survived the last mutant runs that were
  read in full. Each changes behaviour that the interface leaves free (read data of
  an APB write, `ctl_mis_iter` while `ctl_mis_valid` is low, a reset with `test_mode`
  high) or that no legal stimulus reaches.

## Using the repository

You need these tools on the path: `signoff` (the project's sign-off command; only
`SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator and Python 3.11. `make
model` also needs `rumur` and a C compiler.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench, its coverage and the mutants at both levels, places the tile, synthesises the top,
runs `signoff run --early` on both, and holds the placed tile to the floorplan and
scan targets. Other targets:

| target | what it does |
|---|---|
| `make bench` | the bench on the RTL through `signoff` |
| `make model` | the two Murphi ordering models (outside CI) |
| `make tile-place`, `make top-place` | synthesis, floorplan, scan and placement with setup repair |
| `make tile-route`, `make top-route` | clock tree, routing, the tile's threshold ECO and GDS |
| `make views` | LEF and slow, fast and typical Liberty views of both levels |
| `make` | the hand-off views of both levels in `build/handoff/` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the project's own checks |
| `python3 model/lsu_model.py --selftest` | the reference model's self-test |

`make signoff` has not yet been run end to end; this state's runs were started stage
by stage, as `runs/` records. `build/` holds every result and is never committed. Each stage reruns when the
content of its inputs changes (`flow/stamp.py`), not their dates.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, power and
  the sizes and margins derived
- `doc/interface.rst`: ports, registers and the outcome of every collision
- `doc/design_review.rst`: the review of the plan and its fixes
- `doc/ordering_models.rst`: the Murphi models and what they found
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and a record of each run that decided something
