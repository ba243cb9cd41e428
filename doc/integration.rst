===============================
Tourmalet-LSU integration notes
===============================

Tourmalet-LSU is delivered as one hard macro, ``tourmalet_lsu``, which holds
eight instances of the hardened tile ``lsu_tile`` and sixteen
``fakeregfile_128x64`` macros. It connects to the eight memory columns of the
CGRA array on its west edge, to the array controller beside them, and to the
APB configuration bus and the test controller on its south edge. These notes
tell you what you need to place, connect, time and test it on the chip. The
behaviour at the ports is specified in Tourmalet-LSU interface.

The tile's figures below come from its signed-off layout, run T11, whose
store buffer has 39 entries. The top's figures come from run P30, built on the
39-entry tile T11 and the bump array described under Bumps. P30 is not what the
flow builds from a clean checkout, which places the top differently and has not
been signed off on the current flow (Tourmalet-LSU README, State), so a clean
build's views and figures differ from these. Every figure names its run. The register file has only a typical timing and power view, so every
figure that rests on it is marked as an estimate.


Hand-off views
==============

``make`` builds every view and copies it to ``build/handoff/``, one folder per
level. ``make signoff`` builds them from a clean checkout and runs sign-off on both
levels; the top's sign-off from a clean checkout is open.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - ``tourmalet_lsu`` with the eight tile instances and the macros merged,
       and ``lsu_tile`` on its own
   * - LEF
     - Abstract of ``tourmalet_lsu`` (outline, pins, obstructions, supply
       pins on M9), and the abstract of ``lsu_tile`` that the top uses
   * - Liberty
     - Timing models of ``tourmalet_lsu`` and ``lsu_tile`` at SS (0.63 V,
       100 C) for setup, at FF (0.77 V, 0 C) for hold and at TT (0.70 V,
       25 C), each written from a timing session with that corner alone
   * - Netlist
     - Verilog netlists of both levels after routing, with scan inserted
   * - SPEF
     - Parasitics of both levels from the final layout
   * - SDC
     - Constraints of each level for ``func`` and ``shift`` at SS and at FF,
       ``LEVEL_MODE_slow.sdc`` and ``LEVEL_MODE_fast.sdc``, written by
       ``make signoff`` after sign-off
   * - IR maps
     - Static drop per rail under the power-virus workload, from the first
       sign-off runs (tile T6, top P19) and from the final runs (tile T11,
       top P30), in the repository's figures.
       ``make signoff`` draws them again from its own runs

The project's SDC counts the port budgets from the register clock pin nearest
the mean clock arrival, which the sign-off tool's helper finds on the extracted
layout. The shipped files name that pin, as found on sign-off's parasitics for
their corner, and so stand alone: they source nothing. The pin differs between SS
and FF, which is why each corner has its own file. ``scripts/check_shipped_sdc.tcl``
times the final netlist and parasitics with each shipped file and fails unless the
worst setup and hold slack of every mode and corner, and of each path group, are
within 1 ps of sign-off's. On T11 and P30 every slack was equal to sign-off's
to the printed 0.001 ps. The check is also seen to fail on a shipped file whose
reference was moved to the clock's source. No TT file is written. The top's
Liberty and LEF views were written from P30, but no check has read them
against the layout.


Outline and placement
=====================

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Figure
     - ``tourmalet_lsu`` (P30)
     - ``lsu_tile`` (T11)
   * - Outline (DEF ``DIEAREA``, LEF ``SIZE``)
     - 182.898 x 672.57 um, long side north-south
     - 116.64 x 78.57 um, long side east-west
   * - Die area
     - 123,012 um2
     - 9,164.4 um2
   * - Core area
     - 119,335 um2
     - 8,747.4 um2
   * - Signal routing layers
     - M2 to M7
     - M2 to M6
   * - LEF obstructions
     - M1 to M9 from y = 0 to 672.57 um, over the full width
     - M1 to M6 from y = 0.337 to 77.693 um, over the full width
   * - Supply pins
     - M9
     - M6

The abstract obstructs every metal layer over the block, and M8 and M9 carry
the block's power straps, so route nothing over it. Place it in R0 so that its
west edge faces the array's memory columns.

In P30 the eight tiles stand on the west side of the block in R0 at x = 9.72 um,
tile ``k`` at y = 2.16 + 84.24k um, with 5.67 um channels between them. The
sixteen register files stand on the east side in R0 at x = 172.368 um. The two
macros of bank ``k`` are beside tile ``k``, at y = 6.48 + 84.24k and
41.04 + 84.24k um.


Pins
====

