.. ============================================================================
.. 005_release_1_0.rst : closure at the RTL freeze limits and release 1.0
.. ============================================================================

====================================================
005 Closure at the RTL freeze limits and release 1.0
====================================================

1 Run
=====

The locked limits now hold the outline of the RTL freeze as a goal (die area
at most 3,452,000 um2) and a frame goal of 36,000 cycles at 12 multipliers.
signoff/ccl.limits.toml is the locked file unchanged, and
signoff/ccl_revb.limits.toml carries both goals beside its own budgets.

The release run was a fresh clone of commit 803c54d whose ``build`` link
pointed at a new, empty folder. It ran ``make signoff`` and then ``make
handoff`` and nothing else, on the default of eight threads. ``make signoff``
rebuilt revision A from the RTL and revision B by its ECO on the routed
revision A database, ran the own checks, and judged both levels by the whole
sign-off under the release bars (``--release``), under which nothing may be
open. It took 38 minutes, and ``make handoff`` 41 s.
The two sign-offs ended with the following lines.

::

    SIGNOFF PASS ccl: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ccl_revb: 32 passed; not applicable: rebuilt, levels

At a release of over 10,000 cells the sign-off leaves out the kit's extra DRC
rules. The same run at commit c9e6338, which differs only in applying the
working bars, ran them and gave ``SIGNOFF PASS ccl: 30 passed`` and
``SIGNOFF PASS ccl_revb: 32 passed`` on the same layouts. The own checks of
``make signoff`` gave the following lines in the release run.

::

    check_floorplan: 0 faults                               (revision A)
    check_gds: 0 faults                                     (revision A)
    check_clock: 0 faults
    check_scan_shift PASS: chains of 343 343 343 343 343 343 344 498 flops,
        2900 of 2900 flops on chains
    check_reset_x PASS: netlist and RTL known after reset
    check_floorplan: 0 faults                               (revision B, labels north)
    check_gds: 0 faults                                     (revision B)
    equivalence-revb: EQUIVALENT (exit 0)
    check_ir_share PASS: static drop 0.217 % against the block's share of 1.5 %  (ccl)
    check_ir_share PASS: static drop 0.217 % against the block's share of 1.5 %  (ccl_revb)

The final DEF and netlist of revision A were byte for byte those of the saved
layout of run 004 (commit 0597d3a), and the revision B DEF those of run 102,
so both layouts are reproduced from the committed files. A first trial at
commit a2cf0cb had failed only the record check of both levels, since
runs/signoff.csv still held the 6,590 excepted endpoints of the earlier shift
constraints (section 4). Those figures were recorded again with ``--only
exceptions --record`` before the later runs.

2 Figures
=========

The main figures of the run are given in the following table for both
revisions.

===================================  ======================  ======================
Figure                               ``ccl``                 ``ccl_revb``
===================================  ======================  ======================
setup slack, slow                    +1.093 ns               +1.093 ns
hold slack, fast                     +0.091 ns               +0.091 ns
``clk`` mean insertion, slow         1.808 ns                1.808 ns
``clk`` skew, slow                   0.370 ns                0.370 ns
port registers from the mean         0.269 ns                0.269 ns
die area                             3,451,780 um2           3,451,780 um2
frame (workload)                     33,862 cycles           33,862 cycles
largest drain                        18,456 cycles           18,456 cycles
static drop, worst rail              0.217 %                 0.217 %
power (workload, typical)            22.34 mW                22.34 mW
placed cells, cell area              36,021, 497,216 um2     36,021, 497,216 um2
excepted endpoints                   780 of 17,452           780 of 17,452
cells added, resized, moved          --                      0, 0, 20
===================================  ======================  ======================

3 Worst paths
=============

The excerpts below come from the sign-off's timing tables of this run, read
by ``scripts/signoff_excerpts.py build/signoff/LEVEL``. The clock columns
give the clock arrival at the launching and the capturing register in ns
(a dash for a port, and no figure for an SRAM clock pin, which the tables do
not give). Both revisions share every path inside the block, so only the
stream ports differ.

====================  ======  =======  =======  ==========================================================  ===========
Path                  Corner  A (ns)   B (ns)   Start and end                                               Clock
====================  ======  =======  =======  ==========================================================  ===========
func setup            slow    +1.093   +1.093   ``u_edge_unit.range_pixel[2]`` to                           1.800 /
                                                ``u_edge_unit.u_left.depth_weak_2[31]``                     1.795
func hold             fast    +0.091   +0.091   ``u_range_line.s1_range[1]`` to the range line buffer's     0.733 / --
                                                ``B_DIN[1]``
func hold             slow    +0.241   +0.241   the same path                                               1.753 / --
shift setup           slow    +5.766   +5.766   ``rst_n`` to ``u_reset_sync.stage1`` (recovery, bounded     -- / 1.741
                                                to 20 ns)
shift hold            fast    +0.091   +0.091   the func hold path                                          0.733 / --
range in, setup       slow    +3.714   +2.714   ``rng_valid`` to ``u_range_input.capture_valid``            -- / 1.789
range in, hold        fast    +0.203   +0.203   ``rng_data[2]`` to ``u_range_input.capture_range[2]``       -- / 0.745
range out, setup      slow    +4.467   +3.467   ``u_range_input.rng_ready`` to ``rng_ready``                1.771 / --
range out, hold       fast    +0.347   +0.347   the same path                                               0.747 / --
label in, setup       slow    +2.875   +1.332   ``lbl_ready`` to ``u_pass_two.lbl_data[9]``                 -- / 1.744
label in, hold        fast    +0.199   +0.221   ``lbl_ready`` to ``u_pass_two.frame_sent``                  -- / 0.734
label out, setup      slow    +4.077   +2.729   ``u_pass_two.lbl_data[13]`` to ``lbl_data[13]``             1.742 / --
label out, hold       fast    +0.233   +0.236   ``u_pass_two.lbl_data[6]`` to ``lbl_data[6]``               0.733 / --
bus in, setup         slow    +5.530   +5.530   ``hsel`` to ``u_bus.u_ahb_regs.hrdata[26]``                 -- / 0.971
bus in, hold          fast    +0.228   +0.228   ``hwdata[18]`` to ``u_bus.u_ahb_regs.beam_h[18]``           -- / 0.429
bus out, setup        slow    +8.465   +8.465   ``u_bus.u_ahb_regs.hrdata[10]`` to ``hrdata[10]``           0.965 / --
bus out, hold         fast    +0.278   +0.278   ``u_bus.u_ahb_regs.hrdata[17]`` to ``hrdata[17]``           0.426 / --
====================  ======  =======  =======  ==========================================================  ===========

