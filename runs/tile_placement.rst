Tile placement and the controller inputs
========================================

Runs T1 to T3 took ``lsu_tile`` through placement at 850 MHz and then, in T3, through
the clock tree and global routing.

T1 placed the first RTL with ``SB_DEPTH`` at 32 and missed setup by 181.5 ps at global
placement, with 23.0 ns of total negative slack. Every failing path started at a
commit or squash input. Those arrive 450 ps into the cycle from the top's registers
and act in the same cycle, so the tile has about 660 ps for an 8-bit modular age
compare against every buffer and history entry, the OR over the entries, and the
next state. The timing report showed the compare mapped as a ripple of majority
cells::

   450.0  450.0 v input external delay
    50.6  526.8 v input136/Y (BUFx3_ASAP7_75t_R)
    45.9  672.2 v _28950_/Y (MAJx2_ASAP7_75t_R)
    62.1  734.4 v _28951_/Y (MAJx2_ASAP7_75t_R)
   ...
  1222.1   data arrival time
  -109.5   slack (VIOLATED)      u_load_history.overflow

The RTL was changed at the cause (commit 6d5523d). The age compare splits the tag in
two halves and forms both upper results at once, so the lower borrow only selects.
The history's valid bits no longer wait for the OR over all entries. The store
buffer's byte select became a five-level mux tree, and the misspeculation search
adds the store tag to every distance ahead of the minimum. The same commit set
``SB_DEPTH`` to 38 (see the Sizes and margins section of the specification).

T2 placed that RTL. Global placement read -129.1 ps, still on the controller inputs,
because the stage has no buffering yet and the inputs fan out to about 70 compares.
T3 added the flow's buffering and a setup repair after placement, and placement then
read -10.7 ps and -0.095 ns, with 0.4% SLVT cells. After the clock tree, with its own
repair, global routing read -2.7 ps and -0.012 ns with no overflow on any layer.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ns)
     - SLVT
   * - T1
     - global placement
     - -181.5
     - -23.0
     - 0.5%
   * - T2
     - global placement
     - -129.1
     - -5.70
     - 0.0%
   * - T3
     - placement and setup repair
     - -10.7
     - -0.095
     - 0.4%
   * - T3
     - clock tree and global route
     - -2.7
     - -0.012
     - not read

Not checked in these runs: hold after the clock tree, clock skew, and anything that
needs the routed layout.

The floorplan and scan check that CI runs (``scripts/check_floorplan.py``) passed 10
of 10 items on T3's placed tile. It was seen to fail once on a bad input: with
``col_ld_valid`` moved to the east edge it printed
``FAIL pin_sides: 1 misplaced, first col_ld_valid on east, expected west`` and exited
with 1, and a missing file and a corrupt database also stopped it with a non-zero
exit.
