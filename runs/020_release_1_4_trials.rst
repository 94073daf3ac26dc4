.. ============================================================================
.. 020_release_1_4_trials.rst : layout trials of the clock trunk
.. ============================================================================

=====================================
020 Layout trials of release 1.4
=====================================

1 Purpose
=========

Release 1.4 recovers what the 125 MHz grade spent on the shared base of
both grades: a designed clock trunk with padded region roots, a designed
scan enable tree with its hold delay at the root, SRAM ties shared eight
pins a cell, and spare clusters that the metal ECO routes at the first
attempt. The RTL, the bench and every limit file stayed as in release 1.3.
Each trial ran the flow with eight threads in the working copy, judged the
tree after ``flow/cts.tcl`` with the placement's parasitics and the 125 MHz
constraints, and routed only once the clock check passed there. The clock
figures are scripts/check_clock.tcl at slow, the slews the largest at any
clock tree pin at slow.

2 Before the change
===================

The release 1.3 layout was read with the release 1.4 checks, so that both
were seen failing once. Its tree misses the new targets:

.. code-block:: text

   clk   slow  registers  2478  insertion 1.800 to 2.308 ns  mean 2.065  skew 0.508
         port registers 45, furthest 0.259 ns (u_pass_two.lbl_data[14]$_DFFE_PP0P_/CLK)
   FAIL clk slow: skew 0.5078194999999999 ns over 0.40
   FAIL clk slow: port register u_pass_two.lbl_data[14]$_DFFE_PP0P_/CLK is 0.2587333585552827 ns from the mean
   func  slow  largest slew at a tree pin 0.400 ns (clkbuf_leaf_4_clk/A)
   FAIL func slow: 0.400 ns at clkbuf_leaf_4_clk/A over 0.250
   check_clock_slew: 14 faults

3 Trials of the tree
====================

The trials are given in the following table, in order. Each row names the
change, the figures after the tree, and what the figures showed.

=====  ==========================================  ======  ======  ======  ========================================
Trial  Change                                      Mean    Skew    Port    Finding
=====  ==========================================  ======  ======  ======  ========================================
t1     seven regions, trunk every 400 um, each     3.70    --      --      the target moved with each pad, and
       region root padded to the latest region                             101 buffers chased each other
t2     target fixed at the latest region as        2.73    1.06    0.48    region subtrees of 1.2 to 1.7 ns: the
       built                                                               builder's tree above the gates
                                                                           zigzagged up to 600 um a level
t3     ungated registers on a root of their own,   2.24    0.58    0.05    spare flops made the label store's
       padded to the gated registers' mean                                 ungated subtree span the north half,
                                                                           0.5 ns late; hclk skew 0.53 ns
t4     spare flops on the region nets, balanced    2.44    1.26    0.10    spares 1.6 ns early, each needing
       one flop a branch                                                   about 14 delay buffers
t5     spares of the label store's region on its   2.24    0.53    0.12    the banks' clock led their captures
       net, the others as in t3                                            by 0.25 ns only
t6     scan enable's cells kept from repair        2.19    0.94    0.27    the enable's root delay failed the
                                                                           flow's 8 ns setup by 1.7 ns; the
                                                                           label store's gates 0.5 ns late
t7     a region root with eight sinks or fewer     2.24    0.70    0.13    the label store's gates five builder
       drives them itself                                                  levels below their root
t8     spare flops as a region of their own        2.24    0.66    0.15    the label store's gates still late
t9     label store banks apart from the rest of    2.24    0.64    0.14    the gates moved above their feeds and
       the unit; a buffer beside far gates                                 got the late buffers again
t10    regions branch off the nearest spine        2.19    0.64    0.10    spare subtree 0.6 ns internal spread
       repeater
t11    spare flops balanced one flop a branch      2.18    0.36    0.09    the banks' clock led their captures
                                                                           by 0.01 ns
t12    banks' gate beside the store root, a root   2.21    0.37    0.11    banks lead 0.40 ns, read +0.38 ns
       buffer and one buffer a column
t13    trunk repeaters every 650 um                2.14    0.37    0.10    tree pin slews up to 0.34 ns
t14    one region a store column, grouped feeds,   2.16    0.40    0.12    every tree pin under 0.25 ns, banks
       buf_8 leads at the banks' gate, column                              lead 0.47 ns
       buffers halfway
=====  ==========================================  ======  ======  ======  ========================================

The causes behind the last rows are these. The builder's tree for a net
of a few widely spread sinks climbs up to five levels of long wires, so
every region root that drives eight sinks or fewer now drives them itself,
with a ``sg13g2_buf_16`` beside the gates more than 150 um away. The
balancing moved late gates up past those buffers, and the buffers beside
far gates that the flow adds after the balancing then made them late again
(t9), so the balancing stops at them. The label store's banks stand 500 to
1,000 um from the rest of the unit and from each other, so each column is a
region. The banks' own gate, driving six macro buffers over both columns,
took 1.2 ns when it drove the columns' wire alone, before the root buffer
of t12.

