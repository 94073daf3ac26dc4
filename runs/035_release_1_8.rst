.. ============================================================================
.. 035_release_1_8.rst : release run of release 1.8
.. ============================================================================

==================
035 Release 1.8
==================

1 Design
========

A fresh clone of commit e5d60df under the working folder, whose build/ was
a link to an empty folder outside the clone (named release-build), ran
``make signoff`` and then ``make handoff``. ``make signoff`` built the eight
layouts with eight threads, ran the project's own checks, and signed off
the sixteen levels under ``--release`` in the pool of
scripts/signoff_pool.py, two cores a level, with a budget of 39.2 GB of the
machine's 47.2 GB. The row of signoff/pending for the clock check was in
the clone. Beside run 034, one whole sign-off of ``ccl`` under
``--release`` had been run on that run's working tree with the same row,
and gave ``SIGNOFF PASS``, 30 passed, so the project's own row does not
stop a release of the command.

2 Verdicts
==========

``make signoff`` ended with status 1 after 131 minutes (2:10:59), and
``make handoff`` with status 0 after 3 minutes, with 50 checks passed for
each release 1.6 level and 56 for each interrupt level. The sign-off
verdicts, each level's static drop and its peak memory in the pool are
given in the following table.

================================  ===========================  ==============  =========
Level                             Verdict                      Static drop     Peak
================================  ===========================  ==============  =========
``ccl``                           SIGNOFF PASS, 30 passed      0.058 %         6.59 GB
``ccl_revb``                      SIGNOFF PASS, 32 passed      0.058 %         7.11 GB
``ccl_metal_eco``                 SIGNOFF PASS, 32 passed      0.058 %         6.59 GB
``ccl_revb_metal_eco``            SIGNOFF PASS, 31 passed      0.058 %         7.75 GB
``ccl_irq_eco``                   SIGNOFF PASS, 32 passed      0.058 %         6.99 GB
``ccl_revb_irq_eco``              SIGNOFF PASS, 31 passed      0.058 %         7.26 GB
``ccl_square``                    SIGNOFF PASS, 31 passed      0.064 %         6.78 GB
``ccl_store1024``                 SIGNOFF PASS, 30 passed      0.047 %         6.14 GB
``ccl_125mhz``                    SIGNOFF PASS, 30 passed      0.072 %         6.24 GB
``ccl_revb_125mhz``               SIGNOFF PASS, 32 passed      0.072 %         6.93 GB
``ccl_metal_eco_125mhz``          SIGNOFF PASS, 32 passed      0.072 %         7.05 GB
``ccl_revb_metal_eco_125mhz``     SIGNOFF PASS, 31 passed      0.072 %         6.66 GB
``ccl_irq_eco_125mhz``            SIGNOFF PASS, 31 passed      0.072 %         6.91 GB
``ccl_revb_irq_eco_125mhz``       SIGNOFF PASS, 31 passed      0.072 %         7.16 GB
``ccl_square_125mhz``             SIGNOFF PASS, 31 passed      0.080 %         6.26 GB
``ccl_store1024_125mhz``          SIGNOFF PASS, 30 passed      0.059 %         5.95 GB
================================  ===========================  ==============  =========

Each level ran its lock and record checks in the same run, and each
passed. Every equivalence of ``make signoff`` proved the final netlists
equal to the mended RTL of their form, in the project's own check and in
sign-off. The own checks failed only where the restored clock check runs,
once a layout, as the following lines of the log give:

.. code-block:: text

   FAILED: check-layout
   FAILED: check-clock-revisions
   FAILED: check-layout-square
   FAILED: check-layout-store1024
   FAILED: check-layout-irq-eco
   FAILED: check-layout-revb-irq-eco
   Listed misses (signoff/pending):
   check_clock  skew over every sink of clk at slow (register, macro and clock gate clock pins) is 1.382 ns ...

In each of these targets the floorplan and GDS checks ran first and
passed (``check_floorplan: 0 faults``, ``check_gds: 0 faults``), and the
clock check's only fault was the skew over every sink, 1.382 ns (1.576 ns
on the 1024-word store derivative), as in run 034. Every other own check
passed: the floorplan faults of the base, the square, the 1024-word store
derivative and both interrupt ECOs, the clock slew checks, scan shift and
four-state reset on every layout, the revision B and metal ECO checks, the
derivative's monitors, store check and bench faults, the interrupt levels'
cells touched (60 of 200 on each) and the block's drop share of each level.

The eight final DEFs are byte for byte those of run 034 (MD5 sums given
there). The figures of every level equal release 1.7's, which its record
check compares against runs/signoff.csv.

3 Memory
========

The pool ran the sixteen levels in a budget of 39.2 GB, up to six
at once, and the machine's peak in use was 31.1 GB of 47.2 GB. No level
stopped for memory. Six levels exceeded their table entry, by 0.06 to
0.62 GB, and signoff/memory.csv now holds the peaks of this run.

4 Continuous integration
========================

After the release run, ``.ci/run`` on a fresh clone of commit 9491518 (the
code of e5d60df with the integration notes' clock tables) with an empty
HOME and a linked build folder, on an otherwise idle machine, gave 21
passed, 0 failed in 816 s (13 min 36 s), within the 20-minute aim. The new
first step, ``make synth-faults``, printed the refusal of the copy with the
old ``forward_upper``:

.. code-block:: text

   synthesis refused: a subroutine reads a module signal that is not its argument (build/synth_faults/synth.log)

Run 033 took 20 min 47 s for the same steps less ``synth-faults``, on the
machine of its own session, so the two times are not a measure of the
change.
