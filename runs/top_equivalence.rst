Top equivalence with readable synthesis stages (run top_equivalence)
====================================================================

Question
--------

The verification plan asks CI to prove the top's routed netlist equal to its
RTL. The project's own equivalence job (``tools/equiv.sh``) proved the bank,
but on the top it ended undecided after 1,084 s, with no relation found
between the registers. The sign-off command's equivalence check passes on
the top, so the netlist was not suspected.

Cause
-----

Synthesis writes its inner stages (``build/flow/LEVEL/stages``) for the
equivalence check to follow from the RTL to the netlist. Both levels' logs
showed that the check had dropped every stage, because each one instantiates
the banks and SRAMs, which synthesis reads as boxes, without a module for
them. A single stage that can't be read takes the whole set of hints out of
the job. Without them the bank still passed, in 23 s, but the top, with about
2.6 times the bank's state, did not.

Fix
---

- ``tools/equiv.sh`` appends the reference's box modules (the bank and both
  SRAMs) to every copied stage, so the stages are read and guide the proof.
- The script copies the netlist and the stages before anything else, takes the
  stages from the netlist's own folder, works under the real path of
  ``build/equiv``, runs on 4 threads with a budget of 600 s, and prints the
  verdict and the wall time.
- ``tools/equiv.mk`` holds ``make equivalence-tlb_bank`` and
  ``make equivalence-tarpon_tlb``, which fail unless the proof passes. CI runs
  them as the steps ``bank_equivalence`` and ``top_equivalence``.

The proof is one step, the RTL against ``9_final.v``. The two-step route
through the synthesized netlist was not needed and was not built.

Runs
----

All runs used the routed netlists of 47cb628 (top ``9_final.v`` of 19:07,
synthesis of 15:40, both with current input sums) and ran on 4 threads.

.. list-table::
   :header-rows: 1

   * - Job
     - Netlist
     - Result
     - Wall time
   * - Before the fix, top
     - ``9_final.v``
     - undecided (exit 2), no stage read
     - 1,084 s
   * - Top, RTL against synthesis
     - ``1_synth.v``, scan not held
     - equivalent (exit 0)
     - 14 s
   * - ``make equivalence-tarpon_tlb``
     - ``9_final.v``
     - equivalent (exit 0)
     - 17 s proof, 18 s target
   * - ``make equivalence-tlb_bank``
     - bank ``9_final.v``
     - equivalent (exit 0)
     - 8 s proof, 9 s target
   * - Top with one gate changed
     - copy of ``9_final.v``
     - not equivalent (exit 1)
     - 36 s

The two CI steps, run through ``ci_step`` with the log folder moved to a
scratch folder, printed:

::

   tlb_bank equivalence exit 0 after 8 s
   pass bank_equivalence (9 s)
   tarpon_tlb equivalence exit 0 after 18 s
   pass top_equivalence (19 s)

In the top's proof 388 outputs and 3,716 pins of the ten boxes (eight banks,
two SRAMs) were compared.

A bank netlist that the flow rebuilt from the working tree during these runs
was proved as well, also in 8 s.

Fault injection
---------------

In a copy of the top's ``9_final.v`` the cell ``_092328_``, an
``AND2x2_ASAP7_75t_L`` with inputs ``_029384_`` and ``net7338``, was changed
to ``OR2x2_ASAP7_75t_L``. It lies two gates ahead of the D pin of
``u_coalescer.stage_valid_q[2]``, a valid bit of the coalescer, away from
every scan path. The copy and the synthesis stages were run through
``tools/equiv.sh`` and through the make target with ``TOP`` pointing at the
copy:

::

   tarpon_tlb equivalence exit 1 after 36 s
   make: *** [tools/equiv.mk:14: equivalence-tarpon_tlb] Error 1

The check reported the first difference at bank input ``lk_valid[3]`` after
24 clock ticks.

What is not checked
-------------------

- Scan. ``scan_en`` is held at 0, ``scan_out`` is taken off both sides, and the
  banks' scan inputs are tied low in the copy of the netlist. The scan shift
  simulation covers the chains.
- The banks and SRAMs are compared at their pins only. The bank's own netlist
  is proved by its job.
- Glitches on clocks and resets, and the crossings between ``clk`` and
  ``pclk``. Registers are not paired one to one, and the proof starts after
  both resets.

Two steps for copied clock gates (run top_equivalence_copies)
--------------------------------------------------------------

Once placement copies the clock gates of spread registers
(``runs/top_gate_copies.rst``), the one-step proof of the RTL against the
routed top ended undecided (exit 2) after 492 s, with 8,572 registers
without partner; adding the checker's settings for copied gates and for
gates read as enables did not decide it either. ``tools/equiv.sh`` now runs
the two-step route that the first version left out, and both steps must
exit 0:

.. list-table::
   :header-rows: 1

   * - Step
     - Top with gate copies
     - Bank
   * - RTL against ``1_synth.v``, stages as hints, registers free after
       both resets
     - equivalent
     - equivalent
   * - ``1_synth.v`` against ``9_final.v``, register by register, copies of
       clock gates taken to power up alike
     - equivalent (52,302 points compared)
     - equivalent
   * - Both, wall time of the target
     - 17 s
     - 9 s

Fault injection, on a copy of the routed top with the gate copies:

- ``_127934_``, the ``AND2x2_ASAP7_75t_L`` that drives the D pin of
  ``u_coalescer.u_stage_0.q[24]``, made an ``OR2x2_ASAP7_75t_L``: the first step
  passed (it does not read the routed netlist) and the second ended undecided
  (exit 2), naming ``u_coalescer.u_stage_0.q[24]$_DFF_P_:data differs``; the
  target failed.
- ``_079034_``, an ``AND2x2_ASAP7_75t_L`` elsewhere, made an ``OR2x2``: the second
  step ended undecided (exit 2) and the target failed.

In both the verdict is exit 2 rather than 1: the checker stops pairing
registers by name once a register's data differs. Either fails the target,
since only exit 0 passes. What is not checked stays as above, except that
the second step pairs registers one to one from the first tick.

Clock gates as enables (the merge queues' two reads)
----------------------------------------------------

With the merge queues reading their entries at both pointers (review case
M3), CI's second step on the routed top of 8946bb2 ended undecided::

    diagnosis: not decided (unmatched-registers): u_merge.output_response_q[0]$_DFF_P_:data
      (4406 gates over 200 inputs and registers), u_merge.output_response_q[1]$_DFF_P_:data ...
    Verdict: INCONCLUSIVE (exit 2): unmatched-registers

The only registers without partner were 36 copies of clock gates, as
before. With ``clock_gates: as_enables`` in the second step
(``tools/equiv.sh`` at a669cd4) the top's target passed in 17 s and the
bank's in 8 s on the same netlists. On a copy of the routed top with the
``AND2x2_ASAP7_75t_L`` ``_080588_`` made an ``OR2x2_ASAP7_75t_L`` the step ended
with exit 1 at ``u_merge.g_queue[2].u_queue.write_pointer_q[1]$_DFFE_PP_:data``.
Why the output register stayed undecided with the gates read as cells was
not found.
