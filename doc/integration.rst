.. ============================================================================
.. integration.rst : integration notes for the chip top
.. ============================================================================

==============================
Mackinac-CCL integration notes
==============================

1 Block
=======

Mackinac-CCL is a hardened block of 2,260.32 um by 1,527.12 um (core 2,199.84 um by
1,466.64 um), with one supply
(``VDD``, ``VSS``) and two clocks. The cell and module are named ``ccl`` in
both revisions. Revision A keeps the label stream on the east edge and
revision B moves it to the north edge for a tracker placed above the block.
The chip top instantiates one of them. Ports and behaviour are given in the
interface specification, and the implementation in the implementation plan.
Release 1.1 adds spare cells to both revisions (section 11) and delivers each
also with the all-ones range code made in metal only (section 12), as the
levels ``ccl_metal_eco`` and ``ccl_revb_metal_eco``. Their ports, pins,
outline, clock tree and base layers are those of their base. Release 1.2
rebuilds all four on a clock tree planned for power and with clock gates on
rarely loaded registers (section 13); ports, pins, outline and behaviour are
those of release 1.1. Release 1.3 adds a 125 MHz speed grade (section 14):
the same four layouts, one GDS each, are signed off with ``clk`` at 10 ns
and at 8 ns, as eight levels, the 125 MHz ones named with ``_125mhz``.
Release 1.5 adds a derivative layout in a square outline, with the label
stream north and the all-ones range code in its RTL, as the levels
``ccl_square`` and ``ccl_square_125mhz`` (section 15); the eight levels
of release 1.4 are unchanged.

2 Clocks and resets
===================

The clocks and resets are given in the following table, with what the chip top
must provide at each.

===========  ======================================================================
Port         Requirement at the boundary
===========  ======================================================================
``clk``      100 MHz, or 125 MHz in the faster grade, pin at the south-west
             corner beside the top's clock source. 40 ns in scan shift.
``hclk``     50 MHz, asynchronous to ``clk``, pin on the south edge. 40 ns in
             scan shift.
``rst_n``    active low, asserted and released at any time, at least 4 ``clk``
             cycles long with ``clk`` running. The top needs no timing on it.
``hresetn``  active low, released on an ``hclk`` edge within the 9.0 ns bus
             budget, at least 4 ``hclk`` cycles long with ``clk`` at least as
             fast as ``hclk``.
===========  ======================================================================

Port budgets count from the mean arrival of the port's clock at the block's
registers. The chip top balances each clock to the block's mean insertion
delay, which the block's Liberty view reports for each corner. Inside the
block every register arrives within 0.20 ns of that mean at every corner
from release 1.4 (within 0.3 ns before). During scan shift ``test_mode`` is 1 and both resets are held
inactive.

3 Port budgets, drive and load
==============================

The budgets outside the block are given in the following table, at 100 MHz
and, after the slash, at 125 MHz: the core streams' budgets are a share of
the ``clk`` period (revision A 40 % each way, revision B 50 % for the range
stream and 55 % for the label stream). Each applies as input and as output
delay, with a minimum of 0 ns, so the block meets hold for a signal that
changes right at the clock edge.

====================================  =======  ============  ============  =========
Ports                                 Clock    Revision A    Revision B    Shift
====================================  =======  ============  ============  =========
``rng_valid``, ``rng_ready``,         clk      4.0 / 3.2 ns  5.0 / 4.0 ns  10.0 ns
``rng_data``
``lbl_valid``, ``lbl_ready``,         clk      4.0 / 3.2 ns  5.5 / 4.4 ns  10.0 ns
``lbl_data``, ``lbl_frame_start``,
``lbl_row_end``
AHB-Lite (``h*`` but ``hclk``)        hclk     9.0 ns        9.0 ns        10.0 ns
``scan_en``, ``scan_in``,             both     --            --            10.0 ns
``scan_out``
====================================  =======  ============  ============  =========

The block's timing assumes that every input is driven by an ``sg13g2_buf_4``
or a stronger cell and that every output sees at most 20 fF. Every port has
its own buffer inside the block. A stronger load or a weaker driver must be
timed with the Liberty view. ``hreadyout`` and ``hresp`` are constant (1 and
0).

4 Pins
======

The pin sides are given in the following table, with places in die
coordinates from the south-west corner. The exact places are in the LEF of
each revision, and the pin order is handed over with it.

==================================================  =====================================
Pins                                                Edge
==================================================  =====================================
``clk``                                             south-west corner
``rng_*``                                           west, middle
``lbl_*``, revision A                               east, next to the north-east corner
``lbl_*``, revision B                               north, x = 2,142 to 2,221 um
``hclk``, ``hresetn``, AHB-Lite, ``rst_n``,         south, west of about x = 690 um
``scan_en``, ``test_mode``, ``scan_in``,
``scan_out``
==================================================  =====================================

``make handoff`` writes the pin order of each revision to LEVEL_pins.txt from
the final DEF. It lists the pins edge by edge, south and north from west to
east and east and west from south to north, with each pin's direction, layer
and centre in die coordinates. The signal pins per edge are given in the
following table.

