Bank outline
============

The first bank floorplan used a provisional outline of 125.28 um square, taken
from a synthesis of the bank RTL while it was still being written (37,109 cells,
8,457 flops). The flow ran through placement in under a minute and met timing
(WNS +41.6 ps at SS, ideal clocks). Once the RTL had its full register count
the project's utilization check failed on the placed bank:

::

   FAIL utilization                  66.8% (target 62%, held to 60 to 64)

Cause
-----

Placement grows the standard-cell area well beyond synthesis. On the later
synthesis (37,444 cells, 9,092 flops, 5,694 um2 of cells) the placed bank had
6,624 um2, 16.3% more: the scan flop swap adds 11% (SDFHx1 is 0.365 um2
against 0.292 for DFFHQNx1), and port buffers and repair add the rest. At
125.28 um with a 2.16 um core margin the core was 14,631 um2, too small for 62%.

Fix
---

The outline comes from the full synthesis with the 20% growth allowance,
as the flow notes show, and the core margin was cut to 1.08 um (four rows), which
the pins and rails need and no more. The die became 129.6 um square, with a
core of 16,241 um2. The SRAM origins were snapped to 0.432 um at the same time,
because a core edge of 1.08 um put the SRAMs' M4 pins half a track off.

.. list-table::
   :header-rows: 1

   * - Outline
     - Core (um2)
     - Utilization after placement
     - WNS (ps)
   * - 125.28 um, margin 2.16
     - 14,631
     - 66.8%
     - +47.6
   * - 129.60 um, margin 1.08
     - 16,241
     - 60.6%
     - +41.4

Not checked yet: the clock tree and hold buffers, which must fit in the 3.7
points of the allowance that placement has left, and routing.
