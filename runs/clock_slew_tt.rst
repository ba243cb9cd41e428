Clock-pin slew at TT on a clean build: P31
==========================================

``make signoff`` from a clean checkout of commit e4c5f58, run on two machines outside this
record's sessions, failed sign-off's ``clocks`` check at the top in both modes::

    tourmalet_lsu:clocks:slew/func/TT: 80.087 ps (at most 60), u_drain_switch.g_queue[5].u_queue.head_stamp[4]$_DFFE_PP_/CLK; 5 of 8859 pins over
    tourmalet_lsu:clocks:slew/shift/TT: 80.087 ps (at most 60), u_drain_switch.g_queue[5].u_queue.head_stamp[4]$_DFFE_PP_/CLK; 5 of 8859 pins over

P30, the top that sign-off passed with 57.5 ps at that limit, was not a clean build. Its
synthesis, floorplan and placement were P29's, and P29 placed the top on tile T10's views.
The top's placement stamp followed the tile's abstract, which T10 and T11 share, and not the
tile's Liberty views, which the placement's timing reads, so P30 kept that placement. A
clean build places the top on T11's views, and its sign-off differs from P30's; the two
placements were not compared, since P30's build folder is gone. That stamp now follows the tile's slow
and fast Liberty views too.

Times are UTC on 28 December 2026. Runs are at 8 threads, detailed routing at 14.

The clean build here
--------------------

The build folder was empty. ``make tile-views`` (02:13 to 04:00, 1 h 47 min) gave the tile
of T11 by the figures that its log shows: its clock-gate ECO swapped 32 gates and ended at
+12.48 ps setup and +2.91 ps hold, as T11's did. ``make top-place`` (04:01 to 04:15) synthesised, floorplanned and placed
the top on its views. Neither stage reads a file that this record's changes touch.

On the placed top, the clock gate of drain queue 5's head registers (``_66170_``, an
``ICGx1`` until the tree step makes it an ``ICGx5``) stands at (137.7, 397.7) um, between
its enable logic (its last cells at y = 438 to 442 um) and its nine registers (y = 328 to
375 um). The tree step's far-register rule gives the four registers 69 um away
(``head_stamp[0]`` to ``[3]``) a buffer of their own, and leaves the gate driving the other
five, 25 to 44 um away, with that buffer's input.

The tree step of e4c5f58 on this placement was run in a scratch work folder without its
timing repair (which changes no clock net), and its tree read in OpenROAD sessions of their
own at SS and TT: the platform's libraries of the corner, the tile's view of the corner and
the project's SDC, with the placement's parasitics or those of a fresh global route.
Every figure is the worst slew at a register clock pin:

.. list-table::
   :header-rows: 1

   * - tree
     - placement, SS
     - placement, TT
     - global route, TT
   * - e4c5f58: ``head_stamp[4]`` of queue 5 (``ICGx5``, 44 um)
     - 83.9 ps
     - 67.0 ps
     - 72.1 ps
   * - e4c5f58: the other four registers on that gate
     - 74.5 to 79.5 ps
     - 54.8 to 61.4 ps
     - 56.0 to 64.6 ps
   * - e4c5f58: register-file clock pins (``BUFx6f`` drivers)
     - 88.9 to 89.2 ps
     - 61.5 to 61.9 ps
     - 64.9 to 70.7 ps
   * - queue 5's gate made the strongest (``ICGx8DC``, SLVT), nothing else changed
     - 57.2 ps
     - 52.8 ps
     - 53.8 ps
   * - the tree step of this record (below)
     - 44.9 ps
     - 34.9 ps
     - 45.5 ps, at a register file; every flip-flop under 40 ps

Sign-off's worst pin is the worst register here too, and it counted five pins over the
limit, as many as this gate drives. Sign-off's 80.1 ps on the routed top is 1.11 times the 72.1 ps read on
the global route. A stronger gate alone leaves about 54 ps on the global route, which that
ratio puts near 60 ps after routing: the wire from the gate dominates. Sign-off's run did
not list the register-file clock pins among the pins over its limit; why they read lower
there than on the global route was not looked into.

The fix
-------

- ``flow/top_clock_post.tcl``: after a small clock gate is joined to the tree, each of its
  registers whose clock pin is over the tree's slew target (45 ps at SS on the placement's
  parasitics) goes behind a ``BUFx12f`` among them (grouped within 40 um), and the gate is
  joined again, so that its registers' mean arrival is set with the buffer in place.
- ``flow/tourmalet_lsu/clock_slew.tcl``: a repair that strengthens the driver of every
  register clock pin over a target at SS, a size a round and then SLVT, leaves dont_touch
  cells alone and prints every pin that it could not bring under the target. It runs at the
  end of the tree step (45 ps, placement parasitics), after the global route's clock balance
  (50 ps, global-route parasitics) and in the routed ECO before its repairs (55 ps, the
  extracted design). The flow times only SS and FF, and a clock pin's slew at SS is at
  least its slew at TT.
