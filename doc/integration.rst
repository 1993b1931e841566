Tarpon-TLB integration notes
============================

Tarpon-TLB is the translation unit of one processing cluster, and the GPU
has eight of them. Each unit is a hard block in ASAP7 of 332.64 x 697.68 um,
with its eight banks inside. Its SM port, ``clk``, ``rst_n`` and scan ports
are on the south edge, and its walk port, APB, ``pclk`` and ``presetn`` on the
north edge. The units share no signal. The ports and registers are specified
in *Tarpon-TLB interface*, and the design and its budgets in *Tarpon-TLB
specification*.

Clocks and resets
-----------------

``clk`` runs at 1.35 GHz (740.74 ps). ``pclk`` is timed at 200 MHz (5 ns).
``pclk`` may have any period of 5 ns or longer, in any phase relation to
``clk``. Both clocks must run while either reset is asserted. Outside a reset
either clock may stop while no transfer is under way on its own ports, and an
APB access waits while ``clk`` is stopped. In shift mode the tester drives
both at 250 MHz (4 ns).

Both resets are active low and asynchronous at the pins, and each is
synchronized inside the unit into both clock domains.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Clears
     - Ports during the reset
   * - ``rst_n``
     - 64 ``clk`` and 16 ``pclk`` cycles (80 ns at the nominal periods)
     - every lookup, walk, response and cache entry, and both halves of the
       register crossing. IV_CLUSTER and every PT_BASE read 0.
     - ``sm_req_ready`` low from the fourth ``clk`` edge after ``rst_n``
       falls until at least the eighth ``clk`` edge after ``rst_n`` rises.
       ``sm_rsp_valid`` is sampled low from the fourth ``clk`` edge after
       ``rst_n`` falls. A response taken at the three edges before is a valid
       answer. ``axi_arvalid`` and ``axi_rready`` low. An APB transfer ends
       with ``apb_pslverr`` and no effect.
   * - ``presetn``
     - the same
     - the APB port and both halves of the register crossing. PT_BASE and
       IV_CLUSTER keep their values. Translation, walks and a running
       invalidation go on.
     - ``apb_pready`` low. A write cut by the reset takes full effect or
       none.

The minimum covers the two-stage synchronizers in both domains, the two-stage
reset pipeline to the banks and the return to zero of the APB handshake.

- At power-up, assert both resets with both clocks running, then release
  them in either order. Either reset may later be asserted alone at any time.
- Requests taken at the three ``clk`` edges before ``sm_req_ready`` goes low
  are dropped without a response.
- Software must program every PT_BASE again after a core reset, before the
  SM sends traffic for those contexts.
- Assert a reset after scan shifting and before function mode.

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
- Reissue every request that still has an unanswered lane after the fourth
  ``clk`` edge of a core reset.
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

Budgets count from the mean clock arrival at the unit's registers, and the
chip's clock must reach the neighbouring registers at that same time. Every
port has a minimum delay of 0 outside, so the unit meets hold at its ports on
its own. The budgets below are those of ``constraints/tarpon_tlb_func.sdc``
and ``constraints/tarpon_tlb_shift.sdc``. The time left inside is the period
less the budget and the 22 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input and output delay
     - Left inside
   * - ``sm_*``
     - func
     - ``clk``
     - 480 ps
     - 238.7 ps
   * - ``axi_*``
     - func
     - ``clk``
     - 300 ps
     - 418.7 ps
   * - ``apb_*``
     - func
     - ``pclk``
     - 2.5 ns
     - 2,478 ps
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - func, held still by the tester
     - ``clk``
     - 100 ps
     - 618.7 ps
   * - ``scan_in[32]``, ``scan_out[32]``
     - func, held still by the tester
     - ``pclk``
     - 100 ps
     - 4,878 ps
   * - ``sm_*``, ``axi_*``, scan chains 0 to 31
     - shift
     - ``clk`` from the tester, 4 ns
     - 1 ns
     - 2,978 ps
   * - ``apb_*``, scan chain 32
     - shift
     - ``pclk`` from the tester, 4 ns
     - 1 ns
     - 2,978 ps
   * - ``rst_n``, ``presetn``
     - both
     - none
     - asynchronous, at most 740 ps from the pin to the synchronizers, no
       hold check
     -

- ``scan_en`` is held at 0 in function mode and at 1 in shift mode, and is
  not timed.
