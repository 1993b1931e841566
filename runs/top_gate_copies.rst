Top: copies of the clock gates of spread registers (runs top_gate_copies, top_close_reachable)
============================================================================================

Question
--------

On the layout of 0e24200 the registers of both levels lie up to 74.6 ps after
their mean clock arrival at SS (limit 37 ps), and every late register sits
behind a clock gate whose registers the placer spreads along the spine: a
merge queue entry's 73 registers over up to 59 by 255 um, the coalescer's
stage 2 over 181 by 278 um (``runs/top_late_clusters.rst``). The first net
of such a gate's tree ran 280 um and took 104 ps routed where the tree
builder had priced it at 53 ps. Would a gate for each compact part of its
registers bring every register within the limit, and at what cost in
timing?

Change
------

The top's placement stage, after it moves each gate to the centre of its
registers, copies every gate whose registers span more than 150 um
(half-perimeter of their places, ``gate_split_span`` in
``flow/settings/tarpon_tlb.tcl``). The registers are cut in two along their
longer side where two means along that side part them, again while a part
spans more than the bound; each part gets a gate at its centre with the
same clock, enable and scan enable. On the top this copied 48 gates, with 67
copies (``..._copy1`` and on): the merge queue entries, the coalescer's
stages, the request skid registers and others. The RTL and the synthesized
netlist are unchanged.

Run ``top_gate_copies``: a copy of the tree at the records commit after
0e24200, with the change, from placement to the routed and repaired top at 7
threads (the flow's own stages and rounds). Run ``top_close_reachable``
(below) is the same with the router's tool told to go on closing the ends
within reach once the worst end cannot meet (tools notes).

Result
------

Flow's figures at SS unless named; the clock check is the project's own
script (``scripts/clock_levels.tcl``) on the flow's netlist and its one
extraction of the top, with the bank's sign-off netlist and parasitics.

.. list-table::
   :header-rows: 1

   * - Routed top
     - 0e24200
     - Gate copies
   * - Setup WNS / TNS
     - -66.1 ps / -9.52 ns
     - -59.7 ps / -9.30 ns
   * - Hold, FF
     - +3.0 ps
     - +6.2 ps
   * - Pins over a limit
     - 0
     - 0
   * - Tree wire after the tree
     - 78.4 mm
     - 68.5 mm
   * - Top mean register arrival, SS / FF
     - 461.6 / 331.7 ps
     - 463.7 / 331.6 ps
   * - Clock pin to root, root to bank pins (SS)
     - 164.5 ps, 263.9 to 268.5 ps at the pins
     - 174.9 ps, 273.3 to 280.0 ps at the pins
   * - Port registers from the mean, SS
     - 21.4 ps
     - 12.9 ps
   * - Registers of both levels about the mean, SS
     - 447.2 ps, 19.2 below, 79.7 above: fails
     - 455.8 ps, 18.5 below, 26.5 above: passes
   * - Same, FF
     - 322.8 ps, 17.8 below, 59.3 above: fails
     - 330.9 ps, 15.9 below, 12.2 above: passes

The latest register at SS is now ``u_merge.g_queue[0].u_queue.g_entry[3]``
at 482.3 ps, 26.5 ps after the mean.

The worst groups of ends on the routed top with the copies (the router's
failing-path list, SS): the ready toggles into the SM output register
(-59.7 ps, 292 ends), ``sm_rsp_ready`` into the toggles (-51.8 ps, 9 ends),
the SM request VPN inputs (-38.2 ps, 347 ends), ``sm_rsp_ready`` into the
output valid bits (-31.5 ps), the coalescer's stage 0 into stage 1
(-27.0 ps, 6 ends), the request registers into stage 0 (-21.1 ps) and the
SM request masks (-16.3 ps).

Equivalence. The project's one-step proof of the RTL against the routed
netlist ended undecided (8,572 registers without partner, 492 s), so it now
runs in two steps (tools notes): the RTL against the synthesized netlist,
then the synthesized netlist against the routed one register by register,
taking copies of clock gates. Both passed on this top in 17 s and on the
bank in 9 s; a copy of the top's netlist with one AND2 before a stage-0
register's D pin made an OR2 failed the second step. The sign-off command's
equiv and rtl checks passed on this top (57 s and 89 s).

Trial: going on past the worst end (run top_close_reachable)
-----------------------------------------------------------

On 0e24200 alone this took the flow's routed setup to -71.7 ps (TNS
-18.4 ns), with the internal merge paths met and the ports left: the tree
came out 34 ps later (mean 495.3 ps), with two tree buffers before the
north H branch. With the gate copies it reached -53.8 ps, but TNS -32.2 ns,
the SM request inputs at -38.1 ps over 1,142 ends, and a mean of 471.8 ps.
Not taken: it moves the misses onto the SM ports, which sign-off reads
worse than the flow.

Sign-off's reading before the whole run
---------------------------------------

``signoff run --only slack,electrical`` on the layout of run
``top_gate_copies`` (the layout that ba4e3dc builds, byte for byte): setup
-54.5 ps at SS (366 of 51,462 endpoints, 5.7 ns in all; worst
``u_merge.ready_toggle_q[3]`` into ``u_merge.output_response_q[66]``), TT met,
hold -2.2 ps at FF (56 endpoints, SM request VPN inputs), and every slew,
load and fanout item passed. By groups at SS: ready toggles into the output
register -54.5 ps (31 ends), ``sm_rsp_ready`` into the toggles -49.7 ps and
into the output register -49.0 ps (256 ends), ready seen -42.7 ps, the
coalescer's stage 0 into stage 1 -30.3 ps, the output valid bits -24.9 ps,
the SM request VPN inputs -24.8 ps (48 ends). On the hold misses sign-off's
reference register is itself a request register
(``u_request_input.request_vpn_q[565]``), 53 ps ahead of the capturing one at
FF with the derates.

Trial: hold margin for the port inputs in the last round (run top_port_hold)
--------------------------------------------------------------------------

The same layout with the last routed round padding every end that an input
port starts and that the flow reads under 8 ps of hold (600 pins): sign-off
read hold -1.1 ps at FF (6 ends) and setup -54.5 ps with 910 ends missing
(12.95 ns). Not taken: the port paths lose setup faster than sign-off's hold
reading gains.

Decision
--------

Taken into the flow. The copies bring every register of both levels within
the limit by the flow's extraction, and cost no setup or hold. The setup
miss stays with the SM ports and the merge's long way from the queue heads
to the SM output register.
