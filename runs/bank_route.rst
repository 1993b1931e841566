Bank routing
============

The first bank run through detailed routing, with the clock tree, the repairs
at global route and the first final report, needed three fixes before it came
out clean.

SRAM pins beside an abutting SRAM
---------------------------------

The router left three markers after eleven rounds:

::

   violation type: Metal Spacing
       srcs: net:_09093_ inst:u_ways.g_way\[2\].u_sram.u_ram
       bbox = (17.9920, 43.2960) - (18.0160, 43.3440) on Layer M4
   [WARNING DRT-9910] 3 violations are left after 11 rounds; this layout does not close.

All three are at ``rd_out[0]`` of an upper SRAM, whose pin lies 48 nm above the
macro's edge, right against the M4 obstruction of the SRAM below it. The
stacked SRAMs now stand 0.864 um apart (two steps of the 0.432 um grid), and
the route is clean.

SRAM clock
----------

The SRAMs' clock pins are taken off the clock before the tree is built, as the
flow notes require, so that the tree builder does not give them an early macro
tree. Hung on the leaf net of the nearest flop, two of them (ways 0 and 2,
whose pins face the channel) shared one leaf 37 um away, and the final report
read 88.7 ps of slew at TT at that leaf's flops, over sign-off's 60 ps. Each
SRAM now has its own BUFx12 beside the nearest flop on the ungated tree, fed
from the net above that flop's leaf buffer, and the worst clock slew at TT is
37.6 ps (at way 2's clock pin).

Hold at the invalidation ports
------------------------------

With the extracted routes, hold missed at the fast corner on a few
``iv_cluster`` inputs:

::

   iv_cluster[16] (in)                       145.1
   remap3132/Y (AO22x1_ASAP7_75t_SL)         165.4
   u_invalidate.tag[5]$_DFFE_PP_/D           165.5   data arrival time
   library hold time                         172.9   data required time
                                              -7.5   slack (VIOLATED)

The input delay counts from the mean arrival with the early derate, and
``u_invalidate.tag`` is clocked 12 ps after the mean at FF and 20 ps before it
at SS, so the window between hold at FF and setup at SS is narrow. The hold
repair at global route left these pins (RSZ-0064), because its smallest delay
cost more setup at SS than the paths had. Two steps fixed it:

- At global route, every pin still under the hold target gets one fast
  buffer (BUFx2 SLVT) in front of it when its setup slack is over 16 ps
  (``flow/hold.tcl``). The target is 3 ps above the margin, because
  extraction read hold up to 3 ps worse than the global routes.
- After detailed routing, the level is extracted in one session and repaired
  in the next, where it misses, with incremental global and detailed routing
  (``flow/eco.tcl``). Extraction in the same session would drop the router's
  patches. A second round takes what the first round's new wires left.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Router markers
     - Clock slew at TT (ps)
   * - SRAMs abutted (slack at global route)
     - +4.7
     - +1.2
     - 3
     -
   * - SRAMs 0.864 um apart, shared leaf
     - +1.3
     - +2.5
     - 0
     - 88.7
   * - own SRAM clock buffers
     - +2.2
     - -7.5
     - 0
     - 37.6
   * - fast buffers and one repair round
     - +1.7
     - +4.4
     - 0
     - 37.6

Figures are the flow's final report with extracted parasitics (SS setup, FF
hold); paths through the SRAMs rest on their typical-only view and are
estimates.
