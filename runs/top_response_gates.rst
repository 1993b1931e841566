Top response registers behind small clock gates (run top_response_gates)
========================================================================

Question
--------

The routed top misses setup by 125.9 ps at SS (run ``top_signoff_layout``),
and its worst 585 endpoints are the SM response and next registers, which
``sm_rsp_ready`` loads by enable: the input, 480 ps into the cycle, selects
585 register inputs through five buffers and two gates (236 ps). The plan
(Architecture, SM ports) puts the raw ``sm_rsp_ready`` on clock-gate enables.
One gate for all 584 registers had stood 320 ps ahead of them in the tree
(runs/top_floorplan.rst). Would one gate for every 12 registers, each gate
beside its registers at the end of the tree, bring the input's path under
the budget?

Run
---

An experimental copy of the tree at 68570e2 with ``tarpon_merge`` changed:
the next and output registers in 25 groups each of ``tarpon_gated_register``
(12 bits a group, 4 in the last), enables ``next_enable`` and
``sm_rsp_ready | output_free | in reset``; ``ready_toggle_q`` and
``output_valid_q`` kept loaded by enable. The response strip took the new
groups (638 cells against 588). The top bench passed all 16 items on the
change (3.983 lookups a cycle, hit latency 10). The flow ran to global
route at 4 threads; the slack below is from a session of the router's tool
on each ``7_groute.odb`` with the global-route parasitics, SS alone.

Result
------

.. list-table::
   :header-rows: 1

   * - Endpoints (global route, SS)
     - Enable-loaded (flow at 68570e2)
     - 50 small gates
   * - Whole top, WNS / TNS
     - -154.2 ps / -139.9 ns
     - -381.6 ps / -124.8 ns
   * - Next registers
     - -135.3 ps (292)
     - -90.2 ps at D (201); -113.8 ps at the gates' ENA
   * - Output registers
     - -133.1 ps (292)
     - -132.7 ps at D (251); -106.3 ps at the gates' ENA
   * - ``ready_toggle_q``
     - -131.8 ps
     - -135.2 ps
   * - SM response outputs
     - pass
     - -148.1 ps (92)

The enable path itself is short: ``sm_rsp_ready`` reaches a gate's ENA
through two buffers and two OR gates in 114 ps. But the gate's own setup at
SS is 56.7 ps (ENA slew 53 ps), and the gate's clock pin still stands 20 to
60 ps ahead of its registers, so each gate misses by 96 to 114 ps. The gated
registers' clocks arrive later than before, which the output ports, with
24 ps to spare before, cannot take (-148.1 ps), and the data inputs of the
output registers still miss by 133 ps through the multiplexer of the next
and the chosen response. The coalescer's stage 2 lost 227 ps to a new
placement whose wires detour through the south band; that part is placement
noise and not the change's, but the gates help nowhere else either.

Decision
--------

Not taken: the RTL keeps the enable-loaded registers of 782e5cb. The port
paths of ``sm_rsp_ready`` fail in either form by about the same amount,
because 5% of OCV on a 600 to 700 ps clock latency leaves about 110 ps of
the 260 ps after the input budget, and the top's latency is set by the
bank's insertion delay (about 375 ps) plus the trunk from the clock pin to
the root at mid-height (about 200 ps). Closing the top needs a shorter
latency: a bank with a shallower tree, or a faster trunk.
