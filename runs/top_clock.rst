Top clock tree and the clocks before it
=======================================

The top's clock is built in two steps (``flow/top_clock.tcl`` before the tree builder,
``flow/top_clock_post.tcl`` after it), as the specification's clocking section
describes. Runs P6 to P8 decided how the top is timed before its tree exists.

First trunk, on a copy of the P5 placement
------------------------------------------

The scripts were first run in a scratch session on the P5 placement, with a tile
insertion delay of 250 ps typed in. The trunk of three levels reached the eight taps,
and the tree builder clocked 2,900 band sinks (registers and clock gates) in seven
bands. The top row has no top registers, so its band buffer is now left out. The
balance put every band within 20 ps of its tile::

    top_clock_post: band 0: tile 947 ps, registers 937 ps
    top_clock_post: band 4: tile 1011 ps, registers 1009 ps

The first register-file hook-up hung the macros' clock pins on the nearest leaf of the
tree, and their 50 fF slowed it: the macros of bank 7 were clocked 400 ps after their
registers. Each macro now has a driver of its own, and the driver's input moves along
the tree until the macro is clocked near its target. In run P7 most macros came 15 to
60 ps ahead of their bank registers; the two of bank 7, with no band in their row,
came 58 ps after them.

P6 and P7: an ideal top clock against the routed tile's views
-------------------------------------------------------------

P6 (commit a9d21ba) placed the top on the views of the routed tile T5, whose arcs hold
the tile's insertion delay (262 ps mean at SS), while the top's clock was still ideal.
Placement read -198.9 ps, all on paths out of the tiles, and repair spent itself on
them. After the tree (P7), the tile's clock came 262 ps later than the ideal clock had
assumed, and the paths into the tiles, which had read that much too good, failed::

    [INFO RSZ-0094] Found 662 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -213.762 |   -55660.7 |   -29888.4 |    662 | scan_out[38]

The 662 endpoints are the tiles' inputs from the top's registers, mostly
``xb_rd_data`` and the commit and squash broadcasts. P7 was stopped in the repair after
the tree.

The fix is in the top's SDC: until the tree is built, each tile's clock pin is given a
latency of minus the tile's mean insertion delay, so that the tile's registers and the
top's line up as the tree will later line them up. Signoff and the views read the SDC
with the tree built, where the block does nothing.

The same run showed the scan ports' nets. The scan ports are on the south edge, and a
net between a port and a tile's pin or a chain's last flop ran up to 600 um with no
repeater (672 ps of wire on ``scan_out[38]``). ``flow/scan_repeaters.tcl`` now puts a
repeater every 80 um on such nets after the design repair (193 at the top).

P8: the scan ports' budget
--------------------------

P8 placed with the latency fix and the repeaters, and its repair after placement
started at -445 ps on ``g_col[7].u_tile/scan_in[1]``. The top's SDC gave the core
chains' scan ports half the period outside the block, and the tile's own SDC gives its
scan ports half the period as well, so nothing was left for the top's wire. The core
chains' scan ports now have 100 ps outside the top in the functional mode (the APB
chain keeps half the APB period). Outside shift mode these ports carry no function,
and the budget only keeps their paths timed. P8 was stopped in that repair.

P9: setup-only repair after placement, and a latency that outlived the tree
---------------------------------------------------------------------------

The first P9 placement repaired hold as well, with the tiles' clock pins carrying the
slow corner's 262 ps at the fast corner too. Hold read -279 ps on paths out of the
tiles, the repair added about 5,000 hold buffers, and setup fell from -51.6 to
-256.8 ps. The placement repair of the top now repairs only setup
(``flow/tourmalet_lsu/place_repair.tcl``); hold is repaired after the tree. Rerun from
the same detailed placement, P9 ended placement at -54.8 ps (TNS -0.71 ns), on the
commit and squash broadcasts to the tiles at both ends of the column.

Its first clock tree then failed in repair, with 1,746 setup endpoints at -396 ps and
5,898 hold endpoints at -444 ps, and hold repair stopped after 10,392 buffers
(RSZ-0060). A report from a scratch session on the same tree showed the cause::

                  -262.4  913.6   clock network delay (ideal)
                          878.6 ^ g_col[0].u_tile/clk (lsu_tile)

The stage SDCs that the flow passes between steps carry the project's SDC text, so the
tree's session set the early latency on the tile pins again, and a latency on a pin
overrides the propagated clock. The SDC now clears that latency once the tree is built,
and the balance script clears it before it measures.

The second tree balanced every band within 14 ps of its tile (for example band 0:
tile 608 ps, registers 599 ps) with 29 delay buffers. Its setup repair started at
-157 ps on a drain queue's clock-gate enable (624 endpoints): the gates sit near the
top of their branch, so their enables see a clock up to 100 ps earlier than the
registers that feed them. The repair ended at -29.0 ps on one endpoint
(``col_rd_data[390]``, TNS -0.029 ns), and hold repair then cleared 4,586 endpoints
with 2,434 buffers::

        final |       7 |     481 |       75 |      2 |    29 |    +0.0% |  -29.029 |   -46517.2 |      -29.0 |      1 | col_rd_data[390]
        final |       0 |    2434 |            0 |    +0.2% |  10.002 |   0.000 | u_drain_switch.g_queue[3].u_queue.g_entry[3].word_q[32]$_DFF_P_/SI

Global routing then stopped at once::

    [ERROR DRT-0073] No access point for g_col\[1\].u_tile/cfg_enable (lsu_tile).
    (the same for tiles 2 to 7)

The pin is an M4 rectangle on the tile's east edge, 0.024 um high, and it lies on
the top's M4 tracks in tile 0 only. The smaller tile of this session gave a tile pitch
of 82.89 um, which is a multiple of the row height but not of the 0.048 um M4 pitch,
so every other tile's pins sat off the tracks. ``flow/floorplan.py`` now snaps the
pitch to 2.16 um, where rows and M4 tracks repeat together (84.24 um, channels of
5.67 um, die 171.13 x 672.57 um). That floorplan has not been placed or routed yet,
and the top has no routed database, GDS or sign-off run.

P9 was placed on the views of tile T5 and its tree was balanced to the views of T6
(mean insertion 265.5 ps at SS, 3 ps more than T5's). Its stages were started one at
a time, not by one ``make top-route`` from a clean checkout, and the content stamps of
the top's synthesis, floorplan and placement were written again by hand where only a
hook of a later stage or the SDC's post-tree block had changed.

.. list-table::
   :header-rows: 1

   * - figure
     - P6 placement
     - P7 after the tree
   * - worst setup (ps)
     - -198.9
     - -213.8
   * - setup endpoints failing
     - not read
     - 662
   * - worst path
     - tile outputs
     - ``scan_out[38]``, then the tiles' inputs
