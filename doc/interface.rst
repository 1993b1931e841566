Tarpon-TLB interface
====================

Tarpon-TLB translates the virtual page numbers of a GPU warp into physical
page numbers. A request carries the addresses of 32 lanes, and the unit
answers with up to four responses a cycle, each covering the lanes of one
cluster of eight 4 KB pages. This note specifies what is seen at the ports
and the registers, fully enough to verify the design from it. Sizes come from
``rtl/tarpon_pkg.sv``.

Terms
-----

- The virtual page number (VPN) of a lane is VA[47:12], 36 bits.
- The cluster number C is VA[47:15] (VPN[35:3]). The page index of a lane is
  VA[14:12] (VPN[2:0]).
- A lookup is the set of active lanes of one request that share a cluster.
  Its page vector has bit i set when one of its lanes is on page i.
- A run is a set of pages of one cluster that map contiguously from one base.
  The base is the physical page that page 0 would map to, so page i of the
  run maps to base + i (modulo 2^26).
- All ports are sampled on the rising edge of their clock. A transfer on a
  valid/ready pair takes place at an edge where both are high.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk``
     - Core clock, 740.74 ps (1.35 GHz). Every SM, walk and bank port is on it.
   * - ``rst_n``
     - Core reset, active low, asynchronous at the pin. It is synchronized to
       ``clk`` and acts on every core register synchronously.
   * - ``pclk``
     - APB clock, asynchronous to ``clk``, timed at 5 ns.
   * - ``presetn``
     - APB reset, active low, asynchronous at the pin, synchronized to ``pclk``.

``pclk`` may have any period of 5 ns or longer, in any phase relation to
``clk``. Both clocks must run while either reset is asserted. Outside a reset
either clock may stop while no transfer is under way on its own ports, and an
APB access waits while ``clk`` is stopped. Each reset must stay asserted for
at least 64 ``clk`` cycles and 16 ``pclk`` cycles (80 ns at the nominal
periods). That covers the two-stage synchronizers in both domains, the
two-stage reset pipeline to the banks, and the return to zero of the APB
handshake.

A core reset (``rst_n`` alone) has these effects:

- Every lookup, pending walk, queued response and upper-level cache entry is
  lost, and every translation cache entry becomes invalid. IV_CLUSTER and
  every PT_BASE read 0, so a context must be programmed again before it can
  translate.
- ``sm_req_ready`` is sampled low from the fourth ``clk`` edge after ``rst_n``
  falls, which is also the first edge at which the request and skid registers
  are held in reset, until at least the eighth ``clk`` edge after ``rst_n``
  rises. Requests taken at the three edges before are dropped without a
  response.
- ``sm_rsp_valid`` is sampled low from the fourth ``clk`` edge after ``rst_n``
  falls. A response taken at the three edges before is a valid answer.
- ``axi_arvalid`` and ``axi_rready`` are low during the reset. The walk port's
  subordinate must be reset by the same ``rst_n``, because read data still owed
  to a walk from before the reset would otherwise reach a new walk with the
  same ID.
- An APB transfer that is waiting for the core, or that starts while the core
  is in reset, completes with ``apb_pslverr`` high and changes nothing.

An APB reset (``presetn`` alone) clears the APB side of the crossing and is
synchronized into the core domain, where it clears the core side. A write
whose transfer is cut by ``presetn`` either takes full effect or none; the
order is free, but a partial or zero write never happens. Translation and
walks go on undisturbed, and PT_BASE and IV_CLUSTER keep their values.
``apb_pready`` is low during the reset.

SM request port
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``sm_req_valid``
     - 1
     - in
     - A request is offered
   * - ``sm_req_ready``
     - 1
     - out
     - The unit takes the request at this edge; driven from a register
   * - ``sm_req_vpn``
     - 1,152
     - in
     - VPN of lane i in bits [36i+35:36i]
   * - ``sm_req_mask``
     - 32
     - in
     - Active lanes
   * - ``sm_req_warp``
     - 6
     - in
     - Warp slot, returned in every response
   * - ``sm_req_ctx``
     - 6
     - in
     - Context, which selects the page-table base