Counted from the PINS section of P30's final DEF. The LEF holds the same 1,739
pins.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Edge
     - Pins
     - Layer
     - Placement
   * - West
     - 1,570
     - M4
     - The 194 ``col_*`` and ``ctl_mis_*`` pins of column ``k`` from
       y = 8.60 + 84.24k to 79.50 + 84.24k um, in front of tile ``k``,
       column 0 at the south. The 18 ``ctl_cmt_*`` and ``ctl_sq_*`` pins at
       mid-height, from y = 334.09 to 338.99 um
   * - South
     - 166
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in[39:0]``, ``scan_out[39:0]``,
       ``rst_n``, ``presetn``, ``pclk`` and ``apb_*``, in that order from
       x = 135.61 to 167.29 um
   * - East
     - 1
     - M4
     - ``clk`` at mid-height, y = 336.30 um
   * - North
     - 0
     -
     -

``VDD`` and ``VSS`` are the block's M9 straps. In P30 they run north-south
from y = 2.151 to 670.419 um. Each strap is 2.0 um wide, each rail's straps
stand 8 um apart, and the rails alternate 4 um apart: 22 VDD straps centred
from x = 8.16 to 176.16 um and 23 VSS straps from x = 4.16 to 180.16 um.

The tile has 212 pins on its west edge and 183 on its east edge, all on M4
(T11), and its supply pins are M6 straps that run east-west. Its east edge
carries ``clk``, ``rst_n``, the scan ports and the bank-side ports. You need
this only to read the top's netlist and SPEF.


Clocks
======

``clk`` runs at 850 MHz (1.176 ns) in ``func`` and at 100 MHz in ``shift``.
``pclk`` runs at 100 MHz and is asynchronous to ``clk``. The block's clock
tree starts at its ``clk`` and ``pclk`` pins.

The port budgets below count from the mean clock arrival at the block's
registers, not from the pin. Balance the chip's tree so that the chip's
registers that talk to the block are clocked at the ``clk`` pin's arrival
plus the block's mean insertion delay:

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Figure (ps)
     - SS
     - FF
     - TT
     - Run
   * - Mean insertion, ``clk`` pin to the top's own registers, as the
       timing views give it (``*.latency`` written beside them)
     - 503.5
     - 321.3
     - 387.8
     - P30
   * - Clock latency to the top's own registers as sign-off reports it,
       with a BUFx2_ASAP7_75t_R driving the pin
     - 518.8
     - 328.5
     - 397.8
     - P30
   * - Clock latency to the ``pclk`` registers as sign-off reports it
     - 162.9
     - 94.0
     - 118.5
     - P30
   * - Mean insertion inside a tile, from its ``clk`` pin, as the tile's
       timing views give it
     - 258.6
     - 172.5
     - 203.8
     - T11
   * - Clock spread over every register of the block, the tiles' included
       (limit 100)
     - 89.8
     - 80.9
     - not measured
     - P30 with T11

The spread counts each register file at its clock arrival plus the planned
50 ps lead, because the register files are clocked about 50 ps ahead of their
bank registers. Without that allowance P30's spread is 130.9 ps at SS and
115.7 ps at FF. The register files' clock arrivals rest on their
typical-only view, so these two spreads are estimates.

The Liberty views also carry the ``clk`` pin's ``min_clock_tree_path`` and
``max_clock_tree_path``, with the tiles' own trees counted. In P30's SS view
they read 426.4 and 563.8 ps (rise), in the FF view 268.0 and 382.8 ps and in
the TT view 326.1 and 443.8 ps.


Resets
======

``rst_n`` and ``presetn`` are active low and may be asserted at any time. Each
must stay low for at least 8 ``pclk`` periods (80 ns), alone or together,
with both clocks running, which covers every reset pipeline and both halves
of the APB handshake. The bench's reset tests hold each reset low for exactly
80 ns.
Each reset is released through the block's own synchronisers, so you don't
need to release it in step with either clock.

In ``func`` the block's SDC bounds both reset pins to their synchronisers with
a maximum delay of 1.176 ns (``set_max_delay 1176 -ignore_clock_latency``),
which is one ``clk`` period, for ``presetn`` as well as ``rst_n``. It also
removes the hold check from both pins. This bound covers only the wires inside
the block. In ``shift`` the SDC holds both resets high. Tourmalet-LSU
interface, section Resets, gives what each reset clears and the first cycle in
which each port takes a request.


Timing budgets at the ports
===========================

