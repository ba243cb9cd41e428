==============================
Tourmalet-LSU ordering models
==============================

The ordering and replay rules of a tile are model-checked in Murphi. Two
models cover them at the smallest size at which requests meet. The message
model treats loads, stores, commits, squashes, drains, credits,
acknowledgments and reports as messages, each channel in order and the
channels in any order against each other. The pipeline model steps one tile, its drain path and one
bank cycle by cycle. Both are in ``model/murphi`` and run with Rumur.


Running the models
==================

``make model`` generates the C verifier of each model with ``rumur``, compiles
it with ``cc -O2 -mcx16`` and runs it with 4 threads under a 300 s timeout.
Everything it writes is under ``build/model``. The target fails when a model
finds an error, runs out of time, or cannot be built or run. It then runs each
fault variant, which must stop on its own error, so that you see every kind
of check fail once. A fault variant is the model with its ``FAULT`` constant
set, made with ``sed`` into ``build/model``.

.. list-table::
   :header-rows: 1
   :widths: 24 16 14 46

   * - Run
     - States
     - Time
     - Result
   * - Message model
     - 2,271,784
     - 27 s
     - No error, liveness proved
   * - Pipeline model
     - 2,349,842
     - 90 s
     - No error
   * - Message model, fault 1
     - 561
     - under 1 s
     - Stops on the older-store error
   * - Message model, fault 2
     - 15,114
     - under 1 s
     - Stops on the load-data error
   * - Message model, fault 3
     - 1,002,814
     - 40 s
     - Liveness violated
   * - Pipeline model, fault 1
     - 73,709
     - 1 s
     - Stops on the select rule
   * - Pipeline model, fault 2
     - 8,528
     - under 1 s
     - Stops on the drain-progress invariant
   * - Pipeline model, fault 3
     - 3,147
     - under 1 s
     - Stops on the load-data error
   * - Pipeline model, fault 4
     - 2,671
     - under 1 s
     - Stops on the report check

Times are from ``make model`` runs with 4 threads. The message model's
fault runs use 1 thread, so that their traces are the shortest. The pipeline
model's fault runs use 4 threads, so a trace can differ from run to run in
its idle cycles and in its state count. The whole target took 3 minutes 14
seconds.


What the models check
=====================

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Property
     - Message model
     - Pipeline model
   * - Load data
     - Each returned byte equals the youngest older store's byte, else
       memory, unless an older store arrived after the load
     - The same, for both byte lanes, at the macro read edge, from the select
       register and the macro's old data
   * - Store order
     - Each bank write is the oldest committed store not yet written, so no
       store is lost, duplicated or reordered
     - The same
   * - Misspeculation
     - A committed load never holds data that an older store changed later
     - The same, and every report is compared with the reference in tag and
       cycle (``t+3``)
   * - Unexpected messages
     - An acknowledgment without a draining entry, a credit at a full
       counter, a drain at a full queue, a report or squash of a committed
       tag, a bank write of an uncommitted store are errors
     - The same, and a store dropped on a full buffer, a load finding the
       history full and a select of an entry released after its match
   * - Deadlock
     - Liveness: from every reachable state the tile can drain completely
     - Invariant: a committed entry with no drain in flight always has a
       credit, and credits are conserved

The controller in both models keeps the controller rules of Tourmalet-LSU
interface, section Controller rules, in the forms given under What had to be
decided, and may otherwise present any load, store, commit and squash in any
cycle. The reference is written from the
rules of Tourmalet-LSU specification, section Ordering rules, in terms of
the cycles in which requests are presented, and not from the tile's tables.


Sizes and what is left out
==========================

Both models use one column and one word address. Tags are counted from the
last committed tag, so that a commit moves the origin rather than adding
states, and live tags lie 1 to ``WINDOW`` after it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Size
     - Message model
     - Pipeline model
   * - Live tags after the last committed tag
     - 3
     - 2
   * - Byte lanes, data bits per lane
     - 1, 1
     - 2, 1 (a store writes one value on its enabled lanes)
   * - Byte enables
     - Always set
     - Loads both lanes, stores lane 0 or both (``LOAD_PATTERNS`` set to 2
       adds loads of lane 1 alone)
   * - Store buffer, load history
     - 2, 2
     - 2, 2
   * - Drain queue, credits
     - 2, 2
     - 2, 1
   * - Loads in flight
     - 2
     - 1 between the input register and the macro read, 2 in the history
   * - Reports in flight
     - 1 (a newer report keeps the older tag)
     - As the pipeline gives them

The following are not modelled:

- More than one column, so bank conflicts, the request crossbar, the drain
  arbiter and its stamps are outside both models. The pipeline model grants
  every queue head at the earliest edge, ``D+3``, and does not delay grants
  as other columns would.
- A store dropped on a full buffer. The controller presents a store only when
  a slot is sure to be free when it is written, counting the releases in the
  next two cycles, and a drop is an error.
- The return stages after the macro read (edges 5 to 8) in the pipeline
  model. They are delay registers only, so the load is checked where its
  value is fixed, at edge ``t+4``.
- Back-to-back loads in the pipeline model. A load is presented only when the
  input register, match and select stages hold no other load. Loads still
  meet stores, commits, squashes and releases in every stage.
- A load whose byte enables miss an older store's bytes. Every modelled load
  overlaps every store, so the case in which no report is given is not
  checked.
- Tile enable, ``MIS_EN`` cleared, BIST, resets and overflow flags.
- The history is a packed list in arrival order, because the slot that a free
  entry takes carries no meaning.

