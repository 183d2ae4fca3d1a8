R06: testbench, coverage and mutants at both levels
===================================================

``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants``,
6 cores, first on the ten runs of ``fc9663d`` and then on the twelve runs of
``f3df248`` (with the RTL of ``49c54e3``).

The bench passes every run at both levels (the partition is tested where it
stands, as ``tae_tb.dut.u_col0`` to ``u_col3``), and coverage passes its 90%
of lines and branches. The workload prints ``FIGURE bins_per_cycle 1.0000``
over a 20,430-cycle snapshot window.

Mutants
-------

================  =========  ============  =========  ============
level             all, ten   control, ten  all, 12    control, 12
================  =========  ============  =========  ============
tae_collector     23 of 30   14 of 20      27 of 30   18 of 20
mocoa_tae         17 of 30   18 of 20      22 of 30   19 of 20
================  =========  ============  =========  ============

The bars are 26 of 30 and 14 of 20. Two runs were added for the survivors:
``edges`` replays the ``radial`` case (every decision threshold in both
directions, across the 24-bit wrap, with a pitch of high bits) and the
``levels`` case (scaled values at and beside every threshold, saturation and
ties), and ``faults`` runs memory BIST against SRAM models with stuck-at and
coupling faults. The ``resets`` and ``bist`` runs gained test-mode checks and a
BIST run inside an idle window.

What stays open
---------------

At the top, eight survivors remain. Seven change logic that no sequence at the
ports reaches, and they stand in ``signoff/pending`` with their reasons:

* ALIGN_ERR and its clear: every partition gets the same stamps and reset.
* The second entry of the alignment FIFOs (two draws after the FIFO became a
  shift register): the four partitions deliver in the same cycle.
* The APB request FIFO's full flag: APB keeps one transfer in flight.
* The resampler's bin index reset, a lane register clocked half a cycle early,
  and the event queue's scan bound flop.

The eighth, one divider bit at iteration 19, was not revealed by ``STEP`` and
the events at 35 speeds. Two behaviours are not shown by any run: a W1C bit set
and cleared in the same cycle for ``SMP_MISS`` (shown for ``LOST_TRACK``), and
a write to ``EVT_DROPS`` in the cycle of a drop. Scan shift is not simulated
yet.
