.. ============================================================================
.. 033_release_1_7.rst : release run of release 1.7
.. ============================================================================

==================
033 Release 1.7
==================

1 Design
========

A fresh clone of commit fbe8dc3 under the working folder, whose build/ was
a link to an empty folder outside the clone (named release-build), ran
``make signoff`` and then ``make handoff``. ``make signoff`` built the eight
layouts with eight threads (the base, revision B, both metal ECOs, both
interrupt ECOs, the square and the 1024-word store derivative), ran the
project's own checks, and signed off the sixteen levels under
``--release`` in the pool of scripts/signoff_pool.py, two cores a level,
with a budget of 39.2 GB of the machine's 47.2 GB (8 GB kept for the own
checks).

2 Verdicts
==========

``make signoff`` exited with status 0 after 166 minutes (2:45:38, from
02:23 to 05:09), and ``make handoff`` with status 0 after 5 minutes, with
50 checks passed for each release 1.6 level and 56 for each interrupt
level (the ``irq`` port on the south edge, bounded both ways in both modes
and timed from ``hclk`` in every corner's Liberty). The sign-off verdicts,
each level's static drop and its peak memory in the pool are given in the
following table.

================================  ===========================  ==============  =========
Level                             Verdict                      Static drop     Peak
================================  ===========================  ==============  =========
``ccl``                           SIGNOFF PASS, 30 passed      0.058 %         6.31 GB  
``ccl_revb``                      SIGNOFF PASS, 32 passed      0.058 %         7.53 GB  
``ccl_metal_eco``                 SIGNOFF PASS, 32 passed      0.058 %         7.06 GB  
``ccl_revb_metal_eco``            SIGNOFF PASS, 31 passed      0.058 %         7.13 GB  
``ccl_irq_eco``                   SIGNOFF PASS, 32 passed      0.058 %         7.07 GB  
``ccl_revb_irq_eco``              SIGNOFF PASS, 31 passed      0.058 %         7.20 GB  
``ccl_square``                    SIGNOFF PASS, 31 passed      0.064 %         6.39 GB  
``ccl_store1024``                 SIGNOFF PASS, 30 passed      0.047 %         6.76 GB  
``ccl_125mhz``                    SIGNOFF PASS, 30 passed      0.072 %         6.26 GB  
``ccl_revb_125mhz``               SIGNOFF PASS, 32 passed      0.072 %         6.58 GB  
``ccl_metal_eco_125mhz``          SIGNOFF PASS, 32 passed      0.072 %         7.34 GB  
``ccl_revb_metal_eco_125mhz``     SIGNOFF PASS, 31 passed      0.072 %         7.66 GB  
``ccl_irq_eco_125mhz``            SIGNOFF PASS, 31 passed      0.072 %         7.18 GB  
``ccl_revb_irq_eco_125mhz``       SIGNOFF PASS, 31 passed      0.072 %         7.68 GB  
``ccl_square_125mhz``             SIGNOFF PASS, 31 passed      0.080 %         6.20 GB  
``ccl_store1024_125mhz``          SIGNOFF PASS, 30 passed      0.059 %         6.47 GB  
================================  ===========================  ==============  =========

The clone lay under the working folder, so every level ran its lock check
in the same run, and each passed. Every own check of ``make signoff``
passed: the floorplan, GDS, clock and clock slew checks of the base, both
derivatives and both interrupt ECOs, the 8, 20, 27, 7 and 7 floorplan
faults of the base, the square, the 1024-word store derivative and the two
interrupt ECOs, scan shift through every chain (chain 7 at 502 flops on
the interrupt ECOs) and four-state reset with ``irq`` watched, the
revision B and metal ECO checks, every equivalence (the interrupt ECOs'
final netlists against the release 1.7 RTL among them), the derivative's
monitors, store check and bench faults, the interrupt levels' cells
touched (60 of 200 on each) and the block's drop share of each level.

The six release 1.6 layouts are byte for byte those of run 031 (DEF) and
equal to them apart from the record dates (GDS), and both interrupt ECO
layouts are those of run 032's trial 6 in the same way. Each level passed
its record check, and the main figures (setup, hold, power, static drop,
clock insertion, skew and port registers, cell area, frame and drain) of
the twelve release 1.6 levels equal those of run 031, and those of the
four interrupt levels the figures of run 032, to the fourth decimal.

3 Memory
========

The pool ran the sixteen levels in a budget of 39.2 GB, six at most at
once, and the machine's peak in use was 32.6 GB of 47.2 GB. No level
stopped for memory, and no out-of-memory line appears in the logs. Nine
levels exceeded their table entry, by 0.07 to 1.06 GB (the interrupt
levels' entries were estimates from their metal ECO levels), and
signoff/memory.csv now holds the peaks of this run.

4 Continuous integration
========================

After the release run, ``.ci/run`` on a fresh clone of commit da6bb78 (the
code of fbe8dc3 with run 032's record) with an empty HOME and a linked
build folder, on an otherwise idle machine, gave 20 passed, 0 failed in
1,247 s (20 min 47 s), 47 s over the 20-minute aim. By the times of the
steps' logs, the packages and the sign-off bench with coverage and mutants
took the first 5 min 33 s, ``bench-irq`` 31 s and ``bench-faults-irq``
3 min 7 s, whose unchanged copy and four faulty copies each run the
twelve bench runs.

