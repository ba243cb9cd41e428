=======================
Tourmalet-LSU interface
=======================

This document specifies what you see at the ports and registers of
``tourmalet_lsu``, cycle by cycle, fully enough to write a self-checking
testbench and a reference model from it. The design itself is described in
Tourmalet-LSU specification.


Conventions
===========

Cycle ``n`` is the ``clk`` period between rising edges ``n`` and ``n+1``. A
request presented in cycle ``t`` is on its ports during cycle ``t`` and is
sampled at edge ``t+1``. An output "in cycle ``n``" is driven from a register
loaded at edge ``n``. "Cycle ``n`` after ``X`` rises" is the cycle that begins
at the ``n``-th rising edge after ``X`` rises.

Per-column ports are packed vectors, with column ``k`` in bits
``[k*W +: W]``. The ``col_*`` and ``ctl_mis_*`` ports connect straight to the
tile of their column, so the cycle numbers below hold at the top's pins.

Tag ``a`` is older than tag ``b`` when ``(b - a) mod 256`` lies in 1 to 127.
An access is "not younger than ``c``" when ``(c - a) mod 256`` lies in 0 to 127
and "not older than ``s``" when ``(a - s) mod 256`` lies in 0 to 127. A commit
of ``c`` covers the tags that are not younger than ``c``, and a squash of ``s``
covers the tags that are not older than ``s``.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 9 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 850 MHz in ``func``, 100 MHz in ``shift``
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``col_ld_valid``
     - in
     - 8
     - clk
     - Load presented, one bit per column
   * - ``col_ld_addr``
     - in
     - 8 x 11
     - clk
     - Word address. Bank is ``addr[2:0]``
   * - ``col_ld_be``
     - in
     - 8 x 8
     - clk
     - Byte enables, used for the misspeculation check only
   * - ``col_ld_iter``
     - in
     - 8 x 8
     - clk
     - Iteration tag
   * - ``col_st_valid``
     - in
     - 8
     - clk
     - Store presented
   * - ``col_st_addr``
     - in
     - 8 x 11
     - clk
     - Word address
   * - ``col_st_be``
     - in
     - 8 x 8
     - clk
     - Byte enables (bit ``i`` writes ``data[8i+7:8i]``)
   * - ``col_st_data``
     - in
     - 8 x 64
     - clk
     - Store data
   * - ``col_st_iter``
     - in
     - 8 x 8
     - clk
     - Iteration tag
   * - ``col_rd_valid``
     - out
     - 8
     - clk
     - Load data valid, 8 cycles after the load
   * - ``col_rd_data``
     - out
     - 8 x 64
     - clk
     - Load data, meaningful only with ``col_rd_valid``
   * - ``ctl_cmt_valid``, ``ctl_cmt_iter``
     - in
     - 1, 8
     - clk
     - Commit broadcast to every column
   * - ``ctl_sq_valid``, ``ctl_sq_iter``
     - in
     - 1, 8
     - clk
     - Squash broadcast to every column
   * - ``ctl_mis_valid``
     - out
     - 8
     - clk
     - Misspeculation report, one bit per column
   * - ``ctl_mis_iter``
     - out
     - 8 x 8
     - clk
     - Tag of the oldest misspeculated load
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - Transfer done, transfer error
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - Both 0 in ``func`` and 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40 each
     - clk, pclk
     - Scan chains, mapped in Tourmalet-LSU integration notes. Outside
       ``shift``, ``scan_out`` follows the last register of its chain and has no
       meaning

The interface has no backpressure. Every request is taken in the cycle it is
presented, unless its tile is disabled, BIST is running or the logic behind
the port is in reset.


Normal operation
================

Loads
-----

A load presented in column ``k`` in cycle ``t`` returns with
``col_rd_valid[k]`` high in cycle ``t+8``, forwarded or not. All eight bytes
are returned. Each byte is taken from the youngest store of the same column
that is older than the load, covers the byte and was presented in cycle
``t-1`` or earlier. Of two stores with one tag, the later one is the younger.
A committed or draining store counts as older than every load, whatever its
tag. A byte that no such store covers comes from the bank.
A word that was never written since power-up reads as undefined data.

Stores
------

A store presented in cycle ``t`` is forwarded to loads presented in cycle
``t+1`` and later. It waits in the buffer until a commit covers its tag, then
drains to its bank. A load of the same column always sees it, first by
forwarding and, once the buffer releases it, from the bank. When it is the
only committed store in the block, a store committed by a commit in cycle ``x``
reaches the macro at edge ``x+7``, and a load of another column presented in
cycle ``x+4`` or later reads the new data.

