Top placement and the flow's written constraints
================================================

Run P2 placed ``tourmalet_lsu`` on the tile's clock-tree views and ended at
-705.4 ps after the setup repair. Two kinds of path led the report, and neither
exists in sign-off's modes.

The first came from the flow's own constraint mode, which leaves ``scan_en`` and
``test_mode`` free. They were timed as core-clock inputs with half a period, so the
scan enable's buffer tree into the tiles missed by 271 ps, and ``test_mode`` met
pclk edges 8 ps after its launch (-705.4 ps at ``u_reset_ctrl.preset_delay_n``).
Both only change between tester cycles at 100 MHz, and sign-off holds both
constant, so the flow's mode now bounds them at one shift period.

Run P3 repeated the placement and read -209.0 ps at ``u_regfile.bist_start``, a
pclk-to-clk crossing that the SDC bounds at 1.176 ns. The flow's written SDC had
lost that bound::

   Startpoint: u_apb_slave.reg_addr[6]$_DFFE_PP_ (clocked by pclk)
   Endpoint: u_regfile.bist_start$_SDFF_PN0_ (clocked by clk)
   Path Group: clk

Its ``set_max_delay`` lists held only the macros, the tiles and the reset
synchronisers. The scan swap after the floorplan changes every other flop's master,
and a cell whose master changes drops out of the register lists that the SDC had
built, so every database the flow wrote afterwards carried the short lists. The same
placed database timed with the project's SDC read 82 pclk registers and met the
crossing. Reading the SDC again after the swap crashed OpenSTA
(``sta::PathDelay::mergeable``, signal 11), since the old bounds still pointed at
the swapped cells. The stages after the floorplan now read the project's SDC
itself in place of the one the floorplan writes.

Timed with the project's SDC, P3's placement read -15.1 ps and -0.047 ns. What is
left is the squash and commit broadcast into the farthest tiles (-15.1 ps at
``g_col[0].u_tile/ctl_cmt_iter[1]``) and the drain arbitration loop (-6.3 ps at a
queue head).

.. list-table::
   :header-rows: 1

   * - run
     - constraints read
     - WNS (ps)
     - TNS (ns)
     - worst endpoint
   * - P2
     - flow's written SDC
     - -705.4
     - -441.7
     - ``u_reset_ctrl.preset_delay_n``
   * - P2, timed again
     - project SDC, test controls bounded at 10 ns
     - -101.2
     - -4.56
     - drain queue 7 head
   * - P3
     - flow's written SDC
     - -209.0
     - -16.2
     - ``u_regfile.bist_start``
   * - P3, timed again
     - project SDC
     - -15.1
     - -0.047
     - ``g_col[0].u_tile/ctl_cmt_iter[1]``

Run P5 placed the top with the project's SDC in every stage after the floorplan. The
setup repair after placement started at -108.3 ps and ended at -5.1 ps and
-0.016 ns, with hold at +0.2 ps and 0.4% SLVT cells. The placement report's lines::

   setup_wns_ps -5.1
   setup_tns_ps -16.1
   hold_wns_ps 0.2
   slvt_pct 0.4

Both levels are now within the 59 ps (5% of the period) that placement was to
reach. The top's views of the tile still come from the tile's clock-tree database.
