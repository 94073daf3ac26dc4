.. ============================================================================
.. 021_release_1_4_attempt.rst : first release run of release 1.4
.. ============================================================================

=====================================
021 First release run of 1.4
=====================================

1 Run
=====

A fresh clone of commit 6b1cfb8 (the r4 flow of run 020) with an empty
build folder ran ``make signoff`` and then ``make handoff``. ``make
signoff`` took 45 minutes, rebuilt the four layouts (each metal ECO at the
first attempt) and passed every own check, ``make floorplan-faults``
included. ``make handoff`` passed.

2 Verdicts
==========

Every level failed, on two checks:

.. code-block:: text

   SIGNOFF FAIL ccl (not signed off): 29 passed; failed: record
   SIGNOFF FAIL ccl_125mhz (not signed off): 28 passed; failed: goals, record
   fail power_mw: 16.842 (at most 16)
   fail cell_area_um2: 4.8668e+05, recorded as 5.1124e+05 (within 1.02e+04)
   fail excepted_endpoints: 779, recorded as 780 (within 0.02)
   fail power_mw: 16.842, recorded as 14.727 (within 0.295)
   fail wire_length_um: 2.0989e+06, recorded as 2.1477e+06 (within 4.3e+04)

The ``record`` check compares a release's figures with those recorded in
runs/signoff.csv, which still held release 1.3's. The new figures are
recorded by a working run before the release run (run 022). The power goal
of 16.0 mW at 125 MHz failed at all four 125 MHz levels.

3 Figures
=========

Every other figure met the release 1.4 targets, as the following table
gives for ``ccl_125mhz`` (sign-off's figures).

===================================  ===============  ===============
Figure                               Run 021          Target
===================================  ===============  ===============
setup slack, slow, 125 MHz           +0.489 ns        at least +0.30
setup slack, slow, 100 MHz           +2.489 ns        at least +1.0
hold slack, fast                     +0.094 ns        at least +0.08
``clk`` latency, slow                1.942 ns         at most 2.2
``clk`` skew, slow                   0.348 ns         at most 0.40
port registers                       0.198 ns         at most 0.20
clock pin slew                       81 ps            --
standard cell area                   486,678 um2      at most 495,000
placed cells                         34,400           at most 36,500
power at the workload, 125 MHz       16.842 mW        at most 16.0
of which clock / sequential          5.652 / 6.094    --
===================================  ===============  ===============

The clock drew 5.65 mW against 3.59 mW in release 1.3. By cell kind, the
subtrees that the builder made below the region roots held 227
``sg13g2_buf_8`` leaves (1.3: 75) and 46 ``sg13g2_buf_16`` roots (1.3: 24)
and drew 3.98 mW, the trunk's 17 ``sg13g2_buf_16`` 0.50 mW, the region
roots 0.28 mW and the balancing's 92 delay buffers 0.29 mW
(``make power-summary``, ``instances.tsv`` of ``ccl_125mhz``).

4 Fix
=====

After the subtrees are built, their buffers, the region roots and the
buffers beside far gates take the smallest size that keeps every pin they
drive within 0.13 ns at typical and 0.22 ns at slow
(``downsize_clock_buffers`` in flow/clock.tcl), before the padding and the
balancing measure them. It downsized 572 buffers, and ``signoff run
--only power`` on the rebuilt ``ccl_125mhz`` read 15.192 mW, of which the
clock 4.100 mW. The slower subtrees raised the register mean to 2.138 ns
and the skew to 0.413 ns in the clock check (r5 of run 020), so the
balancing's tolerance went from 0.08 to 0.05 ns and the padding's from 0.06
to 0.04 ns (r6), and the ECO stage delays branches that routing left early
(r7). Sign-off's latency then read 2.280 ns, over the 2.2 ns target, so
only the leaves, the region roots and the buffers beside far gates are
sized down (r9): 15.799 mW, latency 2.051 ns.
