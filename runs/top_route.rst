Top routing runs
================

Runs P10 to P12 took the top from the 2.16 um tile pitch (commit b524daf) towards a
routed database. Each started from the committed floorplan; figures are from the
flow's logs, with parasitics estimated from the placement unless a line says
otherwise.

P10: column ports buffered into the channels
--------------------------------------------

P10 (b524daf, 8 threads) placed and repaired to -11.1 ps after placement (TNS
-0.020 ns). Its tree and the repair after it ended at -45.5 ps on 60 endpoints (TNS
-0.593 ns), mostly the drain queues' head clock gates, with 3,092 hold buffers::

    final |      13 |     646 |      109 |      3 |    84 |    +0.0% |  -45.527 |   -47506.3 |     -592.8 |     60 | _65844_/ENA

Global routing then stopped after its 30 extra iterations::

    M2             1039175        410202           39.47%             9 /  0 / 61028
    M3             1356102        811477           59.84%             0 / 12 / 86887
    Total          5895989       2103880           35.68%            17 / 23 / 161066
    [ERROR GRT-0116] Global routing finished with congestion.

Every region that the congestion report lists lies over a tile (capacity 0 on the
tile's layers), and about half name a column port's net. The flow's port buffering had
given each of the 1,552 column ports a buffer; the 2.16 um margin west of the tiles
holds no rows, so the placer spread the buffers along the channels between tiles
(x from 0 to 130 um), and every such net ran from its pin up a channel to the buffer
and back to the tile's pin beside it.

Fix: ``flow/tourmalet_lsu/port_nets.tcl`` (PRE_GLOBAL_PLACE_TCL) sets a west-edge
port's net don't-touch when it joins one tile pin and nothing else, so that port
buffering and repair leave it a straight wire across the margin. The tile's own port
buffers drive and receive these nets. In a scratch session on the P10 floorplan the
script kept 1,552 nets, and ``buffer_ports`` then buffered the other 113 ports only.

P11: the same tree on unbuffered column ports
---------------------------------------------

P11 (commit 5e315b7's flow, 6 threads) placed with 1,552 column nets kept and 18 ports
buffered, and setup repair after placement ended at +0.8 ps (the placement report
reads -6.7 ps, TNS -0.014 ns). Its repair after the tree started at -147.6 ps on 397
endpoints, all but a few of them the drain queues' head clock gates and the paths
from the head registers. A timing report of the P10 tree showed why::

                      607.4  607.4   clock network delay (propagated)
                             ... head_stamp[1]$_DFFE_PP_/CLK   (launch)
                      411.0 1587.0   clock network delay (propagated)
                             ... _65844_/CLK                    (clock gate)

The eight head gates (nine registers each) sit beside their registers, but the tree
builder gave each a subtree of two buffer levels from BUFx24, and its latency balance
then clocked the gate about 190 ps ahead of the registers that launch its enable.
P11's log also showed the balance of band 4 going wrong::

    top_clock_post: band 4: tile 832 ps, registers 682 ps

``flow/top_clock_post.tcl`` placed each delay buffer at the lower-left corner of the
instance whose pin it delays; for a tile's clock pin that is 116 um away from the pin,
and each buffer added about 100 ps of wire. P11 was stopped in the repair after the
tree (at -49.4 ps, iteration 340).

Fixes, both in the clock scripts:

- ``flow/top_clock.tcl`` holds clock gates with at most 16 registers off the tree, as it
  holds the register files, and lists their outputs out of the tree builder's nets.
  ``flow/top_clock_post.tcl`` makes each an ICGx3 (ICGx1 drove its nine registers with
  a 94 ps slew in a trial) and joins its clock pin where the tree runs one gate delay
  ahead of the mean arrival of the tree's registers within 40 um.
- Delay buffers and the search for tree nets use the pin's own location.

A trial of the gate change on the P10 placement (scratch session, no repair) moved the
gates from 411 ps to 546 to 581 ps, with their registers 15 to 22 ps after the
registers around them; the enables left the list of worst endpoints.

P12: small clock gates off the tree
-----------------------------------

P12 started from P11's placement with both fixes (8 threads)::

    top_clock_post: _65844_: registers near 613 ps, gate 582 ps, its registers 635 ps
    top_clock_post: band 4: tile 655 ps, registers 637 ps
    top_clock_post: 40 delay buffers, 32 register-file clock pins joined, 8 small clock gates joined

Band 4, the largest (1,032 sinks), still comes about 20 ps after the others with its
tile delayed to match. The repair after the tree started at -94.4 ps on 351 endpoints
(TNS of the failing endpoints -9.2 ns, against -25.5 ns in P11), on the queues' count
and read-pointer registers behind the drain arbiter.

The repair after P12's tree met setup (+0.1 ps) and then inserted 6,345 hold buffers,
but hold stayed at -44.9 ps (TNS -18.9 ns), on the column inputs of tile 4::

    final |       4 |     335 |       87 |      0 |    37 |    +0.0% |    0.092 |   -46500.4 |        0.0 |      0 | u_drain_switch.dr_credit[0]$_SDFF_PN0_/D
    final |       0 |    6345 |            0 |    +0.5% | -44.868 | -18875.207 | g_col[4].u_tile/col_ld_valid

The column ports' budgets count from the top registers' mean arrival, and their nets
are don't-touch since P11, so they take no hold buffers. The balance had delayed tile
4's clock by 40 ps to meet band 4's late registers, and the tile's inputs then needed
that much more hold than the port gives. ``flow/top_clock_post.tcl`` now never delays a
tile: a band later than its tile stays so, and repair takes its paths into the tile.
Run P13 starts from P11's placement with that rule. P12 goes on to routing as the first
routed top, with these hold misses.

P12 routing: the register files' pins
-------------------------------------

P12's global routing had no overflow (M2 to M7 at 4 to 38% use), and its repair at
global route met setup (+1.5 ps) and left hold at -18.5 ps on tile 4's column inputs
after 208 more hold buffers::

    Total          5896100       1359708           23.06%             0 /  0 /  0
    final |      23 |     731 |       61 |      9 |    46 |    +0.0% |    1.476 |   -46545.7 |        0.0 |      0 | ...g_queue[7].u_queue.count[1]$_SDFF_PN0_/D
    final |       0 |     208 |            0 |    +0.0% | -18.452 | -4761.904 | g_col[4].u_tile/col_ld_valid

Detailed routing stopped after 6 minutes (32 GB peak) with 70 DRT-0255 errors (no
path), every one in a route box between x = 159.6 and 163.6 um, the 1 um halo west of
the register files (placed at x = 160.596 um) and their pin edge. The pins that could
not be reached are all register-file pins (rdata_out 20, wdata_in 20, wmask_in 12,
wclk 6, raddr_in 3, rclk 2, waddr_in 2, ren_in 1). The register files have all their
pins on the west edge on M4; the halo of 1 um (MACRO_PLACE_HALO) leaves no room to
leave the pins, and the hold buffers on their inputs and the per-macro clock drivers
(placed 3 um west of the macro) crowd the rows in front of them. The next run needs a
wider west halo for the register files (about 5 um, with a placement blockage) and
the clock drivers outside it. P12 has no routed database.

P13: tiles never delayed
------------------------

P13 started from P11's placement with the rule that no tile is delayed (6 threads).
Band 4 then came 10 ps after its tile (tile 619 ps, registers 629 ps), and the repair
after the tree ended at -0.8 ps on one endpoint, but hold still missed on the column
inputs after 5,351 hold buffers::

    final |      10 |     621 |      147 |      3 |    53 |    +0.0% |   -0.804 |   -46501.2 |       -0.8 |      1 | ...g_queue[7].u_queue.head_valid$_SDFFE_PN0P_/D
    final |       0 |    5351 |            0 |    +0.5% | -31.708 | -20053.826 | g_col[0].u_tile/col_ld_valid

So the column hold misses are not only the delayed tile of P12: the column ports'
minimum budget is 0 ps from the top's mean clock arrival (about 610 ps), and a tile's
registers are clocked after the tile's clock pin plus its own insertion delay, with the
5% late derate on the whole 615 ps path. At the tile alone the same derate acts on its
265 ps only. The column nets are don't-touch since P11 (to keep their buffers out of
the channels), so the top cannot pad them. The fix belongs in the tile: its column
inputs need hold margin of their own (a negative minimum input delay in the tile's SDC
of about the top's clock latency times the derate spread, so that the tile pads them
behind its port buffers), which means a new tile run and new views. P13 was stopped in
global routing, since its detailed routing would meet the register-file pins of P12.

P14: the register files' west halo
----------------------------------

P14 is a trial (4 threads) on commit 9c2d10b, with the tile's views of run T6: the rows
stop 5 um west of each register file (``MACRO_ROWS_HALO_X`` 5, die 175.1 x 672.6 um) and
the per-macro clock drivers stand at the end of the row. Placement met the floorplan
check (17 of 17 items, none of the 16,000-odd cells within the halo) and read -5.4 ps
of setup. The register-file drivers, though, joined near tree nets that were later
than their target::

    top_clock_post: g_bank\[7\].u_bank.g_macro\[1\].u_sram.u_macro: bank registers 647 ps, register file 691 ps
    top_clock_post: g_bank\[1\].u_bank.g_macro\[1\].u_sram.u_macro: bank registers 569 ps, register file 524 ps

Bank 7's register files were clocked 44 ps after their bank registers instead of 50 ps
before; run P12 had the same fault in smaller measure (bank 7 at 681 ps against 684
ps). The search weighed 1 ps of arrival against 1 um of wire, so a near net late by
20 ps won over an early one 60 um away, and the correction counted the driver's delay
from its own input, which the long branch had already slowed. A second trial with
only the early-net rule brought bank 7 to 666 ps. ``flow/top_clock_post.tcl`` now
takes the nearest net that is early enough, counts the driver's delay from that net's
listed arrival, and keeps the best of four rounds.

P15: the tile's hold margin and the halo
----------------------------------------

P15 ran the top from the floorplan on commit 77974a6 (8 threads), with the
views of tile run T7 and the early-net rule for the register-file drivers. The
placement read -83.6 ps at ``g_col[0].u_tile/ctl_sq_iter[0]`` (5 endpoints); the
register files came between 133 ps ahead (bank 7, 458 ps against 591 ps) and 12 ps
behind (bank 6) their bank registers. After the tree, setup and hold both met, and
the tile's padding shows in the hold buffers: 2,815 against 5,351 in P13::

    final |      12 |     767 |       76 |      1 |    45 |    +0.0% |    0.072 |   -46508.7 |        0.0 |      0 | _65837_/ENA
    final |       0 |    2815 |            0 |    +0.2% |  10.003 |   0.000 | u_drain_switch.g_queue[0].u_queue.g_entry[6].word_q[67]$_DFF_P_/SI

Global routing needed 14 extra iterations and ended with no overflow (M3 40.8%, M5
35.0%, M4 9.7%, M6 3.9%). Its repair met hold (+10.0 ps, 101 more buffers) but left
setup at -72.4 ps on three endpoints, the least significant bit of the squash
broadcast into tiles 0 to 2::

    final |      32 |     391 |      47 |     11 |    50 |    +0.0% |  -72.396 |   -46626.8 |     -167.7 |      3 | g_col\[0\].u_tile/ctl_sq_iter[0]

The broadcast register ``sq_iter_q[0]`` sits in band 4, and its net runs about 340 um
south through three BUFx24 with 80 to 87 ps of wire and 240 to 262 ps slews at each
input; the drain queue 7 paths follow at -15.6 ps. This miss is open.

Detailed routing stopped after 16 minutes (37 GB peak) with 70 DRT-0255 errors, again
all in the route boxes at the register files' west edge (x = 163.6 to 167.6 um), so
the 5 um halo had not been the cause. The router had warned on every register-file
pin before it began::

    [WARNING DRT-0419] No routing tracks pass through the center of Term g_bank\[0\].u_bank.g_macro\[0\].u_sram.u_macro/rdata_out[0]

The register file's pins are 24 nm squares at its west edge on M4, and the macros
stood on the row grid (0.27 um) alone: at y = 7.83 um the pin centres fall an eighth
of a pitch off the M4 tracks (0.048 um), at y = 41.31 um five eighths. The tiles had
met the same fault in an early trial and stand on the 2.16 um grid where rows and
tracks repeat together. ``flow/floorplan.py`` now puts the register files on that
grid (the upper macro of a pair 34.56 um above the lower), and the floorplan check
fails any register-file pin off the M4 tracks; on P15's placement it fails all 3,360.

P16: register-file clocks with delay buffers
--------------------------------------------

P16 was a trial (4 threads) from P15's placement with one more rule, landed in
f5d09ee: a register file whose nearest early tree net is much earlier than its target
gets delay buffers in front of its driver. Every register file then came 36 to 57 ps ahead of its bank
registers except bank 0's (12 and 22 ps ahead, joined to a net later than the
target)::

    top_clock_post: g_bank\[7\].u_bank.g_macro\[1\].u_sram.u_macro: bank registers 591 ps, register file 546 ps
    top_clock_post: g_bank\[6\].u_bank.g_macro\[1\].u_sram.u_macro: bank registers 587 ps, register file 551 ps
    top_clock_post: 55 delay buffers, 32 register-file clock pins joined, 8 small clock gates joined

