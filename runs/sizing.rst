Store buffer depth and first cell counts
========================================

The specification sets ``SB_DEPTH`` at the first synthesis, within the history bound,
to bring the tile nearest 24,000 cells. The tile was synthesised with the flow's own
script at each depth below, and the power-virus run was tried at the largest ones.
Cells without buffers and ties are the count that sign-off's size check uses.

.. list-table::
   :header-rows: 1

   * - ``SB_DEPTH``
     - RTL
     - cells
     - buffers and ties
     - cells without them
     - ``+test=virus``
   * - 32
     - before the timing changes of 6d5523d
     - 20,796
     - not counted
     - not counted
     - pass
   * - 37
     - 6d5523d
     - 24,897
     - 1,408
     - 23,489
     - not run
   * - 38
     - 6d5523d
     - 25,821
     - 1,548
     - 24,273
     - pass
   * - 39
     - before 6d5523d
     - not synthesised
     - not synthesised
     - not synthesised
     - fails: more than 32 uncommitted loads with the commit lag of 32

38 is the depth nearest 24,000 that the bound allows. The bench's power-virus run at
39 stopped on its own stimulus check::

   BENCH FAIL virus cycle 182 (214.032 ns): stimulus rule: column 0: more than 32
   uncommitted loads

The top's own logic, with the eight tiles and sixteen macros as black boxes,
synthesised to 38,649 cells with 8,718 flops, against the planned 17,000 and the
21,000 to 25,000 first expected with the drain queues.