Commit and squash
-----------------

A commit or squash presented in cycle ``t`` is registered by the top at edge
``t+1`` and acts in every tile in cycle ``t+1``. It acts on the accesses
presented in cycle ``t`` or earlier. Accesses presented from cycle ``t+1`` on
are not deleted by the squash, so replays may start in cycle ``t+1``, and
stores presented from cycle ``t+1`` on see the new last committed tag.

A commit of ``c`` makes every waiting store not younger than ``c``
drainable, retires every history entry not younger than ``c`` and records
``c`` as the last committed tag. A later store that is not younger than the
last committed tag is written committed. No store is written committed by
this rule before the first commit after reset.

A squash of ``s`` deletes every waiting store and every history entry that it
covers, and drops a store or load that it covers in the input register.
Committed and draining stores are never deleted. A squashed load still returns
8 cycles after it was presented. Its data is defined but has no
meaning. A squashed store forwards to no load that survives the squash and
never reaches memory.

A commit and a squash in the same cycle both act.

Misspeculation reports
----------------------

With ``MIS_EN`` set, a store presented in cycle ``t`` is checked against every
load of its column that is younger, has the same word address and an
overlapping byte enable, and either is in the load history or was presented in
cycle ``t``. If any such load exists, ``ctl_mis_valid[k]`` is high in cycle
``t+3`` and ``ctl_mis_iter`` carries the oldest such load's tag. Each store
gives at most one report, so a column reports at most once per cycle. A store
dropped on a full buffer is still checked. A store that a squash drops is not.

A load presented in cycle ``p`` is in the history from cycle ``p+2`` until a
commit retires it or a squash deletes it, unless it found the history full.


Controller rules
================

The array controller must keep these rules. The tile does not check them, and
the testbench asserts them on its stimulus. A commit in cycle ``x`` is used
below.

#. The loads presented in one cycle target distinct banks, and so do the
   stores presented in one cycle.
#. Every load not younger than ``c`` was presented in cycle ``x-8`` or
   earlier, so its data is back by the commit. (The tile itself needs only
   that the load was presented by cycle ``x``.)
#. Every store older than ``c`` was presented in cycle ``x-4`` or earlier, so
   that its report, due in cycle ``x-1`` at the latest, is seen before the
   commit. Stores of iteration ``c`` itself may be presented at any time.
#. After a report of tag ``r`` in cycle ``y``, no commit that covers ``r`` is
   presented until a squash that covers ``r`` has been presented in cycle
   ``y-2`` or later. A squash in cycle ``y-2`` or ``y-1`` already covers the
   report, because the store behind it was checked before that squash acted.
#. A squash never names the last committed tag or an older one, nor a tag
   that a commit presented in the same cycle covers.
#. Every tag presented lies 1 to 127 after the last committed tag, or equals
   it for a store. Before the first commit, every live tag lies within 127 of
   the oldest one.
#. In every cycle ``x``, the loads of a column presented in cycle ``x`` or
   earlier that no commit or squash presented in cycle ``x`` or earlier covers
   number at most 32.
#. Within a column, stores arrive in non-decreasing tag order. After a squash
   of ``s``, a column whose last store was not older than ``s`` presents its
   next store not older than ``s``.
#. Every store finds a free slot (section Full store buffer). With one store
   per cycle and no drain held by contention, this holds when each store is
   committed at most ``SB_DEPTH`` - 7 cycles after it is presented, which is
   32 cycles with 39 entries.


Requests that meet
==================

Load and older store
--------------------

A store presented in cycle ``t`` and a load of the same column, same word and
overlapping bytes, with the load's tag younger than the store's:

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Load presented in
     - Load data
     - Report
   * - ``t-2`` or earlier
     - Without the store
     - In cycle ``t+3``, if the load is still in the history
   * - ``t-1``
     - Without the store
     - In cycle ``t+3`` (the load entered the history at edge ``t+1``)
   * - ``t``
     - Without the store
     - In cycle ``t+3`` (checked in the input register)
   * - ``t+1``
     - Forwarded from the store
     - None
   * - ``t+2`` or later
     - Forwarded, or from the bank once the store is released
     - None

