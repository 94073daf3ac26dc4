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
own checks again beside it: METAL_RESULT

2 Verdicts
==========

Each level's last line::

    SIGNOFF PASS ccl: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ccl_revb: 32 passed; not applicable: rebuilt, levels
    METAL_LINE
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
