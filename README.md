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

The picture is the routed tile (run T3), drawn by the flow's final report and scaled
with ImageMagick. West is left: requests come in on the west edge, and the bank side
is on the east edge. The placed top is in `doc/figures/tourmalet_lsu_placed.png`
(run P5), with the eight tiles stacked on the west, the top-logic column in the
middle and the sixteen macros on the east edge.

**State: not signed off.** The tile is routed and has had a whole sign-off run with
every check but one passing; its scan chains are not stitched yet, which fails
`structure`. The top is placed with setup repair at -5.1 ps. Its clock tree,
routing, GDS and sign-off run are open.

## Targets and results

Figures come from the runs named, at the commits the run table gives
(`runs/runs.rst`). Sign-off figures are from `signoff run signoff/lsu_tile.toml` on the
routed tile (record `runs/tile_signoff.rst`). Top figures are from the flow's
placement report, with parasitics estimated, and are estimates.

| target | specification | measured | source | state |
|---|---|---|---|---|
| throughput | 8 loads and 8 stores per cycle | 8.0 and 8.0 | bench, `+test=virus` | met |
| load latency | at most 9 cycles, equal for every load | 8 in every run | bench | met |
| bench on RTL | all runs pass | 12 of 12 | bench | met |
| gate simulation, tile | every run on both netlists, four starts | 24 of 24 items | tile sign-off | met |
| coverage, tile | 90% of lines and branches | pass | tile sign-off | met |
| mutants, tile | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 | tile sign-off | met |
| mutants, top | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20 | `--only mutants` | met |
| tile setup and hold, SS and FF, both modes | 0 ps | setup +1.6 ps, hold +1.1 ps | tile sign-off | met |
| top setup at SS after placement | within 59 ps (5%) | -5.1 ps, TNS -0.016 ns | run P5 | met at placement |
| top timing after routing, flat timing | 0 ps | not measured | | open |
| tile clocks (latency, slew, port skew) | sign-off's bars | pass | tile sign-off | met |
| clock skew across the hierarchy | 100 ps | not measured | | open |
| SLVT share | at most 25% per level | tile 0.4%, top 0.4% | placement reports | met so far |
| static IR drop inside the tile | 0.5% at measured power | pass | tile sign-off | met |
| static IR drop, whole block at 1.25 x power | 3% per rail | not measured | | open |
| tile DRC and LVS | no error beyond a stock block's | pass | tile sign-off | met |
| tile utilisation | 56% | 53.9% routed | tile sign-off | open |
| channels between tiles | at most 10 um | 4.32 um | floorplan | met |
| tile cells | about 24,000 | about 24,300 without buffers (25,821 with) | first synthesis | met |
| top cells | 34,000 locked | about 38,600 | first synthesis | see below |
| scan chains | every register but the synchronisers on a chain | flops swapped, chains not stitched | | open |
| BIST on the final netlist | passes | tile gate simulation only; top not routed | | open |

The top's own logic counts about 38,600 cells at synthesis, over the locked figure of
34,000, which the locked limits call twice the planned 17,000. The drain queues (64
entries of 89 bits), their multiplexers and the bank registers make up most of it.
Sign-off's size bar is 1.5 times the locked figure, so the size check passes, but
the plan's estimate was low; the specification records the recount.

## Open items

Each stands in `signoff/pending` with its figure:

- The scan chains are not stitched, so the tile's `structure` check fails on its
  scan ports, and the scan shift simulation does not exist yet.
- The top has no clock tree, routing, GDS or sign-off run yet, and its views of the
  tile come from the tile's clock-tree database, not the routed one.
- Clock skew and flat timing across the hierarchy, the whole block's IR drop at 1.25
  times power-virus power, and the four-state reset simulation are not measured.
- The routed tile sits at 53.9% utilisation against 56%.
- Three top mutants and four tile mutants survive. Each changes behaviour that the
  interface leaves free (read data of an APB write, `ctl_mis_iter` while
  `ctl_mis_valid` is low, a reset with `test_mode` high) or that no legal stimulus
  reaches. One tile survivor (the stamp counter) passes under sign-off's build but
  fails under a hand-applied copy; the difference is not explained yet.

## Using the repository

You need these tools on the path: `signoff` (the project's sign-off command; only
`SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator and Python 3.11. `make
model` also needs `rumur` and a C compiler.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench and mutants at both levels, places the tile, synthesises the top,
runs `signoff run --early` on both, and holds the placed tile to the floorplan and
scan targets. Other targets:

| target | what it does |
|---|---|
| `make bench` | the bench on the RTL through `signoff` |
| `make model` | the two Murphi ordering models (outside CI) |
| `make tile-place`, `make top-place` | synthesis, floorplan and placement with setup repair |
| `make tile-views` | the tile's LEF and slow, fast and typical Liberty views |
| `python3 model/lsu_model.py --selftest` | the reference model's self-test |

`build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, power and
  the sizes and margins derived
- `doc/interface.rst`: ports, registers and the outcome of every collision
- `doc/design_review.rst`: the review of the plan and its fixes
- `doc/ordering_models.rst`: the Murphi models and what they found
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and a record of each run that decided something