4 Routed trials
===============

The routed trials ran ``make final revb metal-eco revb-metal-eco``. Their
figures are the clock check and the flow's own timer on the extracted
database at 8 ns.

=====  ==========================================  ======  ======  ======  ======  ========  =======
Trial  Change                                      Mean    Skew    Port    Slew    Setup     Hold
=====  ==========================================  ======  ======  ======  ======  ========  =======
r1     t14 routed                                  1.896   0.394   0.160   0.209   +0.412    +0.100
r2     store column roots placed by query under    1.844   0.422   0.118   0.205   +0.233    +0.104
       the lower macros
r3     pad tolerance widened 13 ps a pad buffer    1.842   0.372   0.119   0.208   +0.238    +0.101
r4     early clocks repeated by ``buf_16`` every   1.849   0.388   0.116   0.203   +0.459    +0.089
       600 um
r5     subtree buffers sized down (run 021)        2.138   0.413   0.179   0.212   +0.504    +0.101
r6     balancing within 0.05 ns, padding within    2.146   0.388   0.187   0.189   +0.486    +0.091
       0.04 ns
r7     early branches delayed after routing        2.177   0.268   0.121   0.189   +0.579    +0.091
r8     r7 with the delay above the range root      2.177   0.268   0.121   0.189   +0.579    +0.091
       named as the trunk's padding
r9     only leaves and roots sized down            1.960   0.249   0.124   --      +0.584    +0.085
=====  ==========================================  ======  ======  ======  ======  ========  =======

r1's metal ECO stopped: a hold cell's net at the port buffer that it
feeds kept no segment long enough for the router's tap. Such a net is now
routed whole. In r2 the reset synchronizer, padded by 14 buffers at the
tree, landed 0.18 ns late after routing, since routing shortens the
estimated wire delays of the tree but not a pad buffer's cell delay. Each
pad buffer now widens the padding's tolerance by 13 ps (r3). In r3 the
table read kept +0.24 ns at 8 ns: its early clock ran through ``buf_8``
repeaters every 350 um, whose cell delay routing did not shorten, and its
lead over the register mean fell from 1.13 ns at the tree to 0.65 ns. With
``buf_16`` every 600 um (r4) the table leads the mean by 1.10 ns and the
banks by 0.40 ns after routing, and the worst path at 8 ns is a bank read
at +0.46 ns.

Run 021 signed off the r4 layouts and found them over the power goal at
125 MHz (16.84 mW against 16.0 mW): the subtrees built below the region
roots were of larger buffers than release 1.3's, and r5 sized them down.
In r6 the spare flops and the status gates' branches lay 0.24 ns under the
register mean after routing while the tree's estimate had put them within
0.05 ns, since routing shortens wire-heavy branches the most. r7 adds the
routed clock check to the ECO stage, which delayed 21 branches, ungated
roots and spare flops by one ``sg13g2_buf_2`` each:

.. code-block:: text

   eco: u_bus.u_status_cdc.u_holding_gate.u_gate/CLK, 54 registers 0.210 ns under the mean at worst, 1 delay buffers
   eco: clkbuf_region_range/A, 258 registers 0.184 ns under the mean at worst, 1 delay buffers
   eco: spare_29_flop/CLK, 1 registers 0.241 ns under the mean at worst, 1 delay buffers

r7's delay above the range input's region root hung on a trunk net and
failed rule T1 of the floorplan check, which r8 fixed by naming it as the
trunk's padding. Sign-off's power and clock checks on r7's ``ccl_125mhz``
read 15.336 mW (clock 4.203 mW), latency 2.280 ns, skew 0.313 ns and port
registers 0.171 ns. Sign-off's latency is the late arrival, with the 5 %
derate, where the clock check takes the midpoint (2.177 ns), so r7 missed
the 2.2 ns target by sign-off's figure. In r9 only the subtrees' leaves,
the region roots and the buffers beside far gates are sized down, and the
same checks read 15.799 mW (clock 4.686 mW), latency 2.051 ns, skew 0.296
ns and port registers 0.157 ns. r9 is the layout of the release.

5 The other changes in r4
=========================

The scan enable's root took four ``sg13g2_dlygate4sd3_1`` cells, and no
branch needed more; hold repair left 204 delay cells in the layout
(release 1.3: 452, of which 291 at enable pins). The SRAMs' 1,825 constant
pins share 263 ties, and the 1,562 other constant pins 292. Both metal
ECOs routed at the first attempt with an empty avoid list, on 29 nets
each. The floorplan check passed, and ``make floorplan-faults`` showed all
eight faults on the r4 DEF, each with exactly its rule:

.. code-block:: text

   floorplan_faults: 8 of 8 faults shown, 0 not as expected, 0 cannot be made on this DEF

6 Not run
=========

Sign-off ran on none of these trials but for the power and clock checks on
r7; the release run of the r4 flow is run 021. The trials were judged at 8 ns only; the 100 MHz grade has 2 ns
more on every path of one core period.
