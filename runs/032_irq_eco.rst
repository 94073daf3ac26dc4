.. ============================================================================
.. 032_irq_eco.rst : frame interrupt ECO on both metal ECO layouts
.. ============================================================================

=====================================
032 Interrupt ECO
=====================================

1 Design
========

The frame interrupt of release 1.7 (eco/irq/rtl.patch) was added to the
routed metal ECO database of each revision by the stage eco/irq_eco.tcl,
with the cones found by scripts/eco_cones.py. Every trial started from the
release 1.6 databases of build/metal_eco and build/revb_metal_eco, whose
DEFs are byte for byte those of run 031. Trials 1 and 2 ran by hand with
four threads on revision A; trials 3 to 6 ran as ``make irq-eco
revb-irq-eco`` with eight threads. Trial 6 is the layout of both revisions
at commit 93aa384.

2 Changed registers and cones
=============================

The patched RTL was synthesized as the base is, and each register's next
state and each output of the release 1.1 netlist was compared with the
patched one, 11,277 points in both. The first proof, one SAT call a point
in the open equivalence checker, had settled 1,909 of 2,822 points after 30
minutes and stalled in the edge unit's multiplier cones. The equivalence
checker of the build rejected the two netlists for the new ``irq`` port
(exit 3), and with ``irq`` made a wire answered inconclusive (exit 2)
without naming the points that differ. So the script was
rewritten: 8,600 points have cones of equal build (buffers passed through,
drive strengths ignored), SAT sweeping of one miter proves 2,674 of the
remaining 2,677 in two seconds, and one SAT call for each point left finds
a difference in ``hrdata[0]``, ``hrdata[1]`` and ``hrdata[9]``, as
expected. Four registers are new.

Cut at registers and ports, the new cones held 140 cells. Cut at layout
nets whose build matched, they held 124, since the layout comes from
another synthesis. Random simulation of both netlists then named 102
candidate layout nets, of which SAT sweeping proved 95 equal and single SAT
calls showed the other 7 to differ, and the cones shrank to 40 cells, as
the following table gives.

=====================================  ===========
Cone cut at                            Cells
=====================================  ===========
registers and ports                    140
layout nets of equal build             124
layout nets of proven equal function   40
=====================================  ===========

3 Trials
========

Trial 1 stopped at the disturbance bound: 565 cells. Hold repair with a
margin of 0.1 ns added 505 buffers for two ends, the label store's address
pin at 0.09 ns among them, which the start layout has by itself (+0.091 ns
at sign-off in run 031). The ECO's hold is therefore judged on its own
endpoints only: every data, scan and reset pin of the joined leaves' sinks,
of the new and the changed registers and of the chain's next flop. An end
under 0.1 ns gets a delay cell at its pin, and the repairer runs only for a
real miss anywhere, with every start cell held. No end of the ECO needed a
cell in trials 2 to 5.

