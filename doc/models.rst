Protocol models
===============

The miss, fill, replay and invalidation protocol of the banks, the walker and
the invalidation sequencer is checked by two Murphi models in
``model/murphi``. ``messages.m`` models the messages between the units, and
a message that a unit does not expect in its state is an error.
``bank_pipeline.m`` models one bank clock edge by clock edge, with its lookup
queue, hit and miss stages, pending-walk table, waiting lists, fill buffer and
ways, and the top's credit counter and launch flag in front of it. Both are
explored exhaustively by rumur. ``make model`` runs them, each within five
minutes. Every model also runs with one rule of the protocol taken out, and
must then report the property that the rule protects. The results are at the
end of this note.

Message model
-------------

Two banks each hold one cluster of two pages in one entry, with one pending
walk, a waiting list and a fill buffer. The walker has two walk slots, a walk
buffer per bank with its walk credit, fill credits per bank, and an
upper-level cache entry per cluster. The merge path is a FIFO per bank and an
output register, which the SM empties whenever it accepts. The sequencer runs
a command through issue_hold, the spine, iv_valid to both banks, iv_done from
each, the walker flush and the wait for an empty merge path.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - banks, clusters
     - 2, one cluster a bank, two pages a cluster
   * - lookups outstanding
     - 2, any page vector, to either bank
   * - lookup queue and spine
     - 1 and 1 a bank
   * - waiting requests
     - 2 a pending walk
   * - walk slots, walk buffer, fill buffer
     - 2, 1 a bank, 1 a bank
   * - merge FIFO, output register
     - 1 a bank, 1
   * - page table
     - cluster 0: upper-level entry valid or not, and three leaf contents (one
       read-write run; page 0 moved and page 1 invalid; page 0 invalid and
       page 1 read-only at another base). Cluster 1 fixed.

Software changes cluster 0 only while BUSY is clear, any number of times, and
then invalidates all or one cluster. A cluster is clean when no change has
happened since the last finished invalidation that covered it.

The model checks:

- At the SM, every page of a lookup is answered exactly once and a
  translation fault is its last response.
- For a clean cluster, every translation and translation fault that the SM
  accepts agrees with the page table, and every valid entry agrees with it.
  This is the check that nothing read before a change survives a finished
  invalidation.
- No response formed before a command is in the merge path once BUSY is
  clear.
- A lookup reaches no bank that is invalidating, the walker is idle at the
  flush, and no credit overruns.
- No deadlock: while a lookup is outstanding or BUSY is set, some step of a
  bank, the walker, the merge, the sequencer or the SM is enabled.

Left out: contexts (invalidate-context equals invalidate-all with one
context), the page-table base (an unwritten base acts as an invalid
upper-level entry), AXI errors, resets, and the choice of four responses a
cycle. With one pending walk a bank, walk slots and fill credits never run
out here. The fill credit is checked in the pipeline model. Rumur's own
liveness check is far too slow at this size (on a 29 million state version
of the model it had settled 6% of the states after six minutes), so livelock
is argued rather than checked: without new lookups, every walk settles at least
one page of a waiting request, and the pipeline model checks that bound.

Bank pipeline model
-------------------

One rule fires per clock edge and updates every register of the bank from
its state before the edge. The walker, the SM and software act between edges
through rules of their own. Per edge:

- The response register sends when the merge has room.
- The fill engine takes the fill at the buffer head. It reads the set (one
  cycle), then writes the matching way or the pseudo-LRU victim and sets its
  valid bit (next edge), then replays one waiting request a cycle, then frees
  the fill buffer entry (``fl_credit``) and frees the pending walk or marks
  it walk needed.
- The walk arbiter sends one walk-needed entry a cycle while it holds a walk
  credit.
- The miss stage joins the pending walk of its cluster or allocates one, and
  holds when the table or the waiting list is full.
- The hit stage answers what the matching way covers and passes the rest to
  the miss stage.
- The queue head samples the ways.
- The launch register writes its lookups into the queue.
- The top updates its credit counter and launch flag and may launch.
- The bank drains and clears on iv_valid, and the sequencer sends iv_valid
  when the launch register is empty and clears BUSY when the bank is done and
  the merge path is empty.

The waiting lists are linked lists with head and tail pointers. Lookups,
fillers aside, carry an identity so that every answer can be checked.

