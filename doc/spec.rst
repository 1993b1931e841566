Tarpon-TLB specification
========================

Tarpon-TLB translates the virtual addresses of GPU warps into physical pages
for one processing cluster. A warp request enters at the south end of a
north-south spine. The coalescer groups its 32 lanes by cluster of eight 4 KB
pages, and up to four cluster lookups a cycle are broadcast up the spine to
eight bank partitions. Each bank holds 1,024 cluster entries in four SRAM
ways. Misses merge per cluster in a bank's pending-walk table and are resolved
by one walker at the north end, which reads the page tables over AXI4.
Software programs the page-table bases and starts invalidations over APB.
The ports, registers and race outcomes are specified in *Tarpon-TLB
interface*, and this note does not repeat them.

The design is built in ASAP7 at 1.35 GHz (740.74 ps) at SS, 0.63 V, 100 C.
It has two levels: the hardened bank ``tlb_bank``, placed eight times from one
abstract, and the top ``tarpon_tlb``. ``NUM_BANKS`` sizes the design. It is 8,
and 4 is the other accepted value (define ``TARPON_FOUR_BANKS``).

Levels and units
----------------

Each level is divided into units, one RTL instance or two each.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - ``tarpon_tlb``
     - request input
     - SM request register at the pins, skid register behind it, ready
       handshake
   * -
     - coalescer
     - four stage registers: stage 0 compares every pair of lanes, stage 1
       picks the leader lanes of the first four clusters, stage 2 their lanes
       and clusters, stage 3 (the spine launch register) their page vectors
       and bank valid bits; recirculation of warps with more than four
       clusters
   * -
     - issue
     - lookup credit counters of every bank, registered launch flag
   * -
     - spine registers
     - walk request register of each bank, fill and invalidation broadcast
       registers, credit and done flops
   * -
     - response merge
     - response return register and 8-entry FIFO for each bank, choice of up
       to four responses a cycle, next and output registers
   * -
     - walker
     - 16 walk slots, a 2-entry walk request buffer for each bank, level-3
       and level-2 caches, AXI4 read manager, fill broadcast with fill credits
   * -
     - control
     - APB port, register crossing, page-table bases, invalidation sequencer,
       reset synchronizers and the banks' reset stage
   * - ``tlb_bank``
     - lookup queue
     - input register of four lookups, 16 entries, up to four writes and one
       read a cycle
   * -
     - lookup pipeline
     - four way SRAMs, valid bits and pseudo-LRU in flops, tag compare, hit
       response
   * -
     - pending-walk table
     - 3-entry miss queue, 32 entries with a CAM on cluster and context, walk
       state, known-invalid mask, walk arbiter
   * -
     - waiting requests
     - one 128x64 SRAM of warp slots and lane masks, with the pages and link
       of each element and the free map in flops
   * -
     - fill and replay
     - 2-entry fill buffer, install, replay
   * -
     - invalidation
     - drain, then all, by context (256-set sweep) or by cluster
   * -
     - response and credits
     - response register, merge credit counter, credit outputs

The plan sized each unit by hand from its registers, at 35,000 cells for the
top and 32,000 for each bank. The first synthesis replaced those estimates,
and the outlines of both levels were derived from it (*Floorplan, power grid
and budgets*, "Bank outline"). The sizes are now 81,142 cells for the top and
37,494 for each bank, 381,094 for the whole unit. No logic was added or taken
out to meet the plan.

