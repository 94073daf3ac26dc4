.. ============================================================================
.. 007_metal_eco.rst : all-ones range code as a metal-only ECO
.. ============================================================================

===================================
007 Metal-only ECO of release 1.1
===================================

1 Change
========

Release 1.1 treats a range word whose range is all ones (0xFFFF) as one
without a return (interface specification, section 3.1). In the RTL that is
one line of ccl_range_input.sv, in eco/allones/rtl.patch, which make applies
to a copy of the frozen RTL:

.. code-block:: systemverilog

   capture_return <= rng_data[16] & ~&rng_data[15:0];

In gates, the input buffers of ``rng_data[15:0]`` feed four NAND4 gates, a
NOR4 and an inverter form the all-ones flag's complement, and an AND2 with
the buffered ``rng_data[16]`` replaces that bit at the one load it had, the
capture register's enable gate (``_50251_/B2``). ``make metal-eco`` and
``make revb-metal-eco`` run eco/metal_eco.tcl on a copy of the routed base
of revision A (build/flow/final) and of revision B (build/revb), and write
build/metal_eco and build/revb_metal_eco.

2 Method
========

The script reconnects the spare gates by editing the database and takes the
old wire off every pin that left a net. It then routes in a second session
(eco/metal_route.tcl), started from the DEF, in which every net outside the
change is made special with its own shapes, so that the router treats them
as obstructions and cannot move them. A changed net keeps its old wire, held
the same way, and gets only new wire from a 2 um tap on it to its new pins.
Rerouting whole changed nets had moved Metal4 and Via3 on 12 data nets in a
first trial, which would have taken two more masks. The new wire is held to
Metal1 to Metal3. It is spliced into the patched DEF (scripts/def_wires.py),
open ends that the trim left are cut back, and the router's checker, the
antenna check and an extraction with timing at every corner judge the result.

The spare gates of the following table were used, the same ones in both
revisions.

==================  ==================  =======================================
Spare gate          Output net          Inputs
==================  ==================  =======================================
``spare_24_nand4``  metal_eco_nand_0    ``rng_data[3:0]`` buffered
``spare_14_nand4``  metal_eco_nand_1    ``rng_data[7:4]`` buffered
``spare_15_nand4``  metal_eco_nand_2    ``rng_data[11:8]`` buffered
``spare_25_nand4``  metal_eco_nand_3    ``rng_data[15:12]`` buffered
``spare_24_nor4``   metal_eco_ones      the four NAND4 outputs
``spare_24_inv_1``  metal_eco_ones_n    metal_eco_ones
``spare_1_and2``    metal_eco_return    ``rng_data[16]`` buffered, metal_eco_ones_n
==================  ==================  =======================================

3 Results
=========

Both ECOs took under a minute, 3 s of it routing. The figures of the two
levels are given in the following table. Slack through the new gates is the
ECO's own report on a fresh extraction.

==========================================  ======================  ======================
Figure                                      ``ccl_metal_eco``       ``ccl_revb_metal_eco``
==========================================  ======================  ======================
cells added, removed, moved, resized        0, 0, 0, 0              0, 0, 0, 0
nets rerouted                               32                      32
new wire by layer (shapes added)            Metal1 11, Via1 29,     Metal1 11, Via1 29,
                                            Metal2 83, Via2 54,     Metal2 83, Via2 54,
                                            Metal3 48               Metal3 48
GDS layers that differ from the base        8/0, 19/0, 10/0, 29/0,  8/0, 19/0, 10/0, 29/0,
                                            30/0                    30/0
router check, antenna check                 0, 0                    0, 0
setup through the new gates, slow / fast    +1.872 / +4.161 ns      +0.872 / +3.161 ns
hold through the new gates, slow / fast     +0.982 / +0.350 ns      +0.982 / +0.350 ns
clock nets compared, changed                1,291, 0                1,291, 0
==========================================  ======================  ======================

The whole sign-off of both levels, working runs with ``--record`` on these
layouts from the working tree just before commit a8771a8, gave ``SIGNOFF PASS ccl_metal_eco: 31 passed`` and ``SIGNOFF PASS
ccl_revb_metal_eco: 30 passed``. It times the new paths with 12 % more
capacitance than the ECO's report, at +1.681 ns (revision A) and +0.681 ns
(revision B) at the slow corner. The latter is revision B's worst setup
path.

The five GDS layers that differ are Metal1, Via1, Metal2, Via2 and Metal3,
so the respin takes those five masks. Revision B's range inputs have 1 ns
less of budget, so its new path has 1 ns less slack.

4 Checks of the change
======================

- Equivalence (``make equivalence-metal-eco``, ``equivalence-revb-metal-eco``):
  both ECO netlists are equivalent to the release 1.1 RTL. The base netlist
  against the same RTL (``make equivalence-base-allones``) gives
  ``NOT-EQUIVALENT (exit 1)``, with the difference at the data of
  ``u_range_input.capture_return``.
- The patched bench on the netlists, by the sign-off command's gate-level
  runs (``signoff run signoff/ccl_metal_eco.toml --only gatesim -D
  eco=build/flow/final``): the base netlist fails ``test=allones``,
  ``test=allones_random`` and ``test=malformed`` from every start state, and
  the release 1.1 synthesized netlist passes every run (``FAIL gatesim 21
  of 24 items passed``). The whole sign-off below passes the same runs on the
  ECO netlists.
- Own wiring check (``make check-metal-eco``, ``check-revb-metal-eco``):
  cells, special nets, the 1,291 clock nets and every net outside the
  change are identical to the base, and the changed nets' new wire lies on
  Metal1 to Metal3. It failed on a copy of the ECO DEF with one Metal2
  segment of ``clknet_leaf_105_clk`` moved by 0.48 um (``FAIL clock nets
  differ: 1``), on one with a Metal4 segment added to a changed net (``FAIL
  net net3425 changed on Metal4``), and on the fault below.
- GDS layer comparison (scripts/gds_layer_diff.py, part of the same targets):
  only the five layers above differ. Between the revision A base and the
  revision B ECO it fails, as it must, on the layers that revision B moved.
- Fault (tests/faults/metal_eco_new_cell.patch): the ECO swaps a fill cell
  for a new buffer. Sign-off's frozen check fails it (``base_layers: 2
  changes``), and so does the own wiring check (``cells added: 1``).