========  ==========  ==========
Edge      Revision A  Revision B
========  ==========  ==========
south     108         108
east      20          0
north     0           20
west      34          34
========  ==========  ==========

Signals use Metal1 to Metal5. The top may route over the block on TopMetal2
only.

5 Power connection
==================

The block's supply pins are its vertical TopMetal1 straps and the TopMetal1
side of its ring. The chip top's horizontal TopMetal2 straps cross them and
feed the block at the crossings. The block's drop analysis assumes a
TopMetal2 strap of each net every 100 um, so that every TopMetal1 strap of that
net is fed at a point each 100 um along its length. The analysis places the
VDD straps at y = 50 um + k x 100 um from the die's lower edge and the VSS
straps 50 um above them (scripts/power_sources.py writes these points). A top
that uses a wider pitch must tell the block team, whose analysis is then
repeated.

The static drop of the chip is limited to 3% of the supply on each rail. The
drops of the two levels add, so the limit is shared. The block takes 1.5% on
each rail (18 mV at 1.20 V), from the crossings to its cell rails, and leaves
1.5% to the top, from its pads to the crossings. The block has no shape on
TopMetal2, so the kit's spacing rule for wide TopMetal2 lines (TM2.bR, 5 um
between lines wider than 5 um that run side by side for over 50 um) concerns
only the top's straps and rings.

6 Hand-off views
================

``make handoff`` builds the views of every level from a clean checkout into
build/handoff/LEVEL/, for ``ccl``, ``ccl_revb`` and, from release 1.1, the
metal ECO levels ``ccl_metal_eco`` and ``ccl_revb_metal_eco``, and from
release 1.3 the same four at 125 MHz (``ccl_125mhz``, ``ccl_revb_125mhz``,
``ccl_metal_eco_125mhz``, ``ccl_revb_metal_eco_125mhz``), and from release
1.5 the square derivative (``ccl_square``, ``ccl_square_125mhz``). A 125 MHz level's
GDS, netlist, abstract, parasitics and pin order equal those of its 100 MHz
level; its constraints and timing views are those of its grade. The files
of each are given in the following table, named after the level.

===========================  ================================================
File                         Content
===========================  ================================================
LEVEL.gds                    layout, standard cells and macros merged
LEVEL.lef                    abstract, pins on their edges, obstructions up
                             to TopMetal1
LEVEL_slow_1p08V_125C.lib    timing view at the slow corner
LEVEL_typ_1p20V_25C.lib      timing view at the typical corner
LEVEL_fast_1p32V_m40C.lib    timing view at the fast corner
LEVEL.v                      final netlist with scan chains
LEVEL_CORNER.spef            parasitics for each of the three corners
LEVEL_func.sdc               functional constraints
LEVEL_shift.sdc              scan shift constraints
LEVEL_pins.txt               pin order, edge by edge
===========================  ================================================

Each Liberty view is written in a session with only its own corner loaded,
so the fast view carries fast clock-to-output delays and shows hold at the
top.

The abstract gives the antenna areas of every signal pin: the gate area
behind each input (none behind the 14 unread inputs), the diffusion area of
each output, and the metal inside the block. The top's antenna repair can
therefore count the block's side of each net that crosses its edge.

7 Scan chains
=============