Rules:

- ``sm_req_valid`` and the request must stay unchanged until the request is
  taken. ``sm_req_ready`` may rise without a request waiting.
- A request with an all-zero mask is taken and gets no response.
- The SM must not send a request on a warp slot until every active lane of the
  slot's previous request has been answered. Responses are matched to lanes by
  warp slot and lane mask only.
- Inactive lanes are ignored, whatever their VPN.

SM response port
----------------

Four response slots leave the unit together. Slot s uses bits
[6s+5:6s] of ``sm_rsp_warp`` and likewise for the other fields.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``sm_rsp_valid``
     - 4
     - out
     - Slot s holds a response; any subset of slots may be valid
   * - ``sm_rsp_ready``
     - 1
     - in
     - The SM takes every valid slot at this edge
   * - ``sm_rsp_warp``
     - 4 x 6
     - out
     - Warp slot of the request
   * - ``sm_rsp_mask``
     - 4 x 32
     - out
     - Lane mask of the lookup: every active lane of the request on this cluster
   * - ``sm_rsp_ppn``
     - 4 x 26
     - out
     - Base physical page PA[37:12] of the run; undefined in a translation fault
   * - ``sm_rsp_bitmap``
     - 4 x 8
     - out
     - Pages that this response answers
   * - ``sm_rsp_fault``
     - 4
     - out
     - Read-only translation, or translation fault when the bitmap is zero

The outputs come straight from registers. Once a slot is valid, it and its
fields stay unchanged until an edge with ``sm_rsp_ready`` high, and a response
is never shown twice. ``sm_rsp_ready`` may change in any cycle.

Meaning of one response:

.. list-table::
   :header-rows: 1

   * - fault
     - bitmap
     - Lanes answered
     - Meaning
   * - 0
     - not zero
     - lanes of the mask whose page index is set in the bitmap
     - Read-write translation, page = ppn + page index
   * - 1
     - not zero
     - lanes of the mask whose page index is set in the bitmap
     - Read-only translation; a store to these pages must fault in the SM
   * - 1
     - zero
     - every lane of the mask not answered by an earlier response
     - Translation fault
   * - 0
     - zero
     - never sent
     -

Every active lane of a request is answered exactly once. The responses of one
lookup may come in any order, except that a translation fault is always the
last response of its lookup. Responses of different lookups and different
warps interleave freely.

Hit latency
-----------

Latency counts from the edge at which a request is taken to the edge at which
the SM takes the response. With no conflicts and ``sm_rsp_ready`` held high,
a lookup that hits, in a request whose active lanes touch at most four
clusters, is answered with a latency of exactly 10 cycles at every bank.
The bound is 11. Any of these is a conflict and delays the hit: another
lookup ahead of it goes to the same bank (two clusters of one warp in one bank
included), a fill waits in, or is installed or replayed by, its bank, the
pending-walk table or waiting memory of its bank is full, responses are ahead
of it for the port or ``sm_rsp_ready`` is low, BUSY is set, a launch waits for
lookup credits, or an earlier warp takes a further pass through the coalescer.
A pending walk in the bank and misses in the same request are no conflict.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - request register (request taken)
   * - 1 to 4
     - leader stages 0 to 3; leader 3 is the spine launch register
   * - 5
     - bank lookup queue input
   * - 6
     - way SRAMs sample the set
   * - 7
     - hit, bank response register
   * - 8
     - response return register at the top
   * - 9
     - output register
   * - 10
     - the SM takes the response

A request whose active lanes touch more than four clusters passes the
coalescer again for each further group of four. Clusters are taken four a
pass, in order of their lowest active lane. Each pass adds four cycles,
so the fifth to eighth clusters are answered at 14 cycles, and so on.

Throughput: on random clusters, four per request, with ``sm_rsp_ready``
high, the unit answers at least 3.4 hitting lookups a cycle at eight banks
and 2.6 at four.

Translation
-----------

