.. ============================================================================
.. 015_release_1_3_base.rst : working sign-off of the release 1.3 base
.. ============================================================================

=======================================
015 Working sign-off of the 1.3 base
=======================================

1 Design
========

The layouts are those of trial t12 of run 014: the RTL and flow of commit
2698dd1, built with eight threads. This run gave the sign-off figures of
the eight levels and recorded them (runs/signoff.csv), before the release
run 016.

2 A first attempt that was stopped
==================================

The first attempt ran ``make signoff``'s own checks beside the eight
levels, but from a script that called them with four threads. The flow's
stamps count the thread count among a stage's inputs, so those checks
rebuilt every layout stage with four threads while the levels were reading
the layouts; ``ccl_metal_eco`` then failed ``lvs`` with opens and shorts at
spare gates of different metal ECO attempts. Every level of that attempt
was stopped and its results dropped, and the build was restored from the
eight-thread trial. ``make signoff`` itself calls every step with one
thread count.

3 The run
=========

Each level ran the checks that give the recorded figures, with
``--record``, two jobs each, all eight side by side::

    signoff run signoff/LEVEL.toml -j 2 --record --only design,bench,size,timing,layout

and the revision B levels also ``--only frozen,goals --record`` for
``eco_cells_touched`` (20 in the revision B levels, 0 in their metal ECOs;
``goals`` fails in such a run, since the other figures are not computed).
Every level passed all 18 checks of the first run. The recorded figures:

==============================  ========  ========  ========  ========  ========  ========  ========  ========
Figure                          ccl       ccl_revb  ccl_meco  ccl_revb  ccl       ccl_revb  ccl_meco  ccl_revb
                                                              _meco     _125mhz   _125mhz   _125mhz   _meco
                                                                                                      _125mhz
==============================  ========  ========  ========  ========  ========  ========  ========  ========
period (ns)                     10        10        10        10        8         8         8         8
setup slack at slow (ns)        +2.405    +1.463    +2.083    +1.083    +0.405    +0.405    +0.405    +0.083
hold slack at fast (ns)         +0.082    +0.082    +0.082    +0.082    +0.082    +0.082    +0.082    +0.082
power at the workload (mW)      11.84     11.84     11.85     11.85     14.73     14.73     14.73     14.73
clock tree power (mW)           2.90      2.90      2.90      2.90      3.59      3.59      3.59      3.59
sequential power (mW)           4.86      4.86      4.86      4.86      6.04      6.04      6.04      6.04
workload energy (nJ)            23,746    23,746    23,756    23,757    23,629    23,630    23,640    23,640
static drop (%)                 0.061     0.061     0.061     0.061     0.076     0.076     0.076     0.076
==============================  ========  ========  ========  ========  ========  ========  ========  ========

``meco`` stands for ``metal_eco``. The clock figures of sign-off are the
same at every level: mean insertion 2.197 / 1.367 / 0.898 ns at slow,
typical and fast, skew 0.518 ns and port registers 0.288 ns from the mean
at slow, clock pin slew 82 ps. The scan shift mode keeps +7.31 ns of setup.
Placed cells 38,763, of which 1,320 are spare; 28,184 cells after synthesis
(28,153 for the release 1.1 RTL of the metal ECO levels).

The power at 125 MHz comes from the workload run at 8.0 ns: the
configuration gives ``+period_ns=8.0`` before the 10 ns that the bench
adds, the first is the one read, and the workload's last reset falls at
1,604,296 ns instead of about 2.0 ms.

4 Own checks on this base
=========================

On the trial build of these layouts (run 014, t12): scripts/check_clock.tcl
passed (insertion 1.800 to 2.308 ns, skew 0.508 ns, port registers 0.259
ns at slow; the table's clock 1.090 ns and the banks' 0.363 to 0.388 ns
ahead of the register mean), scripts/check_clock_slew.tcl read at most
0.108 ns at typical at any clock sink of revision A in the functional mode,
and both metal ECOs passed their comparison with the base. The whole set of
own checks ran in the release run 016.
