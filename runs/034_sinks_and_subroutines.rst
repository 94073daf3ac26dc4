.. ============================================================================
.. 034_sinks_and_subroutines.rst : forward_upper and skew over every sink
.. ============================================================================

=========================================
034 Subroutine reads and clock tree sinks
=========================================

1 Design
========

The run made two changes on the tree of release 1.7 and measured both on
all eight layouts, built with eight threads in an empty build folder on
commit 65f4d69 (``make final revb metal-eco revb-metal-eco irq-eco
revb-irq-eco`` beside ``make square store1024``, 7 min 14 s).

- The labeler's ``forward_upper`` read the merge decision's write
  (``table_update``, ``update_on_run``) from the module and was called in
  the continuous assignment of ``entering_upper``. Both signals are now
  arguments of the function at all eight calls (commit 65f4d69), and
  synthesis refuses any subroutine that reads a module signal other than
  through its arguments (commit f903cd6).
- scripts/check_clock.tcl held the specification's 0.6 ns of skew over the
  registers only, and let the equivalence table and the label store banks
  lead the register mean by up to 1.5 ns. It now holds every sink of ``clk``
  at slow within 0.6 ns: registers, macro clock pins and clock gate clock
  pins (commit f6abc7c).

2 Subroutine reads
==================

On the RTL of ae9ea2a, ``make synth`` with the new refusal stops after
synthesis has warned four times of ``forward_upper`` (ccl_labeler.sv lines
512 to 514), with exit status 2 and no netlist:

.. code-block:: text

   synthesis refused: a subroutine reads a module signal that is not its argument (build/flow/logs/synth.log)

On the mended RTL it passes. The synthesis logs of the base and of the
release 1.1, release 1.7 and 1024-word store forms warn of no other
subroutine, and each of the four netlists is byte for byte the netlist of
the unmended RTL (``cmp``). ``make synth-faults`` (tests/synth/module_read)
passes in 8 s, and fails with ``synthesis accepted forward_upper reading
module signals`` when the refusal is switched off by
``SYNTH_REFUSED=NOMATCHCODE``.

The eight final DEFs of this build were compared with those of a second
build of commit ae9ea2a (release 1.7, unmended RTL) in another empty
folder, also with eight threads. All eight are equal byte for byte, so the
mended RTL rebuilds every layout database as it stands. Their MD5 sums are
given in the following table for later runs.

==================================  ================================
Final DEF                           MD5
==================================  ================================
build/flow/final/ccl.def            6a01dd3919f39e40db513bf8f1d20928
build/revb/ccl.def                  a5ccbbd0f72fbcd067b075fcdf59de56
build/metal_eco/ccl.def             e543d1d3b9a54bd42796c2d1cc6c8d95
build/revb_metal_eco/ccl.def        11c5aedba5b4d465ed9230d8f6d5f43b
build/irq_eco/ccl.def               a79af044e7d13626d689969282493137
build/revb_irq_eco/ccl.def          48126975b3ac25a3acab99e698382684
build/square/final/ccl.def          24c663f8b0993a98abf6143cb6858eff
build/store1024/final/ccl.def       2382afa45ea946bca9d19e904a540379
==================================  ================================

3 Skew over every sink
======================

The restored check was run on the eight layouts with their extracted SPEF
(``make check-layout check-clock-revisions check-layout-square
check-layout-store1024 check-layout-irq-eco check-layout-revb-irq-eco``,
10 min 45 s). It fails on every one. The figures at slow are given in the
following table, each sink at the midpoint of its early and late arrival.

============================  ==========  ==========  ===========  ==================================
Layout                        Sinks       Registers   Every sink   Earliest sink
============================  ==========  ==========  ===========  ==================================
base                          2,512       0.249 ns    1.382 ns     banks' gate, 0.683 ns
revision B, both metal ECOs   2,512       0.249 ns    1.382 ns     banks' gate, 0.683 ns
both interrupt ECOs           2,512       0.249 ns    1.382 ns     banks' gate, 0.684 ns
square                        2,520       0.335 ns    1.382 ns     banks' gate, 0.776 ns
1024-word store               2,323       0.280 ns    1.576 ns     banks' gate, 0.605 ns
============================  ==========  ==========  ===========  ==================================

.. code-block:: text

   clk   slow  clock gates 22, the earliest 1.277 ns ahead of the register mean
   clk   slow  tree sinks 2512, skew 1.382 ns, earliest 0.683 ns (clock gate u_label_store.u_memory_gate.u_gate/CLK), latest 2.065 ns (register u_label_core.u_labeler.pending_write[9]$_DFFE_PP0P_/CLK)
   FAIL clk slow: skew over every sink 1.382 ns over 0.6, from clock gate u_label_store.u_memory_gate.u_gate/CLK to register u_label_core.u_labeler.pending_write[9]$_DFFE_PP0P_/CLK

The clock pins of the 22 gates of ``clk`` on the base lie between 0.682 and
1.440 ns at slow, against a register mean of 1.960 ns and a latest register
of 2.065 ns. The banks' gate stands ahead of the early bank clocks (0.682
ns); the edge unit's gate, above half the logic, arrives at 0.938 ns, and
so even without the early macro clocks the skew over every sink would be at
least 1.127 ns. A gate's clock pin leads its registers by its own delay and
the levels of the subtree below it.

The equivalence table's worst read on the base's final layout at 125 MHz
and slow is a path from its clock pin straight to a capture register:

.. code-block:: text

   0.796   u_label_core.u_table.u_sram.u_macro/A_CLK
   7.819   8.615 ^ u_label_core.u_table.u_sram.u_macro/A_DOUT[21]
   9.802   u_label_core.u_table.entry_final[5]$_DFF_P_/CLK
           -0.300 uncertainty, +0.060 pessimism removed, -0.325 setup
   0.623   slack (MET)

With 8 ns, 0.3 ns of uncertainty, 0.325 ns of setup and 0.06 ns of
pessimism removed, a read of 7.819 ns needs the capture clock 0.384 ns
after the table's for zero slack, and 0.684 ns for the +0.30 ns target of
the 125 MHz grade. A window of 0.6 ns over every sink leaves less than that
once the registers spread at all, so no layout that serves both grades can
meet the target. At 100 MHz alone the table would need no lead, but the gates
would still have to be copied down to the leaves of their subtrees.

4 Decision
==========

The skew over every sink stands as a miss in signoff/pending under
``check_clock``, with the figures above and both causes. The early macro
clocks and the gates are left as they are, since the layouts serve both
grades, and the check fails in ``make signoff`` on every layout. The
implementation plan (sections 7.2 and 7.5) and the integration notes
(section 14) give the skew over every sink beside the registers' skew.

A whole sign-off of ``ccl`` under ``--release`` on the working tree of this
run (the mended RTL, with the row in signoff/pending) was run beside this
work. Its result is given in run 035.
