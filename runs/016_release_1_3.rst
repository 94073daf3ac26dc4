.. ============================================================================
.. 016_release_1_3.rst : release 1.3 from a fresh clone
.. ============================================================================

===================
016 Release 1.3
===================

1 Run
=====

A fresh clone of commit e678c9e, beside the locked limits and with an empty
build folder, ran ``make signoff`` and then ``make handoff`` and nothing
else. ``make signoff`` rebuilt the four layouts from the RTL (each metal
ECO in six attempts, as in run 015), started the whole sign-off of the
eight levels side by side under the release bars, two jobs each, and ran the
project's own checks beside them. It took 58 minutes and 5 s, and ``make
handoff`` 1 minute and 54 s more. The final DEFs of all four layouts are byte
for byte those of run 015, and the revision A GDS differs only in its header
dates (``gds_layer_diff: PASS``, no layer differs).

2 Verdicts
==========

Each level's last line::

    SIGNOFF PASS ccl: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ccl_revb: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS ccl_metal_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS ccl_revb_metal_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ccl_125mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ccl_revb_125mhz: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS ccl_metal_eco_125mhz: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS ccl_revb_metal_eco_125mhz: 31 passed; not applicable: rebuilt, levels, faults

The own checks of ``make signoff`` passed: floorplan and GDS of both
revisions, with the reset synchronizer 29.7 and 34.2 um from ``rst_n``, the
farthest range capture register 67.8 um and the nearest spare cell 39.5 um
from the range pins' centre; the clock tree of the base
(``check_clock: 0 faults``); clock pin slew of the four layouts at every
corner in both modes, at most 0.108 ns at typical and 0.164 ns at slow at a
sink; scan shift through the eight chains (2,976 of 2,976 flops); the
four-state reset check on the netlist and the RTL; equivalence of the
revision B and both metal ECO netlists with their RTL; the metal ECO wiring
and GDS layer comparisons of both revisions; and the block's share of the
static drop for each level (0.061 % at 100 MHz and 0.076 % at 125 MHz
against 1.5 %). ``make handoff`` gave ``50 passed, 0 failed`` for each of the eight levels.

3 Figures
=========

The main figures by level, from each level's report. A is ``ccl``, B
``ccl_revb``; the 125 MHz levels judge the same layouts.

==============================  ========  ========  ========  ========  ========  ========  ========  ========
Figure                          A         B         A, metal  B, metal  A,        B,        A, metal  B, metal
                                                    ECO       ECO       125 MHz   125 MHz   ECO,      ECO,
                                                                                            125 MHz   125 MHz
==============================  ========  ========  ========  ========  ========  ========  ========  ========
setup slack, slow (ns)          +2.405    +1.463    +2.083    +1.083    +0.405    +0.405    +0.405    +0.083
hold slack, fast (ns)           +0.082    +0.082    +0.082    +0.082    +0.082    +0.082    +0.082    +0.082
power at the workload (mW)      11.843    11.843    11.848    11.848    14.727    14.727    14.733    14.734
clock power (mW)                2.901     2.902     2.903     2.904     3.588     3.589     3.591     3.591
sequential power (mW)           4.860     4.860     4.860     4.860     6.041     6.041     6.041     6.041
workload energy (nJ)            23,746    23,746    23,756    23,757    23,629    23,630    23,640    23,640
static drop                     0.061 %   0.061 %   0.061 %   0.061 %   0.076 %   0.076 %   0.076 %   0.076 %
==============================  ========  ========  ========  ========  ========  ========  ========  ========

At every level: ``clk`` latency 2.197 ns, skew 0.518 ns and port registers
0.288 ns from the mean at slow, clock pin slew 82 ps, 38,763 placed cells.
Revision B's ECO moved 20 cells and rerouted 42 nets; each metal ECO added,
resized and moved nothing and rerouted 33 nets. The bench's frame takes
33,862 cycles and the longest drain 18,456. Coverage reached 100 % of lines
and 99.1 % of branches with 18 points left out, and the mutant checks caught
26 of 30 and 17 of 20 at every level. The sign-off's equivalence check left
264 of 11,183 compare points (262 on the metal ECO levels), in the edge
unit's products, to 20,000 random cycles.

4 Worst paths
=============

At 125 MHz the worst setup path of ``ccl_125mhz`` at slow is a label store
read, ``g_bank[3]/A_DOUT[35]`` to ``bank_capture[215]`` (+0.405 ns), and of
``ccl_revb_metal_eco_125mhz`` the metal ECO's path from ``rng_data[9]`` to
``capture_return`` (+0.083 ns). The worst hold at fast, at every level, is
a range line buffer data input, ``s1_range[11]`` to ``B_DIN[11]``
(+0.082 ns). By class, in the flow's timer on the same layout (its
extraction, slow corner), the worst setup paths at 125 MHz and at 100 MHz
are:

=====================================  ==========  ==========  =====================
Class                                  125 MHz     100 MHz     release 1.2 at 8 ns
=====================================  ==========  ==========  =====================
label store read, ``bank_capture``     +0.354 ns   +2.354 ns   -0.51 ns
table read, ``entry_parent``           +0.388 ns   +2.388 ns   -0.51 ns
table read, ``entry_final``            +0.393 ns   +2.393 ns   -0.51 ns
edge unit, ``u_left.rhs_weak_3``       +0.430 ns   +2.430 ns   -0.38 ns (products)
edge unit, ``u_up.near_cos_2``         +0.435 ns   +2.435 ns
edge unit, ``u_left.depth_strong_2``   +0.440 ns   +2.440 ns
=====================================  ==========  ==========  =====================

The last column is the probe of release 1.2's layout at 8.0 ns that opened
the release (sign-off's extraction with 5 % derates).