A load whose tag equals the store's never forwards from it and is never
reported. A load that is older than the store never sees it. When a load runs
ahead of a store whose bytes do not overlap the load's byte enables, no report
is given, and the bytes outside the load's enables can be stale.

Commit and squash against each stage
------------------------------------

A commit of ``c`` or a squash of ``s`` presented in cycle ``t`` meets the
accesses of every column as follows. The commit column applies to accesses not
younger than ``c``, the squash column to accesses that the squash covers.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Access, and where it is in cycle ``t+1``
     - Commit
     - Squash
   * - Store presented in ``t+1`` or later
     - Written committed (last committed tag)
     - Not affected (a replay)
   * - Store presented in ``t``, in the input register
     - Written committed
     - Dropped, with no flag, no report and no forwarding
   * - Store presented in ``t-1`` or earlier, waiting in the buffer
     - Committed at edge ``t+2``
     - Freed at edge ``t+2``
   * - Store committed or draining
     - No change
     - Not affected
   * - Load presented in ``t+1`` or later
     - Not allowed (controller rules 2 and 6)
     - Not affected
   * - Load presented in ``t``, in the input register and match
     - Not allowed. If presented anyway it enters the history and stays
       until a later commit
     - Not entered in the history, not checked and no flag. Returns as usual
   * - Load presented in ``t-1``, in the select stage
     - Not allowed. If presented anyway it is retired at edge ``t+2``
     - Deleted from the history at edge ``t+2``. Returns as usual
   * - Load in the history
     - Retired at edge ``t+2``
     - Deleted at edge ``t+2``
   * - Load in the bank read or return stages
     - Returns as usual
     - Returns as usual

Reports around a squash
-----------------------

A squash presented in cycle ``t`` stops every report for the tags it covers
from accesses presented in cycle ``t`` or earlier, except the reports already
on their way. Reports in cycles ``t+1`` and ``t+2`` come from stores checked
before the squash acted and can still name a covered tag. From cycle ``t+3`` on,
a report names a covered tag only when a store and a load presented in cycle
``t+1`` or later meet.

Drain and read on one macro address
-----------------------------------

When a drain's write and a load's read reach one macro address at the same
edge, the read returns the old data. A load of the store's own column never
depends on this, because the store forwards until its release, and the write
lands four edges before the bank read of a load matched in the release
cycle. A load of another column reads the new data when its macro read (edge
``y+4`` for a load presented in cycle ``y``) comes at least one edge after the
write. The order between columns is otherwise free.

Two loads on one bank
---------------------

When loads of several columns address one bank in the same cycle, the lowest
column wins. Every load still returns 8 cycles later, the winner's data is
correct and the others' data is undefined. The bank's ``BANK_CONFLICT`` bit in
``STATUS`` is set. Every one of the loads enters its history and is checked
as usual.

Two drains on one bank
----------------------

Each bank writes one drain per cycle. Among the queue heads that target a bank,
the oldest arrival stamp wins, and a round-robin pointer chooses among equally
old heads (the exact rule is in Tourmalet-LSU specification, section Drain
path). The other drains wait in their queues, and no flag is set. When two
columns store to one address, the order of their writes is free, because no
order is kept between columns.

Full store buffer
-----------------

Each column's store buffer has ``SB_DEPTH`` = 39 slots. A store presented in
cycle ``t`` is written at edge ``t+2`` if a slot is free then. A slot released
by an acknowledgment in cycle ``t+1`` counts as free. Otherwise the store is
dropped, it neither forwards nor reaches memory, and the column's
``SB_OVERFLOW`` bit is set. It is still checked for misspeculation.

Full load history
-----------------

A load presented in cycle ``t`` enters the history at edge ``t+2`` if an entry
is free. An entry retired or deleted in cycle ``t+1``, by a commit or squash
presented in cycle ``t``, counts as free. Otherwise the load is not recorded and
the column's ``LH_OVERFLOW`` bit is set. The load still returns its data, but
no later store can report it.


Drain credit and acknowledgment loops
=====================================