The two tables below are printed by ``scripts/cells_by_unit.py`` from each
level's synthesized netlist (``build/flow/LEVEL/1_synth.v``): the top at
8946bb2, whose merge queues read their entries at both pointers since review
case M3 (2,747 cells more than at a22213d, 2,729 of them in the merge), and the bank at
6f9596b, whose netlist has not changed since. Flops, clock
gates and SRAMs inside a unit carry it in their instance names. Any other cell
is counted with the unit of most of its loads, so next-state logic goes with
the registers it feeds, and a cell that feeds only ports or banks goes with
its drivers. ``--depth 2`` splits the units one level further. Most buffers
and inverters are inverters on flop outputs, because the kit's flops have only
an inverted output (8,622 of the top's 12,710 at a22213d, and 3,138 of the
bank's 5,808).

Top, ``tarpon_tlb``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Flops
     - Clock gates
     - Buffers and inverters
     - Logic
     - Total
     - Planned
   * - request input
     - ``u_request_input``
     - 2,431
     - 2
     - 1,203
     - 10
     - 3,646
     - 4,000
   * - coalescer
     - ``u_coalescer``
     - 6,692
     - 4
     - 7,405
     - 25,277
     - 39,378
     - 14,000
   * - issue
     - ``u_issue``
     - 50
     - 0
     - 46
     - 132
     - 228
     - 1,500
   * - spine registers
     - ``u_spine``
     - 508
     - 9
     - 162
     - 43
     - 722
     - not planned
   * - response merge
     - ``u_merge``
     - 6,314
     - 72
     - 1,540
     - 9,115
     - 17,041
     - 7,500
   * - walker
     - ``u_walker``
     - 5,773
     - 65
     - 1,691
     - 8,520
     - 16,049
     - 5,000
   * - control
     - ``u_control``
     - 2,007
     - 64
     - 409
     - 1,593
     - 4,073
     - 3,000
   * - cells of the level itself
     -
     - 0
     - 0
     - 4
     - 1
     - 5
     - not planned
   * - total
     -
     - 23,775
     - 216
     - 12,460
     - 44,691
     - 81,142
     - 35,000

Macros and hard blocks, not counted: 2 ``fakeram7_128x64``, 8 ``tlb_bank``.

Bank, ``tlb_bank``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Flops
     - Clock gates
     - Buffers and inverters
     - Logic
     - Total
     - Planned
   * - lookup queue
     - ``u_queue``
     - 1,728
     - 16
     - 391
     - 3,000
     - 5,135
     - 7,500
   * - lookup pipeline
     - ``u_pipeline``, ``u_ways``
     - 1,941
     - 1
     - 2,266
     - 5,647
     - 9,855
     - 8,000
   * - pending-walk table
     - ``u_miss_queue``, ``u_pending_walks``
     - 2,637
     - 67
     - 1,801
     - 4,572
     - 9,077
     - 7,000
   * - waiting requests
     - ``u_waiting_list``
     - 2,216
     - 0
     - 746
     - 5,575
     - 8,537
     - 2,000
   * - fill and replay
     - ``u_fill_replay``
     - 440
     - 3
     - 447
     - 3,434
     - 4,324
     - 4,000
   * - invalidation
     - ``u_invalidate``
     - 52
     - 0
     - 35
     - 93
     - 180
     - 1,000
   * - response and credits
     - ``u_response``
     - 78
     - 2
     - 117
     - 183
     - 380
     - 2,500
   * - cells of the level itself
     -
     - 0
     - 0
     - 5
     - 1
     - 6
     - not planned
   * - total
     -
     - 9,092
     - 89
     - 5,808
     - 22,505
     - 37,494
     - 32,000

Macros and hard blocks, not counted: 1 ``fakeram7_128x64``, 4 ``fakeram_256x64``.

The top's cells go to these units:

- Request input, 3,646 cells. The 1,196 request bits (1,152 of VPN, 32 of
  mask, 6 of warp slot and 6 of context) are registered twice, in the request
  register at the pins and in the skid register behind it, 2,392 flops. A copy
  of the skid valid bit for each lane, the handshake and the reset stage in
  front of the unit add 39 flops. The 1,203 buffers and inverters are nearly
  all on the request register's outputs into the skid register. The plan also
  put the bank hash here. It is now formed from the leader's cluster in the
  coalescer.
- Coalescer, 39,447 cells, the largest unit. Each of the four stage registers
  carries the whole warp's clusters, page bits and remaining lanes
  (4 x 1,184 flops), so that a warp with more than four clusters can
  recirculate. Stages 0 and 1 also hold the 496 lane-pair bits (992 flops),
  stage 1 the leader lanes twice (256), stage 2 the matches and clusters
  (264), stage 3 the launch (340), and each of stages 0 to 2 the warp slot
  and context (36). With the valid, recirculation and bank valid flops (68)
  that makes 6,692 flops. Stage 0's input compares all 496 pairs of 33-bit
  clusters, about 20,500 logic cells. The plan's 14,000 assumed four leader
  stages of 32 compares each. Comparing every pair once keeps a chain of
  compares from one leader to the next out of the cycle.
- Issue, 246 cells: eight 5-bit credit counters, eight credit return flops
  and two flags (50 flops). The plan's 1,500 was high.
- Spine registers, 722 cells, which the plan did not count: a 47-bit walk
  request register for each bank (376 flops), the fill broadcast (58) and
  invalidation (42) registers, and 32 credit and done flops.
- Response merge, 14,121 cells. Its 6,318 flops are eight FIFOs of eight
  73-bit responses (4,672), the eight return registers (584), the next and
  output registers of the SM response (2 x 292) and 478 flops of choice
  state. Of these, 424 stand in pairs, one for each value of the late
  ``sm_rsp_ready``, which then only selects. The choice of up to four of the
  eight FIFO heads is most of the 5,959 logic cells.
- Walker, 16,047 cells. Each of the 16 walk slots holds 248 flops: the
  request (cluster, context, bank, page and tag, 50), the read address (35),
  the four page bases of the leaf line's first beat with their valid, write
  and error bits (113), the result (44) and the walk state (6). The slots make
  3,968 flops, the eight 2-entry walk request buffers 784, the valid bits of
  both caches 256 and the read and fill pipeline 765. The per-slot state
  machines, the leaf line's decoding and the read and fill arbiters make most
  of its 8,643 logic cells.
- Control, 3,971 cells: 64 page-table bases of 26 bits behind 64 clock gates
  (1,664 flops) with their valid bits (64), the register crossing and APB
  port (196), the invalidation sequencer (59), six two-flop synchronizers
  (12), and the reset stages of the banks and of the ready signal (12).

The bank's cells go to these units:

- Lookup queue, 5,135 cells: the input register of four 85-bit lookups with
  their valid bits (344 flops) and 16 entries of 85 bits behind 16 clock
  gates (1,360), with the write of up to four entries and the read of one a
  cycle.
- Lookup pipeline, 9,855 cells: the valid bits (256 sets of four, 1,024
  flops) and the pseudo-LRU bits (three a set, 768) are flops, so that
  invalidate-all takes one cycle. Reading and writing them by set is most of
  the 5,647 logic cells. The compare register adds 86 flops.
- Pending-walk table, 9,077 cells: 32 entries of 64 bits (cluster 33,
  context 6, head and tail 14, known-invalid mask 8, last page 3, 2,048
  flops) behind 64 clock gates, the compare of 32 entries on cluster and
  context, the walk arbiter and the 3-entry miss queue (257 flops).
- Waiting requests, 8,537 cells, against 2,000 planned. The plan kept whole
  elements in the SRAM. The pages (128 x 8) and links (128 x 7) of the
  elements are flops, so that a replay reads and rewrites one element a cycle
  without a second SRAM access, and so are the free map and its one-hot
  choice (2 x 128): 2,216 flops in all.
- Fill and replay, 4,324 cells: the 2-entry fill buffer (100 flops) and the
  install and replay state (340).
- Invalidation, 180 cells, and response and credits, 380 cells (the 74-bit
  response register and the merge credit counter), both well under the plan.

Address split and entry
-----------------------

The cluster number C is VA[47:15] (33 bits). The bank select is an invertible
XOR fold. The tag can therefore omit the bank bits, and an entry fits in one
64-bit word.

.. list-table::
   :header-rows: 1

   * - Field
     - Eight banks
     - Four banks
   * - bank
     - C[2:0] ^ C[13:11] ^ C[24:22]
     - C[1:0] ^ C[11:10] ^ C[21:20]
   * - set
     - C[10:3]
     - C[9:2]
   * - tag
     - C[32:11], 22 bits
     - C[32:10], 23 bits

.. list-table:: Way SRAM word
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - run, the pages of the cluster that map from the base
   * - 8
     - W, write permission
   * - 34:9
     - base physical page PA[37:12]
   * - 40:35
     - context
   * - 62:41
     - tag at eight banks (bit 63 is zero), 63:41 at four banks

The word is 63 bits at eight banks and 64 at four. Because the valid bits
and the pseudo-LRU state (three bits a set) are flops, invalidate-all takes
one cycle.

A pending-walk entry holds the cluster and context, the page that it walked
last, the known-invalid mask K, the head and tail of its waiting list, and its
walk state (idle, walk needed, sent, filled). A waiting element holds the warp
slot, the lane mask, the unanswered pages and the link to the next element.

Hit pipeline and latency
------------------------

Latency counts from the edge at which the SM request is accepted (valid and
ready high) to the edge at which the SM accepts the response.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
     - Place
   * - 0
     - request register (request accepted)
     - top
     - south edge, next to the pins
   * - 1 to 3
     - leaders 0 to 2
     - top
     - south band
   * - 4
     - leader 3, spine launch register
     - top
     - spine root
   * - 5
     - lookup queue input
     - bank
     - bank's spine edge
   * - 6
     - way SRAMs sample the set
     - bank
     -
   * - 7
     - hit, bank response register
     - bank
     - bank's spine edge
   * - 8
     - response return register
     - top
     - south band
   * - 9
     - output register
     - top
     - south edge
   * - 10
     - SM accepts the response
     - outside
     -

The hit latency is 10 cycles at every bank for a warp whose active lanes touch
at most four clusters. The bound is 11, which leaves one spare stage in total
(case S6 of the design review). Each further pass through the coalescer adds
four cycles.

The spare stage has two possible uses, and only one can be taken:

- a spine register in one direction, for every bank alike, if placement shows
  that the farthest pair cannot be reached in one cycle,
- a stage of its own for the credit check, if placed timing misses at edge 4.

Either makes the latency 11. The plan does not count on the spare stage.

Each leader stage is a priority pick of the first remaining lane, a 32-to-1
mux of its 33 cluster bits and 32 equality compares. It is the longest logic
in the design, about 770 ps at LVT by hand estimate. Its cone needs SLVT and
is placed first. To keep edge 4 to a leader stage alone, the launch waits on
a flag registered a cycle earlier. The recirculation select is
duplicated for each of the four lane groups.

Issue and throughput
--------------------

The top launches the four lookups of a leader group only when the registered
flag says that every bank has at least four free lookup credits after four
have been taken off for every launch that the counters did not yet include.
That is eight credits in the cycle after a launch and four otherwise. A lookup
queue overflow is an assertion failure in the bank, and the credit counters
assert that they never go below zero or above the queue depth.

A warp with four random clusters offers four lookups a cycle. Four random
lookups reach 3.31 distinct banks of eight on average, below the target of
3.4. The banks therefore queue their input and the merge queues its responses.
Each bank takes one lookup a cycle, and the response port takes four a cycle.

- The lookup queue has 16 entries. A bank with a backlog serves one lookup a
  cycle only if its queue covers the credit loop while freed credits travel
  back, which takes 8 entries for a loop of 8 cycles. The flag keeps back 8
  more (4 for the launch and 4 for the launch not yet counted).
- The merge FIFO has 8 entries for each bank. A bank with a backlog sends one
  response a cycle only if the FIFO covers the response credit loop of 8
  cycles.

Both loops are taken as 8 cycles, which covers the loops of the design and a
spare spine register in each direction. A cycle model of whole-warp issue with
these depths is in ``model/``. Its figures are to come from that model.

.. list-table::
   :header-rows: 1

   * - Banks
     - Target (lookups a cycle)
     - Cycle model
     - Workload run
   * - 8
     - 3.4
     - no run record (``make refmodel``)
     - 3.983 (``+test=workload``, run ``signoff_bc05fe2``)
   * - 4
     - 2.6
     - no run record (``make refmodel``)
     - 3.327 (``four_banks`` item of ``make signoff``, run
       ``signoff_bc05fe2``)

Miss, fill and replay
---------------------

A lookup that hits answers the pages that the entry's run covers, and its
other pages go on as a miss in the same pass.

- A miss that matches a live pending-walk entry appends its warp slot, lane
  mask and unanswered pages to the entry's list. Otherwise it allocates an
  entry, writes the first element and requests a walk for the lowest
  unanswered page of that first request.
- A full pending-walk table or waiting SRAM holds the miss stage, with its
  still-unanswered pages, until space frees.
- A bank sends a walk request only when it holds a walk credit. The walker
  buffers two requests of each bank and pulses ``wk_credit`` as each leaves
  the buffer.
- The walker checks its level-3 and level-2 caches, reads 8-byte PTEs (one
  256-bit beat) for the missing levels and one 64-byte leaf line (two beats).
  The leaf line gives the run that holds the walked page, its base and W, and
  the invalid mask.
- A context whose page-table base has not been written since reset gets a
  faulted fill at once, and nothing is read. An AXI error response or an
  invalid upper-level PTE faults the walk. An invalid leaf PTE for the walked
  page is not a walk fault. The fill then has an empty run and that page set
  in ``fl_invalid``.

Fills have flow control of their own. Each bank has a 2-entry fill buffer and
pulses ``fl_credit`` once for each entry that it frees. The walker keeps a
finished walk in its slot until it holds a fill credit for that bank. The bank
frees a fill buffer entry when its replay finishes. If the pending-walk entry
then needs another walk and no walk credit is free, the entry is marked "walk
needed" and the walk arbiter sends it later. The fill buffer therefore never
waits for ``wk_credit``, and walks and fills cannot block each other.

A fill installs into the way that holds the cluster, or else the pseudo-LRU
way, unless the walk faulted or the run is empty. It then replays the waiting
list at one response a cycle. For each waiting request q with unanswered
pages U:

#. If the walk faulted, answer q with a translation fault (bitmap 0, fault 1)
   and drop it.
#. Otherwise, if ``U & run`` is not zero, answer it with a translation
   (bitmap ``U & run``, fault = not W).
#. ``U' = U & ~run``, and the entry's known-invalid mask ``K |= fl_invalid``.
#. If U' is zero, drop q. If U' is a subset of K, answer a translation fault
   (bitmap 0) and drop q. Otherwise keep q with U'.

The response's lane mask is always the lookup's whole lane mask. If requests
remain, the entry walks again for the next unanswered page that is not in K,
in rotating order starting after the page it walked last (case S5 of the
design review). Every walk settles at least one page, so every page of a
request is walked within eight walks of the request joining, however many
requests join later.

During an install and its replay the lookup pipeline stalls, because the
replay owns the way SRAMs, the waiting SRAM and the response port. Lookups
never overtake a fill.

Invalidation
------------

Invalidation drains first. This replaces the plan's stale flag, which could
not cancel an install into a way that was already valid, and its early report
of completion (cases S4 and S3 of the design review, and finding R8).

#. An APB write to INVALIDATE sets BUSY and raises ``issue_hold``. The
   coalescer launches no new lookups from then on.
#. When the spine is empty, the sequencer sends ``iv_valid`` to every bank.
#. Each bank drains its lookup queue, miss stage, pending-walk table with its
   fills and replays, and its response register. Only then does it clear the
   matching valid bits (all in one cycle, a context in a 256-set sweep, a
   cluster in one set) and pulse ``iv_done``.
#. When every bank is done, the walker, idle by then, flushes both caches.
#. BUSY clears, and issue resumes, once every response formed before the
   command has been accepted by the SM (merge FIFOs, next and output
   registers empty).

No fill, install or walk is in flight while valid bits are cleared, and no
translation read before the command can reach the SM once BUSY is clear. The
cost is the drain. An invalidation waits for every pending walk, up to eight
walks for each entry, each a memory round trip, while requests wait in the
coalescer.

Protocol models
---------------

``make model`` runs two models, which are described with their sizes and
omissions in the model notes. Their findings and the rules their writers had
to decide are added here once they have run.

.. list-table::
   :header-rows: 1

   * - Model
     - Checks
     - Result
   * - messages
     - banks, walker, invalidation sequencer and SM: every lookup and
       invalidation completes, no stale entry or translation after BUSY
       clears, credits never overrun
     - no error in 12,455,561 states, and each of its five planted faults
       found (*Protocol models*, "Results", at b99ff4f)
   * - bank pipeline
     - one bank cycle by cycle with its tables: install, replay, drain and
       clear against lookups
     - no error in its four runs (``bank_invalidate``, ``bank_table``,
       ``bank_order``, ``bank_credit``), and each of its four planted faults
       found (same record)

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area each (um2)
     - Use
   * - ``fakeram_256x64``
     - 32
     - 16.72 x 42.0
     - 702.2
     - four ways in each bank
   * - ``fakeram7_128x64``
     - 8
     - 16.72 x 21.6
     - 361.2
     - waiting requests, one in each bank
   * - ``fakeram7_128x64``
     - 2
     - 16.72 x 21.6
     - 361.2
     - walker's level-3 and level-2 caches

The 42 macros cover 26,083 um2. Every pin lies on the west edge on M4, and M1
to M4 are blocked over the macro. Each macro sits behind a wrapper that holds
chip enable off while ``scan_en`` is high.

The only timing view is typical (0.7 V, 25 C), with 218 ps clock-to-output and
50 ps setup and hold. The macros are timed with a 10% derate (240 ps and 55 ps),
and every figure that rests on them is an estimate. That includes the SRAM
paths and the macro power of 3.0 mW for each 256x64 and 1.8 mW for each
128x64 macro.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Function mode
     - Shift mode
   * - ``clk``
     - core clock
     - 740.74 ps
     - 4 ns from the tester
   * - ``pclk``
     - APB clock, asynchronous to ``clk``
     - 5 ns
     - 4 ns from the tester
   * - ``rst_n``
     - core reset, active low
     - synchronized to ``clk``
     - inactive
   * - ``presetn``
     - APB reset, active low
     - synchronized to ``pclk``
     - inactive

- Uncertainty is 22 ps for setup and 8 ps for hold on every clock and mode.
- Every register uses a synchronous reset, because no ASAP7 scan flop has an
  asynchronous one. The reset synchronizers are scan flops too, and a clock
  must run during reset.
- In ``func`` mode ``scan_en`` is 0. In ``shift`` mode ``scan_en`` is 1, every
  clock gate is open through its test enable, every SRAM is disabled, and
  both clocks come from the tester at 250 MHz. A reset is needed after
  shifting.

The APB to core crossing is a four-phase request and acknowledge that rest at
zero on both sides, with held command and read data and two-stage
synchronizers. Each reset is synchronized into the other domain and clears
both halves of the handshake, so a reset of either domain alone leaves no
transfer half done.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The control block synchronizes it. The top units reset after two
       ``clk`` edges and the banks two cycles later through the reset
       pipeline on the spine. Every lookup, walk, response and cache entry is
       lost. IV_CLUSTER and every PT_BASE read 0. The APB half of the
       crossing is cleared through its synchronizer, and the APB block
       answers a transfer with ``apb_pslverr`` and no effect until the core
       is out of reset.
       ``sm_req_ready`` stays low until every bank is out of reset.
   * - ``presetn`` alone
     - The APB port and the APB half of the crossing reset, and the core half
       is cleared through its synchronizer. PT_BASE and IV_CLUSTER keep their
       values. Translation, walks and an invalidation already running go on.
       A write cut by the reset takes full effect or none.
   * - both
     - Both of the above. Their order is free.

No port accepts a transfer while the logic behind it is in reset:
``sm_req_ready``, ``axi_arvalid`` and ``axi_rready`` are low during a core
reset, ``sm_rsp_valid`` is low once the reset reaches the output register, and
``apb_pready`` is low during an APB reset. A bank in reset pulses no credit,
and the top's credit counters reset with it.

The deepest thing a reset must clear is four ``clk`` cycles in the core
(two-stage synchronizer and two-stage reset pipeline to the banks) and three
``pclk`` cycles into the APB domain (two-stage synchronizer and the handshake
register). The minimum length is therefore 64 ``clk`` cycles and 16 ``pclk``
cycles for each reset (80 ns at the nominal periods), at least four times
either depth, as *Tarpon-TLB interface* states.

Floorplan
---------

The top was planned at about 270 um wide and 605 um tall; as built it is
332.64 by 697.68 um (*Floorplan, power grid and budgets*). From south to north:

- South band, 60 um in the plan and 82 um as built: SM, ``clk``, ``rst_n`` and scan pins along the south
  edge, request and output registers next to the SM pins, coalescer, issue
  and response merge. The spine root is where the spine leaves this band.
  Leader 3's register, which launches the lookups, sits there.
- Four bank pairs stacked north to south, with plain channels of about 10 um
  between pairs. The west bank of each pair is placed R0 and the east bank MY,
  so both face the spine with the same pin order.
- Spine, 40 um between the bank columns: repeaters of the lookup broadcast,
  the eight response and walk buses, the fill and invalidation buses, the
  registers of the walk, fill and invalidation buses at its north end, credit
  flops and the bank reset pipeline. The clock root is at mid-height.
- North band, 60 um: walker with its two SRAMs, control, and the AXI, APB,
  ``pclk`` and ``presetn`` pins on the north edge.

Bank outline
~~~~~~~~~~~~

Utilization is counted as standard cells, taps and macros over the bank's
core area on the routed bank, and the target is 62%. The average cell
area comes from the kit's LEF (``asap7sc7p5t_28_L_1x_220121a``, rows 0.27 um). The
scan flop ``SDFHx1`` is 1.35 x 0.27 um (0.365 um2). The mean of 27 common
logic cells (inverters, buffers, two- and three-input gates, AOI and OAI,
XOR, half adder) is 0.086 um2. The bank's registers are about 6,000 of its
32,000 cells, and with 19% scan flops the average is 0.139 um2.

.. list-table::
   :header-rows: 1

   * - Item
     - um2
   * - 32,000 cells at 0.139 um2
     - 4,440
   * - with 15 to 20% for scan, clock tree, repair and SRAM hold buffers
     - 5,110 to 5,330
   * - four 256x64 and one 128x64 macro
     - 3,170
   * - taps, about five a row on 422 rows
     - 60
   * - total
     - 8,340 to 8,560
   * - core area at 62%
     - 13,450 to 13,810 (116 to 117.5 um square)

The plan's 114 um (12,996 um2) holds for an average of 0.126 to 0.131 um2 a
cell, which a netlist rich in inverters and two-input gates reaches. The
outline is fixed from the first synthesis, as the flow notes derive it, and
the top follows it. Each um of bank side adds 2 um to the top's width and
4 um to its height.

Inside the bank, the four way SRAMs form a 2 x 2 block at the outer edge,
placed MY so that their pins face the spine. The block is 43.4 x 84 um,
including a 10 um channel between its columns. The channel takes no cells
and carries the escape of the outer column's 278 signal pins from M4 to M5
and M6. The waiting SRAM sits above the outer column, in the 30 um that the
block leaves. The lookup queue and the response register sit at the spine
edge, and the tag compare lies between.

Top outline
~~~~~~~~~~~

- Width: two banks, 40 um of spine and 1 um at each edge, 270 um with a
  114 um bank.
- Height: two bands of 60 um, four banks and three channels of 10 um, 606 um
  with a 114 um bank.
- South band: about 27,000 planned cells, 45% of them registers, about
  6,700 um2 after growth, 41% of its 16,200 um2. The space goes to the routing
  of the 1,196-bit request through four leader stages.
- North band: about 8,000 cells and two SRAMs, about 13% filled. Its height
  keeps the clock root at mid-height between the two port edges.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Pitch
   * - top, south
     - 1,564 (SM ports, ``clk``, ``rst_n``, scan)
     - M5
     - 0.17 um over 270 um, a pin every 3.6 tracks
   * - top, north
     - 405 (AXI, APB, ``pclk``, ``presetn``)
     - M5
     - 0.67 um
   * - bank, spine edge
     - 575
     - M4
     - 0.2 um over 114 um, a pin every 4 tracks

The bank's pins are grouped by interface in the order of the spine buses,
from the lookups at the north end of the edge to the clock and reset at the
south end.

Spine
~~~~~

The spine carries the most wires near its south end. Vertical signal layers
in 40 um give 833 M5 tracks and 625 M7 tracks.

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
     - Layer
   * - lookup broadcast (four lookups, four valid bits for each bank)
     - 372
     - M7
   * - responses, eight banks
     - 592
     - M5
   * - walk requests, eight banks (north of their banks)
     - 384
     - M5
   * - fill and invalidation, shared, with valids and done
     - 108
     - M7
   * - credits, reset, scan hops
     - about 60
     - M3

Between the south band and the first pair M5 carries 592 wires (71%) and M7
372 (60%). Between the first and second pairs, the section with the most
wires, M5 carries about 540 (65%) and M7 about 460 (74%). The rest of the
tracks hold the straps and the via stacks of the repeaters.

Clock tree
----------

``clk`` enters at the south edge, at the east end of the request pins near
the spine's middle. A buffer at the pin and BUFx24 SLVT repeaters every
150 um carry it up the spine on M6 and M7, 0.16 um wide,
to a root level with the centre of the eight bank clock pins (y = 301 um).
From the root a fixed H feeds the banks: two branch buffers midway between
pairs 0 and 1 and between pairs 2 and 3, and a pair buffer at the height of
each pair's clock pins, which drives the west and east bank. The tree
builder then builds the top registers' tree from the root and balances it
against the bank pins behind the H by the insertion delay of the bank's
timing view, so that flops in both levels see the same arrival. SRAM clock
pins join the register tree. ``pclk`` enters at the north edge and has a
small tree of its own in the north band.

The bank's tree starts at its clock pin and uses SLVT buffers in leaf
clusters of up to 40 sinks within 50 um, aimed at 55 ps of slew at SS
(about 48 ps at TT, against sign-off's 60 ps). It has five levels and
183 ps of insertion at SS and 121 ps at FF.

Clock latency budget
~~~~~~~~~~~~~~~~~~~~

The SM port budgets count from a reference register at the mean clock
arrival ``L`` with the late derate, to the capturing register with the early
one, and no common path is credited. With 5% derates each way a port path
loses 0.1 L at SS for setup, and an input's hold check at FF (minimum input
delay 0) asks for a delay of 8 ps of uncertainty, about 6 ps of hold time and
0.1 L\ :sub:`FF` in the path. The padding cells cost about 2.3 ps at SS for
each ps at FF. With ``s`` the capturing register's distance from the mean
(later at FF or earlier at SS is worse), a request input that reaches its
flop through one buffer and about 30 ps of wire meets both checks when

   260.74 - 22 - 15 - 30 - 0.1 L\ :sub:`SS` - s\ :sub:`SS` >= 2.3 (14 + 0.1 L\ :sub:`FF` + s\ :sub:`FF`)

Our trunk and H are mostly wire, which does not scale with the corner, so
L\ :sub:`FF` is about 0.7 L\ :sub:`SS`. With the SM port registers held
within 10 ps of the mean at both corners, the budget is L\ :sub:`SS` of
440 ps and L\ :sub:`FF` of 310 ps at every register of both levels. It
splits into 90 ps from the pin to the root, 80 ps from the root to the bank
pins, 180 ps in the bank and 90 ps for the margin and the top's last levels.

.. list-table::
   :header-rows: 1

   * - Part of the latency, SS
     - Budget
     - Before (19811f7)
     - Trunk and H (a22213d)
     - 48a863f, final
     - Gates moved (0e24200), final
     - Gates copied (ba4e3dc), final
     - Wide trunk (8946bb2), final
   * - ``clk`` pin to root
     - 90 ps
     - 200 ps
     - 173 ps
     - 159 ps
     - 165 ps
     - 175 ps
     - 132 ps
   * - root to bank pins
     - 80 ps
     - 167 ps
     - 127 ps
     - 158 ps
     - 104 ps
     - 105 ps
     - 103 ps
   * - bank insertion
     - 180 ps
     - 256 ps
     - 183 ps
     - 176 ps
     - 176 ps
     - 176 ps
     - 176 ps
   * - mean at the top's registers, SS / FF
     - 440 / 310 ps
     - 601 / 376 ps
     - 481 / 338 ps
     - 516 / 367 ps
     - 462 / 332 ps
     - 464 / 332 ps
     - 423 / 291 ps

The figures of 19811f7 and a22213d are the flow's own at the clock-tree
stage for the parts and its final report for the means
(``runs/clock_latency.rst``). Those of 48a863f, 0e24200, ba4e3dc and 8946bb2 are the
flow's final extraction, midway between early and late arrival, with the
bank's insertion from flat timing (``runs/top_clock_gates.rst``,
``runs/top_gate_copies.rst``). 150 um of wire
between repeaters costs 40 to 74 ps a stage at SS, and shorter steps did not
lower the trunk. The wider rule of a22213d was written by the router as taper
at the default width; at 0.16 um the trunk's resistance falls to a quarter,
and the flow's mean arrival fell by 40 ps at both corners, of which sign-off's
extraction, which takes the default width's resistance, credits about three
quarters (``runs/top_trunk_heads.rst``). Moving the clock gates beside their registers shortened the
gated branches, which had reached merge queue entries over 200 to 330 um of
wire, and the tree to the bank pins came out 54 ps faster; the tree is still
22 ps over the budget at SS and 22 ps at FF. Copying the gates of spread
registers (ba4e3dc) left the mean where it was but drew the late registers
in: every register of both levels now lies within 37 ps of the common mean.
With the wide trunk (8946bb2) the flow's mean is 423 ps at SS and 291 ps at
FF, inside the budget, while sign-off reads 453.4 and 325.9 ps, 13 ps over
it at SS, because its extraction takes the trunk at the default width.

