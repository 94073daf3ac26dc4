.. ============================================================================
.. 012_release_1_2.rst : release 1.2 from a fresh clone
.. ============================================================================

===================
012 Release 1.2
===================

1 Run
=====

A fresh clone of commit 207607a, beside the locked limits and with an empty
build folder, ran ``make signoff`` and then ``make handoff`` and nothing
else. ``make signoff`` rebuilt the four layouts from the RTL, ran the
project's own checks and then the whole sign-off of the four levels side by
side under the release bars, four cores each. It took 30 minutes and 6 s,
and ``make handoff`` 52 s more. The final DEFs of all four levels are byte
for byte those of run 011 after its fix.

2 Verdicts
==========

Each level's last line::

    SIGNOFF PASS ccl: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ccl_revb: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS ccl_metal_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS ccl_revb_metal_eco: 31 passed; not applicable: rebuilt, levels, faults

The own checks of ``make signoff`` passed: floorplan and GDS of both
revisions, clock tree of the base (``check_clock: 0 faults``), clock pin
slew of the four layouts at every corner in both modes, scan shift through
the eight chains (2,958 of 2,958 flops), the four-state reset check on the
netlist and the RTL, equivalence of the revision B and both metal ECO
netlists with their RTL, the metal ECO wiring and GDS layer comparisons of
both revisions, and the block's share of the static drop for each level
(``check_ir_share PASS: static drop 0.040 % against the block's share of 1.5
%``). ``make handoff`` gave ``50 passed, 0 failed`` for each level.

3 Figures
=========

The main figures by level are given in the following table, from each
level's report: ``ccl`` (A), ``ccl_revb`` (B), ``ccl_metal_eco`` (A, metal
ECO) and ``ccl_revb_metal_eco`` (B, metal ECO).

==============================  ===========  ===========  ===========  ===========
Figure                          A            B            A, metal     B, metal
                                                          ECO          ECO
==============================  ===========  ===========  ===========  ===========
setup slack, slow (ns)          +1.459       +1.459       +1.459       +0.592
hold slack, fast (ns)           +0.095       +0.095       +0.095       +0.095
power at the workload (mW)      11.607       11.607       11.611       11.611
clock power (mW)                2.709        2.709        2.709        2.709
sequential power (mW)           4.833        4.833        4.833        4.833
workload energy (nJ)            23,273       23,272       23,281       23,281
``clk`` latency, slow (ns)      1.780        1.780        1.780        1.780
``clk`` skew, slow (ns)         0.286        0.286        0.286        0.286
port registers from the mean    0.149 ns     0.149 ns     0.149 ns     0.149 ns
clock pin slew, typical         81 ps        81 ps        81 ps        81 ps
static drop                     0.040 %      0.040 %      0.040 %      0.040 %
placed cells                    36,985       36,985       36,985       36,985
cells added, resized, moved     --           0, 0, 20     0, 0, 0      0, 0, 0
nets rerouted                   --           40           34           34
==============================  ===========  ===========  ===========  ===========

The bench's frame takes 33,862 cycles and the longest drain 18,456, as in
release 1.1. Coverage reached 100 % of lines and 99.1 % of branches, and
the mutant checks caught 26 of 30 and 17 of 20. The sign-off's gate-level
runs passed on the synthesized and final netlists of every level, 24 of 24
items on the metal ECO levels.

4 Timing excerpts
=================

The worst path of each kind by mode and corner, from the reports of
``ccl`` and ``ccl_revb_metal_eco``, is given below. Revision A's metal ECO
and revision B give ``ccl``'s figures.

=======  ======  ==============================================================  ==============================================================
Mode     Corner  Setup                                                           Hold
=======  ======  ==============================================================  ==============================================================
func     slow    +1.459, label store macro 0 to ``bank_capture[6]``; B metal     +0.275, resolve ``table_write_final[3]`` to the table macro
                 ECO: +0.592, ``rng_data[2]`` to ``capture_return``
func     typ     +3.993, ``lbl_ready`` to ``lbl_frame_start``; B metal ECO:      +0.182, resolve ``table_write_final[9]`` to the table macro
                 +2.331, ``rng_data[2]`` to ``capture_return``
func     fast    +4.606, ``lbl_ready`` to ``lbl_frame_start``                    +0.095, range line ``s1_valid`` to its macro
shift    slow    +5.040, ``rst_n`` to the reset synchronizer                     +0.275, as in func
shift    fast    +7.990, as above                                                +0.095, as in func
=======  ======  ==============================================================  ==============================================================

5 Release 1.1's function on the new base
========================================

No file under a hunk of the release 1.1 patches changed, and ``make
allones-sources`` applied them as before. On the new base netlist the
release 1.1 RTL proves ``NOT-EQUIVALENT (exit 1)`` (``make
equivalence-base-allones``), and the sign-off's gate-level runs of the
patched bench (``signoff run signoff/ccl_metal_eco.toml --only gatesim -D
eco=build/flow/final``, at commit 207607a in the working build) fail
``test=allones``, ``test=allones_random`` and ``test=malformed`` on it from
every start, ``FAIL gatesim 21 of 24 items passed``, while both metal ECO
netlists pass every run in this release run.

6 Not run
=========

Under the release bars the kit's extra DRC rules are not run; the working
run 011 kept them, on the base before its ECO stage changed. The IR check reads the sources of signoff/ccl.power.toml, the
strap crossings that the integration notes give, and not the chip's real
bumps.