Page tables
~~~~~~~~~~~

Each context has a four-level page table. Tables are 4 KB, page aligned, with
512 entries of 8 bytes, little endian.

.. list-table::
   :header-rows: 1

   * - Level
     - Index
     - Table base
   * - 4 (root)
     - VA[47:39]
     - the context's page-table base register
   * - 3
     - VA[38:30]
     - from the level-4 entry
   * - 2
     - VA[29:21]
     - from the level-3 entry
   * - 1 (leaf)
     - VA[20:12]
     - from the level-2 entry

.. list-table:: Page-table entry
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - V, valid
   * - 1
     - W, write permission (leaf entries only)
   * - 37:12
     - physical page number of the next table or of the page
   * - 11:2, 63:38
     - reserved, zero; an entry with any of them set counts as invalid

The eight leaf entries of one cluster lie in one aligned 64-byte line.

Runs and responses
~~~~~~~~~~~~~~~~~~

A walk for page p of a cluster reads the leaf line and forms:

- the base, PPN(p) - p (modulo 2^26),
- the run, the pages i whose entry is valid, has the same W as page p and
  has PPN(i) = base + i,
- the invalid mask, the pages whose entry is invalid (V = 0 or a reserved
  bit set).

If the entry of page p itself is invalid, the run is empty and p is in the
invalid mask. The walk faults if the context has no page-table base, an upper
entry is invalid, or the memory returns an error on any beat or an
``axi_rlast`` that differs from the walker's own count of the burst (high on
the only beat of an upper-level read and on the second of a leaf read, low on
the first). The walker takes every beat of the burst that it asked for before
it uses the ID again, whatever ``axi_rlast`` said. A faulted walk
answers every lane still waiting on it with a translation fault.

Each bank holds at most one entry for a cluster and context, which keeps one
run. A lookup hits when the entry exists and its run shares a page with the
lookup's page vector. The hit answers those pages (bitmap = run AND pages,
fault = NOT W), and the remaining pages go on as a miss.

Misses to one cluster and context merge into one pending walk. The first walk
is for the lowest page that the first lookup still needs. After each fill, a
waiting lookup is answered for the pages the run covers. The pending walk
remembers the pages that its fills have shown invalid. A lookup whose
remaining pages are all known invalid gets a translation fault and leaves.
If lookups remain, the pending walk walks again for the next still-needed page
that is not known invalid, in rotating order starting after the page it walked
last. Every walk settles at least one page, so a lookup is answered after at
most eight walks, however many lookups join in the meantime.

A fill installs its run unless the walk faulted or the run is empty. It
replaces the cluster's entry if there is one, or else the pseudo-LRU way of the
set, even when another way of the set is invalid. Each set keeps a three-bit
tree pseudo-LRU, which every hit and every install updates to point away from
the way used.

Walk port
---------

The walk port is an AXI4 read manager with 256-bit data, on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Value
   * - ``axi_arvalid``, ``axi_arready``
     - 1, 1
     - handshake
   * - ``axi_arid``
     - 4
     - walk slot, 0 to 15
   * - ``axi_araddr``
     - 38
     - byte address
   * - ``axi_arlen``
     - 8
     - 0 for an upper-level entry, 1 for a leaf line
   * - ``axi_arsize``
     - 3
     - 5 (32 bytes)
   * - ``axi_arburst``
     - 2
     - 1 (INCR)
   * - ``axi_rvalid``, ``axi_rready``
     - 1, 1
     - handshake
   * - ``axi_rid``
     - 4
     - walk slot
   * - ``axi_rdata``
     - 256
     - data
   * - ``axi_rresp``
     - 2
     - 0 OKAY; any other value faults the walk
   * - ``axi_rlast``
     - 1
     - last beat of the burst

- An upper-level entry is read as the aligned 32-byte beat that contains it,
  at that beat's address. The entry is ``axi_rdata[64k+63:64k]`` with k = bits
  [4:3] of the entry's address.
- A leaf line is read as two beats from its 64-byte aligned address. The
  first beat holds the entries of pages 0 to 3, the second those of 4 to 7.
