Layout flow
===========

Tarpon-TLB is laid out in two levels. The bank ``tlb_bank`` is hardened once and
placed eight times from one abstract, four times in R0 on the west side of the
spine and four times mirrored (MY) on the east side. The top ``tarpon_tlb`` holds
the request and response logic in a south band, the spine between the two bank
columns, and the walker and control block in a north band. This note derives the
outlines, the power grid and the port budgets, and describes the flow from
scan stitching to GDS and its results. Figures that rest on the SRAMs'
typical-only timing view, which is derated by 10%, are estimates.

Bank outline
------------

The bank is sized from its first full synthesis. The standard-cell area is
allowed 20% of growth for scan flops, clock tree, repair and SRAM hold buffers,
and the outline is chosen for 62% utilization, counted as standard cells, taps
and macros over the core area.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells at synthesis (plan 32,000)
     - 37,499, of which 9,092 flops
   * - Standard-cell area at synthesis
     - 5,703 um2
   * - With 20% growth
     - 6,843 um2
   * - SRAMs (4 x 16.72 x 42.0, 1 x 16.72 x 21.6)
     - 3,170 um2
   * - Taps (1,772 cells)
     - 52 um2
   * - Core needed at 62%
     - 16,234 um2, 127.41 um square
   * - Core chosen
     - 127.44 x 127.44 um (16,241 um2)
   * - Die
     - 129.60 x 129.60 um

The core margin of 1.08 um is four rows and twenty sites, so the core needs no
snapping. Both die sides are multiples of 4.32 um, the common multiple of the row
height and the M4, M6 and M7 track pitches, so a mirrored copy keeps the same
pin tracks at the top. The bank is larger than the plan's 114 um because
synthesis gives 17% more cells than planned. Placement has taken 16.1% of the
growth allowance (scan flops alone add 11%), which leaves about 4 points for the
clock tree and hold buffers.

Bank floorplan
--------------

The spine is on the bank's east edge in R0. Data flows from the pins on that edge
through the lookup queue to the way SRAMs at the outer (west) edge, and the hit
compare and the response register lie between them.

- The four way SRAMs form a 2 x 2 block in the south-west corner, flush with the
  core edge. They are placed MY, so their pins, which are on the west edge of
  the macro, face east towards the logic.
- Ways 0 and 1 stand in the inner column, ways 2 and 3 in the outer column. The
  outer column's pins face a 10.06 um channel that carries their wires north and
  over the inner column on M5 and M6. The channel is a placement blockage and
  has no rows.
- The waiting SRAM stands on top of the outer column, also MY, so its pins face
  the open area above the inner column.
- Stacked SRAMs stand 0.864 um apart. The lowest pin of each (``rd_out[0]``)
  is 48 nm above its edge, and the router could not reach it beside the
  obstruction of an SRAM that abutted it (three M4 spacing markers).
- SRAM origins are snapped to 0.432 um, which puts their M4 pins on the M4
  tracks. Every SRAM has a 2 um keep-out in which no row, and so no cell, lies.
- All 575 signal pins are on the east edge on M4, 0.144 um apart, in the order
  of the spine buses from north to south: lookup, response, walk, fill,
  invalidate, scan, then clock and reset. Each bus runs from bit 0 up, with a
  2 um gap between groups. The top lays its spine buses in the same order.

Top outline and floorplan
-------------------------

The top follows from the bank outline:

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
   * - Width: 2 x 2.16 margin + 2 x 129.60 banks + 69.12 spine
     - 332.64
   * - Height: 2 x 2.16 margin + 82.08 south band + 4 x 129.60 banks + 3 x 10.80 channels + 60.48 north band
     - 697.68

The top is 23% wider and 15% taller than the plan's 270 by 605 um, because the
bank, the spine and the south band are larger than planned.

- Banks 2p and 2p+1 form pair p, counted from the south. The west bank is R0
  and the east bank MY, so both present the same pin order to the spine.
- The channels between pairs are 10.80 um, below the limit of 12 um. They are
  plain: placement blockages with no rows, also across the spine at that
  height.
- The spine is 69.12 um wide. It holds the broadcast repeaters, the per-bank
  response and walk buses, the credit flops, the bank reset copies and, in
  practice, the merge FIFOs, which placement puts beside the first pairs. At
  38.88 um, close to the plan's 40 um, a global route of the placed top found
  4,727 nets crossing the spine's mouth for 4,538 tracks. Global placement
  caps the density in the spine beside pair 0 at 20%, so that the coalescer
  stays in the south band (``runs/top_floorplan.rst``).
