Mutants and their survivors
===========================

``signoff``'s ``mutants`` check draws faults into the RTL and runs the bench on each.
Its bars are 85% of all drawn mutants and 70% of the control mutants caught (the
specification's 26 of 30 and 14 of 20). This record lists the survivors of the last
runs at both levels and what answers each.

Runs
----

- CI run on commit b0318dd (``make ci`` in a clean clone, 2026-12-25): tile 29 of 30 and
  17 of 20 control mutants caught; top 30 of 30 (one more proved equivalent) and 17 of
  20 control.
- Run M1, ``signoff run signoff/tourmalet_lsu.toml --only lock,design,bench,coverage,mutants``
  on the working checkout with the bench of this record's commit: top 30 of 30 (one
  more proved equivalent) and 18 of 20 control; bench 16 of 16, lock passed.
- CI run on commit 44d53a4, which holds that bench: the tile's survivors as on
  b0318dd, and the top's two, 90 and 97.

The changed bench was also run on the final netlists of T7 and P26:
``signoff run ... --only lock,gatesim`` passed 24 of 24 gate-level runs at each level
(top 162 s, tile 173 s), the ``+test=reset`` runs with the test-mode reset among them.

Survivors at the top
--------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 104 (control)
     - ``rtl/common/lsu_reset_sync.sv:26``: the core reset's ``pclk`` synchroniser
       passes 1 instead of ``rst_in_n`` when ``test_mode`` is high
     - Caught in M1. The interface states that ``test_mode`` bypasses the reset
       synchronisers, so a reset with ``test_mode`` high has defined behaviour, and
       the survivor showed that no run checked it. ``+test=reset`` now ends with a
       core reset with ``test_mode`` high: CTRL, written to 0x155 before it, must
       read 0x1ff after it, and an APB read of ID during it must get
       ``apb_pslverr``. The mutant fails the second (``test=reset`` in
       ``mutants.csv``). The README stated before this run that the interface left
       this reset free; it does not.
   * - 90 (control)
     - ``rtl/top/lsu_regfile.sv:101``: the register read data is loaded on every
       cycle, not only on an access
     - Changes ``apb_prdata`` only where the APB protocol leaves it undefined: in a
       write, and outside an access. Not observable by a legal master.
   * - 97 (control)
     - ``rtl/top/lsu_apb_slave.sv:72``: the write data register is loaded on every
       cycle of a transfer, not only at its start
     - APB holds ``apb_pwdata`` stable through a transfer, so the register takes the
       same value either way. Not reached by legal stimulus.

Survivors in the tile
---------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 21 (all)
     - ``rtl/tile/lsu_load_history.sv:70``: ``store_squashed`` held at 0
     - Equivalent in the tile's logic. A hit needs the entry's load to be younger
       than the store. If the squash covers the store, it then covers the entry
       too, and the entry's own ``remove`` term already blocks the hit. So
       ``store_squashed`` never decides a hit within the tag window.
   * - 101 (control)
     - ``rtl/tile/lsu_tile.sv:74``: the arrival stamp resets to 2, not 0
     - The stamp only orders drains between tiles. The bench runs the tile inside
       the top, where all eight tiles are built from the mutated module, so every
       stamp moves by the same 2 and the order does not change.
   * - 103 (control)
     - ``rtl/tile/lsu_sb_drain.sv:84``: the drain's output registers are not
       loaded during reset
     - Changes ``xb_dr_addr``, ``xb_dr_be``, ``xb_dr_data`` and ``xb_dr_stamp``
       after reset while ``xb_dr_valid`` is low, where the interface leaves them
       free.
   * - 107 (control)
     - ``rtl/tile/lsu_lh_oldest.sv:141``: ``mis_iter`` is loaded on every cycle,
       not only on a hit
     - Changes ``ctl_mis_iter`` only while ``ctl_mis_valid`` is low, where the
       interface leaves it free.

Each answer above comes from reading the RTL and the interface. Only 104's comes from
a run.
