.. ============================================================================
.. 014_125mhz_trials.rst : layout trials of the 125 MHz grade
.. ============================================================================

==================================
014 Layout trials at 125 MHz
==================================

1 Purpose
=========

Release 1.3 signs off the four final layouts at 125 MHz as well as at 100
MHz, on one floorplan, netlist and GDS for each. These trials built the
layout at 8.0 ns, judged each idea at placement and after the tree, and
routed only when timing was nearly met. Each trial ran the whole flow
(``make final revb``, and the metal ECOs where noted) with eight threads in
a scratch copy of the repository; the figures are the flow's own timer
(placement parasitics at the tree, the flow's extraction after routing) at
the slow corner with 5 % derates and the 125 MHz constraints, unless the
text says otherwise. The failing endpoints are grouped by class, each with
its worst slack.

As a calibration of the flow's timer against sign-off's, release 1.2's
routed base read +1.486 ns on its worst path (a label store read) in the
flow's timer at 10 ns, where sign-off read +1.459 ns on the same path
(run 012).

2 Trials
========

t0, release 1.2's flow at 8.0 ns
--------------------------------

The release 1.2 RTL and flow with the period, the stream budgets (3.2 ns)
and the period-long bounds at 8.0 ns; synthesis at 8.0 ns too. Synthesis
estimated -1.273 ns (by wires from fanout, before repair) from the
configuration registers through the left products to ``lhs_2``. Placement
gave -0.431 ns (TNS -9.6 ns), and after the tree and its repair:

==============================================  ==========
Class after the tree                            Worst
==============================================  ==========
label store read, ``bank_capture[*]``           -0.67 ns
table read, ``entry_final[*]``                  -0.52 ns
table read, ``entry_parent[*]``                 -0.47 ns
table read, ``entry_seeded``                    -0.45 ns
edge unit, ``u_left.near_cos_2[*]``             -0.04 ns
==============================================  ==========

No port path and no ``hclk`` path failed; the line buffer reads met.

t1, early macro clocks
----------------------

The label store banks got their own clock gate in the RTL, and the flow
moved the table's clock buffer and that gate up the capture register's
clock path until each read had +0.25 ns at placement. The table's buffer
went up 8 taps (read +0.394 ns, its inputs +0.677 ns), the banks' gate up to
the second level below the root (+0.284 ns, inputs +1.162 ns). The walk
then started at the capture register's own leaf, below the mover's own
input, so its first steps made the reads worse; later trials take only
taps that the clock reaches before the mover's input. The reset
synchronizer, the range capture registers and two spare clusters were
placed by query from this trial on.

After routing, the label store read failed by -0.363 ns. ``A_DOUT[33]`` of
bank 0 lies at x = 547 um and its capture flop had been placed at x = 773
um; repair drove the 226 um through eight buffers placed back and forth
between x = 493 and 730 um, 1.27 ns in all. The tables' reads met.

t2, capture flops under their pins
----------------------------------

Each label store capture flop was placed in the two rows nearest its
macro's pin edge, under its own output pin. The routed layout met with
+0.297 ns of setup and +0.091 ns of hold at 125 MHz. The clock check (with
the SRAM pins left out of the register skew, see section 3) read insertion
1.496 to 1.808 ns, skew 0.312 ns and port registers 0.141 ns at slow; the
table led the register mean by 1.088 ns and the banks by 0.09 ns.

The metal ECO of revision A found the return bit's only load, the capture
register's hold mux, at (267.8, 308.1) um, 450 um from the range pins,
and its routing session stopped::

    Error: metal_route.tcl, 298 route: net net3442 keeps no segment long enough for a tap

The floorplan check, run on the release 1.2 final layout as a bad input,
failed as it should::

    FAIL anchors: u_reset_sync.stage1$_DFF_PN0_ lies 2286.6 um from rst_n, limit 60
    FAIL anchors: u_reset_sync.stage2$_DFF_PN0_ lies 2301.3 um from rst_n, limit 60
    FAIL anchors: u_range_input.capture_start$_DFFE_PP_ lies 1554.6 um from the range pins' centre, limit 120
    FAIL anchors: the nearest spare cell lies 131.7 um from the range pins' centre, limit 60
    check_floorplan: 4 faults

t3, capture cones by the pins
-----------------------------

The hold muxes and inverters before the range capture registers were set
beside them after the second placement pass (39 cells). The routed layout
met with +0.172 ns (a label store read) and +0.101 ns of hold; revision B's
label input kept +0.171 ns against its 4.4 ns budget. The return bit's
load now lay at (101.8, 769.2) um.

The metal ECO then routed, but the merged wiring held faults, each tried in
turn on this base:

- two Metal1 shorts between ``spare_26_lo_1`` and ``metal_eco_ones`` at
  ``spare_26_inv_0``, the fault of release 1.2's base at ``spare_25_inv_0``
  again: every cluster's first inverter is now left out by pattern;
- a Metal1 spacing fault between ``VSS`` and ``metal_eco_ones_n`` at the
  ``B`` pin of ``spare_36_and2``; with that gate left out, the same fault at
  ``spare_0_and2``, and with the AND2's inputs swapped, the same place with
  the other net;
- one antenna fault on ``net3428``, at a range bit's hold mux.

Through the new gates the setup slack was +1.556 ns (revision A) and +0.756
ns (revision B) at 125 MHz.

t4, the banks' target at 0.40 ns
--------------------------------

The banks' gate went up two taps (+0.395 ns, then +0.640 ns with its inputs
at +0.279 ns), and after repair the tree stage read -0.831 ns at the banks'
enables, which the routing stage's repair closed. The routed layout met with
+0.064 ns: the worst path was now the edge unit's left product
``u_left.depth_strong_2`` from ``range_pixel`` (+0.064 ns), with the table
read at +0.287 ns and the label store read at +0.586 ns.

