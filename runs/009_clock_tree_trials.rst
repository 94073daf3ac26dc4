.. ============================================================================
.. 009_clock_tree_trials.rst : trial clock trees planned for power
.. ============================================================================

===============================
009 Clock tree trials for power
===============================

1 Starting point
================

Release 1.1 spent 11.13 mW of its 23.79 mW workload power in the clock tree
(sign-off power check of ``ccl``, run 008). Its tree had 1,284 buffers for
2,970 sinks: 1,035 leaves at about three sinks each, 232 of them
``sg13g2_buf_16``, built for 0.1 ns of skew with leaf clusters of 40 um. The
trials below were made to plan a tree for power, first on the release 1.1
placement and then on the placement of the gated RTL of release 1.2. Every
trial ran the flow's clock tree stage alone, and the ones that looked closed
were routed and repaired through the flow's ECO stage.

Figures in this record come from the following sources. Skew, insertion and
port register offsets come from scripts/check_clock.tcl at the slow corner,
which reads placement parasitics at the clock tree stage and the extracted
SPEF after routing. The clock power estimate is the flow's ``report_power``
at typical, with every clock toggling and 10 % activity elsewhere. It
overstates gated branches and is used only to rank trials; it read 13.4 mW
for the release 1.1 tree, whose sign-off figure is 11.13 mW. Clock pin slew
comes from scripts/check_clock_slew.tcl.

2 Trials on the release 1.1 placement
=====================================

The first trials kept the release 1.1 netlist and changed only the options
of the tree. They are compared in the following table.

=====  ===========================================  ======  =========  ==========  ========
Trial  Tree                                         Leaves  Sinks a    Clock est.  Skew,
                                                            leaf       (mW)        slow (ns)
=====  ===========================================  ======  =========  ==========  ========
T0     release 1.1: buf_4 to buf_16, 40 um,         1,037   2.87       13.4        0.358
       0.1 ns
T1     buf_2 to buf_8, 80 um, 0.25 ns               711     4.18       8.72        0.724
T2     as T1, leaf slew aim 0.2 ns                  668     4.45       7.47        0.591
T3     buf_2 to buf_16, 120 um, 0.3 ns, aim 0.25    681     4.37       9.23        0.389
T4-T6  as T2 without timing, buf_2 and buf_4 only   590-    4.3-4.6    6.0-7.6     0.35-1.17,
                                                    688                            insertion
                                                                                   2.76-3.45
=====  ===========================================  ======  =========  ==========  ========

Filling the leaves halved the estimate, but every trial still had about 260
leaves with a single sink and a clock wire of 230 to 255 mm. 184 of those
single leaves drove one label store capture flop each, with an
``sg13g2_buf_8`` inside the channel whose own driver sat 450 um away, south
of the middle macro row. The latest registers of every trial were the same
capture flops.

The cause is the channel fence. The tree builder places no cell inside an
exclusive region, so it built the capture branches below the macros. The
flow then added the buffers that feed only channel cells to the fence
group, and legalization pulled them into the channel, 450 um from where the
tree had been balanced. A probe on the gated netlist (trial H2) read one
capture flop's clock at 3.086 ns after the tree, 3.086 ns after the group
update, and 1.910 ns after legalization.

3 Trials on the gated RTL
=========================

With the clock gates of release 1.2 in the RTL, the label store's register
gates first took the unit's gated clock, two gates in series. The tree
builder then raised every register to the latency of those branches
(trials G0, G2, G3: insertion 3.3 to 3.6 ns, skew 1.2 to 1.4 ns at slow),
so the register gates were moved onto ``clk`` with enables that lie within
the unit's. The later trials are compared in the following table, which
gives the skew at the clock tree stage and after routing.

=====  ===========================================  ========  ==========  ========  ========  ==============
Trial  Tree                                         Clock     Clock est.  Skew,     Skew,     Sink slew,
                                                    wire      (mW)        tree      routed    typical (ns)
                                                    (mm)                  (ns)      (ns)
=====  ===========================================  ========  ==========  ========  ========  ==============
H2     T2's options, fence up                       254       9.28        1.493     --        --
K0     release 1.1 options, fence down for the      79        9.33        0.361     --        --
       tree
K1     buf_2 to buf_8, 80 um, 0.2 ns, fence down    73        6.96        0.337     0.393     0.162 (macro)
K2     as K1, 0.25 ns, aim 0.2 ns                   76        5.54        0.444     --        --
L1     K1 with gated branches balanced by the       73        6.93        0.307     --        --
       timer
P1     L1 with a buffer at each macro's clock pins  74        6.41        0.618     0.647     0.124
P2     K2 with macro buffers and balancing          74        5.40        0.472     0.342     0.189 (gate)
Q1     P2 with a leaf slew aim of 0.13 ns           75        5.73        0.359     0.356     0.091
Q2     Q1 without the balancing                     75        5.72        0.551     0.614     0.088
=====  ===========================================  ========  ==========  ========  ========  ==============

Taking the fence down for the tree and putting it up again with the same
members cut the clock wire from about 250 mm to 75 mm. The capture
branches were then built inside the channel, and legalization no longer
moved them.

