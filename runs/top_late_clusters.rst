Top: late clock clusters and the merge's long paths (runs top_queue_region, top_clock_distance; not taken)
=======================================================================================================

Question
--------

On the layout of 0e24200 (run ``signoff_0e24200``) three items stay open:
the top's setup (-72.0 ps at SS), flat timing, and the clock spread across
both levels (``clock_levels``: 19.1 ps below to 74.6 ps above the mean at SS,
limit 37 ps). What sets the late registers of the spread, what stands behind
the worst setup paths, and does holding the merge's queue entries together,
or shortening the tree's wires, mend either?

Reading of 0e24200
------------------

Late registers. The ``clock_levels`` item's arrival list of that run has
421 registers above the limit at SS (mean 476.5 ps, limit 513.5 ps) and 43
at FF (mean 349.7 ps, limit 386.7 ps):

.. list-table::
   :header-rows: 1

   * - Registers
     - Over the limit at SS
     - Latest at SS
     - Over the limit at FF
     - Latest at FF
   * - coalescer stage 2
     - 357
     - 518.0 ps
     - 0
     - within
   * - merge queue 6, entry 6
     - 22
     - 551.1 ps
     - 22
     - 405.0 ps
   * - merge queue 0, entry 0
     - 21
     - 534.4 ps
     - 21
     - 399.6 ps
   * - merge queue 0, entry 2
     - 21
     - 521.8 ps
     - 0
     - within

Every late register sits behind a clock gate whose registers are spread
far apart. A queue entry is 73 registers behind one gate, and the placer
spreads an entry along the spine: queue 6 entry 6 spans 59 by 255 um, with
its gate in the middle at (194, 154) um and the first net of the gate's
tree running to buffers at (171, 270) and (217, 37) um (280 um of
half-perimeter). After the tree, 31 clock nets have more than 200 um of
half-perimeter, most of them such first nets of queue-entry gates. The tree
builder priced that net's stage at 53.2 ps on estimated wires; routed and
extracted it takes 104.2 ps (42.3 against 49.5 fF of load), which makes
the 22 registers of its south branch the latest of the design. The
coalescer's stage 2 gate drives 1,460 registers over 181 by 278 um, with a
55 ps stage on a long net.

Worst setup paths. The router's failing-path list for the routed top
(flow extraction, SS) puts the paths from the ready toggles
(``u_merge.ready_toggle_q``, ``ready_seen_q``) into the SM output register
first: -66.1 ps over 290 ends, 268.9 um from start to end, 392 um of wire,
11 gates and 6 buffers. ``sm_rsp_ready`` into the toggles follows at
-50.3 ps. The sign-off command lists one path an endpoint, so it names the
output register under ``sm_rsp_ready`` (-70.1 ps), and its list shows the
toggle paths second (toggle into the output register -52.2 ps, ready seen
-44.4 ps). A faster ready input alone would leave these at about -52 ps.
The toggles stand beside their queues, 58 to 267 um above the SM pins,
because each queue's read logic uses its own toggle; a queue's head then
travels through its read multiplexer and the choice of four to the SM
output register at the south edge.

For ``sm_rsp_ready`` itself, at sign-off the reference register's clock
arrives at 525.9 ps (late derate) and the capturing toggle's at 449.5 ps
(early derate), so 76 ps of the 260 ps that the port budget leaves are
gone before the data path (219.8 ps; it may take 147.7 ps). In the flow's
own timing, of the 305 ends of the input most miss setup by 10 to 30 ps
while holding 16 to 26 ps of hold slack at FF.

Trial A: queue entries in a region (run top_queue_region)
--------------------------------------------------------

A copy of 0e24200 from global placement, with the 4,736 cells of the merge
queues' entries (registers and their gates) held in a region of the south
band east of the spine, 202 to 328 um by 7 to 52 um, beside the SM
response pins. Flow at 8 threads; numbers are the flow's own.

.. list-table::
   :header-rows: 1

   * - Stage
     - 0e24200
     - Queue region
   * - Global placement, half-perimeter wire
     - 1.626 m
     - 1.830 m (+12.6%)
   * - After the tree, WNS / TNS
     - -74.9 ps / -9.1 ns
     - -81.0 ps / -40.0 ns
   * - Global routes after repair, WNS / TNS
     - -227.7 ps / -17.8 ns
     - -344.9 ps / -42.8 ns
   * - Routed, before the first round, setup / hold
     - -54.8 ps / -5.1 ps
     - -122.6 ps / -38.2 ps

Routed, the toggle paths into the SM output register ran over 124 um
instead of 269 um but through 13 gates and 214 um of wire, at -122.6 ps
over 292 ends; the coalescer's stage 0 (-96.9 ps) and stage 2 (-78.2 ps),
pushed out of the band's east part, and the SM request inputs (-64.2 ps)
followed. The run was stopped after the first routed round.

Trial B: shorter wires in the tree (run top_clock_distance)
----------------------------------------------------------

A copy of 0e24200 from the tree on, with the tree builder's longest way
between two tree cells set to 100 um (``-distance_between_buffers 100`` in
``flow/cts/tarpon_tlb.tcl``), so that the long first nets of the gates get
a buffer on the way. The clock check of the project's own scripts
(``scripts/clock_levels.tcl``) ran on both layouts with the flow's netlist
and its one extraction of the top, and the bank's sign-off parasitics.

.. list-table::
   :header-rows: 1

   * - Routed top, flow's figures
     - 0e24200
     - 100 um
   * - Tree buffers
     - 2,201
     - 2,385
   * - Tree latency after the tree (builder's report)
     - 270.2 to 480.6 ps
     - 306.5 to 529.1 ps
   * - Setup SS / TNS
     - -66.1 ps / -9.5 ns
     - -83.2 ps / -18.4 ns
   * - Hold FF
     - +3.0 ps
     - +1.8 ps
   * - Top mean clock arrival SS / FF
     - 461.6 / 331.7 ps
     - 505.9 / 352.2 ps
   * - All registers of both levels about the mean, SS
     - mean 447.2 ps, 19.2 below, 79.7 above
     - mean 480.8 ps, 21.0 below, 84.9 above
   * - Same, FF
     - mean 322.8 ps, 17.8 below, 59.3 above
     - mean 339.9 ps, 17.4 below, 64.0 above

The added buffers made the whole tree later, the top's registers 44 ps
later at SS than before against banks fed by the fixed H, and the spread
grew (latest register queue 0 entry 1, 565.7 ps).

Decision
--------

Neither change is taken: both lose setup, and B widens the spread. The
late registers are a property of gates whose registers are spread over the
spine, and the worst setup paths of the top are the merge's long way from
queue heads beside their banks to the SM output register at the south
edge, which placement alone does not shorten without pushing the coalescer
out of the band. Left for a later change: a clock gate for each part of a
spread entry (a copy of the gate beside each group of its registers; taken
at ba4e3dc, ``runs/top_gate_copies.rst``), and a response path whose SM
output register does not wait for a queue's head in the same cycle.
