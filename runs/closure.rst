Closure with margin: routed clock balance, hot spots and flow defects
======================================================================

This record covers the work after runs T7 and P26 towards one rebuild of both levels
with more margin: the clock across the hierarchy, the power-virus hot spots, the
threshold-voltage ECO's order of reading, and the run time of ``make signoff``. Runs
T8, T9, P27 and P28 belong to it. Times are UTC on 2026-12-26.

Where the routed trunk drifts
-----------------------------

Read on P24's global route (``5_1_grt.odb``, parasitics estimated from the global
route) and on P25's detailed route before its clock balance
(``5_2_route_pre_eco.odb`` with ``5_2_route_clock_input.spef``), both at SS in one
OpenSTA session each, with the constraints of the ``func`` mode. Arrival of the clock
at each tile's clock pin, ps:

.. list-table::
   :header-rows: 1

   * - tile
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - P24 global route
     - 289.4
     - 293.3
     - 294.1
     - 293.7
     - 294.1
     - 294.0
     - 293.3
     - 300.5
   * - P25 detailed route
     - 310.7
     - 315.2
     - 338.0
     - 336.5
     - 325.8
     - 328.3
     - 309.7
     - 307.4

The trunk's levels ran on M5 in every branch, each level at the same length (the
root and the first level 168 um, the second 84 um; wire length per layer read from
the routed nets), with no non-default rule. Yet the extracted delay of a level grew
by 12 to 17 ps in the branches through the die's middle and by 5 ps or less at its
ends: from ``clk_trunk_0_0`` the arrival at ``clk_trunk_1_1`` (towards tiles 2 and
3) rose from 209 to 245 ps and at ``clk_trunk_1_0`` (tiles 0 and 1) from 209 to
233 ps. The middle of the top-logic column holds the crossbars, whose wires fill the
M5 tracks beside the trunk; the global route's estimate has no coupling and saw every
branch alike. The taps' own nets (trunk to tile pin and band buffer) ran about 46 um
on M2 in the channels between tiles, where the band buffers stood, and changed by
less than 1 ps from global to detailed route.

Fixes, in ``flow/top_clock.tcl`` and ``flow/top_clock_post.tcl``:

- The trunk's 18 nets get a rule of their own, twice the width on M4 to M7 and twice
  the spacing on M2 to M7, which halves their resistance and keeps other wires off
  the neighbouring tracks.
- The clock balance (``flow/tourmalet_lsu/clock_eco.tcl``) runs on the global
  route's parasitics (``flow/tourmalet_lsu/grt_clock.tcl``), so that detailed
  routing routes the balanced tree once. After detailed routing it runs again and
  adds buffers only where routing left a group more than 12 ps early.
- Each band buffer that stands more than 10 um from its tap gets a buffer beside the
  trunk, so that every tap drives its tile's pin and one nearby buffer input.
- A register file's driver is fed only from a net that is early enough with its wire
  to the driver counted, and the balance brings a register file more than 60 ps
  ahead of its bank registers to the planned 50 ps.

Where the hot spots come from
-----------------------------

Read with copies of sign-off's own IR scripts (the same per-instance powers, feed
points and layer resistances) on the signed-off databases of T7 and P26, which they
reproduce exactly (9.21 and 7.28 mV at the top, 2.42 and 2.31 mV in the tile), with
one layer's or via level's resistance divided by ten at a time:

- Top, worst VDD point in the top-logic column: the feed from the bumps carries most
  of the drop (M9 divided by ten: 9.21 to 6.34 mV; M7: 7.32; M8: 7.67), the M5
  straps and M2-M5 stacks less (8.01, 8.21). Clock cells give 11% of the spot's
  power; five leaf buffers of band 4 stand within 10 um.
- Top, worst VSS point: mostly local (M1 or M2: 7.28 to 6.13 mV; M2-M5 stack: 6.38;
  M5: 6.55), with the feed from the bumps next (M9: 5.91). A register-file clock
  driver and four leaf buffers stand within 4 um.
- Tile: almost all in the rails between the 5.4 um pitch M5 straps (M2: 2.42 to
  1.42 mV; M1: 1.51; M2-M5 stack: 1.86); M6 gives nothing. Clock cells give 15% of
  the power in the pin-edge bands and a third in the compare array's box.

Proposals measured the same way on copies of the signed-off databases, the grid
rebuilt with the proposal (worst drop, VDD / VSS, mV):