No single size fits in five minutes, so the model runs in four configurations
of the same file. ``model/model.mk`` sets them by overriding constants.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sizes
     - What collides
   * - invalidate
     - 2 clusters of 2 pages, 2 lookups, 2 ways, 2 pending walks, 3 waiting
       elements, fill buffer 2, warps of 2, queue 2, SM may stall, software
       clears and sets the upper-level entry of cluster 0 and invalidates
     - installs, replays and stalls against an invalidation, two fills in the
       buffer
   * - table
     - 3 clusters of 2 pages, 3 lookups, 2 pending walks, 2 waiting elements,
       fill buffer 1, warps of 1, queue 2, SM accepts every cycle
     - full pending-walk table, full waiting list, a fill arriving during a
       replay, eviction of a valid way, back-to-back launches
   * - order
     - 1 cluster of 3 pages, each page a run of its own, 3 lookups, 3 waiting
       elements, fill buffer 1, warps of 1
     - requests joining while other pages of the same walk are still open
   * - credit
     - 2 clusters of 1 page, 3 lookups, 1 pending walk, 1 waiting element,
       warps of 2, queue 4, with fillers
     - a queue filling behind a miss stage held by a full table

The queue, the warp and the threshold are scaled together: a queue of 4 and
warps of 2 lookups, with the rule that a warp launches only when the credits
less 2 for every launch not yet deducted are at least 2. Fillers are lookups
without an identity that only occupy the queue and the hit stage, so that the
queue can fill behind a held miss stage with three tracked lookups.

The model checks:

- Ownership: every waiting element is on exactly one list or unused, the
  lists are well formed, and the unanswered pages of every lookup are held in
  exactly one place (leader, launch register, queue, hit stage, miss stage or
  one waiting element), equal to its pages less those answered.
- Data: every response carries a translation that a walk since the last
  finished invalidation could read, and a translation fault only for pages
  that are invalid in such a page table. After BUSY clears, no valid way holds
  a translation that differs from the page table.
- Order: each page answered once, translation fault last.
- No starvation: a waiting request survives at most one replay fewer than
  the cluster has pages.
- Credits: the lookup queue never overflows, the fill buffer never drops a
  fill, and the lookup and fill credits balance.
- No deadlock: while work is outstanding, the next edge changes the state or
  the walker or the SM can act. The order and credit configurations also
  prove with rumur's liveness check that every state can return to idle.

Left out: the SRAM read latency of the waiting list (an element is read and
written in its replay cycle), the SRAM output latch (the hit stage compares
against the ways as they are, which is safe because no install writes between
a lookup's sample and its compare, and no invalidation clears while a lookup
is in the bank), pseudo-LRU updates on hits (the victim pointer moves on
installs only), the free list order (unused elements form a set), walker slot
limits, more than one set, contexts, and resets. Software makes one change of
cluster 0 per invalidation.

Rules the models fixed
----------------------

Writing the models needed these decisions. The first two are forced by
counterexamples below, and the rest are the choices the models were checked
with.

- BUSY clears only when the merge FIFOs and the next and output registers
  are empty after the last bank has reported done and the walker has
  flushed. Responses formed during the drain are included.
- The launch flag loaded at an edge subtracts the credits of the warp in the
  launch register and of the warp launched at that same edge. Neither is in
  the counter yet.
- Lookups do not sample the ways while a fill waits in the fill buffer or an
  install or replay runs, and the hit and miss stages hold during an install
  and a replay. The miss stage may join a pending walk in the cycle in which
  the fill engine starts on that walk's fill, and the replay then answers it.
- The known-invalid mask takes ``fl_invalid`` when the fill engine starts on
  a fill that did not fault.
- A request that gets a translation and then a translation fault from one
  fill takes two replay cycles, one response each.
- The next walk of an entry is the first page after the page walked last, in
  rotating order, that some waiting request of the entry still needs and that
  is not known invalid. The first walk is the lowest page of the first
  request.
- A new pending walk and every later walk are sent by the walk arbiter
  (lowest entry first) whenever a walk credit is free. The fill buffer entry
  is freed before the next walk is requested.
- The victim is the pseudo-LRU way, as the plan states, even when another
  way is invalid. Correctness does not depend on it.

Counterexamples
---------------

No configuration finds a counterexample against the protocol as decided. The
following were found against the plan or against a reading of a decided
rule, each by a run that takes the rule out (see Results). Each is also a
directed testbench case in ``tests/cases/model_counterexamples.txt``.

BUSY waiting only for responses formed before the command (messages). A
lookup on cluster 0 page 0 misses while page 0 is invalid, and the walker
reads the leaf. Software maps page 0 and invalidates cluster 0. The fill
arrives after the command, and the bank replays it into a translation fault,
which waits in the output register while the SM stalls. Both banks drain and
report done, the walker flushes, and BUSY clears because no response formed
before the command is left. The SM then accepts a translation fault for a
page that is mapped. The same sequence with a changed mapping delivers the
old translation. Decided by the first rule above: the whole response path must
be empty.

