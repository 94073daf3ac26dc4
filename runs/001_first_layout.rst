.. ============================================================================
.. 001_first_layout.rst : first layout of the full design
.. ============================================================================

=========================
001 First layout of ccl
=========================

1 Design
========

The full RTL of ``ccl`` was synthesized, placed on the designed floorplan,
given its clock trees, routed, repaired on extracted wires and merged to GDS.
Synthesis keeps every register by name and polarity. The first synthesis,
from which the outline was derived, measured the figures in the following
table.

===========================  ==================
Figure                       First synthesis
===========================  ==================
cells                        28,866
registers                    2,948
total area                   1,662,863 um2
macro area (nine SRAMs)      1,279,823 um2
standard cell area           383,040 um2
slack at the synthesis       +0.17 ns
===========================  ==================

2 Outline
=========

The outline holds the synthesized cells after the scan swap, and the nine
macros, at 53% utilization. The swap replaces 2,896 ``sg13g2_dfrbpq_1`` by
``sg13g2_sdfrbpq_1`` (+14.52 um2 each) and 52 ``sg13g2_dfrbpq_2`` by
``sg13g2_sdfrbpq_2`` (+21.77 um2 each), which adds 43,168 um2. The core area
is therefore

    A = (383,040 + 43,168 + 1,279,823) / 0.53 = 3,218,927 um2,

and at 3:2 the height is sqrt(A / 1.5) = 1,464.9 um and the width 2,197.4
um. Snapped to whole rows (3.78 um) and sites (0.48 um) the core is 388 rows
by 4,583 sites, as the following table gives.

=========================  =======================
Item                       Value
=========================  =======================
core                       2,199.84 x 1,466.64 um
core area                  3,226,333 um2
utilization at the swap    52.9 %
die margin (ring)          30.24 um on each side
die                        2,260.32 x 1,527.12 um
=========================  =======================

The plan's estimate of 2.3 mm by 1.55 mm was larger, so the bands of the
plan are narrower here. The macros still fit, with 418 um of height between
the lower label store row and the table.

3 Floorplan
===========

Macros are placed by query of master, instance path and pin edge, and
oriented so that their pin edges face the logic. The following table gives
the places of the full design.

=============================================  ======  =================  ============
Macro                                          Facing  Lower left (um)    Role
=============================================  ======  =================  ============
``u_label_store.g_bank[0]``                    south   110.24, 1305.54    upper, west
``u_label_store.g_bank[1]``                    north   110.24, 1048.62    middle, west
``u_label_store.g_bank[2]``                    south   110.24, 833.28     lower, west
``u_label_store.g_bank[3..5]``                 same    1014.72, same y    east column
``u_label_core.u_table``                       north   1544.59, 30.24     south-east
``u_range_line``                               north   584.69, 30.24      south, west
``u_label_core.u_label_line``                  north   1044.64, 30.24     south, east
=============================================  ======  =================  ============

The upper and middle macros of each label store column face one shared
channel, 65.58 um high with its halos. The channel is a fence that holds the
ties of those four macros, the flops that capture their outputs with the
gate before each, the repair and hold cells on their pins, and the clock
buffers that drive only these cells. Every macro keeps a 12 um halo for the
ends of the cell rails and its Metal5 straps. The channel is sized for its
cells at half density. Its 1,550 ties and capture cells (25,394 um2) and 292
delay cells of 14.5 um2, spread over the 1,569 um of two macro widths, need
37.8 um, so the floor of 40 um holds. With rounding to rows and both halos
the channel is 65.58 um high.

4 Congestion at the label store
===============================

The first routed attempt overflowed at global routing, and so did the two
fixes after it. Every overflow was vertical, over the lower label store
row, in the column gap and along the core's west edge. The wires that leave
the shared channel can go down only there, since the macros block Metal2 and
Metal4. The congestion report named the capture nets
(``u_label_store.bank_capture``) and about 480 clock leaf nets. The capture
flops had first been placed below the store, because the enable gate and
inverter before each were not yet counted as part of the capture, and the
clock buffers that fed them stayed outside the fence.

The capture cone now follows up to three single-fanout gates, and any cell
whose output feeds only channel cells joins the channel. The gaps were
widened from the plan's 60 um (between columns, none at the edge) to 120 um
between the columns and 80 um at the west edge, where neither takes cells.
The following table gives global routing after the tree for each step.

===========================================  ===============  ==========  =================
Floorplan                                    Overflow edges   Tightest    Setup after tree
===========================================  ===============  ==========  =================
60 um gap, captures outside the channel      1,970            --          --
80 / 40 um gaps, capture cones in channel    3,032            150 %       --
80 / 40 um gaps, channel clock buffers in    30               121 %       -0.186 ns
120 / 80 um gaps, channel clock buffers in   0                117 %       0.000 ns
===========================================  ===============  ==========  =================