P16 was stopped in the repair after the tree, since its macros stood off the tracks
as P15's did. Run P17 (commit f5d09ee, 8 threads) starts from the floorplan with
both fixes.

P17 and P18: register files on the track grid, commands copied per tile
-----------------------------------------------------------------------

P17 (commit f5d09ee, 8 threads) placed the register files on the 2.16 um grid; its
placement still read -83.6 ps at ``g_col[0].u_tile/ctl_sq_iter[0]``, the single
command register at mid-height. It was stopped in the tree's repair once the RTL gave
each tile its own command registers (commit 860095c).

That change also found that synthesis had merged the eight per-tile reset registers
into one: the keep attribute selected them by cell name, which matched nothing after
``proc``. A scratch synthesis of the top with the selection by driven wire keeps 8
reset and 8 x 18 command flops (8,851 scan flops, 133 more than before).

P18 runs commit 860095c from synthesis (placement at 4 threads in a scratch build,
then the tree and routing at 8 threads in the main build). Its placement met the
floorplan check in full (18 of 18, all 3,360 register-file pins on M4 tracks, no cell
in the register files' halos) and placement repair ended with setup met::

    final |       3 |     107 |        0 |      0 |     8 |    +0.0% |    0.075 |   -45000.0 |        0.0 |      0 | u_bist.fail$_SDFF_PP0_/D

P18's tree left setup at -64.7 ps on 110 endpoints (drain queue 6's head stamp) and
met hold with 2,132 buffers (P15: +0.07 ps and 2,815). The register files came 17 to
59 ps ahead of their bank registers, except bank 7's macro 0 (36 ps after) and bank
6's (5 to 9 ps ahead)::

    final |      17 |     563 |       59 |      5 |    46 |    +0.0% |  -64.673 |   -47827.9 |    -1706.4 |    110 | u_drain_switch.g_queue\[6\].u_queue.head_stamp\[1\]$_DFFE_PP_/D
    final |       0 |    2132 |            0 |    +0.3% |  10.006 |   0.000 | u_drain_switch.g_queue[7].u_queue.g_entry[2].word_q[30]$_DFF_P_/SI

