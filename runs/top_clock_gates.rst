Top clock gates beside their registers, and the ready tree's hold padding (runs top_gate_clones to top_gates_last8)
===================================================================================================================

After 48a863f the top's worst paths were the coalescer's stage 1 (-75.6 ps
in the flow) and ``sm_rsp_ready`` into the SM output register (-73 ps), and
the mean register arrival was 516 ps at SS against the specification's
latency budget of 440 ps. Each run below went from the stage named to the
final report, on the bank of 52adfeb, at six to eight threads; figures are
the flow's final report unless said.

Diagnosis
---------

The latest registers of the top hang on gated branches whose first buffer
stands beside its clock gate while the registers stand far from it. A
session on the routed top of 48a863f traced the clock of the late groups:

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock gate
     - Registers' place
     - First buffer after the gate
     - Arrival at SS
   * - merge queue 2, entry 3
     - (197, 137)
     - about (187, 251)
     - BUFx12 at the gate, 330 um of wire to seven loads
     - 558 ps
   * - merge queue 0, entry 0
     - (190, 169)
     - spine, pair 1
     - BUFx16f, 294 um of wire
     - 547 ps
   * - request skid registers
     - (121, 81)
     - south band and spine
     - BUFx16f, 186 um, then a BUFx12 with 272 um
     - 563 to 590 ps

Global placement puts a gate beside the logic of its enable; the tree
builder then starts the gated branch at the gate. The coalescer's worst
stage 1 path launched from a stage 0 register about 25 ps after the mean
arrival.

The ready tree: on the global routes the setup repair of the tool that
places and routes also pads hold, and it put up to three BUFx2 cells
(100 ps at SS) on ``sm_rsp_ready``'s shared buffer tree, which every one of
the 292 output registers then pays for, while the routed rounds showed most
of them with hold to spare.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change from 48a863f
     - From
     - Setup SS, ps
     - TNS, ns
     - Hold FF, ps
     - Mean clock SS / FF, ps
     - Pins over the slew limit
   * - 48a863f (``top_margin4_12``)
     - none
     - -
     - -75.6
     - -17.7
     - +1.0
     - 516.0 / 366.9
     - 0
   * - ``top_gate_clones``
     - the tree builder may copy clock gates
     - tree
     - tree stage as before (-78.0 ps, the same latencies); stopped
     -
     -
     -
     -
   * - ``top_gates_moved``
     - each clock gate farther than 20 um from the centre of its registers
       moved there at placement (175 gates)
     - placement
     - -90.5
     - -20.0
     - -2.6
     - not read
     - 1
   * - ``top_ready_tree_free``
     - ``top_gates_moved``, and no hold padding on the ready tree on the
       global routes
     - global route
     - -50.2
     - -3.9
     - -9.8
     - 465.3 / 335.5
     - 1
   * - ``top_last_round``
     - ``top_ready_tree_free`` with a last routed round that pads each end
       still missing hold at its own pin, setup or not
     - routed
     - -77.2
     - -13.5
     - -5.7
     - not read
     - 1
   * - ``top_gates_last12``
     - ``top_last_round`` with 12 ps of hold in both rounds
     - routed
     - -50.3
     - -14.9
     - +2.4
     - 463.2 / 333.6
     - 1
   * - ``top_gates_last8``
     - ``top_last_round`` with 8 ps in the first round and 12 ps in the
       second
     - routed
     - -66.1
     - -9.5
     - +3.0
     - 461.6 / 331.7
     - 0

``top_gates_last8`` is taken (commit 0e24200). Moving the gates took the
tree stage from -78.0 to -74.9 ps (TNS -19.3 to -9.1 ns) and the global
routes, after repair, from -205.3 ps (-69.8 ns) to -163.2 ps (-10.0 ns), with
the overflow left to incremental routing falling from 24,267 to 11,018.
Alone it ended worse than 48a863f, because the ready tree then took three
hold cells on the global routes; without that padding the routed top
reached -54.8 ps before the routed rounds.

The tree by part, from the flow's final extraction, midway between early and
late arrival (the bank's own insertion, 176 ps at SS and 118 ps at FF flat,
is unchanged):

.. list-table::
   :header-rows: 1

   * - Part
     - 48a863f, SS / FF
     - 0e24200, SS / FF
   * - ``clk`` pin to the root's output
     - 159.3 / 121.2 ps
     - 164.5 / 122.8 ps
   * - Root to the bank pins
     - 157.7 / 115.7 ps (pins at 312.7 to 317.0 ps at SS)
     - 104.0 / 81.1 ps (pins at 263.9 to 268.5 ps at SS)
   * - Root to the top's registers, mean
     - 356.7 / 245.7 ps
     - 297.1 / 209.0 ps
   * - Top's registers, mean
     - 516.0 / 366.9 ps
     - 461.6 / 331.7 ps

The H from the root to the bank pins came out 54 ps faster at SS; its
cells were not traced.

What failed or went unchecked
-----------------------------

- The hold repair of the routed rounds inserts thousands of cells on this
  layout (5,070 and 3,614 in the two rounds of ``top_gates_last8``): the SM
  request inputs and many merge queue ends lie within a few ps of the hold
  margin. The second round's routing moved the request registers' clock
  9 ps later at FF in ``top_ready_tree_free`` (a clock net beside the new
  cells was rerouted 10 ps longer), which the last round now mends.
- The last round pads in front of each end's own pin at the cost of setup:
  603 pins in ``top_gates_last8``, which moved the flow's worst setup from
  -51.3 to -66.1 ps. With 12 ps in both rounds the worst setup stayed at
  -50.3 ps, but one pin stayed over the slew limit (a slew buffer's own
  input, rerouted at 216 um for a 14 um span).
- The flow's figures are its own extraction; sign-off's run on 0e24200 is in
  ``runs/signoff_levels.rst``.
