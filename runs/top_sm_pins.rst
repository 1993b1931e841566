SM pin row
==========

With the SM pins spread over the whole south edge, 0.144 um apart, the placed
top missed only on the response outputs:

::

   u_merge.output_response_q[88]$_DFF_P_ -> sm_rsp_ppn[32]    -40.7   slack (VIOLATED)
   124 failing endpoints: sm_rsp_ppn (42), sm_rsp_mask (42), sm_rsp_bitmap (14),
   u_merge.output_response_q (12), sm_rsp_warp (9) and four more

Cause
-----

The response group came after the 1,238 request pins and so lay at x = 189 to
232 um, east of the spine's middle (166 um), while the merge logic that feeds
the output flops sits in the spine. Each output flop had to stand between its
data and a pin up to 60 um away, and the output's 238 ps (the cycle less 480 ps
and the uncertainty) did not cover both.

Fix
---

The south row now runs from the west corner to the east side of the spine, so
the pins are 0.096 um (two M5 tracks) apart and the response group lies under
the spine. Same netlist, same flow otherwise:

.. list-table::
   :header-rows: 1

   * - SM pin row
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Failing endpoints
   * - whole south edge, 0.144 um
     - -40.7
     - -1.28
     - +8.8
     - 124
   * - west corner to spine's east side, 0.096 um
     - +22.3
     - 0
     - +5.7
     - 0

The global route probe stayed clean. Pin access at two tracks is not proven
until detailed routing.
