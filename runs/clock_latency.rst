Clock latency of both levels, the SM port paths and the response ready (runs bank_tree_*, top_tree_*, top_release, top_ready_mux)
=================================================================================================================================

Question
--------

At 19811f7 the top's registers saw the clock 601 ps after the ``clk`` pin
at SS and 376 ps at FF (flow's final report). The bank's own tree took
256 ps, and the top climbed 350 um from the south pin to a root at
mid-height before it reached the bank pins at about 367 ps. The SM port
paths count from a reference register at the mean arrival with late
derates to a capturing register with early derates, and no common path is
credited, so every port path loses about a tenth of the latency at SS, and
the hold check at FF asks for about a tenth of the FF latency in delay on
each SM input. How much of the SM port misses does a shorter clock buy, and
what is left?

Bank tree
---------

Each trial is the bank's clock-tree stage on the same placement (2 threads
each, four side by side), mean register arrival from the flow's placement
estimates. The two taken to the end ran the bank's whole flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers, slew aim, leaf clusters
     - Mean SS / FF
     - Levels
   * - bank_tree_stock
     - LVT x4 to x12, 45 ps, stock
     - 271.0 / 163.7 ps
     - 7, and the clock gates' branches 8
   * - bank_tree_lvt60
     - LVT x4 to x12, 60 ps, stock
     - 231.2 / 140.3 ps
     -
   * - bank_tree_slvt60
     - SLVT x8 to x16f, 60 ps, stock
     - 200.5 / 133.0 ps
     - 6
   * - bank_tree_slvt70
     - SLVT x8 to x16f, 70 ps, stock
     - 213.7 / 141.6 ps
     -
   * - bank_tree_cluster
     - SLVT x8 to x16f, 60 ps, 40 sinks within 50 um
     - 184.1 / 121.4 ps
     - 5
   * - bank_tree_wide
     - SLVT x12 to x24, 60 ps, 64 sinks within 60 um
     - 191.7 / 127.8 ps
     -
   * - bank_tree_55
     - SLVT x8 to x16f, 55 ps, 40 sinks within 50 um
     - 182.2 / 120.1 ps (routed)
     - 5

A slower aim lengthens the tree rather than shortening it (70 ps), and
wider clusters or larger buffers do not beat 40 sinks within 50 um. At the
60 ps aim the typical corner read 56.9 ps at a register pin, 3 ps inside
sign-off's limit, so the flow takes 55 ps: 48.4 ps at TT. Committed as
52adfeb: setup +8.1 ps and hold +3.5 ps in the flow (+0.5 and +2.7 ps
before), insertion 182.7 ps at SS and 120.6 ps at FF. The bank's whole
sign-off on that layout (``bank_signoff_run6``) passed.

Top distribution
----------------

Each trial ran the top's whole flow at 7 or 8 threads on the new bank
views. Latencies are at SS with the late derate, read from the clock path
to a bank pin.

.. list-table::
   :header-rows: 1

   * - Part
     - 19811f7
     - top_tree_bank (bank tree alone)
     - top_tree_h (trunk and H)
   * - ``clk`` pin to root
     - 200 ps (pin buffer and four BUFx16f every 110 um)
     - 196 ps
     - 173 ps (pin buffer and two BUFx24 SLVT every 150 um)
   * - Root to the bank pins
     - 167 ps (three tree levels)
     - 162 ps
     - 127 ps (a branch and a pair buffer, and one buffer that the tree builder put ahead)
   * - Bank insertion (view)
     - 275 to 282 ps
     - 192 to 216 ps
     - 192 to 216 ps
   * - Top registers, mean
     - 601 ps (376 at FF)
     - about 590 ps
     - about 524 ps

The trunk and the H run on M6 and M7 at twice the width and spacing. Most
of a stage is the wire's own delay (40 to 74 ps for 100 to 150 um at SS
with estimates), and the wire does not scale with the corner, so the FF
latency fell only from 376 to 357 ps. A register root of its own beside
the root (``top_tree_register_root``), so that the builder put nothing
ahead of the H, moved the banks to 288 ps but the registers to 533 ps. The
bank's leaf clusters at the top (``top_tree_cluster``) left merge FIFO
clock nets that the global routes stretched to 250 to 340 ps of slew, and
setup read -289 ps after the global-route repair, so the top keeps the
stock clusters. A 60 um bound between tree cells (``top_tree_distance``)
raised the latency to 625 ps.

