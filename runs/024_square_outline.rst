.. ============================================================================
.. 024_square_outline.rst : outline and first floorplan of the square
.. ============================================================================

====================================
024 Square outline and first layout
====================================

1 Design
========

The derivative's RTL is the frozen RTL with the release 1.1 patches of
eco/allones (``make allones-sources``). The flow of the layout setting
``square`` (``make square``, build/square/) synthesized it against revision
B's constraints at 125 MHz and sized the core in its floorplan stage for
60 % utilization at the scan swap (implementation plan, section 15.1).
The layout was built with eight threads.

2 Outline
=========

Synthesis gave 28,180 cells and 2,916 registers, 375,693 um2 of standard
cells and 1,279,823 um2 of macros. The floorplan stage counted every flop
as its scan twin (42,490 um2 more) and printed::

    outline: 1698006 um2 of cells and macros at the scan swap, core 1681.92 x 1682.10 um, 60.02 %

The measured figures replace the estimate from the RTL freeze
(1,706,031 um2, about 1,686 um a side), as given in the following table.

==========================  =====================  =====================
Figure                      Estimate, RTL freeze   First synthesis
==========================  =====================  =====================
cells at the scan swap      426,208 um2            418,183 um2
core                        about 1,686 um square  1,681.92 x 1,682.10 um
die                         about 1,746 um square  1,742.40 x 1,742.58 um
die area                    3,050,405 um2          3,036,271 um2
utilization, scan swap      60 %                   60.02 %
==========================  =====================  =====================

3 First floorplan at global route
=================================

The first floorplan of the plan was built: the label store in one column of
three pairs on the west edge, channels opening east, the table in the
south-east corner, the range line buffer on the south edge west of it, and
the label line buffer on the east edge above it (implementation plan,
section 15.2). The south-west corner held the range pins, their capture
registers, the clock and bus pins and the range line buffer, so the
mirrored column on the east edge, the second trial of the plan, was not
built. Global routing after the tree, on this floorplan and in each later
trial of run 025, ended as in the following table.

=============================  =====================================================
Figure                         First layout (trial r1)
=============================  =====================================================
overflow after the tree        0 at the end of global routing (1 track on 1 gcell
                               edge at its fifth extra iteration)
tightest area                  792.0 to 820.8 x 950.4 to 979.2 um, 122 % of what
                               detailed routing can fill, at the column's east
                               edge below the middle channel's mouth
die above 100 %                1.5 %
detailed routing               0 violations
setup / hold, flow, 8 ns       +0.522 / +0.037 ns
=============================  =====================================================

Sign-off's timing checks at 125 MHz on this layout passed with +0.569 ns of
setup and +0.072 ns of hold; its mean ``clk`` arrival at slow was 2.324 ns,
over the release's 2.2 ns. Run 025 took the clock from there. The one-column
store met its routing target at the first trial, so the two-column
fallback of the plan was not needed and the 60 % target is not pending.

4 Placement
===========

The placer put the range input beside its line buffer, the labeler,
resolve and the table logic between the table and the label line buffer,
the edge unit north of them and the bus interface in the east half of the
core, about 1.4 mm from its pins. Pass two stayed beside resolve, and the
label port registers stand under their pins. The placement by unit of the
final trial is in the implementation plan, section 15.2.
