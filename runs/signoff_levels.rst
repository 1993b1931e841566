Sign-off of both levels
=======================

Bank, whole run (bank_signoff_run3)
-----------------------------------

``signoff run signoff/tlb_bank.toml -j 4`` at 0734f74, on the bank flow of
that commit (unchanged in content since the earlier bank run) and the bench of
4009008:

::

   PASS  ir           2 of 2 items passed, 1157 s
   PASS  mutants      2 of 2 items passed, 1832 s
   PASS  gatesim      24 of 24 items passed, 1475 s
   FAIL  record       16 of 17 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them):
           bench_hit_latency_cycles, bench_recirculated_latency_cycles
   SIGNOFF FAIL tlb_bank (not signed off): 27 passed; failed: record; not applicable:
   frozen, antenna, rebuilt, levels, goals, faults

Setup +3.6 ps and hold +1.4 ps, IR drop 0.46% (VDD) and 0.43% (VSS),
utilization 62.6%, mutants 93.3% and 95% in control, 47.5 mW. The record
failed because the bench gained two figures; both were added to
``runs/signoff.csv`` by hand with the run's own values (10 and 14), and the run
was started again.

Bank, whole run (bank_signoff_run4)
-----------------------------------

``signoff run signoff/tlb_bank.toml -j 5`` at 938ded7, with the two figures
in ``runs/signoff.csv``:

::

   PASS  slack        36 of 36 items passed, 191 s
   PASS  rtl          6 of 6 items passed, 377 s
   PASS  routing      6 of 6 items passed, 768 s
   PASS  coverage     3 of 3 items passed, 1052 s
   PASS  clocks       10 of 10 items passed, 1135 s
   PASS  ir           2 of 2 items passed, 1216 s
   PASS  drc          3 of 3 items passed, 1222 s
   PASS  gatesim      24 of 24 items passed, 1451 s
   PASS  mutants      2 of 2 items passed, 1727 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures are those of run 3: setup +3.6 ps, hold +1.4 ps, IR drop 0.46%,
utilization 62.6%, mutants 93.3% and 95%, 47.5 mW.

Top, layout and timing checks (top_signoff_layout)
--------------------------------------------------

``signoff run signoff/tarpon_tlb.toml --only size,equiv,rtl,structure,crossings,
placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,
clocks,electrical,sdc,constrained,exceptions,goals -j 6`` at 0734f74:

::

   PASS  placement    4 of 4 items passed, 166 s
   PASS  crossings    5 of 5 items passed, 293 s
   PASS  lvs          7 of 7 items passed, 1970 s
   PASS  grid         7 of 7 items passed, 2731 s
   PASS  drc          3 of 3 items passed, 3851 s
   FAIL  electrical   7 of 13 items passed, 4120 s
           fail slew/func/SS: 30 pins over; worst u_coalescer.u_stage_1.q[823]$_DFF_P_/D 0.5313 ns (at most 0.32)
   OPEN  slack        28 of 36 items passed, 4122 s
           fail setup/func/SS: -0.12586 ns (at least 0), sm_rsp_ready to u_merge.next_response_q[168]$_DFFE_PP_/D;
           2196 of 51403 endpoints miss, by 114.3 ns in all
           fail hold/func/SS: -0.008098 ns (at least 0), u_bank[4]/wk_cluster[25] to u_spine.g_walk[4].u_walk.q[39]$_DFF_P_/D
   FAIL  equiv        5 of 6 items passed, 342 s
           fail macros: 32 of 3716 macro inputs differ from the synthesised netlist: u_bank[7]/scan_in[0], ...
   FAIL  ir           0 of 2 items passed, 4712 s
           fail drop/VDD: 3.4089 % (at most 2.5), 23.9 mV at clkbuf_leaf_18__025083_ (105.732, 12.15)
           fail drop/VSS: 4.3851 % (at most 2.5), 30.7 mV at clkbuf_leaf_15__025083_ (88.182, 11.88)

The structure check failed on the tied AXI burst and size outputs, which the
configuration now allows with its reason (``--only structure`` then failed
only on its stale pending row, now removed). The IR drop came from bumps on a
60.48 um grid a rail, whose rows stood 20 and 50 um above the SM request
registers. On a 40.32 um grid, with the first rows 12 and 32 um above the
die's south edge:

::

   PASS  ir           2 of 2 items passed, 1365 s
           drop/VDD: 1.7794 % (at most 2.5), 12.5 mV at u_walker.u_three_cache.u_sram.u_ram (123.272, 684.72)
           drop/VSS: 2.4886 % (at most 2.5), 17.4 mV at clkbuf_leaf_15__025083_ (88.182, 11.88)

``make ir-sum`` adds the bank's drop to the top's at each bank's pins:

::

   PASS VDD  0.461 % + 0.046 % = 0.507 % (at most 3)
   PASS VSS  0.431 % + 0.035 % = 0.466 % (at most 3)

The equivalence and RTL checks fail only where the scan chains pass through
the banks: the RTL ties the banks' scan inputs low, and ``[[inserted]]`` names
ports, not the banks' pins (a ``tool:`` row in ``signoff/pending``).

Equivalence and RTL again (top_equiv_hold)
------------------------------------------

The sign-off command (1.6d) takes ``INSTANCE/PIN`` and ``CELL/PIN`` in
``[[inserted]]`` ``hold``. With ``hold = { scan_en = 0, "tlb_bank/scan_in" = 0 }``
the functional comparison holds the banks' scan inputs low, as the RTL ties
them, and both checks pass on the same layout
(``signoff run signoff/tarpon_tlb.toml --only equiv,rtl``):

::

   PASS  equiv        6 of 6 items passed, 83 s
           note: compared only with scan_en = 0, tlb_bank/scan_in = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 28 more
   PASS  rtl          6 of 6 items passed, 111 s
           note: compared only with scan_en = 0, tlb_bank/scan_in = 0