Layers and power
----------------

- The bank routes signals on M1 to M6 and has its power pins on M6. The top
  routes signals up to M7 and carries power on M8 and M9.
- Bank grid: M1 and M2 rails, M5 and M6 straps a few um apart.
- Top grid: the same in its own regions, M7 straps over the banks, M8 and M9
  straps fed by bumps on M9 at a 40 um pitch per rail.

The static IR drop limit is 3% per rail (18.9 mV at 0.63 V), shared as 0.5%
(3.15 mV) in the bank and 2.5% (15.75 mV) at the top. The bank's own drop is
small because it feeds its cells from M6 pins over nearby M5 straps. The top
carries the bump-to-bank path and the way-SRAM blocks.

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current at 0.63 V (mA)
   * - one 256x64 macro
     - 3.0
     - 4.76
   * - one 128x64 macro
     - 1.8
     - 2.86
   * - macros of one bank
     - 13.8
     - 21.9
   * - all 42 macros
     - 114
     - 181

A way block draws 12 mW over 43.4 x 84 um (3.3 W/mm2). The top's sources are
therefore pad-sized regions on the M9 straps, with bumps over the way blocks.
Cell power comes from the workload run's activity at sign-off.

Vt mix
------

LVT is the default at both levels. SLVT goes only on paths that miss with
LVT, first the leader cone and the SM input cone. SLVT cells are at most 35%
of each level's cells.

