Top routed rounds: slew buffers and hold padding (runs top_recut to top_margin4_12)
===================================================================================

The release run of c1b887f left the top with 32 pins over the 320 ps slew
limit at SS and setup at -83.1 ps, with the SM request inputs missing by up
to 52 ps while their hold slack at FF stood at up to 27 ps. Each run below
started from a database of the release layout (the flow is deterministic, so
each stage's database is that of the release run) and went on to the final
report with the stage scripts of the working tree, at four to eight threads.
Figures are the flow's final report unless sign-off is named.

Diagnosis
---------

A session on the release's routed top, with the flow's extraction and the
scan enable free, listed 40 pins over the limit on 25 nets (sign-off: 32).
Every one is a long net with one to 64 loads, routed at two to four times its
span:

.. list-table::
   :header-rows: 1

   * - Pin
     - Driver and place
     - Span, um
     - Routed wire, um
     - Slew, ps
   * - ``u_coalescer.u_stage_3.q[348]`` D
     - BUFx6f in the spine at (134, 143)
     - 62 x 61
     - 255
     - 663
   * - ``u_request_input.skid_mask_q[11]`` SI
     - BUFx4 in the south band at (60, 82)
     - 86 x 19
     - 234
     - 658
   * - ``u_coalescer.u_stage_3.u_gate.u_icg`` SE
     - BUFx12f in the spine at (150, 272), 33 loads
     - 30 x 195
     - 395
     - 637
   * - merge queue 2 clock gates, SE
     - BUFx12f in the spine at (177, 270), 32 loads
     - 36 x 188
     - 277
     - 455 to 506

The request inputs carry their hold padding as chains of BUFx4 cells of
about 14 ps each at FF and 31 ps at SS. ``request_vpn_q[1057]`` had five
(155 ps at SS), hold slack +23.1 ps at FF (sign-off +27.0 ps) and setup
-36.0 ps (sign-off -51.7 ps). The routed rounds take a padding cell out only
while the hold slack through it, less its own FF delay, keeps the round's
margin, and at 10 ps the fifth cell of that chain stayed.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change from the release flow
     - From
     - Setup SS, ps
     - TNS, ns
     - Hold FF, ps
     - Setup TT, ps
     - Pins over the limit
   * - release, c1b887f
     - none
     - -
     - -74.6
     - -26.0
     - +1.1
     - +0.1
     - 30
   * - ``top_recut``
     - placement cuts wires at 70 um again after setup repair (6,066
       buffers), and slew is repaired once more after the tree (8 buffers)
     - placement
     - -122.5
     - -19.4
     - +3.0
     - -9.4
     - 41
   * - ``top_recut_margin4``
     - ``top_recut``, and both routed rounds keep 4 ps of hold
     - placement
     - -122.5
     - -10.5
     - +0.8
     - -9.4
     - 42
   * - ``top_margin4``
     - both routed rounds keep 4 ps of hold
     - placement
     - -74.7
     - -17.3
     - -5.1
     - +0.2
     - 30
   * - ``top_eco_slew2``
     - each routed round buffers the nets still over the slew limit
     - routed
     - -74.9
     - -25.9
     - +1.0
     - 0.0
     - 2
   * - ``top_trunk_kept``
     - ``top_margin4_10``, and the routed rounds' hold repair held off
       ``sm_rsp_ready``'s buffer tree
     - routed
     - -75.2
     - -16.6
     - -16.4
     - -0.6
     - 2
   * - ``top_margin4_10``
     - slew buffers; the first round keeps 4 ps of hold, the second pads to
       10 ps
     - routed
     - -73.1
     - -17.7
     - -1.8
     - -0.1
     - 2
   * - ``top_hold_over_setup``
     - ``top_margin4_10``, the second round's hold repair allowed to break
       setup, and padding that eight ends or fewer need moved off shared nets
       to those ends
     - routed
     - -92.7
     - -29.2
     - -1.5
     - -9.6
     - 0
   * - ``top_margin4_12``
     - slew buffers; the first round keeps 4 ps of hold, the second pads to
       12 ps
     - routed
     - -75.6
     - -17.7
     - +1.0
     - 0.0
     - 0

``top_margin4_12`` is taken (commit 48a863f). The slew buffer goes halfway
along the net's route from the driver to the centre of its slow loads, on
the leg that runs clear of the banks, and the round's incremental routing
takes it in with the hold cells. The first round buffered 22 nets and the
second the 5 to 6 that the first round's new wires left over; with the scan
enable free, the flow's extraction of the final top then shows no pin over
the limit. The smaller margin of the first round took 2,557 padding cells out
where the release took 1,983, and the second round, on the first round's
extracted wires, padded back those that needed it. The request inputs left
the worst paths: the flow's worst groups are now the coalescer's stage 1
(-75.6 ps, 81 ends) and ``sm_rsp_ready`` into the SM output register
(-73 ps, 292 ends).

The second round's own estimate of hold reads up to 12 ps above the final
extraction: at a 10 ps margin one request input ended at -1.8 ps, at 12 ps
none missed. Keeping 4 ps in both rounds left -5.1 ps.

What failed or went unchecked
-----------------------------

- Cutting wires again after setup repair at placement undid setup repair
  (-434 ps at the end of placement); the tree stage won most of it back, but
  the routed top ended at -122.5 ps with 41 pins over the limit.
- Holding the ready tree out of hold repair left 292 output-register ends
  without a place for their padding: hold -16.4 ps. Letting the last round's
  hold repair break setup put a third cell on the ready trunk (-92.7 ps), and
  the rule that moves padding off shared nets found no cell on the trunk that
  eight ends or fewer need.
- A timing session on ``top_margin4_12`` with the 25 hold cells of the ready
  tree taken out read TNS -13.3 ns against -17.7 ns but hold -32.5 ps at FF,
  with over a hundred output-register ends needing 14 to 30 ps: the padding
  on the shared trunk serves most of its ends, and no run moved it.
- The router's own repair of a standing clock tree, tried on the routed top
  for the late merge queue and request skid registers, changed no clock
  cell.
- The flow's figures above are its own extraction. ``make signoff`` on
  48a863f signed the bank off again (SIGNOFF PASS, 28 checks) and then
  stopped in the top's run when the disk filled (``OSError: [Errno 28] No
  space left on device``); it was not repeated, since 0e24200 changed the
  layout, and its sign-off is in ``runs/signoff_levels.rst``.