The block has eight scan chains, stitched in the layout. Chain ``i`` runs
from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` enables shifting and opens
every clock gate, and ``test_mode`` at 1 holds the core's synchronized reset
inactive. The chains are given in the following table.

==========  ========  =================  ====================
Chain       Clock     Ports              Length (flops)
==========  ========  =================  ====================
0, 1, 3, 5  ``clk``   ``scan_in[i]``,    351 each
                      ``scan_out[i]``
2, 4, 6     ``clk``   ``scan_in[i]``,    352 each
                      ``scan_out[i]``
7           ``hclk``  ``scan_in[7]``,    498
                      ``scan_out[7]``
==========  ========  =================  ====================

The ``clk`` chains hold the 58 spare flops (section 11). In release 1.0 they
were 343 flops long, and chain 6 was 344.

8 Revisions
===========

The two revisions differ only in the items of the following table. Revision B
is an ECO on the routed revision A layout, with the same outline, the same
clock tree and the same RTL.

====================  =================================  ===================================
Item                  Revision A                         Revision B
====================  =================================  ===================================
label stream pins     east edge                          north edge
range stream budget   4.0 ns (3.2 ns at 125 MHz)         5.0 ns (4.0 ns at 125 MHz)
label stream budget   4.0 ns (3.2 ns at 125 MHz)         5.5 ns (4.4 ns at 125 MHz)
cells touched         --                                 at most 400 added, resized or moved
====================  =================================  ===================================

9 Measured figures
==================

The figures of the following table come from the sign-off of the eight
levels on the release 1.4 layouts (run 022 in runs/; the release run 023
built the same layouts). The metal ECO levels share their base's figures
but where the table gives them apart. Insertion delays are the mean arrival
at the registers. Figures that depend on the period are given for each
grade.

==========================================  ==========================  ==========================
Figure                                      Revision A                  Revision B
==========================================  ==========================  ==========================
die size                                    2,260.32 x 1,527.12 um      2,260.32 x 1,527.12 um
mean ``clk`` insertion, slow / typ / fast   2.051 / 1.316 / 0.900 ns    2.051 / 1.316 / 0.900 ns
mean ``hclk`` insertion, slow / typ / fast  1.554 / 0.970 / 0.632 ns    1.554 / 0.970 / 0.632 ns
scan chain lengths                          354 (x7), 498               354 (x7), 498
setup slack at slow, 100 MHz,               +2.603 / +2.599 ns          +1.567 / +1.567 ns
base / metal ECO
setup slack at slow, 125 MHz,               +0.603 / +0.603 ns          +0.603 / +0.599 ns
base / metal ECO
hold slack at fast                          +0.091 ns                   +0.092 ns
power at the workload (typical),            12.69 / 15.80 mW            12.69 / 15.80 mW
100 / 125 MHz
static drop, worst rail, 100 / 125 MHz      0.058 / 0.073 %             0.058 / 0.072 %
cells touched by the I/O ECO                --                          20 moved (the label ports'
                                                                        buffers and antenna diodes),
                                                                        none added or resized
cells touched by the metal ECO              none                        none
==========================================  ==========================  ==========================

10 Metal fill
=============

The block carries no density fill. Its GDS holds no fill shapes and no
fill-exclusion shapes on any layer, and the filler cells in its rows
(``sg13g2_fill_1`` to ``sg13g2_fill_8``) only continue the wells and rails.
The chip top fills the block's area with the kit's fill, in its own fill run
on the merged chip GDS, so that the fill keeps the kit's spacing to the
block's shapes. Fill may enter every part of the block, the SRAM macros
included, wherever those spacing rules allow it.

The global densities of the block's GDS alone, measured by the kit's density
deck (``make density``) on the revision A layout of commit 0597d3a, are given
in the following table with the kit's limits. Every metal layer and Activ lies
below its minimum, so the windows that cover the block meet the kit's density
rules only after the top's fill.

===========  ===========  ==========================
Layer        Block        Kit's global limits
===========  ===========  ==========================
Activ        29.6 %       35 to 55 %
GatPoly      21.7 %       at least 15 %
Metal1       24.8 %       35 to 60 %
Metal2       17.5 %       35 to 60 %
Metal3       20.7 %       35 to 60 %
Metal4       20.3 %       35 to 60 %
Metal5       9.6 %        35 to 60 %
TopMetal1    6.4 %        25 to 70 %
TopMetal2    0 %          25 to 70 %
===========  ===========  ==========================

The block was extracted and timed without fill. Floating fill adds
capacitance to the block's nets, so the top's extraction of the filled chip
is the one that judges the block's timing inside the chip. TopMetal2 over the
block belongs to the top's straps and routing, and its fill is the top's.

11 Spare cells
==============

From release 1.1 both revisions carry spare-cell clusters on a 220 um by
190 um grid over the standard-cell area, eight of them in the label store's
channel (implementation plan, section 14). From release 1.3 there are 60:
two more stand by query beside the range pins, just north and south of the
range capture registers (implementation plan, section 6.4), and the grid's
58 work around them. No placed logic cell lies farther than 149.3 um from a
cluster in either revision. A cluster holds the cells of
the following table, all fixed and, but for the flop, ``dont_touch``.

======================  =====  ==============================================
Cell                    Count  Hook-up in the base
======================  =====  ==============================================
``sg13g2_nand2_1``      2      inputs tied low, output open
``sg13g2_nor2_1``       2      inputs tied low, output open
``sg13g2_inv_1``        2      input tied low, output open
``sg13g2_nand4_1``      1      inputs tied high, output open
``sg13g2_nor4_1``       1      inputs tied low, output open
``sg13g2_and2_1``       1      inputs tied high, output open
``sg13g2_or2_1``        1      one input tied high, one low, output open
``sg13g2_a21oi_1``      1      inputs tied low, output open
``sg13g2_o21ai_1``      1      inputs tied low, output open
``sg13g2_mux2_1``       1      inputs tied low, output open
``sg13g2_xor2_1``       1      inputs tied low, output open
``sg13g2_buf_1``        1      input tied low, output open
``sg13g2_sdfrbpq_1``    1      ``clk`` leaf, ``scan_en``, data tied low, reset
                               tied high, on a scan chain
``sg13g2_antennanp``    1      on a tie-low net
``sg13g2_tiehi``        1      the cluster's own, at most 8 loads
``sg13g2_tielo``        4      the cluster's own, at most 8 loads each
======================  =====  ==============================================

The spare flops lengthen the scan chains (section 7). A spare flop's output
feeds only the next scan input, so it is observed in shift alone. The map of
the clusters, lower-left and upper-right corners in the block's coordinates,
is the following table, which also marks the gates that the release 1.1 metal
ECO uses.

.. include:: spare_map.rst

12 Release 1.1 metal ECO
========================

Release 1.1 treats the all-ones range code as a pixel without a return
(interface specification, section 3.1). It is made in metal only on both
revisions, as the levels ``ccl_metal_eco`` and ``ccl_revb_metal_eco``. No
cell was added, removed, moved or resized, the clock tree and its wires are
those of the base, and the ports, pins, pin order and outline are unchanged.
The respin takes the five masks of Metal1, Via1, Metal2, Via2 and Metal3. The
change is given in the following table (runs/007_metal_eco.rst).

==============================  ===============================================================
Item                            Both revisions
==============================  ===============================================================
spare gates used (release 1.4)  ``spare_1_nand4``, ``spare_0_nand4``, ``spare_26_nand4``,
                                ``spare_16_nand4``, ``spare_26_nor4``, ``spare_26_inv_0``,
                                ``spare_16_and2``; clusters 0 and 1 stand beside the range
                                pins, cluster 16 about 250 um south of them on the west
                                edge
new nets                        ``metal_eco_nand_0`` to ``_3``, ``metal_eco_ones``,
                                ``metal_eco_ones_n``, ``metal_eco_return``
nets rerouted                   31 in each revision, at the first attempt
load moved                      the capture enable gate's ``rng_data[16]`` input, to
                                ``metal_eco_return``
masks changed                   Metal1, Via1, Metal2, Via2, Metal3
==============================  ===============================================================

The new logic lies on the range stream's input paths. In release 1.3 the
range capture registers and two spare clusters stand beside the range pins
(implementation plan, section 6.4), so that these paths stay short. At
sign-off ``ccl_revb_metal_eco`` keeps +1.567 ns of setup at 100 MHz and
+0.599 ns at 125 MHz, within its 5.0 and 4.0 ns budgets, and
``ccl_metal_eco`` keeps +2.599 and +0.603 ns (run 022). On release 1.2's
base revision B's ECO would have missed the 125 MHz budget by about 0.41
ns. From release 1.4 the ECO frees the spare tie nets that lose a pin, so
that the router may move their wire, and both revisions route at the first
attempt.

13 Clock tree and power
=======================

From release 1.2 the clock tree is planned for power (implementation plan,
section 7.2) and clock gates stop rarely loaded registers; release 1.3 adds
the label store banks' own gate and the early macro clocks (section 14).
From release 1.4 a trunk of ``sg13g2_buf_16`` repeaters, placed by query,
carries ``clk`` from its pin to nine region roots, each padded so that the
regions meet at slow. The tree is the same in all four layouts, since
revision B and the metal ECOs keep the tree of their base. Its figures are
given in the following table (release 1.4 layouts, scripts/check_clock.tcl
and sign-off, runs 020 and 022).

========================================  ==================================
Figure                                    ``clk`` (``hclk``)
========================================  ==================================
sinks                                     2,478 registers (498), 12 macro
                                          clock pins and 22 clock gates
insertion at slow, first to last          1.82 to 2.07 ns (1.45 to 1.61 ns)
skew over the registers, slow / typ /     0.249 / 0.180 / 0.137 ns
fast                                      (0.157 / 0.096 / 0.063 ns)
skew over every sink at slow              1.382 ns, over 0.6 ns (section 14)
registers from the mean, slow             0.157 ns, every register (sign-off)
clock pin slew, largest at typ            94 ps (sign-off)
slew at a tree pin, largest at slow       0.207 ns (own check)
clock tree buffers, both clocks           898: 639 ``sg13g2_buf_2``, 32
                                          ``buf_4``, 133 ``buf_8``, 69
                                          ``buf_16``, 25 ``buf_1``; of them
                                          527 leaves, 200 upper levels, 17
                                          trunk repeaters, 9 region roots,
                                          23 pads, 90 balancing delays and 7
                                          delays placed after routing
clock gates                               29 ``sg13g2_slgcp_1``
========================================  ==================================

The scan enable has a designed tree too (implementation plan, section 10):
one branch root a clock region below the port's input buffer, with its
hold delay above the branch roots, 12 ``sg13g2_dlygate4sd3_1`` cells on
the base (four of them on the reset synchronizer's branch beside the port)
and 13 on the square derivative; neither layout needed delay in the root
chain between the port and the branches. In shift mode the top
must drive ``scan_en`` within 0 and 10 ns of the ``clk`` edge at the
block's mean insertion, as the shift constraints of the hand-off give;
the block then keeps +7.464 ns of setup at slow and its hold at fast.

The top should budget the block's power at the workload from the table
below (sign-off power check of ``ccl`` and ``ccl_125mhz``, typical corner,
activity of the sustained workload with ``clk`` at the grade's period; runs
016 and 022). The metal ECO levels differ by less than 0.01 mW. The clock
tree of release 1.4 draws 0.9 to 1.1 mW more than release 1.3's, in its
trunk, its padding and the balancing's delays.

========================================  ===========  ===========  ===========  ===========
Group                                     1.3, 100     1.3, 125     1.4, 100     1.4, 125
                                          MHz          MHz          MHz          MHz
========================================  ===========  ===========  ===========  ===========
whole block                               11.84 mW     14.73 mW     12.69 mW     15.80 mW
clock tree                                2.90 mW      3.59 mW      3.77 mW      4.69 mW
flops                                     4.86 mW      6.04 mW      4.86 mW      6.05 mW
SRAM macros                               2.74 mW      3.42 mW      2.74 mW      3.42 mW
other logic                               1.35 mW      1.68 mW      1.32 mW      1.65 mW
energy of the workload                    23,746 nJ    23,629 nJ    25,445 nJ    25,349 nJ
========================================  ===========  ===========  ===========  ===========

The workload takes 2.0 ms at 100 MHz and 1.6 ms at 125 MHz, so its energy
is nearly the same at both grades. With the bus idle the bus interface's
gated registers draw nothing at their clock pins, so an idle block draws
less than the workload figure; the range input and line buffers are not
gated and draw their clock power whenever ``clk`` runs.

14 Speed grades
===============

From release 1.3 each layout is signed off at two grades, as the levels in
the following table. A level at 125 MHz has the GDS, netlist, abstract,
parasitics and pin order of its 100 MHz level, and constraints and timing
views of its own (section 6).

========================================  ==========================  ==========================
Item                                      100 MHz grade               125 MHz grade
========================================  ==========================  ==========================
levels                                    ``ccl``, ``ccl_revb``,      ``ccl_125mhz``,
                                          ``ccl_metal_eco``,          ``ccl_revb_125mhz``,
                                          ``ccl_revb_metal_eco``      ``ccl_metal_eco_125mhz``,
                                                                      ``ccl_revb_metal_eco_125mhz``
``clk`` period, setup uncertainty         10 ns, 0.3 ns               8 ns, 0.3 ns
stream budgets, revision A                4.0 ns each way             3.2 ns each way
stream budgets, revision B                range 5.0, label 5.5 ns     range 4.0, label 4.4 ns
``hclk``, bus budget, scan shift          20 ns, 9.0 ns, 40 ns        the same
bounds of one core period (``rst_n``,     10 ns                       8 ns
crossings, scan ports in ``func``)
worst setup slack at slow                 +1.567 ns                   +0.599 ns
                                          (``ccl_revb``)              (``ccl_revb_metal_eco``)
power at the workload                     12.69 mW                    15.80 mW
frame (33,862 cycles)                     0.34 ms                     0.27 ms
========================================  ==========================  ==========================

Two macros take their clock ahead of the registers, by a skew that the
layout schedules (implementation plan, section 7.5): the equivalence table,
whose port A read takes most of the 8 ns cycle, and the six label store
banks, through a clock gate of their own. Their clock pins lead the mean
register arrival by the following amounts on the final layout
(scripts/check_clock.tcl). Insertion and skew at the top count the
registers, and these leads are inside the block, so they need nothing from
the top.

==========================  ==========  ==========  ==========
Macro clock, lead over the  slow        typical     fast
register mean
==========================  ==========  ==========  ==========
equivalence table           1.210 ns    0.772 ns    0.517 ns
label store banks           0.467 to    0.273 to    0.165 to
                            0.572 ns    0.369 ns    0.251 ns
==========================  ==========  ==========  ==========

The specification's skew of 0.6 ns counts every sink of the ``clk`` tree:
the registers, the macros' clock pins and the clock gates' clock pins. No
layout meets it, and it stands as a miss in signoff/pending (implementation
plan, section 7.2). The following table gives it at slow for each layout
(scripts/check_clock.tcl, each sink at the midpoint of its early and late
arrival, run 034), beside the skew over the registers alone.

============================================  ==============  ===============  ==============================
Layout                                        Registers       Every sink       Earliest and latest sink
============================================  ==============  ===============  ==============================
base, revision B, both metal ECOs             0.249 ns        1.382 ns         banks' gate 0.683 ns, register
                                                                               2.065 ns
both interrupt ECOs                           0.249 ns        1.382 ns         banks' gate 0.684 ns, register
                                                                               2.066 ns
square derivative                             0.335 ns        1.382 ns         banks' gate 0.776 ns, register
                                                                               2.158 ns
1024-word store derivative                    0.280 ns        1.576 ns         banks' gate 0.605 ns, register
                                                                               2.182 ns
============================================  ==============  ===============  ==============================

The earliest sink is the clock pin of the label store banks' gate, which
stands ahead of the early bank clocks. The other gates of ``clk`` arrive
0.52 to 1.02 ns ahead of the register mean on the base, above the subtrees of
their registers. A clock gate's enable is timed to its own clock pin, so
these leads cost the enable paths of the block and nothing at the top.

15 Square derivative
====================

Release 1.5 adds a derivative layout of the block for a square slot with
the object tracker above it. It is a new full-mask layout with the all-ones
range code of release 1.1 in its RTL (interface specification, section
3.1), built by the same flow (implementation plan, section 15), and signed
off as ``ccl_square`` at 100 MHz and ``ccl_square_125mhz`` at 125 MHz. The
cell, module, ports, clocks and modes are those of the other levels, and
the hand-off of each is built by ``make handoff`` as for the others
(section 6), in build/handoff/ccl_square/ and
build/handoff/ccl_square_125mhz/.

The outline and the macros are given in the following table.

========================================  ==========================================
Item                                      Square derivative
========================================  ==========================================
die                                       1,742.40 x 1,742.58 um (3,036,271 um2)
core                                      1,681.92 x 1,682.10 um, ring between
label store                               one column of six on the west edge
equivalence table                         south-east corner
range and label line buffers              south edge west of the table; east edge
                                          above the table
supply pins                               TopMetal1 straps every 75.6 um from the
                                          core's west edge, as in section 5
========================================  ==========================================

The pins are placed as in the following table (die coordinates). Each group
runs at a fixed pitch, south and north from west to east, west from south to
north, in the order of the table.

====================================================  =======  ======================  =======
Pins, in order                                        Edge     Span (um)               Layer
====================================================  =======  ======================  =======
``clk``                                               south    x 39.84                 Metal4
``rst_n``, ``hclk``, ``hresetn``, AHB-Lite,           south    x 60.00 to 467.04,      Metal4
``scan_en``, ``test_mode``, ``scan_in``,                       3.84 pitch
``scan_out``, as on the base
``rng_valid``, ``rng_ready``, ``rng_data[0..31]``     west     y 104.58 to 229.32,     Metal3
                                                               3.78 pitch
``lbl_ready``, ``lbl_data[0..15]``, ``lbl_row_end``,  north    x 1,231.20 to           Metal4
``lbl_frame_start``, ``lbl_valid``                             1,304.16, 3.84 pitch
====================================================  =======  ======================  =======

The layout's pin order is written by its pin stage and by ``make handoff``
(ccl_square_pins.txt). The port budgets are revision B's at each grade
(section 3 and section 14): range 5.0, label 5.5 and AHB-Lite 9.0 ns each
way at 100 MHz, and 4.0, 4.4 and 9.0 ns at 125 MHz.

The clock tree and timing figures are given in the following table
(sign-off, run 026, with the own checks' figures where stated).

========================================  ==================================
Figure                                    Square derivative
========================================  ==================================
``clk`` mean insertion at slow            2.102 ns (1.985 ns own check)
``clk`` skew over the registers at slow   0.335 ns (0.335 ns own check)
``clk`` skew over every sink at slow      1.382 ns, own check (section 14)
registers from the mean                   0.170 ns, every register
clock pin slew, largest at typ            96 ps
slew at a tree pin, largest at slow       0.203 ns (own check)
equivalence table's clock lead, slow      1.160 ns over the register mean
label store banks' clock lead, slow       0.459 to 0.532 ns
``hclk`` mean insertion at slow           1.680 ns
setup at slow, 100 / 125 MHz              +1.449 / +0.459 ns
hold at fast                              +0.093 ns
scan shift setup at slow                  +7.413 ns
========================================  ==================================

As on the other layouts, the top must drive ``scan_en`` in shift mode
within 0 and 10 ns of the ``clk`` edge at the block's mean insertion, as
the shift constraints of the hand-off give; the block then keeps +7.413 ns
of setup at slow and its hold at fast.

The top should budget the derivative's power at the workload from the
following table (sign-off, typical corner, run 026).

========================================  ===========  ===========
Group                                     100 MHz      125 MHz
========================================  ===========  ===========
whole block                               12.83 mW     15.96 mW
clock tree                                3.76 mW      4.67 mW
flops                                     4.90 mW      6.09 mW
SRAM macros                               2.74 mW      3.42 mW
other logic                               1.43 mW      1.79 mW
energy of the workload                    25,720 nJ    25,610 nJ
static drop, each rail                    0.064 %      0.080 %
========================================  ===========  ===========

The derivative's feed points for the drop analysis are the crossings of
the top's TopMetal2 straps with its TopMetal1 straps
(signoff/ccl_square.power.toml). It has 68 spare-cell clusters with the
base's mix (section 11), one beside the range pins and one beside the
label pins, and no logic cell lies farther than 113.8 um from one. It
carries no metal ECO; the all-ones change is in its RTL.

16 Derivative with a 1024-word label store
==========================================

Release 1.6 adds a cost-down derivative that keeps revision A's place for
the block and has its label store on three of the kit's 1024-word
single-port macros (``RM_IHPSG13_1P_1024x64_c2_bm_bist``) in place of six
512-word ones, which departs from the specification's memory list by design.
It is a new full-mask layout of the release 1.1 RTL with that store and a
two-cycle bank read, built by the same flow (implementation plan, section
16), and signed off as ``ccl_store1024`` at 100 MHz and
``ccl_store1024_125mhz`` at 125 MHz. The cell, module, ports, clocks and
modes are those of the other levels, with revision A's sides and budgets,
and the hand-off of each is built by ``make handoff`` (section 6), in
build/handoff/ccl_store1024/ and build/handoff/ccl_store1024_125mhz/.

The outline and the macros are given in the following table.

========================================  ==========================================
Item                                      1024-word store derivative
========================================  ==========================================
die                                       2,169.60 x 1,466.64 um (3,182,022 um2)
core                                      2,109.12 x 1,406.16 um, ring between
label store                               banks 0 and 1 as a pair at the north-west
                                          corner, bank 2 at the north edge east of it
equivalence table                         south-east corner
range and label line buffers              south edge west of the table
supply pins                               TopMetal1 straps every 75.6 um from the
                                          core's west edge, as in section 5
========================================  ==========================================

The pins are placed as in the following table (die coordinates). Each group
runs at a fixed pitch, south from west to east, west and east from south to
north, in the order of the table.

====================================================  =======  ======================  =======
Pins, in order                                        Edge     Span (um)               Layer
====================================================  =======  ======================  =======
``clk``                                               south    x 39.84                 Metal4
``rst_n``, ``hclk``, ``hresetn``, AHB-Lite,           south    x 60.00 to 467.04,      Metal4
``scan_en``, ``test_mode``, ``scan_in``,                       3.84 pitch
``scan_out``, as on the base
``rng_valid``, ``rng_ready``, ``rng_data[0..31]``     west     y 294.00 to 418.74,     Metal3
                                                               3.78 pitch
``lbl_ready``, ``lbl_data[0..15]``, ``lbl_row_end``,  east     y 1,354.92 to           Metal3
``lbl_frame_start``, ``lbl_valid``                             1,426.74, 3.78 pitch
====================================================  =======  ======================  =======

The layout's pin order is written by its pin stage and by ``make handoff``
(ccl_store1024_pins.txt). The port budgets are revision A's at each grade
(section 3): range 4.0, label 4.0 and AHB-Lite 9.0 ns each way at 100 MHz,
and 3.2, 3.2 and 9.0 ns at 125 MHz.

The label store's read takes two ``clk`` cycles on this derivative, which
the hand-off constraints carry as a multicycle path through the banks'
data outputs. The hand-off timing views leave that exception out, as they
leave out every exception with ``-through`` (the layout tool warns when it
writes them); the read runs between the block's own registers and macros,
so no arc of the views depends on it. The ports see the labels of the release 1.1 RTL for every
input; a frame of the workload takes one cycle more (33,863 cycles).

The clock tree and timing figures are given in the following table
(sign-off, run 030, with the own checks' figures where stated).

========================================  ==================================
Figure                                    1024-word store derivative
========================================  ==================================
``clk`` mean insertion at slow            2.150 ns (2.036 ns own check)
``clk`` skew over the registers at slow   0.263 ns (0.280 ns own check)
``clk`` skew over every sink at slow      1.576 ns, own check (section 14)
registers from the mean                   0.144 ns, every register
clock pin slew, largest at typ            97 ps
slew at a tree pin, largest at slow       0.236 ns (own check)
equivalence table's clock lead            1.154 / 0.734 / 0.491 ns over the
                                          register mean at slow / typ / fast
label store banks' clock lead             0.757 to 0.795 / 0.481 to 0.506 /
                                          0.319 to 0.336 ns
``hclk`` mean insertion at slow           1.115 ns
setup at slow, 100 / 125 MHz              +2.552 / +0.552 ns
hold at fast                              +0.095 ns
scan shift setup at slow                  +7.364 ns
========================================  ==================================

The scan enable's tree has 19 delay cells above its branch roots (four on
the bus branch, whose ``hclk`` registers stand beside the pin), and none
below them. As on the other layouts, the top must drive ``scan_en`` in
shift mode within 0 and 10 ns of the ``clk`` edge at the block's mean
insertion, as the shift constraints of the hand-off give; the block then
keeps +7.364 ns of setup at slow and its hold at fast.

The top should budget the derivative's power at the workload from the
following table (sign-off, typical corner, run 030).

========================================  ===========  ===========
Group                                     100 MHz      125 MHz
========================================  ===========  ===========
whole block                               12.38 mW     15.41 mW
clock tree                                3.46 mW      4.30 mW
flops                                     4.84 mW      6.01 mW
SRAM macros                               2.78 mW      3.47 mW
of them the label store banks             0.12 mW      0.15 mW
other logic                               1.31 mW      1.63 mW
energy of the workload                    24,832 nJ    24,731 nJ
static drop, each rail                    0.047 %      0.059 %
========================================  ===========  ===========

The derivative's feed points for the drop analysis are the crossings of
the top's TopMetal2 straps with its TopMetal1 straps
(signoff/ccl_store1024.power.toml). It has 55 spare-cell clusters with the
base's mix (section 11), two beside the range pins and one beside the
label pins, and no logic cell lies farther than 147.5 um from one. It
carries no metal ECO.

17 Frame interrupt
==================

Release 1.7 adds a frame interrupt to the two metal ECO layouts, by an
all-layer functional ECO of each (implementation plan, section 17). The
cell, module, clocks, modes, outline and every other pin are those of the
metal ECO layouts, and the hand-off of each level is built by ``make
handoff`` in build/handoff/LEVEL/ (section 6). The chip top instantiates
one of the layouts of the following table, each signed off at 100 and
125 MHz.

==========================  ==============================================  =================================  =======
Layout                      Levels, 100 / 125 MHz                           Patches over the frozen RTL        ``irq``
==========================  ==============================================  =================================  =======
revision A, as released     ``ccl``, ``ccl_125mhz``                         none                               no
revision B, as released     ``ccl_revb``, ``ccl_revb_125mhz``               none                               no
revision A, metal ECO       ``ccl_metal_eco``, ``ccl_metal_eco_125mhz``     all-ones                           no
revision B, metal ECO       ``ccl_revb_metal_eco``,                         all-ones                           no
                            ``ccl_revb_metal_eco_125mhz``
revision A, interrupt ECO   ``ccl_irq_eco``, ``ccl_irq_eco_125mhz``         all-ones, interrupt                yes
revision B, interrupt ECO   ``ccl_revb_irq_eco``,                           all-ones, interrupt                yes
                            ``ccl_revb_irq_eco_125mhz``
==========================  ==============================================  =================================  =======

``irq`` is an active-high output in the ``hclk`` domain, driven by a flop
that ``hresetn`` clears. It follows FRAME_DONE (STATUS bit 9) when
IRQ_ENABLE bit 0 is set and OVERFLOW when bit 1 is set. A status snapshot
sets FRAME_DONE, and ``irq`` rises two ``hclk`` edges after the snapshot
arrives. Writing 1 to the flag clears it, and ``irq`` falls one edge after
that write or after a write that clears the enable, unless the other flag
and its enable hold it high. IRQ_ENABLE (offset
0x24) resets to 0, so ``irq`` stays low until software enables it. The
edges are given in the interface specification, section 5.4 (Frame
interrupt), the states after each reset in section 6.4 (A reset during a
transfer), and the cases in which a snapshot and a completed frame differ
in section 6.5 (What FRAME_DONE reports). The layouts without the
interrupt have no ``irq`` port, read STATUS bit 9 as 0 and leave offset
0x24 unmapped.

The ``irq`` pin is placed as the following table gives, equal on both
revisions (die coordinates).

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
edge                   south
layer                  Metal4, as the bus pins
centre                 x 470.88 um
size                   0.30 um wide, 1.00 um deep
place in the order     last on the south edge, one pitch (3.84 um) east of
                       ``scan_out[7]``
=====================  ==========================================================

The interrupt layouts have 109 signal pins on the south edge, and every
other pin keeps its place and order. ``irq`` takes the bus outputs'
budget, an output delay of 9.0 ns against ``hclk`` in the functional mode
at both grades and 10.0 ns in shift, with a minimum of 0 ns and the same
20 fF load as the other outputs. It leaves its flop through one
``sg13g2_buf_1`` port buffer, as ``hrdata[0]`` does.

At sign-off (run 032, repeated by run 033), ``irq`` keeps +9.158 ns of
setup at slow and +0.327 ns of hold at fast at both grades and on both
revisions. Its flop's clock arrives 1.597 ns after the edge at slow and
0.643 ns at fast.

The four new flops are scan flops on ``hclk`` and lengthen chain 7 from
498 to 502 flops. Chains 0 to 6 keep their lengths. The new flops lie in
chain 7 as the following table gives, counted from ``scan_in[7]`` in the
netlists of run 032, equal on both revisions.

==========  ===============================================
Position    Flop
==========  ===============================================
425         ``u_bus.u_ahb_regs.beam_h[15]``, as before
426         ``u_bus.u_ahb_regs.frame_done``, new
427         ``u_bus.u_ahb_regs.irq``, new
428         ``u_bus.u_ahb_regs.irq_enable[0]``, new
429         ``u_bus.u_ahb_regs.irq_enable[1]``, new
430         ``u_bus.u_ahb_regs.beam_h[0]``, 426 before
==========  ===============================================

The cells that the ECO touched on each revision are given by class in the
following table (run 032). No cell of the metal ECO layout was resized or
moved, no spare cell was used and no clock cell changed. Sign-off holds the
total to 200.

=========================  ==========  ==========
Class                      Revision A  Revision B
=========================  ==========  ==========
cone cells added           40          40
scan flops added           4           4
port buffer added          1           1
hold cells added           0           0
antenna diodes added       0           0
resized                    0           0
moved                      0           0
removed                    15          15
total                      60          60
=========================  ==========  ==========

The new flops join three leaves of the ungated ``hclk`` root. The
``hclk`` tree is given in the following table (clock check, run 032, with
the metal ECO layouts measured by the same check), with equal figures on
both revisions.

==========================================  ========================  ========================
Figure                                      Metal ECO                 Interrupt ECO
==========================================  ========================  ========================
``hclk`` registers                          498                       502
insertion at slow, first to last            1.454 to 1.610 ns         1.458 to 1.620 ns
mean insertion, slow / typ / fast           1.499 / 0.959 / 0.639 ns  1.505 / 0.962 / 0.641 ns
skew, slow / typ / fast                     0.157 / 0.096 / 0.063 ns  0.162 / 0.101 / 0.067 ns
==========================================  ========================  ========================

The ``clk`` tree keeps its cells and pins, and its figures in the same
check move by 1 ps at most.
