.. ============================================================================
.. 018_floorplan_tie_rules.rst : floorplan rules of release 1.4 on release 1.3
.. ============================================================================

=============================================================
018 Floorplan rules for the clock trunk, enable tree and ties
=============================================================

1 Rules
=======

Release 1.4 adds a clock trunk to the region roots of ``clk``, a scan enable
tree with one branch a region, and tie cells shared by several SRAM pins.
``scripts/check_floorplan.py`` holds all three with the rules of the
following table, beside its earlier rules, wherever it runs. Its failing
lines start with ``FAIL trunk``, ``FAIL enable`` or ``FAIL ties`` followed by
the rule.

=====  ====================================================================  =================
Rule   Held                                                                  Limit
=====  ====================================================================  =================
T1     a net driven by a ``clkbuf_trunk_`` or ``clkbuf_pad_`` cell feeds     --
       only trunk, pad, region root and ``clkbuf_early`` inputs
T2     ``clk`` feeds ``clkbuf_trunk_root`` alone, or through one port        150 um, Manhattan,
       buffer, and each of the seven region roots lies near the centroid     cell centres
       of its register, gate and macro clock buffer sinks
T3     every register and gate clock pin on ``clk`` lies below exactly one   --
       region root, the early macro clocks apart
S1     every SCE pin of a scan flop or clock gate lies below exactly one     --
       ``scanen_branch_`` cell, and each branch below the whole
       ``scanen_root_`` chain
S2     the pin's unit belongs to the branch's region (spare flops on any     --
       branch)
Y1     pins on one SRAM tie net                                              8 at most
Y2     the net has one driver, and its value is the synthesized netlist's    --
       constant at each of its macro pins
Y3     all pins on one macro, the tie outside it on its pin side, with the   60 um from the
       tie's centre inside the macro's x span                                pin edge to the
                                                                             tie's far side
=====  ====================================================================  =================

The units map to the regions by name: the range input and range line buffer
to ``range``, the edge unit to ``edge``, the label store to ``store``, the
label core to ``core``, pass two to ``pass``, the bus interface and frame
control to ``bus``, and the reset synchronizer to ``reset``. Buffers, delay
cells and inverter pairs may stand on an enable path, as repair leaves them.
The netlist ties each constant macro pin to one of two tie cells, which give
the constants of Y2. Where a clock pin reaches the trunk or the port through
a cell that T1 or T2 already names, T3 counts it and does not report it
again, so that one fault fails one rule. ``--stage placed``, which
``make check-floorplan`` passes, leaves out T1 to T3 and prints ``not checked
at placement: clock trunk``. A DEF that lacks one of its four sections, or
holds a statement that cannot be read, fails the check.

2 Release 1.3 layouts
=====================

At commit 1d57f4a the check ran on a copy of the release 1.3 final DEF of
revision A (MD5 ``2d58d98ea00714692409940ba77e9e1a``), with the release 1.3
synthesized netlist, in 4.5 s. Every earlier rule passed, as in run 016, and
the new groups ended as follows.

::

  trunk: early macro clocks, not judged: clkbuf_macro13011/A, u_label_store.u_memory_gate.u_gate/CLK
  ties: 1825 on the SRAMs
  FAIL trunk T1: no clkbuf_trunk_root
  FAIL trunk T1: no net is driven by a clkbuf_trunk_ or clkbuf_pad_ cell
  FAIL trunk T2: the clk port drives clkbuf_0_clk/A, not clkbuf_trunk_root alone
  FAIL trunk T2: no region root for range, edge, store, core, pass, bus, reset
  FAIL trunk T3: no region root, so no clock pin can be judged
  FAIL enable S1: no scanen_root_ delay cell
  FAIL enable S1: no branch root for range, edge, store, core, pass, bus, reset
  FAIL enable S1: spare_0_flop/SCE lies below 0 branch roots
  FAIL enable S1: 3005 faults of this rule in all
  FAIL enable S2: no pin lies below a branch root, so no region can be judged
  check_floorplan: 14 faults

