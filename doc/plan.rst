.. ============================================================================
.. plan.rst : implementation, floorplan and clocking of Mackinac-CCL
.. ============================================================================

=================================
Mackinac-CCL implementation plan
=================================

1 Design
========

Mackinac-CCL labels the clusters of one lidar range image of 64 rows by 256
columns at one pixel per ``clk`` cycle. It is built in IHP SG13G2 at 100 MHz as
one flat sign-off level, ``ccl``, with about 30,000 placed cells and nine SRAM
macros. From release 1.3 the same layouts are also signed off at 125 MHz
(section 8). Revision B changes only pins and port budgets. It is an
ECO on the routed revision A database and is signed off as the level
``ccl_revb`` (section 12). What is seen at the ports and registers is given in
the interface specification. This document specifies how the design is built.

The RTL is SystemVerilog, one module per file under rtl/. Memories, clock gates
and synchronizers are instantiated only through their wrappers
(``ccl_sram_*``, ``ccl_clock_gate``, ``ccl_sync`` and ``ccl_reset_sync``).

2 Units and pipeline
====================

2.1 Units
---------

The design is divided into the units of the following table. The clock column
names the gated units, whose clock passes through a ``ccl_clock_gate``.

=============================  ============================================================  ===========
Unit                           Function                                                      Clock
=============================  ============================================================  ===========
Range input                    skid buffer with a registered ``rng_ready``, pixel counters,  ``clk``
                               frame and row flag checks
Edge unit                      ``EDGE_MULTIPLIERS`` 16x16 multipliers, angle and depth       ``clk``,
                               tests, a strong and a weak link for each neighbour            gated
Line buffers                   previous row's ranges and labels, one 256x16 macro each       ``clk``
Labeler                        pass one: merge loop, table look-ahead, forwarding, run       ``clk``,
                               register, label allocation                                    gated
Label store                    six 10-bit labels to a 64-bit word in six 512x64 macros,      ``clk``,
                               unpacking for pass two                                        gated
Equivalence table              one 1024x32 two-port macro and its port arbitration           ``clk``
Resolve                        flattening to roots and numbering of seeded classes           ``clk``,
                                                                                             gated
Pass two and label output      table mapping, output FIFO, registered ``lbl_*`` outputs      ``clk``,
                                                                                             gated
Frame control                  sequence of pass one, resolve and pass two, frame status      ``clk``
Bus interface                  AHB-Lite slave, register file and applied set                 ``hclk``,
                                                                                             gated
Crossings                      configuration snapshot into ``clk``, status snapshot into     both,
                               ``hclk``, synchronized levels                                 gated
=============================  ============================================================  ===========

``EDGE_MULTIPLIERS`` is 12 or 6. Each neighbour needs six products (range with
sine and cosine, then two with the tangents and two with the depth ratios), so
12 multipliers test both neighbours of a pixel in one cycle. At 6, each
multiplier serves both neighbours over two cycles and a pixel is accepted every
second cycle. The multipliers are about half of the logic. The value is chosen
after the first synthesis as the one that brings the placed design nearest to
30,000 cells.

2.2 Pixel pipeline
------------------

A pixel moves through six stages in pass one, as the following table gives.

=======  ======================================================================
Stage    Work
=======  ======================================================================
0        pixel accepted, range and label line buffers read at its column
1        range written back to the range line buffer after its own read, table
         read of the upper label issued on port A
2        table read in the macro, later merges forwarded into it
3        table entry captured at the pin edge, chain steps while it is not a
         root
4        links ready, the merge loop decides the label in one cycle from the
         left label and the upper root, merges issued on port B
5        label written to the label line buffer and the label store
=======  ======================================================================

The merge loop compares and selects the left label against the translated
upper label, and forwards its own result into the next pixel, all within one
cycle. Every table port B write of stage 4 or later is forwarded with its
seeded bit into every translation in flight and into the translation kept for
a skipped look-up. It also replaces the registered result of a read issued to
the same address in the same cycle, since the macro has no collision
handling. A chain step holds the pixel pipeline for two cycles. At 6
multipliers the idle second cycle of each pixel serves the chain steps. All
pending table writes reach the macro before the resolve step starts.

The resolve step reads two table entries and writes one for each label, two
cycles a label. Pass two reads a label store word every sixth pixel and a
table entry for every pixel whose label is not 0, and feeds an output FIFO
deep enough for its read pipeline, so ``lbl_ready`` may stall it in any
cycle. ``lbl_ready`` loads the output register and pops the FIFO in the same
cycle.

3 Memories
==========

3.1 Macros
----------

The nine macros are the kit's, listed in the following table. Each wrapper
ties ``A_DLY`` and ``B_DLY`` to 1, the BIST inputs off and the bit masks on.

==================================  =====  ==================  ============  ==========================
Macro                               Count  Size (um)           Read, slow    Use
==================================  =====  ==================  ============  ==========================
RM_IHPSG13_2P_256x16_c2_bm_bist     2      419.95 x 136.97     5.07 ns       range and label line
                                                                             buffers
RM_IHPSG13_1P_512x64_c2_bm_bist     6      784.48 x 191.34     6.42 ns       label store, 2,731 words
RM_IHPSG13_2P_1024x32_c2_bm_bist    1      685.49 x 385.37     7.41 ns       equivalence table
==================================  =====  ==================  ============  ==========================

The read time is the Liberty clock-to-data delay at the slow corner with the
sharpest clock and the lightest load. Every signal pin of these macros lies on
one edge (the pin edge). Every macro output is captured by a flop before any
logic, and only the label store macro that is being accessed is enabled.

3.2 Read budget
---------------

The equivalence table's read sets the placement of its capture flops. At the
slow corner, with a clock slew of about 0.2 ns and a few femtofarads on the
output, the Liberty delay is about 7.49 ns, and the 5% late derate makes it
about 7.86 ns.
The following table gives what is left of the 10 ns period.

=====================================  ==========
Item                                   Time (ns)
=====================================  ==========
period                                 10.00
table read with derate and slew        -7.86
setup uncertainty                      -0.30
setup of the scan capture flop         -0.30
left for wire and clock skew           about 1.5
=====================================  ==========

The capture flops are therefore placed at the table's pin edge, on the clock
leaf that drives the macro's own clock pins. The label store (about 6.8 ns
with derate) leaves about 2.6 ns and the line buffers (about 5.4 ns) about
4.0 ns. Their capture flops sit at their pin edges too.

3.3 Hold budget
---------------

The macros' hold requirements are largest at the slow corner, about 1.0 ns on
``A_DIN`` and 0.9 ns on ``A_ADDR``. A flop on the same clock leaf delivers a
new value about 0.3 ns after the edge, so such a path misses hold by about
0.7 ns at slow, while the same path repaired only at the fast corner still
misses at slow. One ``sg13g2_dlygate4sd3_1`` adds 0.55 to 0.85 ns at slow,
so every toggling macro input is budgeted one delay cell, placed at the pin
edge. The following table counts these inputs, with the bit masks tied and
data inputs counted only on write ports.

=================  =============================================  ===========
Macro              Timed inputs                                   Delay cells
=================  =============================================  ===========
Label store        6 x (9 address + 64 data + 3 control)          456
Line buffers       2 x (8 + 3 read port, 8 + 16 + 3 write port)   76
Equivalence table  10 + 3 port A, 10 + 32 + 3 port B              58
Total                                                             about 600
=================  =============================================  ===========

Hold repair runs with the slow and fast corners loaded together, so that a
repair made for one corner is checked against the other.

3.4 Tie cells
-------------

Synthesis leaves one tie-low and one tie-high cell for the whole block.
Release 1.3 gave each constant pin a tie cell of its own, 3,371 cells.
From release 1.4 the ties are shared (flow/ties.tcl). The constant macro
pins come first. Along each macro's pin edge, pins of one value are taken
in order and grouped by eight at most, the kit's fanout limit, closing a
group where the next pin lies more than 60 um from its first. Each tie
stands in the first row off the halo, under the middle of its group, so
the tie net runs along the edge on Metal3 (horizontal) and drops to each
pin on Metal2 (vertical) without crossing the other pins of a bit, and no
tie net leaves its macro's edge. The counts derived from the pin edges are
given in the following table.

=================  ======  =====================  ===================
Macro              Count   Constant pins, 0 / 1   Ties, 0 / 1
=================  ======  =====================  ===================
Label store bank   6       146 / 65               19 / 12
Equivalence table  1       203 / 66               26 / 10
Label line         1       114 / 34               15 / 6
Range line         1       108 / 34               14 / 6
Total                      1,825                  263
=================  ======  =====================  ===================

The remaining 1,562 constant pins, nearly all the reset pins of flops
without a reset, are grouped by placement in squares of 60 um, eight to a
tie at most, which gives 292 ties. The ties and their nets are kept from
repair, which would split them again.

4 Frame time
============

A frame is timed from the first pixel accepted to the last label sent, with a
pixel offered in every cycle and ``lbl_ready`` high. The following table
derives it for both values of ``EDGE_MULTIPLIERS``.

===========================================  ==============  ==============
Phase                                        12 multipliers  6 multipliers
===========================================  ==============  ==============
pass one, 16,384 pixels                      16,384          32,768
resolve, 2 cycles for each of 1,023 labels   about 2,100     about 2,100
pass two, 16,384 labels                      16,384          16,384
frame                                        about 35,000    about 51,200
time at 100 MHz                              0.35 ms         0.51 ms
time at 125 MHz                              0.28 ms         0.41 ms
===========================================  ==============  ==============

Chain steps in pass one add to these figures. The goal is 52,000 cycles for
the workload of the interface specification (section 3.4), six street scenes
at the registers' reset values with parent chains of at most 3 steps, so at 6
multipliers the chain steps must use the idle second cycle of each pixel. The
drain after the last pixel is about 18,500 cycles, against the 100,000 cycles
(1 ms) that the chip allows.

5 Outline
=========

The outline is derived from the planned size. It is a planning estimate and
is replaced at RTL freeze by the outline computed from the measured cell area
(section 13).

