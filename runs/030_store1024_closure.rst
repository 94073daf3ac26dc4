.. ============================================================================
.. 030_store1024_closure.rst : bank read, clock and sign-off of the derivative
.. ============================================================================

=====================================
030 1024-word store closure
=====================================

1 Design
========

Run 029's trial 8 was taken through the label store's read, the clock and
sign-off. Trials 9 to 11 changed the clock only; trial 11 is the layout of
commit 90f9e65 and of release 1.6. Each trial was built with eight threads.
The sign-off runs were ``signoff run signoff/ccl_store1024.toml`` and
``signoff/ccl_store1024_125mhz.toml`` with ``-D layout=`` on a saved copy of
trial 11, ``-j 3`` and ``--record``, on commit 90f9e65.

2 Label store read
==================

The bank read was measured in the flow's timer on the extracted ECO
database, once with the base's constraints at 125 MHz (a one-cycle read)
and once with the derivative's (two cycles), as given in the following
table. The lead is that of the banks' clock over the register mean at slow.

======================================  =============  ==========  ==========  ==========
Layout, constraints                     Bank lead      Read, slow  Read, typ   Read, fast
======================================  =============  ==========  ==========  ==========
trial 2, one cycle                      0.644 ns       -0.059 ns   --          --
trial 11, one cycle                     0.76 to 0.80   -0.099 ns   +3.063 ns   +4.855 ns
                                        ns
trial 11, two cycles                    0.76 to 0.80   +7.901 ns   +11.063 ns  +12.855 ns
                                        ns
======================================  =============  ==========  ==========  ==========

The worst read ends at ``bank_capture[124]``; its bank's clock pin rises
1.554 ns after the edge at slow in trial 2 and the macro takes 7.693 ns to
its output. A one-cycle read with +0.30 ns at slow would need a lead of
about 1.0 ns in trial 2's tree and 1.16 ns in trial 11's, and the banks'
gate, its lines and the macro clock buffers below the store branch take
0.77 ns, so the two-cycle read of the implementation plan, section 16.4,
was built. The banks' gate enable, timed against the gate's early clock,
keeps +4.031 / +5.396 / +6.178 ns of setup and +2.322 / +1.436 / +0.917 ns
of hold at slow / typ / fast. The frame of the release 1.1 bench's workload
takes 33,863 cycles against 33,862.

3 Clock
=======

