Placement effort
================

On one top netlist (77,154 cells, 23,658 flops) the placement stage missed the
placed target of -37 ps:

::

   worst slack max -55.4
   tns max -20617.2
   u_coalescer.recirculate_lane_q[1]$_DFFE_PP_ -> u_coalescer.u_stage_0.q[60]$_DFF_P_   -55.4

The same stage, on a copy of the same scan database, was run again at the
tool's high and top efforts (``tools/tools.mk``). Both gave the same result, in
the same 14 s of wall time:

.. list-table::
   :header-rows: 1

   * - Effort
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Failing endpoints
   * - normal
     - -55.4
     - -20.6
     - +10.3
     - 942
   * - high
     - -32.5
     - -3.8
     - +4.7
     - 279

The flow now runs every layout stage at high effort. The bank, which meets
timing, came out the same. The remaining top misses are SM outputs and the
leader 0 stage; they are listed in the flow notes.