The stream budgets of revision B are 1.0 ns (range) and 1.5 ns (label)
tighter than those of revision A. The range slacks are lower by exactly
1.0 ns. The label input's setup slack is 1.543 ns lower and the label
outputs' 1.348 ns lower, since the pins and their buffers moved to the north
edge.

The worst setup path is the edge unit's weak depth product of the left
neighbour: the comparison that picks the nearer of two ranges, its 16-bit
select, and a 16 by 16 product into ``depth_weak_2``, all in one cycle, with
the launching and capturing registers on the same gated clock and 5 ps apart.
Logic, not wire or clock, limits it. The next steps to gain on it would be to
register the nearer range one stage earlier, so that the product starts at a
flop, or to map the twelve products to a faster multiplier structure in
synthesis. Neither is needed at +1.093 ns, and both change the frozen RTL or
netlist.

The worst hold path ends at a data pin of the range line buffer, whose hold
requirement at the fast corner is met by 91 ps. The SRAM clock pins arrive
within 0.05 ns of the register mean at fast (own clock check).

4 Exceptions
============

The constraints check counted 6,590 excepted endpoints of 17,452 timed ones in
run 004. Of these, 5,810 came from the shift mode, where the scan enable was
timed against both clocks and the clock-to-clock bounds of the crossings also
covered its paths to the other clock's chains (2,407 endpoints on ``clk`` and
498 on ``hclk``, each under a max delay and a hold false path). The shift
constraints now time the scan enable against ``clk`` alone, as the tester
drives it and both shift clocks from one time base, and bound only paths from
a register of one clock to the other, so the enable's paths to the ``hclk``
chain are fully timed. Setup in shift is met by 23.98 ns on those paths, and
the worst hold of the shift mode stays +0.091 ns. The exceptions of this run
are given in the following table, with the endpoints that each covers at the
slow corner.

=====  ========================================================  =========  =========  ========================================
Mode   Exception                                                 Before     Now        Reason
=====  ========================================================  =========  =========  ========================================
func   max delay 10 ns from ``scan_in[*]``                       12         12         scan ports carry no data in this mode
func   max delay 10 ns to ``scan_out[*]``                        8          8          scan ports carry no data in this mode
func   max delay 10 ns from ``rst_n``                            2          2          reset, asynchronous, to its synchronizer
func   no hold from ``rst_n``                                    2          2          reset, as above
func   max delay 10 ns, ``clk`` to ``hclk``                      58         58         crossing, status handshake and holding
func   max delay 10 ns, ``hclk`` to ``clk``                      130        130        crossing, configuration handshake and
                                                                                       holding
func   no hold, ``clk`` to ``hclk`` and back                     58, 130    58, 130    crossings, as above
shift  max delay 20 ns from ``rst_n`` and no hold                2, 2       2, 2       reset, as in func
shift  max delay 40 ns, ``clk`` to ``hclk``                      556        58         crossing, now from registers only
shift  max delay 40 ns, ``hclk`` to ``clk``                      2,537      130        crossing, now from registers only
shift  no hold, ``clk`` to ``hclk`` and back                     556,       58, 130    crossings, as above
                                                                 2,537
total                                                            6,590      780
=====  ========================================================  =========  =========  ========================================

Each of the 780 excepted endpoints is now a crossing, the reset's
synchronizer, or a scan port in functional mode. The change touches only the
shift constraints, which the layout flow does not read, so the layout is
unchanged.

5 Revision B
============

The frozen check of ``ccl_revb`` passed all seven items: ports, pins, pin
order and outline unchanged but for the 20 listed label pins, the clock tree
identical to revision A's, and the logic unchanged. The ECO moved 20 cells,
the label ports' buffers and their antenna diodes, and added or resized
none. None of the moved cells has a clock pin, so every register keeps the
leaf it had in revision A. ``make equivalence-revb``, an own check of ``make
signoff``, proved the revision B netlist equal to the frozen RTL with the
scan enable at 0 (EQUIVALENT, exit 0). The goals of revision B were met:
frame 33,862 cycles of at most 36,000, die area 3,451,780 um2 of at most
3,452,000, and 20 cells touched of at most 400. The fault that leaves the
stream budgets at 4.0 ns was caught by the sdc check.

6 Hand-off
==========

``make handoff`` wrote the views of both revisions into build/handoff/ and
checked them, ending with the following line.

::

    50 passed, 0 failed

7 Not run or not checked
========================

- Sign-off does not check metal density. ``make density`` on revision A gave
  the densities of the integration notes, section 10, below the kit's
  minimums, since the block carries no fill.
- The SRAM port monitors run only in ``make bench-srams``, not in the
  sign-off's bench, gate-level and mutant runs.
- ``make mult6`` was run at commit 93ccc6a, not in this run.
- The sign-off's equivalence check left 265 of 11,135 compare points to
  20,000 random cycles (the edge unit's products).