The release 1.3 layout has neither trunk nor enable tree, so T1 to T3 and S1
fail. S2 fails with them, because no pin lies below a branch root and the
rule cannot be judged. Y1 to Y3 pass with one tie a pin, and the ties are
given by macro in the following table.

==============================================  =====  =========================
Macro                                           Ties   Farthest from pin edge
==============================================  =====  =========================
``u_label_store.g_bank[0].u_memory.u_macro``    211    50.6 um
``u_label_store.g_bank[1].u_memory.u_macro``    211    30.1 um
``u_label_store.g_bank[2].u_memory.u_macro``    211    35.7 um
``u_label_store.g_bank[3].u_memory.u_macro``    211    50.6 um
``u_label_store.g_bank[4].u_memory.u_macro``    211    41.5 um
``u_label_store.g_bank[5].u_memory.u_macro``    211    31.9 um
``u_label_core.u_table.u_sram.u_macro``         269    22.9 um
``u_label_core.u_label_line.u_sram.u_macro``    148    25.6 um
``u_range_line.u_memory.u_macro``               142    25.6 um
total                                           1,825  --
==============================================  =====  =========================

The placed DEF with ``--stage placed`` gave the same S1 and S2 lines and the
skip line, and the revision B DEF the same lines as revision A, with its own
earlier rules passing.

3 Faults
========

``scripts/floorplan_faults.py --faults abc --check`` wrote the three tie
faults as copies of the same DEF and ran the check on each and on the
unedited DEF, in 19 s. Each copy added exactly its own rule to the unedited
DEF's failures (S1, S2, T1, T2, T3), as the following table gives.

=====  ============================================  ====================================================
Fault  Change                                        Failing line
=====  ============================================  ====================================================
(a)    ``A_BIST_ADDR[0]`` of bank 3 (east column)    ``ties Y3: net11980 of
       joined to the tie net of bank 0's             u_label_store.g_bank[0].u_memory.u_macro_12405
       ``A_BIST_ADDR[2]``, whose tie stands in       reaches 2 macros``
       the west column's channel at (507.8,
       1289.0)
(b)    nine tie-low nets of the label line buffer    ``ties Y1: net6243 of
       merged into one                               u_label_core.u_label_line.u_sram.u_macro_6251 has
                                                     9 pins``
(c)    the label line buffer's ``A_BIST_ADDR[0]``,   ``ties Y2:
       tied to 0 in the netlist, joined to the tie-  u_label_core.u_label_line.u_sram.u_macro/A_BIST_ADDR[0]
       high net net8254 of its ``A_BM[0]``           on u_label_core.u_label_line.u_sram.u_macro_8262 is
                                                     tied to 1, the netlist gives 0``
=====  ============================================  ====================================================

``make floorplan-faults`` on the same DEF, with ``BUILD`` set to a scratch
folder that held the copy and the netlist and with ``-o`` on the final GDS, so
that nothing of the layout was rebuilt, made the same three copies
and ended with ``floorplan_faults: 3 of 8 faults shown, 0 not as expected, 5
cannot be made on this DEF`` and exit status 1, as it must where the DEF has
no trunk or enable tree.

4 Not run
=========

The faults of the new layout's rules, (d) a clock gate on a trunk net (T1),
(e) a region root moved 500 um (T2), (f) a scan enable pin on the port net
(S1), (g) a pin on another region's branch (S2) and (h) a region root below
another (T3), need the release 1.4 layout and were not made on a release
layout. A scratch copy of the release 1.3 DEF, rewired by a script that is
not kept into a trunk, seven region roots, a root chain of two delay cells,
seven branches and ties shared eight pins a net, passed the new rules, and
all eight faults made on it failed with exactly their rule. That copy stands
in for no layout. ``make ci`` runs the placed check, so its floorplan step
fails on S1 and S2 until the flow builds the enable tree, and the own checks
of ``make signoff`` fail on the trunk and enable rules until it builds both.