==========================================  =====================
Item                                        Value
==========================================  =====================
standard cells, 30,000 at about 20 um2      about 0.60 mm2
macros (0.115 + 0.901 + 0.264 mm2)          1.28 mm2
utilization, cells and macros over core     53%
core area, (0.60 + 1.28) / 0.53             about 3.55 mm2
core, 3:2                                   about 2,307 x 1,538 um
margin from die to core, for the ring       about 30 um each side
die                                         about 2,365 x 1,600 um
==========================================  =====================

The standard cells fill about a quarter of the area that the macros leave
free. The rest holds the macro halos, the label store channels and the room
kept for the revision B ECO.

6 Floorplan
===========

6.1 Regions
-----------

The macros set the floorplan (section 6.2). The label store fills the north
of the core in two columns of three, and the line buffers and the
equivalence table stand on the south edge with their pin edges facing north.
The standard cells are placed by the placer in the space between them. The
only fence is the label store's shared channel, and the module regions first
planned for the logic were not fenced.

The placement as built is given in the following table. It was measured by
scripts/placement_by_unit.py, which ``make floorplan-picture`` runs on the
final DEF of revision A, the layout built by the flow at commit 0597d3a (run
004). Coordinates are in um from the south-west corner of the core.
Synthesis names only flops, clock gates, ties and macros after their
hierarchy, so each of the other 23,759 logic cells is counted with the unit
that most of the cells reading its output belong to (123 of them feed more
than one unit). The box spans the middle 90 % of a unit's cells on each
axis, because a few cells of most units lie far from the rest. Clock tree,
repair, port and tie cells are counted apart from the units.

=============================  ======  ==========  ==============  ============  =============
Unit                           Cells   Area (um2)  Box x (um)      Box y (um)    Centroid (um)
=============================  ======  ==========  ==============  ============  =============
``u_range_input``              941     20,011      462 to 1,434    93 to 263     625, 189
``u_range_line``               139     3,476       645 to 746      161 to 444    691, 203
``u_edge_unit``                15,382  172,705     606 to 1,259    274 to 705    898, 500
``u_label_core.u_labeler``     4,083   63,179      1,252 to 1,795  414 to 626    1,584, 525
``u_label_core.u_label_line``  21      699         1,322 to 1,512  418 to 648    1,399, 526
``u_label_core.u_table``       111     2,259       1,568 to 1,977  406 to 690    1,721, 544
``u_label_core.u_resolve``     385     12,002      1,499 to 1,908  414 to 701    1,734, 582
``u_label_core``, the rest     45      454         1,521 to 1,644  440 to 493    1,599, 458
``u_label_store``              2,422   53,699      424 to 1,446    679 to 1,257  1,070, 904
``u_pass_two``                 476     10,859      1,601 to 2,043  459 to 735    1,907, 588
``u_frame_control``            208     5,258       1,382 to 1,444  206 to 455    1,418, 346
``u_bus``                      2,449   62,622      894 to 1,389    191 to 380    1,145, 275
``u_reset_sync``               2       127         1,477 to 1,480  6 to 9        1,478, 8
clock trees                    1,183   27,189      --              --            --
repair and hold buffers        4,635   36,872      --              --            --
port buffers                   159     1,290       --              --            --
ties                           3,371   24,465      --              --            --
antenna diodes                 9       49          --              --            --
total                          36,021  497,216
=============================  ======  ==========  ==============  ============  =============

The placer kept the west to east order of the pixel pipeline in the south half
of the core. The edge unit takes the middle of the core below the label store.
The labeler, the table logic, resolve and pass two follow it to the east above
the table's pin edge, and the bus interface lies above the line buffers. Every
cell that reads a macro output lies less than 60 um from that macro's pin edge
(121 um at the line buffers). Two port stages lie far from their pins. The
range input is placed beside the range line buffer, with its centroid about
650 um east and 540 um south of the range pins in the middle of the west edge.
The label stream's port flops stay with pass two at y 457 to 567 um, about 900
um south of the revision A label pins. Both streams meet their port budgets
(run 004).

The regions that the plan had drawn as rectangles are compared with the
placement in the following table. They are given as planned, for a core of
2,307 by 1,538 um, while the core as built is 2,199.84 by 1,466.64 um.

=============  ================================  ============
Unit           Planned region (um)               Cells inside
=============  ================================  ============
Range input    x 0 to 150, y 500 to 860          0 %
Edge unit      x 150 to 1,600, y 170 to 860      100 %
Label store    x 0 to 1,630, y 870 to 1,538      32 %
Resolve        x 1,650 to 2,307, y 400 to 1,300  74 %
Pass two       x 1,650 to 2,307, y 400 to 1,538  85 %
=============  ================================  ============

The label store's region is taken up by its macros. Its cells inside it are
those of the shared channel, and the rest stand along the pin edge of the
lower row, from y 644 um up to the macros at y 803 um. Resolve and pass two
sit at the west end of their band, next to the labeler.

No fences were needed for the logic, for the following reasons.

- The macros and the channel fence bound the placement. Every pin edge faces
  either the channel or the open core, and the placer put the readers of
  each macro at its pin edge.
- Timing closed with margin. The worst setup slack is +1.093 ns at the slow
  corner and the worst hold slack +0.091 ns at the fast corner, with every
  port budget met (run 004).
- Global routing of the final layout had no overflow, and the router and DRC
  reported no violations (runs 003 and 004).

The revision B ECO moved 20 cells (run 101), so its placement by unit is the
same.

6.2 Macro placement
-------------------

The label store's two columns are each 784.48 um wide and are separated by a
channel of 40 to 60 um, so together they take about 1,650 um of the core's
width. The 685 um table can't sit beside them and goes to the south-east. In
each column the top and bottom macros face their pins south and the middle
one faces north (mirrored about x). The top and middle macros then share one
channel, and the bottom macro's pins face the labeler below. A label store
output at the far end of a 784 um pin edge would need up to 780 um of wire to a
flop outside the channel, against the pin's 64 fF limit. The shared channels
therefore hold the label store's capture flops, tie cells and hold delay cells
and are widened to about 60 um for them. The capture flops' clock gates stay
outside, and of the clock tree only the buffers that drive the capture flops
join them: the tree builder places its cells outside the channel, and a gated
branch pulled in after the tree was built arrived over 1 ns early. The line
buffers and the table are mirrored about x so that their pin edges face north
toward the edge unit and the labeler. Every macro keeps a halo of about 20 um
for its power straps.

6.3 Pins
--------

The pin sides are given in the following table. The order along each edge is
set by the pin script and handed over with the LEF.

=====================================  ======================================================
Pins                                   Edge
=====================================  ======================================================
``clk``                                south-west corner
``rng_*``                              west, middle
``lbl_*`` (revision A)                 east, next to the north-east corner
``lbl_*`` (revision B)                 north, over the macro-free span east of the label store
``h*``, ``rst_n``, ``scan_*``,         south, west of the line buffers
``test_mode``
=====================================  ======================================================

The plan put the label stream's port flops in the north-east corner, to serve
the east pins of revision A and the north pins of revision B alike. As built,
the placer keeps them with pass two, about 900 um south of the revision A pins
(section 6.1), and each label port has its own buffer. The
north-east corner holds no logic, and the revision B ECO used it for the
buffers of the moved pins.

6.4 Registers placed by their pins
----------------------------------

From release 1.3 some cells are placed by query after the first global
placement (flow/anchors.tcl) and fixed, so that the second placement pass,
the spare clusters and repair work around them. scripts/check_floorplan.py
holds the first three places; it was seen to fail on the release 1.2
layout, where the synchronizer lay 2.3 mm from ``rst_n``, the farthest range
capture register 1.55 mm from the range pins and the nearest spare cell 132
um from them.

================================  =================================================  ==========
Cells                             Place                                              Check
================================  =================================================  ==========
reset synchronizer, 2 flops       lowest row beside ``rst_n`` on the south edge      60 um
range capture registers, 20       west edge, centred on the range pins, 4 rows       120 um
two spare clusters                west edge, just north and south of them            60 um
their hold muxes and inverters    set beside them after the second pass, then        --
                                  legalized
label store capture flops, 360    the two rows nearest each bank's pin edge, each    --
                                  under its own output pin
================================  =================================================  ==========

The synchronizer stands by its pin, so that the asynchronous wire is short
and the synchronized reset leaves from one known place; placement had put it
in the north-east corner. The range capture registers and the spare clusters
beside them put the metal ECO's gates between ``rng_data`` and
``capture_return`` on a short path: at 125 MHz revision B leaves that path
4.0 ns inside the block, and on the release 1.2 base it took 3.3 ns. The
label store capture flops sit under their pins because a bank's read takes
6.8 ns of the 8 ns cycle at slow: placed freely, they spread along the 784
um pin edge in an order of their own, and repair then drove some outputs
over 200 um through eight buffers (1.3 ns, run 014). A flop (16.8 um) is
wider than the pin pitch (12.9 um), so even pins take the nearer row and odd
ones the next.

7 Clocks and resets
===================

7.1 Clocks
----------

The block has two clocks, asynchronous to each other, whose SDC names equal
their port names. Their figures are given in the following table.

========  ===========  ==========  =================  ==================
Clock     Functional   Shift       Uncertainty setup  Uncertainty hold
========  ===========  ==========  =================  ==================
``clk``   10 ns        40 ns       0.30 ns            0.05 ns
``hclk``  20 ns        40 ns       0.60 ns            0.05 ns
========  ===========  ==========  =================  ==================

7.2 Clock tree
--------------

The ``clk`` tree has one root at the south-west corner. It balances the
registers and the macro clock pins, but for the two early macro clocks of
section 7.5. Its limits are given in the following table, with the tighter
targets that release 1.4 holds. Insertion delay and skew are taken at the
slow corner, each sink at the midpoint of its early and late arrival.

============================================  ============================  ==========================
Quantity                                      Limit                         Release 1.4 target
============================================  ============================  ==========================
insertion delay, largest                      at most 2.7 ns                --
insertion delay, register mean                --                            at most 2.2 ns
skew over every sink (register, macro and     at most 0.6 ns                --
clock gate clock pins)
skew over the registers                       --                            at most 0.40 ns
registers on port paths, every corner         within 0.3 ns of the mean     within 0.20 ns
macro clock pins but the early ones           --                            within 0.40 ns of the
                                                                            register mean, buffered
                                                                            beside the pins
