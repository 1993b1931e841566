Tarpon-TLB design review
========================

The plan was reviewed against the requirements before any design work. Each
finding below comes with a failing case worked through the plan. Findings R1
to R12 are from that review. The changes that followed (queue depth, fill
flow control, invalidation, walk order and the latency count) were reviewed
the same way and gave cases S1 to S6. The changes after the RTL freeze were
reviewed the same way: the SM response path (M0 to M3) and the reset of the
APB crossing (A1). The closure of the top's timing gave findings C1 to C13,
each worked from the reports of a routed layout or a sign-off run.

The fixes are in *Tarpon-TLB specification* and *Tarpon-TLB interface*. Bench
runs are named by their plusargs (``+test=NAME``). A finding stays open until
the run or check that covers it has passed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - PTEs 0 and 1 map to 0x0100 and 0x0101, PTEs 2 to 7 elsewhere. The
       entry keeps base 0x0100 and bitmap 0000_0011, so a lane on page 4 hits
       without a translation, and every retry rebuilds the same entry.
     - high
     - Each lookup carries a page vector, and a response answers only the
       pages in its bitmap. A walk is for one page, the fill carries that
       page's run and the invalid mask, and the pending walk walks again until
       every page is answered. A translation fault is the last response.
     - ``+test=runs``, ``make model`` (messages)
     - passed (bench, make model)
   * - R2
     - A store hits a read-only cluster (W = 0, bitmap 0xFF) and gets a plain
       translation, because no response field carries W.
     - medium
     - Fault 1 with a non-zero bitmap is a read-only translation, fault 1
       with bitmap zero a translation fault. The port widths stay.
     - ``+test=runs`` with read-only pages, fault bit checked on every
       response of every run
     - passed (bench)
   * - R3
     - Four merge entries a bank do not cover a 6-cycle credit loop, so a
       bank sends at most 0.67 responses a cycle, and the port falls below
       2.6 lookups a cycle at four banks and 3.4 at eight.
     - high
     - 8 merge entries a bank and 16 lookup queue entries, both sized for
       credit loops of 8 cycles.
     - throughput cycle model, ``+test=workload`` (FIGURE
       hit_lookups_per_cycle), ``make bench-four-banks``
     - passed: 3.983 at 8 banks, 3.327 at 4 (run ``signoff_bc05fe2``)
   * - R4
     - Leader 3's pick and mux reach the cluster at about 350 ps, and the
       hash, credit compare, counter update and a hold of about 1,100
       registers follow in the same cycle, about 760 ps before OCV.
     - high
     - The bank is formed from the leader's cluster in the coalescer. The
       launch waits on a flag registered a cycle earlier, and stall and
       recirculation come from registered state. If placed timing still misses, the credit check
       takes the spare stage and the latency becomes 11.
     - placed timing of the top at SS, then sign-off slack
     - open: the routed top misses setup by 46.6 ps at SS (run
       ``signoff_bc05fe2``), led by ``sm_rsp_ready``; the coalescer's stage
       1 into stage 2 misses by 24.6 ps on the same layout (run
       ``signoff_8946bb2``, ``runs/signoff_levels.rst``)
   * - R5
     - A warp touching five clusters in five banks has its fifth cluster
       answered at 14 cycles, beyond the bound.
     - medium
     - None, because recirculation is the specified behaviour for such
       warps. The bound covers warps of at most four clusters, and each
       further pass adds four cycles.
     - ``+test=latency``, both cases at every bank
     - passed: 10 and 14 cycles
   * - R6
     - presetn alone clears the APB request toggle, and the core runs a held
       command of zeros. rst_n alone flips the acknowledge, so the APB side
       completes a transfer that never ran, and the next miss walks from
       address 0.
     - high
     - Four-phase handshake resting at zero, each reset synchronized into the
       other domain to clear both halves. During a core reset APB transfers
       end with ``apb_pslverr`` and no effect. A context with no base written
       since reset faults.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both``,
       ``+test=apb``, ``+test=faults``
     - passed (bench)
   * - R7
     - 16 walks are in flight and rst_n pulses. The first walk after reset
       reuses ID 0, takes the old ID-0 burst as its answer and installs a
       wrong page with no fault.
     - high
     - The walk port's subordinate is reset with rst_n. The integration notes
       require it, and the testbench's memory model resets with rst_n.
     - ``+test=reset_core`` with every walk slot busy
     - passed (bench)
   * - R8
     - A fill installs over edges F to F+3 and sets the valid bit at F+3. An
       invalidate-all at F+1 clears the valid bits at F+2 and reports done,
       and the stale entry then turns valid.
     - high
     - Drain-first invalidation. A bank clears valid bits only after its
       fills and replays have finished. No install is then in flight, and the
       case is impossible by construction.
     - ``make model`` (bank pipeline), ``+test=invalidate``
     - passed (bench, make model)
   * - R9
     - The SM drops ready for one cycle. An output stage driven by the
       previous cycle's ready repeats a response, withdraws it, or leaves a
       bubble every other cycle. The same holds for ``axi_arready``.
     - medium
     - Raw ``sm_rsp_ready`` drives only the load enables of the output
       register and of a next register filled a cycle ahead. Raw
       ``axi_arready`` enters only the next state of ``axi_arvalid`` and the
       address register.
     - ``+test=handshake``, SM input timing at SS in sign-off slack
     - passed (bench)
   * - R10
     - At 108 um and 62%, 4,062 um2 remain for 32,000 cells. Scan, tree,
       repair and hold buffers add 8 to 24%, so the routed bank lands at 66
       to 72%.
     - medium
     - The outline is fixed from the first synthesis with 15 to 20% for
       growth, about 114 um in the plan, and the top's outline follows it.
     - utilization script on the routed bank
     - passed: 62.6% on the routed bank
   * - R11
     - The way blocks draw 3.3 W/mm2. The top's bump-to-bank path needs most
       of the 3% per rail, while the bank's own drop is small, against a
       split that kept the margin in the bank.
     - medium
     - 0.5% in the bank and 2.5% at the top, per rail. Sources are pad-sized
       regions on the M9 straps, with bumps over the way blocks.
     - sign-off ir at both levels and the project's sum of the two per rail
     - pass: with each bank at its own 47.46 mW, 16 um bumps every 40.32 um
       a rail and M8 and M9 straps of 2.0 um every 10.08 um, the top reads
       1.80% and 1.52% and the sum at the banks' pins 2.26% and 1.94% (run
       top_whole2 at 19811f7 and make ir-sum); the earlier straps of 1.6 um
       every 20.16 um read 2.87% and 2.50% (run top_whole)
   * - R12
     - The SM registers sit near the south clock pin and the AXI registers
       450 um north. Balanced at SS by buffers, the wire share does not
       scale, so at FF the north registers arrive about 30 ps late against a
       30 ps limit.
     - medium
     - ``clk`` runs unloaded to a root at mid-height, with branches of equal
       length to both port groups and the bank pairs.
     - sign-off clocks at SS and FF
     - flow's final report: SM port registers 22.3 ps (SS) and 13.7 ps (FF)
       from the mean; sign-off's clocks check had not finished
   * - S1
     - The flag says a bank has four free entries. The launch in that cycle
       and the one before it, not yet counted, each send four lookups to that
       bank, and its 12-entry queue overflows.
     - high
     - A launch needs four credits plus four for each launch not yet deducted
       when the flag was computed. The queue has 16 entries so that the
       reserve costs no throughput. An overflow is an assertion in the bank.
     - ``+test=exhaust`` (consecutive warps on one bank), credit assertions in
       every run, ``make model`` (bank pipeline, credit configuration)
     - passed (bench, make model)
   * - S2
     - Fills have no flow control, while a replay of a long waiting list can
       hold a bank for many cycles. A fill that arrives then is lost, and a
       fill buffer that waits on ``wk_credit`` for its next walk can deadlock
       with the walker.
     - high
     - Fill credits from a 2-entry fill buffer. The walker keeps a finished
       walk in its slot until it holds a fill credit. The bank frees its fill
       buffer entry when the replay ends and marks the pending walk "walk
       needed" if no walk credit is free.
     - ``make model`` (bank pipeline, table configuration), ``+test=exhaust``
     - passed (bench, make model)
   * - S3
     - BUSY clears while responses formed from the old page tables still sit
       in the merge FIFOs and output registers, and reach the SM after
       software has changed the tables.
     - high
     - BUSY stays set until every response formed before the command has
       been accepted by the SM. With drain-first invalidation the case is
       impossible by construction.
     - ``make model`` (messages), ``+test=invalidate``
     - passed (bench, make model)
   * - S4
     - A fill rewrites the entry of a cluster whose way is already valid.
       Withholding the valid bit cancels nothing, and the rewritten entry
       survives the invalidation.
     - high
     - Drain-first invalidation. No install is in flight while valid bits
       are cleared, and the case is impossible by construction.
     - ``make model`` (bank pipeline), ``+test=invalidate`` with each kind in
       each cycle of an install
     - passed (bench, make model)
   * - S5
     - New requests keep joining a pending walk on its lowest pages. Walking
       the lowest unanswered page each time never reaches a higher page, and
       the request waiting on it starves.
     - medium
     - Rotating walk order. After each fill the entry walks the next
       unanswered page not known invalid, starting after the page it walked
       last. Every page is then walked within eight walks of a request
       joining.
     - ``+test=runs``, ``make model`` (bank pipeline, walk-order configuration)
     - passed (bench, make model)
   * - S6
     - The plan counted latency to the edge at which the output register
       loads (9) and not to the edge at which the SM accepts (10). It kept
       two spare stages where one exists, and taking both gives 12 cycles.
     - high
     - Latency counts from accepting edge to accepting edge. It is 10 cycles
       against the bound of 11, with one spare stage in total.
     - ``+test=latency`` (FIGURE hit_latency_cycles, every bank)
     - passed: 10 cycles
   * - M0
     - ``sm_rsp_ready`` arrives 480 ps into the cycle and selected the load of
       585 register inputs, the SM next register's and the output
       register's, through seven cells (242 to 258 ps). With the reference
       register's late derate and the capturing register's early one, the
       path had about 145 ps, and it missed setup by up to 129 ps at SS.
     - high
     - After freeze the next register loads its data whenever it is empty,
       so that only its valid bits and the output register depend on the raw
       ready (300 register inputs). A choice is popped when it goes into
       either register, and stays in its FIFO at an edge with ready high
       while the next register is full. The cases worked through (each
       combination of ready and the two registers' fill, a stall of several
       cycles followed by ready high, several banks at once, credits, order
       within a bank, reset in traffic, ``scan_en``) met *Tarpon-TLB
       interface* but for M1.
     - bench, coverage and mutants on the change
     - passed: bench 16 of 16, coverage 99.80% of lines and 99.38% of
       branches, mutants 90% and 85%; the ready path's timing is in the run
       records
   * - M1
     - After freeze the merge's next register was changed to load its data
       whenever it is empty, so that at an edge with ``sm_rsp_ready`` high
       while it is full the choice stays in the bank FIFOs. The priority
       still moves at that edge, to the first bank that the unused choice
       left out. With a response in every FIFO and ready toggling, the
       priority then swaps between two starting banks four apart, and every
       choice that is popped starts at the same one. After a core reset, with
       banks 0 to 3 kept busy, one response waiting in each of banks 4 to 7,
       and ready high at two edges and then toggling, the port takes four
       responses from banks 0 to 3 at every high edge. The waiting warp stays
       unanswered for the 256 cycles that the busy traffic runs.
     - high
     - The priority moves at a ready-high edge only where the choice is
       popped, as it already does at a ready-low edge, so ``ahead_taken``
       takes ``ahead_passed`` on ``passed_any & ~next_full``. The added term
       comes from registers and puts no load on the late input. The order
       between banks stays free, but every response leaves.
     - ``+test=handshake``, in rounds after its own traffic: four busy banks
       in each of four alignments, both phases of the toggle, every quiet
       warp answered within 256 cycles
     - passed with the fix: bench, design and bench checks, 16 of 16; the
       run failed on the changed merge without it (banks 0 to 3 busy, two
       high edges first)
   * - M2
     - After M1 the output register, its valid bits and the ready toggles were
       restructured for the late ``sm_rsp_ready``. In place of the enable
       ``sm_rsp_ready | output_free``, a value that loads and a value that
       stays are formed from registers with the reset folded into both, and
       ready picks one of them last. No input was found at which the two
       versions differ. With the reset low both values are zero, so one
       reset edge clears these registers in a four-state simulation even
       when ready is unknown, as before. Only an unknown ready outside reset
       with the output register full now makes the valid bits, the response
       and the toggles unknown, where the enable held them, and that is no
       legal input.
     - none
     - None, because the function is unchanged. The two values are kept
       nets. Synthesized alone for area, the merge has an inverter and one
       AO32 cell between ready and the data pins, where the enable form had
       three gates.
     - equivalence of the merge before and after the change
       (``tools/equiv_merge.sh``), each version as golden once, register by
       register from any state, with no reset and ``scan_en`` free; bench,
       design and bench checks, 16 of 16
     - passed: equivalent both ways in about 1 s each, and not equivalent at
       ``output_valid_q`` on a copy whose stay value lacks the reset;
       bench 3.983 lookups a cycle, latency 10 and 14 cycles
   * - M3
     - On the routed top of ba4e3dc the worst setup path ran from a merge
       queue's ready toggle through the record of the last edge, the
       selected read pointer and its decode, and the read of the queue
       entry, to the choice and the SM output register: 11 gates and about
       270 um, -54.5 ps at SS. The read of the entry waited for the record
       of the edge, though both pointers that it selects between are
       registers.
     - medium
     - Each merge queue reads its entries at both registered pointers, the
       one for an edge that took the output register and the one for an
       edge that did not, and the record of the edge picks one read after
       them. The two reads are kept nets, so that synthesis does not share
       them back into one read at a selected pointer. The function is
       unchanged. With an unknown record the head is unknown wherever the
       two reads differ, as it was with an unknown pointer.
     - equivalence of the merge before and after the change
       (``tools/equiv_merge.sh`` on the queue), each version as golden once;
       bench, coverage and mutants on the change
     - passed: equivalent both ways in about 1 s each, and not equivalent
       on a copy with the two reads swapped; bench 16 of 16 (3.983 lookups
       a cycle, latency 10 and 14 cycles), coverage 99.80% of lines and
       99.41% of branches, mutants 96.7% and 95% with the survivors 5 and
       105 as before; the toggle paths no longer lead the top's setup
       (``runs/top_trunk_heads.rst``)
   * - A1
     - From an arbitrary start state, as after a scan shift, the APB half of
       the crossing can hold its request high in IDLE or RETURN. A core reset
       alone cleared the request only in WAIT, so after it the core ran the
       held command and kept its acknowledge high, and the port took no
       further access: every APB transfer then waited without
       ``apb_pready``. Random starts 2 and 11 of ``+test=reset_core`` show it.
     - high
     - A core reset drops the request in every state of the APB port.
     - ``make bench-random-start`` (every reset run from random starts, each
       with its own bench seed)
     - passed: 36 of 36 runs over random starts 1 to 12 (``random_start``
       item, run ``signoff_bc05fe2``); 2 of 6 failed without the fix
   * - C1
     - The SM port budgets count from a reference register at the mean clock
       arrival with the late derate to the capturing register with the
       early one, without common-path credit. At a mean of 601 ps at SS and
       376 ps at FF every SM port path lost about 60 ps to the derates, and
       each SM input needed about 45 ps of padding at FF for hold.
     - high
     - A clock latency budget derived from the port budgets, a bank tree of
       SLVT buffers in leaf clusters (256 to 183 ps), a trunk of BUFx24 and
       a fixed H to the bank pins at the top (601 to 480 ps at SS, 376 to
       338 ps at FF).
     - ``runs/clock_latency.rst``, ``runs/top_clock_gates.rst``; ``make
       signoff``'s clock check
     - open: the top's mean arrival is 484.6 ps at SS and 351.5 ps at FF (sign-off's clocks check at ba4e3dc) against the budget of 440 ps; the SM request inputs miss hold by 2.2 ps at FF on 56 endpoints
   * - C2
     - ``sm_rsp_ready`` selected 585 register inputs through seven cells
       (242 to 258 ps) and missed setup by up to 129 ps at SS.
     - high
     - M0 to M2: ready reaches 300 register inputs and selects their next
       value last.
     - the flow's extraction on each layout; sign-off's slack check
     - open: -100 ps at a22213d, -72.0 ps at 0e24200 and -49.7 ps at
       ba4e3dc (sign-off, SS); the ready tree takes about 190 ps
   * - C3
     - The south band was overfilled in its west two thirds while its east
       third stayed empty, and 16 pins broke the 320 ps slew limit at the
       ends of long coalescer wires.
     - medium
     - Response pins east of the spine's middle and request pins west of
       it; slew and load repaired at placement with a fifth of each limit
       in hand, the scan enable included; clock nets routed first.
       Each routed repair round then buffers every net still over the
       limit halfway along its route (48a863f).
     - the flow's final limit report; sign-off's electrical check
     - passed: no pin over any slew, load or fanout limit at any corner or
       mode in the run of make signoff at ba4e3dc (13 of 13), as at 0e24200
       (32 pins over the limit at SS in the release run at c1b887f, 54 in
       ``top_whole3``; ``runs/top_slew_wires.rst``,
       ``runs/top_routed_rounds.rst``)
   * - C4
     - Hold into and out of the spine's walk registers missed by up to
       14.6 ps at FF, from a skew between the north band and the spine.
     - medium
     - The new tree, and a routed ECO stage that repairs hold wherever it
       misses and takes out padding where the fast corner has more than
       enough.
     - the flow's extraction; sign-off's slack check
     - passed in the flow: hold +1.1 ps at FF at a22213d
   * - C5
     - The project's own equivalence run on the top ended without an
       answer after 1,084 s, because the stage files of synthesis named the
       banks and SRAMs without defining them, so the hints were not read.
     - medium
     - The box definitions are appended to each stage file.
     - ``make equivalence-tarpon_tlb`` in CI; a copy of the netlist with one
       AND2 changed to an OR2
     - passed: equivalent in 16 s at a22213d; not equivalent on the changed
       copy
   * - C6
     - Setup repair at placement took out ``axi_arready``'s port buffer, so
       the port met a NAND2 directly and sign-off's port-buffer item failed
       (``top_whole3``).
     - medium
     - The placement stage lists the ports that meet buffers alone after
       port buffering, and puts a buffer back on each that setup repair
       left meeting logic (four in the release layout, ``sm_rsp_ready``
       among them).
     - sign-off's electrical check
     - passed in the release run at c1b887f
   * - C7
     - The sign-off command's mutant check left nine survivors over both
       levels, within its limits.
     - low
     - Four are caught by new bench checks; five change nothing that the
       ports show, by reasoning given with each.
     - ``runs/mutant_survivors.rst``; each mutant applied by hand to a copy
       of the RTL
     - passed for survivors 7, 9, 100 and 108; 4, 5, 10, 92 and 105 stay
       listed
   * - C8
     - The worst setup path of the release layout runs from
       ``sm_rsp_ready`` through two BUFx2 hold cells (57 ps at SS) on the
       ready trunk: ``u_merge.output_response_q[24]``, one AO21 from the
       trunk, is clocked 61.5 ps after the reference register at FF and
       needs them for hold. The second came from the routed repair round,
       which aims for 10 ps of hold at the top since c1b887f and added 915
       hold cells, timed only on the parasitics from before.
     - high
     - The ready tree gets no hold padding on the global routes, where setup
       repair had put up to three cells on it (0e24200); holding it out of
       the routed rounds' padding as well left 292 ends without hold
       (-16.4 ps), and moving padding that eight ends or fewer need off the
       trunk found no such cell (``runs/top_routed_rounds.rst``).
     - sign-off's slack check
     - open: no hold cell on the worst ready path; at ba4e3dc ``sm_rsp_ready`` misses setup by 49.7 ps into the ready toggles and 49.0 ps into the output register at SS, behind the toggles' own paths into that register (-54.5 ps)
   * - C9
     - The merge queues' and the request skid registers' clocks arrived 30 to
       75 ps after the mean at SS: each gate stood beside the logic of its
       enable, up to 114 um from its registers, and the tree reached them
       over 200 to 330 um of wire from a buffer beside the gate. The clock
       spread over both levels was -21.2 to +88.9 ps against 37 ps.
     - medium
     - Placement moves every clock gate farther than 20 um from the centre
       of its registers to that centre (175 gates): the top's mean arrival
       fell from 516 to 462 ps at SS (``runs/top_clock_gates.rst``).
     - ``make signoff``'s clock item; sign-off's clocks check
     - passed with C10: the spread over both levels fell from -21.2/+88.9 to -19.1/+74.6 ps at SS (0e24200) and to -20.9/+28.0 ps with the gate copies (make signoff at ba4e3dc)
   * - C10
     - After C9, 421 registers still lay more than 37 ps after the mean at
       SS (up to 74.6 ps), every one behind a clock gate whose registers the
       placer spread along the spine: a merge queue entry's 73 registers over
       up to 59 x 255 um, the coalescer's stage 2 over 181 x 278 um. The
       first net of such a gate's tree, 280 um long, took 104 ps routed where
       the tree builder had priced 53 ps.
     - medium
     - Placement copies each gate whose registers span more than 150 um,
       one gate for each compact part at its centre, with the same clock,
       enable and scan enable (48 gates, 67 copies; ba4e3dc). Holding the
       queue entries in a region and at most 100 um between tree cells were
       tried first and lost setup (``runs/top_late_clusters.rst``).
     - ``make signoff``'s clock item; sign-off's clocks and slack checks
     - passed: every register of both levels lies within 37 ps of the mean, 20.9 below to 28.0 above at SS and 18.5 below to 15.2 above at FF (make signoff at ba4e3dc); top setup went from -72.0 to -54.5 ps at SS and TT is met, hold from +4.4 to -2.2 ps at FF (56 SM request inputs)
   * - C11
     - With the gate copies the project's one-step equivalence proof of the
       RTL against the routed top ended undecided after 492 s, 8,572
       registers without partner.
     - medium
     - Two proofs, both required: the RTL against the synthesized netlist
       with the stages, then the synthesized netlist against the routed one
       register by register, taking copies of clock gates (``tools/equiv.sh``).
     - ``make equivalence-LEVEL`` in CI; a copy of the routed top with one
       AND2 before a stage-0 register made an OR2
     - passed: both steps equivalent on the top (17 s) and the bank (9 s);
       the changed copy failed the second step (``runs/top_equivalence.rst``).
       After M3 the second step reads clock gates as enables, since the
       output register stayed undecided behind 36 gate copies; both levels
       pass, and a changed gate still fails
   * - C12
     - The clock trunk from the ``clk`` pin to the root had a rule of twice
       the width on M6 and M7, but 0.064 um is not in the layers' table of
       widths, and the router wrote the whole trunk as taper at the default
       width. The pin buffer's 150 um net had 2,648 ohm, and the stage after
       it took 96.7 ps at SS in sign-off.
     - medium
     - The pin buffer's and the first repeater's nets take a rule of
       0.16 um, a width of the table; the H keeps the narrow wire that the
       tree builder assumes. Sign-off's extraction reads the wide wire at
       the default width's resistance, so it credits about three quarters
       of the gain (``runs/top_trunk_heads.rst``).
     - sign-off's slack and clocks checks; the GDS shape's width
     - passed: 691 ohm by the router's extraction and 0.16 um in the GDS;
       the root's arrival fell from 201.2 to 170.4 ps at SS and from 138.2
       to 113.8 ps at FF in sign-off's reports (run ``top_last_margin``)
   * - C13
     - With the trunk and M3, ``sm_req_vpn[329]`` missed setup by 43.0 ps at
       SS through five padding buffers while its hold slack at FF was
       +37.9 ps: the second routed round's wires moved the reference
       register of the port budgets after its padding was set, and the last
       round only padded ends that missed hold. Sign-off then read the SM
       request inputs' hold 5 to 10 ps below the flow, and one end missed
       by 1.3 ps.
     - medium
     - The last round also takes out padding that ends which miss setup no
       longer need, keeping 12 ps of hold at FF, and pads ends to 10 ps of
       hold where setup has room for a fast buffer.
     - sign-off's slack check
     - passed at a margin of 8 ps: setup TNS 6.90 to 6.13 ns, hold -1.3 to
       +0.01 ps at FF (run ``top_last_margin``); at 10 ps in the run of
       ``make signoff`` at 8946bb2 hold passes by 0.011 ps at FF

Drain-first invalidation
------------------------

Drain-first invalidation is a change of the plan, and the cases above
reviewed it as well. An invalidation holds issue and lets every bank finish
its lookups, walks, fills and replays before any valid bit is cleared. R8,
S3 and S4 become impossible by construction, and the stale flag of the plan
is dropped. Its cost is a drain before each invalidation, which lasts as long
as the slowest pending walk while requests wait in the coalescer.
