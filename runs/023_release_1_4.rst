.. ============================================================================
.. 023_release_1_4.rst : release 1.4 from a fresh clone
.. ============================================================================

===================
023 Release 1.4
===================

1 Run
=====

A fresh clone of commit 753ca5f, beside the locked limits and with an empty
build folder, ran ``make signoff`` and then ``make handoff``. ``make
signoff`` rebuilt the four layouts from the RTL (each metal ECO at the
first attempt), started the whole sign-off of the eight levels side by side
under the release bars, two jobs each, and ran the project's own checks
beside them. It took 44 minutes and 50 s, and ``make handoff`` 1 minute
and 45 s more. The final DEFs of all four layouts are byte for byte those
of the recorded run 022.

While the eight levels ran side by side, the kernel stopped the sign-off
process of ``ccl_metal_eco`` for want of memory, after its ``routing``
check:

.. code-block:: text

   Out of memory: Killed process 16188 (python3) total-vm:8514096kB, anon-rss:4295600kB
   FAILED: sign-off of ccl_metal_eco

The other seven levels passed. ``make signoff SIGNOFF_LEVELS=ccl_metal_eco``
then ran that level alone in the same clone, on the same layouts, with the
own checks again beside it, in 40 minutes and 18 s; the level passed and
``make`` ended with status 0.

2 Verdicts
==========

Each level's last line::

    SIGNOFF PASS ccl: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ccl_revb: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS ccl_metal_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS ccl_revb_metal_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ccl_125mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ccl_revb_125mhz: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS ccl_metal_eco_125mhz: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS ccl_revb_metal_eco_125mhz: 31 passed; not applicable: rebuilt, levels, faults

The own checks of ``make signoff`` passed: the floorplan check of both
revisions with the release 1.4 rules (region roots within 27 um of their
planned places, 263 ties on the SRAMs, every scan enable pin below one
branch), ``make floorplan-faults`` with all eight faults shown, the GDS of
both revisions, the clock tree of the base (``check_clock: 0 faults``),
clock tree slew of the four layouts at every corner in both modes (at most
0.207 ns at slow at a tree pin), scan shift through the eight chains, the
four-state reset check, equivalence of the revision B and both metal ECO
netlists with their RTL, the metal ECO wiring and GDS layer comparisons of
both revisions, and the block's share of the static drop for each level
(0.058 % at 100 MHz and 0.072 % at 125 MHz against 1.5 %). ``make
handoff`` gave ``50 passed, 0 failed`` for each of the eight levels.

3 Figures
=========

The figures equal run 022's, as the layouts do: at 125 MHz +0.603 ns of
setup at slow (+0.599 ns on ``ccl_revb_metal_eco_125mhz``), at 100 MHz
+2.603 / +1.567 / +2.599 / +1.567 ns, hold +0.091 ns at fast (+0.092 ns in
revision B), ``clk`` latency 2.051 ns, skew 0.296 ns and registers within
0.157 ns of the mean at slow, clock pin slew 94 ps, power 12.69 mW at 100
MHz and 15.80 mW at 125 MHz, 34,519 placed cells and 481,204 um2 of
standard cells. Revision B's ECO moved 20 cells; each metal ECO added,
resized and moved nothing and rerouted 31 nets.

The release 1.4 targets against release 1.3 (run 016) are given in the
following table.

======================================  ==============  ==============  ==============
Figure                                  Release 1.3     Release 1.4     Target
======================================  ==============  ==============  ==============
``clk`` skew at slow, sign-off          0.518 ns        0.296 ns        0.40 ns
registers from the mean, sign-off       0.288 ns        0.157 ns        0.20 ns
mean insertion at slow, sign-off        2.197 ns        2.051 ns        2.2 ns
largest slew at a tree pin, slow        0.400 ns        0.207 ns        0.25 ns
hold at fast                            +0.082 ns       +0.091 ns       +0.08 ns
hold delay cells                        452             198             250
standard cell area                      511,240 um2     481,204 um2     495,000 um2
placed cells                            38,763          34,519          36,500
setup at 125 MHz, base                  +0.405 ns       +0.603 ns       +0.30 ns
setup at 125 MHz, metal ECO levels      +0.083 ns       +0.599 ns       +0.25 ns
setup at 100 MHz, worst level           +1.083 ns       +1.567 ns       +1.0 ns
metal ECO attempts, each revision       6               1               1
metal ECO nets rerouted                 33              31              100
power at 125 MHz                        14.73 mW        15.80 mW        16.0 mW
======================================  ==============  ==============  ==============

4 The tree by region
====================

The arrivals at the region roots and the mean arrivals of each region's
registers on the release layout are given in the following table (the
flow's timer on its extraction of the base, midway between early and late,
in ns; the trunk reaches the reset synchronizer's root last because that
root carries most of the padding).

============  ======  ======  ======  ======  ======  ======  =========
Region        Root,   Regs,   Root,   Regs,   Root,   Regs,   Registers
              slow    slow    typ     typ     fast    fast
============  ======  ======  ======  ======  ======  ======  =========
range         0.924   1.920   0.595   1.230   0.417   0.845   260
edge          0.773   1.984   0.504   1.279   0.353   0.871   712
store_west    0.568   1.888   0.372   1.221   0.264   0.843   180
store_east    0.781   1.997   0.510   1.290   0.359   0.883   180
core          0.800   1.998   0.533   1.295   0.383   0.894   657
pass          0.794   1.847   0.527   1.196   0.376   0.827   122
bus           0.788   1.922   0.520   1.239   0.369   0.850   309
reset         1.883   1.993   1.179   1.248   0.799   0.846   2
spare         0.563   1.937   0.372   1.245   0.267   0.846   60
============  ======  ======  ======  ======  ======  ======  =========

5 Worst paths and hold cells
============================

By class, in the flow's timer on the release layout at 8 ns (its
extraction, slow corner), the worst setup paths are those of the following
table; at 100 MHz each has 2 ns more. The last column is release 1.3's
(run 016), where ``u_left.depth_weak_2`` was not among the worst classes.

=====================================  ==========  ==========
Class                                  125 MHz     Release 1.3
=====================================  ==========  ==========
label store read, ``bank_capture``     +0.58 ns    +0.354 ns
edge unit, ``u_left.depth_weak_2``     +0.58 ns    --
table read, ``entry_final``            +0.62 ns    +0.393 ns
table read, ``entry_parent``           +0.63 ns    +0.388 ns
edge unit, ``u_left.rhs_weak_3``       +0.66 ns    +0.430 ns
edge unit, ``u_left.depth_strong_2``   +0.66 ns    +0.440 ns
edge unit, ``u_up.near_cos_2``         +0.69 ns    +0.435 ns
=====================================  ==========  ==========

The 198 delay cells of the layout drive 116 logic inputs, 81 SRAM inputs,
10 further delay cells and no scan enable pin; four of them form the scan
enable's root chain. Release 1.3 had 452, of which 291 drove scan enable
pins.
