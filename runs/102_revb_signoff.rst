.. ============================================================================
.. 102_revb_signoff.rst : whole sign-off of revision B
.. ============================================================================

==================================
102 Whole sign-off of ccl_revb
==================================

1 Run
=====

Revision B was rebuilt by ``make revb`` from the revision A layout of run
004 (saved as build/revb/reva, equal to build/snap2), with the ECO script
that takes its database unit from the technology. Its configuration now
feeds the drop analysis at the same 465 strap crossings of each net as
revision A's (signoff/ccl.power.toml); run 101's whole sign-off had fed it
over every TopMetal1 pin shape. The run was
``signoff run signoff/ccl_revb.toml -D reva=build/revb/reva -j 6 --record``,
took 20 minutes and ended with the following line.

::

    SIGNOFF PASS ccl_revb: 31 passed; not applicable: rebuilt, levels, record

The fault that leaves the stream budgets at 4.0 ns
(tests/faults/revb_budgets_4ns.patch) failed the sdc check, as it must, so
the faults check passed.

2 Figures
=========

The main figures are given in the following table, beside revision A's.

=================================  =============  =============
Figure                             Run 004 (A)    Run 102 (B)
=================================  =============  =============
setup slack                        +1.093 ns      +1.093 ns
hold slack                         +0.091 ns      +0.091 ns
``clk`` mean insertion, slow       1.808 ns       1.808 ns
``clk`` skew, slow                 0.370 ns       0.370 ns
port registers from the mean       0.269 ns       0.269 ns
static drop, worst rail            0.217 %        0.217 %
power (workload)                   22.34 mW       22.34 mW
cells added / resized / moved      --             0 / 0 / 20
nets routed again                  --             40
=================================  =============  =============

The frozen check found the clock tree, the logic, the outline and every
pin outside the label stream unchanged. ``scripts/check_ir_share.py`` on
this run's report gave 0.217 % against the block's share of 1.5 %, and the
floorplan check with ``--label-side north`` and the GDS check found no fault
in build/revb.

3 Release run
=============

Release run 005 rebuilt revision B from a fresh clone and judged it again
under the limits of RTL freeze, which add the outline and the 36,000-cycle
frame goal. The results for revision B are given in the following table.

========================================  ===============================================
Check                                     Result in run 005
========================================  ===============================================
frozen: ports, pins, pin order, outline   unchanged but for the 20 label pins listed
frozen: clock tree                        identical to revision A's
frozen: logic                             unchanged
moved cells on their clock leaves         none of the 20 moved cells (port buffers and
                                          antenna diodes) has a clock pin, and every
                                          register keeps its revision A leaf
revision B netlist against the frozen     equivalent (``make equivalence-revb``, scan
RTL                                       enable at 0)
goals                                     frame 33,862 cycles, die 3,451,780 um2, 20
                                          cells touched
========================================  ===============================================
