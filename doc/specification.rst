===========================
Tourmalet-LSU specification
===========================

Tourmalet-LSU is the load-store subsystem of a CGRA with eight memory columns.
Each column has its own speculative load-store tile, which accepts one load and
one store every cycle, holds stores until the array commits their loop
iteration, forwards them to younger loads and reports loads that read too
early. The tiles share 16 KB of SRAM, built from sixteen 128 x 64 macros in
eight word-interleaved banks, through crossbars in the top level. The block is
built in ASAP7 and runs at 850 MHz at SS, 0.63 V, 100 C.

This document is the block owner's plan. What you see at the ports and
registers is specified, cycle by cycle, in Tourmalet-LSU interface. Figures
marked (estimate) rest on hand calculation or on the macro's typical-only
timing view and are replaced by measured figures as the flow produces them.


Levels, clocks and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Item
     - Name
     - Notes
   * - Top level
     - ``tourmalet_lsu``
     - Banks, crossbars, drain switch, APB, BIST and resets, with eight tile
       instances and sixteen macros
   * - Hardened partition
     - ``lsu_tile``
     - One per memory column, hardened once and placed eight times (the top
       never overrides a tile parameter)
   * - Core clock
     - ``clk``
     - 1.176 ns in ``func``, 10 ns in ``shift``
   * - APB clock
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - Modes
     - ``func``, ``shift``
     - ``shift`` holds ``scan_en`` and ``test_mode`` at 1 with both clocks at
       100 MHz
   * - Resets
     - ``rst_n``, ``presetn``
     - Active low, asserted asynchronously, released through a synchroniser
       in each clock domain
   * - Macro
     - ``fakeregfile_128x64``
     - ASAP7 platform 1R1W register file with a 64-bit write mask, 8.36 x
       33.6 um, every signal pin on its west edge (M4), typical timing view
       only

Every register is rising-edge triggered and takes a synchronous, active-low
reset from its domain's synchronised reset. The only exception is the pair of
flops in each reset synchroniser, which clear asynchronously, because no ASAP7
scan flop has an asynchronous reset. ``test_mode`` bypasses the synchronisers,
so every other register is on a scan chain. SRAMs, clock gates and
synchronisers sit behind wrappers.


Ordering rules
==============

Every access carries an 8-bit iteration tag. Tag ``a`` is older than tag ``b``
when ``(b - a) mod 256`` lies in 1 to 127. "Not younger than ``c``" means
``(c - a) mod 256`` lies in 0 to 127, and "not older than ``s``" means
``(a - s) mod 256`` lies in 0 to 127. A load and a store with the same tag are
not ordered against each other, so a load never forwards from, and is never
reported against, a store of its own iteration.

Dependent accesses stay in one column, and no order is kept between columns.
Within a column the rules are these:

- Stores arrive in non-decreasing iteration order. After a squash of ``s``, a
  column whose last store was not older than ``s`` presents its next store not
  older than ``s``.
- Loads may run ahead of older stores. Each load returns, byte by byte, the
  data of the youngest store that is older than the load and covers that byte,
  else the bank's data. All eight bytes are returned whatever the load's byte
  enables.
- A store that arrives after a younger load of an overlapping byte (same word
  address, overlapping byte enables) is a misspeculation. The tile reports the
  oldest such load's tag for replay.
- A commit of ``c`` makes every store not younger than ``c`` drainable and
  retires every load-history entry not younger than ``c``. The tile keeps the
  last committed tag, with a valid bit cleared by reset, and writes a store
  that arrives after its iteration's commit as already committed.
- A squash of ``s`` deletes every waiting store and every load-history entry
  not older than ``s``. It acts on accesses presented up to the cycle of the
  squash, in the buffers and in the input registers, so that replays presented
  from the next cycle on arrive in a clean tile.
- A committed or draining store counts as older than every load and is never
  squashed, whatever its tag. A drain held up by bank contention can outlive
  the 127-tag window, and this rule keeps such a store visible to later loads.

Controller rules
----------------