Placement and repair at placement
---------------------------------

``top_tree_pins`` moved the response pin groups east of the spine's middle
and kept the request groups west of it, and repaired slew and load at
placement with a fifth of each limit in hand. The coalescer and merge then
spread over the whole south band.

Surplus hold padding
--------------------

On the routed top of ``top_tree_pins`` the SM request inputs missed setup
by up to 116 ps while their hold slack at FF was up to 57 ps: the padding
was placed on the global-route estimates, which read the request registers'
clock 25 ps later at FF than extraction did, and each stage's repair added
its margin. The worst slack of 1,507 failing ends followed the hold slack
closely (a fast-corner ps of padding costs about two at SS). The routed
ECO stage (``flow/eco.tcl``) now takes such padding out of every end that
misses setup, nearest the pin first, while the FF hold slack keeps 8 ps, and
the second round repairs any hold miss that is left (``top_release``): 782
cells out; request inputs -116 to -30 ps, worst setup -98.5 to -68.9 ps.

Response ready
--------------

With the next register's data loaded whenever it is empty
(``runs/top_response_ring.rst`` for the earlier trials), ``sm_rsp_ready``
still reached its 300 loads through seven cells and 204 ps, the last two an
OAI22 and an AO32 that the enable became. ``top_ready_mux`` forms both next
values of the output register from registers and lets ready select
between them last: 190 ps, -57.5 to -65.7 ps. A tree of eight BUFx12f at
the centres of the loads (``top_ready_tree``) was undone by setup repair,
which chained buffers again (-75.8 ps at the clock-tree stage against
-69.8): not taken.

Result
------

Committed as a22213d with the clock nets routed first within a quarter over
their span (``top_clock_first``): on the global routes the clock skew read
151 ps where it had read up to 220 ps, and the worst clock slew at TT fell
from 215 to 123 ps. The figures below are the flow's own extraction on each
final database, and ``make flat-timing`` and the clock check of ``make
signoff`` run on the flow's final netlists and parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - 19811f7
     - a22213d
   * - Mean register arrival, top, SS / FF
     - 601.2 / 376.3 ps
     - 480.5 / 338.4 ps
   * - Bank insertion, SS / FF
     - 255.7 / 153.9 ps
     - 182.7 / 120.6 ps (176.2 to 176.8 in each copy, flat)
   * - Bank pins, SS (flat)
     - 350 to 367 ps
     - 286.5 to 289.3 ps
   * - Port registers from the mean, SS / FF
     - 15.2 / 10.4 ps
     - 15.9 / 14.6 ps
   * - Setup, SS, worst / total
     - -131.3 ps / -110.9 ns
     - -100.2 ps / -25.7 ns
   * - Hold, worst of SS, TT, FF
     - -8.3 ps
     - +1.1 ps
   * - Pins over the slew limit
     - 17
     - 62
   * - Flat timing, func SS setup / FF hold
     - -124.7 / -5.3 ps
     - -93.2 / -5.2 ps
   * - Every register of both levels, SS (flat)
     - -
     - mean 468.2 ps, 17.7 ps below to 40.0 ps above it
   * - Every register of both levels, FF (flat)
     - -
     - mean 332.9 ps, 15.4 ps below to 33.9 ps above it

The clock's common part fell by 120 ps at SS and 38 ps at FF. On the
port paths that is about 12 ps of setup and 4 ps of FF hold, so the
shorter clock alone did not close them: the larger gains came from taking
out surplus hold padding (the request inputs) and from letting ready select
last (the output register). The latency budget of the specification (440 ps
at SS with the port registers within 10 ps of the mean) is not met by
about 40 ps, and the request registers stay early at SS and late at FF.
What is left, by group, is in ``signoff/pending``; the whole sign-off run
of this layout is in ``runs/signoff_levels.rst`` (``top_whole3``).

What failed or went unchecked
-----------------------------

- Slew repair (``repair_design``) in the routed ECO stage inserted 1,705
  buffers and resized 1,220 cells, and the router stayed at 32 violations
  over its passes; the run was stopped and the step is not in the flow.
- The trials' latencies are read from the flow's estimates at the clock
  tree stage, not from extraction, except where a final figure is named.
