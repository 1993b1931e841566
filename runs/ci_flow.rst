CI flow from clean
==================

``rm -rf build/flow && time make ci-flow`` on this machine, eight threads,
with the top RTL as it stood in the working tree. It took 24 minutes 18
seconds (1,457 s) and failed, as it should, on the top.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``tlb_bank`` (s)
     - ``tarpon_tlb`` (s)
   * - floorplan, grid, scan swap
     - 2
     - 3
   * - global placement, stitching, placement
     - 7
     - 20
   * - clock tree and repair
     - 31
     - 114
   * - global route and repair
     - 12
     - 101
   * - detailed route, antenna check, fill
     - 5
     - 762
   * - extraction and repair rounds
     - 7
     - 21
   * - final report
     - 7
     - stopped (see below)
   * - GDS
     - 7
     - not reached

Synthesis of both levels, the bank's abstracts, ``make checks`` and the two
early sign-off runs took the rest, about 6 minutes. The whole run fits CI's
limit of 180 minutes and its aim of 30, but only because the router ended the
top's detailed route by itself after five rounds, with 13,107 markers. A top
that routes clean will take longer in that stage.

What it reported
----------------

::

   PASS tlb_bank   (all ten checks; setup +0.5 ps, hold +2.7 ps, 0 markers)
   FAIL tarpon_tlb unconstrained_endpoints  147 unconstrained endpoints
   FAIL tarpon_tlb illegal_macros           figure missing from the final report
   PASS tarpon_tlb setup_wns_ps             -410.0 ps, listed in pending
   PASS tarpon_tlb hold_wns_ps              -102.6 ps, listed in pending
   SIGNOFF PARTIAL tlb_bank (not signed off): 5 passed
   SIGNOFF PARTIAL tarpon_tlb (not signed off): 5 passed

``make checks`` passed on both placed levels, and both early sign-off runs gave
SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passing.

Diagnosis and fixes
-------------------

- The top's final report stopped at its port-register figures:
  ``get_fanout -only_cells`` returns the top instance, with an empty name, for
  a port, and ``get_property`` refused it. The report now skips it.
- Of the 147 unconstrained endpoints, 145 are top inputs that drive nothing
  (``axi_rdata`` bits and ``axi_rlast``), which the RTL does not read; the
  other two are the reset synchronizers' first stages, which the SDC bounds by
  ``set_max_delay`` from the reset pins. The count now leaves out endpoints that
  keep a timed path, as sign-off does, so 145 remain: a matter for the top
  RTL, which the flow check keeps failing on.
- The worst slack of each corner was read from the first path group only. It
  is now the worst over all groups (at the top the first group was
  ``pclk``). The same fix went into the repair round's and the hold padding's
  reading of slack; the bank, with one group, is not affected.

The per-stage times are in ``build/flow/LEVEL/logs/times.txt`` after each run,
and ``make ci-flow`` prints them at its end.

After these fixes the top's final report writes every figure, and the flow
check fails on the top only for the 145 unread inputs; router markers and
slack stand in ``signoff/pending``. The scan shift simulation of both routed
netlists now runs in ``ci-flow`` too (5 s, both pass). The CI run was not
repeated from clean after the fixes.