Larger sizes did not finish within 280 s. The message model with two byte
lanes passed 90 million states. The pipeline model with two credits, delayed
grants, loads of either lane or back-to-back loads passed 3 to 4 million
states, and checking liveness on it proved about 1,500 states per second.
The pipeline model therefore checks deadlock freedom as an invariant, and the
message model, whose liveness check takes seconds, covers it as a property.


What the models found
=====================

Both models run clean at the sizes above. Each fault variant stops with a
counterexample like the one below, and the last column names the testbench
run and the directed case in it that covers the counterexample. The pipeline
traces shown are from one run, with the tags as they are presented at the
ports.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Fault
     - Counterexample
     - Testbench run
   * - Commit without the older-store rule (message model, fault 1)
     - A load of tag 2 reads the word and returns. Commit 2 is presented while
       stores of iteration 1 are still to come. A store of tag 1 to the word
       then arrives. The load is retired, so the tile has no history entry to
       report, and the committed load holds stale data
     - No run, because the stimulus breaks controller rule 3. The
       testbench checks the controller rules on its own stimulus in every
       run. A run with this stimulus fails at the late store, whose tag lies
       behind the last committed tag, and with the older store 2 cycles
       before the commit it fails at the commit
   * - Acknowledgment before the bank write (message model, fault 2)
     - A store of tag 1 is committed, drained and granted. Its acknowledgment
       releases the entry before the write lands. A load of tag 2 then misses
       the buffer and reads the old bank data
     - ``+test=forward``, case ``release_before_write``. After a commit in
       cycle ``x``, every column loads the store's word with a younger tag in
       each cycle from ``x`` to ``x+14``, which runs from before the drain to
       at least 5 cycles after the release. Two more passes delay the grant
       by one cycle with another column's older store to the same bank
   * - Grant without its credit (message model, fault 3)
     - After two drains whose credits never return, a third committed store
       can never drain
     - ``+test=virus`` and ``+test=drain_skew``. Each requires every store
       back from the banks at 8 per cycle. When credits are lost, the drains
       fall behind, stores are dropped on a full buffer and the loads that
       follow return wrong data
   * - Released entry still matched in its release cycle (pipeline model,
       fault 1, design review DR-3)
     - A commit of 1 and a store of tag 1 are presented in cycle 0. The store
       is written committed at edge 2, drained at edge 3 and granted at edge
       6, the macro takes it at edge 7, and cycle 8 is its release cycle. A
       load of tag 2 presented in cycle 7 is matched in cycle 8 against the
       entry. The entry is free at edge 9, so the select in cycle 9 reads a
       freed slot, or a store written there at edge 9
     - ``+test=commit_squash``, case ``release_match``. Every column stores
       and loads in each cycle with a commit lag that keeps the buffer full,
       so each release frees the slot for a store at the same edge. The load
       of the released store's word is presented in the cycle before each
       release, and in other passes up to 2 cycles earlier or later
   * - Grant without its credit (pipeline model, fault 2)
     - Two committed stores, the first drained and granted without a credit.
       The second then has no credit to drain with
     - ``+test=virus`` and ``+test=drain_skew``, as for message model
       fault 3
   * - Select of the oldest match (pipeline model, fault 3)
     - Two stores of tag 1 write 0 and then 1 to lane 0 in cycles 0 and 1,
       and a load of tag 2 follows in cycle 2. The load returns 0 on lane 0
     - ``+test=forward``, case ``forward_youngest``. Two older stores to one
       word on the same, disjoint or overlapping lanes, with 0 to 2 idle
       cycles between them and with one tag or two, then younger loads
   * - Check without the load in the input register (pipeline model, fault 4)
     - A store of tag 1 in cycle 0, then a load of tag 2 and a second store
       of tag 1 to the same word in cycle 1. No report comes in cycle 4,
       where the reference expects one
     - ``+test=misspec``, case ``store_load_same_cycle``. The report is
       checked in cycle 4, as the row "Load presented in t" of
       Tourmalet-LSU interface, section Load and older store, gives it

The pipeline model also found one case that the specification did not state.
A squash can free an entry between the match and the select of a load, and a
store can be written into that slot at the same edge. Such an entry is
matched only by a load younger than the entry, which the same squash covers,
so the select returns the freed or new bytes to a squashed load only. Its data
has no meaning, so this is harmless. The rule that no entry changes between
match and select therefore holds for every load that survives a squash, and
the model checks it in that form.


What had to be decided
======================

- Tags are held relative to the last committed tag, and every stored tag
  moves at the edge after a commit acts, in the tile and in the reference
  alike. The 127-tag window of controller rule 6 becomes ``WINDOW``.
- The controller presents a store only when the buffer has room for it, in
  the pipeline model counting the releases of the next two cycles.
- A store of the last committed iteration is presented with its tag equal to
  the last committed tag and is written committed, as the specification
  allows.
- The controller squashes the oldest tag reported so far, in the cycle it
  sees the report or later, and the next store's tag restarts at the squashed
  tag. A report that a squash already covers (one seen 1 or 2 cycles after
  the squash) leads to a second squash, which the controller rules allow.
- The message model merges a report into one in flight by keeping the older
  tag, which is what the controller keeps anyway.
- In the pipeline model a commit of ``c`` waits until no report for a tag not
  younger than ``c`` is on its way, and until no load that it covers is in the
  input register or match stage. This is what the tile needs. Controller
  rules 2 and 3 ask for more, so a controller that keeps them also keeps
  these.
- A commit never names the tag of the commit presented one cycle earlier or
  an older one, and a load presented in the cycle of a commit is younger than
  that commit.
