.. ============================================================================
.. 022_release_1_4_base.rst : recorded sign-off of the release 1.4 base
.. ============================================================================

=======================================
022 Recorded sign-off of the 1.4 base
=======================================

1 Design
========

The layouts are those of trial r9 of run 020, built by the flow of commit
aa46fb7 with eight threads, with revision B and both metal ECOs on them.
This run recorded the sign-off figures of the eight levels in
runs/signoff.csv, which a release run compares (run 021 failed that
comparison against release 1.3's figures).

2 The run
=========

Each level ran the checks that give the recorded figures, with
``--record``, side by side::

    signoff run signoff/LEVEL.toml -j 2 --record --only design,bench,size,timing,layout,power

and the revision B levels also ``--only frozen,goals --record`` for
``eco_cells_touched`` (20 in the revision B levels, 0 in their metal
ECOs; ``goals`` fails in such a run, since the other figures are not
computed). The metal ECO levels first failed every check, because the
build folder lacked the release 1.1 sources and netlist that their
configurations read; ``make allones-sources allones-synth`` made them, and
those four levels ran again. Every run of the final set ended in
``SIGNOFF PARTIAL`` with 18 checks passed.

3 Figures
=========

The recorded figures are given in the following table. A is ``ccl``, B
``ccl_revb``.

==============================  ========  ========  ========  ========  ========  ========  ========  ========
Figure                          A         B         A, metal  B, metal  A,        B,        A, metal  B, metal
                                                    ECO       ECO       125 MHz   125 MHz   ECO,      ECO,
                                                                                            125 MHz   125 MHz
==============================  ========  ========  ========  ========  ========  ========  ========  ========
setup slack, slow (ns)          +2.603    +1.567    +2.599    +1.567    +0.603    +0.603    +0.603    +0.599
hold slack, fast (ns)           +0.091    +0.092    +0.091    +0.092    +0.091    +0.092    +0.091    +0.092
power at the workload (mW)      12.690    12.689    12.693    12.693    15.799    15.798    15.803    15.802
clock power (mW)                3.770     3.769     3.770     3.769     4.686     4.685     4.686     4.685
sequential power (mW)           4.864     4.864     4.864     4.864     6.047     6.047     6.047     6.047
workload energy (nJ)            25,445    25,443    25,451    25,450    25,349    25,348    25,356    25,354
static drop                     0.058 %   0.058 %   0.058 %   0.058 %   0.073 %   0.072 %   0.073 %   0.072 %
==============================  ========  ========  ========  ========  ========  ========  ========  ========

At every level: ``clk`` latency 2.051 ns, skew 0.296 ns and registers
within 0.157 ns of the mean at slow, clock pin slew 94 ps at typical,
34,519 placed cells and 481,204 um2 of standard cells. The bench's frame
takes 33,862 cycles and the longest drain 18,456.
