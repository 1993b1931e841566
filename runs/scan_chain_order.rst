Scan chain order
================

The first stitch ordered each clock's flops along one snake over bands of the
die and cut it into equal chains. Most hold buffers of the bank then sat on
scan links: of the 4,516 hold buffers after the clock tree, 2,489 drove an
``SI`` pin directly and most of the 1,470 BUFx2 and BUFx4 in front of other
hold buffers were on the same links. A link between neighbours that hang on
different branches of the tree (different clock gates, or different leaves)
sees the full skew between them, and the scan multiplexer's hold time.

Fix
---

The flops behind one clock gate now follow each other. Each gate's group is
ordered along the snake, and the groups follow each other by their centres
along the same snake, so that only about one link a group crosses branches.

.. list-table::
   :header-rows: 1

   * - Level
     - Order
     - Hold buffers after the tree
     - Cell area after routing (um2)
     - Final setup, hold (ps)
   * - ``tlb_bank``
     - one snake
     - 3,708
     - 10,413 (64%)
     - +1.7, +4.4
   * - ``tlb_bank``
     - by clock gate
     - 1,890
     - 10,201 (63%)
     - -0.0, +4.6
   * - ``tarpon_tlb``
     - one snake
     - about 30,000
     - -
     - -
   * - ``tarpon_tlb``
     - by clock gate
     - about 15,500
     - -
     - -

The bank's final setup figure is the flow's final report after two repair
rounds on the extracted routes; sign-off read the slack check as passed on that
layout. The chain lengths did not change (2,273 flops a bank chain, 739 or 740
top flops a core chain, 88 on ``pclk``).
