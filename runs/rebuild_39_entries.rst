Rebuild with 39 store-buffer entries: T10, T11, P29 and P30
===========================================================

The store buffer grew from 38 to 39 entries (record Store buffer at the live-load
bound), and the bumps of both rails moved onto one 50 um array. Both need a new layout
of both levels. Runs T10, T11, P29 and P30 belong to this rebuild. Times are UTC on
2026-12-26 and 27; every run is at 8 threads, with detailed routing at 14.

Tile T10
--------

T10 is ``make place`` and ``make tile-views`` in the working build at commit f8a14c3,
16:50 to 19:08. The floorplan generator sized the tile from the new synthesis:

.. list-table::
   :header-rows: 1

   * - figure
     - T9 (38 entries)
     - T10 (39 entries)
   * - cells at synthesis
     - 25,821
     - 25,921
   * - scan flops
     - 6,209
     - 6,320
   * - outline
     - 116.424 x 78.570 um
     - 116.640 x 78.570 um (9,164.4 um2, goal at most 9,550)
   * - detailed routing
     - 59 min at 8 threads
     - 1 h 48 min at 14 threads, beside the top's placement and four single-thread
       clock-tree trials
   * - cell area after routing
     - 4,895 um2
     - 4,904 um2

The detailed routing time at 14 threads is no clean measure: the machine carried up to
13 other threads through most of it.

Its sign-off run (``make tile-signoff`` inside ``make signoff``, 19:09 to 19:46) failed
one check::

    FAIL  slack        29 of 30 items passed, 252 s
            fail setup/func/SS: -0.025626 ns (at least 0), ctl_sq_iter[1] to u_store_buffer.g_entry[19].u_entry.u_gate.u_cell/ENA; 25 of 12713 endpoints miss, by 0.2012 ns in all
    SIGNOFF FAIL lsu_tile (not signed off): 27 passed; failed: slack

Every missing endpoint is a store-buffer entry's clock-gate enable, reached from the
squash tag through the entries' tag comparison (14 cells, already SLVT). The gate
(``ICGx1``, RVT) sits at 207 to 234 ps in the tree, about 195 ps ahead of its
registers, and its enable setup at SS is 74 ps. T9 had the same worst path at +0.4 ps.
The flow's repairs leave clock gates alone (``ICG*`` is on the dont-use list), and the
threshold ECO offers no twin for them.

Read on T10's final database with sign-off's SS and FF parasitics, with each gate swapped
in place (``openroad``, all 39 entry gates at once):

.. list-table::
   :header-rows: 1

   * - entry gates
     - worst enable setup at SS
     - setup at SS, whole tile
     - hold at FF, whole tile
   * - RVT (T10)
     - -25.6 ps, 25 endpoints under 0
     - -25.6 ps
     - +4.57 ps
   * - all LVT
     - +6.5 ps
     - +6.5 ps
     - +1.76 ps
   * - all SLVT
     - +25.7 ps
     - +23.0 ps
     - -0.01 ps

A faster gate also clocks its registers earlier, which costs hold on the paths that they
launch, so a blanket swap trades one miss for another. The fix is a stage of the tile's
ECO (``flow/gate_eco.tcl``, ahead of the slew ECO on the routed database): each clock gate
whose enable has less than 15 ps of setup goes to its LVT twin, and to its SLVT twin where
the LVT one leaves it short, unless the swap leaves a hold path from the gate's own
registers under 4 ps and worse than before, in which case it goes back one flavour. The
twins share the footprint and pins, so the routing stays as it is. Sign-off's frozen check
lists the entries' gates as exceptions to the clock tree it compares.

Tile T11
--------

