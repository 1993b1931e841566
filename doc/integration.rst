Tarpon-TLB integration notes
============================

Tarpon-TLB is the translation unit of one processing cluster, and the GPU
has eight of them. Each unit is a hard block in ASAP7, planned at about
270 x 605 um. Its SM port, ``clk``, ``rst_n`` and scan ports are on the south
edge, and its walk port, APB, ``pclk`` and ``presetn`` on the north edge. The
units share no signal. The ports and registers are specified in *Tarpon-TLB
interface*, and the design and its budgets in *Tarpon-TLB specification*.
These notes list what the chip must provide.

Clocks and resets
-----------------

- ``clk`` runs at 1.35 GHz (740.74 ps). ``pclk`` runs at 200 MHz and is
  asynchronous to ``clk``. Both must run while either reset is asserted.
- ``rst_n`` and ``presetn`` are active low and asynchronous at the pins. Each
  is synchronized inside the unit.
- Each reset must stay asserted for at least 64 ``clk`` cycles and 16 ``pclk``
  cycles, 80 ns at the nominal periods.
- At power-up, assert both resets with both clocks running, then release
  them in either order. Either reset may later be asserted alone at any time.
- After a core reset every page-table base reads as not valid. Software must
  program them again before the SM sends traffic for those contexts.

The walk port's subordinate must be reset with ``rst_n``. It must be in reset
whenever ``rst_n`` is asserted and must never return a beat of a read that it
accepted before that reset. Otherwise read data still owed to a walk from
before the reset reaches a new walk with the same ID and installs a wrong
translation.

SM obligations
--------------

- Hold ``sm_req_valid`` and the whole request unchanged until it is taken.
- Never send a request on a warp slot until every active lane of that slot's
  previous request has been answered. Responses are matched to lanes by warp
  slot and lane mask only.
- Take the valid response slots with ``sm_rsp_ready``, which may change in any
  cycle.
- Fault a store to a page answered with fault 1 and a non-zero bitmap, which
  is a read-only translation.
- Reissue every request that was outstanding at a core reset. The unit
  drops them without a response.
- Size the load-store queue for the hit latency of 10 cycles, bound 11, for a
  request of at most four clusters. Each further group of four clusters adds
  four cycles.

Software obligations
--------------------

- Program PT_BASE of a context before its first use. A context without a
  base written since the core reset gets translation faults.
- Invalidate after changing a page-table entry or a base. The translation
  caches and the walker's caches are not coherent with memory or with the
  base registers.
- Poll STATUS until BUSY clears before relying on an invalidation, and never
  write INVALIDATE while BUSY is set (``apb_pslverr``, and nothing starts).
- Expect an invalidation to take as long as the slowest pending walk, because
  it drains the unit first. Requests wait in the unit meanwhile.

Timing at the boundary
----------------------

Budgets count from the mean clock arrival at the unit's port registers. The
chip's clock must reach the neighbouring registers at that same time. The
unit's clock insertion delay is in its Liberty view.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``sm_*``
     - ``clk``
     - 480 ps
     - 480 ps
   * - ``axi_*``
     - ``clk``
     - 300 ps
     - 300 ps
   * - ``apb_*``
     - ``pclk``
     - 2.5 ns
     - 2.5 ns
   * - every port, shift mode
     - 4 ns tester clock
     - 1 ns
     - 1 ns

- The unit is timed with 22 ps setup and 8 ps hold uncertainty on every
  clock, and 5% OCV.
- Inputs are assumed driven by ``BUFx2_ASAP7_75t_L``, and every output drives
  5 fF.
- Every SM input goes straight into a flop and every SM output comes straight
  from a flop, so the neighbour's load-store pipeline keeps the rest of the
  cycle.

Physical
--------

- Signals route up to M7 inside the unit. M8 and M9 carry power, fed by
  bumps on M9 at a 40 um pitch for each rail.
- The unit's static IR drop limit is 3% per rail, counted from the bumps.
  The chip's own drop above the bumps is outside it.
- The 42 SRAM macros are estimated at 114 mW at full access rate. The unit's
  total power comes from the workload run at sign-off and is not yet known.
- The outline follows the bank outline, which is fixed from the first
  synthesis. Each um of bank side adds 2 um of width and 4 um of height.

Scan
----

- 33 chains, ``scan_in[32:0]`` and ``scan_out[32:0]``, with one ``scan_en``.
- Chains 0 to 31 are on ``clk``, and each passes through one of the 32 bank
  chains. Chain 32 is on ``pclk``.
- Shift at 250 MHz (4 ns) on both clocks from the tester, with 1 ns input
  and output delay on the scan ports.
- In shift mode every clock gate is open and every SRAM is disabled. Assert a
  reset after shifting and before function mode.
- Chain lengths are known once the chains are stitched on the layout.

Hand-off views
--------------

The Makefile is to build these views from the routed databases. None has
been built yet.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the top with its eight bank instances merged
   * - LEF
     - abstract of the top, signal pins on M5, power pins on M9
   * - Liberty
     - timing views of the top at SS, TT and FF in function mode
   * - netlist
     - routed Verilog of the top and of the bank
   * - SPEF
     - parasitics of both levels at each corner, the bank's for each instance
   * - SDC
     - constraints of the top for the ``func`` and ``shift`` modes