These loops run inside the block between each tile and the drain switch. You
see them through drain throughput, through the timing of a full buffer, and in
a reference model. A drain leaves the tile at edge ``D`` and is granted at
edge ``G``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Event
   * - ``D``
     - Tile loads its drain register with the oldest committed entry, if its
       credit counter is non-zero, and decrements the counter. The entry
       becomes draining and keeps forwarding
   * - ``D+1``
     - Top drain input register for the tile
   * - ``D+2``
     - Entry written into the tile's 8-entry queue
   * - ``G`` (``D+3`` at the earliest)
     - Bank write register loaded and queue head popped. The tile's credit
       pulse is high in cycle ``G``
   * - ``G+1``
     - Macro samples the write. The acknowledgment pulse is high in cycle
       ``G+1``. Tile registers the credit
   * - ``G+2``
     - Credit counter incremented. Tile registers the acknowledgment, so cycle
       ``G+2`` is the release cycle ``m``. The entry takes no part in the
       match of cycle ``m``
   * - ``G+3``
     - Entry slot free and can be rewritten. Earliest drain on the returned
       credit

The credit loop is 6 cycles with an immediate grant, and every tile starts
with 8 credits. A load matched in the release cycle ``m`` reads the macro at
edge ``m+3 = G+5``, after the write at ``G+1``. With no contention, a commit
presented in cycle ``x`` that covers the oldest waiting store gives ``D = x+3``,
``G = x+6`` and the release cycle ``x+8``. A full buffer then takes a store
presented in cycle ``x+7``.

While BIST runs, no grant is given. A tile then stops draining after 8 drains,
and its committed stores wait in the buffer.


Registers
=========

The registers are in the core domain and are reached over APB. Offsets are
byte addresses on ``apb_paddr``, decoded in full. Reserved bits read as 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 14 9 13 14 40

   * - Offset
     - Register
     - Access
     - Bits
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - [31:0]
     - 0x544C_0001
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - [7:0] ``TILE_EN``
     - 0xFF
     - Bit ``k`` enables column ``k``
   * -
     -
     -
     - [8] ``MIS_EN``
     - 1
     - Enables misspeculation reports in every column
   * - 0x008
     - ``STATUS``
     - W1C
     - [7:0] ``SB_OVERFLOW``
     - 0
     - Column ``k`` dropped a store on a full buffer (bit ``k``)
   * -
     -
     -
     - [15:8] ``LH_OVERFLOW``
     - 0
     - Column ``k`` found its load history full (bit ``8+k``)
   * -
     -
     -
     - [23:16] ``BANK_CONFLICT``
     - 0
     - Bank ``b`` saw two loads in one cycle (bit ``16+b``)
   * - 0x00C
     - ``BIST_CTRL``
     - RW
     - [0] ``START`` / ``BUSY``
     - 0
     - Write 1 to start BIST. Reads 1 while BIST runs
   * - 0x010
     - ``BIST_STATUS``
     - RO
     - [0] ``DONE``
     - 0
     - Set when BIST ends, cleared at its start
   * -
     -
     -
     - [1] ``FAIL``
     - 0
     - Any macro failed, valid with ``DONE``
   * -
     -
     -
     - [31:16] ``MACRO_FAIL``
     - 0
     - The lower macro of bank ``b`` failed (bit ``16+2b``), or the upper
       one (bit ``17+2b``)

``STATUS`` bits are sticky. A bit is set in the core by edge ``t+4`` for an
event caused by a request presented in cycle ``t``. Writing 1 to a bit clears
it, and a new event in the same cycle as the clear wins, so no event is lost. A column with
``TILE_EN`` clear ignores its loads and stores (no data, no flag, no report),
while commits, squashes and drains go on. A change of ``CTRL`` takes effect in
a core cycle inside the write access, so the affected columns (those whose
``TILE_EN`` bit changes, and every column when ``MIS_EN`` changes) must present
no request from the write's setup phase until it completes. A load taken
earlier returns as usual.

APB transfers
-------------

The slave follows the APB protocol with wait states. Each access crosses into
the core as one four-phase handshake, so ``apb_pready`` is low in the access
phase until the core has served it. The number of wait states depends on the
clock phases and is at most 12 ``pclk`` cycles in ``func``. An access to an
offset that the table does not list completes within the same bound with
``apb_pslverr`` high, read data 0 and no write. A write to a read-only register
is ignored without an error.

An access while the core is in reset, as seen through the core reset's
synchroniser in the ``pclk`` domain, completes in its first access-phase cycle
with ``apb_pready`` and ``apb_pslverr`` high and read data 0. It writes
nothing.


BIST
====

Writing 1 to ``BIST_CTRL[0]`` while BIST is idle starts it. ``BUSY`` rises and
``DONE``, ``FAIL`` and ``MACRO_FAIL`` clear. A write while BIST runs, or a
write of 0, has no effect. BIST runs March C- (up w0; up r0,w1; up r1,w0; down
r0,w1; down r1,w0; down r0) on all sixteen macros in parallel, then writes a
pattern with alternating byte masks over a known background and reads it back.
At the end ``BUSY`` falls, ``DONE`` rises and every failing macro's bit is set.
The macros' contents are undefined after BIST.

