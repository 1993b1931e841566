Early sign-off of the placed levels
===================================

``signoff run --early`` was run on each level's placed DEF
(``build/flow/LEVEL/5_place.def``). The first runs failed on the constraints:

::

   FAIL  sdc          17 of 20 items passed
         fail derate/func: fakeram_256x64 -early -cell_check, fakeram7_128x64 -early -cell_check: the derate helps, by 10%
         fail driver/func: clk: driven by BUFx2_ASAP7_75t_L, and no [[timing.port]] gives its driver
   FAIL  sdc          22 of 23 items passed          (top)
         fail driver/func: presetn, rst_n: driven by BUFx2_ASAP7_75t_L, and no [[timing.port]] gives its driver

Cause and fix
-------------

- The SRAMs' setup and hold checks had an early derate of 0.90, which shrinks
  the hold requirement. Both check derates are now 1.10, so each check grows.
- The clock and reset pins carry the ports' BUFx2 driver in the SDC, but the
  configurations named a driver only for budgeted ports. Each configuration now
  has a driver-only ``[[timing.port]]`` entry for its clock pins and, at the top,
  for the two reset pins.
- The design files named both modes' SDCs under ``flow.sdc``, which must hold
  the main mode only.

.. list-table::
   :header-rows: 1

   * - Level
     - First run
     - After the fix
   * - ``tlb_bank``
     - FAIL (sdc, 3 items)
     - PARTIAL, lock, placement, exceptions, constrained and sdc pass
   * - ``tarpon_tlb``
     - FAIL (sdc, 1 item)
     - PARTIAL, the same five pass

Left unjudged by an early run: the false paths on the scan ports match no path
until the chains are stitched, and the 9,092 and 22,719 scan inputs have no
driver yet.
