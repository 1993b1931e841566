Top upper straps twice as dense (run top_upper_straps)
======================================================

Question
--------

The top's whole run (``top_whole``) counts every bank at the 47.46 mW of its
own sign-off run, 467.5 mW in all, and its static drop then misses the top's
2.5% share:

::

   fail drop/VDD: 2.8689 % (at most 2.5), 20.1 mV at u_bank[2] (66.96, 289.824)
   fail drop/VSS: 2.5031 % (at most 2.5), 17.5 mV at clkbuf_leaf_15__025083_ (88.182, 11.88)

The worst VDD point is a bank's supply pin. A bank draws about 68 mA, which
reaches it from the bumps along M9 and M8 straps of 1.6 um every 20.16 um,
one VDD and one VSS strap in each pitch, with a bump on every other strap of
its rail. The bumps stay where they are (16 um pads every 40.32 um a rail);
would more metal on M8 and M9 carry the banks' current?

Run
---

An experimental copy of 816c100 with the M8 and M9 straps at the layers'
widest, 2.0 um (4.0 stopped the grid with PDN-0107), and at half the pitch,
10.08 um, so each layer has 2.5 times the metal. The bump points
(``scripts/bump_sources.py``) follow the new strap edges, 680 a rail as
before. The flow ran from the grid to GDS at 3 threads; then
``signoff run signoff/tarpon_tlb.toml --only power,ir`` with the bank's run
``bank_signoff_run5`` in place, so that each bank counts at its own power.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - M8, M9 1.6 um every 20.16 um (``top_whole``)
     - 2.0 um every 10.08 um
   * - Workload power, TT
     - 467.5 mW
     - 465.8 mW
   * - Static drop, VDD
     - 2.87% at u_bank[2]
     - 1.80% at u_bank[2]
   * - Static drop, VSS
     - 2.50%
     - 1.51%
   * - Summed with the bank (``make ir-sum``), VDD / VSS
     - 3.33% / 2.85%
     - 2.26% / 1.94%
   * - Flow's final setup / hold, SS
     - -120.2 ps / -10.1 ps
     - -130.5 ps / -19.8 ps
   * - Router markers
     - 0
     - 0

::

   1.7976 % (at most 2.5), 12.6 mV at u_bank[2] (66.96, 289.824)
   1.5146 % (at most 2.5), 10.6 mV at clkbuf_leaf_19__025083_ (104.598, 11.88)

The extra M7-to-M8 vias take M7 tracks, so placement and routing came out
differently, and the flow's final slack moved by 10 ps on setup and hold.
DRC, LVS, the grid and routing checks were not run on this layout.

Decision
--------

The denser straps close the drop at both levels and are the next grid. They
are not in the flow yet: the whole run's figures belong to the present
layout, and the new one has had no DRC, grid or routing check. They go in
with the next layout change, which the top's timing needs anyway.

Afterwards
----------

The grid went into the flow at 19811f7. The whole run on that commit
(``top_whole2``, ``runs/signoff_levels.rst``) passed DRC, LVS, grid and
routing on it and read 1.80% and 1.52%, 2.26% and 1.94% summed.