- The south band, 82.08 um tall, holds the request input, the coalescer, the
  issue logic and the merge's choice and output registers. At 60.48 um half of
  the coalescer spilled into the spine. The SM pins are on the south edge on
  M5. Scan inputs, request, clock, reset and scan enable fill it from the west
  corner to the spine's middle, and the response and scan outputs from there
  to the east corner, so that the coalescer spreads over the west of the band
  and the merge over its east, and each meets the bank buses at the spine's
  mouth. The SM request registers stand in a strip above their pins, and the
  response and next registers in one above theirs, each sized for 40%
  density. Placement repairs slew and load with a fifth of each limit in
  hand, the scan enable included.
- The north band holds the walker, its two SRAMs and the control block. The
  SRAMs stand against the north edge on either side of the spine, pins towards
  the middle. The AXI and APB pins are on the north edge.

At synthesis the top has 78,205 cells (plan 35,000), of which 23,779 are
flops.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Bank
     - Top
   * - M1, M2
     - rails 0.018 um on every row
     - the same, in the bands and the spine
   * - M5
     - VDD and VSS straps 0.12 um, 0.072 apart, pair pitch 4.32 um
     - the same
   * - M6
     - straps 0.288 um, 0.096 apart, pair pitch 4.32 um; these are the bank's supply pins
     - the same
   * - M7
     -
     - straps 0.544 um, pair pitch 8.64 um, over the banks onto their M6 pins
   * - M8, M9
     -
     - straps 2.0 um (the widest the grid takes), pair pitch 10.08 um, so that a bump pad lands on one strap of its rail

The SRAMs' supply pins run on M4 across the macro and are joined to the M5
straps that pass over it. In the bank the straps take 7% of the M5 tracks and
16% of M6. The bank's cells are never more than 2.16 um of rail from an M5
strap, which keeps its share of the static drop small against the 0.5% it is
given. Vias between M6 and M7 use a cut pitch of 0.34 um by 0.08 um, and
between M8 and M9 of 0.114 um, to meet the via spacing rules.

The top is fed at its bumps: 16 um pads on the M9 straps, one rail's pads on
every fourth strap of that rail, 40.32 um apart, and every 40.32 um up the
die, the other rail's half a step away in both directions. A pitch of
60.48 um per rail left 3.4% of drop on VDD and 4.4% on VSS at the SM request
registers, against the 2.5% that the top is given. With every bank drawing
the 47.46 mW of its own run, straps of 1.6 um at a pair pitch of 20.16 um
left 2.87% on VDD at a bank's supply pins (run top_whole); at 2.0 um and
10.08 um the drop is 1.80% and 1.52% (run top_whole2). Each pad touches its strap at five
points over 16 um. ``scripts/bump_sources.py`` writes them for sign-off's IR
drop.

Port budgets
------------

The top's budgets are the specification's: SM ports 480 ps in and out, walk
port 300 ps, APB 2.5 ns on ``pclk``, and 1 ns on every port in shift mode, each
with a BUFx2 driver and a 5 fF load, counted from the mean clock arrival.

The bank's budgets follow from the spine. In the placed top, a bus that runs the
whole spine from a band's register to the far pair arrived at the bank pin
518 ps after the clock in the first placed top (lookup cluster bits to bank 6:
53 ps clock to output and 465 ps of repeated wire over about 480 um, some
100 ps per 100 um at SS with the 5% derate). The plan put the lookup launch
register at the spine root, which would halve that run, but placement keeps it
next to the leader logic in the south band. Every spine bus therefore has
540 ps on the top's side.

.. list-table::
   :header-rows: 1

   * - Bank ports
     - Budget
     - Reason
   * - Inputs ``lk_*``, ``fl_*``, ``iv_*``, ``rs_credit``, ``wk_credit``
     - 540 ps
     - a whole spine run; the bank keeps 178 ps for its input logic
   * - Outputs ``rs_*``, ``wk_*``, ``lk_credit``, ``fl_credit``, ``iv_done``
     - 540 ps
     - a whole spine run to the far band; the bank's outputs come from flops
   * - ``rst_n``
     - 200 ps
     - the top's last reset stage must stand beside each pair, because the bank
       needs the rest of the cycle to spread the reset to 9,100 flops
   * - All ports in shift mode
     - 1 ns
     - as at the top