Budgets are given against the ``clk`` period of 1.176 ns (``pclk`` 10 ns for
``apb_*``), with 35 ps of setup and 8 ps of hold uncertainty. An input budget
is the time after the clock edge at the block's registers that the chip may
take to deliver the signal. An output budget is the time before that edge
that the chip's receiver needs. Minimum delays are 0 on every port. Sign-off
drives every input from a BUFx2_ASAP7_75t_R and loads every output as below.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 16 12

   * - Ports
     - Mode
     - Input
     - Output
     - Output load
   * - ``col_*``
     - ``func``
     - 470 ps
     - 470 ps
     - 5 fF
   * - ``ctl_cmt_*``, ``ctl_sq_*``, ``ctl_mis_*``
     - ``func``
     - 590 ps
     - 590 ps
     - 10 fF
   * - ``apb_*``
     - ``func``
     - 5 ns
     - 5 ns
     - 5 fF
   * - ``scan_in[38:0]``, ``scan_out[38:0]``, ``scan_en``, ``test_mode``
     - ``func``
     - 100 ps
     - 100 ps
     - 5 fF
   * - ``scan_in[39]``, ``scan_out[39]`` (``pclk``)
     - ``func``
     - 5 ns
     - 5 ns
     - 5 fF
   * - every port
     - ``shift``
     - 5 ns
     - 5 ns
     - 5 fF

``col_rd_*`` and ``ctl_mis_*`` leave from registers in the tiles and cross only
top wiring. ``ctl_cmt_*`` and ``ctl_sq_*`` are registered beside their pins.
P30 meets these budgets with setup +12.6 ps at SS (worst port path +31.2 ps)
and hold +5.0 ps at FF in sign-off's timing, and with setup +12.5 ps and hold
+5.0 ps in flat timing across the hierarchy with the tiles of T11.


On-chip variation in the timing views
=====================================

The tile's timing views carry no on-chip-variation derate. OpenSTA writes the
same model with the SDC's 5% derates set and with them unset: on run T7 the
fast views written both ways were identical byte for byte. The top's sign-off,
which times each tile from its view, therefore reads hold at the tiles' inputs
about 13 ps better than flat timing, 5% of the tile's clock insertion and
input paths (run P21: +12.1 ps from the view against -0.7 ps flat at
``g_col[3].u_tile/xb_rd_data[52]`` at FF).

The top closes that gap itself in two ways. The routed ECO
(``flow/tourmalet_lsu/route_eco.tcl``, since commit 3ac53e5) repairs hold with
13 ps more hold uncertainty at the tiles' clock pins. The project's flat timing
check (``scripts/flat_timing.tcl``) then times the top with every tile's
netlist and parasitics in place, at SS and FF in both modes, where the derates
act inside the tiles too.

The block's own views are written by the same script and the same tool, so
they carry no derate either. If you time the block from its Liberty, you must
add what the views leave out, 5% of the block's clock insertion and of its
paths between the pins and their registers:

