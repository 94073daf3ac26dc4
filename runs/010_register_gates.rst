.. ============================================================================
.. 010_register_gates.rst : register clock gates and the label store channel
.. ============================================================================

========================================
010 Register clock gates, revision A
========================================

1 Design
========

The RTL has the 23 register clock gates of release 1.2 (plan, section 7.3)
and is otherwise that of release 1.1. The floorplan, spare cells and flow
are those of run 006, except for the membership of the label store channel
(section 2). Synthesis gives 28,008 cells and keeps all 28 gates.

2 Clock tree
============

The first two layouts missed the plan's clock tree targets. The third
changed the flow. The figures of ``clk`` at slow from ``make check-layout``
and the flow's final timing are given in the following table.

==================================  ==============  =======  ========  ========
Layout                              Insertion (ns)  Skew     Setup     Hold
==================================  ==============  =======  ========  ========
run 008, release 1.1                1.49 to 1.90    0.406    +1.292    +0.084
label store gates behind unit gate  1.92 to 3.22    1.295    +0.117    +0.095
label store gates on ``clk``        1.31 to 2.59    1.271    +0.185    +0.096
the same, channel change            1.65 to 1.96    0.312    +1.390    +0.103
==================================  ==============  =======  ========  ========

With the label store's register gates behind the unit's gate, the tree
builder padded the rest of the tree to 3.3 ns for branches that came out
over 1 ns shorter. With the gates on ``clk`` beside the unit's gate, the
early registers were the bank captures of the four macros beside the shared
channels. Their gates fed only channel flops and so joined the channel's
fence at placement. The tree builder places its cells outside the fence and
balanced those branches as built, with their detour out of the channel and
back. After the tree, the channel group took in every cell that fed only
its members, the branches' buffers included, and legalization moved them
into the channel, which left the capture flops about 1 ns ahead of their
macros. The worst setup path then ran from a macro's output to its capture
flop.

For this run the channel group kept clock gates out and took a clock cell
only if it drove capture flops itself, as the gated clock's leaves did
before the register gates. The capture gates then sat outside the channel,
and only the leaf buffers moved, by a few microns. The release does not keep
that change: the tree of run 009 is built with the fence down, which removes
the cause, and the channel group keeps its members as before.

3 Results
=========

``make place check-floorplan equivalence early`` passed: the farthest logic
cell lies 130.1 um from a spare cluster, and the placed netlist is proved
equal to the RTL. ``make final scan-shift reset-x check-layout`` passed, with
2,958 flops on the eight chains and the 28 gates as the only latches. The
sign-off checks gatesim, crossings, structure, clocks, slack, electrical and
power passed on the final layout, with the figures of the following table.
The tree is release 1.1's, with the channel change above.

=============================  ==============  ==============
Figure                         Run 008         Run 010
=============================  ==============  ==============
setup slack, slow              +1.376 ns       +1.305 ns
hold slack, fast               +0.090 ns       +0.105 ns
``clk`` skew, slow             0.364 ns        0.309 ns
port registers from the mean   0.208 ns        0.182 ns
power at the workload          23.79 mW        13.73 mW
=============================  ==============  ==============

Of the 10.06 mW saved, 6.40 mW is in the clock tree, whose leaves behind the
new gates now rest, and 3.69 mW is in the gated registers themselves. The 23
new gates draw 0.04 mW. The least setup slack at a gate enable, with the
routed tree, is +1.87 ns at the capture gate of bank 3, and the least hold
slack +0.44 ns.
