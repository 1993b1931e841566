Bank sign-off
=============

Two sign-off runs were made on the routed bank (``signoff/tlb_bank.toml``,
``build/flow/tlb_bank/9_final.def`` and ``.gds``). The first took the timing
and layout groups only, the second every check.

Timing and layout
-----------------

``signoff run signoff/tlb_bank.toml --only timing,layout --out
build/signoff/bank_layout -j 4`` took 12 minutes, on the bank whose chains were
still in one snake (run ``bank_signoff_layout``). Every check passed but sdc:

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   FAIL  sdc          16 of 20 items passed
         fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 1 more: no [[timing.port]] gives input_ns

Its figures: setup slack +2.7 ps (SS), hold +4.4 ps (FF), clock skew 13.9 ps,
port skew 7.8 ps, clock slew 29.6 ps at TT, static drop 0.44% (3.08 mV, limit
0.5%), utilisation 64.1%, 289 mm of signal wire. The flow's own final report
read +1.7 and +4.4 ps on the same layout.

The scan ports carry a delay in the functional mode (the flow notes give the
reason), so the configuration now has a ``[[timing.port]]`` entry ``scan_*``
for that mode. A budget of [0, 0] was refused (max above 0), so the SDC gives
the scan ports 100 ps outside and the entry [0, 0.1] ns.

Whole run
---------

``signoff run signoff/tlb_bank.toml -j 4``, on the bank with chains ordered by
clock gate and a BUFx12 on each SRAM clock (run ``bank_scan_groups``):

::

   PASS  lock, design, bench, size, equiv, rtl, crossings, placement, grid,
         macros, routing, power, drc, lvs, parasitics, slack, corners,
         electrical, clocks, constrained, exceptions
   FAIL  structure    fail unread_input: iv_cluster[0], iv_cluster[1], iv_cluster[2]
   FAIL  coverage     fail branches: 81.776 % (at least 90), 175 of 214 covered
   FAIL  gatesim      fail synth/default: fails from seed3, ones: %Error: tarpon_issue.sv:82:
                      Assertion failed in tarpon_tb.dut.u_issue.unnamedblk5: lookup credits
                      of bank 0 above the queue depth
   FAIL  ir           fail drop/VSS: 0.558 % (at most 0.5), 3.91 mV at sram_clock_buffer_1 (48.492, 49.68)
   FAIL  sdc          fail input_delay/func: scan_in[0] ...: [0, 0] ns ... (max above 0)

DRC ran on 36 of the die's 169 windows and found nothing beyond the rules that
stock blocks break. The mutants check was still running when this record was
written.

Diagnosis and fixes:

- structure: the bank bits of an invalidated cluster (``iv_cluster[2:0]``) are
  fixed by the bank's own place and are not read. They are now listed under
  ``[[allow]]`` with that reason.
- ir: the worst point sits at the BUFx12 that clocks an SRAM, which switches
  every cycle beside the SRAM keep-out, where the rails are fed from one side.
  The SRAM clock buffers are now BUFx6f, which still gives 47.4 ps of clock
  slew at TT (sign-off's limit is 60 ps).
- sdc: the scan port budget, as above.
- gatesim and coverage come from the testbench on the whole unit, which owns
  them, and stand in ``signoff/pending``.

The bank was rebuilt with these fixes; the next whole run is in the table of
runs.