Launch flag not counting the launch at its own edge (pipeline, credit). With
a queue of 4 and warps of 2, the flag computed at the edge of the first launch
sees 4 credits and only an empty launch register, and allows a second warp.
The next flag again misses the launch made at its edge, so a third warp
follows. With the queue head held, the queue receives more lookups than its
4 entries. Decided by the second rule above. At full size the rule allows four
warps of four on consecutive edges, which fill the 16 entries exactly, and
this reading allows a fifth.

Withholding the valid bit of a stale install (pipeline, invalidate; the
plan's stale flag). Way 0 holds cluster 1, way 1 holds cluster 0, both valid.
A fill of cluster 0, read while cluster 0 was mapped, starts its install.
Software clears the upper-level entry of cluster 0 and invalidates cluster 0,
which clears way 1 and marks the pending walk stale in the install's read
cycle. The install picks the pseudo-LRU victim, way 0, writes cluster 0's old
translation into it and withholds the valid bit, but way 0 is already valid.
After BUSY clears, cluster 0 hits a translation of an unmapped page. Decided
by drain-first invalidation.

Walking the lowest unanswered page again (pipeline, order; the plan's rule).
A pending walk on a cluster whose three pages are separate runs walks page 0,
then page 1. Request C for pages 0 and 2 joins during the walk of page 1. The
next walk is page 0, while a request for page 1 joins, then page 1, while one
for page 0 joins, and so on. Page 2 is never walked and C survives every
replay. Decided by the rotating walk order, which walks page 2 right after
page 1.

Fills without fill credits (pipeline, table; the plan's fill path). Two
clusters miss, the first fill holds the only fill buffer entry until its
replay ends, and the walker sends the second fill meanwhile, which is
dropped. Decided by the
fill credit.

The other rules of drain-first invalidation were taken out one at a time in
the message model, and each breaks a property: clearing before draining
leaves a walk in flight at the walker flush, clearing BUSY before the merge
path is empty delivers a response formed before the command, skipping the
walker flush leaves a valid entry made from a cleared upper-level entry, and
ignoring issue_hold sends a lookup to a bank that is invalidating.

Results
-------

``make model`` on rumur v2025.02.02, two checker threads, C compiled with
``-O2 -mcx16``. A design run passes with no error. A planted fault passes
when the run stops with the error shown. With two threads the first error
found, and the states explored before it, can differ from run to run.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Seconds
     - Result
   * - messages
     - 12,455,561
     - 121
     - no error
   * - bank_invalidate
     - 3,603,612
     - 41
     - no error
   * - bank_table
     - 9,290,225
     - 114
     - no error
   * - bank_order (with liveness)
     - 1,043,016
     - 29
     - no error
   * - bank_credit (with liveness)
     - 198,250
     - 6
     - no error
   * - messages, no drain
     - 22,400
     - 1
     - walk request pending at the flush
   * - messages, BUSY at last iv_done
     - 204,304
     - 1
     - BUSY clear with an old response in the merge path
   * - messages, BUSY for old responses only
     - 202,183
     - 1
     - stale translation fault reaches the SM
   * - messages, no walker flush
     - 214,180
     - 1
     - no stale valid entry
   * - messages, no issue_hold
     - 349
     - 0
     - lookup reaches a bank that is invalidating
   * - pipeline invalidate, withheld valid bit
     - 1,163,994
     - 12
     - no stale valid entry
   * - pipeline credit, flag misses its own launch
     - 5,315
     - 0
     - lookup queue overflow
   * - pipeline table, no fill credit
     - 23,030
     - 0
     - fill dropped
   * - pipeline order, lowest page first
     - 457,946
     - 5
     - no request starves

The whole target took 8 minutes 3 seconds of wall time, compiles included.
Reaching this size took several cuts. The message model with three lookups,
queues of two and a freely changing page table on both clusters had explored
235 million states after 30 minutes without finishing, and the pipeline model
with three clusters, three lookups and software changes explored 103 million
in 20 minutes. The configurations above are what remained under five minutes.

Running
-------

``make model`` installs the rumur package if it is missing, builds each run in
``build/model`` and writes ``build/model/summary.txt``. A run fails on any
error, on a planted fault that is not reported by its property, and after
five minutes. ``MODEL_THREADS`` sets the checker threads (default 2). The
trace of each run is in ``build/model/NAME.log``.
