Reset checks of the top testbench (run bench_resets)
====================================================

Tarpon-TLB has two resets, ``rst_n`` for the core and ``presetn`` for the APB
block, each asynchronous at its pin and synchronized in its own domain and
into the other. Each must stay asserted for 64 ``clk`` and 16 ``pclk`` cycles,
which is 80 ns at the nominal periods (*Tarpon-TLB interface*, "Clocks and
resets"). A reset of one domain alone clears that domain and both halves of
the register crossing, and no port accepts a transfer while the logic behind
it is in reset (*Tarpon-TLB specification*, "Clocks, resets and modes").

We went through these rules against the bench runs ``reset_core``,
``reset_apb`` and ``reset_both``, added checks where a rule or case had none,
and showed each new check failing on a mutated copy of the RTL. Every reset
pulse of the bench lasts 80 ns, which spans exactly 16 ``pclk`` edges and 108
``clk`` edges.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Rule or case
     - Run and step
     - Check
     - Result
   * - Core reset alone in traffic, every walk slot busy
     - ``reset_core``, ``reset_in_traffic`` (3 rounds)
     - Port monitor (below); lookups taken up to the third edge are dropped,
       later ones must be answered; PT_BASE not VALID after; translations
       checked after reprogramming
     - pass
   * - APB reset alone in traffic, every walk slot busy (new)
     - ``reset_apb``, ``apb_reset_in_traffic`` (3 rounds)
     - The 16 walk reads held at the fall all finish during the reset,
       responses keep coming, PT_BASE[1] and [2] keep their values, every
       lookup is answered
     - pass
   * - SM and walk ports closed in a core reset
     - every reset run, core monitor
     - ``sm_req_ready`` low from the fourth edge after the fall to the fifth
       after the rise (was the fourth), ``sm_rsp_valid`` zero, ``axi_arvalid``
       and ``axi_rready`` low from the fourth edge
     - pass
   * - APB port closed in an APB reset
     - ``reset_apb``, ``apb_offered_in_reset`` (new) and the APB monitor
     - A write held on the pins from the 4th to the 14th ``pclk`` edge of the
       reset gets no ``apb_pready`` and changes neither PT_BASE[1] nor
       IV_CLUSTER_LO
     - pass
   * - APB access that starts in a core reset (new)
     - ``reset_core``, ``apb_in_core_reset`` (4 rounds)
     - Writes to PT_BASE, IV_CLUSTER_LO and INVALIDATE and a read of PT_BASE
       end with ``apb_pslverr``; after the reset BUSY is 0, PT_BASE is not
       VALID and IV_CLUSTER_LO does not hold the written value
     - pass
   * - First cycle after a core reset, SM port
     - power-on of the reset runs (new), ``reset_in_traffic``
     - A request offered through the reset is taken at the first edge with
       ``sm_req_ready`` high (edge 9 after the rise) and answered
     - pass
   * - First cycle after a core reset, APB port
     - ``reset_in_traffic``, ``reset_sweep``, power-on (new)
     - The access may get ``apb_pslverr`` but never a VALID base; four
       ``pclk`` cycles later no access gets ``apb_pslverr``
     - pass
   * - First cycle after a core reset, walk port
     - every reset run
     - ``axi_arready`` is high from the first edge; the first read after the
       reset must use a free ID and an address in the page tables
     - pass, see open items
   * - First cycle after an APB reset, APB and SM ports
     - ``reset_sweep``, ``apb_reset_in_traffic``, ``apb_offered_in_reset``
     - The first access sees the old or the new value of a cut write and no
       ``apb_pslverr``; SM traffic continues through the reset
     - pass
   * - Each reset at exactly its minimum length
     - all pulses of the three runs; power-on of the reset runs (new, was
       100 ns)
     - All checks above, the port checks from the first edge of the run
     - pass
   * - Both resets together
     - ``reset_both``: power-on, one reset in traffic, ``reset_sweep``
     - As for the core reset
     - pass
   * - Random start state (new for ``reset_core`` and ``reset_apb``)
     - ``make bench-random-start``: ``reset_core`` starts with ``rst_n`` alone,
       ``reset_apb`` with ``rst_n`` alone and then ``presetn`` alone,
       ``reset_both`` with both together
     - All of the above
     - ``reset_core`` FAIL at random starts 2 and 11 of 12; the other two
       runs pass
   * - Reset at each ``clk`` step of an APB write, for each reset
     - ``reset_sweep`` in each run, 75 steps over the 35 ns write and four
       ``pclk`` cycles
     - Core reset: the write is cleared. APB reset: PT_BASE and IV_CLUSTER_LO
       hold the old or the new value, never a part
     - pass
   * - INVALIDATE cut by ``presetn``, and an invalidation running through it
       (new)
     - ``reset_apb``, ``invalidation_across_reset``, 20 steps of half a
       ``pclk`` while a walk is held
     - Full effect (every warm entry walks again and the first walk reads
       all four levels) or none; full when the write was answered before the
       reset
     - pass; 6 of the 20 writes answered, 16 took effect

An APB reset alone cannot be started from a random state, because it leaves
the core unreset. ``reset_apb`` therefore applies it after a core reset alone,
to an APB half that the core reset has left as it was.

Results
-------

The bench was built with Verilator as the sign-off command builds it, on the
RTL at 6f9596b. The reset runs took 1 to 4 s each.

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator, seeds 1, 2, 3
     - Simulator, random starts 1, 2, 3 (bench seed = start)
     - Simulator, random starts 4 to 12
   * - ``reset_core``
     - pass, pass, pass
     - pass, FAIL, pass
     - 4 to 10 and 12 pass, 11 FAIL
   * - ``reset_apb``
     - pass, pass, pass
     - pass, pass, pass
     - 4, 5, 6 pass
   * - ``reset_both``
     - pass, pass, pass
     - pass, pass, pass
     - 4, 5, 6 pass

The other nine runs passed on seed 1 with the wider ``sm_req_ready`` window.
The sign-off bench check, on the working tree, gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  bench        16 of 16 items passed, 144 s

Failing case
------------

``make bench-random-start`` fails on ``random_start_2_reset_core``, and start
11 fails the same way::

   BENCH ERROR test reset_core cycle 2829 time 2093.734 ns: APB read of 104: no apb_pready in 400 pclk cycles
   BENCH ERROR test reset_core cycle 5579 time 4128.734 ns: APB read of 000: no apb_pready in 400 pclk cycles

At start 2 the APB port begins in IDLE with ``request`` high, and at start 11
in RETURN with ``request`` high. The core reset alone clears the core half and
moves the APB port to IDLE, but ``request`` is cleared only in WAIT. Once the
core leaves reset it executes the held command (address 0x459 at start 2),
keeps ``acknowledge`` high, and the APB port never captures another access.
Every APB access then waits without ``apb_pready``. This breaks the rule that
a reset of either domain alone leaves no transfer half done. A state like
this follows a scan shift, after which the specification asks for a reset
without naming which. Clearing ``request`` whenever ``core_up`` is low would
close it. The runs above are on the RTL before that change. Commit 61060f8
made it (review case A1): ``make bench-random-start`` over random starts 2
and 4 to 12 then passed 30 of 30 runs, and the same runs on the RTL before
it failed 2 of 6 (starts 2 and 11).

Mutations
---------

Each mutation was made in a copy of the RTL outside the repository and run in
the simulator on bench seed 1, four-state except where a random start is
named. "Before" is the bench at 6f9596b.

.. list-table::
   :header-rows: 1

   * - Mutation
     - Run
     - This bench
     - Before
   * - SM port opens at ``bank_stage`` instead of three cycles after the
       banks
     - ``reset_core``
     - FAIL: ``sm_req_ready high 0 edges after rst_n fell, 5 after it rose``
     - pass
   * - APB port answers an access that starts in a core reset with
       ``apb_pslverr`` 0
     - ``reset_core``
     - FAIL: ``APB write of 124 started 9.6 ns into the core reset without
       apb_pslverr``
     - pass
   * - APB port reset held off while ``apb_psel`` is high, core half not
       cleared by the APB reset
     - ``reset_apb``
     - FAIL: ``apb_pready high 11 pclk edges into the APB reset``, then
       PT_BASE[1] reads 82fba2b1 for 80100000
     - pass
   * - Walker also reset by ``presetn``
     - ``reset_apb``
     - FAIL: the first request after the power-on resets is unanswered,
       ``0 of the 16 walk reads held at the APB reset finished during it``,
       ``no response during the APB reset``
     - FAIL (STATUS BUSY never clears)
   * - Invalidation sequencer also reset by the synchronized APB reset
     - ``reset_apb``
     - FAIL: ``INVALIDATE cut by the APB reset at step 6 cleared 16 of 16
       entries, and the first walk took 1 reads``, and for answered writes
       from step 14
     - no bench check failed (an assertion in the RTL gave the simulator exit
       status 1)
   * - ``axi_arvalid`` without reset, random start 1
     - ``reset_both``
     - FAIL at cycle 4, inside the power-on reset: ``axi_arvalid 1
       axi_rready 0 during the core reset``
     - FAIL at cycle 138 on a read outside the page tables

Open items
----------

- ``reset_core`` from a random start fails on the RTL, as above.
- The walk port has no access of its own in the first cycle after a core
  reset. The design starts every walk read, and ``sm_req_ready`` is low for
  eight edges, so the first read comes well after the reset.
- An APB access cut by ``rst_n`` may end either way. The bench checks that it
  ends and that the reset clears what it wrote, but not the read data of one
  that ended normally.
- Both resets are swept only with a common start, and the power-on of
  ``reset_apb`` gives them one after the other. Other overlaps are not run.
- That a bank in reset pulses no credit is not visible at the ports. Only the
  traffic after each reset covers it.
- ``bench-random-start`` is not part of CI, and it now fails on the miss
  above.