The capture branches still came out 0.15 to 0.4 ns late by the timer, as
the builder balances gated branches by its own delay model. flow/clock.tcl
measures each gated branch at the slow corner and moves a late gate's clock
input to the net above its driver, or puts a delay buffer before an early
one. In Q1 it moved five capture branches over three rounds and found nothing left to move in the fourth. Without it
(Q2) the same tree routed to 0.614 ns of skew, over the limit. The skew of
Q1 at the tree stage, 0.359 ns, held after routing (0.356 ns). Routing added
0.056 ns in K1 and nothing in Q1. For the release 1.1 tree it added 0.048
ns (T0 at the tree stage against run 008's routed layout, 0.358 and 0.406
ns by the same script).

K1 routed left the two channel macros with 0.162 ns of clock slew at
typical, over the plan's 150 ps, because their pins were driven from the far
side of the column. A buffer beside each macro's clock pins, placed before
the tree, cured it. A leaf slew aim of 0.2 ns (P2) left two gate clock pins
at 0.19 ns at typical, and 0.13 ns (Q1) left every clock pin at or below
0.091 ns.

4 Result
========

The routed trials by corner (scripts/check_clock.tcl on the extracted
layouts) are given in the following table: ``clk`` insertion from the first
to the last register, skew, and the port registers' largest offset from the
mean, in ns.

=====  ======================  ======================  ======================
Trial  Slow                    Typical                 Fast
=====  ======================  ======================  ======================
K1     1.587-1.980, 0.393,     1.011-1.275, 0.264,     0.680-0.855, 0.175,
       0.137                   0.092                   0.066
P1     1.837-2.484, 0.647,     1.168-1.582, 0.414,     0.783-1.052, 0.269,
       0.137                   0.091                   0.063
P2     1.604-1.946, 0.342,     1.019-1.290, 0.271,     0.662-0.903, 0.241,
       0.147                   0.103                   0.073
Q1     1.681-2.037, 0.356,     1.066-1.302, 0.237,     0.707-0.874, 0.167,
       0.132                   0.087                   0.061
Q2     1.613-2.227, 0.614,     1.028-1.435, 0.407,     0.685-0.967, 0.282,
       0.152                   0.100                   0.070
=====  ======================  ======================  ======================

The routed Q1 tree by corner, with ``hclk``, is given in the following
table.

======  ==================  =========  ==============  ==================
Corner  ``clk`` insertion   ``clk``    Port registers  ``hclk`` skew
        (ns)                skew (ns)  from the mean
======  ==================  =========  ==============  ==================
slow    1.681 to 2.037      0.356      0.132 ns        0.081 ns
typ     1.066 to 1.302      0.237      0.087 ns        0.059 ns
fast    0.707 to 0.874      0.167      0.061 ns        0.043 ns
======  ==================  =========  ==============  ==================

Its worst setup paths at slow, +1.50 ns by the flow's report, ran from the
edge unit's range register to a depth product, and from the table's macro
to its capture flop. Its worst hold paths at fast, +0.09 ns, ran from a
spare flop's scan output to a label store capture flop and from the resolve
unit's write registers into the table's macro.

Q1 became the flow (flow/cts.tcl and flow/clock.tcl) and reproduced exactly
in the flow: skew 0.356 ns, insertion 1.681 to 2.037 ns, port registers
within 0.132 ns of the mean at slow, setup slack +1.503 ns and hold slack
+0.089 ns by the flow's own report. Its final layout gave the following
sign-off power figures (``signoff run --only power`` on the trial's final
netlist), against run 008.

==========================  ===============  ===============
Figure                      Release 1.1      Trial Q1
==========================  ===============  ===============
``power_mw``                23.79            11.72
``clock_power_mw``          11.13            2.76
``sequential_power_mw``     8.56             4.83
``combinational_power_mw``  1.36             1.40
``macro_power_mw``          2.74             2.74
``workload_energy_nj``      47,699           23,494
clock tree buffers          1,284            700
==========================  ===============  ===============

scripts/power_summary.py split the change by unit: the clock tree fell by
8.41 mW, the bus interface by 1.91 mW and the label store by 1.75 mW, while
every other unit moved by less than 0.05 mW.

5 Checks seen failing
=====================

scripts/check_clock_slew.tcl was first seen failing on K1's routed layout,
which is a real bad input::

    FAIL func typ: 0.162 ns at u_label_store.g_bank[1].u_memory.u_macro/A_CLK over 0.150
    FAIL func typ: 0.162 ns at u_label_store.g_bank[0].u_memory.u_macro/A_CLK over 0.150
    check_clock_slew: 2 faults

scripts/power_summary.py fails on tests/faults/power_table_missing_column.tsv
with ``header lacks switching_w`` and on a table whose last row lost a field
with ``5 fields, the header has 6``, each with exit status 1.

6 Not run
=========

Trials H2 to L1, K2 and Q2 were not routed beyond what the table gives, and
only Q1 had a sign-off power run. The trials used one global placement
seed, and the spread of skew over seeds was not measured.
