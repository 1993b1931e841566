Slack rows of signoff/pending by item (run pending_slack_items)
================================================================

Cause
-----

The top's pending row was keyed ``tarpon_tlb:slack``, which the sign-off
command reads as the whole slack check. Its text described one miss, setup in
func at SS, but the key listed every slack item of the top: hold at every
corner, shift mode, recovery, removal and pulse width. A hold miss there would
have ended a sign-off run at SIGNOFF OPEN instead of FAIL. The CI flow check
(``tools/flow_check.tcl``) did the same. It accepted ``LEVEL:slack`` for every
final figure, and ``LEVEL:slack:setup/*`` for setup in both modes. Top hold
had passed by only 0.011 ps at FF in ``signoff_8946bb2``, and the last ECO
rounds move hold padding, so a later layout could have lost it unseen.

Fix
---

- The row is ``tarpon_tlb:slack:setup/func/SS``, the one item that failed
  in ``signoff_8946bb2``. Every other slack item of the top passed in that
  run.
- The flow check lists a setup or hold figure only under a row of the level
  whose item names the figure's kind and mode (``setup/func/*``,
  ``hold/shift/*``, or the same with ``output_``). The whole check and a kind
  in every mode no longer list anything.

Checks
------

The flow check on a made-up final report with ``setup_wns_ps -40.1``,
``hold_wns_ps -25.0`` and ``shift_hold_wns_ps -30.0`` (every other figure
passing), at 84d68d1:

.. list-table::
   :header-rows: 1

   * - Level and pending rows
     - setup
     - hold
     - shift hold
     - exit
   * - ``tarpon_tlb``, the narrowed row
     - PASS, listed
     - FAIL
     - FAIL
     - 1
   * - ``tlb_bank``, no row
     - FAIL
     - FAIL
     - FAIL
     - 1
   * - ``tarpon_tlb``, a row for the whole slack check
     - FAIL
     - FAIL
     - FAIL
     - 1
   * - ``tarpon_tlb``, rows ``slack:setup/*`` and ``slack:hold/func/FF``
     - FAIL
     - PASS, listed
     - FAIL
     - 1

On the layouts built from an empty build folder at bc05fe2 (both final DEF
files byte for byte those of ``signoff_8946bb2``), the flow check passes
both levels with exit 0::

   PASS tlb_bank   setup_wns_ps             8.1 ps
   PASS tlb_bank   hold_wns_ps              3.5 ps
   PASS tarpon_tlb setup_wns_ps             -40.1 ps, listed in pending
   PASS tarpon_tlb shift_setup_wns_ps       456.7 ps
   PASS tarpon_tlb hold_wns_ps              6.8 ps
   PASS tarpon_tlb shift_hold_wns_ps        3.6 ps

These are the flow's own figures, from its extraction. In the sign-off
command's run on the same layout (``signoff_bc05fe2``) the top's slack check
is OPEN with 35 of 36 items passing, and the one that fails, setup/func/SS at
-46.6 ps, is the narrowed row. CI at bc05fe2 passed its top flow check with
the same -40.1 ps listed.
