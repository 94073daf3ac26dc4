.. ============================================================================
.. 003_sram_slew.rst : clock leaf clusters and SRAM input slew
.. ============================================================================

==========================================
003 Clock leaf clusters and SRAM pin slew
==========================================

1 Design
========

The RTL and floorplan are those of run 002. This run tightened the clock
leaf clusters and mended the slew at SRAM inputs that sign-off's electrical
check found, which the flow's own checks had not seen.

2 Clock leaf clusters
=====================

Run 002 left 0.573 ns of skew at slow at sign-off, against a target of 0.6
ns. The latest pins were the label store's capture flops. Four trees were
built from the same netlist and routed, with the routed skew at slow in the
following table.

=====================================  ==============  ==============  ============
Tree                                   Skew at tree    Skew routed     Setup
=====================================  ==============  ==============  ============
60 um clusters, 0.10 ns bound          0.303 ns        0.541 ns        +0.70 ns
40 um clusters, 0.10 ns bound          0.294 ns        0.404 ns        +1.14 ns
30 um clusters, 0.10 ns bound          0.311 ns        0.455 ns        +0.87 ns
40 um clusters, 0.05 ns bound          0.325 ns        0.479 ns        +1.20 ns
=====================================  ==============  ==============  ============

Leaves now take sinks within 40 um. A buffer distance of 100 um on the tree
raised the insertion delay past 4 ns and was dropped.

3 SRAM pin slew
===============

With the new tree, sign-off failed one pin, with the following line:

    fail slew/func/slow_1p08V_125C: 1 pins over; worst
    u_label_store.g_bank[4].u_memory.u_macro/A_REN 0.6642 ns (at most 0.5952)

Its driver stood below the label store and reached the pin, which faces the
channel, by a wire of 0.23 pF that ran around the macros. The flow's timer
gave 0.22 ns of slew at the pin for the same extraction, since it sees
little of a long wire's resistance at its far end. A wire length bound of
400 um on every net cost 1.2 ns of setup and was dropped.

Placement now pulls the last buffer before each input of a channel macro
into the channel. The inputs of the lower macros, on the same nets, then
had the long wire in their stead, and nine of them failed by up to 0.44 ns.
Repair on the routes' estimate found them and inserted buffers, but the
detailed router's detours brought them back in each of three rounds.

The ECO stage now repeats rounds of repair and rerouting, and gives each
pin whose extracted slew is still over its limit a buffer of its own beside
it in the next round, until slew, load, fanout, setup and hold are met. The
rounds of this run are given in the following table.

=======  ========================  ==========  ==========
Round    Slew violations left      Setup       Hold
=======  ========================  ==========  ==========
1        9                         +0.709 ns   +0.094 ns
2        0                         -0.179 ns   +0.094 ns
3        0                         +0.926 ns   +0.094 ns
=======  ========================  ==========  ==========

The second round's setup miss was a capture flop that the added buffers had
pushed along the channel; the third round repaired it. The finish stage now
fails on any slew, load or fanout violation, and make deletes what a failed
stage leaves.

4 Results
=========

The following table gives the layout before and after, at sign-off.

=========================  ===============  ===============
Figure                     Run 002          Run 003
=========================  ===============  ===============
setup slack                +0.968 ns        +1.093 ns
hold slack                 +0.127 ns        +0.091 ns
``clk`` skew at slow       0.573 ns         0.370 ns (flow)
electrical                 pass             pass
power (workload)           21.7 mW          22.3 mW
cell area                  502,880 um2      497,220 um2
=========================  ===============  ===============

On this layout sign-off passed every check of its timing, layout, logic
and deck groups: 22 checks, with size, structure, crossings, equiv, rtl,
DRC and LVS among them. The timing and layout groups took 3.4 minutes, the
logic and deck groups 19.
