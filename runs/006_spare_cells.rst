.. ============================================================================
.. 006_spare_cells.rst : spare-cell clusters in the base layout
.. ============================================================================

================================
006 Spare cells in the base
================================

1 Design
========

Release 1.1 adds spare-cell clusters to the base layout of both revisions
(implementation plan, section 14). flow/spares.tcl places 58 clusters of 22
cells on a 220 um by 190 um grid after global placement and fixes them. The
scan chains are then stitched with the spare flops on them, and the flow goes
on as in release 1.0. The RTL, the constraints and every other stage are
unchanged, and the synthesized netlist is the same file as release 1.0's.

2 First layout and fix
======================

The first layout placed the clusters and went straight to scan stitching and
repair. Its flow report at the slow corner gave 0.61 ns of setup slack,
against 0.93 ns for the same report on the release 1.0 layout, and the worst
paths were the label store's reads. The capture flop of
``u_label_store.bank_capture[0][32]`` sat at x = 340 um in the channel, its
input gate at x = 840 um, and the read data ran from the macro pin at x = 524
um through twelve load and slew buffers that zigzagged between x = 510 and
855 um. The channel held 73.5 % of its area in cells against 68.3 % in
release 1.0. Its eight clusters had taken places that global placement had
filled, and legalization inside the fence had pulled the capture cones apart.

The fix is a second global placement, incremental, right after the clusters
are fixed, which spreads the displaced cells around them before
legalization. The following table compares the two layouts with release
1.0. Flow figures are the flow's own extraction and timer at the slow corner.

============================================  ===========  ==============  ==============
Figure                                        Release 1.0  Clusters, no    Clusters and
                                                           second pass     second pass
============================================  ===========  ==============  ==============
setup slack, flow, slow                       +0.93 ns     +0.61 ns        +1.29 ns
worst setup path, flow                        edge unit    label store     label store
                                                           read            read
hold slack, flow, fast                        +0.094 ns    +0.097 ns       +0.084 ns
load and slew buffers                         131          229             131
channel area in cells                         68.3 %       73.5 %          74.0 %
============================================  ===========  ==============  ==============

3 Sign-off of the new base
==========================

Both levels were signed off on the new base with every check of the sign-off
command (working runs with ``--record``, not under the release bars, with
the kit's extra DRC rules): ``SIGNOFF PASS ccl: 29 passed`` and ``SIGNOFF
PASS ccl_revb: 31 passed``. The revision B ECO ran again on the new routed
revision A database unchanged and moved 20 cells, none added or resized. The
figures of the two runs against release 1.0 (run 005) are given in the
following table.

=====================================  ====================  ====================
Figure                                 Release 1.0           Release 1.1 base
=====================================  ====================  ====================
setup slack, slow                      +1.093 ns             +1.376 ns
worst setup path                       edge unit multiply    label store read
hold slack, fast                       +0.091 ns             +0.090 ns
range input setup slack, A / B         --                    3.197 / 2.197 ns
``clk`` insertion, slow                1.808 ns              1.788 ns
``clk`` skew, slow                     0.370 ns              0.364 ns
port registers from the mean           0.269 ns              0.208 ns
placed cells                           36,021                37,170
standard cell area                     497,216 um2           515,676 um2
utilization                            55.1 %                55.7 %
power at the workload                  22.34 mW              23.79 mW
static drop, worst rail                0.22 %                0.23 %
scan chains                            343 (x6), 344, 498    351 (x4), 352 (x3), 498
revision B cells moved                 20                    20
=====================================  ====================  ====================

The spare flops add 58 clock leaves and the tree that drives them, which is
most of the 1.45 mW. The timed endpoints rose from 17,452 to 17,624.

4 Own checks
============

- Floorplan check of the placed and final DEF of both revisions: 58 clusters,
  1,276 cells, mix, ties, open outputs and flop hook-up as planned; the
  farthest logic cell lies 130.0 um from a cluster (``_27873_``, final DEF).
  The check fails the release 1.0 DEF (``FAIL spares: no spare cluster``),
  and failed its own first version on the new base until its tracing of the
  scan enable went through 19 levels of buffers and inverter pairs.
- Scan shift (``make scan-shift``): ``SCAN PASS: 8 chains, 2048 shift cycles
  of 40 ns``, 2,958 of 2,958 flops on chains.
- Four-state reset (``make reset-x``): ``check_reset_x PASS``.
- Equivalence of the placed netlist with the RTL (``make equivalence``):
  equivalent; the spare flops are the 58 cells that only load a net.

The layouts were built at commit 7912313 and signed off with its sources.