.. list-table::
   :header-rows: 1

   * - level
     - change
     - region
     - die or tile worst
   * - top
     - none
     - column 9.21 / 7.28
     - 9.21 / 7.28
   * - top
     - M5 and M6 straps at half pitch over the top-logic column
     - column 7.20 / 4.89
     - 8.53 / 6.10 (now at the register files)
   * - top
     - the same, and M8 and M9 straps 2.0 um wide in place of 1.6 um
     - column 5.11 / 4.23
     - 5.93 / 5.25
   * - tile
     - none
     - east band 2.42 / 2.31
     - 2.42 / 2.31
   * - tile
     - M5 straps at half pitch in the two pin-edge bands (16.2 um deep)
     - east band 1.14 / 1.27
     - 1.89 / 1.85
   * - tile
     - M5 straps at half pitch over the compare array
     - compare array 1.08 / 1.01
     - 2.42 / 2.31

Track cost, from the straps' width and spacing against the tracks that the routed
wires of T7 and P26 fill in the region: the column's added M5 straps take 60 of its
958 M5 tracks (about 470 in use at mid-height), the added M6 straps 11 of every 84 M6
tracks (3% in use), the tile's pin-edge straps 22 of 337 M5 tracks per band (15 and
23 in use). Peak congestion per routing cell and DRC against signal wires were not
read in these experiments; the rebuild's global route and sign-off read them.

Adopted: the column straps (``flow/tourmalet_lsu/pdn_hotspots.tcl``), the wider M8
and M9 straps (``flow/tourmalet_lsu/pdn.tcl``) and the tile's pin-edge straps
(``flow/lsu_tile/pdn_hotspots.tcl``); each finds its region by query from the placed
tiles, register files and pins. The compare array gets no straps: they leave the
tile's worst unchanged, a third of its power there is clock, and its M5 and M6 tracks
stay with its fan-in. Clock cells east of the tiles at the top, and every clock cell
in the tile, keep 15 sites free on either side after the tree (``flow/post_cts.tcl``).

Trial runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - T8
     - tile from T7's placement with the clock-cell padding and the threshold ECO
       reading parasitics first
     - tree: 798 clock cells padded, 290 hold buffers (T7: 729); stopped during
       detailed routing once the grid changes were ready (T9 took them all)
   * - P27, first
     - top from P24's placement with the trunk rule and padding, T7's views
     - stopped in the tree step: ``DPL-0036`` on a padded leaf buffer in the strip
       west of the tiles; padding is now kept to the top-logic column
   * - P27, second
     - the same, balance in the global route's timing repair
     - stopped: ``EST-0104 inconsistent parasitics state`` in the first repair
       after buffers made in the database
   * - P27, third
     - the balance through the resizer's ``insert_buffer``
     - stopped: the resizer crashed in the legaliser (signal 8 in
       ``dpl::Opendp::pointOffMacro``)
   * - P27, fourth
     - the balance after the global route's repairs (``POST_GLOBAL_ROUTE_TCL``)
     - global route without overflow; 29 delay buffers for 27 groups; tile clock
       pins 263.3 to 277.1 ps at SS on the global route's parasitics (tile 7 last,
       tile 0 first); bank 7's register files 49 and 26 ps after their bank
       registers, the others 41 to 68 ps ahead. These led to the band feed buffers
       and the register-file rules above

Run T9: the tile rebuilt
------------------------

Run T9 rebuilt the tile from its floorplan with every tile change above (flow of
commit 9981abc; synthesis unchanged), at 8 threads, 00:33 to 02:09, detailed routing
59 min. The threshold ECO, now reading parasitics first, swapped 86 cells in one
round and read setup +0.58 ps and hold +5.48 ps on the final report's extraction.

Its first sign-off run (``signoff run signoff/lsu_tile.toml``, 4 threads, started
02:13) failed one check::

    FAIL  electrical   11 of 13 items passed, 215 s
            fail slew/func/SS: 4 pins over; worst u_store_buffer.g_entry[13].u_entry.data[4]$_DFF_P_/SI 0.3422 ns (at most 0.32), _32771_/A2 0.3376 ns (at most 0.32)