With the reset at 540 ps the bank missed by 116 ps on its reset tree, which set
the 200 ps.

Constraints
-----------

Each level has one SDC for each mode (``constraints/LEVEL_func.sdc`` and
``LEVEL_shift.sdc``), in ps and fF. The functional mode holds ``scan_en`` at 0
and the shift mode at 1, with both clocks at 4 ns from the tester. Every mode
has the 22 ps setup and 8 ps hold uncertainty, 5% early and late derates on
cells and nets, and 10% on the SRAMs' delays and checks.

.. list-table::
   :header-rows: 1

   * - Exception
     - Where
     - Reason
   * - ``set_max_delay 740 -ignore_clock_latency`` and ``set_false_path -hold`` from ``rst_n``, ``presetn``
     - top, both modes
     - asynchronous reset pins into two-flop synchronizers
   * - The same between ``clk`` and ``pclk`` both ways
     - top, both modes
     - the APB handshake's synchronized levels and its held command and response

In the functional mode the scan ports have no exception. The tester holds them
still, and they are timed from the mean clock arrival with 100 ps outside (0 ps
for hold), so that every link of every chain has a setup and a hold check in
both modes and the timing views keep the bank's scan arcs. A false path there
left the first flop of each chain and every scan output unconstrained. The
sign-off configurations give these ports a budget of [0, 0.1] ns; one of [0, 0]
was refused.

The timing views of each level are written from its functional SDC without the
port driver (``::timing_view``), one corner in each session.

Scan and threshold voltage
--------------------------

Synthesis maps flops to DFFHQN cells only (DFFHQx4 has no scan twin) and keeps
SDFH and ICG cells out. After the power grid every flop is replaced by its SDFH
twin with its scan enable on ``scan_en``, so placed timing includes the scan
multiplexer. Clock gates are the RTL's ICG instances with their test enable on
``scan_en``.

The chains are stitched by location after the first global placement
(``flow/stitch.tcl``), before port buffering, repair and legalization. Each
flop belongs to the clock port that its clock pin reaches through gates and
buffers. Within a clock, the flops behind one clock gate follow each other, and
both the gates' groups and the flops in a group are ordered along one snake
over bands of the die. Links inside a group join flops of one branch of the
tree, whose clocks arrive alike, so few of them need hold buffers. The order is
then cut into equal parts.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops
   * - ``tlb_bank``
     - 4 on ``clk``, ``scan_in[c]`` to ``scan_out[c]``
     - 2,273 each
   * - ``tarpon_tlb``
     - 32 on ``clk``; chain k runs from ``scan_in[k]`` through about 370 top
       flops to ``u_bank[k/4]/scan_in[k%4]``, through that bank chain, then
       through about 370 more top flops to ``scan_out[k]``
     - 739 or 740 of the top's and 2,273 of the bank's
   * - ``tarpon_tlb``
     - 1 on ``pclk`` (chain 32)
     - 88

The RTL ties the scan outputs low and leaves the scan inputs unread, so the
stitch moves each scan output port onto its chain's last net and removes the
tie cells. No chain or segment ends on a synchronizer's first stage: each
``first_stage`` flop of ``tarpon_sync`` is followed by its own second stage, so
it feeds no flop but the next one of its synchronizer. ``build/flow/LEVEL/
scan_chains.txt`` lists each chain's clock, its own flops and the bank chain it
passes.

ASAP7's SDFH has only QN, so every link inverts, and a chain of odd length
returns each bit inverted. The scan shift simulation (``make scan-shift``)
shifts 64 random bits through every chain of the routed netlists at 4 ns with
the kit's cell models and checks each at ``scan_out`` after as many cycles as
the chain has flops, inverted where that count is odd.

Synthesis and repair may use LVT and SLVT cells. The SLVT share is checked
against 35% at each level after placement.

Placed results
--------------

At SS with scan flops, clock gates, the derates and the uncertainty, with ideal
clocks and placement parasitics, timed again from the saved databases:

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization
     - SLVT cells
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - ``tlb_bank``
     - 60.6%
     - 3.2%
     - +15.4 ps
     - 0
     - +10.5 ps
   * - ``tarpon_tlb``
     - 72% of the core with the banks
     - 16.6%
     - -22.7 ps
     - -1.49 ns
     - +4.7 ps