The array controller must keep the following rules. The tile does not check
them, and the testbench asserts them on its own stimulus. Tourmalet-LSU
interface, section Controller rules, gives each one in cycles at the pins.

#. Loads in one cycle target distinct banks, and so do stores in one cycle.
   Commit is global, so drains then stay aligned and each bank sees at most one
   drain per cycle in steady state.
#. A commit of ``c`` comes only after every load not younger than ``c`` has
   returned its data.
#. A commit of ``c`` comes only after every store older than ``c`` has been
   presented and its misspeculation report time has passed. Only stores of
   iteration ``c`` itself may arrive after the commit of ``c``.
#. After a misspeculation report for tag ``r``, no commit of a tag not younger
   than ``r`` is issued until a squash that covers ``r`` has followed.
#. A squash never names the last committed tag or an older one, nor a tag
   that a commit presented in the same cycle covers.
#. Every live tag lies 1 to 127 after the last committed tag (or within 127 of
   the oldest uncommitted tag before the first commit). Stores of the last
   committed iteration itself are also allowed.
#. At most 32 loads per column are uncommitted, the depth of the load history.
#. Every store finds a free slot in the store buffer. With one store per cycle
   and no drain held by contention, this holds when each store is committed at
   most ``SB_DEPTH`` - 7 = 32 cycles after it is presented (section Store
   buffer depth).

Errors
------

A store that finds the buffer full, a load that finds the history full, and a
second load to one bank in one cycle are errors. Each sets a sticky status
flag. The store or the history entry is dropped, and the losing load's data is
undefined. Tourmalet-LSU interface, section Requests that meet, gives the
outcome of each.


Tile microarchitecture
======================

A tile has a load input register and a store input register on its west edge
(gated by the tile enable), a store buffer with its compare array and byte
select, a load history with the misspeculation check, a drain unit with its
credit counter, and a return pipeline that lays forwarded bytes over bank
data. A free-running 6-bit cycle counter stamps each store with its arrival
cycle, and the drain switch uses the stamp to grant older drains first.

The store buffer has ``SB_DEPTH`` entries, planned at 32. It is a circular
queue in arrival order, so entry order is also iteration order. Each entry
holds the word address (11 bits), data (64), byte enables (8), tag (8), stamp
(6) and a state (free, waiting, committed, draining). A squash frees a suffix
of waiting entries and moves the tail back. ``SB_DEPTH`` is 39, the depth
derived under Sizes and margins, which keeps every store at the longest commit
distance that the controller rules allow. The first synthesis, with 38
entries, gave the tile about 24,300 cells without buffers and ties (25,800
with them), against 23,500 at 37. Each entry writes through its own clock
gate.

The load history has 32 entries (address, byte enables, tag and a valid bit)
with free-slot allocation. Its depth is fixed by the controller rule on
uncommitted loads, not by ``SB_DEPTH``.

Load pipeline
-------------

A load presented in cycle 0 is captured at edge 1. Edge ``k`` ends cycle
``k - 1``.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Tile
     - Top
   * - 1
     - West input register
     -
   * - 2
     - Match against every entry (address, age, byte), registered per entry
       and byte. East request register (``xb_ld_*``). History entry written
     -
   * - 3
     - Select of the youngest older match per byte, forwarded bytes and mask
       registered
     - Bank read address register (request crossbar)
   * - 4
     - Forwarded bytes in a delay line
     - Macro samples the read address
   * - 5
     -
     - Bank output register, upper or lower macro chosen by the delayed
       ``addr[10]``
   * - 6
     -
     - Read crossbar register at the tile's east edge
   * - 7
     - East input register for bank data
     -
   * - 8
     - West output register, forwarded bytes laid over bank bytes
     -

Every load, forwarded or not, returns its data 8 cycles after it is presented,
which is within the specification's limit of 9. Bank ``b`` holds the words
with ``addr[2:0] = b``, the macro row is ``addr[9:3]`` and ``addr[10]``
selects the upper macro of the pair.