Global routing cleared its overflow in 4 extra iterations (P15: 14) and ended with
none (M3 39.6%, M5 35.4%). Its repair started at -114.5 ps on 434 endpoints, the worst
on the per-tile command copies (``cmt_iter_q[3]``): the long wire now runs from the
pins to the copies, and repair buffers it no better than it did after the single
register. The repair stood at -32.4 ps at its iteration 1,395 when this record was
written; the run goes on to detailed routing.

P18's repair at global route ended at -20.8 ps on 10 endpoints (a small clock gate's
enable) with hold met after 111 more buffers. Its detailed routing printed no
DRT-0419 warning (P15: one for every register-file pin) and passed 90% of its first
iteration without a DRT-0255 stop; it was still routing when this record was written::

    final |      41 |     509 |       48 |      6 |    51 |    +0.0% |  -20.781 |   -46845.8 |      -94.8 |     10 | _66171_/ENA

P19: the first routed top and its first sign-off run
-----------------------------------------------------

The build folder of earlier runs was lost with the machine, P18's run with it. P19
rebuilt the top on commit 58f3fb8 (P18's flow and RTL) from an empty build folder,
after the tile (``runs/tile_signoff.rst``, T7 rebuilt), with ``make -f flow/flow.mk
top-route THREADS=8``: synthesis to GDS in 2 h 50 min. Each stage repeated P18's
figures: placement +0.075 ps, the tree -64.7 ps and hold +10.0 ps with 2,132 buffers,
global route with no overflow and its repair at -20.8 ps. Detailed routing took 1 h 20
min at 8 threads (peak 28 GB) and ended with no violation after 6 iterations (19,994,
3,016, 2,293, 89, 7, 7, 0). The flow's final report read setup -79.3 ps and hold
-25.4 ps (FF, read-crossbar data into tile 3); the threshold ECO swapped 618 cells to
SLVT in seven rounds and left -67.0 ps.

``signoff run signoff/tourmalet_lsu.toml -j 8 --record`` on P19 (40 min, DRC most of
it)::

    SIGNOFF FAIL tourmalet_lsu (not signed off): 21 passed; failed: equiv, rtl, crossings, ir, clocks, electrical; open: structure, slack; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=39095 die_area_um2=1.1778e+05 core_area_um2=1.1414e+05 cell_area_um2=7175.5 wire_length_um=8.088e+05 power_mw=229.01 period_ns=1.176 setup_slack_ns=-0.06703 hold_slack_ns=-0.39289 timed_endpoints=44894 ...

Passed: design, bench (16 of 16), coverage, mutants, gatesim (24 of 24, BIST among
the runs on the final netlist), size, placement, macros, grid, routing, parasitics,
corners, sdc, constrained, exceptions, lvs (metal traced to pins; asap7 has no LVS
deck), drc, levels and goals. The misses, each with its cause, stand in
``signoff/pending``:

- slack: setup -67.0 ps at SS (a drain queue head stamp into the enable of clock gate
  ``_66171_``, 24 endpoints); hold -20.0 ps at FF on 59 endpoints, read-crossbar data
  into tile 3, whose view asks 121.4 ps of hold at ``xb_rd_data`` (the tile pads only
  its column inputs); removal -392.9 ps in shift mode from ``presetn`` and ``rst_n``
  into the reset synchronisers.
- structure, equiv, rtl, scan shift and flat timing: 23 scan outputs between ``scan_out[8]`` and ``scan_out[31]``.
  ``flow/scan_repeaters.tcl`` moved each scan output port to its last repeater's net
  and left the old net with the port's name; the written netlist then gives one name
  to both, and the repeater closes a loop (``assign scan_out[8] =
  scan_repeater_213_net;`` beside a repeater driven by ``scan_out[8]``). The layout is
  right; the netlist is not. The script now renames the old net (tested on P19's
  global placement: 23 name clashes before, none after). On P19's routed database
  ``flow/tourmalet_lsu/rename_port_nets.tcl`` renamed the 23 nets and wrote the
  database, DEF and netlist again (the GDS carries no net names).
- crossings: the APB register interface's 907 pclk-to-clk crossings have no entry.
- ir: VSS 2.31% (limit 1.9%) at bank 0's register file 0; every register file's VSS
  pins read 12 to 16 mV against 4 to 8 mV in the logic beside them.
- clocks: clock slew 115.5 ps at TT on 65 pins (limit 60); port skew 68.8 ps at one
  port register (limit 58.8).
- electrical: slews up to 872 ps on 81 pins, the worst at the per-tile command copies,
  whose inputs run about 340 um.

The project's scripts on P19: ``check_floorplan.py`` on sign-off's final database
passes 18 of 18; ``slvt_share.py`` gives the tile 2.83% and the top 3.44%;
``reset_four_state.py --netlist`` on the top's netlist passes (6 outputs known for 200
cycles); ``ir_hierarchy.py`` fails at VSS 3.30% (VDD 2.35%, limit 3%);
``scan_shift.py`` on the routed netlist fails on the 23 looped outputs (chains 0 to 7, 17
and 32 to 39 pass); ``flat_timing.tcl`` stopped on the parasitics of the 46 repeater
outputs at those nets. ``ir_maps.py`` drew the top's maps into ``doc/figures/ir/``:
these are the maps before any hot-spot work.