Trial 2 touched 60 cells, but three drivers went to 11 loads against the
fanout limit of 8 (``_27633_/Y``, ``load_slew1835/X``, ``rebuffer3794/Y``):
the cones joined nets that were full, and the four flops took one reset
net. The cones now read each signal from the copy with the most room among
the nets of equal build (buffered copies included, a port's own net last),
and each new flop takes the nearest bus reset and scan enable net with
room. Trial 3 left no slew, load or fanout miss.

Trial 3 stopped on revision B with ODB-0373: the revision B ECO left its
clock nets dont_touch, which bars the new flops' clock pins. The flag is now
lifted around each connection and put back.

Trials 3 and 5 on revision A gave the same cells in another order, since
the cone cells were numbered in the order of a string hash. They are now
numbered by their output nets, and two runs of the script under different
hash seeds wrote the same cone file.

Trial 3 on revision A and trial 4 on revision B were signed off at both
grades with ``--release`` on saved copies. Lock, design, size, structure,
frozen, equivalence with the patched RTL, the RTL and gate-level benches,
coverage, crossings, placement, grid, routing, antenna, DRC and LVS passed,
but power, IR drop and every timing check stopped: the sign-off timer
refused its own extraction's SPEF at the name
``irq_eco_u_bus_u_ahb_regs_irq_enable\_0\___DFFE_PN0P__q``, a new flop's
output net named after the flop with the brackets replaced and their
escapes kept. New nets now take letters, digits and underscores only
(trial 6).

4 Results
=========

Both revisions took the same change, as given in the following table.

=======================================  ===========  ===========
Figure (trial 6)                         Revision A   Revision B
=======================================  ===========  ===========
cone cells added                         40           40
flops added                              4            4
port buffers added                       1            1
hold cells added                         0            0
cells resized, moved                     0, 0         0, 0
cells removed (replaced cones)           15           15
cells touched in all                     60           60
worst setup, 125 MHz, flow timer         +0.584 ns    +0.584 ns
worst hold, fast, flow timer             +0.085 ns    +0.086 ns
irq port, setup at slow                  +9.11 ns     +9.11 ns
irq port, hold at fast                   +0.29 ns     +0.29 ns
chain 7                                  498 to 502   498 to 502
=======================================  ===========  ===========

The incremental global route of each round ended without overflow: the
stage does not allow congestion, so an overflow would have stopped it. The
global router put layer jumpers on two nets for their antennas, and the
antenna check then found no violation, so no diode was added. The detailed
router left no violation.

The worst hold of the whole layout is the start layout's own end at the
label store's address pin; every end of the ECO keeps at least +0.25 ns.
The eleven ungated hclk leaves have 28 free places on seven leaves, so no
leaf buffer was added. The new flops joined three leaves below the hub of
the ungated bus registers, each traced from hclk through buffers only, as
given in the following table.

=================================  ============  ============  ===========  ===========
Leaf                               Sinks before  Sinks after   Slew before  Slew after
=================================  ============  ============  ===========  ===========
clknet_leaf_3_clknet_flops_hclk    5             7             0.109 ns     0.127 ns
clknet_leaf_1_clknet_flops_hclk    7             8             0.115 ns     0.131 ns
clknet_leaf_7_clknet_flops_hclk    1             2             0.041 ns     0.053 ns
=================================  ============  ============  ===========  ===========

Each leaf is traced from ``hclk`` through buffers only: ``clkbuf_0_hclk``,
``clkbuf_1_0_0_hclk``, ``clkbuf_2_0__f_hclk``, ``clkbuf_leaf_1_hclk``,
``clkbuf_delay_flops_hclk_04464``, ``clkbuf_flops_hclk`` (the hub of the
ungated bus registers), ``clkbuf_0_clknet_flops_hclk``, then
``clkbuf_2_0__f_clknet_flops_hclk`` and the leaf buffer for leaves 1 and 3,
or ``clkbuf_2_2__f_clknet_flops_hclk`` and the leaf buffer for leaf 7. The
frame done and ``irq`` flops took leaf 3, IRQ_ENABLE bit 0 leaf 1 and bit
1 leaf 7, the same on both revisions. Hold into the sinks of the joined
leaves at fast is +0.315, +0.250 and +0.601 ns.

Chain 7 traced from ``scan_in[7]`` has 498 flops before and 502 after. The
new flops follow ``u_bus.u_ahb_regs.beam_h[15]`` in the order frame done,
``irq``, IRQ_ENABLE bit 0 and bit 1, and ``beam_h[0]`` follows them, the
pair of chain neighbours nearest to them with a direct link. Chains 0 to 6
keep their lengths and ends (reports/chains_start.log and chains.log). The hclk insertion and skew of the clock check before (the
metal ECO database) and after (trial 6), on revision A, are given in the
following table.

======  ================================  ================================
Corner  Before: insertion, mean, skew     After: insertion, mean, skew
======  ================================  ================================
slow    1.454-1.610, 1.499, 0.157 ns      1.458-1.620, 1.505, 0.162 ns
typ     0.931-1.027, 0.959, 0.096 ns      0.933-1.034, 0.962, 0.101 ns
fast    0.619-0.682, 0.639, 0.063 ns      0.620-0.686, 0.641, 0.067 ns
======  ================================  ================================

The clk tree kept its cells, places and pins. Its insertion read 1.816 to
2.065 ns (mean 1.960, skew 0.249 ns) before and 1.817 to 2.066 ns (mean
1.961) after at slow in the same check, the change coming from the
coupling of the new wires.

5 Continuous integration
========================

``.ci/run`` on a fresh clone of commit 8a4b642 with an empty HOME and a
linked build folder gave 20 passed, 0 failed in 1,247 s (20 min 47 s),
with the interrupt bench (``bench-irq``) and its four faulty copies
(``bench-faults-irq``) among the steps. Four sign-off runs shared the
machine throughout, so the time is over the 20-minute aim by 47 s under
that load; the steps alone are not timed here.

6 Sign-off
==========

Trial 6 was signed off at commit 93aa384 as the four levels, each with
``signoff run signoff/LEVEL.toml --record -j 3`` from a clone of that
commit on the trial's layouts, which wrote the levels' rows of
runs/signoff.csv. Each gave ``SIGNOFF PASS`` (30 checks, and the two
frozen-table faults of ``ccl_irq_eco`` caught as their check's 31st). The
figures beside those of the start levels in run 031 are given in the
following table.

========================================  ==================  ==================  ==================  ==================
Figure                                    ``ccl_irq_eco``     start (metal ECO)   ``ccl_revb_irq_``   start (metal ECO)
                                          100 / 125 MHz       100 / 125 MHz       ``eco``, 100 / 125  100 / 125 MHz
========================================  ==================  ==================  ==================  ==================
setup at slow                             +2.598 / +0.603 ns  +2.599 / +0.603 ns  +1.566 / +0.598 ns  +1.567 / +0.599 ns
hold at fast                              +0.091 ns           +0.091 ns           +0.092 ns           +0.092 ns
``irq`` setup at slow / hold at fast      +9.158 / +0.327 ns  --                  +9.158 / +0.327 ns  --
``clk`` insertion, skew, port registers   2.053, 0.296,       2.051, 0.296,       2.053, 0.296,       2.051, 0.296,
                                          0.157 ns            0.157 ns            0.157 ns            0.157 ns
``hclk`` mean arrival, slow / typ / fast  1.562 / 0.974 /     1.554 / 0.970 /     1.562 / 0.974 /     1.554 / 0.970 /
                                          0.635 ns            0.632 ns            0.635 ns            0.632 ns
cells added, resized, moved, removed      45, 0, 0, 15        --                  45, 0, 0, 15        --
nets rerouted                             171                 --                  171                 --
placed cells, standard cell area          34,549, 481,700     34,519, 481,204     34,549, 481,700     34,519, 481,204
                                          um2                 um2                 um2                 um2
power at the workload                     12.70 / 15.81 mW    12.69 / 15.80 mW    12.70 / 15.81 mW    12.69 / 15.80 mW
of which clock tree                       3.77 / 4.69 mW      3.77 / 4.69 mW      3.77 / 4.69 mW      3.77 / 4.69 mW
static IR drop                            0.058 / 0.073 %     0.058 / 0.073 %     0.058 / 0.072 %     0.058 / 0.072 %
DRC, router, antenna, LVS                 clean               clean               clean               clean
frame, largest drain (cycles)             33,862, 18,456      33,862, 18,456      33,862, 18,456      33,862, 18,456
mutants, all and control                  86.7 %, 85 %        --                  86.7 %, 85 %        --
lines, branches                           100 %, 99.1 %       --                  100 %, 99.1 %       --
========================================  ==================  ==================  ==================  ==================

Sign-off counts the port buffer and the flops among the 45 cells added, so
its total of 60 equals the stage's. The ``clk`` tree's cells, places and
pins are those of the start (frozen ``clock_tree`` passed); its insertion
at slow reads 2 ps longer, from the coupling of the new wires beside its
nets. The worst paths of the functional mode by class at both grades, from
scripts/signoff_excerpts.py, are given in the following table (the same at
both grades but for the setup row).

===================  ======  =========  ==============================================================
Class                Corner  Slack      Path
===================  ======  =========  ==============================================================
setup, revision A    slow    +2.598 ns  ``rng_data[14]`` to ``u_range_input.capture_return``
setup, A at 125 MHz  slow    +0.603 ns  label store bank 0 ``A_DOUT[16]`` to ``bank_capture[16]``
setup, revision B    slow    +1.566 ns  ``lbl_ready`` to ``u_pass_two.lbl_data[1]``
setup, B at 125 MHz  slow    +0.598 ns  ``rng_data[14]`` to ``u_range_input.capture_return``
hold                 fast    +0.091 ns  ``memory_address[6]`` to bank 5 ``A_ADDR[6]`` (+0.092 ns on B)
bus outputs, setup   slow    +8.689 ns  ``hrdata[1]`` flop to ``hrdata[1]``
bus outputs, hold    fast    +0.289 ns  ``hrdata[11]`` flop to ``hrdata[11]``
``irq``, setup       slow    +9.158 ns  ``u_bus.u_ahb_regs.irq`` to ``irq``
``irq``, hold        fast    +0.327 ns  ``u_bus.u_ahb_regs.irq`` to ``irq``
===================  ======  =========  ==============================================================

Every worst path but ``irq``'s is the start layout's own. Not run here:
the own checks of ``make signoff`` on trial 6 itself (they passed on trial
5, whose cells and places trial 6 keeps, and run 033 runs them).