A store presented in cycle ``t`` sits in the input register in cycle ``t+1``
and is written at the buffer's tail at edge ``t+2``. It takes part in the match
of loads presented from cycle ``t+1`` on. The misspeculation check runs in
cycle ``t+1`` against every history entry and against the load in the input
register, which is the load presented in cycle ``t``. Hits and tag distances
are registered at edge ``t+2``, and the oldest hit drives the report register
at edge ``t+3``. A load presented in cycle ``t+1`` or later forwards from the
store and is never reported against it.

The select reads the entries that the match chose one cycle earlier, so no
entry may change between the two. An entry whose release is registered in
cycle ``m`` takes no part in the match of cycle ``m`` and can be rewritten at
edge ``m+1``. Its acknowledgment therefore comes after the macro write, so the
bank read of any load matched in cycle ``m`` (edge ``m+3``) already sees the
store. A squash can also free an entry between the match and the select of a
load, and a store can be written into that slot at the same edge. Only a load
that the same squash covers can have matched that entry, and its data has no
meaning, so the rule holds for every load that survives the squash.

Drain path
----------

The drain unit loads the oldest committed entry into the drain register when
its credit counter is non-zero. The entry becomes draining and keeps
forwarding until its acknowledgment. The drain passes a top input register and
the tile's 8-entry queue in the drain switch, and the bank arbiter grants it
three edges after it left the tile at the earliest. The grant loads the bank
write register and pulses the tile's credit. The macro takes the write at the
next edge, when the acknowledgment pulses. Credits and acknowledgments are
separate one-cycle pulses from registers in the top, each registered again at
the tile's east edge. Tourmalet-LSU interface, section Drain credit and
acknowledgment loops, gives the loops edge by edge.

The stamp of a store is the value of the tile's 6-bit cycle counter in the
cycle the store was presented. Every tile's counter leaves reset at the same
edge, so stamps compare across columns. Each bank arbiter considers the queue
heads that target it. A head is eligible when no other requesting head has an
older stamp (stamp ``i`` is older than ``j`` when ``(j - i) mod 64`` lies in 1
to 31), and every head is eligible if that rule leaves none. The grant goes to
the first eligible column at or after the bank's round-robin pointer, counting
upward with wrap, and the pointer then moves to the column after the granted
one. Every pointer resets to column 0. Oldest-first granting keeps two
columns that alternate between banks one entry out of phase from locking into
two-thirds throughput.


Top microarchitecture
=====================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Request crossbar
     - Each tile's request runs on a north-south bus. Bank ``b`` takes the
       lowest column whose request has ``addr[2:0] = b`` into its read address
       register. A second request to the bank in that cycle sets the bank's
       sticky conflict flag, and the other load's data is undefined
   * - Banks
     - Eight banks of two macros. The read address register drives both
       macros, with the read enable on the selected one only. Byte enables
       expand to the 64-bit write mask. One read and one write per bank per
       cycle
   * - Read crossbar
     - Each bank's output register drives a north-south bus. The register at
       each tile's east edge selects the bank named by that tile's delayed
       request
   * - Drain switch
     - At mid-height of the top column. One input register and one 8-entry
       queue per tile, one arbiter and write register per bank, credit and
       acknowledgment registers per tile
   * - Controller inputs
     - ``ctl_cmt_*`` and ``ctl_sq_*`` are registered in one copy per tile,
       beside the tile, and reach the tile in the next cycle. ``col_*`` and
       ``ctl_mis_*`` connect the top's ports straight to the tile ports
   * - APB slave and registers
     - The slave runs on ``pclk`` and forwards each access to the register
       file on ``clk`` as one four-phase level handshake, request and
       acknowledgment each through a two-flop synchroniser
   * - BIST
     - March C- on all sixteen macros in parallel, then a masked-write check.
       Started and read over APB. While it runs the tiles are disabled and
       drain grants are held
   * - Resets
     - A synchroniser and two plain flops per reset in each domain, and one
       more register per tile for the tile reset

A read and a write to one macro address in one cycle return the old data.
The project's macro model behaves the same way.