clock pin slew at sinks                       at most 150 ps at typical     --
slew at every pin of the tree, slow corner    --                            at most 0.25 ns
fanout of a clock buffer                      at most 8                     --
============================================  ============================  ==========================

The 0.25 ns limit stands in both SDC files as a clock path transition
limit, so that sign-off holds it in every mode and corner.

The skew over every sink is not met on any layout. At slow it is 1.382 ns on
the base and on every layout built from it and on the square, and 1.576 ns on
the 1024-word store derivative, so it stands as a miss in signoff/pending. Two
causes add up, and neither is a fault of the tree builder. A clock gate stands
above the subtree of its registers, so its clock pin arrives earlier than they
do by the gate and the subtree: on the base the 22 gates of ``clk`` lie 0.52
to 1.28 ns ahead of the register mean, the edge unit's gate, above half the
logic, 1.02 ns. The equivalence table's read (section 7.5), 7.82 ns from clock
to output at slow on the base's final layout, needs its clock pin 0.38 ns
ahead of its capture registers for zero slack at 125 MHz and 0.68 ns for the
+0.30 ns target, more than a 0.6 ns window over all sinks leaves, so the
target cannot be met on a layout that serves both grades. Meeting it at 100
MHz alone would take gates copied down to the leaves of their subtrees and a
table clock without its lead.

From release 1.4 the top of the tree is a trunk placed by query
(flow/trunk.tcl), and the tree builder only builds the subtrees below it.
The clock sinks are first sorted into the regions of the following table,
by the unit that each register or gate belongs to. Each region gets a root
buffer at the centre of its sinks, and a root that drives eight sinks or
fewer drives them itself.

==============  ===============================================  ==============================
Region          Sinks                                            Subtree below the root
==============  ===============================================  ==============================
``range``       range input and range line buffer                built, ungated
``edge``        edge unit, and the label store's logic outside   gates on the root, a root for
                the banks                                        the ungated registers
``store_west``  capture gates of banks 0 to 2                    gates on the root
``store_east``  capture gates of banks 3 to 5                    gates on the root
``core``        labeler, resolve, label line and table logic     gates on the root, a root for
                                                                 the ungated registers
``pass``        pass two and the label port registers            as ``core``
``bus``         bus side of ``clk`` and the frame control        as ``core``
``reset``       reset synchronizer                               ungated
``spare``       the 60 spare flops                               built, ungated
==============  ===============================================  ==============================

The label store's banks form a region a column because their capture
gates stand in the channels and at the lower macros' pin edges, 500 to
1,000 um from the rest of the unit. The spare flops are spread over the
whole core, so they form a region of their own. Placed with the nearest
region, they made that region's subtree span the core and arrive 0.5 ns
late.

The trunk's spine runs on the straight line from a root buffer at the
``clk`` pin to a hub at the centre of the eastern region roots (edge, both
store columns, core, pass, bus). Each of these branches off at the spine
repeater nearest to its root, and the range input, the reset synchronizer
and the spare flops branch off at the root. The trunk's sizes are derived
in the following table.

===========================================  ===========================================
Quantity                                     Value
===========================================  ===========================================
trunk buffer                                 ``sg13g2_buf_16`` only
repeater spacing                             at most 650 um of straight line
clock wire of 650 um                         about 94 fF and 1.7 kOhm at slow
stage delay of a 650 um segment, slow        0.16 to 0.20 ns
spine from the pin (39.7, 0) to the hub      root and three segments
branches to the eastern region roots         one or two segments
region root                                  ``sg13g2_buf_16``
===========================================  ===========================================

A 500 um spacing gave four spine segments and a mean register insertion
about 0.07 ns later, with no trunk pin slew above 0.2 ns at slow in either
case (run 020).

The subtrees below the roots are sized for power as in release 1.2, when
the release 1.1 tree spent 11.1 mW of 23.8 mW at the workload in 1,284
buffers with leaves of about three sinks. The builder's settings are
derived in the following table.

================================  =========================================
Quantity                          Value
================================  =========================================
sinks a leaf, at most             8, the kit's fanout limit
clock pin of a flop               2.9 fF at typical
leaf of 8 flops, 80 um across     23 fF of pins and about 250 um of wire
                                  (36 fF), 60 fF in all
``sg13g2_buf_2`` at 60 fF         about 0.13 ns output slew at typical
leaf slew aim of the tree         0.13 ns, which keeps every clock pin
                                  under 150 ps at typical
leaf cluster diameter             80 um
buffers of the upper levels       ``sg13g2_buf_4`` and ``sg13g2_buf_8``,
                                  ``sg13g2_buf_16`` at the root only
skew bound given to the builder   0.25 ns; the gated branches are then
                                  balanced by the timer
================================  =========================================

The subtrees are built first. Their leaves, the region roots and the
buffers beside far gates then take the smallest size that keeps every pin
they drive within 0.13 ns at typical, the leaf aim above, and 0.22 ns at
slow. The builder, working below the region roots, had chosen 227
``sg13g2_buf_8`` leaves, and the clock drew 5.65 mW at 125 MHz against
3.59 mW in release 1.3 (run 021); with the leaves and roots sized down it
draws 4.69 mW. Sizing the upper levels down too saved 0.5 mW more but made
the mean latency 0.23 ns later (run 020).

The sized subtrees are then measured by the timer. The registers below
the gates set the target, since a gate can at most hang on its region's
root. Every ungated root (the range input's and the reset synchronizer's
region roots, the spare flops' region root and the root of the ungated
registers in the gated regions) gets ``sg13g2_buf_1`` or ``sg13g2_buf_2``
buffers above it until the mean arrival of its registers lies within 0.04
ns below that target at slow, widened by 13 ps for each pad buffer already
added: routing shortens the estimated wire delays of the tree but not a
pad buffer's cell delay (run 020). The range input sits near the pin and
is ungated, so it takes its delay at its root. The gated-branch balancing
then moves late gates up their region's subtree, never above the region
root or the buffer beside a far gate, and puts delay buffers before early
ones, until each branch lies within 0.05 ns of the register mean. The spare flops are balanced the same way, one flop a branch,
and a spare flop moves up only onto a driver within 350 um, since no
buffer is put beside a far flop later.

Routing shortens the tree's wire delays more than the placement estimate
foresees, and most where wire dominates, so after routing some branches
land early: in the r6 trial of run 020 the spare flops and a bus gate's
branch lay 0.24 ns under the register mean, where sign-off holds every
register within 0.20 ns of it in shift mode. The ECO stage on the routed
database (flow/eco.tcl) therefore reads the extracted arrivals at slow,
and each gated branch, spare flop and ungated root whose earliest register
lies more than 0.13 ns under the mean gets ``sg13g2_buf_2`` delay before
its clock input, about 0.1 ns each, no more than brings its mean to the
register mean; a delay above a region root is named as the trunk's
padding. The repair round that follows routes the changed clock nets
again.

A region root that drives its gates itself feeds every gate more than 150
um away through a buffer beside it, one for gates within 500 um
of each other, such as the two capture gates of a channel. The root's net
then stays short, and the buffers beside far gates that the flow adds after
the balancing find none.

A tree with the limits' 0.6 ns of skew could put the range stream's
flops, which lie near the root, 0.54 ns ahead of the mean, so the port
registers of both streams are checked against the 0.20 ns target at every
corner. The ``hclk`` tree starts at its pin on the south edge and serves
the bus interface beside it. Its ungated registers get a root of their own
too, padded to its gated registers in the same way.

Port budgets count from the mean clock arrival at the registers. The chip top
balances its clock to that mean, which the block's Liberty view reports.

The label store's channel is a fence in which the builder places no cell,
so the fence is taken down while the subtrees are built and put up again
with the same members. A buffer is placed beside each macro's clock pins
before the tree, since the builder drove the channel macros from the far
side of their column and their clock pins read 0.16 ns of slew at typical.

The spare flops stay on the ungated ``clk`` (section 14.2) and draw nearly
all of the spare cells' 0.25 mW at the workload, but every spare flop stays
on the tree that a later metal ECO retimes against.

7.3 Clock gates
---------------

Every clock gate is an ``sg13g2_slgcp_1`` behind ``ccl_clock_gate``, with
``scan_en`` on its test enable (``SCE``). The gates are placed beside the
units they serve, and their outputs get their own subtrees.

Besides the five unit gates, 23 gates serve registers that load rarely, as
the following table gives. Each opens on its register's load condition, and
the register keeps that condition in its ``always_ff``, so a gate that stays
open changes nothing. All of them take ``clk`` or ``hclk`` directly. The label
store's register gates do not hang off the unit's gated clock, because the
tree builder misjudged gates in series and put their registers over 1 ns
ahead of the rest of the tree; the bank captures' enables therefore include
the unit gate's enable. The gates of
the bus registers that ``hresetn`` resets also open while ``hresetn`` is low,
so that these registers see clock edges in reset like the rest of the bus
interface.

======================================  =====  ========================================  =====
Registers                               Clock  Enable                                    Flops
======================================  =====  ========================================  =====
``beam_h``, ``beam_v``,                 hclk   write strobe of the register, or reset    32
``strong_thresholds``,                                                                   each
``weak_thresholds``
applied set                             hclk   ``apply``, or reset                       128
configuration holding register          hclk   ``start``                                 128
core copy ``cfg``                       clk    ``copy``                                  128
waiting status                          clk    ``status_valid``                          54
status holding register                 clk    ``start``                                 54
status snapshot                         hclk   ``copy``, or reset                        54
label store packing slot 0 to 4         clk    ``store_valid`` in that slot              10
                                                                                         each
label store bank, address and last      clk    word write or fetch                       13
label store write data                  clk    word write                                60
label store bank capture 0 to 5         clk    capture of that bank, unit gate open      60
                                                                                         each
======================================  =====  ========================================  =====

Slot 3's gate also opens for the last label of a frame, which goes straight
to the write data, so that every slot's enable comes from flops alone.

7.4 Resets
----------

``rst_n`` is asserted asynchronously and released through ``ccl_reset_sync``.
It reaches only the clear pins of that synchronizer, whose output resets the
core. The synchronizer's two flops stand beside ``rst_n`` (section 6.4). ``hresetn`` is released synchronously to ``hclk`` by the bus and resets
the bus interface directly, so its release is timed as recovery and removal
against the 9.0 ns bus budget. With ``test_mode`` at 1 the synchronized core
reset is held inactive. The reset lengths and outcomes are in the interface
specification, section 6.2.