- At the inputs, add hold uncertainty on the block's ``clk`` pin of at least
  5% of the FF insertion, 16.1 ps, and setup uncertainty of at least 5% of the
  SS insertion, 25.2 ps (estimates from P30's mean insertion, not measured).
  Registers in the tiles are clocked later than the mean and need more.
- At the outputs, derate the block's clock-to-output arcs as you derate your
  own cells, 5% late at SS and 5% early at FF.
- Better, time the block flat from its hand-off netlist and SPEF, as the
  project's flat timing check does for the tiles inside the top.


Power
=====

The block has two supply nets, ``VDD`` and ``VSS``. Sign-off's power check runs
the power-virus workload (``+test=virus``, 5,033 ns, 4,280 ``clk`` cycles) on
each level's final netlist with its parasitics at TT (0.70 V, 25 C). Each rail
carries the whole power of its level, since ``VDD`` supplies the current that
``VSS`` returns.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - Power
     - Source
   * - One tile, on each of its ``VDD`` and ``VSS``
     - 10.96 mW
     - T11
   * - The top's own cells
     - 47.0 mW
     - P30
   * - Eight tiles
     - 87.7 mW
     - T11, each copy at its own run's power, as P30 counts them
   * - Sixteen register files, about 6.2 mW each
     - 99.7 mW (estimate)
     - P30: 75.7 mW from their typical-only view, plus 1.5 mW added to
       each as the specification's estimate
   * - Whole block, on each of ``VDD`` and ``VSS``
     - 234.4 mW
     - P30

That is about 335 mA per rail at the 0.70 V supply on which the IR analysis
solves the grid (estimate, derived from P30's power). Power at SS and at FF,
peak current and dynamic drop are not yet measured.

Bumps
-----

The block's 16 um bump pads stand on one array at 50 um pitch both ways over
the whole die, the macro column included, on the block's M9 straps. Neighbours
along a row or a column belong to opposite rails, so each rail's own pads
stand 100 um apart along a row or a column and 71 um apart on the diagonals.
The centres below are those that ``scripts/bump_sources.py`` writes from the
top's database into the sign-off configuration's feed points (run P30).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Array
     - Centres
   * - Rows
     - 14 rows, y = 11.285 + 50n um (n = 0 to 13)
   * - Columns
     - 24.898, 74.898, 124.898 and 174.898 um
   * - Rails
     - ``VSS`` where the row number plus the column number counted from the
       east is even, ``VDD`` elsewhere (the south-east bump is ``VSS``)

That gives 28 ``VSS`` and 28 ``VDD`` bumps. The east column is pulled in so
that its pads end at the die's east edge.
Connect every pad to the chip's bump of the same net.

IR drop
-------

The specification's IR limit is 3% per rail at 1.25 times the power-virus
power, which is 2.4% at the measured power. Because the drops of the two
levels add, it is shared as 0.5% inside each tile and 1.9% from the bumps to
the tile pins and top cells. Each drop is static, in percent of the 0.70 V
supply. The tile's drop is counted from its M6 supply pins and the top's from
the bumps. The top's figures rest on the register files' power, so they are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Level
     - Limit
     - ``VDD``
     - ``VSS``
   * - Inside a tile, measured power (T11)
     - 0.5%
     - 0.35% (2.47 mV)
     - 0.41% (2.88 mV)
   * - Bumps to the tiles and top cells, measured power (P30)
     - 1.9%
     - 1.18% (8.23 mV)
     - 1.15% (8.04 mV)
   * - Whole block, 1.25 times the power (``scripts/ir_hierarchy.py`` on
       P30 and T11)
     - 3%
     - 1.91% (13.37 mV)
     - 1.95% (13.66 mV)

The drop above the bumps, in the package and the chip's bump network, is
outside this budget. The top's worst drop on each rail is in the register-file
column on the east edge, at bank 2's second register file on ``VDD`` and at
bank 5's on ``VSS``. The per-rail maps of T11 and P30 are in
``doc/figures/ir/final/``.


Scan and test
=============

The block has 40 scan chains. In ``shift`` hold ``scan_en`` and
``test_mode`` at 1, run both clocks at 100 MHz and hold both resets high.
Every register but the reset synchronisers is on a chain. The chain lengths
and polarities below are from the scan shift simulation of P30's final
netlist, with the tiles of T11. P30 held 59,411 scan flops and its simulation
shifted every chain for 1,900 cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 12 22 36

   * - Ports
     - Clock
     - Chain
     - Length
   * - ``scan_in[4k+j]``, ``scan_out[4k+j]``
     - ``clk``
     - Chain ``j`` of tile ``k`` (``k`` 0 to 7, ``j`` 0 to 3)
     - 1,580 flops, not inverting at the block's pins (P30)
   * - ``scan_in[32+i]``, ``scan_out[32+i]``
     - ``clk``
     - Top chain ``i`` (``i`` 0 to 6)
     - 1,253 flops, inverting, for ``i`` = 0, 1, 2, 4 and 5; 1,254 flops,
       not inverting, for ``i`` = 3 and 6 (P30)
   * - ``scan_in[39]``, ``scan_out[39]``
     - ``pclk``
     - APB chain
     - 78 flops, not inverting (P30)

BIST tests all sixteen macros in parallel. Start it and read its result over
APB as Tourmalet-LSU interface, section BIST, describes, and run it with the
array idle, because it overwrites the macros. It passes on P30's final
netlist, and flags every macro when the bench plants a stuck-at bit in each.


What the controller must guarantee
==================================

The tiles trust the array controller and the compiler's schedule, and check
none of the following. Tourmalet-LSU interface, section Controller rules,
states each rule in cycles at the pins.

- Each cycle's loads target distinct banks, and so do its stores.
- Within a column, stores arrive in non-decreasing tag order. After a squash
  of ``s``, a column whose last store was not older than ``s`` presents its
  next store not older than ``s``.
- A commit comes 8 cycles or more after every load it covers and 4 cycles or
  more after every older store, and never while a report for a tag it covers
  waits for its squash.
- A squash never names the last committed tag or an older one, nor a tag
  that a commit presented in the same cycle covers.
- Live tags stay within 127 of the last committed tag.
- At most 32 loads per column are uncommitted.
- Every store finds a free slot in the store buffer. With one store per cycle
  and no drain held by contention, this holds when each store is committed at
  most ``SB_DEPTH`` - 7 = 32 cycles after it is presented (``SB_DEPTH`` is 39).
- Replays start at the earliest in the cycle after their squash. Reports in
  the two cycles after a squash can still name tags that it covers, and need
  no further squash.

Breaking a rule that the block can detect sets a sticky flag in ``STATUS``
(full buffer, full history, two loads on one bank). Breaking any other rule
gives wrong data with no flag.