The registers live in the core domain, so what APB reads back is what the
core uses. Both halves of the handshake are reset by either reset, each reset
synchronised into the other domain, so a reset of one side abandons a
transfer cleanly and a write never takes effect twice.


Floorplan
=========

Data flows west to east and back. The tiles stack north-south along the west
edge of the die, with a channel of at most 10 um between them. East of them
runs the top-logic column, which carries the north-south crossbar buses, the
drain switch at mid-height and the APB and BIST logic. The macro column sits
at the east edge, sixteen macros stacked north-south in R0 so that their pins
face the top logic, and the two macros of bank ``k`` sit beside tile ``k``.
A strip of about 10 um between the die's west edge and the tiles carries a
buffer for every column port and the commit and squash broadcast. Its rows
end 5 um short of the tiles, as every macro's do.

.. list-table:: Planned outline (estimate until the first placed run)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Tile
     - 105 x 70 um, long side east-west
   * - Tile pitch
     - 80 um (70 um tile and 10 um channel)
   * - Top-logic column
     - about 45 um wide
   * - Macro column
     - 8.36 um of macro with its halo, at the east edge
   * - Die
     - about 170 x 640 um

Inside the tile the request and store inputs, the read data outputs and the
controller ports are on the west edge. Bank-side ports, clock, reset and scan
are on the east edge. The store buffer and compare array sit in the middle,
the load history near the west edge and the return pipeline along the path
from east to west.

On the die, PE-column and controller pins are on the west edge in front of
their tile's pins, with ``ctl_cmt_*`` and ``ctl_sq_*`` at mid-height beside
their registers. APB, scan, test, ``pclk``, ``presetn`` and ``rst_n`` are on
the south edge. ``clk`` enters at mid-height on the east edge, between the
macros of banks 3 and 4.


Clocking
========

The top clock tree is a north-south trunk in the top-logic column with one tap
per tile row. Each tap drives the tile's clock pin, the row's top registers
and its two macros. The top registers are balanced against the tile's own
insertion delay, which the tile's timing view gives, so that skew across the
hierarchy stays within the specification's 100 ps.

The trunk is placed by the flow before the tree builder runs. It is a balanced
tree of BUFx16f buffers from the ``clk`` pin to the eight taps, each tap beside its
tile's clock pin. A tap drives the tile's clock pin and a band buffer, and the tree
builder clocks the row's top registers and clock gates below that band buffer. A row
without top registers has no band buffer. After the tree is built, delay buffers go
in ahead of each band buffer until the mean arrival at the row's registers is within
8 ps of the tile pin's arrival plus the tile's mean insertion delay at SS, which the
flow writes beside the tile's views.

The macros are clocked about 50 ps ahead of their bank registers. That meets
the macros' 50 ps hold requirement on all 144 inputs of each macro (2,304 in
all) without a buffer on each, and gives the macro read path the same margin
toward the bank output register. Each macro has a clock driver of its own beside its
clock pins, fed from the tree net whose arrival is nearest that target, because the
two 25 fF clock pins would slow a leaf of the tree. The project's flat timing and skew
scripts measure the offset.

The trunk's nets are routed on a rule of their own: the default width and twice the
spacing on M2 to M7. Its levels run 84 and 168 um on M5 through the top-logic column,
beside the crossbars' wires. At the default rule the extracted delay of a level came
out 12 to 17 ps longer in the branches through the die's middle than the global
route's estimate, and 5 ps or less at the ends, which put tiles 2 and 3 about 30 ps
after tiles 0 and 7 (run P25). Twice the spacing keeps signal wires off the
neighbouring tracks, which carried the difference in coupling. The width stays at the
default because M4 to M7 allow only the widths of their width tables (M4 and M5: 0.024,
0.12 um and up; M6 and M7: 0.032, 0.16 um and up); run P28's rule of twice the width
(0.048 and 0.064 um) was not among them, and it left Rect Only markers where an M5 wire
of that width ended on a via. Each tap drives only its tile's clock pin and one
BUFx4f beside the trunk, which feeds the band buffer wherever the tree step placed it,
so that the eight taps carry the same load.

