Bank port budgets
=================

The first bank constraints gave the lookup bus and the reset 350 ps and the other
spine buses 420 ps, from a hand estimate of 65 ps per 100 um of repeated wire
and the plan's lookup launch at the spine root. The first placed top measured
the real runs:

::

   u_coalescer.u_stage_3.q[213]$_DFF_P_/QN   53.3
   ... six repeaters (BUFx2, BUFx3) ...
   u_bank[6]/lk_cluster[5]                   517.9   data arrival time
   u_spine.bank_fl_ppn[3]$_DFF_P_/QN          58.8
   u_bank[0]/fl_ppn[3]                       475.5   data arrival time

The lookup launch register stays in the south band next to the leader logic,
so lookups run the whole spine to the north pair, and repeated wire costs about
100 ps per 100 um at SS with the 5% derate.

Every spine bus was set to 540 ps on both sides. With the reset also at 540 ps,
the bank failed on its reset tree, which fans out to every flop:

::

   rst_n (in)                            544.4
   ... eleven buffers and inverters ...
   u_ways.valid[381]$_SDFFE_PP0P_/D      810.1   data arrival time
                                         -116.3   slack (VIOLATED)

The reset budget was cut to 200 ps. The top must then place its last reset
stage beside each pair, which its RTL does not do yet (one ``bank_rst_n`` flop
in the control block drives all eight banks).

.. list-table::
   :header-rows: 1

   * - Budgets
     - Bank WNS (ps)
     - Worst bank endpoint
   * - spine 540, reset 540
     - -116.3
     - ``u_ways.valid[381]`` from ``rst_n``
   * - spine 540, reset 200
     - +14.8
     - from ``rs_credit``

Both are placed figures with ideal clocks; the SRAM paths in them are estimates.