``BUSY`` rises 2 ``clk`` cycles after the core takes the start write, and
``DONE`` rises 2,057 cycles after ``BUSY`` rises (7 quiet cycles, 2,048 cycles
of macro access and one cycle each to flush and check). ``DONE`` is therefore
set at most 2,059 ``clk`` cycles, about 2.42 us in ``func``, after the start
write completes, and you can base a software time-out on that count.

While BIST runs, every column ignores its loads and stores, and drain grants
are held. Commits and squashes still act. Because BIST starts and ends at core
cycles that you see only through APB, the outcome of a request is defined as
follows:

- A request presented after the start write completes and before the setup
  phase of an access that still reads ``BUSY`` = 1 or ``DONE`` = 0 is
  ignored.
- A request presented after an access that reads ``DONE`` = 1 completes is
  taken.
- A request presented from 8 ``clk`` cycles before the start write's setup
  phase until the write completes may be taken or ignored, and a load taken
  then can return undefined data. So may a request presented after the last
  read that shows BIST running and before a read that returns ``DONE`` = 1
  completes.

Held drains resume after BIST and write over the BIST contents. A core reset
stops BIST and clears ``BUSY`` and ``DONE``. An APB reset alone does not
affect it.


Resets
======

Each reset is asserted asynchronously and released through a synchroniser and
two plain flops in each clock domain. Either reset must stay low for at least 8
``pclk`` periods (80 ns), alone or together, with both clocks running. That
covers every reset pipeline and both halves of the APB handshake.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - What
     - ``rst_n`` alone
     - ``presetn`` alone
     - Both
   * - Tiles, buffers, histories, queues, crossbars
     - Reset. Stores in buffers and queues are lost, and a granted write may
       or may not land
     - Not affected. Traffic goes on
     - Reset
   * - Macro contents
     - Kept, apart from that write
     - Kept
     - Kept, apart from that write
   * - ``CTRL``, ``STATUS``, BIST
     - Reset values. BIST stops
     - Kept. BIST goes on
     - Reset values
   * - Last committed tag
     - Invalid until the next commit
     - Kept
     - Invalid
   * - APB transfer in flight
     - Completes normally or with ``apb_pslverr`` (free)
     - Abandoned. A write in it takes effect once or not at all
     - Abandoned
   * - APB access during the reset
     - ``apb_pslverr`` at once
     - Not taken (the master is in reset too)
     - Not taken

Around a reset you see the following at the ports:

- ``col_rd_valid`` and ``ctl_mis_valid`` are 0 from the 5th rising ``clk``
  edge after ``rst_n`` falls until traffic resumes. Before that edge they can
  still pulse, and their data then carries no guarantee.
- A load or store presented in cycle 5 after ``rst_n`` rises is taken, and
  anything presented earlier is ignored. A commit or squash is taken from
  cycle 4. If the synchroniser resolves one edge late, each of these moves one
  cycle later. With ``rst_n`` released away from a ``clk`` edge, simulation
  always gives cycles 5 and 4.
- An APB access whose setup phase is in ``pclk`` cycle 4 after ``presetn``
  rises, or later, is served. An access whose setup phase is in ``pclk`` cycle
  1 to 3 after ``presetn`` rises waits until the slave leaves reset and is then
  served, within the same bound (section APB transfers). After ``rst_n``
  alone, an access whose setup phase is in ``pclk`` cycle 4 after ``rst_n``
  rises, or later, is served normally, and earlier ones can get
  ``apb_pslverr``. Each moves one cycle later if its synchroniser resolves
  late.


Test mode
=========

In ``func`` hold ``scan_en`` and ``test_mode`` at 0. In ``shift`` hold both at 1,
run both clocks at 10 ns and hold ``rst_n`` and ``presetn`` high. ``test_mode``
bypasses the reset synchronisers and ``scan_en`` opens every clock gate.

With ``test_mode`` at 1 and ``scan_en`` at 0, a reset reaches the registers through
the plain flops after each synchroniser only, so the tester controls it directly.
It clears what it clears in ``func``, and an APB access during a core reset gets
``apb_pslverr`` as in ``func``. The bench's ``+test=reset`` run checks both.
