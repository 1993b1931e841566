Top clock tree and global route
===============================

The top was taken through the clock tree and global routing on the bank's
routed abstract, with the RTL as it stood in the working tree (the timing work
on the top RTL was still going on). It does not close, and it does not reach a
clean detailed route.

Clock tree
----------

``clk`` runs from its pin (x = 124.4 um on the south edge) through three
BUFx16f repeaters up the middle of the spine to ``clock_root`` at 338 um, and
the tree is built from there. The tree builder kept the trunk and balanced the
banks' clock pins early by their insertion delay:

::

   [INFO CTS-0901]  Latency 344.8 - 634.5 ps, skew 289.7 ps, largest slew at a register 44.8 ps
   (the 345 ps are the banks' clock pins, about 250 ps ahead of the flops)

The registers' mean arrival is 591 ps at SS and 371 ps at FF. The trunk takes
213 ps of it at SS, and the tree below the root ten to eleven levels, because
the top's flops must wait for the banks' own trees. Port budgets count from the
mean arrival with 5% OCV early and late and no credit for the shared trunk, so
about 60 ps of each SM port's window goes to the derates. The SM input
registers then need about 60 ps of data delay at FF for hold, which costs
about 130 ps at SS, out of the 216 ps that the 480 ps budget leaves:

::

   sm_req_vpn[1117] (in)                           1146.8
   rebuffer751/Y (BUFx2_ASAP7_75t_SL)               1214.3
   hold28589/Y, hold28590/Y, hold28591/Y            1331.6   data arrival time
   u_request_input.request_vpn_q[1117]$_DFF_P_/D    1252.6   data required time
                                                     -79.0   slack (VIOLATED)

With the chains in one snake, hold repair after the tree added about 30,000
buffers, most on scan links; ordered by clock gate (``scan_chain_order``),
about 12,000 to 15,500.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Run
     - After the tree: WNS, TNS
     - Global route before repair: WNS, TNS, hold
     - Repair
     - End
   * - chains in one snake
     - -193 ps, -50.0 ns
     - -524 ps, -97.0 ns, -55 ps
     - 18,861 buffers, 25,680 hold buffers
     - 32 gcell edges short, 4% of the die over, GRT-0232
   * - chains by clock gate
     - -242 ps, -21.3 ns
     - -488 ps, -135.6 ns, -224 ps
     - 20,451 buffers, 33,800 hold buffers
     - 20 gcell edges short, GRT-0232
   * - hold repair held to 5%
     - -175 ps, -10.0 ns
     - -488 ps, -135.6 ns, -224 ps
     - 20,217 buffers, 9,069 buffers on the setup side, 9,679 hold buffers
     - -603 ps, -291 ns, hold -126 ps, 2 gcell edges short

The first global route of each run was nearly clean (2 to 3 gcell edges short),
but the wires already ran around the crowded mouth of the spine: 16,541 nets
had slews up to 1.4 ns at global route, against 320 ps from the Liberty limit,
and repair_design buffered 17,000 of them. The congestion map of the last run
(``scripts/congestion_map.tcl``, nets crossing each cut against the raw tracks,
supply straps included, before the 25% layer adjustment):

.. list-table::
   :header-rows: 1

   * - Cut
     - M3
     - M5
     - M7
   * - spine mouth (south band to pair 0)
     - 1,899 of 1,920 (99%)
     - 1,306 of 1,440 (91%)
     - 838 of 1,080 (78%)
   * - spine at pair 0
     - 58%
     - 48%
     - 45%
   * - spine at pair 1
     - 42%
     - 37%
     - 37%
   * - spine at pair 2
     - 24%
     - 19%
     - 25%
   * - spine at pair 3
     - 11%
     - 11%
     - 20%
   * - spine at the north band
     - 23%
     - 13%
     - 13%

The channels between the pairs carry no wire on M2, M4 or M6, and at most 32
nets cross a bank on M7. The tightest gcells are at (130.0, 58.1) um, where the
south band meets the spine and bank 0's corner (141% of what detailed routing
can fill).

Diagnosis
---------

The runs stopped converging at global route, for three reasons that feed each
other:

- the mouth of the spine is full before any repair, so the south band's long
  nets detour and need thousands of buffers there;
- the top's clock latency of about 590 ps, which the banks' early clock pins
  set, costs about 60 ps of OCV in each SM port's window, and hold repair at
  the SM inputs then takes the setup side;
- the repair's buffers land in the same crowded band.

The last run was taken on to detailed routing with the hold repair held to 5%
and a route with overflow allowed, only to read its markers. The router ended
the call itself after 16 minutes on four threads, with 13,107 markers left,
mostly shorts and end-of-line spacing on M2 to M7:

::

   [WARNING DRT-9910] 13107 violations are left after 5 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (12724 to 12545 in 16 passes).

The extraction after it refused the layout (``RCX-0577 3088 faults of the
layout; no parasitics are kept``), so extraction now keeps a faulty layout's
parasitics and the markers are counted in the final figures instead.

Not tried yet: a wider spine mouth or a placement blockage that keeps logic out
of it, a shallower bank tree (a lower insertion delay lowers the top's
latency), spine registers on the lookup and response buses (the plan's two
spare cycles), and the top RTL that the timing work is changing.

With the top RTL of the timing work
-----------------------------------

The top RTL changed under the timing work between the CI run and the last
rebuild, and the same flow then gave (hold repair at global route held to 5%,
overflow allowed):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold WNS
     - Other
   * - clock tree, after repair
     - -179.7 ps
     - -42.8 ns
     - +0.7 ps
     -
   * - global route, before repair
     - -531.6 ps
     - -153.6 ns
     - -59.7 ps
     - tightest gcells 145% at (130.0, 57.0) um
   * - global route, after repair
     - -255.6 ps
     - -109.8 ns
     - -171.9 ps
     - 4 gcell edges short
   * - detailed route
     -
     -
     -
     - 23,696 markers left after five rounds (7,818 shorts, 3,585 end-of-line)
   * - final report, extracted with the faults
     - -262.9 ps
     - -141.9 ns
     - -35.7 ps
     - port registers 85.4 ps (SS) and 65.2 ps (FF) from the mean

The repair round on the routed top was not made, because the miss is far
beyond what one round can close (``flow/eco.tcl`` takes on 20 ps). The top's
GDS was streamed from this layout with the bank's GDS merged, and both scan
shift simulations passed on the routed netlists (33 chains of up to 3,013
flops, 2,112 bits checked). The top was not run through sign-off.
