Surviving mutants
=================

The sign-off command's mutant check draws 30 changes to the RTL (20 more in the
control logic), runs the bench on each, and counts a mutant as caught when a
run fails or hangs. Both levels passed their limits in the release run at
c1b887f, with these survivors:

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivor
     - Change
   * - bank, all
     - 4
     - ``bank_waiting_list.sv:70``: ``u_fill_replay.rst_n`` stuck at 1 in the
       reset of ``update``
   * - bank, all
     - 10
     - ``bank_response.sv:76``: ``rs_ppn[3]`` stuck at 1 on a repeated
       response
   * - bank, control
     - 92
     - ``bank_invalidate.sv:38``: ``iv_valid`` inverted as the load condition
       of ``cluster_set``
   * - top, all
     - 5
     - ``bank_invalidate.sv:38`` in ``u_bank[0]``: ``iv_valid`` inverted, in
       the logic of ``u_bank[4].u_invalidate.tag``
   * - top, all
     - 7
     - ``bank_way_array.sv:97`` in ``u_bank[5]``: ``valid[727]`` (set 181,
       way 3) stuck at 1 in ``valid[set] | write_ways``
   * - top, all
     - 9
     - ``tarpon_coalescer.sv:87``: ``~stage_valid_q[2]`` stuck at 0 in
       ``advance``
   * - top, control
     - 100
     - ``bank_waiting_list.sv:107`` in ``u_bank[3]``: an element's
       ``link_from == e`` stuck at 1
   * - top, control
     - 105
     - ``bank_waiting_list.sv:107`` in ``u_bank[6]``: ``keep`` stuck at 1 in
       ``update && keep``
   * - top, control
     - 108
     - ``bank_way_array.sv:128`` in ``u_bank[6]``: ``touch_way_delayed[1]``
       inverted as the condition of the pseudo-LRU bit 1 update

New checks
----------

Four survivors change behaviour that the interface defines, and the bench now
checks it (commit 27f18c2, ``tb/tarpon_tb_runs.svh``):

- 9: ``+test=invalidate`` offers eight warps while an invalidation waits for
  a held walk and requires the five that the request register, the skid
  register and leader stages 0 to 2 hold (*Tarpon-TLB interface*,
  Invalidation). The mutant takes two.
- 108: ``+test=replacement`` gives every bank all twelve two-hit orders, so
  that each pseudo-LRU bit is set from both of its children. Before, bank 6
  saw four orders, none of which told bit 1 from bit 2. That caught the
  mutant applied to every set of bank 6, but the sign-off check still
  counted 108 as surviving (below): the loop over sets is unrolled, and the
  mutant changes one set. The run therefore ends with a round over every
  place (commit 6af4754): after four fills, lookups of members 0 and 3 (hits),
  a context-2 cluster (walks, replaces member 2), member 2 (walks, replaces
  member 1) and member 3 (hit). From the ports the bench cannot tell which
  ways the fills took or which tree state the invalidation left; this order
  tells both halves of the mutant (bit 1 written on touches of ways 2 and 3,
  and not written on touches of ways 0 and 1) from every one of the eight
  starting states, where no order of four lookups does.
- 7: ``+test=replacement`` ends with two rounds over all 2,048 bank and set
  places: invalidate everything, install one new cluster into a way other
  than the most recent one, and look up the clusters that the set held. Each
  must read its leaf line once.
- 100: the full waiting-list case of ``+test=runs`` makes two warps join the
  kept lists while the second walks are held. They take freed elements of low
  number behind the old tails, so every link is followed after other replays
  have rewritten links. Before, elements 120 to 127 were always tails.

Each mutant was applied by hand to a copy of the RTL and built into the bench
as ``make bench`` builds it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Result
   * - 9
     - invalidate
     - fails: 2 requests taken while an invalidation waits for a walk,
       expected 5
   * - 108, every set of bank 6
     - replacement
     - fails: bank 6 set 24 read its leaf line 1 times, expected 0
   * - 108, set 0, 77, 128 or 255 of bank 6 alone
     - replacement
     - fails in the last round (set 128 passed the bench of 27f18c2)
   * - 7, bank 5 set 181 way 3 only
     - replacement
     - fails: bank 5 set 181 read its leaf line 0 times, expected 1
   * - 100, element 127 of bank 3
     - runs
     - passed with the old bench; fails with the new one (32 requests left
       unanswered)
   * - 100, element 126, 122 or 5 of bank 3
     - runs
     - fails (unanswered requests, the watchdog, or a replay with no waiting
       lookup)
   * - none
     - all twelve
     - pass (``make bench``; replacement 9.6 s), and the sign-off command's
       bench check passes 15 of 15

``signoff run signoff/tarpon_tlb.toml --only bench,coverage,mutants -j 3`` at
27f18c2 drew the same 50 mutants and left survivors 5, 105 and 108 (34
caught, 13 hung): 7, 9 and 100 were caught. The same command at 6af4754 left
survivors 5 and 105 alone: 96.7% of the 30 (29 caught) and 95% of the 20 in
the control logic (19), against 90% and 85% before; coverage stayed at 99.80%
of lines and 99.40% of branches. The bank's check on the same commit
(``signoff run signoff/tlb_bank.toml --only bench,coverage,mutants -j 6``)
left survivors 4, 10 and 92 as before: 93.3% and 95%, coverage 99.31% and
99.27%.

The text of survivor 100 does not say which element's compare was forced; the
four single elements tried are all caught.

Survivors without a check
-------------------------

Five survivors change nothing that the ports show, by this reasoning (not a
proof), and each mutated copy passed the runs that exercise it:

- 105: the extra write points the kept tail at an element that has just been
  freed. That tail's link is never followed, and the next append overwrites
  it before it is read (runs, exhaust, handshake pass).
- 4: during reset ``update`` follows ``element_update``, which is 0 from the
  second reset edge because the fill state resets, and the minimum reset is
  64 cycles (runs, reset_core, reset_both pass).
- 10: the repeated response is a translation fault, whose page number the
  interface leaves undefined, and every later translation loads ``rs_ppn``
  again (runs, faults, exhaust pass).
- 92 and 5: the invalidation sequencer sets its command at the start and holds
  it until the next command, which can start only once every bank has
  finished. The command reaches the bank at least 7 cycles before ``iv_valid``,
  so reloading it on every idle cycle gives the same values (invalidate,
  replacement, apb, reset_apb pass).
