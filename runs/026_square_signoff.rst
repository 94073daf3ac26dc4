.. ============================================================================
.. 026_square_signoff.rst : whole sign-off of the square, figures recorded
.. ============================================================================

=====================================
026 Square sign-off and level memory
=====================================

1 Design
========

The layout is trial r6 of run 025, built by the flow of commit c9086a3 with
eight threads (``make square``). Both derivative levels ran the whole
sign-off on a saved copy of build/square/ (``-D layout=FOLDER``), side by
side, three cores each, without ``--release``::

    signoff run signoff/ccl_square.toml -j 3 -D layout=FOLDER
    signoff run signoff/ccl_square_125mhz.toml -j 3 -D layout=FOLDER

Their figures were recorded in runs/signoff.csv by a run of each level with
``--record --only design,bench,size,timing,layout,power`` on build/square/
itself, which ``make square`` had left unchanged (DEF equal to the saved
copy). The whole runs, which started before the record, passed its check
once the rows were written.

2 Verdicts
==========

Both levels gave ``SIGNOFF PASS`` with 31 checks passed; ``frozen``,
``rebuilt`` and ``levels`` do not apply to a new layout without hardened
blocks. The figures are given in the following table.

==============================  ==============  ==============
Figure                          ``ccl_square``  ``ccl_square_125mhz``
==============================  ==============  ==============
setup slack, slow               +1.449 ns       +0.459 ns
hold slack, fast                +0.093 ns       +0.093 ns
scan shift setup, slow          +7.413 ns       +7.413 ns
``clk`` latency at slow         2.102 ns        2.102 ns
``clk`` skew                    0.335 ns        0.335 ns
registers from the mean         0.170 ns        0.170 ns
clock pin slew at typical       96 ps           96 ps
power at the workload           12.827 mW       15.961 mW
clock and sequential power      3.76, 4.90 mW   4.67, 6.09 mW
workload energy                 25,720 nJ       25,610 nJ
static drop                     0.064 %         0.080 %
placed cells                    35,507          35,507
standard cell area              488,910 um2     488,910 um2
die area                        3,036,271 um2   3,036,271 um2
frame, drain                    33,862, 17,362  33,862, 17,362
mutants, all and control        26/30, 17/20    26/30, 17/20
==============================  ==============  ==============

Power at 125 MHz is 0.039 mW under the 16.0 mW goal. Against the base at
125 MHz (run 023, 15.80 mW) the derivative draws 0.16 mW more, by group as
the following table gives. Its clock draws about the same; its other logic
draws 0.14 mW more, with 10.7 % more routed wire (2.322 against 2.098 m)
and 988 more placed cells, of them 176 in 8 more spare clusters and 859
more repair buffers (placement by unit of both final DEFs).

=================  ===========  ===========  ==========
Group, 125 MHz     Base         Square       Difference
=================  ===========  ===========  ==========
whole block        15.80 mW     15.96 mW     +0.16 mW
clock tree         4.69 mW      4.67 mW      -0.02 mW
flops              6.05 mW      6.09 mW      +0.04 mW
SRAM macros        3.42 mW      3.42 mW      0
other logic        1.65 mW      1.79 mW      +0.14 mW
=================  ===========  ===========  ==========

The derivative's margin to the goal rests on its layout being rebuilt
exactly; the release run rebuilds it from a fresh clone with the same
eight threads (run 027).

3 Level memory
==============

The peak memory of each level's process tree was measured while the levels
ran as ``make signoff`` runs them, two cores each (scripts/signoff_pool.py,
signoff/memory.csv). The figures are given in run 027, which runs all ten
levels in a pool sized from them.
