.. ============================================================================
.. 025_square_closure.rst : clock and closure trials of the square
.. ============================================================================

==================================
025 Square clock and closure
==================================

1 Design
========

Each trial is a whole build of the square derivative (``make square``,
eight threads) from the floorplan of run 024, with the change named in the
table below; a trial keeps the changes before it. The clock figures are
those of scripts/check_clock.tcl on the routed database (midpoint of early
and late arrival at slow, every register), the tree pin slew that of
scripts/check_clock_slew.tcl, and the setup and hold the flow's own at 8 ns,
where sign-off's are given where it ran.

2 Trials
========

The first layout (r1) put the mean ``clk`` insertion at 2.213 ns at slow
(2.324 ns by sign-off's late arrival), over the 2.2 ns target. Three causes
were read from the paths and the balancing log.

- The spine from the ``clk`` pin to the hub ran 1,973 um, 23 um over three
  repeaters at 650 um, so it took a fourth (0.15 ns).
- Placement had left the edge unit's clock gate 444 um from the centroid of
  its 472 registers and the label store's 663 um from its 105. The edge
  unit's branch then started with a long wire, arrived 0.585 ns after the
  register mean at the first balancing round and could move up no further,
  so the balancing delayed the other branches towards it (the mean went
  from 2.374 to 2.440 ns in its estimate).
- The labeler's branch, five buffer levels under its gate, was the latest of
  the gated branches after the edge unit's.

The trials are given in the following table.

=====  ===========================================  ======  ======  =====  ======  ======
Trial  Change                                       Mean    Skew    Slew   Setup   Hold
                                                    (ns)    (ns)    (ns)   (ns)    (ns)
=====  ===========================================  ======  ======  =====  ======  ======
r1     first layout (run 024)                       2.213   0.356   --     +0.522  +0.037
r2     spine repeaters up to 700 um apart           2.129   0.355   --     +0.516  +0.030
r3     clock gates of 100 registers or more at      1.990   0.273   0.246  +0.518  +0.090
       their registers' centroid
r4     one bank clock line a store pair             2.002   0.332   0.201  +0.426  +0.060
r5     Metal2 pin column guards at the SRAMs        1.985   0.338   0.203  +0.431  +0.068
r6     ECO port delays from the tree as it stands   1.985   0.335   0.203  +0.359  +0.072
=====  ===========================================  ======  ======  =====  ======  ======

The flow's final stage read the constraints before the extraction in
these trials, so its hold figure counted the port delays from an
unextracted tree; the ECO stage's own figure on r6 was +0.095 ns, and
sign-off's +0.093 ns. The final stage now reads the constraints again on
the extracted tree, and gives +0.095 ns on r6 (the layout is unchanged,
DEF byte for byte, as are the base's four).

3 Sign-off on the trials
========================

Sign-off ran on three trials at 125 MHz, as given in the following table.

============================  ==========  ==========  ==========
Figure                        r1          r3          r6
============================  ==========  ==========  ==========
setup at slow                 +0.569 ns   +0.495 ns   +0.459 ns
hold at fast                  +0.072 ns   +0.087 ns   +0.093 ns
``clk`` mean arrival, slow    2.324 ns    2.119 ns    2.102 ns
``clk`` skew                  --          0.302 ns    0.335 ns
registers from the mean       0.105 ns    0.153 ns    0.170 ns
power at the workload         --          15.891 mW   see run 026
DRC                           --          1 fault     see run 026
============================  ==========  ==========  ==========

The DRC fault of r3 was M2.b (0.045 um notch) at the east corner of bank
4's pin edge, between ``A_DIN[63]`` and ``A_BIST_DIN[63]``, both on one
shared tie. The SRAM abstract ends each Metal2 pin 0.26 um inside the macro
and resumes the column as an obstruction at 0.52 um, while the macro's GDS
carries the metal through (the kit's GDS, read with KLayout: both columns
run from y 0 to above 1.2 um). The router's strap between the two pins lay
in the gap. From r5 the macro stage blocks Metal2 in the gap of every pin
column (2,892 boxes); the router found every pin, and sign-off's DRC of r6
is in run 026.

In r4 the bank clock's single line for six macros was replaced by one a
pair, since the bottom pair's clock buffer read 0.246 ns of slew at slow
against 0.25 ns. The skew rose from 0.273 to 0.332 ns at the same time,
because the range region's last pad (its tolerance 0.131 ns, its gap 0.132
ns) was added in r4 and not in r3: the padding's decision was that close,
and the range region ends 0.07 to 0.12 ns after the mean since r4.

4 Global routing
================

Every trial's global route after the tree ended with no overflow; the
tightest area was 118 to 122 % of what detailed routing can fill, at the
column's east edge below the middle channel's mouth (r1, r2) or at the die
margin west of bank 5's lower corner (r3 to r6), and 1.5 % of the die was
above 100 %. Detailed routing and the ECO's routing had no violation in any
trial.

5 Paths and hold cells
======================

The worst setup paths of r6 by class, in the flow's timer at 8 ns (its
extraction, slow corner), are given in the following table.