The two ``tool:`` rows are gone from ``signoff/pending``.

The timing audit and the top's routing check took the run to 3.3 hours:

::

   PASS  exceptions   3 of 3 items passed, 11597 s
   PASS  constrained  19 of 19 items passed, 11597 s
   PASS  sdc          23 of 23 items passed, 11599 s
   FAIL  clocks       16 of 17 items passed, 11597 s
           fail pending/*: nothing fails under the pending row tarpon_tlb:clocks: remove the row
   FAIL  routing      6 of 7 items passed, 11924 s
           fail pending/*: nothing fails under the pending row tarpon_tlb:routing: remove the row

Both rows were removed. The goals check had no bench figures in this run
(the bench ran in CI, where both goals pass).

Top, whole run (top_whole)
--------------------------

``signoff run signoff/tarpon_tlb.toml -j 8 --record`` at 68570e2, the layout
of 0734f74, in 2 hours 48 minutes. The run ends SIGNOFF FAIL: 25 checks pass,
gatesim and ir fail, slack and electrical stay open under their pending rows.

::

   FAIL  gatesim      0 of 24 items passed, 436 s
           fail synth/test=workload: fails from seed1, seed3: %Error: bank_pending_walks.sv:446:
           Assertion failed in tarpon_tb.dut.u_u_bank[0].u_pending_walks.walk_credit_range
   FAIL  ir           0 of 2 items passed, 8940 s
           fail drop/VDD: 2.8689 % (at most 2.5), 20.1 mV at u_bank[2] (66.96, 289.824)
           fail drop/VSS: 2.5031 % (at most 2.5), 17.5 mV at clkbuf_leaf_15__025083_ (88.182, 11.88)
   OPEN  electrical   7 of 13 items passed, 3000 s
   OPEN  slack        28 of 36 items passed, 3010 s
   PASS  drc          3 of 3 items passed, 3642 s
   PASS  lvs          7 of 7 items passed, 3122 s
   PASS  routing      6 of 6 items passed, 9616 s
   PASS  clocks       16 of 16 items passed, 8654 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  rtl          6 of 6 items passed, 432 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s

The other passing checks are lock, size, structure, design, bench, coverage,
crossings, placement, mutants, grid, power, macros, parasitics, corners,
exceptions, constrained and sdc.

Gatesim: a bank's reset comes through the top's reset pipeline, whose
arbitrary first state pulsed it low for one edge, so the bank's RTL checks
began on state that no reset had set. The checks of every module now start
once its reset has been low at four edges in a row (e55ccc3, netlists
unchanged). On that commit ``--only design,bench,coverage,gatesim,mutants``
passes all five (run ``top_rtl_checks``):

::

   PASS  gatesim      24 of 24 items passed, 403 s

IR drop: the power check counts every bank at the 47.46 mW of its own
sign-off run, 467.5 mW in all at TT. The earlier ``--only power,ir`` run,
which passed at 1.78% and 2.49%, counted the banks at what their Liberty
views state, which is nothing. With their current the drop misses the top's share
of 2.5%, so the row ``tarpon_tlb:ir`` stands in ``signoff/pending``. The
drop summed at the banks' pins (``make ir-sum`` on this run and the bank's
run ``bank_signoff_run5``) misses on VDD:

::

   top  VDD  2.869 % at u_bank\[2\] (66.9600, 289.8240) (build/signoff/top_whole)
   top  VSS  2.416 % at u_bank\[5\] (265.6800, 429.8400) (build/signoff/top_whole)
   FAIL VDD  0.461 % + 2.869 % = 3.330 % (at most 3)
   PASS VSS  0.431 % + 2.416 % = 2.847 % (at most 3)

Bank, whole run on the new checks (bank_signoff_run5)
-----------------------------------------------------

``signoff run signoff/tlb_bank.toml -j 8 --record`` at e55ccc3, whose RTL
differs from 938ded7 only in the checks' start, ends SIGNOFF PASS with 27
checks passing: setup +3.6 ps, hold +1.4 ps, IR 0.46%, utilization 62.6%,
coverage 99.31% of lines and 99.27% of branches, mutants 93.3% and 95%.

Flat timing (make flat-timing)
------------------------------

On the flow's final netlists and parasitics of 0734f74, one corner a session:

::

   mode   corner    setup     hold  into_bank  into_bank  from_bank  from_bank
   func   SS       -126.4    -10.1      -44.0      102.7       27.7      -10.1
   func   FF         14.8     -4.6      291.4       39.4      324.0        0.3
   shift  SS        491.2    -10.1     3215.3      102.7     3286.9      -10.1
   shift  FF        613.5     -4.6     3550.7       39.4     3583.3        0.3
   FAIL flat timing: negative slack

Top, whole run on the denser grid (top_whole2)
----------------------------------------------

``signoff run signoff/tarpon_tlb.toml -j 8 --record`` at 19811f7 (M8 and M9
straps 2.0 um every 10.08 um, hold padding on the global routes; the bank
as in ``bank_signoff_run5``, byte for byte), in 2 hours 20 minutes. The run
ends SIGNOFF FAIL: 26 checks pass, slack and electrical stay open under
their pending rows, and ir fails only because its pending row
``tarpon_tlb:ir`` had nothing left to cover:

::

   FAIL  ir           2 of 3 items passed, 5576 s
           pass drop/VDD: 1.7976 % (at most 2.5), 12.6 mV at u_bank[2] (66.96, 289.824)
           pass drop/VSS: 1.5226 % (at most 2.5), 10.7 mV at clkbuf_leaf_19__025083_ (104.652, 11.88)
           fail pending/*: nothing fails under the pending row tarpon_tlb:ir: remove the row
   OPEN  slack        28 of 36 items passed, 2508 s
           fail setup/func/SS: -0.12899 ns (at least 0), sm_rsp_ready to u_merge.output_response_q[133]$_DFFE_PP_/D;
                2138 of 51403 endpoints miss, by 101.8 ns in all
           fail hold/func/SS: -0.007163 ns (at least 0), u_bank[5]/wk_ctx[5] to u_spine.g_walk[5].u_walk.q[13]$_DFF_P_/D;
                11 of 51397 endpoints miss
           fail hold/func/FF: -0.014615 ns (at least 0), u_spine.g_walk[1].u_walk.q[36]$_DFF_P_/QN to
                u_walker.g_buffer[1].u_buffer.entry[36]$_DFFE_PP_/D; 109 of 51397 endpoints miss
   OPEN  electrical   7 of 13 items passed, 2506 s
           fail slew/func/SS: 16 pins over; worst u_coalescer.u_stage_1.q[836]$_DFF_P_/D 0.5319 ns (at most 0.32)
   PASS  gatesim      24 of 24 items passed, 324 s
   PASS  lvs          7 of 7 items passed, 1887 s
   PASS  grid         7 of 7 items passed, 2064 s
   PASS  drc          3 of 3 items passed, 2251 s
   PASS  clocks       16 of 16 items passed, 7830 s
   PASS  routing      6 of 6 items passed, 8381 s

The other passing checks are lock, size, structure, design, bench, equiv,
placement, coverage (99.80% of lines, 99.38% of branches), rtl, crossings,
power (465.9 mW at TT), mutants (90%, 85%), parasitics, corners,
exceptions, constrained, sdc, macros, levels and goals. Port registers
stand within 23.3 ps of the mean clock arrival at SS (limit 37.0 ps).

Against ``top_whole``: setup -125.9 to -129.0 ps at SS, with 2,138 failing
endpoints against 2,196; hold -8.1 to -7.2 ps at SS but -6.7 to -14.6 ps at
FF, where the spine's walk registers now miss into the walker's buffer
entries, paths that the padding on the global routes did not reach; slew
30 to 16 pins; static drop 2.87% and 2.50% to 1.80% and 1.52%.

The row ``tarpon_tlb:ir`` was removed from ``signoff/pending`` after the
run, and ``signoff run signoff/tarpon_tlb.toml --only power,ir -j 8`` on the
same commit and layout (run ``top_ir2``, 16 minutes) then passes both:

::

   PASS  power        4 of 4 items passed, 396 s
   PASS  ir           2 of 2 items passed, 967 s
   SIGNOFF PARTIAL tarpon_tlb (not signed off): 2 passed; not run: ...

with the same drops, 1.7976% on VDD at u_bank[2] and 1.5226% on VSS. The drop summed at the banks' pins (``make ir-sum`` on this run and
``bank_signoff_run5``) now passes, and its row ``ir_sum`` went too:

::

   top  VDD  1.798 % at u_bank\[2\] (66.9600, 289.8240) (build/signoff/tarpon_tlb)
   top  VSS  1.509 % at u_bank\[5\] (265.6800, 429.8400) (build/signoff/tarpon_tlb)
   PASS VDD  0.461 % + 1.798 % = 2.258 % (at most 3)
   PASS VSS  0.431 % + 1.509 % = 1.940 % (at most 3)

Flat timing on the flow's final netlists and parasitics of 19811f7
(``make flat-timing``):

::

   mode   corner    setup     hold  into_bank  into_bank  from_bank  from_bank
   func   SS       -124.7     -8.3        6.5      103.6       20.3       -8.3
   func   FF         17.8     -5.3      318.8       50.2      307.1       -5.1
   shift  SS        484.8     -8.3     3265.8      103.6     3279.6       -8.3
   shift  FF        608.8     -5.3     3578.0       50.2     3566.4       -5.1
   FAIL flat timing: negative slack

Bank on its new tree (bank_signoff_run6)
----------------------------------------

``signoff run signoff/tlb_bank.toml -j 6 --record`` at 52adfeb, from a
second checkout of that commit so that the bench files being edited in the
first could not reach it, took 31 minutes and ends SIGNOFF PASS with 27
checks passing. The lock check was not applicable there (no copy of the
locked limits beside that checkout); the limits files are the committed
copies of the lock, which the top's run below compares and passes.

::

   slack setup/func/SS pass 0.00632 ns (at least 0), rs_credit to u_response.credits[1]$_SDFF_PP0_/D
   slack hold/func/FF pass 0.004918 ns (at least 0), fl_ppn[17] to u_fill_replay.in_fill[36]$_DFF_P_/D
   ir drop/VDD pass 0.44 % (at most 0.5), 3.08 mV at u_waiting_list.u_sram.u_ram (9.656, 97.824)
   SIGNOFF PASS tlb_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Against ``bank_signoff_run5``: setup +3.6 to +6.3 ps at SS, hold +1.4 to
+4.9 ps at FF, cell area 6,953 to 6,877 um2, coverage 99.31% and 99.27%,
mutants 93.3% and 95% as before, and the die-area goal of 16,900 um2 met
at 16,796 um2. The bank's DEF, netlist, LEF and Liberty rebuilt byte for
byte after each later change to the shared stage scripts (sha256 compared),
and a clean checkout of dcc922b built in its own folder gave the same DEF
and a GDS whose geometry KLayout's layout comparison finds identical (the
stream's header dates differ). The same clean build gave the top's DEF of
a22213d byte for byte.

Top on the new clock and response path (top_whole3)
---------------------------------------------------

``signoff run signoff/tarpon_tlb.toml -j 8 --record`` at 93ba404, whose
layout is that of a22213d, from a second checkout of that commit; 2 hours 37
minutes. It ends SIGNOFF FAIL with 26 checks passing, slack and electrical
open under their pending rows, and levels failed::

   OPEN  electrical   6 of 13 items passed
         fail slew/func/SS: 54 pins over; worst u_coalescer.u_stage_3.q[348]$_DFF_P_/D 0.595 ns (at most 0.32)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_arready
   OPEN  slack        32 of 36 items passed
         fail setup/func/SS: -0.10106 ns (at least 0), sm_rsp_ready to u_merge.ready_toggle_q[7]$_DFF_P_/D; 822 of 51395 endpoints miss, by 20 ns in all
         fail setup/func/TT: -0.024639 ns (at least 0), sm_rsp_ready to u_merge.ready_toggle_q[7]$_DFF_P_/D; 5 of 51395 endpoints miss
         fail hold/func/FF: -0.002289 ns (at least 0), sm_req_vpn[506] to u_request_input.request_vpn_q[506]$_DFF_P_/D; 12 of 51389 endpoints miss
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk 0.016048 ns (at most 0.037037); slew/func/TT 40.683 ps (at most 60)
   PASS  ir           2 of 2 items passed (1.79% VDD, 1.54% VSS)
   FAIL  levels       0 of 1 items passed
         fail tlb_bank: build/signoff/tlb_bank/report.json says PASS, but changed since: rtl/top/tarpon_merge.sv, rtl/control/tarpon_apb_port.sv
   PASS  goals        3 of 3 items passed (die area 232,076 um2, at most 240,000)
   SIGNOFF FAIL tarpon_tlb (not signed off): 26 passed; failed: levels; open: slack, electrical

The other passing checks: lock, size (78,395 cells at synthesis), structure,
design, bench (3.983 lookups a cycle, latency 10 and 14), equiv, rtl,
coverage (99.80% of lines, 99.40% of branches), gatesim (24 of 24),
mutants (90% and 85%), placement, crossings, grid, lvs, power (474.3 mW at
TT), drc, parasitics, corners, macros, exceptions, constrained, sdc and
routing. The levels check reads the bank's whole run, and the bank's bench
files include the top RTL, which changed after ``bank_signoff_run6``; the
bank's own layout did not change.

Against ``top_whole2`` (19811f7): setup -129.0 to -101.1 ps at SS and 2,138
to 822 failing endpoints (101.8 to 20 ns in all), -32.6 to -24.6 ps at TT;
hold -7.2 ps at SS and -14.6 ps at FF to +19.3 ps at SS and -2.3 ps at FF;
port registers 23.3 to 16.0 ps from a mean of 502 ps (was about 610); clock
slew at the register pins 40.7 ps at TT; slew 16 to 54 pins over the limit;
IR drop 1.80% to 1.79% on VDD; power 465.9 to 474.3 mW.

Bank on the same commit and the top's levels check (bank_signoff_run7, top_levels3)
-----------------------------------------------------------------------------------

``signoff run signoff/tlb_bank.toml -j 12 --record`` at 93ba404, the
top's commit, took 29 minutes and ends SIGNOFF PASS with 28 checks passing,
lock included; its figures equal those of ``bank_signoff_run6`` (setup
+6.3 ps, hold +4.9 ps, IR 0.44%, coverage 99.31% and 99.27%, mutants 93.3%
and 95%). The top's levels check then passes on its own (``signoff run
signoff/tarpon_tlb.toml --only levels``, run ``top_levels3``)::

   PASS  levels       1 of 1 items passed, 39 s

So on 93ba404 the bank is signed off, and the top passes every check but
slack and electrical, which stand open under their pending rows.

The drop summed at the banks' pins (``make ir-sum`` on these two runs)::

   PASS VDD  0.440 % + 1.789 % = 2.229 % (at most 3)
   PASS VSS  0.431 % + 1.501 % = 1.933 % (at most 3)

The project's own items of ``make signoff`` on these two runs (``make
signoff-dry RELEASE_BANK_RUN=build/signoff/tlb_bank
RELEASE_TOP_RUN=build/signoff/tarpon_tlb``, 254 s)::

   FAIL flat_timing: worst setup -87.0 ps (func SS), worst hold -6.7 ps (func FF), 4 sessions
   PASS ir_sum: bank + top per rail: VDD 0.440 + 1.789 = 2.229 %, VSS 0.431 + 1.501 = 1.933 % (limit 3 %)
   PASS scan_shift: 37 chains at 2 levels, 2368 bits checked, 0 unknown, 0 wrong
   PASS unknown_start: 4 of 4 runs pass (routed netlist and RTL of each level)
   PASS layout_checks: 26 of 26 checks pass
   PASS equivalence_tlb_bank: tlb_bank equivalence exit 0 after 7 s
   PASS equivalence_tarpon_tlb: tarpon_tlb equivalence exit 0 after 15 s
   PASS bank_utilization: 62.2% (target 62%, held to 60 to 64)
   PASS slvt_share: tlb_bank 4.6%, tarpon_tlb 24.0% (limit 35%)
   PASS channel_widths: 10 channels, widest 10.80 um, 0 cells in them, 0 failed (limit 12 um)
   FAIL clock_levels: SS insertion 489.8 ps, spread 57.4 ps (-18.5/+38.9 about the mean), banks 175.8 to 176.4 ps from their pins; FF insertion 352.6 ps, spread 50.0 ps (-16.8/+33.2 about the mean), banks 117.5 to 117.9 ps from their pins; limit 37.0 ps from the mean
   signoff: 9 passed, 2 failed, 254 s

The flat figures by path group::

   mode   corner    setup     hold  into_bank  into_bank  from_bank  from_bank
   func   SS        -87.0     14.6       64.6      100.3      -50.5       35.6
   func   FF         18.7     -6.7      308.4       43.3      242.7       14.2
   shift  SS        483.4     14.6     3323.8      100.3     3208.7       35.6
   shift  FF        584.9     -6.7     3567.6       43.3     3502.0       14.2

Release run: make signoff from a clean clone (release_c1b887f)
--------------------------------------------------------------

``make signoff THREADS=8 RELEASE_CORES=12`` in a fresh clone of c1b887f with
an empty build folder, 10,557 s (2 hours 56 minutes): both levels built to
GDS in 36 minutes, the bank's whole run, the top's whole run (2 hours 19
minutes) and the project's items. The bank's layout came out byte for byte
as at 52adfeb (``9_final.def`` sha256 637ad0bb...), and the top's as in the
four-thread trial ``top_wire70`` (ba12f291...)::

   PASS layouts: both levels built to GDS, ECO rounds included
   PASS signoff_tlb_bank: SIGNOFF PASS tlb_bank: 29 passed
   FAIL signoff_tarpon_tlb: SIGNOFF FAIL tarpon_tlb (not signed off): 27 passed; failed: record; open: slack, electrical
   FAIL flat_timing: worst setup -68.9 ps (func SS), worst hold -5.0 ps (func FF), 4 sessions
   PASS ir_sum: bank + top per rail: VDD 0.440 + 1.789 = 2.229 %, VSS 0.431 + 1.501 = 1.933 % (limit 3 %)
   PASS scan_shift: 37 chains at 2 levels, 2368 bits checked, 0 unknown, 0 wrong
   PASS unknown_start: 4 of 4 runs pass (routed netlist and RTL of each level)
   PASS layout_checks: 26 of 26 checks pass
   PASS equivalence_tlb_bank: tlb_bank equivalence exit 0 after 6 s
   PASS equivalence_tarpon_tlb: tarpon_tlb equivalence exit 0 after 13 s
   PASS bank_utilization: 62.2% (target 62%, held to 60 to 64)
   PASS slvt_share: tlb_bank 4.6%, tarpon_tlb 22.9% (limit 35%)
   PASS channel_widths: 10 channels, widest 10.80 um, 0 cells in them, 0 failed (limit 12 um)
   FAIL clock_levels: SS insertion 516.4 ps, spread 110.1 ps (-21.2/+88.9 about the mean), banks 175.8 to 176.2 ps from their pins; FF insertion 373.9 ps, spread 87.3 ps (-19.3/+68.0 about the mean), banks 117.5 to 117.8 ps from their pins; limit 37.0 ps from the mean
   signoff: 11 passed, 3 failed, 10557 s

The bank: setup +6.3 ps at SS, hold +4.9 ps at FF, IR drop 0.44% and
0.43%, coverage 99.31% of lines and 99.27% of branches, mutants 93.3% and
95%, 47.22 mW, die 16,796 um2, as in ``bank_signoff_run7``.

The top::

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 32 pins over; worst u_request_input.skid_mask_q[11]$_DFF_P_/SI 0.6069 ns (at most 0.32), u_coalescer.u_stage_3.u_gate.u_icg/SE 0.606 ns (at most 0.32)
         fail slew/func/TT: 19 pins over
         fail slew/func/FF: 18 pins over (the same in shift)
   OPEN  slack        34 of 36 items passed
         fail setup/func/SS: -0.083082 ns (at least 0), sm_rsp_ready to u_merge.output_response_q[185]$_DFF_P_/D; 1612 of 51395 endpoints miss, by 45.65 ns in all
         fail setup/func/TT: -0.008737 ns (at least 0), sm_rsp_ready to u_merge.ready_toggle_q[6]$_DFF_P_/D; 3 of 51395 endpoints miss
   PASS  clocks       16 of 16 items passed
         port skew 0.01971 ns at SS (at most 0.037037), mean 0.5337; clock slew 43.85 ps at TT (at most 60)
   PASS  ir           2 of 2 items passed (1.79% VDD, 1.50% VSS)
   PASS  goals        3 of 3 items passed (3.983, 10, die area 232,076 um2)
   FAIL  record       19 of 20 items passed
         fail setup_slack_ns: -0.083082, recorded as -0.10106 (within 0.0148)
   SIGNOFF FAIL tarpon_tlb (not signed off): 27 passed; failed: record; open: slack, electrical

The other passing checks: lock, size (78,395 cells), structure, design,
bench, equiv, placement, coverage (99.80%, 99.40%), gatesim (24 of 24), rtl,
crossings, lvs, mutants (90%, 85% with the bench of c1b887f), drc, grid,
power (474.1 mW at TT), parasitics, corners, macros, exceptions,
constrained, sdc, routing and levels. Hold passes: +5.3 ps at FF. The record
check compares the run's figures with ``runs/signoff.csv``, which held those
of ``top_whole3``; ``make signoff`` ran without ``--record``. The slack
figures were then recorded by sign-off itself (``signoff run
signoff/tarpon_tlb.toml --only slack --record -j 8`` in the same clone, 31
minutes: setup -0.083082 ns, hold 0.005251 ns, period; the same slack items
as the whole run), and ``make signoff`` now records its runs' figures. The
other recorded figures of the top stay those of ``top_whole3``, which the
record check found within its tolerance.

Against ``top_whole3``: setup -101.1 to -83.1 ps at SS, 822 to 1,612 failing
endpoints (20 to 45.7 ns in all, the SM request inputs now among them), -24.6
to -8.7 ps at TT; hold -2.3 to +5.3 ps at FF; slew 54 to 32 pins over the
limit; ``axi_arready`` buffered again; port registers 16.0 to 19.7 ps from a
mean of 533.7 ps (502 before); power 474.3 to 474.1 mW.

The flat figures by path group::

   mode   corner    setup     hold  into_bank  into_bank  from_bank  from_bank
   func   SS        -68.9     20.2       44.3      112.5       -4.8       34.9
   func   FF         37.5     -5.0      308.6       52.2      274.0       16.4
   shift  SS        474.7     20.2     3303.5      112.5     3254.4       34.9
   shift  FF        576.9     -5.0     3567.9       52.2     3533.3       16.4

The worst flat setup path is the top's own (``sm_rsp_ready`` into the SM
output register), and the worst flat hold is ``sm_rsp_ready`` into
``u_merge.output_response_q[65]`` at FF, one gate from the ready trunk.

``make views THREADS=2`` in the same clone passed its 38 checks.

Both levels after release 1.0 (signoff_0e24200)
------------------------------------------------

A first ``make signoff`` at 48a863f signed the bank off (28 checks) and then
stopped in the top's run when the disk filled with experiment folders; it was
not repeated, because 0e24200 changed the layout.

``make signoff`` at 0e24200 (clock gates beside their registers, no hold
padding on the ready tree at global route, slew buffers and three hold
rounds on the routed top; ``runs/top_clock_gates.rst``,
``runs/top_routed_rounds.rst``), in the clone of the release run: the layouts
item rebuilt every stage whose inputs had changed (the top from its
floorplan, the bank from its global route, whose layout came out byte for
byte that of 52adfeb), and ``make signoff`` now passes ``--record``, so the
record check wrote its figures instead of comparing them::

   PASS layouts: both levels built to GDS, ECO rounds included
   PASS signoff_tlb_bank: SIGNOFF PASS tlb_bank: 28 passed
   FAIL signoff_tarpon_tlb: SIGNOFF FAIL tarpon_tlb (not signed off): 27 passed; failed: electrical; open: slack
   FAIL flat_timing: worst setup -57.2 ps (func SS), worst hold -5.4 ps (func FF), 4 sessions
   PASS ir_sum: bank + top per rail: VDD 0.440 + 1.789 = 2.229 %, VSS 0.431 + 1.501 = 1.933 % (limit 3 %)
   PASS scan_shift: 37 chains at 2 levels, 2368 bits checked, 0 unknown, 0 wrong
   PASS unknown_start: 4 of 4 runs pass (routed netlist and RTL of each level)
   PASS layout_checks: 26 of 26 checks pass
   PASS equivalence_tlb_bank: tlb_bank equivalence exit 0 after 5 s
   PASS equivalence_tarpon_tlb: tarpon_tlb equivalence exit 0 after 11 s
   PASS bank_utilization: 62.2% (target 62%, held to 60 to 64)
   PASS slvt_share: tlb_bank 4.6%, tarpon_tlb 20.7% (limit 35%)
   PASS channel_widths: 10 channels, widest 10.80 um, 0 cells in them, 0 failed (limit 12 um)
   FAIL clock_levels: SS insertion 476.5 ps, spread 93.7 ps (-19.1/+74.6 about the mean), banks 175.9 to 176.3 ps from their pins; FF insertion 349.7 ps, spread 73.3 ps (-18.1/+55.2 about the mean), banks 117.5 to 117.9 ps from their pins; limit 37.0 ps from the mean
   signoff: 11 passed, 3 failed, 11593 s

The bank's figures are those of the release run: setup +6.3 ps, hold
+4.9 ps, IR drop 0.44% and 0.43%, mutants 93.3% and 95%, 47.22 mW.

The top::

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row tarpon_tlb:electrical: remove the row
   OPEN  slack        34 of 36 items passed
         fail setup/func/SS: -0.072035 ns (at least 0), sm_rsp_ready to u_merge.ready_toggle_q[2]$_DFF_P_/D; 1538 of 51395 endpoints miss, by 28.76 ns in all
         fail setup/func/TT: -0.014424 ns (at least 0), sm_rsp_ready to u_merge.ready_toggle_q[2]$_DFF_P_/D; 3 of 51395 endpoints miss, by 0.01762 ns in all
   PASS  clocks       16 of 16 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tarpon_tlb (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every slew, load and fanout item passed at every corner and mode; the
check failed only because ``signoff/pending`` still listed it. With that row
removed (601f8b0), ``signoff run signoff/tarpon_tlb.toml --only electrical
-j 2`` on the same layout passed, 13 of 13 items. Hold passes (+4.4 ps at
FF, +11.2 at TT). The clocks check read the top's mean arrival at 491.1 ps
at SS, 405.3 at TT and 359.6 at FF, port registers 24.5 ps from it, clock
slew 43.0 ps at TT. Power 472.6 mW, IR drop 1.79% (VDD), SLVT 20.7%, cells
78,395, mutants 96.7% and 95%, coverage 99.80% and 99.40%.

Against the release run: setup -83.1 to -72.0 ps at SS, 1,612 to 1,538
failing endpoints (45.7 to 28.8 ns in all), -8.7 to -14.4 ps at TT; hold
+5.3 to +4.4 ps at FF; slew 32 pins over the limit to none; mean clock
533.7 to 491.1 ps at SS. The SM request inputs miss by up to 39.2 ps
(1,151 endpoints), where the flow's extraction read -5.1 ps. The flat
figures by path group::

   mode   corner    setup     hold  into_bank  into_bank  from_bank  from_bank
   func   SS        -57.2     19.7       50.0      122.0      -26.2       28.7
   func   FF         29.7     -5.4      309.2       60.5      271.3        9.4
   shift  SS        502.8     19.7     3309.2      122.0     3233.1       28.7
   shift  FF        585.6     -5.4     3568.5       60.5     3530.6        9.4

``make views`` in the same clone passed its 38 checks.

Both levels with the gate copies (signoff_ba4e3dc)
--------------------------------------------------

``make signoff`` at ba4e3dc (placement copies the clock gates of spread
registers, ``runs/top_gate_copies.rst``; the equivalence items in two
steps), in the clone of the release run, 8,748 s. The layouts item rebuilt
the top from its global placement, byte for byte the layout of run
``top_gate_copies`` and of the clean CI clone of 72aec39; the bank's layout
is byte for byte that of 52adfeb::

   PASS layouts: both levels built to GDS, ECO rounds included
   PASS signoff_tlb_bank: SIGNOFF PASS tlb_bank: 28 passed
   FAIL signoff_tarpon_tlb: SIGNOFF OPEN tarpon_tlb (not signed off): 28 passed; open: slack
   FAIL flat_timing: worst setup -54.7 ps (func SS), worst hold -3.2 ps (func FF), 4 sessions
   PASS ir_sum: bank + top per rail: VDD 0.440 + 1.789 = 2.229 %, VSS 0.431 + 1.501 = 1.933 % (limit 3 %)
   PASS scan_shift: 37 chains at 2 levels, 2368 bits checked, 0 unknown, 0 wrong
   PASS unknown_start: 4 of 4 runs pass (routed netlist and RTL of each level)
   PASS layout_checks: 26 of 26 checks pass
   PASS equivalence_tlb_bank: tlb_bank equivalence exit 0 after 5 s
   PASS equivalence_tarpon_tlb: tarpon_tlb equivalence exit 0 after 11 s
   PASS bank_utilization: 62.2% (target 62%, held to 60 to 64)
   PASS slvt_share: tlb_bank 4.6%, tarpon_tlb 21.1% (limit 35%)
   PASS channel_widths: 10 channels, widest 10.80 um, 0 cells in them, 0 failed (limit 12 um)
   PASS clock_levels: SS insertion 477.6 ps, spread 48.9 ps (-20.9/+28.0 about the mean), banks 175.7 to 176.3 ps from their pins; FF insertion 351.1 ps, spread 33.7 ps (-18.5/+15.2 about the mean), banks 117.4 to 117.8 ps from their pins; limit 37.0 ps from the mean
   signoff: 12 passed, 2 failed, 8748 s

The bank's figures are those of the release run: setup +6.3 ps, hold
+4.9 ps, IR drop 0.44% and 0.43%, 47.22 mW.

The top::

   PASS  electrical   13 of 13 items passed
   OPEN  slack        33 of 36 items passed
         fail setup/func/SS: -0.054496 ns (at least 0), u_merge.ready_toggle_q[3]$_DFF_P_/QN to u_merge.output_response_q[66]$_DFF_P_/D; 366 of 51462 endpoints miss, by 5.719 ns in all
         fail hold/func/FF: -0.002174 ns (at least 0), sm_req_vpn[12] to u_request_input.request_vpn_q[12]$_DFF_P_/D; 56 of 51456 endpoints miss, by 0.02466 ns in all
         fail hold/shift/FF: -0.002156 ns (at least 0), sm_req_vpn[12] to u_request_input.request_vpn_q[12]$_DFF_P_/D; 54 of 51454 endpoints miss, by 0.02435 ns in all
   PASS  clocks       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   SIGNOFF OPEN tarpon_tlb (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

TT is met (+12.6 ps setup, +9.5 ps hold). The clocks check read the top's
mean arrival at 484.6 ps at SS, 397.8 at TT and 351.5 at FF, port registers
15.6 ps from it, clock slew 41.9 ps at TT. Power 467.6 mW, IR drop 1.79%
(VDD) and 1.50% (VSS), SLVT 21.1%, cells 78,395 at synthesis, cell area
18,962 um2 (19,725 before), mutants 96.7% and 95%, coverage 99.80% and
99.40%, gate-level runs 24 of 24.

Against 0e24200: setup -72.0 to -54.5 ps at SS, 1,538 to 366 failing
endpoints (28.8 to 5.7 ns in all), TT -14.4 ps to met; hold +4.4 to
-2.2 ps at FF (56 SM request inputs); the clock spread over both levels
-19.1/+74.6 to -20.9/+28.0 ps at SS and -18.1/+55.2 to -18.5/+15.2 ps at FF.
The flat figures by path group::

   mode   corner    setup     hold  into_bank  into_bank  from_bank  from_bank
   func   SS        -54.7     12.1       50.6       96.7       22.6       40.6
   func   FF         43.5     -3.2      318.8       42.9      278.3       18.0
   shift  SS        505.2     12.1     3309.9       96.7     3281.9       40.6
   shift  FF        596.3     -3.2     3578.1       42.9     3537.6       18.0

The flat hold miss is the top's own, at ``sm_req_vpn[12]``. Out of the banks
setup went from -26.2 to +22.6 ps.

Release run at 8946bb2: make signoff from a clean clone (signoff_8946bb2)
-------------------------------------------------------------------------

``make signoff THREADS=8 RELEASE_CORES=12`` in a fresh clone of 8946bb2 (the
merge queues' two reads, the 0.16 um clock trunk and the last round's hold)
with an empty build folder, 8,604 s (2 hours 23 minutes). The bank's layout
came out byte for byte as at 52adfeb (``9_final.def`` sha256 637ad0bb...),
and the top's as in the trial ``top_last_margin`` but for the last round's
margin of 10 ps (``runs/top_trunk_heads.rst``)::

   PASS layouts: both levels built to GDS, ECO rounds included
   PASS signoff_tlb_bank: SIGNOFF PASS tlb_bank: 28 passed
   FAIL signoff_tarpon_tlb: SIGNOFF OPEN tarpon_tlb (not signed off): 28 passed; open: slack
   FAIL flat_timing: worst setup -37.5 ps (func SS), worst hold -1.2 ps (func FF), 4 sessions
   PASS ir_sum: bank + top per rail: VDD 0.440 + 1.789 = 2.229 %, VSS 0.431 + 1.501 = 1.933 % (limit 3 %)
   PASS scan_shift: 37 chains at 2 levels, 2368 bits checked, 0 unknown, 0 wrong
   PASS unknown_start: 4 of 4 runs pass (routed netlist and RTL of each level)
   PASS layout_checks: 26 of 26 checks pass
   PASS equivalence_tlb_bank: tlb_bank equivalence exit 0 after 5 s
   FAIL equivalence_tarpon_tlb: tarpon_tlb equivalence exit 2 after 15 s
   PASS bank_utilization: 62.2% (target 62%, held to 60 to 64)
   PASS slvt_share: tlb_bank 4.6%, tarpon_tlb 21.9% (limit 35%)
   PASS channel_widths: 10 channels, widest 10.80 um, 0 cells in them, 0 failed (limit 12 um)
   PASS clock_levels: SS insertion 446.4 ps, spread 40.8 ps (-17.8/+23.0 about the mean), banks 175.7 to 176.2 ps from their pins; FF insertion 324.3 ps, spread 31.1 ps (-16.2/+14.9 about the mean), banks 117.4 to 117.8 ps from their pins; limit 37.0 ps from the mean
   signoff: 11 passed, 3 failed, 8604 s

The bank: SIGNOFF PASS with 28 checks, setup +6.3 ps at SS and hold +4.9 ps
at FF, as in the release run of c1b887f.

The top::

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.046589 ns (at least 0), sm_rsp_ready to u_merge.ready_toggle_q[6]$_DFF_P_/D; 557 of 51431 endpoints miss, by 6.214 ns in all
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF OPEN tarpon_tlb (not signed off): 28 passed; open: slack

Hold passes at every corner and mode, by 0.011 ps at FF (the SM request
inputs). Setup at TT is +10.0 ps. The other figures: mean clock arrival
453.4, 370.1 and 325.9 ps at SS, TT and FF (484.6, 397.8 and 351.5 ps at
ba4e3dc), port registers 11.8 ps from the mean, clock slew 41.4 ps at TT,
power 468.6 mW at TT, IR drop 1.79%, 81,142 cells at synthesis, cell area
19,356 um2, mutants 96.7% and 95%, coverage 99.80% and 99.41%.

The failing setup endpoints at SS by path group (sign-off's ``sta.tsv``):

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
     - 221
     - -0.41 ns

The project's equivalence of the top ended undecided at the SM output
register behind 36 clock gate copies; with the clock gates read as enables
in the second step (a669cd4) both levels pass on the same netlists, run in
this clone pulled to 30f60ba (``make release-equivalence_tarpon_tlb
release-equivalence_tlb_bank``, 14 and 6 s), and a changed gate still fails
(``runs/top_equivalence.rst``). The flat figures by path group::

   mode   corner    setup     hold  into_bank  into_bank  from_bank  from_bank
   func   SS        -37.5     16.0       77.3      102.3      -17.2       42.4
   func   FF         44.7     -1.2      329.6       48.2      269.2       19.0
   shift  SS        456.6     16.0     3336.5      102.3     3242.1       42.4
   shift  FF        564.3     -1.2     3588.9       48.3     3528.4       19.0

The worst flat setup path is the top's own (``sm_rsp_ready`` into a ready
toggle). The worst flat hold is ``sm_rsp_ready`` into
``u_merge.output_response_q[275]`` at FF: in the flat run the reference
register of the input budget sees the clock at 301.3 ps and the capturing
register at 354.5 ps, where the top alone passes.

``make views`` in the clean clone of a669cd4, whose layouts are those of
this run byte for byte, passed its 38 checks.

Release run at bc05fe2: make signoff from a clean clone (signoff_bc05fe2)
-------------------------------------------------------------------------

``make signoff THREADS=8 RELEASE_CORES=12`` in a fresh clone of bc05fe2 with
an empty build folder, 16,848 s (4 hours 41 minutes, the top's timing audit
alone about 2 hours, with CI running beside it for 34 minutes). Since
8946bb2 the RTL, constraints and flow are unchanged: the top's pending row
names setup in func at SS alone, and ``make signoff`` has the items
``four_banks`` and ``random_start``. Both final DEF files came out byte for
byte as in ``signoff_8946bb2``, and every figure that the runs record in
``runs/signoff.csv`` is the same::

   PASS layouts: both levels built to GDS, ECO rounds included
   PASS signoff_tlb_bank: SIGNOFF PASS tlb_bank: 27 passed
   FAIL signoff_tarpon_tlb: SIGNOFF OPEN tarpon_tlb (not signed off): 27 passed; open: slack
   FAIL flat_timing: worst setup -37.5 ps (func SS), worst hold -1.2 ps (func FF), 4 sessions
   PASS ir_sum: bank + top per rail: VDD 0.440 + 1.789 = 2.229 %, VSS 0.431 + 1.501 = 1.933 % (limit 3 %)
   PASS scan_shift: 37 chains at 2 levels, 2368 bits checked, 0 unknown, 0 wrong
   PASS unknown_start: 4 of 4 runs pass (routed netlist and RTL of each level)
   PASS four_banks: 3.327 hitting lookups a cycle at four banks (target 2.6)
   PASS random_start: 36 of 36 reset runs from random starts pass (starts 1 to 12)
   PASS layout_checks: 26 of 26 checks pass
   PASS equivalence_tlb_bank: tlb_bank equivalence exit 0 after 13 s
   PASS equivalence_tarpon_tlb: tarpon_tlb equivalence exit 0 after 32 s
   PASS bank_utilization: 62.2% (target 62%, held to 60 to 64)
   PASS slvt_share: tlb_bank 4.6%, tarpon_tlb 21.9% (limit 35%)
   PASS channel_widths: 10 channels, widest 10.80 um, 0 cells in them, 0 failed (limit 12 um)
   PASS clock_levels: SS insertion 446.4 ps, spread 40.8 ps (-17.8/+23.0 about the mean), banks 175.7 to 176.2 ps from their pins; FF insertion 324.3 ps, spread 31.1 ps (-16.2/+14.9 about the mean), banks 117.4 to 117.8 ps from their pins; limit 37.0 ps from the mean
   signoff: 14 passed, 2 failed, 16848 s

The clone had no copy of the locked limits beside it, so the lock check was
not applicable at both levels (27 checks each, against 28 with lock in
``signoff_8946bb2``). ``signoff run --only lock`` at bc05fe2, beside the
locked limits, passes at both levels. The top's slack check::

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.046589 ns (at least 0), sm_rsp_ready to u_merge.ready_toggle_q[6]$_DFF_P_/D; 557 of 51431 endpoints miss, by 6.214 ns in all [open: ...]
   SIGNOFF OPEN tarpon_tlb (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every other slack item passes, hold at FF by 0.011 ps as before. The flat
figures by path group are those of ``signoff_8946bb2`` to the tenth of a
picosecond.
