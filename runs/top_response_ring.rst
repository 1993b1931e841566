Top response entries in a ring of three (run top_response_ring; not taken)
=========================================================================

Question
--------

On the routed top at 19811f7 (``runs/top_grid_hold_pad.rst``) the worst
setup endpoints are still the 585 SM response and next registers that
``sm_rsp_ready`` loads by enable: 251 ps from the pin to a register input
on the global routes, where the budget leaves about 145 ps. Would the late
input reach the budget if no data register depended on it?

Change tried
------------

An experimental copy of 19811f7 with ``tarpon_merge`` changed: the output
and next responses sit in three entries of a ring, and the choice is
written every cycle into the entry after the output one (after the next one
while that is full), whatever the edge's ready. A one-hot head, in eight
copies, moves on with every edge that loads the output, and selects the
output bits through an AND-OR of the three entries. ``sm_rsp_ready`` then
reaches the 24 head bits, the 9 ready toggles and the 4 output valid bits,
and no data register. Behaviour at the ports is unchanged cycle for cycle:
the top bench passed 16 of 16 items with the same figures (3.983 lookups a
cycle, hit latency 10, recirculated 14; ``signoff run --only design,bench``
on the copy). Synthesis: 78,601 cells against 77,600.

Two layouts, each from the floorplan to global route at 4 threads, timed
by a session of the router's tool on the global routes (SS):

- A: the response strip above the pins holds the output valid bits, the
  876 entry bits and the head copies (``u_merge.output_*``,
  ``u_merge.entry_q*``, ``u_merge.head_q*``).
- B: the strip holds the output valid bits and the head copies only.

Result
------

.. list-table::
   :header-rows: 1

   * - Global route, SS
     - 19811f7
     - A
     - B
   * - WNS / TNS
     - -139.6 ps / -120.5 ns
     - -349.1 ps / -245.8 ns (flow's figure -338.4)
     - -261.8 ps / -141.5 ns
   * - SM response outputs
     - -32.1 ps (routed)
     - -183.8 ps
     - -261.8 ps
   * - Registers loaded by ``sm_rsp_ready``
     - -139.6 ps (585 inputs)
     - -153.3 ps
     - -133.8 ps (37 inputs)
   * - Coalescer stage 0 / stage 2
     - -75.6 / -139.0 ps
     - -188.7 / -254.6 ps
     - meet

Read on the paths of B:

- ``sm_rsp_ready`` still takes 244 ps to the head copies: the strip spans
  the 292 response pins, and the wire from the pin at the group's west end
  to the far copies crosses it through eight buffers.
- The reference pin for the port budgets (a walker register) is reached at
  728 ps, with the late derate, and the head copies at 633 ps, with the
  early one: 95 ps apart, of which the 5% derates on a 650 ps latency make
  about 65 ps. On 19811f7 the request registers stand 93 ps from their
  reference pin in the same way.
- The outputs fail because the entries, placed freely in B, stand away from
  their pins, and in A the strip of 876 entry bits pushed the coalescer out of the
  south band.

Also tried: the pin and the toggles
-----------------------------------

A second copy of 19811f7, RTL unchanged, with ``sm_rsp_valid`` and
``sm_rsp_ready`` moved to the middle of the response pin group (after
``sm_rsp_mask``) and the nine ready toggles (``u_merge.ready_toggle_q*``),
which ``sm_rsp_ready`` also loads, taken into the response strip (597
registers, 28.4 um wide, 19.2 um deep), so that every load of the input
stands in the strip. On the global routes: WNS -239.4 ps (coalescer stage
0), TNS -75.6 ns, hold -45.9 ps; the ready paths -146.3 ps into the next
registers and -140.7 ps into the output registers, with 258 ps from the pin
to a register input, and the reference pin 90 ps after the capturing
register (derates included). Not taken either.

Decision
--------

Not taken. Fewer loads alone did not bring the input under its budget: the
repair on the global routes built chains of seven to nine cells from the
pin even to 37 loads, and in every layout tried the derates on the
clock latency took about 60 ps of the budget and the tree's skew about
30 ps more. The next change is read here as a shorter latency at the port
registers, and a buffer tree for the input that the flow builds itself
rather than the repair.