Cause: a store-buffer data flop (``SDFHx1``, the only scan flop size that keeps its
place) drives two gates beside it and the scan input of a flop in another entry; the
flow's repairs before routing left that net within their margin. Fix: the slew ECO
stage (``flow/slew_eco.tcl``, a stage of its own after the routed tile) swaps the
driver of every net with a pin over 272 ps at SS on the final extraction to its SLVT
twin. It swapped 7 scan flops; on the final extraction the worst pin fell from about
330 to 296.6 ps, and 14 pins stay over 272 ps, all driven by SLVT cells already. The
tile's slow, fast and typical views and its LEF came out identical byte for byte, so
the top built on them (P28) is unaffected; only the tile's GDS changed.

The second sign-off run (02:33 to 02:49, 4 threads, beside P28's build), with the
locked limits compared::

    PASS  frozen       16 of 16 items passed, 75 s
    PASS  electrical   13 of 13 items passed, 134 s
    figures: ... cell_area_um2=4895.2 wire_length_um=2.6281e+05 power_mw=10.826 period_ns=1.176 setup_slack_ns=0.000401 hold_slack_ns=0.00552 ...
    SIGNOFF PASS lsu_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

and the tile's own checks after it (``make tile-signoff``): scan shift on 4 chains of
1,552 and 1,553 flops, the four-state reset check on the final netlist, and the
floorplan check (utilisation 56.1%, band 45 to 60%) all pass.

.. list-table:: T7 against T9, sign-off figures
   :header-rows: 1

   * - figure
     - T7
     - T9
   * - setup at SS (ps)
     - +3.4
     - +0.4
   * - hold at FF (ps)
     - +0.9
     - +5.5
   * - power under the power virus (mW)
     - 10.69
     - 10.83
   * - worst IR drop, VDD (mV)
     - 2.42, east pin-edge band
     - 2.50, at a tree buffer (``clkbuf_3_4__f_clk_regs``) at (62.9, 28.9) um
   * - worst IR drop, VSS (mV)
     - 2.31, east pin-edge band
     - 2.00, at a tree buffer (``clkbuf_3_2__f_clk_regs``) at (19.1, 59.9) um
   * - cell area (um2)
     - 4,884
     - 4,895

What this shows: the pin-edge straps cleared the edge bands, and the tile's worst
drop now sits at the tree's upper buffers (BUFx24) in the middle of the tile, where
the padding after the tree does not reach and no strap was added; VDD's worst is 0.08
mV higher than T7's, VSS's 0.31 mV lower, both within the tile's share of 0.5%. The
setup margin is smaller than T7's: the worst paths run from the squash inputs
(``ctl_sq_iter``) to the store-buffer entries' clock-gate enables, whose gates the
padding moved, and the threshold ECO has no SLVT
twin to offer for clock gates. Hold has more margin. Neither is what the closure
aimed at; both are listed as open.

IR maps on one colour scale
---------------------------

``scripts/ir_maps.py`` gained ``--scale-mv``: the top of the colour scale, the same for
maps to be compared, which fails if a map's worst drop is over it. The tile's maps of
T7 (signed off before any targeted hot-spot work) and T9 (after) are drawn at 2.6 mV in
``doc/figures/ir/scaled/`` (``lsu_tile_VDD_T7.png``, ``lsu_tile_VDD_T9.png`` and the VSS
pair), from the ``ir`` folders of their sign-off runs::

    python3 scripts/ir_maps.py SIGNOFF_FOLDER --label "run T7 (before)" --scale-mv 2.6

The first power-virus runs (tile T6, top P19) are kept only as their maps in
``doc/figures/ir/``, each on its own scale; their solver output was not kept, so they
cannot be drawn again on the common scale. The top's pair (P26 and P28) follows P28's
sign-off run.

.. list-table:: Worst drop per region and rail, mV, read from the sign-off runs' ir/RAIL.voltage.csv (bands 16.2 um deep from the core's west and east edges)
   :header-rows: 1

   * - tile region
     - VDD before (T7)
     - VDD after (T9)
     - VSS before (T7)
     - VSS after (T9)
   * - west pin-edge band
     - 2.02
     - 1.16
     - 1.90
     - 1.16
   * - east pin-edge band
     - 2.42
     - 1.16
     - 2.31
     - 1.26
   * - between the bands (compare array, tree)
     - 1.98
     - 2.50
     - 1.85
     - 2.00

The bands fell as the experiment on T7 predicted (1.14 and 1.27 mV at the east band).
Between them the drop rose, to a point at an upper tree buffer (BUFx24,
``clkbuf_3_4__f_clk_regs``): the rebuild's tree placed its upper buffers differently,
and the padding after the tree keeps only its row clear. That middle point is T9's worst.

