Layout checks on bad inputs
===========================

Each of the project's layout checks in ``scripts/`` was run once on a placed DEF
damaged by hand, to see it fail. The damaged files were copies under ``/tmp``
and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Damage
     - Result
   * - ``utilization.tcl``
     - bank DEF without the rows above y = 80 um
     - ``FAIL utilization 152.5% (target 62%, held to 60 to 64)``, exit 1
   * - ``slvt_share.tcl``
     - bank DEF with every LVT cell renamed to its SLVT twin
     - ``FAIL slvt_share 40128 of 40128 cells are SLVT, 100.0% (limit 35%)``, exit 1
   * - ``channel_widths.tcl``
     - top DEF with ``u_bank[2]`` moved 5 um north
     - ``FAIL channel 15.80 um, 0 cells, u_bank[0] to u_bank[2] (limit 12 um)``, exit 1
   * - ``floorplan_check.tcl``
     - bank DEF with way 0's SRAM turned from MY to R0
     - ``FAIL macro_orientation 5 macros, 1 misturned``, exit 1

The first attempt at the utilization case removed every other row. That left
the core's bounding box as it was, and the check passed at 60.8%, so the check
measures the core box, not the rows, as the specification's utilization does.
On the undamaged DEFs all four pass.