- ``flow/flow.mk``: the top's placement stamp follows the tile's slow and fast Liberty
  views.

In the scratch tree step with these changes, two gates split their registers (queue 5's,
one buffer for its five registers, and queue 1's, one buffer), and the repair took the 16
register-file drivers from ``BUFx6f`` up to ``BUFx16f`` or ``BUFx24``. The registers of
queue 5's gate are clocked 17 ps later than before (612 against 595 ps, late at SS, the
gate itself at 507 ps in both), so the paths that they launch lose that much setup before
the tree's repair.

The global route's part was run in a scratch session on that tree (the project's SDC, a
fresh global route, then ``flow/tourmalet_lsu/grt_clock.tcl`` as the flow sources it): the
balance added 138 delay buffers for 106 groups, the repair then found 12 register-file pins
over 50 ps at SS (worst 53.6 ps) and took their drivers a step up, leaving the worst at
48.9 ps.

P31
---

P31 is ``make top-route THREADS=8`` in the working build at commit faaae1e's content,
from the tree step at 04:54 on the placement above. From its log:

.. list-table::
   :header-rows: 1

   * - figure
     - P30 (for comparison)
     - P31
   * - tree step
     - 22:50 to 23:55
     - 04:54 to 05:49 (repair 28 min)
   * - global route with its repairs and balance
     - 23:55 to 00:49
     - 05:49 to 06:20
   * - small gates split by the tree's slew target
     - none (no such rule)
     - 2: queue 5's (its five registers behind one buffer) and queue 1's
   * - register clock pins over 45 ps at SS before the tree's repair (placement
       parasitics)
     - not read
     - 16 (the register files' drivers, worst 89.2 ps), none after 16 drivers were
       strengthened (worst 44.9 ps)
   * - setup before and after the tree's repair (flow, ps)
     - -155.6 and -5.8
     - -137.2 (``_66170_/ENA``, queue 5's gate) and +0.02
   * - hold buffers in the tree's repair
     - 3,017
     - 3,109
   * - setup after the global route's repair (flow, ps)
     - +0.4
     - +0.06 (455 endpoints under 0 before it)
   * - hold buffers in the global route's repair
     - 377
     - 255
   * - clock balance on the global route
     - 129 delay buffers for 106 groups
     - 134 delay buffers for 101 groups; tiles' registers 573.1 to 582.3 ps (means)
   * - register clock pins over 50 ps at SS after the balance (global route)
     - not read
     - 17, worst 57.5 ps; after 16 register-file drivers were strengthened, 2 are left:
       a register file's ``rclk`` (50.6 ps, its driver already the strongest) and tile
       7's clock pin (54.7 ps, behind the dont_touch trunk)

P31's global-route database (``5_1_grt.odb``), read as the scratch trees above on a fresh
global route, gives its worst register clock pin at TT as 45.9 ps, a register file's
``rclk``; no flip-flop's clock pin is over 40 ps at TT. At SS the worst is tile 7's clock
pin at 55.1 ps.

Detailed routing ran from 06:20 to about 07:34 (14 threads, beside a CI run for most of
it, peak 32.4 GB). Its passes ended with 22,729, 4,110, 3,108, 128, 8 and 0 markers
at the end; the routed wire is 834,642 um. That run ended with its session during the
routed ECO.

Detailed routing and the rest of the route recipe were then run again from P31's saved
global-route database (``5_1_grt.odb``), with the flow's settings (14 threads for the
router, 8 for the rest): ``do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc``, then
``do-finish``, the threshold ECO and ``do-gds``, from 08:33 to 11:49. The router's passes
gave the same marker counts as above. From its log:

.. list-table::
   :header-rows: 1

   * - figure
     - P31
   * - detailed routing
     - 0 markers after six passes, 834,675 um of wire at the end of the stage
   * - routed ECO, clock balance
     - 109 cells new or resized, 182 nets routed again (919 markers in the first pass, 0
       after six)
   * - routed ECO, before its repairs (extracted)
     - setup -88.89 ps, hold +0.73 ps (flow, with the ECO's margins)
   * - register clock pins over 55 ps at SS, routed and extracted (the repair's third call)
     - 0 of 8,883, worst 47.4 ps; no driver strengthened
   * - routed ECO, repairs
     - 12 buffers and 3 resized for slew and capacitance, 88 resized for setup (67 to
       another threshold), 6 hold buffers; 96 cells, 247 nets routed again (2,419
       markers in the first pass, 0 after seven)
   * - routed ECO, time
     - 5,406 s
   * - threshold ECO (12 rounds, 25 ps window)
     - 559 cells to SLVT; setup +15.03 ps, hold +5.18 ps in the flow's report

The setup ECO stage, the views and sign-off (``make top-signoff``) had not finished on P31
when this record was written, so whether sign-off's clock slew at TT holds after routing,
and whether every other check still passes, is not known here. The worst register clock
pin at SS on the extracted routed top, 47.4 ps, is under the 60 ps limit at TT, since a
pin's slew at SS is at least its slew at TT; that reading is the flow's, not sign-off's.
