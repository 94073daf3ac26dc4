.. ============================================================================
.. 031_release_1_6.rst : release run of release 1.6
.. ============================================================================

==================
031 Release 1.6
==================

1 Design
========

A fresh clone of commit a08f739 under the working folder, whose build/ was
a link to an empty folder outside the clone (named release-build, so that
no sibling build/ folder exists), ran ``make signoff`` and then ``make
handoff``. ``make signoff`` built the six layouts with eight threads (the
base, revision B, both metal ECOs, the square and the 1024-word store
derivative), ran the project's own checks, and signed off the twelve levels
under ``--release`` in the pool of scripts/signoff_pool.py, two cores a
level, with a budget of 39.2 GB of the machine's 47.2 GB (8 GB kept for the
own checks).

2 Verdicts
==========

``make signoff`` exited with status 0 after 124 minutes (2:04:01, from
17:32 to 19:36), and ``make handoff`` with status 0 after 3 minutes, 50
checks passed for each of the twelve levels. The sign-off verdicts are given
in the following table.

================================  ===========================  ==============
Level                             Verdict                      Static drop
================================  ===========================  ==============
``ccl``                           SIGNOFF PASS, 30 passed      0.058 %
``ccl_revb``                      SIGNOFF PASS, 32 passed      0.058 %
``ccl_metal_eco``                 SIGNOFF PASS, 32 passed      0.058 %
``ccl_revb_metal_eco``            SIGNOFF PASS, 31 passed      0.058 %
``ccl_square``                    SIGNOFF PASS, 31 passed      0.064 %
``ccl_store1024``                 SIGNOFF PASS, 30 passed      0.047 %
``ccl_125mhz``                    SIGNOFF PASS, 30 passed      0.072 %
``ccl_revb_125mhz``               SIGNOFF PASS, 32 passed      0.072 %
``ccl_metal_eco_125mhz``          SIGNOFF PASS, 32 passed      0.072 %
``ccl_revb_metal_eco_125mhz``     SIGNOFF PASS, 31 passed      0.072 %
``ccl_square_125mhz``             SIGNOFF PASS, 31 passed      0.080 %
``ccl_store1024_125mhz``          SIGNOFF PASS, 30 passed      0.059 %
================================  ===========================  ==============

The clone lay under the working folder, so every level ran its lock check
in the same run, and each passed; that is the one check more than in run
027 for the ten release 1.5 levels. Every own check of ``make signoff``
passed: the floorplan, GDS, clock and clock slew checks of the base and
both derivatives, the 8, 20 and 27 floorplan faults of the base, the square
and the 1024-word store derivative, scan shift and four-state reset of all
three, among them the square's two that failed in the release 1.5 defect
of run 028, the revision B and metal ECO checks, every equivalence (base
placed, revision B, both metal ECOs, the placed and final netlists of both
derivatives), the derivative's monitors (13 of 13 runs at 10 ns and at 8
ns), its store check (3 of 3), its eight bench faults, each caught, and the
block's drop share of each level.

The six final DEFs are byte for byte those of the working runs (run 023 for
the four release 1.4 layouts, run 026 for the square, run 030 for the
1024-word store derivative), and their GDS files equal them apart from the
record dates. The figures of each level equal its recorded ones, as given
in the following table.

================================  ===========  ==========  ==========  ==========
Level                             Setup        Hold        Power       Insertion
================================  ===========  ==========  ==========  ==========
``ccl``, ``ccl_125mhz``           +2.603 /     +0.091 ns   12.69 /     2.051 ns
                                  +0.603 ns                15.80 mW
``ccl_revb``, 125 MHz             +1.567 /     +0.092 ns   12.69 /     2.051 ns
                                  +0.603 ns                15.80 mW
``ccl_metal_eco``, 125 MHz        +2.599 /     +0.091 ns   12.69 /     2.051 ns
                                  +0.603 ns                15.80 mW
``ccl_revb_metal_eco``, 125 MHz   +1.567 /     +0.092 ns   12.69 /     2.051 ns
                                  +0.599 ns                15.80 mW
``ccl_square``, 125 MHz           +1.449 /     +0.093 ns   12.83 /     2.102 ns
                                  +0.459 ns                15.96 mW
``ccl_store1024``, 125 MHz        +2.552 /     +0.095 ns   12.38 /     2.150 ns
                                  +0.552 ns                15.41 mW
================================  ===========  ==========  ==========  ==========

3 Memory
========

The pool started five levels, the two derivative levels among them at the
largest recorded peak since they had no table entry, and each further level
as one ended. The peak memory of each level (summed PSS of its processes,
sampled every 2 s) is given in the following table, against the table it
was charged with (signoff/memory.csv of run 027).

================================  ==========  ==========  ==========  ======
Level                             Peak (GB)   Table (GB)  Time (min)  OOM
================================  ==========  ==========  ==========  ======
``ccl_store1024_125mhz``          6.40        7.26        35.5        no
``ccl_store1024``                 6.22        7.26        35.7        no
``ccl_metal_eco``                 7.42        7.09        36.5        no
``ccl_metal_eco_125mhz``          6.85        7.26        38.2        no
``ccl_revb``                      6.89        7.01        41.7        no
``ccl_revb_metal_eco``            6.75        7.01        34.6        no
``ccl_125mhz``                    6.34        6.63        34.2        no
``ccl_revb_125mhz``               6.94        6.76        41.7        no
``ccl_revb_metal_eco_125mhz``     6.62        6.51        37.7        no
``ccl_square_125mhz``             6.63        6.75        44.1        no
``ccl``                           6.74        6.10        36.3        no
``ccl_square``                    6.99        6.17        46.1        no
================================  ==========  ==========  ==========  ======

The machine's memory in use peaked at 30.1 GB of 47.2 GB. Five levels
exceeded their table entries, by 0.11 to 0.82 GB, the most the square at
100 MHz; no level was stopped, and the pool found no out-of-memory kill for
any level in the kernel's log. These peaks replace the table's entries in
signoff/memory.csv (``signoff_pool.py --update``), the derivative's two
among them.

4 Not checked
=============

The hand-off views of the derivative were checked against its DEF by
handoff/check_views.py only; no top has read them. The run's own checks and
levels ran side by side, so the level times include that load.