T11 is T10's routed database through the changed ECO stage (commit 05e6031, 19:45 to
19:54). From the stage's log, on the final report's extraction::

    gate_eco: 73 clock gates, margin 15.0 ps, hold margin 4.0 ps
    gate_eco: u_store_buffer.g_entry\[19\].u_entry.u_gate.u_cell ICGx1_ASAP7_75t_R -> ICGx1_ASAP7_75t_SL, enable setup -25.2 -> 8.9 ps, hold from its registers 11.6 -> 6.9 ps
    gate_eco: u_store_buffer.g_entry\[0\].u_entry.u_gate.u_cell kept as ICGx1_ASAP7_75t_L, its SL twin leaves hold from its registers at 2.7 ps
    gate_eco: 32 clock gates swapped
    worst slack max 12.48
    worst slack min 2.91

Of the 39 entry gates, 21 went to LVT and 11 to SLVT. The tile's insertion delay in its
slow view fell from 264.6 to 258.6 ps, since the swapped gates clock their registers
earlier.

Its sign-off run (``make tile-signoff``, 20:12 to 20:38, 4 threads) with the locked
limits compared::

    PASS  frozen       17 of 17 items passed, 132 s
    PASS  slack        30 of 30 items passed, 167 s
    figures: ... synth_cells=25921 die_area_um2=9164.4 cell_area_um2=4904.2 power_mw=10.96 setup_slack_ns=0.012482 hold_slack_ns=0.002823 ...
    SIGNOFF PASS lsu_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

A first run of T11 (19:55) failed the frozen check on the 32 swapped gates, which it
counts as clock-tree changes; it was stopped, the gates were listed as exceptions in
``signoff/lsu_tile.toml``, and the run above followed. The tile's own checks after it pass:
scan shift on 4 chains of 1,580 flops (197 s), the four-state reset check on the final
netlist, and the floorplan check (utilisation 56.1%, 11 of 11).

.. list-table:: T9 against T11, sign-off figures
   :header-rows: 1

   * - figure
     - T9 (38 entries)
     - T11 (39 entries)
   * - setup at SS (ps)
     - +0.4
     - +12.5
   * - hold at FF (ps)
     - +5.5
     - +2.8
   * - power under the power virus (mW)
     - 10.83
     - 10.96
   * - worst IR drop, VDD (mV)
     - 2.50
     - 2.47, at ``clkbuf_3_1__f_clk_regs`` (42.3, 31.1) um
   * - worst IR drop, VSS (mV)
     - 2.00
     - 2.88, at the same buffer
   * - die area (um2)
     - 9,147
     - 9,164

Hold at FF fell to +2.8 ps, under the 4 to 6 ps by which flat timing has read a tile's
hold worse than the tile alone. The top's flat timing on T11 has not run yet.

Top P29
-------

P29 is the top on the 39-entry tile, with three changes to the top's flow:

- The trunk's non-default rule keeps the default width with double spacing (commit
  482892f). P28's double widths are not among the widths that M4 to M7 allow.
- The bumps of both rails stand on one 50 um array, the rails alternating, and the M7
  straps over the register-file column get a quarter of the die's pitch (commit a9e19e3).
- Each tile row's registers west of the tiles get a clock tree of their own, fed beside
  their tap (commit 3f5debc).

P29 is ``make signoff``'s top job (``make handoff``), started at 19:09 beside T10's
sign-off run. Its floorplan and placement ran again on the routed tile's abstract, whose
implant obstructions differ from the placed tile's (0.337 to 77.693 um against 1.057 to
77.513 um), so the early start of the top on the placed tile saved nothing. Its tree step
(19:29 to 20:40) read T10's views; its global route (from 20:40) and later steps read
T11's, whose slow view gives an insertion delay 6 ps shorter. The top's die stays at
182.898 x 672.570 um (123,012 um2, goal at most 128,000), with channels of 5.67 um.

