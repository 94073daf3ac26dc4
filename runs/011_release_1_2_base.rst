.. ============================================================================
.. 011_release_1_2_base.rst : working sign-off of the release 1.2 base
.. ============================================================================

=======================================
011 Working sign-off of the 1.2 base
=======================================

1 Design
========

The RTL carries the 23 register clock gates of run 010, and the flow builds
the clock tree of run 009 (flow/cts.tcl and flow/clock.tcl). Revision B and
both metal ECOs were run again on the new routed base. This run is the
first whole sign-off of all four levels on it, a working run with
``--record`` at commit cb472c1, not under the release bars.

2 Metal ECO on the new base
===========================

The metal ECO stopped twice before it reached sign-off. First, the range
bit ``net3435`` is routed on Metal4 and Metal5 in the new base and keeps
only 2.24 um and 0.67 um of Metal3 at its pins, while the routing session
needed 3 um of a low-layer segment to cut a 2 um tap::

    Error: metal_route.tcl, 292 route: net net3435 keeps no segment long enough for a tap

A 1 um tap is now tried where no 2 um one fits. Second, the merged wiring
held two Metal1 shorts at the inverter of cluster 25, between its rejoined
tie and the new net::

    violation type: Short
        srcs: net:spare_25_lo_1 net:metal_eco_ones
        bbox = (349.2950, 704.6800) - (349.5200, 704.8400) on Layer Metal1

A second ``detailed_route`` call in the routing session did not clear it.
The ECO leaves that gate out (eco/metal_eco_avoid.txt) and takes the
cluster's other inverter, after which both revisions route with no
violation on the merged wiring, 34 nets rerouted and no cell added, resized
or moved.

3 Sign-off
==========

Each level passed every check but one, ``electrical``:

    ccl: SIGNOFF FAIL (not signed off): 28 passed; failed: electrical
    ccl_revb: 30 passed; ccl_metal_eco: 30 passed; ccl_revb_metal_eco: 29 passed;
    each failed: electrical

    fail slew/func/slow_1p08V_125C: 1 pins over; worst
    u_label_store.g_bank[2].u_memory.u_macro/A_DIN[2] 0.6284 ns (at most 0.5952)

The flow reads its nominal extraction at every corner and saw 0.59 ns at
that pin, a slack of 0.01 ns, while sign-off's slow corner carries 12 % more
capacitance. The ECO stage (flow/eco.tcl) now holds every SRAM signal input
to 88 % of the macros' 0.5952 ns limit and gives a pin over it a buffer of
its own, as it already did for pins over the limit itself. Its first round
found 11 such pins, and the second left none, with setup and hold slack
unchanged at +1.486 ns and +0.098 ns by the flow's report.

The checks that the new layout could move (electrical, slack, clocks,
power, routing, placement, antennas and the frozen tables) were run again
on the rebuilt layouts of all four levels with ``--record``, and passed on
each. The project's own checks of ``make signoff`` passed on both layouts.

4 Figures
=========

The figures of the rebuilt layouts are given in the following table with
release 1.1's (run 008).

=====================================  ====================  ====================
Figure                                 Release 1.1           Release 1.2 base
=====================================  ====================  ====================
setup slack, slow, ``ccl``             +1.376 ns             +1.459 ns
setup slack, ``ccl_revb_metal_eco``    +0.681 ns             +0.592 ns
hold slack, fast                       +0.090 ns             +0.095 ns
``clk`` insertion, slow (mean)         1.788 ns              1.780 ns
``clk`` skew, slow                     0.364 ns              0.286 ns
port registers from the mean           0.208 ns              0.149 ns
clock pin slew, typical (sign-off)     45 ps                 81 ps
power at the workload                  23.79 mW              11.61 mW
clock power                            11.13 mW              2.71 mW
sequential power                       8.56 mW               4.83 mW
workload energy                        47,699 nJ             23,273 nJ
static drop, worst rail                0.233 %               0.040 %
placed cells                           37,170                36,985
cell area                              515,676 um2           495,496 um2
mutants, all and control               27/30, 16/20          26/30, 17/20
revision B cells moved                 20                    20
metal ECO nets rerouted                32                    34
=====================================  ====================  ====================

The worst static drop moved from the channel's clock buffers (2.79 mV at
(517, 1263) um in release 1.1) to the edge unit (0.48 mV at (898, 816) um),
since the channel no longer holds a buffer for every capture flop.

5 Not run
=========

The other checks (bench, coverage, mutants, gatesim, equivalence,
crossings, DRC, LVS, static drop and the rest) ran on the first layout only
and were not run again after the ECO stage changed. The release run (run
012) repeats every check on the final layouts.
