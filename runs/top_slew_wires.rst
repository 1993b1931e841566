Top slew: long wires and the scan enable
========================================

The top's whole sign-off run ``top_whole3`` (layout of a22213d) left 54 pins
over the 320 ps slew limit at SS, and ``axi_arready`` without a port buffer.
The flow's final report of that layout listed 62 pins. Each run below went
from the placement stage to the final report of the top on the bank of
52adfeb, with the flow's stage scripts of the commit named, eight threads
unless said.

Diagnosis
---------

A session on the routed top of a22213d and on its placed and clock-tree
databases read the worst pins, their nets, drivers and routed wire
(``9_final.spef``) against the same nets at placement:

.. list-table::
   :header-rows: 1

   * - Pin
     - Driver
     - Loads
     - Placed span, um
     - Routed wire, um
     - Slew placed / routed, ps
   * - ``u_coalescer.u_stage_3.q[348]`` D
     - BUFx6f
     - 1
     - 61 x 62
     - 264.6
     - 120 / 656
   * - ``_084247_`` A
     - BUFx4
     - 1
     - 74 x 31
     - 222.6
     - 113 / 528
   * - ``rebuffer22692`` A
     - BUFx2 (BUFx3 at placement)
     - 1
     - 72 x 6
     - 172.7
     - 80 / 406
   * - ``u_request_input.skid_vpn_q[336]`` SI
     - BUFx4
     - 1
     - 98 x 1
     - 165.4
     - 100 / 399
   * - merge FIFO clock gate SE (``net540``)
     - BUFx12f
     - 64
     - 40 x 35, then 46 x 100 after the tree
     - 321.3
     - none under case analysis / 483

Three causes:

- The router took up to 2.15 times a net's placed span through the south
  band and the spine's mouth, and on ASAP7's lower layers the wire's own
  resistance then sets the slew: about 150 um of wire from a BUFx2 to BUFx6f
  reached the limit. Placement estimated these nets at 80 to 120 ps, so the
  20% slew margin that placement keeps could not catch them.
- The scan enable is held at 0 by case analysis in the functional
  constraints, so placement read no slew on its nets and repaired them only
  for fanout; sign-off checks their slew.
- Setup repair at placement took out ``axi_arready``'s port buffer (and those
  of ``axi_rdata[212]`` and ``axi_rdata[213]``, which meet flops and which
  sign-off accepts).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change from a22213d
     - Setup at GR, ps
     - Pins over the limit at GR
     - Final setup SS / TT, ps
     - Final TNS, ns
     - Final hold FF, ps
     - Pins over the slew limit, flow
     - Worst clock-pin slew TT, flow, ps
   * - a22213d
     - none
     - -269.8
     - not reported
     - -100.2 / -22.4
     - -25.7
     - +1.1
     - 62
     - 122.7
   * - ``top_wire100``
     - placement cuts wires at 100 um and repairs the scan enable free; port
       buffers restored after setup repair
     - -316.1
     - 66
     - -118.4 / -29.0
     - -32.5
     - +1.1
     - 19
     - 291.3
   * - ``top_wire70``
     - the same at 70 um (four threads)
     - -205.3
     - 49
     - -74.6 / +0.1
     - -26.0
     - +1.1
     - 30
     - 162.4
   * - ``top_wire70_cts``
     - ``top_wire70`` and the repair of slew, load and wire length again
       after the tree's timing repair (four threads)
     - -235.8
     - 40
     - -100.7 / -26.6
     - -18.2
     - +0.6
     - 18
     - 330.0

The bound of 70 um follows from the diagnosis: 150 um of routed wire at the
limit, over the 2.15 times that the router took. ``top_wire70`` is taken
(commit c1b887f); its layout, rebuilt from a clean clone of that commit at
eight threads, is byte for byte the same as the four-thread run. The scan
enable's merge FIFO nets left the list, and ``axi_arready`` has its buffer
again. The repair after the tree (``top_wire70_cts``) found 6,556 wires over
70 um once setup repair had taken out buffers and moved cells, added 6,350
buffers, and took the tree stage's setup from -78.0 ps to -361.7 ps; the
routed top ended 26 ps worse than ``top_wire70`` and a gated clock branch
reached 330 ps of slew. It was not taken.

A fourth run, ``top_repeaters`` (four threads), added two things to
``top_wire70``: the restoring step counted a port whose loads are all
buffers as buffered, and the global-route stage, after its timing repairs,
put one BUFx6f repeater on each net over the slew limit there (at the corner
of a one-load net's route, or before a net's loads that stand over 64 um
from its driver, at their middle). It found 11 such nets and added 10
repeaters, and the global routes then showed 38 pins over the limit against
49. The routed top had 17 pins over the limit, but setup at SS was -114.3 ps
(TNS -27.3 ns) and hold at FF -0.8 ps before the routed rounds; the
placement had changed with the first change, and the worst paths moved with
it. It was not taken, and its scripts are not kept.

What ``top_wire70`` leaves
--------------------------

- The flow lists 30 pins. The worst nets run from the spine beside the first
  bank pair (x near 134 um, the west bank's east edge) to the top row of the
  south band under the west bank (y near 81.8 um): the coalescer's stage 3
  register inputs (662 ps), the request skid register's scan input (658 ps)
  and logic between them, 200 to 300 um of wire each. Setup repair after the
  tree took the middle buffers out of some and moved the coalescer's stage
  clock gates 190 um south, which stretched their scan enable net to 395 um
  (595 ps).
- Port buffers: the restoring step also put a buffer on ``sm_rsp_ready``,
  which setup repair had left driving an INVx3 beside a BUFx6f (read in a
  session that repeated the placement stage up to setup repair). The port
  meets a buffer again, at the cost of one more stage on the ready path.
- Clock: the mean arrival at the top's registers rose to 515.9 ps at SS
  (366.8 at FF) from 480.5 (338.4), and the port-register skew to 22.7 ps.
- Setup: the SM request inputs now miss by up to 36.0 ps (922 endpoints),
  since the routed repair rounds keep 10 ps of hold there; hold at FF stays at
  +1.1 ps in the flow because the request inputs that need padding miss setup
  as well. The first routed round found 186 ends under the 10 ps margin and
  added 915 hold cells, one of them on ``sm_rsp_ready``'s trunk, where the
  release run's worst setup path passes (-83.1 ps at sign-off against -74.6
  ps in the flow, whose round times its cells on the parasitics from
  before). Hold passed at sign-off (+5.3 ps at FF).