- The unit is timed with 22 ps setup and 8 ps hold uncertainty on every
  clock, and 5% OCV on cells and nets (10% on the SRAMs).
- Inputs are assumed driven by ``BUFx2_ASAP7_75t_L``, and every output drives
  5 fF.
- Every SM input but ``sm_rsp_ready`` goes straight into a flop, and every SM
  output comes straight from a flop, so the neighbour's load-store pipeline
  keeps the rest of the cycle. ``sm_rsp_ready`` selects the next value of the
  output register and its ready toggles through a buffer tree and one
  multiplexer.
- Paths between ``clk`` and ``pclk`` inside the unit are bounded to 740 ps
  and have no hold check, since they pass through the register handshake.

Clock arrival
~~~~~~~~~~~~~

The mean arrival of ``clk`` at the registers, from the level's ``clk`` pin,
with extracted parasitics in function mode and no derates. The chip balances
the unit's ``clk`` pin to the top's figure. Each bank's own figure is its
insertion delay, which the top's tree feeds early.

.. list-table::
   :header-rows: 1

   * - Registers
     - SS
     - TT
     - FF
     - Source
   * - ``tlb_bank`` alone, from its pin
     - 182.7 ps
     - 137.6 ps (in the top)
     - 120.6 ps
     - flow's final report (layout of 52adfeb, unchanged at c1b887f); TT from the flat clock check at a22213d
   * - ``tarpon_tlb``, its own registers
     - 453.4 ps
     - 370.1 ps
     - 325.9 ps
     - sign-off's clocks check in the run of ``make signoff`` at 8946bb2
   * - every register of both levels, flat
     - 446.4 ps
     - not measured
     - 324.3 ps
     - ``make signoff``'s clock item in the same run

At SS the flat registers lie 17.8 ps below to 23.0 ps above the mean, and at
FF 16.2 ps below to 14.9 ps above, within the 37 ps that the specification
allows.

Pins
----

Every signal pin is on M5, the south ones along the south edge and the north
ones along the north edge. The groups of each edge follow each other from west
to east with a 2 um gap, and each bus runs from bit 0 up. On the south edge
the scan inputs, request and clock groups fill the edge from its west end to
the spine's middle (x = 166.3 um), and the response and scan outputs from
there to its east end. The order of the groups and of the ports in them is
set by ``south_west_pins``, ``south_east_pins`` and ``north_pins`` in
``flow/settings/tarpon_tlb.tcl``, and the span of each edge that they fill by
``flow/floorplan/tarpon_tlb.tcl``. The exact positions are in the LEF of the
hand-off views.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group, west to east
     - Ports in order
     - Pins
   * - south
     - scan inputs
     - ``scan_in``
     - 33
   * -
     - request
     - ``sm_req_valid``, ``sm_req_ready``, ``sm_req_ctx``, ``sm_req_warp``,
       ``sm_req_mask``, ``sm_req_vpn``
     - 1,198
   * -
     - clock
     - ``clk``, ``rst_n``, ``scan_en``
     - 3
   * -
     - response
     - ``sm_rsp_valid``, ``sm_rsp_ready``, ``sm_rsp_warp``, ``sm_rsp_mask``,
       ``sm_rsp_ppn``, ``sm_rsp_bitmap``, ``sm_rsp_fault``
     - 297
   * -
     - scan outputs
     - ``scan_out``
     - 33
   * - north
     - walk address
     - ``axi_arvalid``, ``axi_arready``, ``axi_arid``, ``axi_araddr``,
       ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - 57
   * -
     - walk data
     - ``axi_rvalid``, ``axi_rready``, ``axi_rid``, ``axi_rresp``,
       ``axi_rlast``, ``axi_rdata``
     - 265
   * -
     - APB clock
     - ``pclk``, ``presetn``
     - 2
   * -
     - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - 81

That makes 1,564 pins on the south edge and 405 on the north edge.

Supply and IR drop
------------------

Signals route up to M7 inside the unit. M8 and M9 carry only the supply, in
straps 2.0 um wide with a pair pitch of 10.08 um, and the unit is fed from
bumps on its M9 straps. Each bump is a 16 um pad that touches its strap at
five points along it. The sign-off configuration takes them from
``signoff/tarpon_tlb.power.toml``, which ``scripts/bump_sources.py`` writes.