7.5 Early macro clocks
----------------------

At 125 MHz two macro reads take most of the cycle at slow: the equivalence
table's port A (clock to output 7.85 ns with the late derate) and the label
store banks (about 6.7 ns). The table's port A is read in every cycle of pass
one, and the specification bounds the look-up to four cycles ahead of use,
which the pipeline already uses, so neither a multicycle path nor a deeper
look-ahead is open there. Both macros get their clock early instead, by a
skew that the flow schedules after the tree (flow/clock.tcl,
``advance_macro_clock``):

- From release 1.4 the input of the table's own clock buffer is moved onto
  the trunk (section 7.2), onto the trunk nets above the register that
  captures its worst read, from the lowest up, until that read has 0.25 ns
  of slack at slow with the placement's wires and the macro's clock leads
  the mean arrival of its own capture registers by at least 1.09 ns, the
  lead of release 1.3 (0.35 ns of slack and 0.36 ns of lead for the banks,
  whose reads lost 0.1 to 0.2 ns more to routing in the trials of run 014).
  Where no tap meets both, the tap of the best read slack is kept and the
  flow reports the shortfall. A buffer always stands between the trunk net
  and the moved pin, so no gate hangs on a trunk net.
- The six banks are clocked by the label store's gated clock, so their
  buffers cannot simply move up the tree: above the unit's gate they would
  lose their gating, and moving the gate itself would drag its 105 registers
  early, which the gated-branch balancing then undoes. The RTL therefore
  gives the banks a gate of their own, ``u_memory_gate``, with the unit
  gate's enable, which clocks the six macros alone. Its clock input moves up
  the tree in the same way, and the gated-branch balancing leaves it out by
  name. Both gates open in the same cycles, so the banks see the clock
  edges that they saw before; ``make bench-srams`` counts them. From
  release 1.4 the gate stands between the two store columns' region roots
  and drives the six macro clock buffers through one line a column, a
  ``sg13g2_buf_8`` beside the gate and a ``sg13g2_buf_16`` halfway to the
  column's buffers. A built subtree below the gate zigzagged over both
  columns in four levels and left the banks no lead (run 020).

A tap high in the tree lies far from the macro: the first such tap, a wire of
1.4 mm from a buffer of the second level, loaded half the tree, raised its
insertion by 0.5 ns and put 0.30 ns of slew at typical on the banks' gate (run
014). The wire from a tap's driver to the moved pin is therefore repeated by
``sg13g2_buf_16`` cells every 600 um at most, on the straight line between
them, and at least one buffer stands there. With ``sg13g2_buf_8`` every 350 um
the table's early clock lost 0.45 ns of its lead to routing (run 020). After
the early clocks, a clock gate more than 300 um from its driver gets a buffer
beside its clock input, and a clock net whose gates read more than 0.12 ns of
slew at typical, or any of whose pins reads more than 0.22 ns at slow, with
the placement's wires gets a ``sg13g2_buf_16`` driver. The 0.22 ns leaves a
margin to the tree's 0.25 ns limit for routing.

An early macro clock takes from the macro's inputs what it gives the read:
the table's port A address and enables and its port B writes, and the
banks' addresses, data and enables, whose setup at slow is up to 0.97 ns
(``A_MEN``, ``A_WEN``). Repair after the tree times them against the early
clock, and the early clock eases their hold. The macro clock arrivals by
corner are in the run records and the integration notes.
scripts/check_clock.tcl reports each early macro's lead over the register
mean at every corner, holds every other macro within 0.40 ns of it, and holds
every sink of the tree, the early macros and the clock gates included,
within 0.6 ns at slow, which no layout meets (section 7.2).

8 Modes and corners
===================

From release 1.3 the block has two speed grades, which share one floorplan,
one netlist and one GDS for each layout: ``clk`` at 10 ns (100 MHz) and at
8 ns (125 MHz) in the functional mode, with the port budgets of section 9.
``hclk``, scan shift and every other limit are the same in both. The four
final layouts are signed off at both grades, as eight levels.

Two modes are timed. In ``func``, ``scan_en`` and ``test_mode`` are held at 0
by case analysis. In ``shift``, ``test_mode`` is held at 1 and ``scan_en`` is
left free, so that its own transitions are timed, and both clocks run at
40 ns. Every mode is timed at the corners of the following table, with 5%
on-chip variation, early and late, on cells and nets.

=====================  ======================  ========================  ===========
Corner                 Cells                   Parasitics                Checks
=====================  ======================  ========================  ===========
``slow_1p08V_125C``    slow, 1.08 V, 125 C     maximum RC                setup, hold
``typ_1p20V_25C``      typical, 1.20 V, 25 C   nominal RC                setup, hold
``fast_1p32V_m40C``    fast, 1.32 V, -40 C     minimum RC                setup, hold
=====================  ======================  ========================  ===========

The kit's SRAM views for the fast corner are characterized at -55 C and serve
the -40 C corner.

9 Port budgets
==============

Every output is driven by a flop and every stream input reaches its flops
through at most one level of enable logic. ``rng_ready`` comes from the skid
buffer's own flop, and ``lbl_ready`` loads the output register and pops the
output FIFO. The bus inputs are the exception, because a zero-wait read
decodes ``haddr`` and selects the register into the ``hrdata`` flops in the
address phase's cycle. ``hreadyout`` and ``hresp`` never change, but they are
registered like the other outputs, and synthesis must keep those two
registers or the ports become tied constants. Each port has its own buffer. Inputs are driven by an
``sg13g2_buf_4`` and outputs load 20 fF.

The top budgets its on-chip core streams as a share of the cycle, so from
release 1.3 the constraints give each stream budget as a share of the
``clk`` period (constraints/ccl_func_common.sdc, read by one small file for
each revision and grade). The following table gives the budget outside the
block and the time left inside it at the slow corner (period, less the
budget and the setup uncertainty, taking the larger ``hclk`` uncertainty in
shift), at 100 MHz and, after the slash, at 125 MHz. Minimum delays are 0 ns.

==================  =======  ==========================  ==================  ==================
Interface           Clock    Budget each way             Inside, rev A       Inside, rev B
==================  =======  ==========================  ==================  ==================
Range stream        clk      A 40 %: 4.0 / 3.2 ns,       5.7 / 4.5 ns        4.7 / 3.7 ns
                             B 50 %: 5.0 / 4.0 ns
Label stream        clk      A 40 %: 4.0 / 3.2 ns,       5.7 / 4.5 ns        4.2 / 3.3 ns
                             B 55 %: 5.5 / 4.4 ns
AHB-Lite            hclk     9.0 ns                      10.4 ns             10.4 ns
``hresetn``         hclk     9.0 ns, recovery            10.4 ns             10.4 ns
Every port, shift   both     10.0 ns of 40 ns            29.4 ns             29.4 ns
==================  =======  ==========================  ==================  ==================

``rst_n``, the scan ports in the functional mode and the crossings between
the clocks are bounded to one ``clk`` period (10 ns or 8 ns, from the same
variable as the period) with no hold check, each with its reason in the SDC.
The layout is built and repaired at 125 MHz, where every one of these is the
tighter; hold and the bus side are the same at both grades.

10 Scan
=======

All flops are scan flops, about 3,000 to 5,000 of them, in eight chains. Chain
``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold ``clk``
flops and chain 7 holds ``hclk`` flops, so no chain mixes clocks and no lockup
latch is needed. The flops are swapped for scan flops after the floorplan and
the chains are stitched by location after global placement, with the ``clk``
chains balanced to within a few flops of each other. No chain ends on the
first stage of a synchronizer. The RTL declares the scan ports and ties
``scan_out`` to 0, and the chain lengths are handed over in the integration
notes. A scan shift simulation passes a pattern through every chain.

From release 1.4 ``scan_en`` has a designed tree (flow/scan_enable.tcl).
After the chains are stitched, the enable pins (``SCE`` of every scan flop
and clock gate) are sorted into the clock regions of section 7.2, and each
region gets a branch root (``sg13g2_buf_8``) at the centre of its pins. A
root buffer beside the port's input buffer drives the branch roots, and
repair buffers each branch below its root. After the clock tree, hold at
the fast corner is read on every branch. ``sg13g2_dlygate4sd3_1`` cells go
in front of the root until the branch that needs least has 0.12 ns, and in
front of a branch root for what that branch needs more. The tree's own
cells are kept from repair, which had resized the delay cells and removed
the root in the first trial. In release 1.3, hold repair put a delay cell
at 291 enable pins of flops on late branches.

The enable only changes in shift, whose 40 ns period the shift mode times
at sign-off. The flow's functional constraints free it for hold repair and
give its setup the cycles of one shift period (four at 10 ns, five at
8 ns), and bound its paths to the ``hclk`` flops by that period, since the
delay at the root does not fit a core period.

11 Power grid
=============

The block has one supply, ``VDD`` and ``VSS``, and the macros' ``VDDARRAY!``
is joined to ``VDD``. The grid's layers are given in the following table.

==============  ==============  ==================================================
Layer           Direction       Use
==============  ==============  ==================================================
Metal1          horizontal      standard cell rails
Metal4          vertical        macro supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
Metal5          horizontal      straps across every macro's Metal4 supply pins,
                                25.2 um apart, and the ring
TopMetal1       vertical        straps 2.2 um wide, 75.6 um apart, the ring,
                                the block's supply pins
TopMetal2       none            belongs to the chip top, nothing of the block
==============  ==============  ==================================================

Signals are routed on Metal1 to Metal5 only. The chip top's TopMetal2 straps
cross the block's TopMetal1 straps and feed them at the crossings. The drop
analysis places its feed points at those crossings, on the top's strap pitch
stated in the integration notes (100 um for each net).

The static drop of the chip is limited to 3% of the supply on each rail. The
drops of the top's grid and of the block's grid add, so the limit is shared
between the levels. The block's share is 1.5% on each rail (18 mV at the
typical corner's 1.20 V), from the feed points to the cell rails, and the top
keeps 1.5% from its pads to the crossings. The locked limit of the sign-off
command is 3% and cannot be tightened by the block's configuration, so the
1.5% share is held by scripts/check_ir_share.py, which make signoff runs on
the sign-off's figure (0.22% in run 004).

