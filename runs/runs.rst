Run table
=========

Each row is one run of the flow at 8 threads. Slack is at SS with 5% derates and
35 ps setup uncertainty, from the flow's own reports (parasitics estimated from the
placement, or from global routing where the stage says so). Hold is at FF. Area is
standard-cell area without taps or fill. A record under this folder explains each run
that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - T1
     - 0f8af11 (``SB_DEPTH`` 32)
     - lsu_tile
     - global placement
     - -181.5
     - -23.0
     - -0.3
     - not run
     - not run
     - 3,801
     - ``tile_placement.rst``
   * - T2
     - 6d5523d
     - lsu_tile
     - global placement
     - -129.1
     - -5.70
     - -0.4
     - not run
     - not run
     - 3,923
     - ``tile_placement.rst``
   * - T3
     - 9cfe6ee
     - lsu_tile
     - placement with setup repair
     - -10.7
     - -0.095
     - 0.2
     - not run
     - not run
     - 4,431
     - ``tile_placement.rst``
   * - T3
     - 9cfe6ee
     - lsu_tile
     - clock tree, global route
     - -2.7
     - -0.012
     - not read
     - 0
     - not run
     - not read
     - ``tile_placement.rst``
   * - T3
     - 9cfe6ee
     - lsu_tile
     - detailed route and GDS
     - -10.1
     - -0.039
     - not read
     - 0
     - 0 router markers
     - 4,885
     - ``tile_signoff.rst``
   * - P1
     - 9cfe6ee
     - tourmalet_lsu
     - placement, stopped in setup repair
     - -2,351.7
     - -3,918
     - not read
     - not run
     - not run
     - not read
     - ``top_tile_views.rst``
   * - P2
     - c445920
     - tourmalet_lsu
     - placement with setup repair
     - -705.4
     - -441.7
     - 0.4
     - not run
     - not run
     - 6,622
     - ``top_constraints_in_flow.rst``
   * - P3
     - 8aa9a84
     - tourmalet_lsu
     - placement with setup repair
     - -209.0
     - -16.2
     - 0.4
     - not run
     - not run
     - 6,587
     - ``top_constraints_in_flow.rst``
   * - P5
     - e4df984
     - tourmalet_lsu
     - placement with setup repair
     - -5.1
     - -0.016
     - 0.2
     - not run
     - not run
     - 6,573
     - ``top_constraints_in_flow.rst``
   * - T4
     - 3bdfb1a (working tree before it)
     - lsu_tile
     - clock tree, stopped in hold repair (RSZ-0060)
     - not read
     - not read
     - -63.3 (5,679 buffers)
     - not run
     - not run
     - not read
     - ``tile_scan.rst``
   * - T5
     - 3bdfb1a
     - lsu_tile
     - detailed route and GDS
     - -33.9 (sign-off -40.4)
     - -0.922
     - +2.8 (sign-off)
     - 0
     - 0 router markers
     - not read
     - ``tile_scan.rst``
   * - T6
     - a9d21ba
     - lsu_tile
     - detailed route, GDS, threshold ECO, whole sign-off
     - 0.0 (sign-off +9.6 after the ECO)
     - 0.0
     - +3.0 (sign-off)
     - 0
     - 0 router markers
     - 4,875
     - ``tile_scan.rst``
   * - P6
     - a9d21ba
     - tourmalet_lsu
     - placement with setup and hold repair
     - -198.9
     - -0.325
     - 0.0
     - not run
     - not run
     - 6,605
     - ``top_clock.rst``
   * - P7
     - a9d21ba
     - tourmalet_lsu
     - clock tree, stopped in setup repair
     - -213.8
     - -55.7
     - not read
     - not run
     - not run
     - not read
     - ``top_clock.rst``
   * - P8
     - 3724150 (working tree before it)
     - tourmalet_lsu
     - placement, stopped in setup repair
     - -445.0
     - -71.1
     - not read
     - not run
     - not run
     - not read
     - ``top_clock.rst``
   * - P9
     - 3724150
     - tourmalet_lsu
     - clock tree and repair; global route stopped (DRT-0073)
     - -54.8 placed, -29.0 after the tree
     - -0.714 placed, -0.029 after the tree
     - +10.0 after the tree (2,434 buffers)
     - not run
     - not run
     - 6,623 placed
     - ``top_clock.rst``
   * - P10
     - b524daf
     - tourmalet_lsu
     - clock tree and repair; global route stopped (GRT-0116, 161,066 overflow)
     - -11.1 placed, -45.5 after the tree
     - -0.020 placed, -0.593 after the tree
     - +10.0 after the tree (3,092 buffers)
     - 161,066
     - not run
     - 6,524 placed
     - ``top_route.rst``
   * - P11
     - 5e315b7
     - tourmalet_lsu
     - placement; stopped in repair after the tree
     - +0.8 placed, -49.4 when stopped
     - -0.014 placed
     - not run
     - not run
     - not run
     - 6,388 placed
     - ``top_route.rst``
   * - P12
     - 5bb5c2f
     - tourmalet_lsu
     - global route; detailed route stopped (DRT-0255, register-file pins)
     - +0.1 after the tree, +1.5 at global route
     - 0 at global route
     - -44.9 after the tree, -18.5 at global route
     - 0
     - not run
     - not read
     - ``top_route.rst``
   * - P13
     - 4071197
     - tourmalet_lsu
     - clock tree and repair; stopped in global route
     - -0.8 after the tree
     - -0.001 after the tree
     - -31.7 after the tree (5,351 buffers)
     - not run
     - not run
     - not read
     - ``top_route.rst``
   * - T7
     - 9c2d10b
     - lsu_tile
     - detailed route, GDS, threshold ECO, whole sign-off
     - 0.0 (sign-off +3.4 after the ECO)
     - 0.0
     - +0.9 (sign-off)
     - 0
     - 0 router markers
     - 4,884
     - ``tile_signoff.rst``
   * - T8
     - 9784243 and the tile changes of 9981abc but the grid (from T7's placement)
     - lsu_tile
     - clock tree, then stopped in detailed routing (superseded by T9)
     - -4.9 after the tree (margin 20)
     - not read
     - not read
     - not run
     - not run
     - not read
     - ``closure.rst``
   * - T9
     - 9981abc
     - lsu_tile
     - detailed route, GDS, threshold ECO, slew ECO, whole sign-off
     - +0.58 (final report); sign-off +0.4
     - 0.0
     - +5.5 (sign-off)
     - 0
     - 0 router markers
     - 4,895
     - ``closure.rst``
   * - T10
     - f8a14c3 (``SB_DEPTH`` 39)
     - lsu_tile
     - detailed route (14 threads), GDS, threshold ECO, slew ECO, whole sign-off: SIGNOFF
       FAIL on setup at the entries' clock-gate enables
     - -25.2 (final report after the threshold ECO); sign-off -25.6
     - not read
     - +4.6 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 4,904
     - ``rebuild_39_entries.rst``
   * - T11
     - 05e6031 (T10's routed database)
     - lsu_tile
     - clock-gate ECO (32 gates to LVT or SLVT), slew ECO, whole sign-off: SIGNOFF PASS
     - +12.5 (final report and sign-off)
     - 0.0
     - +2.8 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 4,904
     - ``rebuild_39_entries.rst``
   * - T12
     - e4c5f58
     - lsu_tile
     - ``make tile-views`` from an empty build: the clock-gate ECO's 32 swapped gates and its
       report's figures equal T11's; ``make tile-signoff`` at fb4d68b: SIGNOFF PASS, 28
       checks, scan shift, four-state reset and floorplan checks pass
     - +12.48 (final report)
     - not read
     - +2.91 (final report)
     - not read
     - not read
     - not read
     - ``clock_slew_tt.rst``
   * - P14
     - 9c2d10b (T6 views)
     - tourmalet_lsu
     - placement, clock tree and repair (trial, 4 threads); stopped
     - -5.4 placed; +0.1 after the tree
     - not read
     - -12.3 after the tree (T6 views)
     - not run
     - not run
     - not read
     - ``top_route.rst``
   * - P15
     - 77974a6
     - tourmalet_lsu
     - global route; detailed route stopped (70 DRT-0255)
     - -72.4 at global route (3 endpoints)
     - -0.168
     - +10.0 (2,916 buffers)
     - 0
     - stopped
     - not read
     - ``top_route.rst``
   * - P16
     - f5d09ee's clock rule on P15's placement
     - tourmalet_lsu
     - clock tree (trial, 4 threads); stopped in repair
     - -66.4 in repair
     - not read
     - not run
     - not run
     - not run
     - not read
     - ``top_route.rst``
   * - P17
     - f5d09ee
     - tourmalet_lsu
     - placement; stopped in the tree's repair
     - -83.6 placed
     - -0.283 placed
     - not run
     - not run
     - not run
     - not read
     - ``top_route.rst``
   * - P18
     - 860095c
     - tourmalet_lsu
     - global route repair (running on)
     - +0.075 placed; -64.7 after the tree; -32.4 in global route repair
     - -1.71 after the tree
     - +10.0 after the tree (2,132 buffers)
     - 0
     - not run
     - 6,471
     - ``top_route.rst``
   * - P19
     - 58f3fb8
     - tourmalet_lsu
     - GDS and a full sign-off run (SIGNOFF FAIL)
     - -67.0 signed off (SS, after the threshold ECO); -20.8 at global route
     - -0.725 signed off (24 endpoints)
     - -20.0 signed off (FF, 59 endpoints)
     - 0
     - 0 (detailed route), drc passes
     - 7,175.5 (top cells only)
     - ``top_route.rst``
   * - P20
     - 295ee61
     - tourmalet_lsu
     - GDS and a full sign-off run (SIGNOFF FAIL)
     - -11.2 signed off (SS, after the threshold ECO); -2.1 at global route
     - -0.020 signed off (5 endpoints)
     - -12.5 signed off (FF; -18.7 at SS)
     - 0
     - 0 (detailed route), drc passes
     - 7,805.8 (top cells only)
     - ``top_route.rst``
   * - P21
     - 12bb6df
     - tourmalet_lsu
     - tree to GDS with the routed-layout repair, full sign-off run (SIGNOFF FAIL: slack, clocks, electrical open)
     - +5.8 signed off (SS)
     - 0
     - -4.6 signed off (FF, 5 endpoints)
     - 0
     - 0 (detailed route), drc passes
     - 7,803.9 (top cells only)
     - ``top_route.rst``
   * - P22
     - 3ac53e5
     - tourmalet_lsu
     - tree to GDS with buffers for far registers and the ECO's margins, full sign-off run (SIGNOFF FAIL: slack, clocks open)
     - +4.1 signed off (SS)
     - 0
     - -18.2 signed off (FF, 14 endpoints)
     - 0
     - 0 (detailed route), drc passes
     - 7,807.0 (top cells only)
     - ``top_route.rst``
   * - P23
     - 742d670
     - tourmalet_lsu
     - tree to detailed routing (stopped: out of memory, then killed unfinished when the machine's time ran out); no routed result
     - -0.06 after the tree, +0.27 after global route
     - none
     - +15.0 after global route
     - 0
     - not routed
     - none
     - ``top_route.rst``
   * - P24
     - 709dca4
     - tourmalet_lsu
     - tree to GDS with port registers at the mean and constraints read on the repair's parasitics, full sign-off run (SIGNOFF PASS)
     - +25.1 signed off (SS)
     - 0
     - +3.4 signed off (FF)
     - 0
     - 0 (detailed route), drc passes
     - 7,456.8 (top cells only)
     - ``top_route.rst``
   * - P25
     - 0459b95
     - tourmalet_lsu
     - detailed route to GDS from P24's global route with the clock balanced on the routed top, full sign-off run (SIGNOFF PASS)
     - +0.009 signed off (SS)
     - 0
     - +5.0 signed off (FF)
     - 0
     - 0 (detailed route), drc passes
     - 7,470.2 (top cells only)
     - ``top_route.rst``
   * - P26
     - a5af331
     - tourmalet_lsu
     - setup ECO stage on P25's routed database (81 cells to SLVT, routing unchanged), GDS, full sign-off run (SIGNOFF PASS)
     - +30.2 signed off (SS)
     - 0
     - +5.0 signed off (FF)
     - 0
     - 0 (detailed route), drc passes
     - 7,470.2 (top cells only)
     - ``top_route.rst``
   * - P27
     - 040d4ba in four attempts (from P24's placement, T7's views)
     - tourmalet_lsu
     - global route (the fourth attempt); the first three stopped in the tree step and the global route (``closure.rst``)
     - +0.3 after the global route's repair
     - not read
     - not read
     - 0
     - not run
     - not read
     - ``closure.rst``
   * - P28
     - 040d4ba (T9's views); views by 195f8c5's ``write_views.tcl``
     - tourmalet_lsu
     - sign-off: SIGNOFF FAIL, 28 passed, routing (Rect Only on M5) and drc (M4/M5 width
       rules) failed on the trunk rule's double width; resumed once from its global route
     - +30.4 sign-off (SS)
     - 0
     - +0.015 sign-off (FF)
     - 0
     - 9 Rect Only markers left by the router; drc fails
     - 7,457.7 (top cells only)
     - ``closure.rst``
   * - P29
     - 3f5debc (T10's views in its tree step, T11's from its global route)
     - tourmalet_lsu
     - detailed routing, ended with the machine's session
     - -5.8 placed; -45.5 after the tree's repair (clock-gate enables)
     - not read
     - +15.0 after the tree's repair (2,873 hold buffers)
     - 0 after 13 extra iterations (one net over a tile, between two long-wire
       repeaters of a west feed)
     - not run
     - not read
     - ``rebuild_39_entries.rst``
   * - P30
     - 2684ab4 (T11's views; synthesis, floorplan and placement are P29's) to the
       route; setup ECO stage and sign-off at 2929f44
     - tourmalet_lsu
     - tree to GDS, setup ECO stage (106 cells to SLVT), full sign-off run (SIGNOFF PASS,
       30 checks; the first run failed grid and ir on 146 untied supply pins)
     - +12.6 signed off (SS)
     - 0
     - +5.0 signed off (FF)
     - 0 after 13 extra iterations
     - 0 (detailed route), drc passes
     - 7,504.1 (top cells only)
     - ``rebuild_39_entries.rst``
   * - P31
     - placement of e4c5f58's flow on T12's views, from an empty build; the tree onward at
       faaae1e
     - tourmalet_lsu
     - tree, global route (0 overflow), detailed routing (0 markers), routed ECO (0 markers),
       final report, threshold ECO (559 cells to SLVT) and GDS; detailed routing onward run
       again from its saved global route; setup ECO stage and sign-off not finished in this record
     - +15.03 (flow, after the threshold ECO)
     - 0
     - +5.18 (flow, after the threshold ECO)
     - 0
     - 0 (routed ECO), drc not run
     - not read
     - ``clock_slew_tt.rst``
   * - R1
     - edd46e1
     - both
     - ``make signoff`` from a clean clone; tile to views and top to global route identical to T7 and P24, top routed database identical to P25 byte for byte, then stopped at the top typical view (exit 2)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - ``release_run.rst``
   * - R1, second invocation
     - 9b9f397
     - both
     - ``make signoff`` again in R1's clone: only the top's setup ECO stage and the steps after it ran; final database, netlist, DEF and views identical to P26's; SIGNOFF PASS at both levels (lock not compared in the clone), every project script passes (exit 0)
     - +30.2 signed off (SS)
     - 0
     - +5.0 signed off (FF)
     - 0
     - 0 (detailed route), drc passes
     - 7,470.2 (top cells only)
     - ``release_run.rst``
   * - R2
     - 9b9f397
     - both
     - one invocation of ``make signoff`` from a clean clone: tile identical to T7, top identical to P24 to global route, to P25 after detailed routing and to P26 after the setup ECO, both GDS and every view in 4 h 48 min; SIGNOFF PASS at both levels with the lock compared; every project script passes; exit 0 after 6 h 6 min
     - +30.2 signed off (SS)
     - 0
     - +5.0 signed off (FF)
     - 0
     - 0 (detailed route), drc passes
     - 7,470.2 (top cells only)
     - ``release_run.rst``

Check runs
----------

Runs of the project's checks or of a part of sign-off alone, outside the flow, that
decided something. Their records give the commit and the full result.

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - result
     - record
   * - M1
     - ``signoff run signoff/tourmalet_lsu.toml --only lock,design,bench,coverage,mutants``
       on the working checkout with the changed bench (the mutant targets)
     - top 30 of 30 and 18 of 20 control mutants caught; bench 16 of 16
     - ``mutants.rst``
   * - K1
     - each project check on a damaged copy of a real input (T7's and P26's working
       build), then the four-state reset check with random inputs after its idle window
     - every probe fails its check; the reset check first passed missing resets of
       the store-buffer valid flags, and fails them since the random window
     - ``check_probes.rst``
   * - K2
     - the hand-off GDS count, the shipped SDC's check, the side-by-side job runner and
       the IR maps' common scale, each on a bad input
     - each fails on its bad input
     - ``check_probes.rst``
