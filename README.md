# Tourmalet-LSU

Tourmalet-LSU is the speculative load-store subsystem of a CGRA with eight memory columns, built
in ASAP7 for 850 MHz at SS, 0.63 V, 100 C. Each column has its own hardened `lsu_tile` with a
38-entry store buffer, byte-wise forwarding from the youngest older store, a 32-entry load history
that reports misspeculated loads for replay, and a drain path with credits. The top level
`tourmalet_lsu` places eight tiles beside eight word-interleaved banks of two `fakeregfile_128x64`
macros each, with the request and read crossbars, the drain switch, APB and a March C- BIST.

<img src="doc/figures/tourmalet_lsu_routed.png" alt="tourmalet_lsu after detailed routing" width="150">

Run P25's final routing picture (P26 changed only cell flavours on it), west to the left: eight
tiles behind the column-port buffers, the top logic, and the 16 register files on the east edge.
The routed tile of run T7 is in `doc/figures/lsu_tile_routed.png`.

## State

Closed: both levels give `SIGNOFF PASS` as the pair tile T7 and top P26, every project
script passes on them, and one `make signoff` from a clean clone rebuilt T7 and P26 byte
for byte and passed (run R2). The table gives their figures; see `runs/runs.rst` for the
commits of their flows. How the design got here is in `runs/history.rst`.

Open, the rebuild for margin (`runs/closure.rst`):

- Tile T9 (flow of 9981abc) gives `SIGNOFF PASS` alone, 28 checks with the locked limits
  compared: setup +0.4 ps at SS, hold +5.5 ps at FF, 10.83 mW, IR 2.50 mV VDD, 2.00 mV VSS.
- Top P28 on T9 (flow of 040d4ba) gives `SIGNOFF FAIL`: 28 checks pass, routing and drc
  fail on the trunk's routing rule, whose double width (0.048 um on M4/M5, 0.064 um on
  M6/M7) is not an allowed width of those layers; the router left 9 Rect Only markers
  where such an M5 wire ends on a via. Commit 482892f keeps the default width with the
  double spacing; no run has used it yet.
- On P28 the clock targets are met at SS and nearly at FF: tile clock pins 4.6 ps apart at
  SS and 2.5 ps at FF (P26: 30.6 and 24.2), register files 43.7 to 53.9 ps ahead of their
  bank registers at SS and 36.9 to 56.1 ps at FF (two under 40). The top-logic column's
  hot spot fell from 9.21 to 5.12 mV VDD and 7.28 to 3.80 mV VSS; the whole block at 1.25
  times power reads VDD 1.489% and VSS 1.286% (P26: 2.077% and 1.713%). Hold at FF fell to
  +0.015 ps (P26: +5.0 ps). The clock spread across the hierarchy grew to 122.6 ps at SS
  and 107.5 ps at FF (limit 100, P26: 97.3 and 91.3), both ends now the top's own
  registers, so `scripts/flat_timing.tcl` fails on P28: band 3's latest leaves sit behind
  a long-wire repeater that the tree builder put into the clock net, and the balance's buffers
  gained band 2's leaves 3.5 ps where it planned 26 (`runs/closure.rst`).
- Views: `flow/write_views.tcl` (195f8c5) now times the tiles at the tree's arrival in the
  top's Liberty; P26's top views, as written, are about 540 ps off on every arc through a
  tile at SS and carry a minimum clock tree path above the maximum (see
  `doc/integration.rst`).

## Targets and results