- At most one read is outstanding for each ID, so at most 16 in all. Beats of
  different IDs may interleave. ``axi_rready`` may be held low.
- Once ``axi_arvalid`` is high, it and the address stay until
  ``axi_arready``.

The walker keeps two direct-mapped caches of 128 entries, tagged with the
context and indexed by VA[36:30] and VA[27:21]: one of level-3 entries (the
level-2 table base, keyed by VA[47:30]) and one of level-2 entries (the leaf
table base, keyed by VA[29:21] and above). A walk that hits the level-2 cache
reads only the leaf line. The caches are filled as each valid level-3 or
level-2 entry arrives and are flushed by every invalidation.
They are not kept coherent with memory or with the page-table base registers:
software must invalidate after it changes a page-table entry or a base.

APB registers
-------------

APB3 on ``pclk``, 32-bit data, byte addresses. Every access crosses into the
core domain and back, so ``apb_pready`` is low for several cycles.
``apb_pslverr`` is high, and nothing changes, for an address not in the table,
for an access while the core is in reset, and for the cases named below.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - STATUS
     - read
     - [0] BUSY, an invalidation is running
   * - 0x004
     - INVALIDATE
     - write
     - [1:0] KIND (1 all, 2 context, 3 cluster), [13:8] CTX, the context of
       kinds 2 and 3
   * - 0x008
     - IV_CLUSTER_LO
     - read, write
     - [31:0] cluster number bits 31:0
   * - 0x00C
     - IV_CLUSTER_HI
     - read, write
     - [0] cluster number bit 32
   * - 0x100 + 4 x ctx
     - PT_BASE[ctx]
     - read, write
     - [25:0] physical page of the root table; [31] VALID, read only, set by
       a write since the core reset

- A write to INVALIDATE with KIND 0, or while BUSY is set, gets
  ``apb_pslverr`` and starts nothing. Reading it returns 0.
- A write to STATUS gets ``apb_pslverr``. Unused bits read as 0. A write
  ignores unused bits and VALID.

Invalidation
------------

A write to INVALIDATE sets BUSY. The coalescer launches no new lookup until
BUSY clears, and requests taken meanwhile wait in the coalescer: up to five
warps, one each in the request register, the skid register and leader stages
0 to 2, before ``sm_req_ready`` falls. Every lookup
launched before the command is answered, every walk finishes, and only then
do the banks clear the matching entries (all, those of one context, or that of
one cluster in one context). The walker then flushes both caches. BUSY
clears once the whole response path, from the bank response registers to the
output register, is empty after the last bank has finished and the caches are
flushed. So every response formed before or during the drain has been taken
by the SM. A cluster invalidation can also clear, in each bank other than the
cluster's own, the one entry of another cluster that shares its tag, set and
context. That costs a walk and is otherwise invisible. After BUSY clears, no response carries a translation read before the
command, and a lookup of an invalidated entry walks again.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``scan_en``
     - 1
     - shift mode; 0 in function mode
   * - ``scan_in``
     - 33
     - chain inputs; chains 0 to 31 are core chains on ``clk`` that each pass
       through one bank chain, chain 32 is on ``pclk``
   * - ``scan_out``
     - 33
     - chain outputs

In shift mode both clocks come from the tester at 4 ns, every clock gate is
open and every SRAM is disabled. A reset is needed after shifting.

