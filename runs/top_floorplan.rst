Top floorplan from the data flow
================================

The top's earlier layout never routed: 23,696 router markers, with the spine's
mouth full (``top_global_route``). Reading where the placer had put each unit
showed the cause. Cell area by band of the placed top, in um2 (the previous
floorplan, south band 60.48 um):

.. list-table::
   :header-rows: 1

   * - Unit
     - South band
     - Spine at pair 0
     - Spine at pair 1
     - Pairs 2 and 3
     - North band
   * - coalescer registers
     - 1,374
     - 989
     - 89
     - 0
     - 0
   * - merge registers
     - 1
     - 412
     - 1,815
     - 98
     - 0
   * - request registers
     - 787
     - 97
     - 4
     - 0
     - 0
   * - unnamed logic
     - 1,976
     - 1,716
     - 723
     - 587
     - 795

The south band held 4,650 um2 of cells in 20,100 um2 (23%), while half of
the coalescer and all of the merge sat in the spine, so every net between
them crossed the mouth. The SM response registers stood with the merge, up to
250 um from their pins.

Runs
----

Each run starts from the same synthesized netlist of its RTL and is judged at
placement and global route. Mouth use is the share of the M3, M5 and M7
tracks across the spine at the south band's top that the route probe's guides
take (``scripts/congestion_map.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS, TNS
     - Mouth use
     - Later stages
   * - before
     - 60.48 um south band
     - -22.7 ps, -1.5 ns
     - 86/81/69%
     - router ended with 23,696 markers
   * - e1
     - density caps of 20% and 30% over the spine at pairs 0 and 1
     - -53.0 ps, -5.4 ns
     - 73/67/57%
     -
   * - e2
     - e1 with an 82.08 um south band
     - -76.3 ps, -12.3 ns
     - 48/43/39%
     -
   * - e3
     - no cells at all in the spine at pair 0
     - -231.7 ps, -119.9 ns
     -
     -
   * - e4
     - e2 with the SM port registers in strips above their pins
     - -8.1 ps, -0.07 ns
     - 43/34/29%
     - global route -206.6 ps before repair; design and hold repair there
       added 17,052 and about 15,000 buffers and left -308.5 ps
   * - e5
     - e4 at 45% placement density and 25% strips
     - -82.8 ps, -16.1 ns
     - 49/38/34%
     - worse at global route (-267.7 ps)
   * - e6
     - e4 with the merge queues held in the south band
     - -440.6 ps, -543.9 ns
     -
     - the coalescer was pushed out of the band
   * - e8
     - e4 on the RTL whose response registers load by enable
     - -114.4 ps, -29.2 ns
     -
     - the merge sat two pairs up; sm_rsp_ready reached its registers late
   * - e10
     - cap over pair 0 alone, merge free
     - -54.1 ps, -12.8 ns
     -
     - global route -271.1 ps; its repairs took 5,092 short gcell edges to
       11,008
   * - e11
     - 103.68 um south band with the merge queues held in it
     - -433.7 ps, -623.8 ns
     -
     -
   * - e12
     - response pins and merge queues east of the spine
     - -39.7 ps, -3.4 ns
     - 72/67/57%
     - global route failed: 2,411% of capacity at the spine's south-east corner
   * - e13
     - the kept floorplan with design repair on the global routes
     - as kept
     -
     - 19,423 buffers for sharper edges into and over the banks; the router
       still had 410 markers after 14 minutes and the run was stopped

The tree builder's clock gate on the SM response registers is a separate
finding of e4: it stood 320 ps ahead of its 584 registers, and sm_rsp_ready,
480 ps into the cycle, missed the gate's enable by 174 ps after the tree. The
RTL now loads those registers by enable. A run that marked the gate as a leaf
of the tree left it driving all 584 registers alone (3.8 ns of slew) and was
stopped.

Result
------

The flow keeps e10's floorplan: an 82.08 um south band, a 20% cap over the
spine at pair 0 for global placement alone, and strips for the SM request,
response and next registers. On the global routes it repairs setup alone.
The routed top has no router marker:

::

   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report)
     - Before
     - RTL of 53c0bc4
     - RTL of 782e5cb
   * - router markers
     - 23,696
     - 0
     - 0
   * - setup WNS at SS, TNS
     - -262.9 ps, -141.9 ns
     - -231.6 ps, -94.8 ns
     - -120.2 ps, -105.3 ns
   * - hold WNS
     - -35.7 ps
     - -21.1 ps
     - -10.1 ps
   * - SM port registers from the mean, SS and FF
     - 85.4 ps, 65.2 ps
     - 28.9 ps, 18.1 ps
     - 22.3 ps, 13.7 ps
   * - clock slew at TT, worst tree pin
     - 147.6 ps
     - 82.6 ps
     - 76.1 ps
   * - slew violations
     - 7
     - 154
     - 38
   * - unconstrained endpoints
     - 145
     - 145
     - 0

The two runs on the kept flow differ by their RTL (the walker reads every
data input in 782e5cb), and the spread between them shows how much the top's
slack moves from one placement to the next. What is left:

- The SM response and next registers miss by 120 ps. sm_rsp_ready comes 480
  ps into the cycle and must select 585 register inputs, and their clock
  arrives 30 ps ahead of the mean, which with 5% OCV on a 600 ps latency
  leaves about 125 ps for the buffer tree and the multiplexer.
- The coalescer's stage 0 misses by 82 ps, through drivers that are small for
  their wires, because design repair was left out on the global routes.
- The 1,152 SM inputs miss by up to 46 ps: they carry the hold buffers that 5%
  OCV asks for at FF.
- Four rounds of the router's tool's own repair on the routed top (the first
  of the two runs) mended hold but moved setup from -231.6 to -236.5 ps, so
  the flow does not use them.