Timing budgets
--------------

Budgets count from the mean clock arrival at the registers, with 5% OCV early
and late on cells and nets and 10% on the SRAMs.

.. list-table::
   :header-rows: 1

   * - Partition and ports
     - Clock
     - Outside (in and out)
     - Left inside, after uncertainty
   * - top, SM ports
     - ``clk``
     - 480 ps
     - 238.7 ps
   * - top, walk port
     - ``clk``
     - 300 ps
     - 418.7 ps
   * - top, APB
     - ``pclk``
     - 2.5 ns
     - 2,478 ps
   * - both levels, scan ports in shift mode
     - tester, 4 ns
     - 1 ns
     - 2,978 ps
   * - bank, every spine input and output (``lk_*``, ``rs_*``, ``wk_*``,
       ``fl_*``, ``iv_*``)
     - ``clk``
     - 540 ps
     - 178.7 ps
   * - bank, ``rst_n``
     - ``clk``
     - 200 ps in
     - 518.7 ps

The tightest SM input is ``sm_rsp_ready``,
which selects the next value of the output register and its ready toggles
(about 300 register inputs) through a buffer tree and one multiplexer. The raw
``axi_arready`` enters only the next state of ``axi_arvalid`` and of the
address register.

Bank port budgets
~~~~~~~~~~~~~~~~~

