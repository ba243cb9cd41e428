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


Hand-off views
==============

The Makefile's ``handoff`` target builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - ``tourmalet_lsu`` with the eight tile instances and the macros merged
   * - LEF
     - Abstract of ``tourmalet_lsu`` (outline, pins, obstructions up to M7,
       supply pins on M9), and the abstract of ``lsu_tile`` that the top uses
   * - Liberty
     - Timing models of ``tourmalet_lsu`` and ``lsu_tile`` at SS, 0.63 V,
       100 C for setup, at FF for hold and at TT, each written from a timing
       session with that corner alone
   * - Netlist
     - Verilog netlists of both levels after routing, with scan inserted
   * - SPEF
     - Parasitics of both levels from the final layout
   * - SDC
     - Constraints of the top in ``func`` and ``shift``, as signed off
   * - IR maps
     - Static drop per rail under the power-virus workload, from the first
       sign-off runs and from the signed-off ones (in the repository's
       figures; ``make signoff`` draws them again from its own runs)

Timing that involves the macros rests on the macro's typical-only view, so
those figures are estimates.


Outline and pins
================

The die is about 170 x 640 um, long side north-south (estimate until the
final outline, which the LEF gives). The block routes signals on M1 to M7, so
you can route over it only on M8 and above, and M8 and M9 carry its power.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - West
     - ``col_*`` and ``ctl_mis_*`` of column ``k`` in front of tile ``k``,
       column 0 at the south. ``ctl_cmt_*`` and ``ctl_sq_*`` at mid-height
   * - South
     - ``apb_*``, ``pclk``, ``presetn``, ``rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
   * - East
     - ``clk`` at mid-height
   * - North
     - None

Place the array's memory columns so that column ``k``'s wires reach the
block's west edge in front of tile ``k``, and the controller at mid-height.


Clocks and resets
=================

``clk`` runs at 850 MHz in ``func`` and at 100 MHz in ``shift``. ``pclk`` runs
at 100 MHz and is asynchronous to ``clk``. The block's clock tree starts at the
``clk`` pin, and its insertion delay is in the Liberty model, so balance the
chip's tree against it. Skew inside the block, across both levels, is within
100 ps.

``rst_n`` and ``presetn`` are active low and may be asserted at any time. Each
must stay low for at least 8 ``pclk`` periods (80 ns), alone or together,
with both clocks running. Each is released through the block's own
synchronisers, so you don't need to release it in step with a clock. The
block's SDC bounds each reset pin to its synchroniser with a maximum delay of
one ``pclk`` period. Tourmalet-LSU interface, section Resets, gives the first
cycle in which each port takes a request.


Power
=====

The block has two supply nets, ``VDD`` and ``VSS``. Each rail has bumps at
50 um pitch over the whole die, the macro column included, each a 16 um pad on
the block's top M9 straps. The columns stand 50 um apart, counted west from the
macro column, with VDD and VSS alternating 25 um apart in each. The rows are
centred on the die: VSS has 14 rows from y = 11.3 um, VDD 13 rows from
y = 36.3 um (56 VSS and 52 VDD bumps), so no edge strip is more than 36.3 um
from a row of either rail. Connect every pad to the chip's bump of the same net.

The specification's IR limit is 3% per rail at 1.25 times the power-virus
power, which is 2.4% at the measured power. The block spends 0.5% of it inside
each tile and 1.9% from the bumps to the tile pins and top cells. The drop
above the bumps, in the package and the chip's bump network, is outside this
budget. Each macro is taken at 1.5 mW, an estimate.


Timing budgets at the ports
===========================

Budgets are given against the ``clk`` period of 1.176 ns (``pclk`` 10 ns for
``apb_*``), with 35 ps of setup and 8 ps of hold uncertainty. An input budget
is the time after the clock edge that the chip may take to deliver the signal.
An output budget is the time before the edge that the chip's receiver needs.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 16 12 20

   * - Ports
     - Mode
     - Input
     - Output
     - Load
     - Driver
   * - ``col_*``
     - ``func``
     - 470 ps
     - 470 ps
     - 5 fF
     - BUFx2_ASAP7_75t_R
   * - ``ctl_*``
     - ``func``
     - 590 ps
     - 590 ps
     - 10 fF
     - BUFx2_ASAP7_75t_R
   * - ``apb_*``
     - ``func``
     - 5 ns
     - 5 ns
     - 5 fF
     - BUFx2_ASAP7_75t_R
   * - every port
     - ``shift``
     - 5 ns
     - 5 ns
     - 5 fF
     - BUFx2_ASAP7_75t_R

``col_rd_*`` and ``ctl_mis_*`` leave from registers in the tiles and cross only
top wiring. ``ctl_cmt_*`` and ``ctl_sq_*`` are registered beside their pins.


Scan and test
=============

The block has 40 scan chains. In ``shift`` hold ``scan_en`` and ``test_mode``
at 1, run both clocks at 100 MHz and hold both resets high. Every register but
the reset synchronisers is on a chain. The chain lengths are to be set at the
first synthesis, at about 1,200 flops each (estimate).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Chain
   * - ``scan_in[4k+j]``, ``scan_out[4k+j]``
     - ``clk``
     - Chain ``j`` of tile ``k`` (``k`` 0 to 7, ``j`` 0 to 3)
   * - ``scan_in[32+i]``, ``scan_out[32+i]``
     - ``clk``
     - Top chain ``i`` (``i`` 0 to 6)
   * - ``scan_in[39]``, ``scan_out[39]``
     - ``pclk``
     - APB chain

BIST tests all sixteen macros in parallel. Start it and read its result over
APB as Tourmalet-LSU interface, section BIST, describes, and run it with the
array idle, because it overwrites the macros.


What the controller must guarantee
==================================

The tiles trust the array controller and the compiler's schedule, and check
none of the following. Tourmalet-LSU interface, section Controller rules,
states each rule in cycles at the pins.

- Each cycle's loads target distinct banks, and so do its stores.
- Within a column, stores arrive in non-decreasing tag order, restarting at
  the squashed tag after a squash.
- A commit comes 8 cycles or more after every load it covers and 4 cycles or
  more after every older store, and never while a report for a tag it covers
  waits for its squash.
- A squash never covers a committed tag.
- Live tags stay within 127 of the last committed tag.
- At most 32 loads per column are uncommitted.
- Replays start at the earliest in the cycle after their squash. Reports in
  the two cycles after a squash can still name tags that it covers, and need
  no further squash.

Breaking a rule that the block can detect sets a sticky flag in ``STATUS``
(full buffer, full history, two loads on one bank). Breaking any other rule
gives wrong data with no flag.