=====================================  ==========
Class                                  125 MHz
=====================================  ==========
edge unit, ``u_up.depth_weak_2``       +0.359 ns
edge unit, ``u_left.near_cos_2``       +0.375 ns
edge unit, ``u_up.depth_strong_2``     +0.394 ns
label store read, ``bank_capture``     +0.506 ns
range input, ``capture_return``        +0.577 ns
label port registers, ``lbl_data``     +0.604 ns
=====================================  ==========

At 100 MHz each class has 2 ns more. The 191 delay cells of r6 drive 158
logic inputs, 30 SRAM inputs, 7 further delay cells and no scan enable
pin; 13 of them are the scan enable tree's delays above its branch roots
(flow/scan_enable.tcl), which the base has 12 of.

The SRAM ties of r6 by macro are given in the following table (floorplan
check on the final DEF). Each serves at most eight pins of one value along
one edge, and none crosses a channel.

===========================  ======  ================================
Macro                        Ties    Farthest from its pin edge (um)
===========================  ======  ================================
label store bank 0           31      24.1
label store bank 1           31      30.1
label store bank 2           31      24.4
label store bank 3           31      22.3
label store bank 4           31      28.4
label store bank 5           31      25.9
equivalence table            36      26.6
label line buffer            21      23.5
range line buffer            20      18.0
all SRAMs                    263     --
===========================  ======  ================================

Each store channel holds 62 ties, those of its two macros.

6 Tree by region
================

The region roots and the mean register arrival below each, midway between
early and late, on the extracted r6 layout are given in the following
table (the flow's report_region_arrivals on the ECO stage's database). The
label region is the 21 label port registers under the label pins.

========  ====================  ====================  ====================  =========
Region    Root / registers,     Root / registers,     Root / registers,     Registers
          slow (ns)             typ (ns)              fast (ns)
========  ====================  ====================  ====================  =========
range     1.183 / 2.088         0.760 / 1.335         0.530 / 0.915         260
edge      0.663 / 1.898         0.434 / 1.223         0.303 / 0.834         712
store     0.680 / 1.985         0.450 / 1.283         0.318 / 0.879         360
core      0.881 / 2.059         0.586 / 1.335         0.416 / 0.915         657
pass      0.879 / 1.974         0.584 / 1.282         0.414 / 0.886         101
label     1.546 / 1.958         1.006 / 1.268         0.704 / 0.882         21
bus       0.877 / 1.942         0.582 / 1.258         0.411 / 0.866         309
reset     1.949 / 2.063         1.220 / 1.292         0.828 / 0.876         2
spare     0.788 / 1.995         0.516 / 1.278         0.368 / 0.872         68
========  ====================  ====================  ====================  =========

The label region's root stands 8.5 um from its planned place at the centre
of its registers (floorplan check) and is padded to 1.546 ns at slow. Its
registers lie 0.027 ns before the mean of all registers at slow (1.985 ns),
0.014 ns before it at typical (1.282 ns) and 0.004 ns after it at fast
(0.878 ns).
