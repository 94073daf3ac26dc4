.. ============================================================================
.. 027_release_1_5.rst : release run of release 1.5
.. ============================================================================

==================
027 Release 1.5
==================

1 Design
========

A fresh clone of commit f0676e4 with an empty build folder, outside the
working tree, ran ``make signoff`` and then ``make handoff``. ``make
signoff`` built the five layouts with eight threads (the base, revision B,
both metal ECOs and the square derivative), ran the project's own checks,
and signed off the ten levels under ``--release`` in the pool of
scripts/signoff_pool.py, two cores a level, with a budget of 39.2 GB of the
machine's 47.2 GB (8 GB kept for the own checks).

2 Verdicts
==========

``make signoff`` exited with status 0 after 99 minutes (5,953 s), and
``make handoff`` with status 0 after 152 s, 50 checks passed for each of
the ten levels. The sign-off verdicts are given in the following table.

==============================  ===========================  ==============
Level                           Verdict                      Static drop
==============================  ===========================  ==============
``ccl``                         SIGNOFF PASS, 29 passed      0.058 %
``ccl_revb``                    SIGNOFF PASS, 31 passed      0.058 %
``ccl_metal_eco``               SIGNOFF PASS, 31 passed      0.058 %
``ccl_revb_metal_eco``          SIGNOFF PASS, 30 passed      0.058 %
``ccl_square``                  SIGNOFF PASS, 30 passed      0.064 %
``ccl_125mhz``                  SIGNOFF PASS, 29 passed      0.072 %
``ccl_revb_125mhz``             SIGNOFF PASS, 31 passed      0.072 %
``ccl_metal_eco_125mhz``        SIGNOFF PASS, 31 passed      0.072 %
``ccl_revb_metal_eco_125mhz``   SIGNOFF PASS, 30 passed      0.072 %
``ccl_square_125mhz``           SIGNOFF PASS, 30 passed      0.080 %
==============================  ===========================  ==============

Every level reported ``lock`` as not applicable, because the clone lay
outside the folder beside which the locked limits are kept, so each level
has one check fewer than in run 023. The lock check was run afterwards for
each of the ten levels from a second fresh clone of the same commit inside
the working folder (``signoff run signoff/LEVEL.toml --only lock``): it
passed for all ten. Every own check of ``make signoff`` passed: the
floorplan, GDS, clock and clock slew checks of the base and the square, the
eight floorplan faults of the base and the twenty of the square, scan shift
and four-state reset of both, the revision B and metal ECO checks, every
equivalence (base placed, revision B, both metal ECOs, the square's placed
and final netlists), and the block's drop share of each level.

The five final DEFs are byte for byte those of the working runs (run 023
for the four release 1.4 layouts, run 026 for the square), and the
figures of each level equal its recorded ones: setup +2.603, +1.567,
+2.599, +1.567 and +1.449 ns at 100 MHz, +0.603, +0.603, +0.603, +0.599 and
+0.459 ns at 125 MHz (``ccl``, ``ccl_revb``, ``ccl_metal_eco``,
``ccl_revb_metal_eco``, ``ccl_square``), hold +0.091, +0.092, +0.091,
+0.092 and +0.093 ns, power 12.69 and 15.80 mW on the base and 12.83 and
15.96 mW on the square.

3 Memory
========

The pool started the five levels with the largest recorded peaks, and each
further level as one ended, largest first. The peak memory of each level
(summed PSS of its processes, sampled every 2 s) is given in the following
table, against the table it was charged with (signoff/memory.csv, run of
the release 1.4 levels at three at a time, and estimates from ``ccl`` and
``ccl_125mhz`` for the square).

==============================  ==========  ==========  ==========  ======
Level                           Peak (GB)   Table (GB)  Time (min)  OOM
==============================  ==========  ==========  ==========  ======
``ccl_metal_eco_125mhz``        7.26        7.21        41.6        no
``ccl_revb_metal_eco``          7.01        7.16        38.8        no
``ccl_metal_eco``               7.09        7.11        42.2        no
``ccl_revb_metal_eco_125mhz``   6.51        7.07        39.5        no
``ccl_revb_125mhz``             6.76        7.02        45.9        no
``ccl_revb``                    7.01        6.97        44.0        no
``ccl``                         6.10        6.80        36.9        no
``ccl_square``                  6.17        6.80        48.7        no
``ccl_125mhz``                  6.63        6.23        38.9        no
``ccl_square_125mhz``           6.75        6.23        47.9        no
==============================  ==========  ==========  ==========  ======

The machine's memory in use peaked at 31.8 GB of 47.2 GB. Four levels
exceeded their table entries, by 0.04 to 0.52 GB, the most the square at
125 MHz, whose entry was an estimate; no level was stopped, and the pool
found no out-of-memory kill for any level in the kernel's log. These peaks
replace the table's entries in signoff/memory.csv (``signoff_pool.py
--update``), so that a later pool is charged with the release run's
figures.

4 Correction
============

Run 023 gave four of the base's delay cells as the scan enable's root
chain. They stand on the reset synchronizer's branch, beside the port; the
base has 12 scan enable delay cells, all above branch roots, and none in
the root chain (integration notes, section 13).