Run 029's layouts met every clock figure but the mean insertion, 2.331 ns at
slow in trial 2's sign-off against 2.2 ns. The edge and core regions, 1,371
of the 2,299 registers, arrived last, and the balancing delayed the rest to
meet them. The trials are given in the following table (the flow's mean at
the tree stage, and sign-off's figures at 125 MHz where run).

=====  ==========================================================  ===========  ==========  ==========
Trial  Change                                                      Flow mean,   Sign-off    Skew
                                                                   tree stage   insertion
=====  ==========================================================  ===========  ==========  ==========
2      run 029's layout                                            2.497 ns     2.331 ns    0.224 ns
8      run 029's last trial                                        2.482 ns     --          --
9      label port registers in a region of their own, spine        2.483 ns     --          --
       repeaters every 700 um
10     the hub at the register-weighted centre of the spine's      2.357 ns     2.268 ns    0.296 ns
       regions, 650 um
11     repeaters every 1,000 um                                    2.291 ns     2.150 ns    0.263 ns
=====  ==========================================================  ===========  ==========  ==========

In trial 9 the label region, needed so that the pass region's root no
longer lay 1.3 mm from the spine in the north-east corner, drew the hub
further north-east: the spine ran 2,173 um to (1,421, 822) and still had
four repeaters at 700 um. Weighting the hub by the registers below each
region moved it to (1,371, 618), 1,919 um from the pin, and the edge and
core branches to 249 and 364 um off the spine's last repeater. With
repeaters every 1,000 um the spine has two. The largest slew at a tree pin
is then 0.236 ns at slow (``clkbuf_0__00450_/A``, own check), within 0.25
ns.

The tree by region on trial 11's extracted ECO database is given in the
following table (the flow's report_region_arrivals), with the root and the
mean register arrival below it, midway between early and late.

==========  ====================  ====================  ====================  =========
Region      Root / registers,     Root / registers,     Root / registers,     Registers
            slow (ns)             typ (ns)              fast (ns)
==========  ====================  ====================  ====================  =========
range       1.187 / 2.135         0.756 / 1.358         0.520 / 0.920         260
edge        0.743 / 2.050         0.502 / 1.336         0.360 / 0.916         714
store_west  0.506 / 1.965         0.342 / 1.269         0.250 / 0.868         120
store_east  0.764 / 1.924         0.523 / 1.261         0.385 / 0.882         60
core        0.737 / 2.051         0.495 / 1.331         0.354 / 0.914         657
pass        0.777 / 1.934         0.537 / 1.273         0.399 / 0.898         101
label       1.569 / 1.963         1.041 / 1.292         0.749 / 0.920         21
bus         0.736 / 1.988         0.493 / 1.286         0.351 / 0.884         309
reset       1.974 / 2.089         1.234 / 1.306         0.836 / 0.885         2
spare       0.926 / 1.964         0.604 / 1.264         0.428 / 0.868         55
==========  ====================  ====================  ====================  =========

The clock check on the same database gave a mean of 2.036 ns at slow, 0.280
ns of skew, port registers within 0.107 ns of the mean, and the leads of
the early macros by corner given in the following table.

============================  ==========  ==========  ==========
Early macro                   Slow        Typ         Fast
============================  ==========  ==========  ==========
equivalence table             1.154 ns    0.734 ns    0.491 ns
label store bank 0            0.758 ns    0.481 ns    0.319 ns
label store bank 1            0.757 ns    0.481 ns    0.319 ns
label store bank 2            0.795 ns    0.506 ns    0.336 ns
============================  ==========  ==========  ==========

4 Paths, hold cells and ties
============================

The worst setup paths by class at sign-off (slow corner, functional mode)
are given in the following table for both grades.

=====================================  ===========  ===========
Class                                  125 MHz      100 MHz
=====================================  ===========  ===========
table read into the entry registers    +0.552 ns    +2.552 ns
edge unit, internal                    +0.794 ns    +2.794 ns
configuration to the edge unit         +0.940 ns    +2.940 ns
labeler                                +1.154 ns    +3.154 ns
label ports                            +1.390 ns    +2.590 ns
label store, ``bank_capture``          +1.856 ns    +3.856 ns
(capture enable)
range input, ``capture_return``        +2.581 ns    +3.781 ns
label store, inputs to the banks       +2.675 ns    +4.675 ns
range ports                            +2.963 ns    +4.163 ns
=====================================  ===========  ===========

The bank reads themselves keep +7.9 ns at 125 MHz under their two-cycle
exception (section 2). The 196 hold delay cells of trial 11 drive 89 scan
data inputs, 58 SRAM inputs, 36 logic inputs, 12 flop data inputs, 14
further delay cells and no scan enable pin; the base has 198. The scan
enable tree has 19 delays above its branch roots (four on the bus branch,
whose ``hclk`` registers stand beside the pin) and none below them.

The SRAM ties by macro (floorplan check on the final DEF) are given in the
following table. Each serves at most eight pins of one value along one
edge, and none crosses the channel.

===========================  ======  ================================
Macro                        Ties    Farthest from its pin edge (um)
===========================  ======  ================================
label store bank 0           31      30.2
label store bank 1           31      27.8
label store bank 2           31      22.6
equivalence table            36      26.6
label line buffer            21      25.6
range line buffer            20      25.6
===========================  ======  ================================

5 Power
=======

Sign-off's power analysis needs routed nets: run on the first placed DEF of
the derivative and of the base, it stopped with "extraction found no routed
net". The delta was therefore taken on the first routed layout (trial 2)
and on the final one, against the base's release 1.5 sign-off, as given in
the following table (typical corner, workload activity).

==============================  ===========  ===========  ===========  ===========
Group                           Base, 125    Trial 2,     Trial 11,    Trial 11,
                                MHz          125 MHz      125 MHz      100 MHz
==============================  ===========  ===========  ===========  ===========
whole block                     15.799 mW    15.621 mW    15.413 mW    12.384 mW
clock tree                      4.686 mW     4.472 mW     4.298 mW     3.463 mW
flops                           6.047 mW     6.014 mW     6.010 mW     4.835 mW
other logic                     1.648 mW     1.665 mW     1.633 mW     1.308 mW
SRAM macros                     3.418 mW     3.469 mW     3.470 mW     2.779 mW
of them label store             0.093 mW     0.146 mW     0.146 mW     0.117 mW
of them table (1024x32)         1.325 mW     1.325 mW     1.325 mW     1.061 mW
of them line buffers (256x16)   2.000 mW     1.998 mW     2.000 mW     1.601 mW
==============================  ===========  ===========  ===========  ===========

The three 1024-word banks draw 0.053 mW more than the six 512-word ones at
125 MHz, about 57 % more, where the macros' views give 33 to 39 % more
energy a read or write; the label store is read and written only once a
word, six labels at a time, so its share stays under 1 % of the block. The clock tree draws 0.39 mW less
than the base's: the derivative's die is 7.8 % smaller, its spine has two
repeaters, and 52 fewer clock buffers were needed. No recovery was sized;
the subtree sizing of run 020 was not applied, and insertion, skew and leads
stand as in section 3.

6 Sign-off
==========

Both levels gave SIGNOFF PASS with 29 checks passed (frozen, rebuilt,
levels and faults not applicable, record written): setup +2.552 / +0.552
ns, hold +0.095 ns, mean insertion 2.150 ns, skew 0.263 ns, registers
within 0.144 ns of the mean, clock pin slew 97 ps, 455,716 um2 of standard
cells in 32,726 placed cells, static drop 0.047 / 0.059 %, bench frame
33,863 cycles and largest drain 18,457, lines 100 %, branches 99.1 %,
mutants 26 of 30 and 17 of 20. The figures were written to
runs/signoff.csv. The own checks of ``make signoff`` for the derivative
passed on the same layout: floorplan (0 faults), 27 of 27 floorplan
faults, GDS, clock, clock slew, scan shift (8 chains, 2,793 flops), reset,
equivalence of the placed and final netlists, the monitors at both
periods, the store check and the five bench faults.

7 Continuous integration
========================

.ci/run on a fresh clone of commit 0b46695, with an empty HOME and build/
linked to an empty folder outside the clone, ran ``make ci`` to ``18
passed, 0 failed`` in 13 min 29 s, against 12 steps in 8 min 47 s for
release 1.5. The derivative's six steps (its monitors at both periods and
its store check, then synthesis through global placement with its
floorplan check, equivalence of its placed netlist and the early sign-off
at both grades) take the rest, near the 20-minute aim.

8 Not checked
=============

Trials 9 and 10 were not signed off in full; trial 10 ran sign-off's clocks
and slack checks only. The single-cycle read figures are the flow's timer's,
not sign-off's.