t5, the edge unit balanced, the banks' target at 0.35 ns
--------------------------------------------------------

The edge unit orders the left pair of ranges a stage earlier (RTL), and the
banks aim at 0.35 ns. The banks' gate went up to the second level below the
root; its inputs read -0.716 ns at placement, which repair closed. The
routed layout meets at 125 MHz:

==============================================  ==========
Class, routed and extracted                     Worst
==============================================  ==========
edge unit, ``u_left.rhs_weak_3[*]``             +0.381 ns
labeler look-up, ``lookup[*][*]``               +0.452 ns
edge unit, ``u_left.depth_weak_2[*]``           +0.497 ns
table input, ``A_MEN``                          +0.529 ns
edge unit, ``u_up.depth_strong_2[*]``           +0.600 ns
table read, ``entry_parent[*]``                 +0.608 ns
table read, ``entry_final[*]``                  +0.629 ns
label store read, ``bank_capture[*]``           over +0.68 ns
hold at fast                                    +0.091 ns
==============================================  ==========

Revision B's streams at 125 MHz: range inputs +2.075 ns, range output
+1.857 ns, label input +0.531 ns, label outputs +2.226 ns. Hold repair made
16 of the range port buffers ``sg13g2_dlygate4sd3_1`` and 3
``sg13g2_dlygate4sd2_1``, since the capture registers now stand by the pins,
and the design holds about 600 delay gates (by a count of the netlist's
lines) against 201 in release 1.2. The metal
ECO had taken only a buffer as a port's input cell and stopped::

    Error: metal_eco.tcl, 79 bits: rng_data[0] has no single input buffer

It now takes a delay gate's output net as the bit too. Both metal ECOs then
routed clean: 33 nets rerouted, no cell added, resized or moved, and the new
gates keep +1.22 ns (revision A) and +0.42 ns (revision B) of setup at
125 MHz and +0.231 ns of hold at fast.

