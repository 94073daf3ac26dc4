.. ============================================================================
.. 004_whole_signoff.rst : whole sign-off of revision A
.. ============================================================================

==============================
004 Whole sign-off of ccl
==============================

1 Run
=====

The routed layout of run 003, built at commit 0597d3a, was saved to
build/snap2 and judged by the whole sign-off with
``signoff run signoff/ccl.toml -D layout=build/snap2 -j 6 --record``. The
drop analysis was fed at the 465 crossings of each net with the chip top's
TopMetal2 straps (signoff/ccl.power.toml). The run took 25 minutes and ended
with the following line.

::

    SIGNOFF PASS ccl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Before and after
==================

The first whole sign-off, on an earlier layout saved as build/snap1, had failed six
checks. The following table gives each with its cause and fix.

=============  ======================================================  =======================================
Check          First whole run (snap1)                                 Fix
=============  ======================================================  =======================================
crossings      ``rst_n`` to the reset synchronizer unlisted in shift   entry for the shift mode
rtl            ``hresetn`` declared synchronous in design.json         declared asynchronous, as built
drc, lvs       495,755 database shapes missing from the GDS            GDS and DEF copied while the flow
                                                                       was rewriting them; copied again
                                                                       after the flow had finished
mutants        24 of 30 and 13 of 20 caught                            six directed bench scenes
                                                                       (doc/verification.rst)
record         no row in runs/signoff.csv                              this run, with ``--record``
=============  ======================================================  =======================================

3 Figures
=========

The main figures of this run are given in the following table.

=====================================  ===================
Figure                                 Value
=====================================  ===================
setup slack, worst (func, slow)        +1.093 ns
hold slack, worst (fast)               +0.091 ns
``clk`` mean insertion, slow           1.808 ns
``clk`` skew, slow                     0.370 ns
port registers from the mean           0.269 ns
clock slew at typical                  49.8 ps
utilization                            55.1 %
placed cells                           36,021
cell area                              497,216 um2
power (workload, typical)              22.3 mW
static drop, worst rail                0.22 % (2.60 mV)
router and DRC violations              0 and 0
mutants, all and control               27 of 30, 16 of 20
lines and branches covered             100 %, 99.1 %
frame cycles (workload)                33,862
longest drain                          18,456 cycles
=====================================  ===================

The project's own checks (floorplan and outline, clock targets at every
corner, GDS without TopMetal2, scan shift through the eight chains, and the
four-state reset simulation) passed on the same layout.