| target | specification | measured | run (commit of its flow or check) | state |
|---|---|---|---|---|
| throughput | 8 loads and 8 stores per cycle | 8.0 and 8.0 | bench `+test=virus`, T7 (9c2d10b) and P26 (a5af331) | met |
| load latency | at most 9 cycles, equal for every load | 8 in every run | bench, T7 and P26 | met |
| bench on RTL | all runs pass | 16 of 16 at the top, 15 of 15 at the tile | T7 and P26 sign-off | met |
| tile sign-off | `SIGNOFF PASS` | PASS, 27 checks | T7, second sign-off run (dd36981) | met |
| tile setup and hold, SS and FF, both modes | 0 ps | setup +3.4 ps, hold +0.9 ps | T7 (9c2d10b) | met |
| top sign-off | `SIGNOFF PASS` | PASS, 31 checks (the ECO frozen against the routed database) | P26, second sign-off run (113bf28) | met |
| top setup at SS | 0 ps | +30.2 ps (drain queue 1 head stamp into a clock-gate enable; worst port path +35.8 ps) | P26 (a5af331) | met |
| top hold, both modes | 0 ps | +5.0 ps at FF, +11.1 ps at TT, +20.9 ps at SS | P26 (a5af331) | met |
| top clock slew and port skew | 60 ps; 58.8 ps | clock slew 41.5 ps; port skew 42.6 ps at SS, 48.1 ps at TT, 50.2 ps at FF, 0 of 158 over | P26 (a5af331) | met |
| top slew and capacitance | 320 ps; Liberty | pass at every corner | P26 (a5af331) | met |
| gate simulation | every run on both netlists, four starts | tile 24 of 24; top 24 of 24 | T7 and P26 sign-off | met |
| BIST on the final netlist | BIST passes on the final netlist | `+test=bist` and `+test=bist_fault` pass on P26's final netlist from four starts each | P26 sign-off (a5af331), again with the changed bench (113bf28) | met |
| coverage | 90% of lines and branches | tile 100% and 98.5%; top 100% and 99.4% | T7 (9c2d10b) and P22 (3ac53e5) sign-off | met |
| mutants | 26 of 30, 14 of 20 control | tile 29 of 30, 17 of 20 control; top 30 of 30, 18 of 20 control | CI on b0318dd (tile), run M1 (top, bench of e97f9de) | met |
| DRC and LVS | no error beyond a stock block's | tile and top pass (metal traced to pins) | T7 and P26 sign-off | met |
| static IR drop inside a level | 1.9% at measured power (top), 0.5% (tile) | tile 0.35% VDD, 0.33% VSS; top VDD 1.32%, VSS 1.04% | T7 and P26 sign-off | met |
| static IR drop at 1.25 x power, whole block | 3% per rail | VDD 2.08%, VSS 1.71% | `scripts/ir_hierarchy.py` on P26 | met |
| power, power-virus run | | tile 10.69 mW, top 231.2 mW with its tiles | T7 and P26 sign-off | measured |
| tile utilisation | 56% | 55.9% routed | floorplan check on T7 | met |
| top floorplan check | every item | 18 of 18 on sign-off's final database | `scripts/check_floorplan.py` on P26 | met |
| scan chains | every register but the reset synchronisers on a chain | tile 4 chains of 1,552 and 1,553; top 40 chains | floorplan check on T7 and P26 | met |
| scan shift simulation | every chain of each final netlist | tile passes (4 chains); top passes (40 chains, 58,523 flops with the tiles') | `scripts/scan_shift.py` on T7 and P26 | met |
| four-state reset simulation | no control output unknown after reset | RTL of both levels and both final netlists pass, through 200 idle and 200 random-input cycles after reset | `scripts/reset_four_state.py` (scripts of b0318dd, run K1) on T7 and P26 | met |
| SLVT share | at most 25% per level | tile 2.83%, top 2.68% | `scripts/slvt_share.py` on T7 and P26 | met |
| channels between tiles | at most 10 um | 5.67 um | floorplan of P26 | met |
| clock skew across the hierarchy | 100 ps | tile alone (T7): 41.7 ps; top with its tiles (P26, as P25): 97.3 ps at SS, 91.3 ps at FF, register files counted at their arrival plus the planned 50 ps lead (121.4 and 109.1 ps without it; P24: 138.3 and 113.5 ps) | `scripts/flat_timing.tcl` | met, 2.7 ps margin |
| flat timing across the hierarchy | 0 ps | tile alone (T7): setup +3.4 ps, hold +0.9 ps; top with its tiles (P26): setup +16.9 ps at SS (inside tile 1), hold +3.1 ps at FF (P25: setup -11.9 ps) | `scripts/flat_timing.tcl` | met |
| tile cells | about 24,000 | 25,821 at synthesis (about 24,300 without buffers) | synthesis of T7 | met |
| top cells | 78,000 locked (twice the recount at first synthesis) | 39,095 at synthesis | P22 sign-off (3ac53e5) | met |
| die area | tile at most 9,150 um2, top at most 123,000 um2 | tile 9,147.4 um2, top 122,866 um2 | T7 and P26 sign-off | met |

Per-rail IR maps: before the hot-spot work (tile T6, top P19) in `doc/figures/ir/`, of the
signed-off runs (tile T7, top P26) in `doc/figures/ir/final/`, and before and after the
targeted hot-spot work on one colour scale (tile T7 and T9 at 2.6 mV, top P26 and P28 at
9.5 mV) in `doc/figures/ir/scaled/`.

## Open items

- The rebuild is not signed off at the top (above). The next rebuild of the top runs with
  the trunk rule of default width; it is also the first run of detailed routing at 14
  threads.
- T9's setup margin (+0.4 ps) is smaller than T7's (+3.4 ps), and P28's hold at FF
  (+0.015 ps) smaller than P26's (+5.0 ps); their causes are in `runs/closure.rst` or not
  yet read there.
- Run time: the rebuild's top route step took 3 h 18 min (two router passes after the
  first, for the clock balance and the repair), so `make signoff` of this flow is
  estimated at about 7 hours at 8 threads, not the 5 hours aimed for; no release run of
  it was made.
- The global route's estimate of the top's own clock nets is 24 ps slow (median) against
  extraction; the balance of those leaves stays after detailed routing.
- The timing views carry no on-chip-variation derate (see `doc/integration.rst`). The
  reset check's random inputs ignore the interface's rules, and the flat-timing probe runs
  the tile alone. Two top and four tile mutants survive, answered by reading the RTL
  (`runs/mutants.rst`). Details: `runs/history.rst`, section Open items at sign-off.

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
| `make tile-route`, `make top-route` | clock tree, routing, the threshold ECO and GDS (the top then a setup ECO stage and its GDS again) |
| `make views`, `make` | LEF and slow, fast and typical Liberty of both levels; `make` copies every hand-off view to `build/handoff/` and counts the tiles and register files in the top's GDS |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, the project's own checks and their probes, then the stand-alone SDC of each level, mode and corner, checked against sign-off's slacks |
| `make reset-check`, `make probes` | the four-state reset check on both RTLs and on a bad input (part of `make ci`); each own check on a bad input made from the build's results, which must fail (`runs/check_probes.rst`) |

`build/` holds every result and is never committed. A stage reruns when its inputs' content changes.
Documents: `doc/specification.rst`, `doc/interface.rst` (ports, registers, every collision),
`doc/integration.rst` (chip integration), `doc/design_review.rst`, `doc/ordering_models.rst`, `runs/`.
