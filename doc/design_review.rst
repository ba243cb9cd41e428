===========================
Tourmalet-LSU design review
===========================

The plan was reviewed against the requirements by working concrete cases
through it step by step, and the table keeps the result. Rows DR-1 to DR-13
come from the first review and rows R2-1 to R2-5 from a second review of the
fixed plan. Runs named ``+test=NAME`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A drain credit loop of 5 to 6 cycles with 4 credits drains 0.67 to 0.8
       stores per cycle, so the power-virus buffer overflows within about 160
       cycles
     - high
     - 8 credits and an 8-entry queue per tile, with the loop given edge by
       edge (6 cycles)
     - ``+test=virus``, 8 stores per cycle with the overflow flag clear
   * - DR-2
     - A commit in the cycle a store of that iteration is presented finds no
       entry, so the store is written waiting and never drains. A squash in
       the next cycle misses the store, and a duplicate drains after replay
     - high
     - Last committed tag register, so a store not younger than it is written
       committed. Squash also acts on the input registers and the match stage
     - ``+test=commit_squash``, commit and squash from 2 cycles before to 2
       after a store and a load. Murphi message model
   * - DR-3
     - With a full buffer a load matches only a draining entry, the entry's
       acknowledgment frees it in the same cycle, a new store is written there
       and the load's select returns the new store's bytes
     - high
     - A released entry takes no part in that cycle's match. The
       acknowledgment comes after the macro write
     - Murphi pipeline model. ``+test=virus`` data checks with a full buffer.
       ``+test=commit_squash``, a load in the cycle before each release
       while a new store takes the freed slot
   * - DR-4
     - Columns 0 and 1 both store to bank 0 every cycle. Each drains at half
       rate and overflows in about 64 cycles
     - medium
     - Interface rule that each cycle's stores target distinct banks, as
       loads do. Commit is global, so drains stay aligned
     - Stimulus assertion in every run. ``+test=errors`` breaks the rule and
       sees the overflow flag
   * - DR-5
     - A store of tag 5 in cycle 10 and a younger load of the same word in
       cycle 11. The load forwards correctly, but a check against loads of the
       two cycles before reports it, so every iteration of such a loop replays
     - medium
     - The check runs in the store's input-register cycle against the history
       and the load presented in the same cycle only
     - ``+test=forward`` and ``+test=misspec``, load and older store 0, 1
       and 2 cycles apart. Murphi pipeline model
   * - DR-6
     - Committed stores held by bank contention while tags advance by more
       than 128 look younger than a new load, which skips them and reads stale
       data. A squash could delete them
     - high
     - Committed and draining entries count as older than every load and are
       never squashed. Commit only after the covered loads have returned
     - ``+test=tag_window``, bank contention while tags advance more than
       128
   * - DR-7
     - A toggle handshake reset on one side only makes the core reload reset
       values in mid-traffic, or keep old values that APB reads as reset
       values. A BIST start toggle restarts March C- in traffic
     - high
     - Registers in the core domain, one four-phase level handshake per
       access reset on both sides by either reset, ``apb_pslverr`` during a
       core reset
     - ``+test=reset``, each reset alone in each cycle of an APB transfer
       with readback. ``+test=apb``
   * - DR-8
     - With ``SB_DEPTH`` at 40, a full power-virus buffer means about 34
       uncommitted loads, more than the 32-entry history
     - medium
     - Controller rule of at most 32 uncommitted loads. ``SB_DEPTH`` at most
       31 plus the 7 cycles by which a store outlives its load, so 38
     - ``+test=virus`` with a full buffer and the history flag clear.
       ``+test=errors`` overflows the history
   * - DR-9
     - ASAP7's only asynchronous-reset flop has no scan version, so
       asynchronously reset registers stay off the chains
     - medium
     - Asynchronous reset only in the reset synchronisers, bypassed by
       ``test_mode``. Synchronous reset everywhere else
     - Scan shift simulation through every chain. Count of non-scan flops
       equals the synchronisers
   * - DR-10
     - 590 ps outside plus a 650 ps tile budget leave 60 ps for a 250 um
       commit broadcast. The east request output needs 490 to 650 ps of top
       bus against a 400 ps tile budget
     - high
     - Commit and squash registered in the top and broadcast in the next
       cycle. Tile budgets derived from the top's wires (450, 650, 700, 550
       and 300 ps)
     - Flat timing at SS and FF across the hierarchy
   * - DR-11
     - With one feed point per bump, the macro column alone costs the top
       about 1.8%, over a 1.6% share, while the tile uses 0.1 to 0.2% of its
       0.8%
     - high
     - Shares of 0.5% for the tile and 1.9% for the top at the measured
       power. Feed at the M9 strap points under each 16 um pad, with bumps
       over the macro column
     - Sign-off check ``ir`` at both levels. Per-rail IR maps before and after the
       hot-spot work
   * - DR-12
     - Eight 63 um tiles and seven channels need 574 um on a 560 um die, and
       routed area growth puts the tile at 61 to 70% utilisation
     - medium
     - Tile outline from routed area, about 105 x 70 um, and a die of about
       170 x 640 um. The first placed run sets the final outline
     - CI floorplan check of 56% utilisation and channels of at most 10 um
   * - DR-13
     - The top holds about 18,000 cells before arbiters, tree and repair, and
       the macros' 50 ps hold requirement could add 2,300 to 11,700 hold
       buffers
     - medium
     - Top count recounted at the first synthesis. Macros clocked about
       50 ps ahead of their bank registers
     - Sign-off check ``size``. Hold at FF in flat timing
   * - R2-1
     - A load of tag 6 reads word X, iteration 6 is committed, and then a
       store of tag 5 to X arrives. The load has left the history, so no
       report is given and the stale data stands
     - high
     - Controller rule that a commit of ``c`` comes at least 4 cycles after
       every store older than ``c``, with no report left without its squash.
       Only stores of iteration ``c`` may follow its commit
     - Stimulus assertion in every run. ``+test=misspec``, a late store
       reported before its commit
   * - R2-2
     - Two columns alternate between two banks one entry out of phase.
       Round-robin arbitration locks them into two-thirds throughput
     - medium
     - Each store carries a 6-bit arrival stamp, and each bank grants the
       oldest head first, round robin among equally old heads
     - ``+test=drain_skew``, one drain per column per cycle, and rounds in
       which only the stamps give the grant order that later loads see
   * - R2-3
     - A store 128 tags after the last commit is taken as committed. Before
       the first commit the last committed register holds an arbitrary value,
       so a store can be written committed and drain early
     - high
     - Live tags stay 1 to 127 after the last committed tag (controller
       rule). A valid bit, cleared by reset, guards the last committed tag
     - ``+test=tag_window``. ``+test=reset``, stores before the first commit
       stay waiting
   * - R2-4
     - An asynchronous reset assertion reaches synchronous logic and the APB
       response directly, so they can see it at any point of a cycle
     - medium
     - Two plain flops after each reset synchroniser in the receiving clock.
       Every synchronous reset and the APB error response come from the last
       one, and the minimum reset length covers them
     - ``+test=reset`` at the minimum length, alone and together; the
       four-state reset simulation (``scripts/reset_four_state.py``) on the
       RTL and final netlists of both levels
   * - R2-5
     - The plan does not say which accesses a squash deletes, so a replay
       presented right after the squash may be deleted, or a squashed store
       kept and drained twice
     - high
     - A squash in cycle ``t`` acts on accesses presented in cycle ``t`` or
       earlier, and replays may start in cycle ``t+1``. The same boundary
       holds for commit
     - ``+test=commit_squash``, replays from the cycle after the squash