The own checks of ``make signoff`` then failed on this base in
``check-clock-slew``: the banks' gate, tapped from a buffer of the second
level over about 1 mm, read 0.300 ns at typical, and three label store
capture gates 0.181 to 0.196 ns, against the plan's 0.15 ns. The register
skew was 0.406 ns, the port registers 0.266 ns from the mean and the mean
insertion 2.25 ns at slow. That net, ``clknet_1_0_0_clk``, ran from (522,
336) um to a second-level buffer at (1152, 801), the table's clock buffer
at (1886, 431) and the banks' gate at (985, 809): both early clocks had
loaded one upper net with 2.8 mm of wire. A sign-off run of
``ccl_125mhz`` on this base (not kept as a record) gave +0.312 ns of
setup, +0.069 ns of hold, 14.59 mW at the workload at 8 ns (clock tree
3.48 mW, flops 6.04 mW, 23,412 nJ), and failed ``electrical`` at one label
store data input, 0.5968 ns of slew against 0.5952 ns, and ``record``,
which had no row for the new level yet. The ECO stage now holds the macro
inputs to 85 % of their slew limit instead of 88 %.

t6 to t12, the clock tree around the early clocks
-------------------------------------------------

Same placement as t5; each trial changed only the steps after the tree.

====  ===============================================  ======  ======  ========  ============  ==============
No.   Change                                           Setup   Skew    Port      Worst sink    Other
                                                       (ns)    (ns)    offset    slew at typ
====  ===============================================  ======  ======  ========  ============  ==============
t6    the early clocks' wires repeated every 350 um    +0.317  0.392   0.261     0.193 (gate)  metal ECO: one
                                                                                               B-pin fault
t8    the balancing's moves repeated too               +0.178  0.984   0.364     0.206 (gate)  branches swung
t9    t6, and a buffer beside each clock gate more     +0.223  0.529   0.281     0.174 (gate)
      than 300 um from its driver
t10   t9, and every clock net with a sink over 0.11    -0.019  0.584   0.300     0.100         table read
      ns at typical given a ``buf_16`` driver
t11   that upsizing before the balancing               +0.164  0.601   0.323     0.321 (a
                                                                                 diode)
t12   t9, and only nets with a clock gate over 0.12    see below
      ns upsized, after the balancing
====  ===============================================  ======  ======  ========  ============  ==============

Setup is the flow's at 125 MHz after routing, skew and port offset are
scripts/check_clock.tcl's at slow, and slew is scripts/check_clock_slew.tcl's
in the functional mode. In t8 the balancing moved the two late capture
gates of banks 3 and 4 up and down in every round, since a repeater undid
what a move up gained; the balancing therefore does not repeat its moves.

The metal ECO's AND2 took a spacing fault at its ``B`` pin, between the new
net and the ``VSS`` rail on Metal1 and the cluster's tie-high wire on
Metal2, on five bases, at ``spare_0_and2`` (t3, t6, t11), ``spare_36_and2``
(t3), ``spare_16_and2`` (t8) and ``spare_37_and2`` (t9 with its first
avoid list), while ``spare_0_and2`` routed clean on t5 and t9. Where the
fault falls depends on the base's wiring, so a list of gates to avoid does
not carry from one base to the next. An attempt that ends with routing or
antenna faults now names the gates at them (scripts/metal_eco_faults.py)
and the next attempt leaves those out, eight attempts at most. On t11 the
first attempt of each revision failed at ``spare_0_and2`` and the second
routed clean with ``spare_36_and2``. scripts/metal_eco_faults.py named
``spare_37_and2`` from t9's failed build, and on a build that had routed
clean it named nothing and exited 1, as it should.

3 The clock check
=================

With the table's clock 1.1 ns ahead of the mean, scripts/check_clock.tcl
read 1.178 ns of register skew at slow: the constraints' helper, which
gives the sinks, keeps the SRAM clock pins among them, since the layout tool
does not mark the SRAMs as macros. The check now leaves the SRAM pins out of
the register figures and holds them apart: the seven early macros 0 to 1.5
ns ahead of the register mean, the four others within 0.6 ns of it.
