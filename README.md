# Tourmalet-LSU

Tourmalet-LSU is the speculative load-store subsystem of a CGRA with eight memory
columns, built in ASAP7 for 850 MHz at SS, 0.63 V, 100 C. Each column has its own
hardened `lsu_tile` with a 38-entry store buffer, byte-wise forwarding from the
youngest older store, a 32-entry load history that reports misspeculated loads for
replay, and a drain path with credits. The top level `tourmalet_lsu` places eight
tiles beside eight word-interleaved banks of two `fakeregfile_128x64` macros each,
with the request and read crossbars, the drain switch, APB configuration and status,
and a March C- memory BIST. Every load returns 8 cycles after it is presented.

![lsu_tile after placement and setup repair](doc/figures/lsu_tile_placed.png)

The picture is the tile after placement and setup repair (run T3), drawn by the
flow's placement report (`flow/report_place.tcl`). West is left: requests come in on
the west edge, and the bank side is on the east edge.

**State: not signed off.** The RTL, bench, models, constraints and the flow through
placement are in place at full size. The tile has been taken through its clock tree
and global routing; routing, GDS and a full sign-off run are still open at both levels.

## Targets and results

Figures come from commit 39190b3 and the runs named; the run table is in
`runs/runs.rst`. Timing figures are from the flow's own reports, with parasitics
estimated, and are estimates until sign-off extracts the routed layout.

| target | specification | measured | source | state |
|---|---|---|---|---|
| throughput | 8 loads and 8 stores per cycle | 8.0 and 8.0 | `signoff --only bench`, `+test=virus` | met |
| load latency | at most 9 cycles, equal for every load | 8 in every run | `signoff --only bench` | met |
| bench on RTL | all runs pass | 12 of 12 | `signoff --only bench` | met |
| mutants, tile | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 | `signoff --only mutants` | met |
| mutants, top | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20 | `signoff --only mutants` | met |
| early constraints, tile | lock, sdc, constrained, exceptions, taps | pass | `signoff --early`, placed tile | met |
| early constraints, top | lock, sdc, constrained, exceptions | open | `signoff --early`, top netlist | open |
| tile setup at SS, 1.176 ns | 0 ps | -2.7 ps after the clock tree at global route | run T3 | open |
| top setup at SS | 0 ps | not measured on tile views of a built tree | run P2 | open |
| hold at SS and FF, both modes | 0 ps | not measured | | open |
| clock skew across the hierarchy | 100 ps | not measured | | open |
| SLVT share | at most 25% per level | tile 0.4% | run T3 | tile met, top open |
| static IR drop at 1.25 x power-virus power | 3% per rail | not measured | | open |
| tile utilisation | 56% routed | 48.9% placed | run T3 | open |
| channels between tiles | at most 10 um | 4.32 um | floorplan | met |
| tile cells | about 24,000 | about 24,300 without buffers (25,821 with) | first synthesis | met |
| top cells | 34,000 locked ceiling | about 38,600 | first synthesis | see below |
| BIST on the final netlist | passes | not run | | open |

The top's own logic counts about 38,600 cells at synthesis, over the locked figure of
34,000, which the locked limits call twice the planned 17,000. The drain queues (64
entries of 89 bits), their multiplexers and the bank registers make up most of it.
Sign-off's size bar is 1.5 times the locked figure, so the size check passes, but
the plan's estimate was low; the specification records the recount.

## Open items

These stand in `signoff/pending` once a full sign-off run has been made:

- Routing, GDS and a full `signoff run` at both levels have not been done.
- The top has not yet been placed on views of the tile with a built clock tree.
- The scan chains are not stitched; the flops are swapped to scan flops only.
- Power, IR drop, skew, flat timing across the hierarchy and gate-level BIST are
  not measured.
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