Run P28: the top rebuilt on T9
------------------------------

Run P28 is ``make signoff`` in the working build at commit 040d4ba's flow (and the
commits after it, which change no top stage): the top from its floorplan on T9's
views, started 02:13, with T9's sign-off run beside it. Its first tile sign-off job
failed (the slew pins above), so that invocation builds the top to its views and then
stops; the top's sign-off follows it.

.. list-table:: P28 to its global route, against P24 (the global route that P25 and P26 were routed from)
   :header-rows: 1

   * - figure
     - P24
     - P28
   * - tile clock pins at SS on the global route's parasitics (ps)
     - 289.4 to 300.5 (11.1 apart)
     - 260.6 to 265.1 (4.5 apart; tiles 0 to 6 within 0.4 ps, tile 7 last)
   * - register files ahead of their bank registers after the tree (ps)
     - bank 7's 13 and 32 ps after them (P27's tree, same rules as P24)
     - 30 to 58 ahead
   * - register files ahead of their bank registers on the global route (ps)
     - not read here
     - 39 to 65 ahead before the balance; the three over 60 ps got one buffer each
   * - clock balance on the global route
     - not run (after detailed routing only)
     - 10 delay buffers for 9 groups
   * - global-route overflow
     - 0
     - 0 (M5 31.2% used, M6 3.7%, with the column's added straps)
   * - worst setup after the global route's repair (ps)
     - not read here
     - +0.7 (at a clock-gate enable)
   * - hold buffers in the global route's repair
     - not read here
     - 450
   * - run time of the post-tree script (balance, joins, hold repair)
     - 2262 s
     - 2069 s

Detailed routing started at 03:13 and ended its first pass after 1 h 21 min 36 s
(peak 29.6 GB), with 3 router markers left on M5 for the passes after it. The clock
balance then read the extracted design (``5_2_route.tmp.log``)::

    clock_eco: tiles' registers from 542.0 to 546.6 ps (means), target 542.0 ps
    clock_eco: 164 delay buffers for 151 groups of clock pins
    route_eco: 164 cells new or resized, 203 nets to route again

What this shows:

- The trunk held through detailed routing: the tiles' registers are 4.6 ps apart in
  their means after routing, as on the global route (P25: tile clock pins 31 ps apart).
- The balance on the global route did not hold for the top's own leaves: 151 groups of
  top registers came out 12.1 to 40.3 ps early (median 19.4 ps) against the tiles on the
  extracted design, where the global route's estimate had left all but 9 within 12 ps.
  The global route's estimate of the top's leaf nets is slower than their extraction;
  why was not read. So the router's extra pass for the balance remains, and the run
  time that moving the balance was to save is not saved.
- The register files came out 42 to 75 ps ahead of their bank registers after routing,
  the same cause; the balance brings those over 60 ps to 50.

Why the global route's estimate is slower than extraction on the top's clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read on copies of P28's databases with the scripts in ``runs/analysis/`` (analysis
only, not part of the flow): the global route's database ``5_1_grt.odb``, routed again
in the analysis session with the flow's arguments and estimated with the platform's
layer RC (the register file below reads 506.3 ps there against 506.7 ps in the flow's
own session), and the routed database as it stood before the post-route balance, with
its extraction (``5_2_route_pre_eco.odb``, ``5_2_route_clock_input.spef``).

Stage by stage to ``g_bank[0]``'s second register file (late arrival at SS, ps):