Metal5 straps over the standard cell rows would stop the via stacks from the
Metal1 rails to TopMetal1, so Metal5 carries supply only over the macros and
in the ring; the rails join TopMetal1 directly.

12 Revision B
=============

12.1 Changes
------------

The chip top's next floorplan places the object tracker above the block.
Revision B serves that floorplan and revision A keeps the current one. Both
are delivered. Revision B changes the items of the following table.

=====================  ===========================  =========================================
Item                   Revision A                   Revision B
=====================  ===========================  =========================================
``lbl_*`` pins         east edge, near the          north edge, over the macro-free span east
                       north-east corner            of the label store
range stream budget    4.0 ns each way              5.0 ns each way
label stream budget    4.0 ns each way              5.5 ns each way
sign-off level         ``ccl``                      ``ccl_revb``
limits                 signoff/ccl.limits.toml      signoff/ccl_revb.limits.toml
=====================  ===========================  =========================================

12.2 ECO limits
---------------

The ECO is a script that runs on the routed revision A database, which make
rebuilds from the frozen RTL and scripts. It is held to the following limits.

- The clock tree is frozen. No clock buffer is added, moved or resized, and no
  clock net gains or loses a pin.
- At most 400 cells are added, resized or moved, counted together.
- A moved port flop stays on its clock leaf.
- The RTL is unchanged, and the result is proved equivalent to the frozen RTL.

The label pins move to the north edge, the label port flops move toward them
where needed, and the range and label paths are resized or buffered to meet
the tighter budgets in the room kept along the west edge and in the north-east
corner. As built, only the label ports' buffers and their antenna diodes moved
(20 cells) into the top row under the new pins. No port flop moved, and no
cell was added or resized (run 101). The count of cells touched is handed over
with the revision.

12.3 Sign-off of revision B
---------------------------

Revision B has its own limits file, signoff/ccl_revb.limits.toml. It does not
include the revision A file, because the first matching port entry binds and
the tighter budgets could not replace the 4.0 ns ones. It carries every other
limit unchanged, the range and label budgets of section 12.1, and a goal that
bounds the sum of cells added, resized and moved to 400. Its configuration
freezes the clock tree and the logic against the routed revision A database.
A run of ``ccl_revb`` on constraints left at 4.0 ns must fail.

13 RTL freeze
=============

The RTL is frozen at commit 0597d3a. The outline of section 5 is replaced by
one computed from the first synthesis of the full RTL: 383,040 um2 of standard
cells, 43,168 um2 more for the scan swap and 1,279,823 um2 of macros, over
0.53, give 3,218,927 um2, which in a 3:2 rectangle snapped to rows and sites
is the core of the following table (runs/001_first_layout.rst derives it).
Later RTL changes need a reason from a report, a review or a failing test.