Both levels meet the placed target of -37 ps. The top's 191 failing endpoints
are SM outputs, ``sm_req_ready`` and the walker's ``fl_install``; the top RTL
was still changing, and the same flow gave +22.3 ps on the netlist before. A
global route of each placed level (``make route-probe-LEVEL``) finishes
without overflow. The paths through
the SRAMs are estimates. In an earlier placement of the top the invalidation
cluster reached banks 0 and 1 at 616 ps and the lookup bus reached bank 7 at
582 ps, beyond the 540 ps budget; the top still met timing through the banks'
timing views, because the banks take these buses into flops, but the budget
holds only once those buses get a spine register or the bank keeps its input
paths that short. ``make checks`` holds both placed levels to the floorplan,
scan, utilization, channel and SLVT targets.

At the top, placement repairs slew and load with a fifth of each limit in
hand, cuts every wire at 70 um, and repairs the scan enable's nets with its
case analysis lifted, because the functional constraints hold it at 0 and it
would read no slew. The router took up to 2.15 times a net's placed span
through the south band, and about 150 um of wire from a small buffer reaches
the 320 ps limit (``runs/top_slew_wires.rst``). Setup repair can take out a
port's buffer: the stage lists the ports that meet buffers alone before it
and puts one back on each that it left meeting logic. The global-route stage
reports slew with the scan enable free, as sign-off sees it.

Before that repair, the top's placement stage moves each clock gate that
stands more than 20 um from the centre of the registers it clocks to that
centre (175 gates). Global placement leaves a gate beside the logic of its
enable, up to 114 um from its registers in the merge queues, and the tree
builder starts a gated branch at its gate, so those registers were reached
over 200 to 330 um of wire and came 30 to 75 ps after the mean arrival. With
the gates moved the top's mean register arrival fell from 516 to 462 ps at SS
(``runs/top_clock_gates.rst``).

A gate whose registers still span more than 150 um (half-perimeter of their
places) is then copied (``gate_split_span``): its registers are cut in two
along their longer side where two means part them, again while a part spans
more than the bound, and each part gets a copy of the gate at its centre,
with the same clock, enable and scan enable (48 gates, 67 copies, named
``..._copy1`` and on). A merge queue entry's 73 registers had spanned up to
59 x 255 um, and the 280 um first net of its gate's tree, priced at 53 ps by
the tree builder, took 104 ps routed, which left 64 registers up to 75 ps
after the mean arrival at SS. With the copies the registers of both levels
lie within 26.5 ps of the mean by the flow's own extraction, against 79.7 ps
before (``runs/top_gate_copies.rst``). The equivalence proof takes the
copies in its second step (``tools/equiv.sh``).

Clock trees
-----------

Both levels build their trees at SS and FF together, with SLVT buffers (BUFx8
to BUFx16f, BUFx16f at the root), the clock wires estimated on M5, 55 ps of
slew aimed at the register pins at SS and a skew bound of 25 ps. Sign-off's
limit is 60 ps at TT, and the aim leaves about 48 ps there. The stock LVT tree
at 45 ps had seven levels and 256 ps of insertion in the bank
(``runs/clock_latency.rst``).

- The bank's leaves take up to 40 sinks within 50 um: five levels and
  183 ps at SS. At the top the same clusters left merge FIFO clock nets that
  the global routes stretched to 250 ps of slew, so the top keeps the
  builder's own.
- SRAM clock pins are taken off the clock before the tree is built, because
  the tree builder would give them an early macro tree of their own. After the
  tree each SRAM gets a BUFx6f beside the nearest flop on the ungated part of
  the tree, fed from the net above that flop's leaf buffer, so that it is
  clocked with the flops.
- After the tree the SDC is read again with ``::clock_tree_built`` set, so
  that the port budgets count from the registers' mean arrival, and setup and
  then hold are repaired, hold with a 6 ps margin at FF. Flat timing reads
  hold inside a block 4 to 6 ps worse than the block alone.
- At the top, ``clk`` runs from its pin through a BUFx24 beside it and
  BUFx24 repeaters every 150 um up the spine to ``clock_root``, level with
  the centre of the eight bank clock pins (301 um up). A fixed H of two
  branch buffers and four pair buffers feeds the bank pins from the root.
  Trunk and H run on M6 and M7 and are held by dont_touch. The trunk is
  0.16 um wide with 0.072 um spacing, because the router keeps a wide rule
  only at a width of the layers' table and wrote the earlier rule of twice
  the width as taper. The H keeps the default width that the tree
  builder's estimate assumes, since the registers are balanced against the
  bank pins behind it. The tree builder builds the registers' tree from the root and
  balances it against the bank pins behind the H by the insertion delay of
  the bank's timing view. On the global routes every clock net of the top is
  bounded to 1.25 times its pins' span, so that the router takes the clock
  nets first.