.. list-table:: P29 to its global route
   :header-rows: 1

   * - figure
     - P28
     - P29
   * - setup after placement's repair (flow, ps)
     - not read here
     - -5.8
   * - long-wire repeaters from the tree step
     - 3 (one inside row 3's tree)
     - 1 (on a west feed)
   * - setup after the tree's repair (flow, ps)
     - not read here
     - -45.5, 125 endpoints (91 of them bank write-data registers, 3 clock-gate enables)
   * - hold buffers in the tree's repair
     - not read here
     - 2,873 (4,488 endpoints under the margin first)
   * - global-route overflow
     - 0
     - 0, after 13 extra iterations for one net over tile 5 (between two repeaters of
       a west feed)
   * - setup after the global route's repair (flow, ps)
     - +0.7
     - -11.3, 2 endpoints (a drain head's clock-gate enable), then -22.8 after the
       balance's delay buffers
   * - hold buffers in the global route's repair
     - 450
     - 348
   * - clock balance on the global route
     - 10 delay buffers for 9 groups
     - 112 delay buffers for 54 groups (row 4's west group 125.7 ps early)
   * - tile clock pins at SS on the global route's parasitics (ps)
     - 260.6 to 265.1 (4.5 apart)
     - 257.3 to 289.8 (32.5 apart): tiles 0 to 3 at 286.4 to 289.8, tiles 4 to 7 at
       257.3 to 278.2

The tile clock pins no longer agree, which breaks the clock target of 10 ps between
them. Every tap drives the same kind of loads (the tile's pin, the row's band buffer, a
BUFx12f west feed, and at taps 0 and 7 the register files' delay buffers), so the loads
do not explain a 25 ps step between the south and north halves. The trunk's cells do:
in P29's tree-step database (``4_cts.odb``) the tree's setup repair had swapped the
trunk's entry, root and northern repeater, three of its northern buffers (``clk_trunk_0_1``,
``clk_trunk_1_2``, ``clk_trunk_2_5``) and row 5's band buffers to SLVT, and left every
southern one LVT. On the global route the northern repeater's output came 7.4 ps before
the southern one's, the northern first level 15.9 ps before, and the northern taps 10 to
30 ps before the southern ones. The top's post-tree script now keeps every repair off the
trunk and the row buffers (``set_dont_touch`` before the tree's repair); no run has used
it.

Detailed routing started at 21:26 (14 threads, 27 GB at 40 minutes). Its first iteration
ended with 23,814 markers. The run ended with the machine's session during its detailed
routing; P30 replaces it.

The bump array and the straps
-----------------------------

With 28 bumps a rail in place of 52 and 56, each rail's bumps stand 71 um apart on the
diagonals and 100 um apart along a column. OpenROAD's static analysis on copies of P29's
placed database (the platform's layer resistances, M8 and M9 at the extraction rules'
8.4e-3 and 8.9e-3 ohm a square, one source point a feed point, each tile at 11.0 mW and
each register file at its Liberty power plus 1.5 mW, the top's cells at a switching
activity of 0.7, about 238 mW in all) gave the top's worst drop at 1x power:

.. list-table::
   :header-rows: 1

   * - bumps and straps
     - VDD (mV)
     - VSS (mV)
   * - old array (52 VDD, 56 VSS), P28's straps
     - 5.88
     - 5.26
   * - one 50 um array, P28's straps
     - 10.96
     - 10.57
   * - one 50 um array, M7 at a quarter pitch over the register-file column
     - 8.27
     - 7.98

On the old array this analysis read within 1% of P28's sign-off (5.84 and 5.20 mV). The
worst spots with the new array are register files halfway between their rail's bumps.
Dividing one layer's resistance by ten at a time took VDD's worst from 11.15 to 5.23 mV
(M9), 5.94 (M8), 8.20 (M7) and 9.02 (M5 and M6), so the feed from the bumps dominates,
and M8 and M9 are already at their widest. The added M7 straps take about 90 of the 250
M7 tracks east of 165 um; the placed database's global route showed no overflow with
them. These are estimates on a placed database; sign-off's ``ir`` check and
``scripts/ir_hierarchy.py`` on the routed top give the figures that count.

The west clock trees
--------------------

Each tile row's top registers stand mostly in the top-logic column and a few (9 to 27 a
row) west of the tiles or in the channels. With both on one net, the tree builder's sink
region spanned the tile (120 x 59 um for row 3), and since it gives each branch at least
40% of the sink clusters (``-clustering_unbalance_ratio``, default 0.6), the western
branch took clusters of the column and clocked them across the tile and back. That wire
is the one that the long-wire repair buffered in P28 (``wire24975`` in row 3) and again on
P29's placement (``wire24809`` in row 4). Read at the tree step on P29's placement
(placement parasitics, a copy of the placed tile's views with P28's insertion delay, the
balance after the tree included; late arrivals at SS):

.. list-table::
   :header-rows: 1

   * - figure
     - one net a row
     - the same without ``-repair_clock_nets``
     - west registers on their own tree
   * - top registers, earliest to latest
     - 498.6 to 670.7 ps
     - 498.6 to 697 ps
     - 432.6 to 624.6 ps
   * - worst register clock-pin slew
     - 74.5 ps, 17 pins over 60
     - 74.5 ps
     - 62.2 ps, 4 pins over 60
   * - worst input slew of a row's tree buffer
     - 254.5 ps
     - 353.1 ps
     - 81.5 ps
   * - long-wire repeaters inside a row's tree
     - 1
     - 0
     - 0 (2 on the feeds of whole west groups)

Each row's latest group is now a clock gate's own subtree (the drain queues' entry
gates, 600 to 625 ps), which the tree builder does not balance against the row's
register tree. The west groups come out early (row 4's at 430 to 454 ps) and are left to
the balance, which delays early groups only.

Top P30
-------

P30 is the top from its tree onward on T11's views, with the trunk and row buffers kept
out of the tree's repairs (commit 865c452). It is ``make top-signoff`` in the working
build at commit 2684ab4, started at 22:50. Synthesis, floorplan and placement were not run
again: their input stamps matched P29's, the routed tiles' abstracts of T10 and T11 being
the same. Times are UTC, 26 to 27 December.

.. list-table:: P29 and P30 from the tree to the global route
   :header-rows: 1

   * - figure
     - P29
     - P30
   * - tile views read by the tree step
     - T10's
     - T11's
   * - tree step
     - 19:29 to 20:40
     - 22:50 to 23:55 (repair 47 min)
   * - setup before the tree's repair (flow, ps)
     - not read here
     - -155.6, a drain head's clock-gate enable
   * - setup after the tree's repair (flow, ps)
     - -45.5, 125 endpoints
     - -5.8, 4 endpoints (bank write-data registers)
   * - hold buffers in the tree's repair
     - 2,873
     - 3,017 (4,616 endpoints under the 15 ps margin first, most of them scan inputs)
   * - global-route overflow
     - 0, after 13 extra iterations
     - 0, after 13 extra iterations
   * - setup after the global route's repair (flow, ps)
     - -11.3
     - +0.4
   * - hold buffers in the global route's repair
     - 348
     - 377
   * - clock balance on the global route
     - 112 delay buffers for 54 groups
     - 129 delay buffers for 106 groups (the west groups of rows 3 and 4, 132 and 137 ps
       early, 7 each)
   * - tiles' registers (means of each tile, SS)
     - 528.8 to 561.4 ps
     - 569.8 to 576.9 ps
   * - tile clock pins at SS on the global route's parasitics (ps)
     - 257.3 to 289.8 (32.5 apart)
     - 298.3 to 305.3 (7.0 apart)
   * - setup and hold after the balance (global route's parasitics, ps)
     - -22.8 and not read
     - -2.2 and -14.6 (two scan inputs of drain queue 3, left to the routed repair)

The tile clock pins now agree within the 10 ps target on the global route, and the
tree's repair left 5.8 ps of setup where P29's left 45.5. The setup and hold figures
after the balance come from a single-thread ``openroad`` session on a copy of P30's
``5_1_grt.odb`` (the global route's parasitics, the project's SDC).

Detailed routing ran from 00:49 to 02:17 (1 h 25 min in the router, 14 threads, peak
31.6 GB), with a single-thread timing session and, from 01:29, a CI run at the lowest
priority beside it, so its time is again no clean measure. Its passes ended with 23,536,
4,149, 2,979 and 126 markers, and with none after the seventh.

The routed timing ECO (``flow/tourmalet_lsu/route_eco.tcl``, inside the router's session)
extracted the routed top and read the tiles' registers at 538.3 to 540.6 ps (means by
tile, SS), within 2.3 ps of each other. Its clock balance then added 154 delay buffers for
120 groups, 11 to 46 ps early (a port-register driver 46.4 ps, the far registers' driver
39.2 ps, the register files of banks 0, 6 and 7 11 to 25 ps), and routed their 256 nets
again: the router's first pass over them took 21 minutes and left 1,444 markers, and the
pass ended clean at 03:12 after five more.

On the extraction of the balanced design, before its repairs, the session read setup at
-91.6 ps and hold at -3.1 ps, with 57 pins over the 320 ps slew limit (the worst 379.7 ps
at ``_39085_/Y``). The slew repair added 16 buffers and resized 2 cells; the setup repair
then went from -91.6 ps (148 endpoints, the worst ``u_read_xbar.tile_data[82]``) to +0.2
ps with 91 cells resized (60 of them to a faster flavour), none added; the hold repair from -3.1 to +5.0 ps with 12 buffers.
Their 233 nets went to the router again at 03:20, whose first pass took 21 minutes and
left 3,674 markers; later passes left 285, 196, 7 and none. The ECO's session took 1 h
50 min in all (6,571 s), and the routed top was written at about 04:07 with no marker
and no antenna violation. The flow's final report followed, then the threshold ECO
(``flow/vt_eco.tcl``, 12 rounds, 574 cells to SLVT) and the GDS, and the routed database
was written at 04:20. The machine's session ended during the setup ECO stage.

P30's last stages and sign-off
------------------------------

``make top-signoff THREADS=8`` was started again at 05:26 on 27 December in a new checkout
of commit d53686e. Every stamp up to the route matched, so it began at the
setup ECO stage (``flow/tourmalet_lsu/setup_eco.tcl``): in 12 rounds it swapped 106 cells
to SLVT, took setup from +3.96 to +12.64 ps and left hold at +5.02 ps, and undid no swap.
The views, the hand-off copy and the GDS count followed, and the bump feed points were
written again from the final database: the same 56 bumps and 189 points per rail.

The first sign-off run (05:45 to 06:43) failed two checks::

    FAIL  grid         6 of 7 items passed, 306 s
            fail pins: 146 supply pins are on no net of their kind (global_connect ties cells that were added late): clk_trunk_entry/VDD, clk_trunk_entry/VSS, clk_trunk_repeater_0/VDD, clk_trunk_repeater_0/VSS, clk_trunk_1_0/VDD and 141 more
    ERROR ir           0 of 1 items passed, 701 s
            error run: the current of clk_trunk_entry, clk_trunk_repeater_0, clk_trunk_1_0 and 70 more cannot be counted, since their supply pins are on no supply net
    SIGNOFF FAIL tourmalet_lsu (not signed off): 28 passed; failed: grid, ir; not applicable: antenna, rebuilt, faults, record

The 73 cells are the clock trunk and row buffers. The clock step inserts them after the
power grid's ``global_connect`` and, since commit 865c452, marks them dont_touch; the
``global_connect`` in the flow's final report passes over dont_touch cells. A
single-thread ``openroad`` session on the final database counted 146 supply pins on no
net, all on dont_touch cells, and none after the mark was lifted and ``global_connect``
run. The cells stand on the rows' rails, so the layout itself was complete. Commit
2929f44 makes the setup ECO stage tie them (lifting the mark and setting it again) and
stop if any supply pin is left on no net. Only that stage ran again (06:43 to 07:03):
the same 106 swaps and slacks, and 73 cells tied with no supply pin left.

The second sign-off run (07:03 to 08:04, 8 threads) passed::

    SIGNOFF PASS tourmalet_lsu: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: P30's sign-off run and the project's checks
   :header-rows: 1

   * - figure
     - P30 (tiles of T11)
   * - setup at SS
     - +12.6 ps, a drain head's bank register to the clock-gate enable ``_66171_/ENA``
   * - hold at FF
     - +5.0 ps, into a drain queue's scan input
   * - port skew, ``clk``, SS, TT and FF (limit 58.8 ps)
     - 27.7, 15.8 and 11.8 ps, 0 of 158 port registers over
   * - clock slew (limit 60 ps)
     - 57.5 ps
   * - power, power-virus run, TT
     - 234.4 mW (each tile at T11's 10.96 mW, register files estimated)
   * - IR drop from the bumps, measured power (limit 1.9%)
     - VDD 1.18% (8.23 mV), VSS 1.15% (8.04 mV), both at register files
   * - frozen against the routed database
     - 106 cells resized, none added, moved or removed, no net rerouted
   * - gate simulation
     - 24 of 24, BIST on the final netlist included
   * - DRC, LVS, router markers
     - pass, pass (metal traced to pins), 0
   * - die area, placed cells
     - 123,012 um2, 50,361
   * - flat timing (``scripts/flat_timing.tcl``)
     - setup +12.5 ps, hold +5.0 ps, clock spread 89.8 ps at SS and 80.9 ps at FF
       (130.9 and 115.7 ps without the register files' planned lead)
   * - IR drop of the whole block at 1.25 times power (``scripts/ir_hierarchy.py``)
     - VDD 1.911% (13.37 mV), VSS 1.951% (13.66 mV), limit 3%
   * - SLVT share (``scripts/slvt_share.py``)
     - tile 3.45%, top 4.02%, limit 25%
   * - floorplan check on sign-off's final database
     - 18 of 18, channels 5.67 um
   * - scan shift (``scripts/scan_shift.py``)
     - 40 chains, 59,411 flops, lengths 78 to 1,580, 1,900 shift cycles, pass
   * - four-state reset
     - both RTLs and the top's final netlist pass
   * - shipped SDC (``scripts/check_shipped_sdc.tcl``)
     - both levels equal to sign-off's slacks to the printed 0.001 ps, and the check
       fails on the probe's file
   * - probes (``scripts/probe_checks.py``)
     - every probed check fails on its bad input made from this build's results

The setup at sign-off and flat agree within 0.1 ps, and the hold at sign-off and flat
are both +5.0 ps, so T11's +2.8 ps port-budget hold is not what limits the block. The
whole-block IR figure adds the top's worst drop anywhere (the register-file column) to
the tile's worst; at the tiles' own pins it is 1.61% on VDD and 1.37% on VSS.

The balance on the routed design costs two router passes over the whole top after the
first detailed routing (about 45 minutes each here), which is most of the distance to
the 5-hour aim for ``make signoff``.

What was not run
----------------

- ``make signoff`` from a clean checkout on the 39-entry design (release 1.0).
- A clean measure of detailed routing at 14 threads: T10's, P29's and P30's ran beside
  other work.
- The same flavour swap for the top's clock gates was tried on copies of P29's tree-step
  database (placement parasitics). Three drain-head gates went to SLVT, which brought
  their enables from -29.5, -19.6 and -15.0 ps to -5.9, +1.1 and +30.9 ps, but the same
  head registers then capture 15 to 20 ps earlier on the arbitration loop (their worst
  setup went from -18.9 to -40.9 ps), and the top's worst (-45.9 ps, a bank's write-data
  register) stayed. It is not in the flow. In that session ``swapMaster`` dropped the
  estimated parasitics of the gate's nets until the next estimate, so slacks read right
  after a swap were optimistic by up to 90 ps. The tile's ECO reads SPEF parasitics, which
  stay, so it is not affected.
