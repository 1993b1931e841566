Four-bank throughput and random-start resets in make signoff (run bench_items_a7aed48)
========================================================================================

Cause
-----

The specification asks for 2.6 hitting lookups a cycle with four banks, and
for the resets to be tested from a random start state. Neither is measured by
the sign-off command, and neither was an item of ``make signoff``. Their last
results were older than the RTL that is handed over: the four-bank figure
came from ``make bench-four-banks`` at f9d618d, and the 30 random-start runs
from ``make bench-random-start`` at 61060f8. The SM response path (review
cases M0 to M2) and the merge queues' reads (M3) changed after both.

Fix
---

- ``make signoff`` has two more items, ``four_banks`` and ``random_start``.
  Each prints its figure and fails on a miss, on a run that fails, or on a
  log without a figure.
- ``four_banks`` runs the bench's workload run with four banks built in and
  passes at 2.6 lookups a cycle or more.
- ``random_start`` runs ``reset_core``, ``reset_apb`` and ``reset_both`` in
  the simulator from random register contents at starts 1 to 12 (36 runs,
  each start with its own bench seed) and passes when every run passes.

Each figure command was fed a made-up log once, and each failed:

.. list-table::
   :header-rows: 1

   * - Item
     - Log
     - Line
   * - ``four_banks``
     - figure 2.512, run passing
     - ``FAIL four_banks: 2.512 hitting lookups a cycle at four banks (target 2.6)``
   * - ``four_banks``
     - figure 3.1, run failing (exit 1)
     - ``FAIL four_banks: 3.1 hitting lookups a cycle at four banks (target 2.6)``
   * - ``four_banks``
     - no figure, exit 1
     - ``FAIL four_banks: built``
   * - ``random_start``
     - one run passing, one failing
     - ``FAIL random_start: 1 of 36 reset runs from random starts pass (starts 1 to 12), failed: random_start_2_reset_core``
   * - ``random_start``
     - one run passing, exit 0
     - ``FAIL random_start: 1 of 36 reset runs from random starts pass (starts 1 to 12)``

Results
-------

``make release-four_banks release-random_start`` at a7aed48, whose RTL is
that of d424c59::

   PASS four_banks: 3.327 hitting lookups a cycle at four banks (target 2.6)
   PASS random_start: 36 of 36 reset runs from random starts pass (starts 1 to 12)

The four-bank workload run answered 10,784 lookups of 2,696 requests in 4,577
cycles. Its figure is the same as at f9d618d. The reset runs took 2 to 4 s
each. ``make signoff`` at bc05fe2 (``signoff_bc05fe2``) gave the same two
lines.

Not covered
-----------

- The four-bank run is the workload run alone. The other eleven bench runs
  are not run with four banks.
- An APB reset alone is still started only after a core reset, from the
  state that the core reset left.