The tree builder balances each band only coarsely. The clock is therefore balanced
once more on the global route's parasitics, after the global route's repairs, so that
detailed routing routes the balanced tree once. Every leaf driver whose registers are
clocked more than 12 ps before the earliest tile's registers (its clock pin plus the
tile's insertion delay) gets BUFx4f delay buffers at its input, up to that arrival. A
register file more than 60 ps ahead of its bank registers is delayed to the planned 50
ps; one BUFx4f is about 20 ps at SS, so each lands 40 to 60 ps ahead. No clock is made
earlier. The same balance runs again on the extracted, detail-routed top, where it
adds buffers only to a group that routing left more than 12 ps early; their nets are
routed and the design is extracted again before the timing repair that follows. A
register file's clock driver is fed from a tree net whose arrival plus its wire to the
driver, at 1 ps per um, is no later than the target; delay buffers then bring it to
the target.

Skew across the hierarchy is the spread of clock arrival over every register of
the flat design, the tiles' included, with each register file counted at its
arrival plus the planned 50 ps lead. The spread must stay within 100 ps at SS and
at FF, for late and early arrivals alike.

Every clock gate is an integrated clock gate behind the clock-gate wrapper,
and ``scan_en`` opens every gate in ``shift``.


Power
=====

The tile has M1 and M2 follow-pin rails, M5 and M6 straps, and its supply pins
on M6. It routes signals on M2 to M6. The top adds M7 straps over the whole
die, which connect to the tile pins and to the macro grids (M5 over the
macros' M4 pins), and M8 and M9 straps fed from bumps. The bumps of both rails
stand on one array at 50 um pitch over the whole die, the macro column included,
and neighbours along a row or a column belong to opposite rails, so each rail's
own bumps are 71 um apart on the diagonals. The columns stand 50 um apart,
counted west from the macro column, and the 14 rows are centred on the die
(from y = 11.3 um), which gives 56 bumps, 28 of each rail. Each bump is a 16 um
pad, and the IR analysis feeds each rail at
the M9 strap points under each pad. The top routes signals on M2 to M7.

The specification's IR limit is 3% per rail at 1.25 times the power-virus
power. Static drop scales with current, so the limit at the measured power is
3% / 1.25 = 2.4%. It is shared as 0.5% inside the tile and 1.9% from the bumps
to the tile pins and top cells, because the drops of the two levels add. The
tile's own drop is 0.35% on VDD and 0.41% on VSS (run T11), while the macro
column alone costs the top about 1.8% with one feed point per bump (estimate,
24 mW over a 50 x 560 um column). Each macro is taken at 1.5 mW, an estimate, which is about
5 W/mm2 over its 281 um2.

The compare array was the expected hot spot, and its straps compete with its M5 and
M6 fan-in. The power-virus IR maps of the signed-off runs (tile T7, top P26) put the
hot spots elsewhere, and dividing one layer's resistance by ten at a time in sign-off's
own IR analysis found their causes (``runs/closure.rst``):

- Top-logic column, mid-height (9.21 mV VDD, 7.28 mV VSS on P26): about half the drop
  is in the feed from the bumps (M7 to M9), the rest in the M5 straps, the M2-M5 via
  stacks and the rails. The column's M5 and M6 straps are at half the die's pitch (2.7
  um), found from the placed tiles' east edge and the register files' west edge; the M5
  straps take 60 of the column's 958 M5 tracks, where P26's routed wires fill about 470
  at mid-height. The M8 and M9 straps are 2.0 um wide, the layers' maximum, at the same
  8 um pitch, which costs no signal track. Measured on P26's database with sign-off's
  powers and feed points, the die's worst drop falls from 9.21 to 5.93 mV on VDD and
  from 7.28 to 5.25 mV on VSS.
- Tile, bands about 15 um deep along the west and east pin edges (2.42 mV on T7): the
  drop is in the M1 and M2 rails between the 5.4 um pitch M5 straps. The M5 straps
  within three strap pitches of each pin edge, found from the placed pins, are at half
  pitch, 22 of each band's 337 M5 tracks, where T7's routed wires fill 15 and 23.
  Measured on T7's database, the bands fall to 1.14 mV on VDD and 1.27 mV on VSS.
- Register-file column: with the bumps of both rails on one 50 um array, each rail has
  a bump only every 100 um along the column, and most of the column's drop builds up in
  the M9 and M7 straps that feed it from north and south. The M7 straps from the
  register files' pin halo to the east edge are at a quarter of the die's pitch (2.7 um,
  0.544 um wide), found from the placed register files' west edge. They take about 90 of
  the 250 M7 tracks east of 165 um. On the signed-off top, run P30, the die's worst drop
  at the measured power is still in this column: 8.23 mV (1.18%) on VDD at bank 2's
  second register file and 8.04 mV (1.15%) on VSS at bank 5's, against the 1.9% share.
  With the tile's own drop added, at 1.25 times the power, the whole block reaches
  1.91% on VDD and 1.95% on VSS, within the 3% limit (``scripts/ir_hierarchy.py`` on
  P30 and T11).
- The compare array gets no added straps: on T7 they lowered its box from 1.98 to 1.08
  mV but left the tile's worst where it was, a third of the power there is in clock
  buffers, and its M5 and M6 tracks stay with its fan-in.

A leaf clock buffer (BUFx24) draws about 17 uW under the power virus, the most of any
cell, and the tree builder's clustering stands several side by side. After the tree,
every clock buffer and clock gate keeps 15 sites (0.81 um, half a BUFx24) free on either
side in its row; at the top this holds east of the tiles, since the strip west of them
and the channels between them are full of port and repeater cells. Per-rail IR maps are
kept from the first power-virus runs and from the final runs.


Sizes and margins
=================

Tile area and outline
---------------------

About 4,900 scan flops and the compare array give about 3,400 um2 of cells at
synthesis (estimate). ASAP7 grows 8 to 24% through placement, clock tree and
repair, so the routed cell area is 3,700 to 4,200 um2. At 56% utilisation that
needs 6,600 to 7,500 um2. A 1.5:1 rectangle of 105 x 70 um gives 7,350 um2,
which puts the upper end of the growth at 56% and the lower end at 50%. The
first placed run sets the final outline so that the routed area sits at 56%.
The first synthesis, with 38 store-buffer entries, counted the tile at about
24,300 cells without buffers and ties, against the planned 24,000. The top's
own logic came to about 38,600 cells with 8,700 flops, well over the planned
17,000 and the 21,000 to 25,000 first expected with the drain queues. The
queues alone hold 64 entries of 89 bits, and with their read multiplexers, the
per-bank write multiplexers, the bank and crossbar registers and the BIST they
make up most of it. The locked limits set the top's ceiling at 78,000 cells,
twice this recount, and goals on the die area of at most 9,550 um2 for the
tile and 128,000 um2 for the top. Each is the outline at RTL freeze, which had
38 store-buffer entries, with room added for one more entry.

Pitch and die
-------------

The tile pitch must hold one bank pair, 2 x 33.6 = 67.2 um, with its halo.
A 70 um tile and a 10 um channel give 80 um, which leaves 12.8 um per row for
macro halos. Eight rows with seven channels take 8 x 70 + 7 x 10 = 630 um, and
5 um edge margins give a die height of 640 um.

The die width is about 10 + 105 + 45 + 15 = 175 um (west strip, tile, top-logic
column, macro with halo and edge margin). The top-logic column is sized by its
north-south wires. At mid-height about 96 request wires, 512 read-data wires,
about 360 drain wires from one half of the tiles and about 550 bank write
wires from the drain switch cross one line, about 1,500 in all (estimate).
With about half of the vertical M3, M5 and M7 tracks free of straps and cells
(about 32 per um), they need about 47 um.

Port budgets
------------

The tile's port budgets come from the top's wires, so that the two levels
close on the same paths as the flat design. Input and output delays are given
against the 1.176 ns period with 35 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Tile ports
     - Budget
     - Derivation
   * - ``col_*`` in and out
     - 530 ps
     - 470 ps outside the die plus about 60 ps of top buffer and wire across
       the west strip (estimate)
   * - ``ctl_cmt_*``, ``ctl_sq_*``
     - 450 ps
     - From the tile's own copy of the command register, planned at mid-height
       with up to about 320 um of broadcast (about 160 to 180 ps) plus
       clock-to-output and buffers (estimate); the copy beside the tile leaves
       the margin in hand
   * - ``ctl_mis_*``
     - 650 ps
     - 590 ps outside the die plus about 60 ps in the top
   * - East outputs (``xb_ld_*``, ``xb_dr_*``, ``sts_*``)
     - 700 ps
     - About 500 to 560 um of top bus from tile 0 to bank 7, decode and mux,
       about 490 to 650 ps (estimate)
   * - ``xb_dr_credit``, ``xb_dr_ack``, ``cfg_*``
     - 550 ps
     - From the drain switch and register file at mid-height, up to about
       320 um
   * - ``xb_rd_data``, ``rst_n``
     - 300 ps
     - From a top register beside the tile's east edge

Putting the controller inputs through a top register costs one cycle but
keeps the 590 ps outside the die and the broadcast in separate cycles. Without
it, 1,176 - 35 - 590 = 551 ps would have to cover the broadcast to all eight
tiles and the commit and squash compare in every entry. The register has one copy
per tile: a single copy at mid-height (run P15) put about 340 um of wire after the
register, which missed setup by 72 ps into tiles 0 to 2 at global route. With a copy
beside each tile, the wire runs from the pins to the copies within the 551 ps.

Credit loop
-----------

A drain at edge ``D`` gets its credit back into the counter at edge ``D+5`` and
the counter allows the next drain at edge ``D+6``, so the loop is 6 cycles when
the grant comes at once. One drain per cycle therefore keeps 6 credits in
flight. Each tile has 8, so a tile keeps draining every cycle through two lost
arbitrations. The 8-entry queue never overflows, because a tile never has more
than 8 drains outstanding.

Store buffer depth
------------------

Take the power-virus pattern, in which every column presents the load and the
store of one iteration in each cycle, and the controller commits the iteration
presented in cycle ``i`` in cycle ``i + K``. The commit reaches the tile in the
next cycle, so the load's history entry retires at edge ``i + K + 2``. The
store is committed at the same edge, drained at ``i + K + 3`` and granted at
``i + K + 6``, and its release cycle is ``i + K + 8``. It holds its slot from
edge ``i + 2`` until that release, and the store presented in cycle
``i + K + 7`` is the first that can take the slot, at edge ``i + K + 9``. The
stores of cycles ``i`` to ``i + K + 6`` therefore hold ``K + 7`` slots at once.

In the cycle of each commit, the loads that no commit up to that cycle covers
are the ``K`` presented after the committed iteration, and the controller rule
allows 32 of them. The history holds them as well, because an entry retired by
a commit of the same cycle counts as free for the load presented in that
cycle. ``K`` can therefore reach 32, and ``SB_DEPTH`` = 32 + 7 = 39 is the
depth that this pattern fills at that distance, with every store kept and no
history overflow. A deeper buffer cannot be filled without breaking the
32-load rule.

The controller rules give the lower end of ``K``. A load returns in cycle
``i + 8``, so ``K`` is at least 8, and a buffer of 24 is filled with ``K`` = 17.

Timing margins
--------------

The setup uncertainty is 35 ps and the hold uncertainty 8 ps, with 5% derates
early and late on cells and nets and 10% on the macro. At most 25% of the
cells at each level are SLVT. The one-cycle match is the tile's critical path,
and the bank data path crosses the read crossbar in cycle 5 and the full tile
width in cycle 7. The macro's 218 ps clock-to-output comes from its typical
view only, so slack on the macro paths is an estimate.