The lookups launch at edge 4 from the spine root and must reach the bank's
input register at edge 5. The worst pin position is taken, at the north end of
the north pair, 486 um up the spine and 20 um across, about 0.51 mm. The band
buses run the same length plus their depth into the band, about 0.53 mm.

Repeated-wire delay is estimated from the platform's layer values (M5
19.3 ohm/um and 0.172 fF/um, M6 11.9 and 0.176, M7 12.5 and 0.147) and the
SS table of ``BUFx12f`` (0.39 ps/fF drive, 2.3 fF input, 22 ps intrinsic),
with Elmore delay, optimally spaced repeaters and no coupling. That gives
about 440 ps/mm on M5, 360 on M6 and 330 on M7, at a spacing of 135 to
180 um. These are estimates. The budget is 450 ps/mm on M5 and M6 and 350 ps/mm
on M7 until placed timing replaces them.

.. list-table::
   :header-rows: 1

   * - ps
     - Lookups, root to bank
     - Band to bank
     - Bank to band
   * - clock-to-output, ``SDFHx1`` at SS
     - 90
     - 90
     - 90
   * - bank, register to pin
     -
     -
     - 40
   * - spine wire
     - 179 (0.51 mm, M7)
     - 239 (0.53 mm, M5)
     - 239 (0.53 mm, M5)
   * - 5% OCV on the data path
     - 13
     - 16
     - 18
   * - 5% OCV on the unshared clock paths (about 200 ps each)
     - 20
     - 20
     - 20
   * - bank, pin to register
     - 40
     - 40
     -
   * - setup
     - 25
     - 25
     - 25
   * - uncertainty
     - 22
     - 22
     - 22
   * - total
     - 389
     - 452
     - 454
   * - slack in 740.7
     - 352
     - 289
     - 287