Races and outcomes
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two lanes of one request on one cluster
     - One lookup answers both.
   * - Lookups of different requests to one cluster in one bank, both missing
     - They merge into one pending walk. Their responses come in any order.
   * - A lookup to a cluster whose fill is being installed or replayed
     - The lookup waits in the bank queue until the replay ends, then hits the
       new entry or merges into a new walk.
   * - A miss to a cluster whose pending walk is in flight
     - The miss joins the pending walk and is answered by its fill or a later
       walk of the same entry.
   * - Two pending walks of one bank whose fills arrive together
     - Both are kept (two fill buffers, fill credits), replayed one after the
       other; the order is free.
   * - An invalidation and a request taken in the same cycle
     - The request waits in the coalescer and is looked up after the
       invalidation.
   * - An invalidation while fills, installs or walks are in flight
     - They all complete first; the invalidation then clears what they
       installed if it matches.
   * - A write to PT_BASE while walks of that context are in flight
     - A walk uses the old or the new base; the order is free.
   * - An APB access and ``rst_n``
     - The access completes with ``apb_pslverr``, or normally if the core
       answered it before the reset. Either way the reset clears whatever it
       wrote. An access that starts within three ``pclk`` cycles after
       ``rst_n`` rises can still get ``apb_pslverr``.
   * - An APB write and ``presetn``
     - The write takes full effect or none.

Bank ports
----------

The bank ``tlb_bank`` is placed eight times. Its ports carry the spine buses.
Every bank output comes from a register, and every bank input goes into a
register or, for credits, into a counter. The credit rule is the same on every
channel: the sender starts with the receiver's buffer depth in credits, spends
one for each transfer, and gets one back for each one-cycle pulse of the
credit signal. A sender never sends without a credit.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - core clock; synchronous reset from the top's reset pipeline
   * - ``lk_valid``
     - 4
     - in
     - slot s carries a lookup for this bank
   * - ``lk_cluster``, ``lk_ctx``, ``lk_warp``, ``lk_mask``, ``lk_pages``
     - 4 x (33, 6, 6, 32, 8)
     - in
     - the four lookups of a launch, shared by all banks
   * - ``lk_credit``
     - 1
     - out
     - a lookup queue entry was freed (16 entries)
   * - ``rs_valid``, ``rs_warp``, ``rs_mask``, ``rs_ppn``, ``rs_bitmap``, ``rs_fault``
     - 1, 6, 32, 26, 8, 1
     - out
     - one response a cycle, as a slot of the SM response port
   * - ``rs_credit``
     - 1
     - in
     - an entry of the bank's merge FIFO was freed (8 entries)
   * - ``wk_valid``, ``wk_cluster``, ``wk_ctx``, ``wk_page``, ``wk_tag``
     - 1, 33, 6, 3, 5
     - out
     - walk request for one page; the tag is the pending-walk entry
   * - ``wk_credit``
     - 1
     - in
     - an entry of the bank's walk request buffer was freed (2 entries)
   * - ``fl_valid``
     - 1
     - in
     - fill for this bank
   * - ``fl_tag``, ``fl_ppn``, ``fl_bitmap``, ``fl_invalid``, ``fl_write``, ``fl_fault``, ``fl_install``
     - 5, 26, 8, 8, 1, 1, 1
     - in
     - pending-walk entry, base, run, invalid mask, W, walk fault, install
       allowed
   * - ``fl_credit``
     - 1
     - out
     - a fill buffer entry was freed (2 entries)
   * - ``iv_valid``
     - 1
     - in
     - one-cycle invalidation command
   * - ``iv_kind``, ``iv_ctx``, ``iv_cluster``
     - 2, 6, 33
     - in
     - as in the INVALIDATE register; held while the command runs
   * - ``iv_done``
     - 1
     - out
     - one-cycle pulse once the bank has drained and cleared its entries
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - in, in, out
     - four scan chains

Bank select, set and tag at eight banks:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of the cluster number C
   * - bank
     - C[2:0] XOR C[13:11] XOR C[24:22]
   * - set
     - C[10:3]
   * - tag
     - C[32:11]

At four banks the bank is C[1:0] XOR C[11:10] XOR C[21:20], the set C[9:2]
and the tag C[32:10]. The hash is invertible for a given tag, so the entry
omits the bank bits. A way SRAM word holds the tag, the context, the base,
W and the run, which is 63 bits at eight banks and 64 at four.

The top launches the four lookups of a leader group only when a registered
flag says that every bank has at least four free lookup credits after four
have been taken off for every launch that the counters did not yet include.
So a bank's queue can never overflow, even when every lookup of consecutive
warps goes to one bank.
