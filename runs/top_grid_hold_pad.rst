Top upper straps in the flow, hold padding on the global routes, and a useful-skew trial (runs top_grid, top_hold_pad, top_useful_skew)
=======================================================================================================================================

Question
--------

The top's whole run at 68570e2 (``top_whole``) missed its static drop
(2.87% VDD, 2.50% VSS) and hold (-8.1 ps at SS, into the spine's walk
registers from ``u_bank[4]``). The denser M8 and M9 straps of
``runs/top_upper_straps.rst`` closed the drop in a trial that had no DRC,
grid or routing check. Can they go into the flow, and can the hold misses
be mended before routing, where a repair on the routed top had cost setup
and left router markers (``runs/top_floorplan.rst``)?

Runs
----

``top_grid``: the flow at e419240 with ``m8_strap`` and ``m9_strap`` at
2.0 um every 10.08 um and the bump points of ``scripts/bump_sources.py`` on
the new strap edges; ``make tarpon_tlb-gds`` at 8 threads. Every top stage
ran again, since the level's settings feed them all.

``top_hold_pad``: as ``top_grid``, and the global-route stage given a
repair of its own, ``pad`` in ``groute_repairs``: ``pad_hold`` (the flow's
hold padding, which buffers an end only where its setup slack carries the
buffer) without ``repair_timing -hold``, which had padded the 1,152 SM
inputs and overfilled the south band. The bank's stage script changed
with it, so its global route ran again; its layout, netlist, LEF and
Liberty came out unchanged byte for byte (sha256 of each compared).
Committed as 19811f7.

``top_useful_skew``: an experimental copy of 19811f7, the top's tree built
with ``-useful_skew 40`` (ps), first under the flow's ``-max_skew 25``,
then under ``-max_skew 80``; the flow ran to global route at 4 threads.

Figures are the flow's own extraction, read by a session of the router's
tool on each final database at SS (the same figures as the flow's own
routed line where both exist), and the flat timing of ``make flat-timing``
on the flow's final netlists and parasitics. The column before is the
layout that the whole run ``top_whole`` judged.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (layout of 0734f74)
     - ``top_grid``
     - ``top_hold_pad``
   * - Global route: setup / hold
     - -
     - -131.5 / -22.3 ps before repair
     - -140.5 / -12.3 ps after repair
   * - Hold buffers on the global routes
     - 0
     - 0
     - 422 (188, 132 and 102 in three rounds)
   * - Routed: setup / hold
     - -140.8 / -10.1 ps
     - -130.5 / -19.8 ps
     - -131.3 / -8.3 ps
   * - Router markers
     - 0
     - 0
     - 0
   * - Flat timing, func SS: setup / hold
     - -126.4 / -10.1 ps
     - -
     - -124.7 / -8.3 ps
   * - Flat timing, into the banks, setup at SS
     - -44.0 ps
     - -
     - 6.5 ps
   * - Flat timing, func FF: setup / hold
     - -
     - -
     - 17.8 / -5.3 ps

Endpoints that still miss hold on the routed ``top_hold_pad`` (flow's
extraction, SS): six of ``u_spine.g_walk[*].u_walk``, worst -8.3 ps. The
third round of padding still found 102 ends, so the three rounds that
``pad_hold`` allows ended before the misses did.

Setup on the routed ``top_hold_pad``, by register group (flow's
extraction, SS):

::

    -131.3   292 u_merge.output_response_q
    -105.0     4 u_merge.output_valid_q
    -104.3     9 u_merge.ready_toggle_q
    -101.3   292 u_merge.next_response_q
     -74.5   377 u_coalescer.u_stage_0.q
     -69.4    72 u_coalescer.u_stage_2.q
     -67.0  1152 u_request_input.request_vpn_q
     -62.9     6 u_request_input.request_ctx_q
     -49.7     1 u_walker.fl_install
     -32.1     3 sm_rsp_mask (outputs)

Useful skew: under ``-max_skew 25`` the tree came out the same as the
flow's (same skew report, same slack); the limit leaves no room for skew on
purpose. Under ``-max_skew 80`` the tree builder reported that a trial
repair found nothing to gain by skew on purpose within 11 ps, and the
global route read -157.6 ps setup (TNS -83.3 ns), -28.2 ps hold, against
-140.5 ps (TNS -97.6 ns) and -12.3 ps.

Diagnosis
---------

The worst three groups share one cause, read on the paths: the tree puts
the top's registers at 550 to 650 ps, because each bank's clock pin is fed
early by its 375 ps insertion delay, and the 5% derates then take about
30 ps on each side of every port path, which common-path credit does not
return for a port's budget. Beside that:

- ``sm_rsp_ready`` selects 585 register inputs through seven cells
  (242 ps from the pin), and the budget leaves about 145 ps.
- ``sm_req_vpn``: 150 ps of the 202 ps path are hold buffers, which the
  fast corner needs on the same input; the request registers, behind
  ``u_request_gate``, clock 33 ps before the mean at SS.
- Coalescer stage 0: ``skid_lane_q`` clocks 39 ps after the stage-0
  registers behind their clock gate, and the path has 640 ps of logic.

Also tried: a repair round on the routed top
--------------------------------------------

Before the padding went onto the global routes, a repair round on the
routed layout of 0734f74 was tried in an experimental copy (4 threads):
the flow's hold padding on the extracted routes (81 pins buffered in one
round, none in the next), then each driver of a net over the slew limit
one size up, in rounds. 23 drivers were sized in the first round and the
same nets were still over the limit in the second, timed on the wires
from before, and the incremental detailed route still had 7 to 8 markers
when the trial was stopped. Not taken: the slew misses need buffers on the
long coalescer wires, not larger drivers, and the round left markers as the
earlier repair rounds had.

Also read: the bank's tree
--------------------------

The bank's tree, aimed at 45 ps of slew at its registers, has 7 to 8
levels and 274.8 to 282.3 ps of latency at SS. An experimental copy of
5ea1538 with the aim at 60 ps (the typical-corner limit) built 5 to 7
levels and 232.6 to 250.7 ps, placement and tree only. The 5% derates would
then take about 2 ps less on each side of a port path: the latency is not
where the 129 ps go.

Decision
--------

The denser straps and hold padding stay in the flow (19811f7); the whole
run on that commit judges them. Useful skew is not taken. The response
path needs the late input on fewer register inputs than the enables of
585 flops, and the request and coalescer paths a shorter tree or less
skew behind the clock gates; these stay open (signoff/pending,
``tarpon_tlb:slack``).
