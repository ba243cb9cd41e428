Tile scan chains and the second routed tile
===========================================

Runs T4 to T6 take the tile from the stitched placement to sign-off. The chains are
stitched after global placement by ``flow/scan_stitch.tcl`` (4 chains of 1,552 and
1,553 flops), and the outline was shrunk for 56% after routing
(``ROUTED_GROWTH`` 1.115, core 114.26 x 76.41 um).

T4: hold repair ran out of buffers
----------------------------------

T4 ran from the working tree before commit 3bdfb1a, with the flops of each chain in a
plain serpentine through rows of the core. Placement met within 2 ps, but the hold
repair after the clock tree stopped::

    [INFO RSZ-0046] Found 4935 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -63.300 | -38470.504 | u_store_buffer.g_entry[1].u_entry.stamp[1]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 5679 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Nearly every miss was a shift input. The serpentine joined neighbours that hang on
different clock gates (66 in the store buffer alone), and the skew between two gated
branches at FF is larger than the clock-to-output of the launching flop. The SDFH
shift input has a negative hold time, so two flops on one leaf need no buffer.

The fix groups the flops of each clock domain by the clock net that reaches them (a
gate's output, or the ungated clock), orders the groups by their centres and the flops
of each group in a serpentine, and only then cuts the chains. A chain now changes clock
branch about 70 times, where the serpentine changed it at most of its steps.

T5: stitched by clock branch, routed, sign-off timing missed
------------------------------------------------------------

T5 (commit 3bdfb1a) cleared hold after the tree with a fifth of the buffers::

    [INFO RSZ-0046] Found 1051 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -72.526 | -7441.496 | u_store_buffer.g_entry[19].u_entry.stamp[5]$_DFF_P_/SI
        final |       0 |     965 |            0 |    +1.5% |  10.004 |   0.000 | u_return_pipe.rd_data[3]$_DFF_P_/SI

It routed with no router marker and no antenna violation, but the flow's final report
read -33.9 ps and ``signoff run signoff/lsu_tile.toml --only timing`` failed::

    fail setup/func/SS: -0.040381 ns (at least 0), rst_n to u_store_buffer.g_entry[20].u_entry.match[6]$_SDFF_PN0_/D; 104 of 12490 endpoints miss, by 1.484 ns in all
    fail slew/func/SS: 25 pins over; worst u_store_buffer.g_entry[27].u_entry.data[61]$_DFF_P_/SI 0.3576 ns (at most 0.32)
    fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2]

Hold passed at +2.8 ps. The setup misses run from ``rst_n`` (550 ps budget) through
the match registers' reset and enable logic. The flow repaired to zero slack on its
own parasitics, which read up to 40 ps better than extraction here, and its slew
repair left shift-input nets of the stitched chains just over the limit. The scan
outputs hung straight on the last flop's functional net, since the port buffers are
placed before the chains exist.

For T6 (commit a9d21ba) each scan output gets a buffer of its own when it is stitched,
and the tile's repair works to a 20 ps setup margin and 15% slew and capacitance
margins.

T6: margins and a threshold-voltage ECO
---------------------------------------

T6 (commit a9d21ba) resynthesised the tile (the load history's distance copy is now
written element by element, which Icarus needs; the netlist keeps 25,821 cells and
the same outline). The router took nine passes (15,738, 3,058, 2,565, 165, 73, 23, 11,
11, then 0 markers), and the flow's final report read 0.0 ps. Sign-off read -1.6 ps on
one endpoint, ``rst_n`` to ``u_store_buffer.g_entry[1].u_entry.match[6]``, with every
other check passing; the only other failure was the pending row for the now stitched
chains, which was removed.

The flow's extraction read that path 9 ps better than sign-off's, so
``flow/vt_eco.tcl`` swaps the cells of every setup path within 15 ps of a miss to their
SLVT twins on the routed database (45 cells in one round; the flow's setup went from
+7.3 to +18.9 ps, hold stayed +2.9 ps). The twins share the footprint, so only the GDS
is written again, and the ECO is a stage of ``make tile-route``. The whole
``signoff run signoff/lsu_tile.toml --record`` on the ECO'd tile then ended::

    figures: ... power_mw=10.686 period_ns=1.176 setup_slack_ns=0.009603 hold_slack_ns=0.002996 ...
    SIGNOFF PASS lsu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The project's own checks on that run: the scan shift simulation through the four
chains of the final netlist passed (94 s), the four-state reset simulation of the final
netlist passed, the SLVT share is 2.85%, the floorplan check holds the final layout at
55.8% utilisation, and the tile's drop at 1.25 times its power is 0.43% on VDD and
0.41% on VSS (tile alone, top left out).

.. list-table::
   :header-rows: 1

   * - figure
     - T4
     - T5
   * - hold endpoints after the tree
     - 4,935
     - 1,051
   * - hold buffers
     - 5,679, stopped
     - 965
   * - flow setup after routing (ps)
     - not reached
     - -33.9
   * - sign-off setup (ps)
     - not reached
     - -40.4
   * - sign-off hold (ps)
     - not reached
     - +2.8

.. list-table::
   :header-rows: 1

   * - figure
     - T6 before the ECO
     - T6 after the ECO
   * - sign-off setup (ps)
     - -1.6
     - +9.6
   * - sign-off hold (ps)
     - +3.0
     - +3.0
   * - SLVT share
     - not read
     - 2.85%
   * - verdict
     - FAIL (slack, and a stale pending row)
     - PASS