.. list-table::
   :header-rows: 1

   * - Rail
     - West edge of the M9 strap under each column (um)
     - Pad centres up the die (um)
     - Bumps
   * - VDD
     - 9.48 + 40.32 k, k = 0 to 7
     - 12.00 + 40.32 j, j = 0 to 16
     - 136
   * - VSS
     - 26.64 + 40.32 k, k = 0 to 7
     - 32.16 + 40.32 j, j = 0 to 16
     - 136

The static IR drop limit of 3% a rail is counted from the bumps. The chip's
own drop above the bumps is outside it. The drops of the two levels add, so
the limit is shared out between them, and ``make ir-sum`` adds each rail's
worst drop of both levels at the banks' supply pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of 0.63 V
     - Counted
   * - ``tlb_bank``
     - 0.5% (3.15 mV)
     - from the bank's M6 supply pins to its cells
   * - ``tarpon_tlb``
     - 2.5% (15.75 mV)
     - from the bumps to the banks' supply pins and the top's cells
   * - both, summed
     - 3% (18.9 mV)
     - from the bumps to every cell

In the release run of ``make signoff`` at c1b887f the bank dropped 0.44% on
VDD and 0.43% on VSS, the top 1.79% and 1.50%, and the sums at the banks'
pins were 2.23% and 1.93%. The unit drew 474.1 mW at TT on the workload run's
activity, with each bank counted at the 47.22 mW of its own run in the same
``make signoff``. That figure includes the SRAM estimates below.

SRAMs
-----

The unit holds 42 SRAM macros. Their only timing view is typical (0.7 V,
25 C), with 218 ps from clock to output and 50 ps of setup and hold. Every
corner reads that view with a 10% derate, 240 ps and 55 ps. Each macro's power
at full access rate is the specification's figure. Every figure that rests on
these macros is an estimate: paths through an SRAM, the Liberty arcs of both
levels, the unit's power and the IR drop.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Power each, estimate
     - Power in all
   * - ``fakeram_256x64``
     - 32
     - four ways in each bank
     - 3.0 mW
     - 96 mW
   * - ``fakeram7_128x64``
     - 10
     - waiting requests, one in each bank, and the walker's two caches
     - 1.8 mW
     - 18 mW
   * - total
     - 42
     -
     -
     - 114 mW

Scan
----

- 33 chains, ``scan_in[32:0]`` and ``scan_out[32:0]``, with one ``scan_en``.
- Chains 0 to 31 are on ``clk``, and chain k passes through chain k % 4 of bank
  k / 4. Each holds about 740 of the top's flops and 2,273 of the bank's. Chain
  32 is on ``pclk`` and holds 88 flops. ``build/flow/tarpon_tlb/scan_chains.txt``
  lists the lengths of the current layout.
- Every link of a chain inverts, because the kit's scan flops have only an
  inverted output. A chain of odd length returns its bits inverted.
- Shift at 250 MHz (4 ns) on both clocks from the tester, with 1 ns input
  and output delay on the scan ports.
- In shift mode every clock gate is open and every SRAM is disabled.

Hand-off views
--------------

``make views`` copies the views of each routed level into a folder of its own,
``build/views/tlb_bank/`` and ``build/views/tarpon_tlb/`` (``VIEWS=DIR`` puts
them elsewhere). Every file comes from the level's routed database and its
final stage. Where a level's database or settings changed after its abstract
was written, make writes the abstract again first. The top's folder covers the
top alone. Its GDS contains the banks, while the bank's netlist, parasitics and
abstract are in the bank's folder.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written from
   * - ``LEVEL.gds``
     - layout with the kit's cell layouts, the top with its eight banks merged
     - ``9_final.def`` (GDS stage)
   * - ``LEVEL.lef``
     - abstract with obstructions over every routing layer in use. The bank's
       signal pins are on M4 and its supply pins on M6, the top's on M5 and M9.
     - ``9_final.odb``
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing views in function mode, one a corner
     - ``9_final.odb`` and ``9_final.spef``
   * - ``LEVEL.v``
     - routed netlist without taps and fillers
     - ``9_final.v``
   * - ``LEVEL.spef``
     - parasitics from the platform's single set of extraction rules, used at
       every corner
     - ``9_final.spef``
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the ``func`` and ``shift`` modes
     - ``constraints/``
   * - ``README.txt``
     - the list of files, their source and the caveats below
     -
   * - ``check.txt``, ``check.log``
     - result and log of the view check
     -

