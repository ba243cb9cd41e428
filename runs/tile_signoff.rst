First sign-off run of the tile
==============================

Run T3 took ``lsu_tile`` through detailed routing, fill and GDS. The router ended
with no markers after four passes (13,358, 2,194, 1,700, 31, then 5 and 0). The
flow's final report read -10.1 ps and -0.039 ns of setup at SS.

``signoff run signoff/lsu_tile.toml`` was then run whole on that layout (commit
e4df984 plus the pending list). It passed 22 checks, among them slack at every mode
and corner (setup +1.6 ps, hold +1.1 ps after extraction), clocks, electrical, routing,
power (10.46 mW in the power-virus run), IR drop inside the tile, DRC, LVS, gate
simulation from four starts on both netlists, coverage and mutants. It failed five::

   FAIL  structure    4 of 6 items passed
           fail constant_output: ... scan_out[0], scan_out[1], scan_out[2], scan_out[3]
           fail unread_input: ... scan_in[0], scan_in[1], scan_in[2], scan_in[3]
   FAIL  equiv        4 of 5 items passed
           fail registers: 6209 of 6209 registers' next states differ from the synthesised netlist
   FAIL  rtl          4 of 5 items passed
   FAIL  slack        30 of 31 items passed
           fail pending/*: nothing fails under the pending row lsu_tile:slack: remove the row
   ERROR record       runs/signoff.csv has no row for lsu_tile

The equivalence checks compared scan flops with plain ones, because the
configuration did not say that scan is added after the floorplan. It now lists the
scan ports and holds ``scan_en`` low under ``[[inserted]]``. The slack row was removed,
since extracted timing meets where the flow's own estimate did not. The structure
failure is real: the chains are not stitched yet, so the scan inputs drive nothing
and the scan outputs are tied low. It stands in the pending list.

The routed utilisation is 53.9% (4,885 um2 of cells in a 9,066 um2 core), under the
56% target, so the next tile run takes a smaller outline.

Run T7: hold margin on the column inputs
========================================

At the top the tiles' column nets are unbuffered, and the top's clock path to a tile's
registers is about 615 ps, on all of which the 5% derates act, against 265 ps at the
tile alone. Run P13 at the top missed hold by 31.7 ps at these pins. Run T7 (commit
9c2d10b, 8 threads) gives the tile's column inputs a minimum input delay of -50 ps, so
that the tile pads them itself. Placement is that of T6; the tree's repair padded the
column inputs behind their port buffers (``col_ld_valid`` now passes a BUFx2 and an
HB4xp67 before its input buffer), with 729 hold buffers in all, and the threshold ECO
swapped 42 cells.

``signoff run signoff/lsu_tile.toml --record`` on T7::

    SIGNOFF PASS lsu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    figures: ... cell_area_um2=4884.3 ... power_mw=10.69 period_ns=1.176 setup_slack_ns=0.003415 hold_slack_ns=0.000867 ...

Setup margin fell from +9.6 to +3.4 ps and hold from +3.0 to +0.9 ps (FF); the cell
area grew 9 um2, to 55.9% of the core.

T7 rebuilt on a new machine
===========================

The build folder of earlier runs was lost with the machine. On commit 58f3fb8, whose
tile inputs are those of T7, ``make -f flow/flow.mk tile-views THREADS=8`` rebuilt the
tile from an empty build folder (synthesis to views, about 75 minutes). The tree's
repair added 729 hold buffers, as in T7, and ``signoff run signoff/lsu_tile.toml -j 4
--record`` gave T7's figures to the last digit, so ``runs/signoff.csv`` is unchanged::

    SIGNOFF PASS lsu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    figures: ... cell_area_um2=4884.3 ... power_mw=10.69 period_ns=1.176 setup_slack_ns=0.003415 hold_slack_ns=0.000867 ...

On this rebuilt tile the project's scripts were run again and pass: ``scan_shift.py``
(4 chains, 6,209 flops, 1,873 shift cycles), ``reset_four_state.py --netlist`` (12
outputs known for 200 cycles after reset) and ``check_floorplan.py`` on sign-off's
final database (11 of 11, 55.9% of the core).

T7's sign-off again, with the changed bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's ``+test=reset`` gained a core reset under ``test_mode`` after T7
(``mutants.rst``). ``signoff run signoff/lsu_tile.toml -j 4`` on T7's databases at
commit dd36981 (2026-12-25, 16 min, beside release run R2), without ``--record``, so
the figures were compared with ``runs/signoff.csv``::

    PASS  bench        15 of 15 items passed, 719 s
    PASS  gatesim      24 of 24 items passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lsu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Every figure equals T7's (setup +3.4 ps, hold +0.9 ps, power 10.69 mW). The tile's
threshold ECO rewrites ``6_final.odb`` in place inside its routing stage, so no
database from just before it is kept; a ``[frozen]`` comparison from the routed
``5_route.odb`` was not tried, and the tile has no ``[frozen]`` section.
