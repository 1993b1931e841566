Top port registers
==================

In the first placed top every SM output missed its 480 ps budget, although each
comes straight from a flop, and ``sm_rsp_ready`` missed at the clock gates it
enables:

::

   u_merge.output_response_q[194]$_DFF_P_/QN    47.3
   ... four repeaters ...
   sm_rsp_mask[77] (out)                       352.3   data arrival time
                                               -113.5   slack (VIOLATED)

   sm_rsp_ready (in)                           489.9
   ... eight BUFx6f repeaters ...
   u_merge.u_next_gate.u_icg/ENA               801.6   data arrival time
                                               -127.9   slack (VIOLATED)

The output register ``u_merge.output_response_q[194]`` was placed 365 um north
of its pin, in the spine, next to the merge FIFOs that feed it, and the placer
had put the merge FIFOs beside the banks whose responses they take.

Tried
-----

The flops within two gates of each SM and walk port, and the clock
gates within three, were held in a placement region along their edge (15.12 um deep in
the south, 10.8 um in the north). The scan stage first dropped the group
membership, because it recreates each flop; it now carries the group over.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Worst group
   * - free
     - -214.6
     - -71.4
     - 849
     - merge read pointers from ``sm_rsp_ready``
   * - input and output flops and clock gates in the strips
     - -616.9
     - -371.3
     - 1,328
     - leader 0 from the request flops
   * - output flops and clock gates only
     - -279.0
     - -89.9
     - 898
     - merge output valid and response flops

Holding the flops at the edge moves the miss inside: the request flops spread
along 180 um of pins and the leader logic in the middle can't reach them, and
the merge logic stays by the banks. The strips were taken out again.

Cause left for the RTL
----------------------

- ``sm_rsp_ready`` reaches the merge FIFOs' read pointers and the ``ahead_q``
  register through logic, not only the load enables of the output and next
  registers, so its 260 ps must cover a spine-length run.
- The response merge has no register stage between the FIFOs by the banks and
  the output register at the south edge.
- Leader 0 misses by up to 156 ps from ``recirculate_lane_q``, whose select
  fans out over 300 ps of repeaters to the lane multiplexers before the pick.

All figures are placed, at SS with ideal clocks; paths through the SRAMs are
estimates.
