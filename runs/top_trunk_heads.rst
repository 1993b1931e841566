Top: the wide clock trunk, the merge heads read at both pointers, and the last round's hold (runs top_queue_reads, top_wide_trunk, top_trunk_reads, top_last_release, top_last_margin)
======================================================================================================================================================================================

Question
--------

On the layout of ba4e3dc (run ``signoff_ba4e3dc``) the top misses setup by
54.5 ps at SS and hold by 2.2 ps at FF on 56 SM request inputs. The worst
setup path runs from a merge queue's ready toggle to the SM output register
(11 gates, about 270 um), and the port paths lose about 0.1 of the mean clock
arrival (485 ps at SS) to the derates between the reference register and the
capturing one. Three causes were read from the reports and the layout:

- The toggle path. The toggle gives the record of the last edge, which
  selects the queue's read pointer, whose decode then selects the entry.
  In the sign-off report the toggle's output reaches the entry multiplexer
  only after an XOR, an OA22, an OR3, an OR2 and a buffer to 16 loads
  (0.565 to 0.796 ns), although both pointers that it selects between are
  registers.
- The trunk. The trunk from the ``clk`` pin to the root was given a rule of
  twice the width on M6 and M7, but the router wrote all of it as taper:
  0.064 um is not in the layers' table of widths (0.032, 0.16, 0.288, ...),
  and the router keeps a wide rule only at a width of that table
  (``route.log``: 1,058 um of rule wire written as taper). The pin buffer's
  150 um net had 2,648 ohm and 40.7 fF in the flow's extraction, and the
  stage after it took 96.7 ps at SS in sign-off's report.
- Hold padding left in the SM request inputs. On the first routed layout
  with the two changes below, ``sm_req_vpn[329]`` missed setup by 43.0 ps at
  SS through five padding buffers while its hold slack at FF was +37.9 ps.
  The first two routed rounds take out padding that hold does not need,
  but the second round's routing moves the reference register of the port
  budgets and the request registers' clock, and the last round only padded
  ends that missed hold.

Changes
-------

- RTL (review case M3): each merge queue reads its entries at both
  registered pointers and lets the record of the edge pick one read after
  them. ``tools/equiv_merge.sh`` proves the queue equal to the version before
  it in both directions.
- Clock trunk: the pin buffer's and the first repeater's nets take a rule of
  0.16 um width and 0.072 um spacing on M6 and M7
  (``flow/cts/tarpon_tlb.tcl``). The H to the bank pins keeps the narrow
  wire that the tree builder's estimate assumes, because the builder
  balances the registers against the bank pins behind it.
- Last routed round (``flow/eco.tcl``): it also takes out padding that ends
  which miss setup no longer need (12 ps of hold kept at FF), and pads ends
  to ``eco_last_margin`` of hold where setup has room for a fast buffer.

Runs
----

Each run is a copy of the tree, at 7 or 8 threads for the flow and with
``signoff run --only slack`` at 4 jobs on its layout.

- ``top_queue_reads``: the RTL change alone, the top's flow from synthesis.
- ``top_wide_trunk``: the trunk alone, from the placement of ba4e3dc.
- ``top_trunk_reads``: both, from the placement of ``top_queue_reads``.
- ``top_last_release``: ``top_trunk_reads`` with the last round's release.
- ``top_last_margin``: the same with the last round's padding to 8 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow setup WNS / TNS, SS
     - Flow hold, FF
     - Flow mean arrival SS / FF
     - Sign-off setup, SS
     - Sign-off hold, FF
   * - ba4e3dc
     - -59.7 ps / -9.30 ns
     - +6.2 ps
     - 463.7 / 331.6 ps
     - -54.5 ps, 366 ends, 5.72 ns
     - -2.2 ps, 56 ends
   * - top_queue_reads
     - -77.7 ps / -10.60 ns
     - +3.2 ps
     - 450.8 / 320.9 ps
     - -72.7 ps, 363 ends, 8.80 ns
     - -1.3 ps, 17 ends
   * - top_wide_trunk
     - -79.6 ps / -12.03 ns
     - +4.9 ps
     - 423.1 / 289.6 ps
     - -82.6 ps, 417 ends, 11.06 ns
     - -4.6 ps, 2 ends
   * - top_trunk_reads
     - -43.5 ps / -6.53 ns
     - +6.2 ps
     - 422.8 / 291.2 ps
     - -46.6 ps, 563 ends, 6.90 ns
     - -1.3 ps, 1 end
   * - top_last_release
     - -40.1 ps / -5.61 ns
     - +6.2 ps
     - same
     - -46.6 ps, 519 ends, 6.11 ns
     - -1.3 ps, 1 end
   * - top_last_margin
     - -40.1 ps / -5.63 ns
     - +6.8 ps
     - same
     - -46.6 ps, 528 ends, 6.13 ns
     - +0.01 ps (passes)