The bank rows of the budget table split each path at the bank pin. Every
spine bus gets a whole spine run on the top's side, from a band's register to
the far pair, and the bank keeps the rest of the cycle behind each input and
before each output. The top's last reset stage stands beside each pair, which
leaves the bank most of the cycle to spread ``rst_n`` to its flops
(*Layout flow*, "Port budgets"). The top's side of the spine is the tight
part, which is why the bank gets only a buffer between each pin and its
register. The minimum budgets are zero, so the bank repairs hold on its own
side of each pin.

Inside the bank, the SRAM read at edge 6 leaves 740.7 - 22 - 240 - 25 = 454
ps, less OCV, for the tag and context compare, the run and page check, the
way select and the response register.

Measured figures
----------------

Each result names its run and commit, and the figures are in the run table
(``runs/runs.csv``, ``runs/signoff.csv``) and the records under ``runs/``.
The latest run is ``signoff_8946bb2``, ``make signoff`` from a clean clone
of 8946bb2, which rebuilt both levels to GDS (the bank byte for byte as at
52adfeb). Release 1.0 is ``make signoff`` from a clean clone of c1b887f;
``signoff_0e24200`` and ``signoff_ba4e3dc`` ran in that clone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target or plan
     - Result
   * - cells, top, synthesis
     - 35,000 planned, corrected to 78,200 by unit
     - 81,142 (run ``signoff_8946bb2``; 78,395 before review case M3)
   * - cells, bank, synthesis
     - 32,000 planned, corrected to 37,500
     - 37,494 (run ``signoff_8946bb2``)
   * - bank outline and utilization, routed
     - 114 um, 62%
     - 129.6 um square, 62.2% (run ``signoff_8946bb2``)
   * - placed WNS at SS, bank
     - not negative
     - +15.4 ps (run ``bank_place``, recorded at b03f9cb)
   * - placed WNS at SS, top
     - not negative
     - -52.6 ps with ideal clocks (flow's placement stage at 8946bb2; -35.0 ps at ba4e3dc)
   * - SLVT share, each level
     - at most 35%
     - bank 4.6%, top 21.9% (run ``signoff_8946bb2``)
   * - bank clock insertion delay
     - 180 ps at SS (latency budget)
     - 182.7 ps at SS alone, 120.6 ps at FF; 175.7 to 176.2 ps in each copy at the top, flat (run ``signoff_8946bb2``)
   * - top clock arrival at its registers
     - 440 ps at SS (latency budget)
     - 453.4 ps at SS, 370.1 at TT, 325.9 at FF (run ``signoff_8946bb2``, sign-off's clocks check)
   * - port-register skew at SS
     - 5% of the period or 30 ps
     - bank 13.9 ps, top 11.8 ps (run ``signoff_8946bb2``, sign-off's clocks check)
   * - static IR drop, bank plus top, each rail
     - 3%
     - 2.23% VDD, 1.93% VSS (run ``signoff_8946bb2``)
   * - hit latency, worst bank (``+test=latency``)
     - 10 planned, at most 11
     - 10 (run ``signoff_8946bb2``)
   * - hit lookups a cycle (``+test=workload``)
     - at least 3.4
     - 3.983 (run ``signoff_8946bb2``)
