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
is on the east edge. The placed top of an earlier run is in
`doc/figures/tourmalet_lsu_placed.png` (run P5), with the eight tiles stacked on the
west, the top-logic column in the middle and the sixteen macros on the east edge.

**State: not signed off.** `lsu_tile` gives `SIGNOFF PASS` (run T7 with its
threshold-voltage ECO, commit 9c2d10b). `tourmalet_lsu` is not routed: its last run
to reach routing (P15, commit 77974a6) met setup and hold after its tree and routed
globally with no overflow, but its detailed routing stopped at the register files'
pins, which stood off the M4 tracks, and global routing left setup at -72.4 ps on the
squash broadcast into tiles 0 to 2. Run P18 (commit 860095c) takes the top from
synthesis with both causes removed: the register files stand on the track grid, and
each tile has its own copy of the command registers. The top therefore has no GDS
and no sign-off run, and the hierarchy figures (flat timing, skew, IR drop from the
bumps) are measured on the tile alone. RTL freeze is not declared.

## Targets and results

Tile figures are from `signoff run signoff/lsu_tile.toml` on run T7 after its ECO
(`runs/tile_signoff.rst`; `runs/signoff.csv` holds that run's figures). Top figures are
from the flow's reports with parasitics estimated (`runs/top_clock.rst`,
`runs/top_route.rst`), and are estimates. The run table is `runs/runs.rst`.

| target | specification | measured | source | state |
|---|---|---|---|---|
| throughput | 8 loads and 8 stores per cycle | 8.0 and 8.0 | bench, `+test=virus` | met |
| load latency | at most 9 cycles, equal for every load | 8 in every run | bench | met |
| bench on RTL | all runs pass | 12 of 12 | bench | met |
| tile sign-off | `SIGNOFF PASS` | PASS, 26 checks | T7 | met |
| tile setup and hold, SS and FF, both modes | 0 ps | setup +3.4 ps, hold +0.9 ps | T7 sign-off | met |
| gate simulation, tile | every run on both netlists, four starts | 24 of 24 items | T7 sign-off | met |
| coverage, tile | 90% of lines and branches | 100% of lines, 98.5% of branches | T7 sign-off | met |
| mutants, tile | 26 of 30, 14 of 20 control | 29 of 30 (96.7%), 17 of 20 control, four survivors named by sign-off | T7 sign-off | met |
| mutants, top | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20 | `--only mutants` | met |
| static IR drop inside the tile | 0.5% at measured power | 0.35% VDD (2.42 mV), 0.33% VSS (2.31 mV) | T7 sign-off | met |
| tile power, power-virus run | | 10.69 mW | T7 sign-off | measured |
| tile DRC and LVS | no error beyond a stock block's | pass | T7 sign-off | met |
| tile utilisation | 56% | 55.9% routed | floorplan check on T7 | met |
| scan chains | every register but the reset synchronisers on a chain | tile 4 chains of 1,552 and 1,553; top chains 32 to 39 stitched | floorplan check | met at the tile |
| scan shift simulation | every chain of each final netlist | tile passes; top has no final netlist | `scripts/scan_shift.py` | open at the top |
| four-state reset simulation | no control output unknown after reset | RTL of both levels and the tile's final netlist pass | `scripts/reset_four_state.py` | open at the top's final netlist |
| SLVT share | at most 25% per level | tile 2.83% final (T7), top 0.6% placed (P14) | `scripts/slvt_share.py`, placement report | met at the tile |
| channels between tiles | at most 10 um | 5.67 um (P10 to P17) | floorplan | met |
| top setup at SS | 0 ps after extraction | +0.07 ps after the tree; -72.4 ps on three endpoints at global route (squash broadcast into tiles 0 to 2) | P15 | open |
| top hold at FF | 0 ps after extraction | +10.0 ps after the tree and at global route (2,916 hold buffers) | P15 | open until extracted |
| flat timing and clock skew across the hierarchy | 0 ps; 100 ps | tile alone (T7): setup +3.4 ps, hold +0.9 ps, spread 41.7 ps | `scripts/flat_timing.tcl` | open at the top |
| static IR drop at 1.25 x power, whole block | 3% per rail | tile alone (T7) 0.43% VDD, 0.41% VSS | `scripts/ir_hierarchy.py` | open at the top |
| BIST on the final netlist | passes | tile gate simulation only | | open |
| tile cells | about 24,000 | 25,821 at synthesis (about 24,300 without buffers) | synthesis | met |
| top cells | 34,000 locked | about 38,600 | synthesis | see below |

The top's own logic counts about 38,600 cells at synthesis, over the locked figure of
34,000, which the locked limits call twice the planned 17,000. The drain queues (64
entries of 89 bits), their multiplexers and the bank registers make up most of it.
Sign-off's size bar is 1.5 times the locked figure, so the size check passes, but
the plan's estimate was low; the specification records the recount.

The per-rail IR maps of the tile from run T6 are in `doc/figures/ir/`, written by
`scripts/ir_maps.py` from that sign-off run's `ir` output. They are the maps from
before any hot-spot work; the top's maps need a routed top.

## Open items

The misses stand in `signoff/pending` with their figures:

- The top is not routed (`runs/top_route.rst`). Detailed routing of runs P12 and P15
  stopped with 70 DRT-0255 errors at the register files' pins. The cause was found in
  P15: the register files stood on the row grid alone, so no M4 track passed through
  their 24 nm pins (DRT-0419 on all 3,360). The floorplan now puts them on the 2.16 um
  grid of rows and tracks; run P18's placement has all 3,360 pins on tracks.
- Setup missed by 72.4 ps at global route (P15) on the lowest bit of the squash
  broadcast into tiles 0 to 2: one register in band 4 drove all eight tiles over
  about 340 um of wire. Each tile now has its own copy of the commit and squash
  registers (commit 860095c); run P18 placed with setup met, but the long wire now
  runs from the pins to the copies, and global route repair started at -114.5 ps on
  those paths. Repair does not buffer these 340 um wires well (segments of about
  110 um with 250 ps slews in P15).
- The register files are clocked 36 to 57 ps ahead of their bank registers in trial
  P16, but bank 0's only 12 to 22 ps, since its driver joins a tree net later than
  its target.
- With no routed top, the top's sign-off run, flat timing and skew across the
  hierarchy, the IR drop from the bumps, the scan shift and four-state simulations of
  the top's final netlist and BIST on it have not run.
- RTL freeze is not declared: the top's results may still call for an RTL change.
  Coverage (90% of lines and branches) runs in CI through signoff's coverage check at
  both levels.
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
