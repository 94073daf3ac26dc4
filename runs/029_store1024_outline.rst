.. ============================================================================
.. 029_store1024_outline.rst : outline and floorplan of the 1024-word store
.. ============================================================================

==========================================
029 1024-word store outline and floorplan
==========================================

1 Design
========

The derivative's RTL is the release 1.1 RTL with the label store on three
1024-word banks and a two-cycle bank read (``make store1024-sources``,
eco/allones and eco/store1024). The flow of the layout setting
``store1024`` (``make store1024``, build/store1024/) synthesized it against
its own constraints at 125 MHz and sized the core in its floorplan stage,
3:2 wide, for 53 % utilization at the scan swap (implementation plan,
section 16.1). Every trial was built with eight threads (six where two
trials ran side by side), from commit 3636bb5 on with the flow changes of
each trial not yet committed.

2 Outline
=========

Synthesis gave 27,299 cells and 2,738 registers, 360,651 um2 of standard
cells and 1,171,047 um2 of macros (three 1024x64 banks 791,838 um2, the
table 264,167 um2, the two line buffers 115,041 um2). The floorplan stage
counted every flop as its scan twin (39,903 um2 more) and printed::

    outline: 1571601 um2 of cells and macros at the scan swap, core 2109.12 x 1406.16 um, 52.99 %

The measured figures replace the estimate of the plan, as given in the
following table.

==========================  =====================  =====================
Figure                      Estimate               First synthesis
==========================  =====================  =====================
cells at the scan swap      418,183 um2            400,554 um2
macros                      1,171,045 um2          1,171,047 um2
core                        2,120.6 x 1,413.7 um   2,109.12 x 1,406.16 um
die area                    3,215,000 um2          3,182,022 um2
under the base's die        6.8 %                  7.8 %
utilization, scan swap      53 %                   52.99 %
==========================  =====================  =====================

The estimate took the square's synthesis of the same RTL with six banks;
the derivative has 180 capture flops instead of 360, and fewer clock gates
and bank selects. The die area, rounded up to 3,183,000 um2, became the
``die_area_um2`` goal of both derivative limits files.

3 Floorplan
===========

The first floorplan of the plan was built: banks 0 and 1 as a pair at the
north-west corner around one channel, 80 um off the west edge, bank 2 at the
north edge 120 um east of the pair, the line buffers and the table on the
south edge with their pins north, the range pins on the west edge below the
store, the label pins on the east edge from its north end (implementation
plan, section 16.2). Trial 1 went from placement to the ECO stage at once,
where it stopped (section 4). Trial 2, on the same floorplan, ended global
routing after the tree with no overflow (one track on one gcell edge at
its third extra iteration, none in the final congestion report), its
tightest area at 103 % of what detailed routing can fill inside the
labeler, and detailed routing with no violation. The second floorplan of
the plan, one column of three on the west edge, was therefore not built.

Every later trial also ended global routing with no overflow. Trials 4 and
6 lowered the placement density to 0.58, 0.55 and 0.52 against a one-track
overflow that the route log prints at an intermediate iteration, before
the final congestion report was read; the base's 0.62 was kept.

4 Trials
========

The trials that decided something are given in the following table, with
the flow's figures at 8.0 ns after its final extraction (slow setup, fast
hold) and global routing's tightest area after the tree.

=====  ==========================================================  ========  ========  ===================
Trial  Change                                                      Setup     Hold      Tightest area
=====  ==========================================================  ========  ========  ===================
1      first layout                                                --        --        stopped in the ECO
2      the first buffer of each bank clock line kept out of the    +0.488    +0.091    103 %, labeler
       channel fence
3      label port registers beside the label pins, AHB-Lite        +0.415    +0.092    105 %, labeler
       registers on every second row above the bus pins
5      AHB-Lite registers on every third row, from 30 um up        +0.588    +0.093    101 %, range line
                                                                                       pin edge
7a     density 0.62, AHB-Lite registers only                       +0.554    +0.082    107 %, range line
                                                                                       pin edge
7b     density 0.62, the bus interface's hclk side (355            +0.560    +0.076    103 %, labeler
       registers)
8      7b with the ECO's port reference taken after each           +0.560    +0.093    103 %, labeler
       extraction
=====  ==========================================================  ========  ========  ===================

Trial 1 stopped in the ECO's first round on the banks' gate: its output
``GCLK`` had 0.49 ns of slew at slow, and the ECO tried to buffer it as a
load pin (RSZ-3017). Both macros of the store_west bank line face the
channel, so the fence update had drawn the line's first buffer into the
channel, 370 um from the gate. The layout now keeps that buffer, and the
store regions' roots, out of the fence (trial 2 and, for the roots, trial
9 of run 030), and the ECO buffers only input pins.

Trial 2's sign-off at 125 MHz (all groups, commit 3636bb5 with trial 2's
flow) gave +0.534 ns of setup, +0.093 ns of hold, 15.62 mW and every check
but the record, which had no row yet; its mean insertion at slow was 2.331
ns, over the 2.2 ns target, which run 030 took up. Placement had left the
whole bus interface 0.7 to 0.9 mm east of its pins, beside the
configuration it feeds, and pass two beside bank 2's pins. Trials 3 to 8
held the label port registers beside the label pins and the bus
interface's registers above its pins. With the AHB-Lite registers alone,
packed on every second row from 15 um up, the corner above the bus pins
became the tightest area at density 0.58 (105 %, trial 4); on every third
row they left
the range line buffer's pin edge the tightest instead (101 to 107 %,
trials 5 and 7a), because the handshakes' logic stayed between it and the
pins. With the whole ``hclk`` side above the pins (trial 7b) the tightest
area went back to the labeler, and the hold at fast fell to +0.076 ns on
``hresetn``'s removal at the status snapshot, which the ECO had left at
+0.093 ns against the reference of its start. Taking the reference after
each extraction, as on the square, brought the final figure back to the
ECO's (trial 8).

5 Placement by unit
===================

The placement by unit of the final layout (run 030, trial 11, whose
placement equals trial 8's but for the clock) is given in section 16.2 of
the implementation plan. The bus interface's ``hclk`` side lies within
196.1 um of the south edge over the bus pins, and its centroid 503 um east
and 156 um north of the core's corner; the label port registers lie within
91.0 um of the label pins' centre. The range capture registers lie within
68.0 um of the range pins' centre, with a spare cell 39.9 um from it.

6 Not checked
=============

Trials 4 to 7 were judged from the flow's figures only; none was signed
off. Trial 1's placement was not compared with trial 2's.