The label store now spans 1,769 um of the core's width and ends at x = 1,799
um in die coordinates. The macro-free north-east span for revision B's
north pins therefore starts at about x = 1,811 um, not at 1,660 um.

5 Results
=========

The full design was then run from the synthesized netlist to GDS, with the
results given in the following table. Setup figures are the worst slack,
hold figures the worst over the slow, typical and fast corners. Placement
and tree figures come from estimated wires, routed ones from the extracted
SPEF, and the last column from sign-off.

=====================  ===========  ==========  ==========  ==========  ==============
Figure                 Placement    Tree        Routing     ECO         Sign-off
=====================  ===========  ==========  ==========  ==========  ==============
setup WNS              0.000 ns     0.000 ns    0.000 ns    met         +1.25 ns
setup TNS              0.000 ns     0.000 ns    0.000 ns    0.000 ns    0.000 ns
hold                   -0.499 ns    +0.101 ns   +0.103 ns   +0.141 ns   +0.138 ns
utilization            54.1 %       55 %        55 %        55 %        --
global route overflow  --           0           0           --          --
router violations      --           --          0           0           0 (routing)
antenna violations     --           --          0           0           0 (antenna)
=====================  ===========  ==========  ==========  ==========  ==============

Hold before the tree is not repaired, and the slack at placement is the
estimate with ideal clocks. The stages report a WNS of 0.000 ns when no
endpoint fails. The final design holds the cells of the following
table.

======================  =========
Cells                   Count
======================  =========
scan flops              2,901
logic                   19,519
buffers and inverters   9,419
clock buffers           836
hold delay cells        213
ties                    3,371
antenna diodes          15
macros                  9
total (without fill)    36,283
======================  =========

The ties come from one tie cell for each constant pin of the SRAMs (masks,
BIST inputs and delay inputs), placed at the pin. The clock trees meet their
targets on the routed and extracted layout, as the following table gives.

=====================  =============  =============  =============
Figure (``clk``)       slow           typical        fast
=====================  =============  =============  =============
insertion              1.57-2.14 ns   1.01-1.35 ns   0.68-0.89 ns
skew                   0.566 ns       0.344 ns       0.211 ns
port registers         within 0.099   within 0.064   within 0.041
macro clock pins       within 0.240   within 0.156   within 0.103
=====================  =============  =============  =============

``hclk`` has 0.83 to 0.86 ns of insertion and 0.039 ns of skew at slow. The
scan chains hold 343 or 344 flops each on ``clk`` and 498 on ``hclk``; none
ends on a synchronizer's first stage. On eight threads global routing took
1 s and detailed routing 37 s, and the stages from floorplan to GDS took
under two minutes.

6 Checks shown to fail
======================

Each check of the flow was run once on a bad input, with the results in the
following table. The place stage's checks were run from a scratch folder
whose ``flow`` links to the committed scripts and whose constraints were
edited copies, so that the committed code was exercised unchanged.

============================  ==========================================  =============================================
Check                         Bad input                                   Result
============================  ==========================================  =============================================
constraint matching nothing   ``set_input_delay`` on ``no_such_port``     "constraints: 1 warnings while reading"
unconstrained endpoint        label output delays removed                 "check_setup reports 39 lines"
illegal macro                 a line buffer moved onto the table          "u_table overlaps u_label_line"
unconnected supply            one cell's ``VDD`` pin disconnected         "1 supply pins unconnected"
outline and utilization       upper 60 rows dropped from the final DEF    "core aspect 1.774", "utilization 65.3 %"
macro orientation             ``g_bank[1]`` flipped to face south         "faces south, wanted north"
pin side and TopMetal2        ``lbl_valid`` moved south, a TopMetal2      "lbl_valid is on the south side",
                              strap added to the DEF                      "the grid has shapes on TopMetal2"
TopMetal2 in the GDS          a TopMetal2 box added to the final GDS      "TopMetal2: 1 shapes on [(134, 0)]"
clock targets                 ``check_clock.tcl`` on the placed stage     13 faults (insertion, skew, port registers)
============================  ==========================================  =============================================

The equivalence check proved the placed netlist, scan stitched and held off,
against the RTL in 11 s. An early sign-off run on the placed DEF passed sdc,
constrained and exceptions in both modes.

7 Open items
============

- Power and drop were not judged, since sign-off needs the testbench in
  design.json for the workload. The grid was checked for connectivity only.
- Sign-off's DRC and LVS decks, and the logic group (equivalence of the final
  netlist, crossings, structure), had not been run on this layout.
- Clock skew at slow after routing is 0.566 ns against the 0.6 ns target,
  with less room than the tree's 0.25 ns bound suggested.
- The RTL of this run was the working tree's, before its first commit, and
  reads only bits 18 to 0 of ``rng_data`` and bit 1 of ``htrans``. Those
  unread inputs are listed as unconstrained endpoints once port delays take
  a reference pin, and are only noted by the flow.
- Metal density fill was not added. Fill cells were.
