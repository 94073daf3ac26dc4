.. ============================================================================
.. 008_release_1_1.rst : release 1.1 from a fresh clone
.. ============================================================================

============================
008 Release 1.1
============================

1 Run
=====

The release run was a fresh clone of commit af639c7 whose ``build`` link
pointed at a new, empty folder. It ran ``make signoff`` and then ``make
handoff`` and nothing else, on the default of eight threads. ``make signoff``
rebuilt revision A with its spare cells from the RTL, revision B by its I/O
ECO, the release 1.1 sources and their synthesis, and both metal-only ECOs,
ran the own checks, and judged the four levels side by side by the whole
sign-off under the release bars (``--release``), on four cores each. It took
1,906 s (32 minutes), and ``make handoff`` 59 s. The four sign-offs ended
with the following lines.

::

    SIGNOFF PASS ccl: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ccl_revb: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS ccl_metal_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS ccl_revb_metal_eco: 31 passed; not applicable: rebuilt, levels, faults

Every level's record check passed against runs/signoff.csv, and the metal ECO
fault (a new cell in place of a fill cell) failed the frozen check in its
copy as it must (``PASS faults 1 of 1``). The own checks of ``make signoff``
gave the following lines.

::

    spares: 58 clusters, 1276 cells, farthest logic cell 130.0 um from a cluster
    check_floorplan: 0 faults                                (revision A)
    check_gds: 0 faults                                      (revision A)
    check_clock: 0 faults
    check_scan_shift PASS: chains of 351 351 352 351 352 351 352 498 flops,
        2958 of 2958 flops on chains
    check_reset_x PASS: netlist and RTL known after reset
    check_floorplan: 0 faults                                (revision B, labels north)
    check_gds: 0 faults                                      (revision B)
    equivalence-revb: EQUIVALENT (exit 0)
    check_metal_eco: PASS                                    (revision A)
    layers compared: 34, differing: 8/0 10/0 19/0 29/0 30/0  (revision A)
    check_metal_eco: PASS                                    (revision B)
    layers compared: 34, differing: 8/0 10/0 19/0 29/0 30/0  (revision B)
    equivalence-metal-eco: EQUIVALENT (exit 0)
    equivalence-revb-metal-eco: EQUIVALENT (exit 0)
    check_ir_share PASS: static drop 0.233 % against the block's share of 1.5 %  (each level)

``make handoff`` wrote the views of the four levels and checked each against
its layout (``50 passed, 0 failed`` for each). The final DEFs of the four
levels and the synthesized netlist were byte for byte those of the working
runs of records 006 and 007, so the layouts are reproduced from the committed
files.

2 Figures
=========

The main figures of the four levels are given in the following table.

==================================  ===========  ============  =================  ======================
Figure                              ``ccl``      ``ccl_revb``  ``ccl_metal_eco``  ``ccl_revb_metal_eco``
==================================  ===========  ============  =================  ======================
setup slack, slow (ns)              +1.376       +1.376        +1.376             +0.681
worst setup path                    label store  label store   label store        ``rng_data[8]`` to
                                    read         read          read               ``capture_return``
range input setup slack, slow (ns)  +3.197       +2.197        +1.681             +0.681
hold slack, fast (ns)               +0.090       +0.090        +0.090             +0.090
``clk`` skew, slow (ns)             0.364        0.364         0.364              0.364
port registers from the mean (ns)   0.208        0.208         0.208              0.208
placed cells                        37,170       37,170        37,170             37,170
power at the workload (mW)          23.79        23.79         23.79              23.79
static drop (%)                     0.233        0.233         0.233              0.233
cells moved                         --           20            0                  0
nets rerouted                       --           42            32                 32
mutants, all and control (%)        90, 80       90, 80        90, 80             90, 80
lines, branches (%)                 100, 99.1    100, 99.1     100, 99.1          100, 99.1
==================================  ===========  ============  =================  ======================

The worst path of ``ccl_revb_metal_eco`` runs from the range port through
the new NAND4, NOR4, inverter and AND2 to the return bit's capture register,
under revision B's 5.0 ns input budget. The ECO's own report, on the flow's
extraction without the sign-off's 12 % capacitance margin, had given it
+0.872 ns.

3 Not run
=========

The release bars leave out the kit's extra DRC rules at this size. The
working runs of records 006 and 007 ran them on the same layouts and passed.
Density was not checked, since the block carries no fill.
