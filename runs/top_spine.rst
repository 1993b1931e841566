Spine width
===========

With the plan's spine of about 40 um (38.88 um in the flow), a global route of
the placed top (``make route-probe-tarpon_tlb``) did not finish:

::

   [WARNING GRT-1285] 4727 nets must cross the edge of the area from (131.1, 62.7)
   to (171.0, 159.6) um, but at these settings the router counts 4538 tracks across it
   [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to
   316% near (172.1, 120.8) um ... 6660 gcell edges short of free tracks

Cause
-----

The spine carries more than its buses. The placer puts the merge FIFOs next to
the banks whose responses they hold and spreads the coalescer and issue logic
into the spine's mouth, so some 4,700 nets enter the spine between banks 0 and 1,
where its 38.88 um of M3, M5 and M7 give about 4,500 tracks. Holding the band
units' registers in the bands was tried and was far worse (39,464 nets across
the spine, 41% of the die overfull), because the placer then pushed all their
logic into the spine.

Fix
---

The spine was widened in steps of 4.32 um multiples. All three runs are on the
same RTL and netlist:

.. list-table::
   :header-rows: 1

   * - Spine (um)
     - Gcell edges short
     - WNS (ps)
     - TNS (ns)
   * - 38.88
     - 6,660
     - -82.1
     - -15.0
   * - 60.48
     - 9
     - -111.8
     - -15.4
   * - 69.12
     - 0
     - -20.7
     - -0.3

The spine stays at 69.12 um, so the top is 332.64 um wide. The global route is a probe
with the default layer adjustments and no clock tree; routing proper is not
part of the flow yet. The first runs used the same commands from a scratch
script, which became ``flow/route_probe.tcl``.