``EDGE_MULTIPLIERS`` is 12. At 12 the first synthesis gave 28,866 cells and
the placed design 36,021 (3,371 of them ties at the SRAMs' constant pins);
at 6 the frozen RTL synthesizes to 21,050 cells and the workload frame takes
50,136 cycles (``make mult6``), against the estimates of about 21,000 cells
and 50,100 cycles that decided the value. 12 is the value nearer the planned
size that also leaves margin on the frame time.

=======================================  ============================================  ======================
Figure                                   12 multipliers                                6 multipliers
=======================================  ============================================  ======================
``EDGE_MULTIPLIERS``                     12, built                                     6, not laid out
synthesized cells (first)                28,866                                        --
synthesized cells, frozen RTL            27,854                                        21,050
registers, frozen RTL                    2,900                                         2,996
standard cell area, frozen RTL           373,006 um2                                   310,550 um2
run of the frozen RTL figures            ``make synth``, commit 93ccc6a                ``make mult6``, commit
                                                                                       93ccc6a
workload frame (cycles)                  33,862 (run 004)                              50,136 (``make mult6``)
placed cells (final, no fill)            36,021                                        --
standard cell area (final)               497,216 um2                                   --
core outline                             2,199.84 x 1,466.64 um (388 rows of 3.78 um)  --
die                                      2,260.32 x 1,527.12 um                        --
utilization at the scan swap             52.9 %                                        --
utilization, final                       55.1 % (clock tree, hold cells and repair)    --
=======================================  ============================================  ======================

14 Spare cells
==============

14.1 Purpose and mix
--------------------

From release 1.1 the base layout of both revisions carries spare-cell
clusters, so that a change of function after the base layers are fixed needs
new masks for Metal1 to Metal3 only. Every cluster holds the cells of the
following table. The gates are drive 1, which keeps the clusters small. A
long ECO wire gets the cluster's buffer as a repeater.

=================================  =====  ==========================================
Cell                               Count  Use
=================================  =====  ==========================================
``sg13g2_nand2_1``                 2      general logic
``sg13g2_nor2_1``                  2      general logic
``sg13g2_inv_1``                   2      inversion, polarity
``sg13g2_nand4_1``                 1      wide AND (decodes, compares)
``sg13g2_nor4_1``                  1      wide OR
``sg13g2_and2_1``                  1      gating
``sg13g2_or2_1``                   1      gating
``sg13g2_a21oi_1``                 1      AND-OR-invert
``sg13g2_o21ai_1``                 1      OR-AND-invert
``sg13g2_mux2_1``                  1      select, feedback of a new register
``sg13g2_xor2_1``                  1      compare, parity
``sg13g2_buf_1``                   1      repeater on a long ECO wire
``sg13g2_sdfrbpq_1``               1      register, with scan and asynchronous reset
``sg13g2_antennanp``               1      diode for an ECO net that breaks the antenna rule
``sg13g2_tiehi``                   1      ties of the cluster's inputs
``sg13g2_tielo``                   4      ties of the cluster's inputs
=================================  =====  ==========================================

A cluster has 22 cells, 69.4 um of row, and fills 36.5 um of two rows. The
instances are named ``spare_<cluster>_<kind>`` (for example
``spare_12_nand4``, ``spare_12_flop``, ``spare_12_tielo_2``), and the tie
nets ``spare_<cluster>_hi_0`` and ``spare_<cluster>_lo_0`` to ``_lo_3``.

14.2 Ties and the spare flop
----------------------------

Every gate input is tied, and the gate outputs stay open. The inputs of a
cluster share that cluster's own tie cells, and no other cell uses them. The
kit's fanout limit of 8 holds on tie outputs too, so a cluster needs one
tie-high and four tie-low cells rather than one of each (36 tied pins). The
diode rests on a tie-low net until an ECO needs it. Gates, ties and tie nets
are ``dont_touch``, so repair and the flow's tie repair leave them alone
(without that, tie repair gives every tied pin its own tie cell).

The spare flop must be usable without a new clock buffer and without a break
in a scan chain. Its clock pin is on the ungated ``clk``, its scan enable on
``scan_en``, its data input tied low and its reset tied high. It is not
``dont_touch``, because the clock tree builder stops at such a sink. The
chains are stitched after the clusters are placed, so every spare flop is on
a chain, and its output feeds only the next scan input. The tree gives it a
leaf like any other register on ``clk``.

A tie net runs from its tie cell along the cluster's rows and often passes
through the access point of one gate's pin on its way to the next. In a
metal ECO, the wire that a taken gate leaves on such a net would stay
within spacing of the pin that left it. The metal ECO therefore lets the
router move the wire of every tie net that loses a pin, on Metal1 to Metal3,
and the cluster keeps its order and its five ties. Reordering the cluster
so that each tie served only its two neighbours cost four tie cells a
cluster and moved the faults to other pins.

14.3 Count and placement
------------------------

The clusters lie on a regular grid of 220 um by 190 um over the whole
standard-cell area. One grid row runs along the middle of the label store
channel, so that the capture flops there, 290 to 310 um from any row outside
the fence, have clusters of their own. A grid point that falls on a macro, a
halo or a blocked gap beside the store columns moves to the nearest free
place within half a pitch (110 um), and is dropped where there is none. Inside
the grid no point is farther than half the cell's diagonal, 145.3 um, from a
cluster, within the bound of 150 um from any placed logic cell. Of the 80 grid points 58 hold a cluster, 8 of them in the channel,
where the cluster joins the fence's group.

A greedy cover of the 1.0 layout's logic cells would need about 45 clusters.
The regular grid needs 58, because it also covers the empty parts of the
standard-cell area and the edges of the blocked gaps, where a later change
may land. The 58 clusters hold 1,276 cells (3.5 % of the placed cells) and
15,215 um2, which raises the utilization by 0.47 %.

14.4 Place in the flow
----------------------

The clusters are created and fixed after global placement and before the
scan chains are stitched (flow/spares.tcl). A second, incremental global
placement then spreads the cells that the clusters displaced. Without it the
channel's capture cones were pulled apart by legalization and the label store
read paths lost about 1 ns of setup slack (runs/006_spare_cells.rst). The
floorplan check holds the mix, the ties, the open outputs, the spare flops'
clock, enable and chain, and the 150 um cover, measured from the placed and
the final DEF. The scan shift check flushes the chains with the spare flops
on them.

15 Square derivative
====================

15.1 Sources and outline
------------------------

A derivative chip places the block in a square slot with the object
tracker above it, the arrangement that revision B was made for. The
derivative is a new full-mask layout of the same block, built by the same
flow scripts under the layout setting ``square`` (flow/layouts/square.tcl)
in build/square/. Its RTL is the frozen RTL with the release 1.1 all-ones
patch applied by make (build/allones/), as the metal ECO's reference is,
since a new full-mask base takes that change in its RTL. Its bench is the
patched bench of the metal ECO levels. It is built and repaired at 8.0 ns
against revision B's port budgets at 125 MHz
(constraints/ccl_revb_func_125mhz.sdc), and signed off as ``ccl_square``
at 100 MHz and ``ccl_square_125mhz`` at 125 MHz. The base keeps its own
settings (flow/layouts/base.tcl), and its four final DEFs rebuild from
these scripts byte for byte.

The floorplan stage sizes the core from the derivative's own synthesis for
60 % utilization at the scan swap, by the definition of section 5
(standard cells, with every flop counted as its scan twin, and macros,
over the core). The figures of the following table are those of the
first synthesis of the patched RTL (run 024). The estimate from the RTL
freeze, (383,040 + 43,168 + 1,279,823) / 0.60, gave a core of about
1,686 um a side.

==========================================  =======================
Item                                        Value
==========================================  =======================
standard cells after synthesis              375,693 um2
scan swap                                   42,490 um2
macros                                      1,279,823 um2
cells and macros at the scan swap           1,698,006 um2
core for 60 %, square                       2,830,010 um2, 1,682.3 um a side
core, whole rows and sites                  1,681.92 x 1,682.10 um (445 rows)
utilization at the scan swap                60.02 %
margin from die to core                     30.24 um each side
die                                         1,742.40 x 1,742.58 um
die area                                    3,036,271 um2, 12.0 % under the base
==========================================  =======================

The core height is a whole number of rows and the width the nearest whole
number of sites, so the die is square within 0.18 um. The die area, rounded
up to 3,037,000 um2, is the ``die_area_um2`` goal of both derivative
limits files.

15.2 Floorplan
--------------

Two label store columns of 784.48 um need 80 + 1,568.96 + 120 um of core
width, because the wires of the base's shared channels leave only through
the gaps beside the columns (run 001). A 1,682 um core leaves 117 um for
both gaps, and a 37 um column gap holds neither a port register nor a spare
cluster. The derivative therefore stands the label store in one column of
six on the west edge, in three pairs. The upper macro of each pair faces
south and the lower one north, and the two share a capture channel that
opens east to the logic. The channel is sized as in section 6.2: 1,253
cells and 438 delay cells on 36,452 um2 over three channels of 784 um at
half density give 31 um, so the 40 um minimum holds, 65.58 um with the
halos. Pairs stand 24 um apart, two halos. The column is 1,392.78 um high
and ends 289.32 um above the core's south edge.

The macros and pins are placed as in the following table (die
coordinates).

===========================  ============================================  ========================
Item                         Place                                         Pins face
===========================  ============================================  ========================
label store banks 0 to 5     x 30.24, from y 1,521.00 down to y 319.56,    pairs into their
                             flush with the west and north core edges      channels
equivalence table            south-east corner, x 1,026.67, y 30.24        north
range line buffer            south edge, x 526.72, 80 um west of the       north
                             table
label line buffer            east edge, x 1,292.21, y 639.61, 200 um       south, across the
                             above the table's halo                        labeler
``clk``                      south edge, x 39.84                           --
bus, resets, test, scan      south edge, x 60.00 to 467.04, 3.84 um        --
                             pitch
range stream                 west edge, y 104.58 to 229.32, centred        --
                             below the column
label stream                 north edge, x 1,231.20 to 1,304.16, centred   --
                             on the span east of the column
===========================  ============================================  ========================

The south edge cannot also hold the label line buffer: the 108 south pins
take 427 um from the corner, and the range line buffer, the table and the
gaps between them take the rest. The label line buffer therefore stands
beside the labeler, on the east edge with its pins facing the table's, and
the labeler, the table logic and resolve are placed between the two. The
pin script writes the pin order to reports/pin_order.txt, and the hand-off
carries it.

The placement by unit of the derivative's final DEF is given in the
following table, measured as in section 6.1 (run 025, coordinates in um
from the core's south-west corner).

=============================  ======  ==========  ==============  ============  =============
Unit                           Cells   Area (um2)  Box x (um)      Box y (um)    Centroid (um)
=============================  ======  ==========  ==============  ============  =============
``u_range_input``              944     20,020      85 to 1,525     149 to 833    905, 328
``u_range_line``               138     3,456       801 to 943      236 to 769    889, 571
``u_edge_unit``                15,769  176,556     871 to 1,305    792 to 1,363  1,091, 1,065
``u_label_core.u_labeler``     4,090   63,284      920 to 1,229    437 to 679    1,075, 550
``u_label_core.u_label_line``  22      706         768 to 1,458    266 to 588    1,109, 481
``u_label_core.u_table``       112     2,230       911 to 1,516    403 to 505    1,270, 442
``u_label_core.u_resolve``     382     11,959      1,264 to 1,658  425 to 531    1,403, 483
``u_label_store``              2,470   53,968      78 to 833       236 to 1,469  515, 753
``u_pass_two``                 465     10,727      853 to 1,452    421 to 1,669  1,197, 592
``u_frame_control``            205     5,244       1,302 to 1,668  592 to 902    1,541, 833
``u_bus``                      2,446   62,947      1,339 to 1,646  890 to 1,177  1,491, 1,030
spare clusters                 1,496   16,533      --              --            --
clock trees                    883     12,483      --              --            --
repair and hold buffers        5,293   42,047      --              --            --
=============================  ======  ==========  ==============  ============  =============

The placer kept the pixel path from the range input beside its line buffer
to the labeler between the table and the label line buffer, and put the
edge unit north of them, east of the column's middle pairs. The label
store's logic lines the column's east edge at the channels' mouths. Two
units lie away from the plan. The bus interface stands in the east half
of the core, beside the configuration it feeds, about 1.4 mm from its pins,
which its 9.0 ns budgets in a 20 ns ``hclk`` cycle allow. Pass two stays
beside resolve and the labeler, whose results it reads, and reaches the
label port registers under the label pins through register-to-register
paths of a whole cycle. The south-west corner below the column holds the
range capture registers, the reset synchronizer and the spare clusters
there, and is otherwise empty.

The SRAM abstracts end each Metal2 signal pin 0.26 um inside the macro and
resume its column as an obstruction at 0.52 um, while the macros' GDS
carries the metal through. On the derivative, whose last store pins are
reached from the side, a tie's strap in that gap came 0.045 um from the
next pin's column (M2.b at sign-off, run 025). The macro stage therefore
blocks Metal2 in the gap of each pin column (2,892 boxes).

15.3 Clock
----------

The tree of section 7.2 is built on the derivative by query. The regions
are set by each layout. The derivative's are range, edge, store (the six
banks' capture gates, one column), core, pass, label, bus, reset and spare.
The label port registers (``u_pass_two.lbl_*`` and ``u_pass_two.frame_sent``,
21 flops on the ungated clock) are packed under the label pins and form the
label region, whose root stands at their centre and is padded like the
range root. With them in the pass region, that region's root would land
most of the way to the north edge and feed pass two's gate through a
single buffer over more than 1 mm (design review, section 7, Q2).

The differences from the base are the following.

- The store root stands 22 um off the column's east edge, level with its
  capture gates, where the channels open, rather than under the column.
- The spine runs 1,973 um from the ``clk`` pin to the hub. At the base's
  650 um spacing it needed a fourth repeater for 23 um, so the derivative
  spaces its repeaters at up to 700 um. A repeater drives that length in
  about 0.15 ns at slow with 0.08 to 0.12 ns of slew. The mean insertion
  fell by 0.08 ns (run 025).
- Clock gates of 100 registers or more stand at the centroid of their
  registers. Placement had left the edge unit's gate 444 um and the label
  store's 663 um from their registers, and the edge unit's branch was
  0.585 ns late at the first balancing round, so the other branches were
  delayed to meet it. With the gates at their registers the mean
  insertion fell by another 0.14 ns and the skew by 0.08 ns (run 025).
- The banks' gate drives one line for each pair of the column. One line for
  all six left the bottom pair's clock buffer at 0.246 ns of slew at slow
  against the 0.25 ns limit.

The early macro clocks of section 7.5 are planned on the trunk in the same
way. The table's clock buffer taps the spine and leads the register mean
by 1.16 ns at slow, and the banks' gate taps the store branch and leads by
0.46 to 0.53 ns, each judged against its own capture registers. With the
gates, these leads put the square's skew over every sink at 1.382 ns
(section 7.2).

The ECO stage of the derivative reads the constraints again after it
delays early branches and after each extraction, so that the port delays
count from the tree as it stands. With the reference of the stage's start,
the output hold of the label port registers was 0.027 ns short of the
ECO's own figure. The base keeps the reference of the stage's start.

15.4 Power grid, ties and spares
--------------------------------

The grid of section 11 is derived for the square by query: the ring between
die and core, TopMetal1 straps every 75.6 um from the core's west edge, and
Metal5 straps over the macros. The derivative's feed points for sign-off,
in signoff/ccl_square.power.toml, are the crossings of the top's TopMetal2
straps with the block's TopMetal1 straps, generated from its DEF by
scripts/power_sources.py (408 for VDD and 425 for VSS).

The SRAM ties are shared as in section 3.4 (263 ties on 1,825 pins, 62 in
each channel, none across a channel), and the logic ties as in the base
(303 ties on 1,562 pins). The spare clusters have the base's mix. One stands
beside the range pins and one beside the label pins, and the rest lie on a
grid of 220 um by 157.4 um, whose row pitch divides the channels' pitch of
472.2 um so that a row runs along each channel; 66 of the 88 grid points
hold a cluster.

16 Derivative with a 1024-word label store
==========================================

16.1 Sources and outline
------------------------

A cost-down derivative of the chip keeps revision A's place for the block
and takes the kit's 1024-word single-port macro for the label store: three
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` banks (784.48 x 336.46 um, 791,838 um2
together) in place of the six 512-word banks of section 3 (900,601 um2).
This departs from the memory list of the specification by design. The
derivative is a new full-mask layout of the same block, built by the same
flow scripts under the layout setting ``store1024``
(flow/layouts/store1024.tcl) in build/store1024/, and signed off as
``ccl_store1024`` at 100 MHz and ``ccl_store1024_125mhz`` at 125 MHz on one
layout built and repaired at 8.0 ns. It keeps revision A's sides and port
budgets (constraints/ccl_store1024_func.sdc and
constraints/ccl_store1024_func_125mhz.sdc, which add the read exception of
section 16.4 to those of section 9).

Its RTL is the release 1.1 RTL (the frozen RTL with the all-ones patch),
with the label store on three banks: word ``w`` lies in bank ``w[11:10]``,
2,731 of the 3,072 words are used, and the new macro stands behind a wrapper
like the other SRAMs (``ccl_sram_1p_1024x64``). make builds these sources
from eco/allones and eco/store1024 into build/store1024/src; rtl/ stays as it
is. The only other change is the two-cycle bank read of section 16.4.

The floorplan stage sizes the core from the derivative's own synthesis,
3:2 wide, for 53 % utilization at the scan swap by the definition of
section 5. The figures of the following table are those of its first
synthesis (run 029).

==========================================  =======================
Item                                        Value
==========================================  =======================
standard cells after synthesis              360,651 um2
scan swap                                   39,903 um2
macros                                      1,171,047 um2
cells and macros at the scan swap           1,571,601 um2
core for 53 %, 3:2                          2,965,285 um2
core, whole rows and sites                  2,109.12 x 1,406.16 um (372 rows)
width against 1.5 times the height          -0.12 um
utilization at the scan swap                52.99 %
margin from die to core                     30.24 um each side
die                                         2,169.60 x 1,466.64 um
die area                                    3,182,022 um2, 7.8 % under the base
==========================================  =======================

The die area, rounded up to 3,183,000 um2, is the ``die_area_um2`` goal of
both derivative limits files.

16.2 Floorplan
--------------

The label store stands in the north of the core as in the base. Banks 0
and 1 form a pair in a column at the north-west corner, bank 0 at the top
facing south and bank 1 below it facing north, and the two share one
capture channel. The channel is sized as in section 6.2: 423 cells and 148
delay cells on 12,191 um2 over one macro width at half density give less
than the 40 um minimum, so it is 65.58 um with the halos. The pair stands
80 um off the west edge and bank 2 stands 120 um east of it, at the north
edge with its pins south to the logic, because the channel's wires leave
through these gaps (run 001). Both gaps take no cells, from the pair's lower
edge less its halo to the core's top. The line buffers and the table stand
on the south edge with their pins north, as in the base, and the 40 um gap
between the line buffers takes no cells either, since a cell there lay 153
um from the nearest spare cluster.

The macros and pins are placed as in the following table (die
coordinates).

===========================  ============================================  ========================
Item                         Place                                         Pins face
===========================  ============================================  ========================
label store banks 0 and 1    x 110.24, y 1,099.94 and 697.90               into their channel
label store bank 2           x 1,014.72, y 1,099.94, at the north edge     south
equivalence table            south-east corner, x 1,453.87, y 30.24        north
range line buffer            south edge, x 493.97                          north
label line buffer            south edge, x 953.92, 40 um east of the       north
                             range line
``clk``                      south edge, x 39.84                           --
bus, resets, test, scan      south edge, x 60.00 to 467.04, 3.84 um        --
                             pitch
range stream                 west edge, y 294.00 to 418.74, centred        --
                             below the label store
label stream                 east edge, y 1,354.92 to 1,426.74, from its   --
                             north end
===========================  ============================================  ========================

Centred on the west edge, the range pins would span y 669 to 794, beside
the pair's west gap, which starts at y 686; the range capture registers and
their spare cluster would then fall in the gap (design review, section 8,
M2). The pins are therefore centred between the core's south edge and the
pair's lower edge less its halo.

Registers are held by their pins as in the base (section 6.1), and on the
derivative two more groups are:

- the 21 label port registers (``u_pass_two.lbl_*``,
  ``u_pass_two.frame_sent``), packed beside the label pins at the east edge;
- the bus interface's ``hclk`` side, 355 registers (the AHB-Lite registers,
  the configuration's holding register and the status snapshot), packed on
  every second row above the bus pins. Placement had left the whole bus
  interface 0.7 to 0.9 mm east of its pins, beside the configuration that
  it feeds. The handshakes' ``clk`` side stays with that logic, and the
  paths between the two sides are the crossings of section 7.4.

The placement by unit of the derivative's final DEF is given in the
following table, measured as in section 6.1 (run 029, coordinates in um from
the core's south-west corner; the column of the base's plan regions is
left out).

=============================  ======  ==========  ==============  ============  =============
Unit                           Cells   Area (um2)  Box x (um)      Box y (um)    Centroid (um)
=============================  ======  ==========  ==============  ============  =============
``u_range_input``              960     20,122      67 to 1,310     183 to 323    510, 254
``u_range_line``               140     3,487       574 to 704      157 to 232    638, 184
``u_edge_unit``                15,903  177,797     568 to 1,235    285 to 716    901, 490
``u_label_core.u_labeler``     4,056   63,130      1,312 to 1,602  455 to 799    1,468, 618
``u_label_core.u_label_line``  11      644         1,293 to 1,371  357 to 663    1,327, 554
``u_label_core.u_table``       109     2,232       1,486 to 1,844  403 to 550    1,644, 472
``u_label_core.u_resolve``     378     11,935      1,426 to 1,754  410 to 527    1,626, 458
``u_label_store``              1,621   36,912      214 to 1,486    932 to 1,053  1,008, 995
``u_pass_two``                 458     10,625      1,494 to 2,058  962 to 1,348  1,684, 1,022
``u_frame_control``            210     5,278       1,161 to 1,347  244 to 444    1,283, 320
``u_bus``                      2,491   63,181      133 to 1,250    36 to 297     503, 156
spare clusters                 1,210   13,372      --              --            --
clock trees                    846     11,449      --              --            --
repair and hold buffers        3,675   30,037      --              --            --
=============================  ======  ==========  ==============  ============  =============

The boxes hold the middle 90 % of each unit's cells. The pixel path runs
from the range input beside its line buffer through the edge unit in the
middle to the labeler, the table logic and resolve above the table. The
label store's logic lines the pair's channel and bank 2's pin edge, and pass
two stands between bank 2 and the label port registers in the north-east
corner. The bus interface's box reaches east because its ``clk`` side feeds
the edge unit's thresholds.

16.3 Clock
----------

The tree of section 7.2 is built on the derivative by query. Its regions
are range, edge, store_west (the capture gates of banks 0 and 1),
store_east (bank 2's), core, pass, label, bus, reset and spare. Three
settings differ from the base's, each for a cause seen in run 030:

- The label port registers form a region of their own, as on the square.
  In the pass region they drew its root 1.3 mm from the spine, into the
  north-east corner.
- The hub stands at the register-weighted centre of the spine's region
  roots rather than at their plain centre. The small store, pass and label
  regions drew the plain centre north-east, the spine then ran 2,173 um,
  and the edge and core regions, 1,371 of the 2,299 registers, hung 268
  and 518 um off it.
- The trunk's repeaters stand up to 1,000 um apart, so the spine of 1,919
  um to the hub has two. The largest slew at any clock tree pin is then
  0.236 ns at slow (own check, within 0.25 ns), and the mean insertion fell
  by 0.12 ns against 650 um.

Both store regions' roots and the first buffer of each bank clock line are
kept out of the channel's fence. Every sink of the store_west region and
of its bank line faces the channel, and the fence update had drawn them in:
the region root then lay 375 um from its sinks, and the banks' gate could
not drive the wire to the line's first buffer (0.49 ns of slew at slow).
The ECO stage reads the constraints again after each extraction, as on the
square, since the registers by their pins left the final hold 0.017 ns
short of the ECO's own figure otherwise.

The early macro clocks of section 7.5 are planned as in the base. The
table's clock buffer taps the spine and leads the register mean by 1.15 ns
at slow, and the banks' gate taps the store_west branch and leads by 0.76
to 0.80 ns at slow. With the gates, these leads put the derivative's skew
over every sink at 1.576 ns (section 7.2).

16.4 Label store read
---------------------

The 1024x64 macro's read is 0.87 ns slower than the 512x64's at slow, 0.91
ns with the 5 % derate, and the derivative's bank read missed a one-cycle
budget at 125 MHz. With the base's tap, a bank lead of 0.64 ns at slow,
the flow's timer gave -0.059 ns for the worst read into ``bank_capture``
(run 030), so +0.30 ns would need a lead of about 1.0 ns, and 1.15 to 1.20
ns by the estimate of the review (section 8, M1). Below the store branch,
the banks' gate, its lines and the macro clock buffers take about 0.77 ns
at slow, so no tap of the bank clock structure gives that lead, and the
gate's enable would lose it one for one.

The derivative's bank read therefore takes two cycles. A read issued on
clk edge N is captured into its bank's capture register on edge N+2, and
no bank is enabled on edge N+1: a ``read_wait`` stage sits between
``memory_read`` and ``capture_pending``, and a fetch waits while it is set.
The constraints give every path through a bank's data outputs a multicycle
of two for setup and keep its hold on the launching edge. The derivative's
SRAM monitors assert, in every run with the monitors on, that no bank is
enabled on the edge after a read and that the read bank's capture register
loads on the second edge (doc/verification.rst, section 10). The frame of
the release 1.1 bench's workload takes 33,863 cycles against 33,862 on the
one-cycle read, since only the first word of pass two waits one cycle more;
the labels at the ports are those of the release 1.1 RTL for every input.

16.5 Power grid, ties and spares
--------------------------------

The grid of section 11 is derived by query as for the square. The
derivative's feed points for sign-off, in signoff/ccl_store1024.power.toml,
are the crossings of the top's TopMetal2 straps with the block's TopMetal1
straps (450 for VDD and 420 for VSS). The SRAM ties are shared as in section
3.4, 170 ties with 31 on each bank, none across the channel, and the logic
ties as in the base (260 ties on 1,383 pins). The spare clusters have the
base's mix. Two stand beside the range pins and one beside the label pins,
and the rest lie on the base's grid of 220 um by 190 um; 55 clusters in
all hold the 150 um cover.

17 Interrupt ECO
================

17.1 Change and start layouts
-----------------------------

Release 1.7 adds a frame interrupt to the metal ECO layouts of both
revisions: the output ``irq``, the register IRQ_ENABLE at offset 0x24 and
STATUS.FRAME_DONE (interface specification, section 5.4). The RTL change
is a patch over the release 1.1 RTL (eco/irq/rtl.patch) and lies in the bus
interface alone. It adds four ``hclk`` registers reset by ``hresetn``
(``frame_done``, ``irq_enable[1:0]`` and ``irq``) and changes the read data
of ``hrdata[0]``, ``hrdata[1]`` and ``hrdata[9]``.

The change is made by one ECO stage (eco/irq_eco.tcl) on the routed metal
ECO database of each revision, build/metal_eco/ and build/revb_metal_eco/,
into build/irq_eco/ and build/revb_irq_eco/ (``make irq-eco`` and ``make
revb-irq-eco``). The interrupt levels keep what their start layouts were
signed off with, the all-ones change included, and sign-off freezes their
ports, pins, pin order, outline and clock tree against the start layout,
with ``irq`` and the four new flops as the only exceptions. The change
cannot be made in metal alone, for the following reasons.

- The new registers are on ``hclk`` with the bus reset, and every spare
  flop is on the ungated ``clk`` with its reset tied (section 14.2).
- The cones need about 40 new gates, many of kinds that the spare mix does
  not hold (``a22oi``, ``a221oi``, ``nand3``).
- ``irq`` needs a pin on Metal4 beside the bus pins, above the Metal1 to
  Metal3 masks of a metal ECO.

New cells are therefore placed in the rows and the respin takes every
mask. Each revision is changed from its own netlist, because the
revisions name their nets differently.

The following picture shows the ECO area of revision A, drawn by ``make
eco-picture`` from the layout of run 032.

.. image:: ccl_irq_eco_layout.png
   :width: 640

17.2 ECO limits
---------------

The ECO is held to the following limits. The stage itself stops on a
changed clock net or clock cell and on more than 200 cells touched, and
the own checks and sign-off hold the rest.

- No clock buffer is added, moved or resized. No clock net gains or loses a
  pin, except that the joined ``hclk`` leaves gain the new flops' clock
  pins.
- Every cell of the start layout is locked, so none is resized or moved.
  Only cells of the replaced cones are removed, never a spare cell, a diode
  or a register.
- At most 200 cells are added, resized, moved and removed, counted
  together.
- Every spare cell keeps its master, place and nets, and no other cell
  joins a spare tie net.
- The result is proved equivalent to the interrupt RTL.

The 200-cell bound is set against the cells that the change needs, as the
following table gives. The counts are those of run 032, equal on both
revisions. The ECO's endpoints are the 80 data, scan and reset pins of
the 20 flops whose hold the stage repairs (section 17.8).

=======================================================  ======
Item                                                     Cells
=======================================================  ======
cones of the changed and new points, to registers        140
the same cones, cut at proven layout nets                40
new scan flops                                           4
``irq`` port buffer                                      1
cells of the replaced cones removed                      15
expected, before hold and antenna repair                 60
one delay cell at each of the 80 ECO endpoints           80
expected with that hold repair                           140
bound                                                    200
=======================================================  ======

Cones copied whole to their registers would add 140 cells before any
hold repair, and copying all 32 read data cones would cost more (design
review, section 9, F3), so the cones are cut at layout nets of proven
equal function (section 17.3). Cut, the change leaves room for a delay
cell at every endpoint of the ECO and 60 cells more.

17.3 Changed registers and cones
--------------------------------

scripts/eco_cones.py compares the synthesized netlists of the release 1.1
RTL and of the patched RTL point by point. A point is the next state of a
register or an output, with both netlists cut at their registers and
macros. A point whose cone has the same structure in both netlists
(buffers passed through, drive strengths ignored) is equal without a proof.
The other points form one miter, SAT sweeping merges every output that it
proves constant 0, and each output left gets one SAT call of its own. A
point that neither settles stops the script, and so does a changed point
that is not a register's data input. The counts are given in the following
table (run 032, equal on both revisions).

=========================  ==============================================
Points                     Count
=========================  ==============================================
compared                   11,277
equal by structure         8,600
proven equal               2,674
changed                    3, the data inputs of ``hrdata[0]``,
                           ``hrdata[1]`` and ``hrdata[9]``
new registers              4
new ports                  1
=========================  ==============================================

The cones of the changed and new points are then cut. A net of these
cones whose values under 256 random patterns equal those of a layout net
is a candidate, and each candidate pair is proven in a miter of the same
kind. A cone ends at a register or macro output, an input port, a constant
or a proven layout net. Nets driven by spare cells or registers are never
candidates, so the spare clusters stay whole. In run 032, 95 of 102
candidates were proven, and 40 of the 140 cone cells remain to be copied.

Each new load is connected to the copy of its signal, buffered copies
included, with the most room under the fanout limit of 8, so no driver of
the layout is loaded past the limit. An input port is read after its port
buffer, as the layout's own logic reads it, and its own net is taken only
where every buffered copy is full. The changed registers take their new
data nets, and their old data nets are kept for the sweep (section 17.7).

17.4 New registers and clock leaves
-----------------------------------

The new registers are ``sg13g2_sdfrbpq_1`` scan flops. Each takes its
reset from the nearest bus register reset net, with room under the fanout
limit, that traces to ``hresetn`` through buffers only.

No clock buffer may be added, so each new flop joins an existing leaf. The
stage traces the ``hclk`` tree from its pin through buffers only, and a
leaf is a net whose loads are all registers. Leaves below a clock gate are
never taken. 438 of the 498 ``hclk`` flops sit behind the seven gates of
the bus interface (section 7.3), and a new flop there would miss the writes
and snapshots that arrive while its gate is closed. The free places on the
ungated leaves are counted before any edit, and the stage stops if they
are fewer than the new flops. They are derived in the following table (run
032, equal on both revisions).

=====================================  =====
Item                                   Value
=====================================  =====
``hclk`` flops                         498
behind clock gates                     438
on the ungated root                    60
ungated leaves                         11
places at 8 sinks a leaf               88
full leaves                            4
leaves with room                       7
free places                            28
new flops, at most two on a leaf       4
=====================================  =====

The 28 free places hold the four flops, so no leaf buffer was needed.

A leaf is taken only where the largest slew at its sinks is under 0.20 ns
at slow, which keeps 0.05 ns of the 0.25 ns clock limit (section 7.2) for
the new clock pins and their wire. The leaves nearest the changed
registers are taken first, and each new flop is placed among its leaf's
sinks. A flop by the ``irq`` pin would lie 400 to 600 um from every
``hclk`` leaf (design review, section 9, F1), so the ``irq`` flop stands
with the other bus registers and its output is carried to the pin (section
17.6). The joined leaves are given in the following table (run 032, equal
on both revisions). Slew is the largest at a sink of the leaf at slow, and
hold and setup are the worst over the data, scan and reset pins of its
sinks after the ECO.

=====================================  =======  ===========================  ===============  ==========  ==========
Leaf                                   Sinks    New flops                    Slew (ns)        Hold,       Setup,
                                                                                              fast        slow
=====================================  =======  ===========================  ===============  ==========  ==========
``clknet_leaf_3_clknet_flops_hclk``    5 to 7   ``frame_done``, ``irq``      0.109 to 0.127   +0.315 ns   +8.472 ns
``clknet_leaf_1_clknet_flops_hclk``    7 to 8   ``irq_enable[0]``            0.115 to 0.131   +0.250 ns   +8.616 ns
``clknet_leaf_7_clknet_flops_hclk``    1 to 2   ``irq_enable[1]``            0.041 to 0.053   +0.601 ns   +7.983 ns
=====================================  =======  ===========================  ===============  ==========  ==========

The leaf that took two flops rose by 0.018 ns, well inside the 0.05 ns
kept for it.

17.5 Scan chain 7
-----------------

Each chain is traced from its scan input to its scan output through
buffers, and through inverters too, since repair turned some scan links
into inverter pairs, twelve cells deep at most. The new flops go into chain
7, the ``hclk`` chain, between the pair of neighbours nearest them that are
joined without a buffer, in nearest-neighbour order from the upstream one.
Each takes its scan enable from the nearest enable net of the chain with
room under the fanout limit. In run 032 the new flops follow
``u_bus.u_ahb_regs.beam_h[15]`` and precede ``u_bus.u_ahb_regs.beam_h[0]``
on both revisions, and chain 7 grows from 498 to 502 flops. The stage
writes the chain lengths before and after, and the scan shift check takes
its lengths from that report.

17.6 Interrupt pin and port path
--------------------------------

``irq`` is placed on the south edge one bus pin pitch east of the last bus
pin, ``scan_out[7]``, with the bus pins' layer and size. No other pin
moves, so the pin order only gains ``irq`` after the bus pins. Its port
path is built like that of ``hrdata[0]``. It has the same buffer masters in
the same order, spread along the way from the ``irq`` flop to a port
buffer above the pin at the height of ``hrdata[0]``'s port buffer. In run
032 that path is one ``sg13g2_buf_1`` on both revisions. The stage reads
constraints/ccl_irq_func.sdc after the grade's constraints once the pin
exists, so ``irq`` is timed against ``hclk`` at its 9.0 ns budget from
then on.

17.7 Sweep
----------

The sweep starts from the old data nets of the changed registers and walks
back. A cell is removed only when no load of its output is left, diodes
aside, and its input nets are then visited in turn. Spare cells, diodes
and registers are never removed, and a diode on a swept net stays in place.
A sweep of every cell without loads would also take the spare gates, whose
outputs are open by design (design review, section 9, F4). In run 032 the
sweep removed 15 cells on each revision.

17.8 Placement, routing, hold and antennas
------------------------------------------

New cells start at the centre of the changed registers and are legalized
with every other cell locked. Fill cells are taken out before and placed
again after, so the fill changes only where new cells displace it. Every
net on a new cell's pins and every net that an edit touched loses its wire
and is routed again, incrementally in global routing and then in detailed
routing on Metal1 to Metal5.

The stage times revision A with its 125 MHz constraints and revision B
with its own, the tighter grade of each (section 9). Hold is read at fast
on extracted wires. The ECO's own endpoints are the data, scan and reset
pins of the new flops, the changed registers, the chain's next flop and
every sink of a joined leaf. An endpoint under 0.1 ns of hold slack gets a
delay cell by its pin (``sg13g2_dlygate4sd1_1`` where more than 0.06 ns is
missing, ``sg13g2_buf_1`` otherwise). The repairer runs only where a path
misses hold outright, with every cell of the start layout held, so the
rest of the layout keeps the hold that it had. Each round is legalized,
routed and extracted again, three rounds at most. Antennas are then
checked and repaired with ``sg13g2_antennanp`` diodes, also three rounds at
most.

In run 032 neither revision needed a hold cell or a diode, and the router
ended with no violations. Over the whole layout the stage's timer gave a
worst setup slack of +0.584 ns on both revisions and a worst hold slack of
+0.085 ns on revision A and +0.086 ns on revision B.