Each change alone came out worse than ba4e3dc, and not by its own paths. In
``top_queue_reads`` the toggle paths left the failing list, but the
router's setup repair rebuilt the output register's ready multiplexer into
three gates (OA21, OA211, AO21 after the ready tree), and ``sm_rsp_ready``
into the output register read -76.0 ps in the flow. In ``top_wide_trunk``
the coalescer's stage 0 into stage 1 read -72.4 ps through a net routed at
eight times its span (212 um for 27 um). Both are the repair's and the
router's outcomes on one run, which change from run to run by 20 ps on
these paths, so the two changes were judged together.

With both, the toggle paths no longer lead. Sign-off's breakdown of
``top_last_margin`` at SS:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst
     - Ends
     - Sum
   * - ``sm_rsp_ready`` to the ready toggles
     - -46.6 ps
     - 9
     - -0.31 ns
   * - ``sm_rsp_ready`` to the SM output register
     - -35.9 ps
     - 289
     - -5.21 ns
   * - coalescer stage 1 to stage 2
     - -24.6 ps
     - 2
     - -0.03 ns
   * - a merge queue entry to the output register
     - -21.6 ps
     - 1
     - -0.02 ns
   * - bank responses into the merge's choice registers
     - -19.8 ps
     - 22
     - -0.17 ns
   * - ``sm_rsp_ready`` to the output valid bits
     - -13.2 ps
     - 4
     - -0.04 ns
   * - SM request inputs
     - -11.1 ps
     - 192
     - -0.33 ns

The worst path now starts at ``sm_rsp_ready``: the reference register of
the input budget is a request register at 487.1 ps with the late derate,
the capturing toggle sees the clock at 419.9 ps with the early one, and the
ready tree (five buffers and an inverter to about 300 loads) and the last
two gates take 196 ps of the 260 ps budget.

The trunk in sign-off
---------------------

The GDS holds the trunk at 0.16 um (a 149.4 um M7 shape, read with KLayout),
and the router's extraction reads the pin buffer's net at 691 ohm and
51 fF. Sign-off's extraction of the same DEF reads it at 2,559 ohm and
27 fF, the resistance of the default width: the NDR is kept on the net as
it reads the DEF, but its extraction, in an older build of OpenROAD than
the router's, does not take the rule's width. The wider spacing still
lowers the net's capacitance there, and the root's arrival in sign-off's
reports fell from 201.2 to 170.4 ps at SS and from 138.2 to 113.8 ps at FF,
about three quarters of the flow's 40 ps. At FF the two trunk stages read
38 ps later in sign-off than in the flow on ``top_wide_trunk``, and every
stage after them alike; with the derates that costs the port paths about
4 ps of hold, and it is the larger part of the 5 to 10 ps by which sign-off
read the SM request inputs' hold below the flow. The last round's margin
covers it: 8 ps left +0.01 ps at sign-off, so the committed setting is 10 ps.

Not checked
-----------

The RTL change was not run alone to the end of the flow with the wide
trunk's settings held apart from the last round's. Each run is one outcome
of the repair; no run was repeated to measure the spread.

Release run
-----------

``make signoff`` from a clean clone of 8946bb2, with the last round's margin
at 10 ps (``runs/signoff_levels.rst``, run ``signoff_8946bb2``): the top's
setup -46.6 ps at SS on 557 endpoints (6.21 ns in all), hold +0.011 ps at FF,
TT met; the margin of 10 ps padded 52 pins against 20 at 8 ps and left the
same worst hold end, and 221 SM request inputs miss setup against 192.