After the rename on P19's routed database, ``signoff run signoff/tourmalet_lsu.toml
--only structure,equiv,rtl,parasitics`` (its own ``--out``) passed equiv (6 of 6), rtl
(6 of 6) and parasitics; structure failed only on the 9 unread APB inputs. So the
register and register-file differences that the full run reported came from the loops
alone. With the APB handshake's crossings and the unread APB inputs declared in
``signoff/tourmalet_lsu.toml``, ``--only crossings`` and ``--only structure`` pass on
the same database. The full sign-off run has not been repeated on the renamed
database; its other figures (timing, IR, clocks, electrical, DRC, LVS) read the same
layout and net lengths.

``scripts/flat_timing.tcl`` on the renamed database (``FLAT_TOP_RUN`` set to that
rerun's folder, for its parasitics), one sta session a corner and mode::

    FLAT TIMING FAIL (top): worst setup -66.3 ps, worst hold -388.2 ps, clock spread 208.0 ps (limit 100)

Setup -66.3 ps at SS (``_66171_/ENA``, as sign-off read it); hold -33.1 ps at FF in
functional mode inside tile 3 (``u_return_pipe.bank_data_q[36]``, behind the
``xb_rd_data`` pin where the tile's view read -20.0 ps); removal -388.2 ps (SS) and
-269.4 ps (FF) in shift mode at the reset synchronisers; the clock's arrivals over the
top's and the tiles' registers spread 208.0 ps at SS and 155.2 ps at FF.

``scripts/scan_shift.py`` on the renamed netlist (with the tile's final netlist in each
of the eight tiles)::

    PASS scan_shift tourmalet_lsu: 40 chains, 58523 flops, lengths 78 to 1553, 1873 shift cycles (1343 s)

P20: port buffers, a symmetric trunk, bumps over the macros
-----------------------------------------------------------

P20 takes the top from its floorplan on commit 295ee61 with every fix that P19's
sign-off run pointed to. The tile was not run again: ``flow/floorplan.py`` changed only
in its top part, and the tile floorplan it writes is byte for byte the one of T7
(``floorplan.tcl`` and ``floorplan.mk`` compared), so the run was started with ``make -f
flow/flow.mk top-route THREADS=8 -o build/lsu_tile/floorplan.stamp``. A make from an
empty build folder runs the tile again and gets T7's result.

.. list-table::
   :header-rows: 1

   * - change
     - reason in P19
   * - the tiles stand 7.56 um from the west edge, with 2.56 um of rows for 1,552
       column-port buffers (``port_nets.tcl`` removed)
     - electrical: 1,552 ports met the tiles' pins with no buffer
   * - a root buffer at the trunk's middle and matched repeaters to its first level
     - the entry net took unequal repairs; southern tiles clocked about 50 ps late
   * - held clock gates as ICGx5
     - clock slew 115.5 ps at TT behind ICGx3
   * - a 150 um wire-length bound, 20% slew and 10% capacitance margins on every
       design repair (``flow/tourmalet_lsu/repair_design.tcl``)
     - 872 ps of slew on the command broadcast after routing
   * - hold margin 15 ps
     - hold -20.0 ps at FF into tile 3
   * - twice the macro grid's M5 and M6 straps
     - register files' VSS pins at 12 to 16 mV
   * - bump columns counted from the macro column, rails alternating in each
     - VSS had no bump over the macro column
   * - shift mode holds ``rst_n`` and ``presetn`` released
     - removal -392.9 ps at the reset synchronisers in shift mode

The bump plan and the shift-mode constraint were first judged on P19's layout with
``--only`` runs of their own: VSS drop fell from 2.31% to 1.96% (VDD 1.43%), and shift
mode lost its removal misses (``--only sdc,constrained,exceptions,crossings`` passes).

Placement took 10 minutes, the tree and its repair 1 h 8 min, global routing 28 min
with no overflow (937 mm of wire against P19's 810), detailed routing 1 h 24 min
(peak 29 GB; violations per pass 21,452, 3,389, 2,788, 141, 13, 0). The trunk now
clocks all eight tiles within 7 ps of each other (627 to 634 ps at SS after the
tree). The tree's repair left hold at -174 ps (u_reset_ctrl.core_rst_n/SI): a band-0
tree buffer stands at the west edge, 159 um from its four loads in the top-logic
column, and puts about 270 ps on 40 registers at FF. Repair after global routing
closed hold on estimated parasitics (+15 ps margin, 502 buffers) and left setup at
-2.1 ps. The final report read setup -47.5 ps; the threshold ECO swapped 952 cells
and left -11.2 ps.

``signoff run signoff/tourmalet_lsu.toml -j 6 --record`` on P20 before any ECO, with
the bump points written from its routed database (52 per rail), 55 min::

    SIGNOFF FAIL tourmalet_lsu (not signed off): 21 passed; failed: gatesim, equiv, rtl, power; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... die_area_um2=1.2287e+05 core_area_um2=1.1919e+05 cell_area_um2=7805.8 wire_length_um=8.3309e+05 period_ns=1.176 setup_slack_ns=-0.011224 hold_slack_ns=-0.018716 timed_endpoints=44882 ...

Passed: design, structure, crossings, bench (16 of 16), coverage, mutants, size,
placement, macros, grid, routing, parasitics, corners, sdc, constrained, exceptions,
lvs, drc, levels and goals. The misses:

- slack: setup -11.2 ps at SS on 5 endpoints (was -67.0 ps on 24); hold -18.7 ps at
  SS and -12.5 ps at FF on 80 to 194 endpoints; no shift-mode removal miss.
- electrical: every port now has a buffer; slew up to 356 ps on 35 to 45 pins (was
  872 ps on 81).
- clocks: clock slew 291 ps at TT on 90 pins, at the command copies in the channels
  between tiles; port skew 81.6 ps on 37 of 158 port registers.
- equiv, rtl, gatesim: two register files and the drain queues' head registers are
  clocked through foreign clock gates. ``flow/top_clock_post.tcl`` joined them to the
  tree net nearest their target arrival, and that could be a gated net (a BIST gate,
  a queue entry's gate). The final netlist then fails every bench run; the
  synthesised netlist passes all of them. ir has no figure, since its workload fails
  on the final netlist. The script now offers only nets ahead of every gate (commit
  9e39317); this needs a new tree build.

An ECO trial on a copy of P20 (``flow/tourmalet_lsu/eco.tcl``, 6 threads) moved the
eight misplaced tree buffers, read setup -13.9 ps and hold -37.3 ps on the extracted
layout in the flow's own mode, and changed 551 cells (1,047 nets to route). It was
killed by the kernel for memory in its detailed routing, beside the sign-off run, with
20,157 violations at a fifth of the first pass, so it gave no result.

A second trial on the same copy, alone but for the tree stage of the next run, repaired
in 10 minutes as before (543 hold buffers, hold +5.0 ps on its estimate) and then, in
its detailed routing, assigned tracks to every net of the design (254,790 vertical
wires) and counted 945,574 violations at half its first pass and 1,507,861 at 70%,
at 32.7 GB, after 17 min. The router of a fresh session routed the whole design again
over the wires already in the database. The trial was stopped, the separate ECO stage
(``make top-eco``) was removed, and the repair on the extracted layout moved into the
detailed-routing step itself (``flow/tourmalet_lsu/route_eco.tcl``, commit 12bb6df),
where the router still holds the routed design and routes only the changed nets.

The project's scripts on P20: ``check_floorplan.py`` passes 18 of 18 (tiles at x 9.72
um); ``slvt_share.py`` gives the top 4.04%; ``scan_shift.py`` passes on the final
netlist (40 chains, 58,523 flops, 26 min); ``reset_four_state.py --netlist`` passes;
``ir_hierarchy.py`` was not run, as sign-off wrote no IR output. ``flat_timing.tcl``::

    FLAT TIMING FAIL (top): worst setup -11.8 ps, worst hold -19.2 ps, clock spread 216.7 ps (limit 100)

No miss lies inside a tile: the hold miss that P19 had behind tile 3's ``xb_rd_data``
pins is gone with the symmetric trunk. The spread comes from the registers behind the
misplaced tree buffers (216.7 ps at SS, 176.7 ps at FF).

P21: the tree without foreign gates, buffers at their loads, repair on the routed layout
------------------------------------------------------------------------------------------

P21 builds the top again from the tree on P20's placement (``make -f flow/flow.mk
top-route THREADS=8 -o build/lsu_tile/floorplan.stamp``, as for P20) with three
changes:

.. list-table::
   :header-rows: 1

   * - change
     - reason in P20
   * - ``flow/top_clock_post.tcl`` offers only ungated tree nets to the register files
       and the held clock gates (commit 9e39317)
     - equiv, rtl, gatesim and power failed: two register files and the drain queues'
       head registers were clocked through a BIST gate and an entry's gate
   * - tree buffers more than 50 um from their loads move to them after the tree
       (``flow/tourmalet_lsu/tree_buffers.tcl``, commit 1f166d6)
     - a band-0 buffer 159 um from its loads: clock spread 216.7 ps, clock slew 291 ps
   * - slew, setup (0 ps) and hold (5 ps) repaired on the extracted layout inside the
       detailed-routing step, the changed nets routed again by the same router
       (``flow/tourmalet_lsu/route_eco.tcl``, commit 12bb6df)
     - hold -18.7 ps at SS after routing on paths that the repair after global
       routing had closed on estimates; the separate ECO session failed (above)

The run was started at commit f5575ed; ``route.mk`` gained the routing hook (commit
12bb6df) while the tree stage ran, which does not read it, so the run is the flow of
commit 12bb6df. The build's route stamp was written again afterwards to match.

The tree step moved the same eight buffers (54 to 159 um). Its repair took 58 min:
setup -135.0 -> -22.1 ps (9 endpoints at a held gate's enable), hold left at -124.0 ps
on a bank's scan input. Global routing took 20 min with no overflow (934 mm); its
repair closed setup (+0.2 ps) and hold (+15.0 ps, 274 buffers). Detailed routing took
74 min (violations per pass 16,025, 3,250, 2,395, 106, 11, then 1 for 17 passes, then
0; peak 32 GB). The routed layout, extracted, read setup -72.2 ps and hold -17.3 ps.
The ECO resized 229 cells (195 threshold swaps), added 72 hold buffers and one slew
buffer (286 cells changed, 737 nets), and the router, in the same session, routed
them with 6,040, 629, 351, 8, 1 and 0 violations per pass (about 50 min). The final
report read setup -46.8 ps; the threshold ECO swapped 767 cells and left setup +5.8 ps
and hold +4.0 ps on the flow's extraction. The step from the tree to GDS took 3 h 47
min.

``signoff run signoff/tourmalet_lsu.toml -j 8 --record`` on P21 (bump points written
again from its routed database, unchanged; 41 min, DRC the longest)::

    SIGNOFF FAIL tourmalet_lsu (not signed off): 21 passed; failed: gatesim, equiv, rtl, power, ir; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

gatesim (24 of 24 bench runs on both netlists), equiv, rtl, power (232.8 mW) and ir
failed only on their pending rows, which nothing failed under any more: the rows were
removed. DRC, LVS, mutants, coverage, bench (16 of 16) and the rest passed. Open:

- slack: setup +5.8 ps; hold -4.6 ps at FF on 5 endpoints (ctl_sq_iter[4] into
  sq_iter_q[28], a port input timed from its own budget), P20 -18.7 ps at SS.
- electrical: slew up to 342 ps on 4 pins at SS (P20: 356 ps on 35 to 45 pins).
- clocks: clock slew 294.6 ps at TT on 55 pins, still at the command copies
  cmt_iter_q; port skew 64.5 ps at SS on 15 of 158 port registers, the worst
  cmt_iter_q[6]. Moving the tree buffers did not cure this slow clock net; its cause
  is not yet found.

The project's scripts on P21: ``check_floorplan.py`` 18 of 18; ``slvt_share.py`` top
3.33%; ``scan_shift.py`` passes (40 chains, 58,523 flops); ``reset_four_state.py
--netlist`` passes; ``ir_hierarchy.py`` passes (VDD 2.224%, VSS 1.745%, limit 3%);
``flat_timing.tcl`` fails: setup +5.3 ps, hold -0.7 ps in tile 3 at FF in shift mode,
clock spread 169.4 ps (limit 100).

P22: far registers on their own clock buffer, input-hold and slew margins in the ECO
------------------------------------------------------------------------------------

Reading P21's final database found the cause of its clock misses. All 55 clock pins
over the 60 ps slew limit at TT (a sign-off session of its own on P21's layout and
parasitics, listing every register clock pin's slew) sat 53 to 164 um from the buffer
or gate that clocks them:

- a band-0 leaf buffer in the top-logic column (x = 131 um) clocked four command copies
  (cmt_iter_q[6], cmt_iter_q[7], sq_iter_q[0], sq_iter_q[3]) at the west edge (x = 3 um)
  across tile 0: 290 to 295 ps; a repeater that the repair put on a sibling net, beside
  its driver, left seven more (sq_iter_q, sq_valid_q[0]) at 159 to 171 ps. The other
  bands reach their west-edge registers through a leaf buffer of their own there.
- a drain queue's clock gate (queue 5) clocked its head registers 93 to 105 um away:
  92 to 97 ps.
- four band-1 leaf buffers, placed in the channel above tile 0, clocked drain-queue and
  bank registers 53 to 78 um away in the top-logic column: 61 to 84 ps.

The 4-pin slew miss is on two INVx1 drivers of tile 3's ``xb_rd_data`` pins, whose
nets the ECO's repair read under 320 ps without a margin.

P22 builds the top again from the tree on P20's placement (``make top-route THREADS=8
-o build/lsu_tile/floorplan.stamp``, commit c458cc1) with these changes:

.. list-table::
   :header-rows: 1

   * - change
     - reason in P21
   * - ``flow/tourmalet_lsu/tree_buffers.tcl``: registers more than 50 um from the
       buffer or gate that clocks them are grouped by place (40 um), and each group
       gets a BUFx12f at its centre on the same net, before the bands are balanced
     - 55 clock-slew misses, port skew 64.5 ps (above)
   * - ``flow/tourmalet_lsu/route_eco.tcl``: the control inputs' earliest arrival
       10 ps sooner during the ECO's hold repair
     - hold +4.0 ps in the flow, -4.6 ps at FF in sign-off, at ctl_sq_iter into the
       west-edge command copies
   * - ``flow/tourmalet_lsu/route_eco.tcl``: repair_design with 10% slew and
       capacitance margins
     - slew 342 ps at SS on 4 pins that the repair read under 320 ps

On P21's tree database (``4_1_cts.odb``) the new step in a scratch session gave 7
buffers: 8 registers of queue 5's gate (99 um), 9, 11, 6 and 8 registers of the four
band-1 leaves (54 to 75 um), 4 and 7 command copies of band 0 (134 and 138 um).

A fourth change went in while the tree step ran (commit 3ac53e5, before detailed
routing began, which is the first step to read it): the routed ECO gives the tiles'
clock pins 13 ps more hold uncertainty, since the tile's fast view read hold at
``g_col[3].u_tile/xb_rd_data[52]`` 12.8 ps better than flat timing did (P21: +12.1 ps
against -0.7 ps at FF; 17 tile inputs under 18 ps). P22 is the flow of commit 3ac53e5;
its route stamp still holds the content of c458cc1, so ``make`` would route it again.
Like P20 and P21 it ran without rerunning the tile (``-o build/lsu_tile/floorplan.stamp``):
the tile's floorplan stamp is stale only because the floorplan script changed for
the top, and that script, run again on the tile's synthesised database, wrote the
same ``floorplan.mk`` and ``floorplan.tcl`` byte for byte.

The tree step placed the same 7 buffers for far registers and moved the same eight
tree buffers; 29 delay buffers balanced the bands. Its repair took 49 min: setup
-8.8 ps (P21: -22.1 ps), hold left at -124.0 ps on a bank's scan input, as in P21.
Global routing: no overflow; its repair left setup +0.5 ps and hold +15.0 ps (370
buffers). Detailed routing took 85 min (22.6 GB at 70% of its first pass). The
routed layout, extracted, read setup -57.2 ps and hold -7.6 ps (P21: -72.2 and
-17.3 ps). The ECO repaired 25 slew violations (3 resized, 17 buffers), resized 120
cells for setup (+0.015 ps) and added 51 hold buffers (+5.0 ps, the tiles' and the
control inputs' margins included): 175 cells, 423 nets, routed again by the same
router with 4,682, 345, 205, 17 and 0 violations per pass (55 min in all). The final
report read setup -28.7 ps (TNS -0.18 ns); the threshold ECO swapped 722 cells and
left setup +4.1 ps and hold +3.4 ps on the flow's extraction. From the tree to GDS:
3 h 53 min.

``signoff run signoff/tourmalet_lsu.toml -j 7 --record`` on P22 (bump points written
again from its routed database, unchanged)::

    SIGNOFF FAIL tourmalet_lsu (not signed off): 26 passed; failed: electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

electrical failed only on its pending row. DRC (51 min), LVS, gatesim (24 of 24),
equiv, rtl, bench (16 of 16), coverage, mutants, power (232.8 mW) and ir (VDD
1.42%, VSS 1.05%) passed. Setup +4.1 ps at SS (head stamps of drain queue 5 into
queue 6), clock slew 49.9 ps at worst (limit 60 ps).

Against P21: electrical passes (its pending row is removed), and so does the clock
slew limit at every clock pin. Open:

- slack: hold -18.2 ps at FF on 14 endpoints (-2.7 ps at TT on 1), all control inputs
  into the west-edge command copies (``ctl_cmt_iter[0]`` into ``cmt_iter_q[40]``).
  Sign-off's path clocks ``cmt_iter_q[40]`` at 426.5 ps at FF, its leaf buffer
  ``clkbuf_leaf_0_clk_band_5_net_regs`` taking 89.6 ps with the 130 um wire that feeds
  it from the top-logic column, against the reference register's 332.0 ps. The ECO had
  left these inputs at least 15 ps in its own view (5 ps of margin and the inputs'
  10 ps), so the flow's extraction and sign-off's differ there by more than 30 ps.
- clocks: port skew 96.2 ps at SS (limit 58.8 ps) on 40 of 158 port registers, the
  worst ``cmt_iter_q[6]`` at 628.4 ps against a mean of 532.2 ps (P21: 64.5 ps on 15).
  The far buffer that band 0's command copies now have adds a stage behind the same
  long wire; at TT and FF 4 registers are over (82.8 and 73.9 ps).

The project's scripts on P22: ``check_floorplan.py`` 18 of 18; ``slvt_share.py`` top
3.25%; ``scan_shift.py`` passes (40 chains, 58,523 flops); ``reset_four_state.py
--netlist`` passes; ``ir_hierarchy.py`` passes (VDD 2.208%, VSS 1.723%, limit 3%);
``flat_timing.tcl`` fails on the clock spread alone: setup +4.1 ps, hold +2.9 ps (the
tile-3 miss of P21 is gone), spread 189.5 ps at SS (153.2 ps at FF) from a register
file's clock (475.7 ps) to ``cmt_iter_q[6]`` (665.3 ps). Flat timing's worst hold does
not show the control-input miss that sign-off reports; its port constraints were not
compared with sign-off's.

The west-edge command copies are the cause of every miss left: the top's tree reaches
the west edge only through wires of about 130 um from the top-logic column, whose
delay the flow's extraction reads well below sign-off's. A clock branch of their own,
balanced against the port registers' mean like the register files' drivers, is the
fix that this record leads to; it is not in the flow yet.

Clock balance across the hierarchy (analysis on P21)
----------------------------------------------------

Flat timing of P21 at SS (a scratch copy of ``flat_timing.tcl`` that also wrote every
register's late clock arrival, func mode only) put the tiles' registers at 559 to 633 ps (medians 581 to 610 ps
by tile) and the top's registers mostly between 500 and 600 ps (medians 527 to 591 ps
by group); the register files, 50 ps ahead of their banks by design, are the earliest
(468.5 ps). The top is early against its tiles, although the tree step had balanced
each band to its tile within a few ps. Two causes were measured on P21's databases:

- The tree step estimates clock wires with the platform's 51 ohm/um. With P21's tree
  (``4_1_cts.odb``) and placement parasitics, the tiles' clock pins read 364.9 ps and
  the top registers 648.2 ps (means, slow corner); the routed design with the flow's
  extraction read 307.3 and 556.1 ps. The estimate is 58 ps slow at the tiles' pins
  but 92 ps slow at the top's registers, which sit behind more clock wire, so bands
  balanced on it come out about 34 ps early once routed. With ``set_wire_rc -clock
  -layer M4`` the estimate read 303.8 and 564.6 ps, within 4 and 9 ps of the routed
  figures (M5: 290.2 and 546.5 ps).
- The tile's view gives its insertion delay as the mean of the early and late
  arrivals (265.4 ps at the slow corner), and the bands are balanced on late
  arrivals, which carry the 5% late derate: about 13 ps more.

The same skew sets the flat hold miss: the read crossbar's register feeding tile 3's
``xb_rd_data[52]`` was clocked 95 ps before the tile's capturing register at FF. On
P21's sign-off parasitics the top-to-tile setup paths had 177 ps or more at SS, the
tile-to-top paths 28.8 ps (two under 40 ps), and the tile-to-top hold paths 31.5 ps
or more at FF (13 under 40 ps, 59 under 50 ps), so moving the top's registers about
45 ps later against the tiles costs no setup and a few dozen hold buffers.

Commit 742d670 takes both into the tree step. Its trial from the tree to global
routing on P21's placement (6 threads, run beside P22) balanced the bands at 561 to
591 ps against tile targets of 578 to 586 ps (P22: 622 to 664 ps against 626 to
634 ps, on the old estimate), closed setup (-0.06 ps) and hold (+15.0 ps, 3,201
buffers) after the tree, where P22 left -8.8 ps and -124.0 ps, and routed globally
without overflow (repair: setup +0.3 ps, hold +15.0 ps). Its detailed routing, started
once P22's had ended, was stopped by the kernel's out-of-memory killer while P22's
sign-off ran (the trial had the higher out-of-memory score), and was started again
from global routing; it has no routed result in this record. That second detailed
route had reached 40% of its first pass (15,012 violations) when the session that ran
it ended, and P23 was not run again: run P24 takes 742d670 with the fixes below.


P24: port registers at the mean, constraints read on the parasitics that repair uses
--------------------------------------------------------------------------------------

Two causes of P22's misses were found by reading its final database again:

- Hold at the control inputs. A probe that reads P22's ``6_final.odb`` and the flow's
  own extraction (``6_final.spef``), one corner loaded and the constraints read after
  the parasitics, as sign-off orders them, gave the same figures as sign-off: hold
  -18.17 ps at FF at ``cmt_iter_q[40]`` (sign-off -18.2 ps) and port skew 73.9 ps at
  FF. The capture clock of that path agreed within 0.1 ps (426.5 ps). The difference
  lay in the order: ``route_eco.tcl`` read the constraints before its extraction,
  with no parasitics loaded, and ``at_mean_arrival`` picks the port budgets' reference
  register on what is loaded. Read so, the constraints picked
  ``g_bank[0].u_bank.rd_data[28]``, clocked at 389.8 ps at FF (early) once extracted,
  against sign-off's ``word_q[11]`` at 332.0 ps: the ECO's view of these inputs was
  58 ps optimistic. The global-route repair had the same fault on a smaller scale: it
  used the constraints written by the tree step on the placement estimate.
- Port skew. On P23's tree (placement estimate, M4 clock wires) the west-edge copies
  behind the far-register buffers ``clk_far_5`` and ``clk_far_6`` were 66 to 70 ps
  after the port registers' mean.

Commit 709dca4 changes the flow accordingly:

- ``route_eco.tcl`` reads the constraints after its extraction, and
  ``grt_repair.tcl`` (the global-route step's pre-route hook) reads them again just
  before timing repair, on the global route's estimate.
- ``top_clock_post.tcl`` finds the 144 port registers of ``clk`` (endpoints of paths
  from the functional inputs), and gives those more than 20 ps from the registers'
  mean, grouped by place, a ``BUFx12f`` of their own fed from the tree net that brings
  them to the mean, as the register files' drivers are. On P23's tree database a
  trial of this code left the 144 within -12.7 and +17.9 ps of the mean.

P24 runs from the tree on P20's placement with commits 742d670 and 709dca4 (``make
top-route THREADS=8 -o build/lsu_tile/floorplan.stamp``). The tree step balanced the
bands at 561 to 591 ps against tile targets of 578 to 586 ps and gave four groups of
port registers (60 of 144) their own driver: the groups' means went from 544 to
601 ps to 576 to 586 ps, against a mean of 579 ps. The repair after the tree left
setup at -0.06 ps and hold at +15.0 ps (2,884 hold buffers; P22: -8.8 and -124.0 ps).
Global routing had no overflow, and its repair left setup +0.27 ps and hold +15.0 ps
(496 hold buffers); it read its reference register at the mean on the global route's
estimate (``g_queue[5]...word_q[19]``).
The tree step also left bank 7's register files 13 and 32 ps after their bank
registers (569 ps), as in P22 and in P23's trial (``top_clock_ahead`` found no net
early enough near them); hold at their inputs is repaired with buffers, and this is
not yet changed.

Detailed routing ended with no violation. The routed ECO, now reading its reference
register on the extracted parasitics, started from setup -46.4 ps and hold -31.4 ps
(the latter with its 5 ps margin, the control inputs' 10 ps and the tiles' 13 ps;
P22: -57.2 and -7.6 ps) and left setup +0.41 ps and hold +5.16 ps in its view, with 17
slew buffers, 91 hold buffers and 151 cells changed in all (330 nets routed again,
no violation). Detailed routing and the ECO took 2 h 29 min; tree to GDS 3 h 38 min
(8 threads). The final report, which reads the constraints as written before the
extraction, read setup -46.5 ps; the threshold ECO swapped 672 cells to SLVT and then
read setup +25.1 ps and hold +6.5 ps.

The same probe as above on P24's final database (the flow's extraction, one corner a
session, constraints after parasitics) read, before sign-off ran: setup +25.1 ps and
hold +21.1 ps at SS, hold +3.4 ps at FF (``cmt_iter_q[37]``), and the 144 port
registers within -42.5 and +43.5 ps of the mean at SS and -31.8 and +50.0 ps at FF
(limit 58.8 ps). The typical corner was not probed (the flow has no typical
library list). On that reading the pending rows for the top's slack and clocks were
removed before the sign-off run.

Sign-off (``signoff run signoff/tourmalet_lsu.toml -j 7 --record`` on P24, 51 min):
``SIGNOFF PASS tourmalet_lsu: 29 passed; not applicable: frozen, antenna, rebuilt,
faults, record``. Figures from its ``report.json``:

- slack: setup +25.1 ps at SS (``u_bist.bist_active`` into bank 7's register-file
  write address), +161.2 ps at TT, +219.8 ps at FF; hold +21.1 ps at SS, +11.6 ps at
  TT and +3.4 ps at FF, in both modes at ``ctl_cmt_iter[5]`` into ``cmt_iter_q[37]``
  (P22: -18.2 ps at FF). The probe's figures above agree with these to 0.01 ps.
- clocks: port skew 43.8 ps at SS, 48.3 ps at TT and 50.0 ps at FF (limit 58.8 ps),
  0 of 158 port registers over (P22: 96.2 ps, 40 over); clock slew 50.7 ps at TT
  (limit 60 ps).
- power 231.0 mW in the power-virus run; IR drop VDD 1.31% and VSS 1.04% (limit
  1.9%); DRC, LVS, gate simulation (24 of 24), equivalence, rtl, mutants, coverage and
  the rest pass.

The project's scripts on P24: ``check_floorplan.py`` 18 of 18; ``slvt_share.py`` top
2.73% (tile 2.83%); ``scan_shift.py`` passes (40 chains, 58,523 flops, 1,873 shift
cycles); ``reset_four_state.py --netlist`` passes (6 outputs known for 200 cycles);
``ir_hierarchy.py`` passes (VDD 2.075%, VSS 1.712%, limit 3%).
``flat_timing.tcl`` fails on the clock spread alone: setup +16.9 ps at SS, hold
+3.1 ps at FF (inside tile 5), spread 150.5 ps at SS and 122.2 ps at FF (P22: 189.5
and 153.2 ps). The spread counts every clock pin, the register files' included; the
registers that set it were not yet read from this run.