The SRAMs have only a typical timing view, which every corner reads with a 10%
derate. Both levels contain SRAMs, so every Liberty file in the views rests on
that view, and arcs through an SRAM are estimates. The copies say so in the
``comment`` of their library header and in ``README.txt``. The bank's views in
the build folder stay unmarked, because the top's layout reads them.

The SDC files source the sign-off helper ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, with which the port delays count from the mean clock
arrival at the port registers. A tool that reads them needs that file or the
same procedure.

View check
~~~~~~~~~~

``scripts/check_views.tcl`` holds each level's LEF and Liberty copies to its
routed database and its function mode constraints, in one session of the
router's tool. It prints one PASS or FAIL line a check, and ``make views``
fails on any FAIL. The result file is kept only when every check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - ``lef_read``
     - the LEF reads as one block macro named after the level
   * - ``lef_size``
     - the macro's size equals the die
   * - ``lef_pins``
     - every signal and supply pin is present with its direction and use, and
       there is no other
   * - ``lef_pin_shapes``
     - every routed pin box lies within a LEF shape of its pin on the same layer
   * - ``lef_obstructions``
     - every routing layer that carries a wire, via or supply shape of the level
       has an obstruction
   * - ``lib_read_C``
     - the router's tool reads the Liberty file at corner C, the library is
       named ``LEVEL_C`` with the one cell ``LEVEL``, and every line parses
   * - ``lib_conditions_C``
     - nominal process, voltage and temperature equal those of the kit's cells
       at C
   * - ``lib_ports_C``
     - every port and supply is a pin of the right direction or type, and there
       is no other
   * - ``lib_arcs_C``
     - every input timed in function mode has a setup and a hold constraint for
       the sides on which it is timed, or an arc to an output, and every timed
       output has an arc. A port left untimed must be a clock, held constant or
       connected to nothing inside.
   * - ``lib_corner_order``
     - every output arc and clock insertion delay, read at 20 ps input slew and
       5 fF load, is shorter at FF than at TT and at TT than at SS
   * - ``lib_typical_note``
     - every Liberty copy carries the typical-view note where the level
       contains SRAMs or hardened blocks

``make views`` on the layouts of c1b887f, built from a clean clone by ``make signoff`` (the bank's layout is byte for byte that of 52adfeb), passed all 19 checks on both levels, 38 lines, with these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tlb_bank``
     - ``tarpon_tlb``
   * - Size, um
     - 129.6 x 129.6
     - 332.64 x 697.68
   * - Signal and supply pins
     - 575 and 2
     - 1,969 and 2
   * - Routed pin boxes found in the LEF
     - 635
     - 2,034
   * - Layers in use, all obstructed
     - M1 to M6
     - M1 to M9
   * - Inputs and outputs timed in function mode
     - 441 and 129
     - 1,545 and 416
   * - Untimed ports
     - ``scan_en`` (constant), ``iv_cluster[2:0]`` (unconnected)
     - ``scan_en``, ``axi_arburst[1:0]``, ``axi_arsize[2:0]`` (constant)
   * - Delays compared across corners, FF/SS
     - 520, 0.58 to 0.68
     - 1,672, 0.55 to 0.73

The check was seen to fail on bad copies. With the bank's LEF missing
``fl_fault``, its SS Liberty missing the setup constraint of ``fl_install`` and
its TT Liberty missing both arcs of ``fl_credit``, it reported ``lef_pins``,
``lib_arcs_SS``, ``lib_arcs_TT`` and ``lib_corner_order`` as FAIL and exited
with 1. Through make, a views folder with that LEF stopped on the check with
the ``lef_pins`` line. A second set (a moved ``clk`` pin, no
M3 obstruction, a taller SIZE, a wrong FF voltage, a line that is not Liberty
and a TT copy without the note) failed ``lef_size``, ``lef_pin_shapes``,
``lef_obstructions``, ``lib_read_FF``, ``lib_conditions_FF`` and
``lib_typical_note``. At the top, a LEF without ``apb_pready`` and an FF
Liberty without the hold constraint of ``sm_req_vpn[100]`` failed ``lef_pins``
and ``lib_arcs_FF``.