- ``pclk`` has a small tree of its own in the north band.

.. list-table::
   :header-rows: 1

   * - Level
     - Mean register arrival, SS
     - Mean register arrival, FF
     - Farthest port register from the mean, SS / FF
     - Worst clock slew at TT
   * - ``tlb_bank``
     - 182.7 ps
     - 120.6 ps
     - 13.7 / 12.7 ps
     - 46.2 ps
   * - ``tarpon_tlb``
     - 422.8 ps
     - 291.2 ps
     - 13.1 / 13.2 ps
     - 90.9 ps, worst pin of the clock network

Both rows are the flow's final report with extracted parasitics, the bank at
52adfeb and the top at 8946bb2. The specification's limit on port registers
is 5% of the period or 30 ps.

Routing
-------

The bank routes signals on M2 to M6 with its supply pins on M6, the top on M2
to M7 with M8 and M9 for supply straps. Clock nets use M4 and up. Each level
is globally routed first and repaired on the global routes. The bank repairs
electrical limits, setup and hold there, and a few port pins that hold repair
leaves get one fast buffer each where setup allows (``flow/hold.tcl``). The
top repairs setup, and then gives that fast buffer alone to every end that
misses hold and has the setup slack for it, since full hold repair padded
the 1,152 SM inputs and overfilled the south band; that took the routed
top's hold from -19.8 ps to -8.3 ps (``runs/top_grid_hold_pad.rst``). Setup
repair pads hold too, and at the top the buffer tree of ``sm_rsp_ready`` is
held out of it (dont_touch for the stage's repairs): it put up to three cells
(100 ps at SS) there, in front of all 292 output registers, on the global
routes' early estimate of their clock. The global route is judged
before detailed routing: the bank ended without overflow (its tightest gcells
at 100%), at -6.2 ps of setup before repair and +1.9 ps after it. The spine of the top is measured by ``scripts/congestion_map.tcl`` from
the global route guides.

After detailed routing the antenna rules are checked (ASAP7 has none), the rows
are filled with plain fillers only (decaps laid after the router can break
spacing to its wires), and the level is extracted and repaired where it misses,
in up to three rounds of incremental global and detailed routing. The final
report (``flow/final.tcl``) extracts the parasitics, reads them for each
corner with ``read_spef -corner``, and reports setup and hold at SS, TT and FF
in both modes, electrical limits, unconstrained endpoints, clock slew, clock
arrival and port-register skew, router markers, unrouted nets, supply pins and
macros into ``reports/9_final_summary.rpt``. At the top M8 and M9 get the
extraction rules' resistance (8.4 and 8.9 mohm/um), which the platform leaves
at zero.

GDS, abstracts and views
------------------------

Each level is streamed from its final DEF by KLayout with the platform's layer
map and the kit's cell layouts (``flow/stream.py``). The top takes the bank's
own GDS, whose cells other than the kit's are renamed under the bank's name so
that its vias can't merge with the top's. The SRAMs have no layout and stay
black boxes. On ASAP7 pins are on datatype 251, which the sign-off decks trace
as metal, so the pin copy from datatype 16 to 20 that sky130 needs does not
apply.

The bank's abstract is written from the routed bank with its extracted
parasitics: the LEF with the pin order that the top owns, and one Liberty
file a corner, each in a session of its own, from the functional SDC without
the port driver. The top's abstract is written the same way, for the hand-off
alone.

``make views`` (``scripts/views.mk``) copies GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF and both SDC files of each level to ``build/views/LEVEL/``,
with a ``README.txt`` that lists them. The Liberty copies note in their header
that arcs through the SRAMs rest on the typical-only view, while the originals,
which the top reads, stay as written. ``scripts/check_views.tcl`` then holds
each LEF and Liberty copy to the routed database: pins, shapes, size and
obstructions of the LEF, and ports, arcs of the function mode and corner order
of the Liberty files. Make fails on any FAIL line. The checks are listed in
*Tarpon-TLB integration notes*, section "Hand-off views".

Routed results
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tlb_bank``
     - ``tarpon_tlb``
   * - Setup WNS, SS, extracted
     - +8.1 ps (sign-off +6.3 ps)
     - -40.1 ps, TNS -5.7 ns (sign-off -46.6 ps, TNS -6.2 ns)
   * - Hold WNS, FF, extracted
     - +3.5 ps (sign-off +4.9 ps)
     - +6.8 ps (sign-off +0.01 ps)
   * - Router markers
     - 0
     - 0
   * - Pins over the slew limit
     - 0
     - 0 (sign-off: every limit met)
   * - Sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN, 28 checks pass; slack open

The flow's figures are from its final report in the run of ``make signoff``
at 8946bb2 (the bank's layout is byte for byte that of 52adfeb); sign-off's
are from its own extraction in the same run (``runs/signoff_levels.rst``).
Sign-off reads the top's worst setup 6.5 ps worse than the flow's extraction
and its hold 6.8 ps worse, on SM request inputs, in part because its
extraction takes the 0.16 um clock trunk at the default width's resistance
(``runs/top_trunk_heads.rst``); at 0e24200 it read those inputs' setup up to
34 ps worse (-39.2 against -5.1 ps). Paths through the SRAMs rest on
their typical-only view and are estimates. Every miss stands in
``signoff/pending``.

The routed ECO stage (``flow/eco.tcl``) first takes hold padding out where
an end misses setup and its worst path's padding cells hold more than the
fast corner needs: one cell at a time, nearest the end first, while the hold
slack through the cell less its own FF delay keeps 8 ps. The padding was
placed on the global routes' estimates, which read the SM request registers'
clock 25 ps later at FF than extraction does. Hold is then repaired where it
misses, and setup only within 20 ps of closing. At the top the first round
keeps 8 ps and the second pads again to 12 ps on the first round's extracted
wires, because the second round's own estimate reads hold up to 12 ps above
the final extraction; with 10 ps in both rounds the SM request inputs kept up
to 27 ps of hold slack at FF. The second round's routing can move its
neighbours' clock wires (once the request registers' clock came 9 ps later at
FF) and the reference register of the port budgets, so a last round gives
each end that still misses hold fast buffers in front of its own pin, even
where that costs setup. The last round also takes out padding that ends
which miss setup no longer need, keeping 12 ps, and pads ends to 10 ps of
hold where setup has room for a fast buffer, because sign-off read the SM
request inputs' hold 5 to 10 ps below the flow (``runs/top_trunk_heads.rst``). Each round at the top
also puts one BUFx6f halfway along every net that still breaks the slew
limit, scan enable free, on the leg of its route that runs clear of the
banks, driving its slow loads (``runs/top_routed_rounds.rst``): these nets
run from the spine beside the first pair into the south band's top row, at
two to four times their span.
A general slew repair in the same stage was tried first and not kept: its
1,705 buffers left the router at 32 violations.

Sign-off target
---------------

``make signoff`` (``scripts/release.mk``) is the run that decides whether the
design is signed off. It builds both levels to GDS with ``make route``, ECO
rounds included, then runs the sign-off command whole on the bank and then on
the top, each into its own folder under ``build/signoff_all`` with
``RELEASE_CORES`` cores (4 unless set). The project's own checks follow. Every
item runs even when an earlier one failed, but nothing runs once the layouts
have failed to build. The later items are called with every layout stage held
as built, so they judge the layouts that were signed off and never start a
stage again.

.. list-table::
   :header-rows: 1

   * - Item
     - What runs
     - Passes when
   * - ``layouts``
     - ``make route``
     - both GDS files are written
   * - ``signoff_tlb_bank``, ``signoff_tarpon_tlb``
     - ``signoff run``, whole
     - the verdict is SIGNOFF PASS (OPEN fails here)
   * - ``flat_timing``
     - ``make flat-timing`` on the sign-off runs' netlists and parasitics
     - no slack is negative in the four sessions
   * - ``ir_sum``
     - ``make ir-sum`` on both sign-off runs
     - each rail's sum is at most 3%
   * - ``scan_shift``
     - ``make scan-shift``
     - every chain of both levels shifts clean
   * - ``unknown_start``
     - ``make unknown-start``
     - all four runs pass
   * - ``four_banks``
     - ``make bench-four-banks``, the workload run with four banks built in
     - at least 2.6 hitting lookups a cycle, and the run passes
   * - ``random_start``
     - ``make bench-random-start``, the three reset runs from random register
       contents at starts 1 to 12
     - all 36 runs pass
   * - ``layout_checks``
     - ``make checks`` on the placed levels
     - every check passes
   * - ``equivalence_tlb_bank``, ``equivalence_tarpon_tlb``
     - ``make equivalence-LEVEL``
     - the proof ends with exit 0
   * - ``bank_utilization``
     - ``scripts/utilization.tcl`` on the routed bank
     - 60 to 64%
   * - ``slvt_share``
     - ``scripts/slvt_share.tcl`` on each routed level
     - at most 35% at each level
   * - ``channel_widths``
     - ``scripts/channel_widths.tcl`` on each routed level
     - at most 12 um and empty
   * - ``clock_levels``
     - ``scripts/clock_levels.tcl``, flat, at SS and FF
     - every register within 37.0 ps of the mean arrival

Each item prints one line, ``PASS name: figure`` or ``FAIL name: figure``, and
the last line counts them. An item that exits non-zero without a failing
figure, or whose log gives none, fails with the last line of its log. ``build/signoff_all`` keeps the
whole output (``signoff.log``), each item's log (``NAME.log``) and each item's
own outputs. No SDC sets ``set_max_transition -clock_path``, so clock slew is
left to the sign-off command's clocks check, and the target says so in a note
line. It fails if such a limit appears in an SDC. ``make signoff-dry`` (or
``RELEASE_DRY=1``) runs only the project's own items, on the layouts in
``build/flow`` and the runs in ``build/signoff/tlb_bank`` and
``build/signoff/tarpon_tlb``. ``RELEASE_BANK_RUN`` and ``RELEASE_TOP_RUN`` can
name other runs.

The clock item reads the arrival of ``clk`` in the function mode at every
register and SRAM clock pin of the top and of the eight bank copies, flat,
from the sign-off runs' netlists and parasitics. An arrival is taken midway
between the early and the late one, so that the 5% derates cancel. The item
reports the mean, which is the insertion delay from the ``clk`` pin, the
spread from the earliest to the latest register and where both lie about the
mean, and each bank copy's own insertion delay from its clock pin. The limit
comes from the specification. Budgets count from the mean clock arrival at the
registers, and each bank's clock pin is fed early by the bank's insertion
delay so that the registers of both levels see the same arrival. Every path
across a bank's edge therefore counts on its two registers being at the common
mean, and the specification allows a port register 5% of the period from it
(37.0 ps at 740.74 ps, the larger of that and 30 ps). We hold every register
of both levels to that bound, so the item fails when the earliest or the
latest register lies more than 37.0 ps from the mean at either corner.

CI flow
-------

``make ci-flow`` builds every level at full size as far as it goes (through
routing and GDS), holds each level's final figures to ``signoff/pending``
(``tools/flow_check.tcl``), runs the scan shift simulation of both routed
netlists, the project's layout checks (``make checks``) and ``signoff run
--early`` on each placed DEF, and prints the wall time of every stage. From a
clean build folder it took 24 minutes on eight threads, 17 of them in the
top's stages (13 in its detailed route); the run record has the stages.
It fails on an unconstrained endpoint, an SDC line that matches
nothing, an illegal macro, a supply pin on no net, an unrouted net, and on
router markers that ``signoff/pending`` does not list under the level's
``routing`` check, and on negative slack (setup or hold, either mode) that it
does not list under a ``slack`` item of the level naming that kind and mode
(``tarpon_tlb:slack:setup/func/SS``, say). A level that stops before its final report fails too.

``make ci`` is the test command of the repository. It runs two lanes side by
side: the sign-off command's bench, coverage and top mutant checks, and the
layout lane (both levels to GDS, the flow check, the layout checks, early
sign-off, scan shift, the unknown-start simulation and the equivalence of
both routed netlists). The CI service took 1,912 s at ac50127. A clean
checkout of dcc922b, built in its own folder on half the threads (four for
layout, two for the checks) while a whole top sign-off ran beside it, passed
15 of 15 steps in 53 minutes.

These run outside CI, because each takes longer than CI's half hour allows:
the bank's mutants (25 minutes), the whole sign-off runs (31 minutes for the
bank, about 2.5 hours for the top), flat timing (about 2 minutes a session),
the summed IR drop (it reads both whole runs), the four-bank bench, the
random-start reset runs and the protocol models. ``make signoff`` runs all of
these but the models, which have their own target.