.. list-table::
   :header-rows: 1

   * - pin
     - estimate
     - extraction
   * - ``clk_trunk_2_1/Y`` (trunk, last level)
     - 256.6
     - 254.6
   * - ``clk_band_1/Y`` (band buffer, after the feed net)
     - 338.5
     - 331.7
   * - ``clkbuf_regs_3_/Y`` (band's register buffer)
     - 374.5
     - 363.5
   * - ``clk_macro_14_delay_0_0/A``, over ``clk_band_1_net_regs``
     - 391.2
     - 372.3
   * - ``clk_macro_14/Y`` (register-file driver)
     - 488.4
     - 468.4
   * - register file ``wclk``
     - 506.3
     - 480.1

``clk_band_1_net_regs`` runs the same route in both (82.7 um of M4 and 14.3 um of M5
on the global route, 81.7 and 11.9 um routed) but carries 17.7 fF of wire in the
estimate and 8.4 fF extracted. Over all of the top's clock nets:

.. list-table:: Wire capacitance and length of the top's clock nets, estimate against extraction
   :header-rows: 1

   * - nets
     - count
     - capacitance, estimate (fF)
     - capacitance, extracted (fF)
     - length, global route (um)
     - length, routed (um)
   * - trunk (2W/2S rule)
     - 18
     - 231.4
     - 154.0
     - 1361
     - 1315
   * - band feeds
     - 8
     - 100.1
     - 79.0
     - 552
     - 534
   * - band nets
     - 8
     - 100.4
     - 59.2
     - 559
     - 541
   * - band nets to their registers
     - 7
     - 48.2
     - 22.3
     - 264
     - 251
   * - register-file drivers
     - 45
     - 31.9
     - 18.9
     - 172
     - 139
   * - tree, upper levels
     - 681
     - 4695.8
     - 4006.6
     - 31104
     - 24744
   * - tree, leaves
     - 178
     - 819.5
     - 700.8
     - 5650
     - 3841

Two things make the estimate slow. The long band nets on M4 and M5 extract at 0.09 to
0.11 fF/um against the platform's 0.17 to 0.19 fF/um, a value fitted on designs with
dense signal routing; these nets run along the channels with few neighbours. The short
nets of the tree are 26 to 47% longer on the global route than routed, since the
estimate counts wire to the centres of the routing cells. The trunk's nets also extract
lower, but a tile's clock pin (20 fF) is most of their load, which is why the tile pins
agree within 3 ps while every level below the taps gains.

Over all 8,801 clock pins (``cmp.py``) the estimate less the extraction is:

.. list-table::
   :header-rows: 1

   * - estimate
     - top registers (ps)
     - tile clock pins (ps)
     - register files (ps)
   * - platform layer RC (as in the flow)
     - -4.7 to +57.7, median +23.7
     - -3.0 to +1.1
     - +7.9 to +30.1, median +22.0
   * - layer capacitance fitted to this extraction (M2 0.134, M3 0.122, M4 0.130,
       M5 0.123 fF/um; ``fit.py``), resistance as the platform's
     - -55.6 to +1.7, median -24.9
     - -28.1 to -24.9
     - -36.1 to -5.4, median -23.8

A per-layer correction therefore does not fix it: it moves the top's registers a
median 48.6 ps earlier, past the extraction, and the tile pins 25 ps earlier, which the
platform's values had within 3 ps. The
error is per net (neighbours, the trunk's rule, the length to cell centres), and the
global route cannot see it. So the flow keeps the balance of the trunk and taps on the
global route, where it holds, and leaves the top's own leaves to the balance on the
extracted design after detailed routing, at the cost of its router pass.

The rest of P28 (the reroute of the balance and repair, the final report, the
threshold and setup ECOs, the GDS, views and the top's sign-off) stopped with the
session (the router's log ends at 04:36, in the pass for the balance). It was resumed in the next session, at 04:59,
from its global route (``5_1_grt.odb``) with the same commands as ``flow/flow.mk``'s
routed-database recipe after the tree and global route.

P28 resumed: routing, ECOs and views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resumed route step (``/var/cache`` log of the session; ORFS ``5_2_route.log``) ran
from 04:59 to 08:18, 3 h 18 min 22 s at 8 threads with a peak of 32.7 GB. Its first pass
ended with the same 3 markers and the post-route balance planned the same 164 buffers
for the same 151 groups as in the first attempt, so the step repeats. Its three parts:

.. list-table::
   :header-rows: 1

   * - part
     - time (about)
     - what it did
   * - first pass
     - 1 h 25 min
     - every net; 3 markers left on M5 (Rect Only on the trunk's entry net), which
       the later passes did not clear: the step ended with 9 (below)
   * - pass for the clock balance
     - 1 h 0 min
     - 164 delay buffers, 203 nets routed again; its first iteration met 1,538
       markers against the existing wires
   * - pass for the repair
     - 52 min
     - before it, on the extraction with the ECO's margins: setup -38.0 ps, hold
       -8.1 ps, 2 pins over the slew limit by 0.05 ps; the repair added 3 slew buffers,
       resized 80 cells and cloned one (setup +0.1 ps) and added 19 hold buffers (hold
       +5.1 ps with its margin); 97 cells, 296 nets routed again

The final report took 5 min 8 s. The threshold ECO swapped 569 cells to SLVT in five
rounds (setup +25.2 ps, hold +2.1 ps in its session), and the setup ECO stage 55 more
(setup +30.4 ps, hold +2.1 ps, no swap undone for hold).

The two passes after the first cost 1 h 52 min, more than the whole router pass they
were meant to save (R2's route step, with one balance pass, took 2 h 24 min). Each
iteration of an incremental pass here took 15 to 20 minutes whatever the number of nets
changed. Moving the balance ahead of routing saved nothing for the reason above; what
would save time is one pass for the balance and the repair together, which needs the
repair to see the new clock nets' parasitics before they are routed. Not tried.

Clock targets after routing, read with ``runs/analysis/clock_targets.tcl`` on the
routed database and its final extraction (the setup ECO stage after it swaps data
cells only), late arrivals with the 5% derate as sign-off reads them:

.. list-table::
   :header-rows: 1

   * - figure (target)
     - P26
     - P28
   * - tile clock pins at SS (within 10 ps)
     - 307.6 to 338.2 ps, 30.6 apart
     - 261.1 to 265.8 ps, 4.6 apart
   * - tile clock pins at FF (within 10 ps)
     - 212.4 to 236.6 ps, 24.2 apart
     - 177.6 to 180.1 ps, 2.5 apart
   * - register files ahead of their bank registers' mean, SS (40 to 60 ps)
     - -6.8 to 64.8 ps
     - 43.7 to 53.9 ps
   * - register files ahead of their bank registers' mean, FF (40 to 60 ps)
     - 5.8 to 73.4 ps
     - 36.9 to 56.1 ps: ``g_bank[1]``'s first at 36.9 and ``g_bank[5]``'s first at
       38.7 ps are under 40

P26's figures were read with the same script on P26's final database with T7's views.
The balance aims every register file at 50 ps ahead at SS, where all sixteen land
within 6.3 ps of it. At FF two fall short of 40 ps; the balance reads SS only, and why
those two lose more of their lead at FF than the others was not read.

The top's views now time the tiles at the tree's arrival (see
``flow/write_views.tcl``): the SS view's clock pin reads ``min_clock_tree_path``
434.6 ps and ``max_clock_tree_path`` 582.7 ps (rise), and its obstructions cover the
outline.

P28's sign-off: SIGNOFF FAIL on the trunk's widths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-signoff`` (08:25) wrote the views, counted the GDS's references (8 tiles,
16 register files; the probe with a tile removed failed as it must) and ran
``signoff run signoff/tourmalet_lsu.toml -j 8 --record`` beside the netlist checks:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1441 s
           fail rules/Rect_Only/M5: 3 in .../routing/violations.txt: clk_trunk_entry_net at
           178.614 328.260 um, clk_trunk_entry_net at 178.620 328.259 um, ...
   FAIL  drc          3 of 5 items passed, 2483 s
           fail rule/M4.W.3: 24 of 'M4 vertical width may not be an even integer multiple of
           its minimum width' at (131.84, 308.17) in tourmalet_lsu, ... and 21 more
           fail rule/M5.W.3: 4 of 'M5 horizontal width may not be an even integer multiple
           of its minimum width' at (130.91, 392.20) in tourmalet_lsu, ... and 1 more
   SIGNOFF FAIL tourmalet_lsu (not signed off): 28 passed; failed: routing, drc; not
   applicable: antenna, rebuilt, faults, record

Both failures are the trunk's rule. Its width of twice the default (0.048 um on M4 and
M5, 0.064 um on M6 and M7) is not among the widths that these layers allow (their
``LEF58_WIDTHTABLE``: 0.024, 0.12 um and up on M4 and M5; 0.032, 0.16 um and up on M6
and M7), and the deck's width rules flag it wherever it ran over the trunk (it ran on
259 of 1,292 windows). Where such an M5 wire ends on a via, VIA56's M5 cover (0.024 um
wide, 0.027 um past the cut's centre) stands 3 nm past the wire's end (0.024 um past),
so the merged shape is not a rectangle; the router ended with 9 such Rect Only markers on
``clk_trunk_entry_net`` (``5_route_drc.rpt``) and the sign-off routing check met 3.
The router's passes do not treat them as errors that stop the flow, and the flow's
records up to here called the first pass's 3 markers "left for the later passes".

The fix (commit 482892f, not yet run): the rule keeps the default width and doubles the
spacing only, which carried the coupling difference of P25. The trunk then has the
default width's resistance, so the balance on the global route has more to do; no run
has measured it.

Every other sign-off check passed, and the project's checks ran on P28 by hand after it
(``run_jobs.py`` with the result checks, the sign-off step having stopped
``make top-signoff``):

.. list-table::
   :header-rows: 1

   * - figure
     - P26 (signed off)
     - P28 (SIGNOFF FAIL)
   * - setup at SS (sign-off)
     - +30.2 ps
     - +30.4 ps
   * - hold (sign-off)
     - +5.0 ps at FF
     - +0.015 ps at FF (``cmt_valid_q[4]``, behind a control input), +12.1 ps at SS,
       +10.8 ps at TT
   * - power, power-virus run
     - 231.2 mW
     - 232.7 mW
   * - IR drop at 1.25 x power, whole block (``ir_hierarchy.py``)
     - VDD 2.077%, VSS 1.713%
     - VDD 1.489%, VSS 1.286%
   * - SLVT share (``slvt_share.py``, tile and top)
     - 2.83%, 2.68%
     - 4.02%, 2.79%
   * - floorplan check
     - 18 of 18
     - 18 of 18
   * - scan shift, four-state reset (netlist and RTL)
     - pass
     - pass (40 chains, 58,523 flops; 1,563 s)
   * - flat timing across the hierarchy (``flat_timing.tcl``)
     - setup +16.9 ps (SS), hold +3.1 ps (FF); pass
     - setup +17.9 ps (SS, ``sq_iter_q[0]``), hold +5.2 ps (FF); FAIL on the spread
   * - clock spread across the hierarchy, register files at arrival plus the planned
       50 ps lead (limit 100 ps, target 90 ps)
     - 97.3 ps at SS, 91.3 ps at FF
     - 122.6 ps at SS, 107.5 ps at FF: late arrivals at SS from 502.5 ps
       (``u_drain_switch.g_queue[0].u_queue.input_word_q[47]``) to 625.1 ps
       (``u_drain_switch.u_arbiter.above_pointer[0][25]``, on a leaf of band 3)

The spread grew although the tiles now agree: the trunk's double width made it faster,
so the tiles' registers sit at about 545 ps at SS (P26: up to 653 ps), and both ends of
the spread are now the top's own registers. The balance only delays groups that are
early against the earliest tile and never makes a group earlier, so a leaf group of the
drain arbiter 80 ps after the tiles stays where the tree put it; and a drain queue's
input-word group ended 40 ps before the tiles although the balance after routing aims
such groups at the tiles. Read by leaf driver on P28's routed
database and final extraction at SS (top registers only, late arrivals, mean per
driver): band 2's leaves sit at 507 to 538 ps (median 524) and band 6's at 519 to 534,
below the tiles' 542 ps although the balance after routing aimed groups more than 12 ps
early at 542; band 3's leaves reach 629 ps and band 4's 599 ps. None of the 164 balance
buffers was swapped by the threshold ECOs (all still BUFx4f LVT). The balance's own lines
in the route log show part of it for band 2: it found its leaves 26.0 to 37.9 ps early
and gave each one buffer that it estimated at 25.3 to 27.6 ps, so it planned to leave
them up to 12.6 ps early (it rounds the count down, so that no group ends late); after
the reroute, ``clkbuf_leaf_18_clk_band_2_net_regs``, planned at 37.9 ps early less
26.2 ps, sits 35 ps early. Walked stage by stage at SS, before the balance (the pre-ECO database and its
extraction) and after it (``6_final.odb`` and its extraction; ``clock_walk.tcl``
pointed at each), ``input_word_q[47]`` behind ``clkbuf_leaf_18_clk_band_2_net_regs``
moved from 503.0 to 506.5 ps only. The new buffer ``clk_eco_90`` gave 28.9 ps, about
its estimate, but the leaf driver's own delay fell from 42.5 to 28.2 ps (its input now
has the buffer's sharp slew in place of the slow slew of a 14-pin net), the wire to it
from 18.9 to 12.2 ps, and the level above (``clkbuf_1_1_0_clk_band_2_net_regs``) from
440.9 to 436.3 ps, with the leaf drivers' BUFx24 inputs replaced by BUFx4f inputs on its
net. The balance's plan, made from the arrivals before any edit and with a buffer's
delay alone, counts none of this.

Band 3's latest leaf is late for another reason: between
``clkbuf_2_3__f_clk_band_3_net_regs`` and ``clkbuf_leaf_3_clk_band_3_net_regs`` sits
``wire24975``, a BUFx16f SLVT repeater, and the net after it (``net24967``, 9
leaf-driver inputs) takes 74.6 ps of wire delay (490.9 to 565.5 ps); the leaf's
registers are clocked at 629 ps. The repeater is in the tree step's database
(``4_cts.odb``) and not in the placement's: the tree builder's long-wire repair
(``clock_tree_synthesis -repair_clock_nets``) put it there (``4_1_cts.log``: "Found 3
long wires", "Inserted 3 buffers in 3 nets"). Why that level's net is long enough for
it was not read. The trunk rule's fix slows the trunk
again, which moves the tiles' registers, and the balance's target with them.

The hold margin at FF fell from P26's +5.0 ps to +0.015 ps on a path from a control
input, which the route ECO's 10 ps input hold margin was to keep; where the margin was
lost (the threshold ECO read +2.1 ps at its corners) was not read.

Hot spots at the top, worst drop per region and rail from sign-off's
``ir/RAIL.voltage.csv`` (mV; regions from the floorplan: the west strip, over the tiles
up to their east edge at 126.144 um, the top-logic column up to the register files'
west edge at 172.152 um, and the register-file column):

.. list-table::
   :header-rows: 1

   * - region
     - VDD P26
     - VDD P28
     - VSS P26
     - VSS P28
   * - west strip
     - 2.29
     - 2.28
     - 2.60
     - 2.11
   * - over the tiles (the top's grid at the tiles' pins)
     - 5.77
     - 5.23
     - 3.14
     - 2.75
   * - top-logic column
     - 9.21
     - 5.12
     - 7.28
     - 3.80
   * - register-file column
     - 8.66
     - 5.84
     - 6.16
     - 5.20

The column's straps at half pitch and the wider M8/M9 brought the column from 9.21 to
5.12 mV on VDD and 7.28 to 3.80 mV on VSS; the die's worst is now a register file's pin
(``g_bank[4]``'s first, 5.84 mV VDD). The maps of both runs at one 9.5 mV scale are in
``doc/figures/ir/scaled/`` (``tourmalet_lsu_VDD_P26.png``, ``tourmalet_lsu_VDD_P28.png``
and the VSS pair), drawn with ``scripts/ir_maps.py --scale-mv 9.5`` from the two
sign-off folders. P28 is not signed off, so these are the rebuild's figures before the
trunk rule's fix, which changes no strap.

Run time of ``make signoff``
----------------------------

R2 (``make signoff`` from a clean clone at 8 threads, flow of T7 and P26) took 6 h 6 min.
The stage times of this rebuild, read from the ORFS logs of T9 and P28 (8 threads):

.. list-table::
   :header-rows: 1

   * - stage
     - R2 (T7, P26's flow)
     - T9 / P28
   * - tile, synthesis to placement
     - 7 min
     - 7 min
   * - tile clock tree and global route
     - 9 min 33 s
     - 7 min 52 s
   * - tile route step
     - 58 min 26 s
     - 1 h 18 min 47 s (M5 at half pitch in the pin-edge bands)
   * - top, synthesis to placement
     - 11 min
     - 9 min
   * - top clock tree step
     - 26 min 46 s
     - 36 min 4 s (34 min of it the post-tree script)
   * - top global route step
     - 13 min 5 s
     - 11 min 39 s
   * - top route step
     - 2 h 24 min 28 s (first pass, one pass for the balance and the repair together)
     - 3 h 18 min 22 s (first pass 1 h 25 min, then one pass for the balance and one
       for the repair)
   * - top sign-off run
     - 33 min
     - read below once P28's run ends
   * - project checks after it
     - one after another; the top's scan-shift simulation alone 23 min
     - four at a time

So this rebuild's flow is slower than R2's, not faster: from these stage times a release
run of it at 8 threads would take about 7 hours (an estimate; no release run of it was
made). The changes committed for the next release run, none of which
a run has measured yet:

- detailed routing at 14 threads at both levels (``ROUTE_THREADS``), since it runs alone
  on the 15-core machine (the top's route step peaked at 32.7 GB at 8 threads, of 47 GB);
- the tile's sign-off and its checks beside the top's build, and the top's netlist
  checks (scan shift, four-state reset) beside the top's sign-off run;
- the checks that read the top's results four at a time, with the shipped SDC's check
  among them.

What would bring it under 5 hours is one router pass after the first instead of two at
the top (above), which has not been built. The 5-hour target of the run time stays open.
