Store buffer at the live-load bound
===================================

The interface lets the array controller keep up to 32 loads of a column
uncommitted, and in each cycle it counts only the loads that no commit or squash
presented in that cycle or earlier covers (Tourmalet-LSU interface, Controller
rules, rule 7). In the power-virus pattern, where the iteration presented in
cycle ``i`` is committed in cycle ``i + K``, the rule therefore allows a commit
distance ``K`` of 32. A store holds its buffer slot for ``K + 7`` stores
(Tourmalet-LSU specification, Store buffer depth), so at ``K`` = 32 the buffer
must have 39 entries. The interface has no backpressure, so with 38 entries a
controller that kept the rules then in force lost a store each time the buffer
was full.

Cause
-----

The bench's own stimulus check counted the load history without the commit of
the same cycle, so it counted ``K + 1`` loads against the limit of 32. It stopped
any run at ``K`` = 32 as a rule break, which is the line kept in the record Store
buffer depth and first cell counts. The power-virus run, the full-buffer pass of
``+test=commit_squash`` and ``+test=drain_skew`` took their commit distance from
``SB_DEPTH - 7``, which fills a buffer of any depth exactly. At 38 entries they
ran at ``K`` = 31 and passed, and never reached the rule's bound.

Fix
---

``SB_DEPTH`` is 39 from commit f8a14c3. The bench now counts live loads as rule 7
does, and takes the commit distance of those runs, and of the two-column overflow
in ``+test=errors``, from the interface's limit of 32 (``LIVE_LOADS``). The
full-buffer pass of ``+test=commit_squash`` fails at once if the buffer is not
exactly ``LIVE_LOADS + 7`` entries deep, because it cannot fill any other depth.

A new run, ``+test=virus_bound``, drives the pattern at the bound. After a
preload of all 2,048 words it runs 256 cycles. In cycle ``i`` every column ``k``
stores iteration ``T + i`` to a word of its own in bank ``(k + i) mod 8`` and
loads iteration ``T + i`` from a word that it stored 1 to 48 cycles earlier, and
iteration ``T + i`` is committed in cycle ``i + 32``. After the drain, every
stored word is read back through the column loads and checked against the
bench's memory image, and STATUS must read 0. The bench may have at most twelve runs,
so ``+test=bist`` now ends with the steps of ``+test=bist_fault`` (BIST with a
stuck-at cell, then again without it), and the bench list names
``+test=virus_bound`` in its place. Both levels' benches list the same runs.

The reference model now has 39 entries, and its self-test has a case at the
bound. It counted live loads as rule 7 does before, and the case shows it: at
``K`` = 33 its history overflows in every column.

Before and after
----------------

At commit 281b294 (38 entries) with this bench, ``signoff run
signoff/tourmalet_lsu.toml --only design,bench`` failed four runs, among them:

.. code-block:: text

   fail run/test=virus_bound: BENCH FAIL virus_bound cycle 645 (758.520 ns): column 0:
   load of cycle 637 addr 0x41b iter 198: expected 9395f8d92539e2c4 (known bytes ff)
   got d8977ef65b366beb

The run stops at 40 errors. Sign-off's build of the bench, run again with
``+max_errors=100000``, reads back 48 of the 2,048 words wrong and ends with the
flags of a buffer overflow in every column:

.. code-block:: text

   [1124] virus_bound: 2048 words read back, 48 wrong
   BENCH FAIL virus_bound cycle 1169 (1375.529 ns): virus_bound: STATUS 0x000000ff,
   expected 0 (no overflow or conflict)

The wrong words are those of the stores of pattern cycles 38, 77, 116, 155, 194
and 233, the same six in every column. Each reads back the data that the preload
wrote there, as column 0 shows:

.. code-block:: text

   BENCH FAIL virus_bound cycle 866 (1018.416 ns): column 0: load of cycle 858 addr 0x026
   iter 71: expected 582764759ebf45d2 (known bytes ff) got 3ea7892b10c19536
   BENCH FAIL virus_bound cycle 905 (1064.280 ns): column 0: load of cycle 897 addr 0x04d
   iter 110: expected c3a07cd578f7b69c (known bytes ff) got 33f3f1ca7a3c13c4

At the current design (39 entries) the same run passes at both levels:

.. code-block:: text

   [1124] virus_bound: 2048 words read back, 0 wrong
   PASS  bench        16 of 16 items passed, 97 s

.. list-table::
   :header-rows: 1

   * - run
     - old bench, 38 entries
     - this bench, 38 entries
     - old bench, 39 entries
     - this bench, 39 entries
   * - ``+test=virus``
     - pass (``K`` = 31)
     - fail, wrong load data from cycle 197
     - fail, stimulus rule at cycle 182
     - pass, 8.0 loads and 8.0 stores per cycle
   * - ``+test=virus_bound``
     - not in the bench
     - fail, 48 of 2,048 words, STATUS 0x000000ff
     - not in the bench
     - pass, 0 of 2,048 words wrong, STATUS 0
   * - ``+test=commit_squash``
     - pass (``K`` = 31)
     - fail, needs 39 entries, then wrong load data from cycle 1087
     - fail, stimulus rule at cycle 1073
     - pass
   * - ``+test=drain_skew``
     - pass (``K`` = 31)
     - fail, wrong load data from cycle 519
     - fail, stimulus rule at cycle 505
     - pass
   * - ``+test=errors``
     - pass
     - pass
     - pass
     - pass

The old bench at 39 entries is commit f8a14c3 under sign-off, and this bench at
both depths is under sign-off too (Verilator 5.046). The old bench at 38 entries
was a Verilator build of the same version outside sign-off, with a behavioural
model of the clock-gate cell.

The model's self-test passes its 12 cases. The bound case gives:

.. list-table::
   :header-rows: 1

   * - entries
     - ``K``
     - STATUS
     - stores lost in 120 cycles, per column
   * - 39
     - 32
     - 0
     - none
   * - 38
     - 32
     - 0x0000ff
     - cycles 38, 77 and 116
   * - 40
     - 33
     - 0x00ff00
     - none

The twelve runs took 20.0 to 23.3 s together (``rtl_simulation_s`` of two
bench runs at each level), and ``+test=virus_bound`` 0.5 to 0.9 s of them. The
bench's budget is 30 s.

``signoff run ... --only lock,design,bench,coverage,mutants`` passed at both levels
with this bench. Coverage was 100% of lines and branches at each level (top 629
lines and 176 branches, tile 219 and 66). The mutants check caught the following:

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - survivors
   * - top
     - 30 of 30
     - 18 of 20
     - 90, 97
   * - tile
     - 29 of 30
     - 17 of 20
     - 21, 101, 103, 107

The survivors are the ones already answered in the record Mutants and their
survivors. ``mutants.csv`` names ``+test=virus_bound`` as the catching run for 30
of the top's 50 mutants and 25 of the tile's. The check stops at the first run
that fails, in its own order, so other runs may catch these as well.

Not run
-------

Gate-level simulation, synthesis and the flow were not run at 39 entries for this
record. The bench's random traffic still holds back stores while its own
estimate of the buffer's fill is within four entries of ``SB_DEPTH``, so random
traffic does not bring the buffer to full.
