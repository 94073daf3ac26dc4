.. ============================================================================
.. 301_handoff_views.rst : hand-off views of both revisions
.. ============================================================================

==================
301 Hand-off views
==================

1 Design
========

``make handoff`` writes the views that the chip top takes from the block,
for revision A from build/flow/final/ and for revision B from build/revb/.
They go to build/handoff/ccl/ and build/handoff/ccl_revb/, as the
integration notes list them in section 6, and each set is checked against
the DEF of its layout. The figures below come from the layouts of run 003
and the revision B ECO of run 101.

2 Views
=======

Each view is made as the following table gives. A corner's files carry the
corner's name (``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``).

==========================  ==========================================================
File                        Made by
==========================  ==========================================================
LEVEL.gds, LEVEL.v          copies of the layout's merged GDS and final netlist
LEVEL.lef                   ``write_abstract_lef -bloat_occupied_layers`` on the
                            routed database; Metal1 to TopMetal1 closed over the die
LEVEL_CORNER.spef           one extraction with the platform's rules in the flow's
                            own session, then capacitance times 1.12 (slow), 1.0
                            (typical) and 0.88 (fast), as sign-off scales it
LEVEL_CORNER.lib            ``write_timing_model`` in a session of its own for each
                            corner, with that corner's Liberty and SPEF alone
LEVEL_func.sdc              the revision's functional constraints, with the files
                            that it sources read in
LEVEL_shift.sdc             the scan shift constraints
LEVEL_pins.txt              signal pins edge by edge, from the DEF
==========================  ==========================================================

The extraction equals the flow's own apart from the header (9_final.spef
for revision A and the ECO's ccl.spef for revision B). Sign-off scales only the
capacitance at slow and fast, and the SPEFs follow it, so the resistance is
the extracted one at every corner.

The timing views read a copy of the functional constraints without
``set_driving_cell``, since the model would count the driver into every
arc from an input. The clocks are propagated, and the scan enable is left
free as in the flow, so that its setup and hold arcs are in the view. The
model gives each clock's earliest and latest insertion as clock tree paths.
The chip top balances to the mean over the registers, which the
view session takes from sign-off's ``mean_clock_arrival`` and writes into
the library's ``comment``.

Both levels took 31 s on 4 threads. From a clean clone, ``make handoff``
ran synthesis, the layout, the revision B ECO and the views in 2 min 17 s,
and its LEF, Liberty, SPEF and pin files equalled those of the earlier
build. The GDS files differ in 2,724 bytes of their headers, and KLayout's
layout comparison found their content the same.

3 Checks
========

The checks of the following table run on each level after its views are
written, and a failure stops ``make handoff``. Both levels passed all 50.

==========================================  =========================================
Check                                       Result, both levels
==========================================  =========================================
every file present and not empty            12 files
GDS equals the layout's                     equal
netlist ports equal the DEF's               162 ports, 2,905 scan enable pins
LEF size equals the DEF die                 2,260.32 x 1,527.12 um
LEF pins, directions, shapes and layers     164 pins, each equal to the DEF's
LEF supply pins and obstructions            VDD and VSS on TopMetal1, obstructions
                                            Metal1 to TopMetal1, nothing on TopMetal2
pin order                                   162 signal pins in edge order
constraints                                 clk and hclk defined, no project file
                                            sourced
SPEF ports, nets and scale                  162 ports, 36,519 nets, 1.120 and 0.880
                                            of typical
Liberty cell, corner and ports              ccl, at its voltage and temperature,
                                            162 ports with the DEF's directions
Liberty clock insertion                     clock tree paths and mean for clk, hclk
Liberty clock-to-output                     62 of 62 outputs
fast below slow                             every output, early and late
minimum period, slow over typical over      clk 9.304, 5.843, 3.866 ns
fast                                        hclk 5.890, 3.740, 2.532 ns
==========================================  =========================================

The checks were shown to fail on faulty copies of the revision A views. A
LEF with a die 1,500 um high, ``clk`` turned into an output in the LEF,
``rng_ready`` turned into an input in the typical view, and a fast view
that was the slow one (62 outputs not faster) each failed its check.

A fast view was also written in one session with all three corners
loaded, each with its own SPEF. Its clock-to-output
delays equalled the one-corner view's, but its minimum periods were the
slow corner's, and the minimum period check failed on it as follows.

::

    FAIL  minimum period of clk falls from slow to fast: 9.304 / 5.843 / 9.304 ns
    FAIL  minimum period of hclk falls from slow to fast: 5.890 / 3.740 / 5.890 ns

4 Figures
=========

The clock insertion of the following table is the same for both levels,
since the ECO left the clock tree as it was. It is read for a sharp edge at
the clock pin, in ns.

=================  =====  ========  =====  ======
Corner             Clock  Earliest  Mean   Latest
=================  =====  ========  =====  ======
slow_1p08V_125C    clk    1.487     1.698  1.963
slow_1p08V_125C    hclk   0.838     0.869  0.884
typ_1p20V_25C      clk    0.930     1.061  1.229
typ_1p20V_25C      hclk   0.529     0.547  0.558
fast_1p32V_m40C    clk    0.623     0.700  0.828
fast_1p32V_m40C    hclk   0.357     0.369  0.378
=================  =====  ========  =====  ======

The earliest ``clk`` insertion is at the SRAMs' clock pins. The clock-to-output
delays of the following table are read from the views into 20 fF, early
and late, in ns. They count from the clock pin and include the insertion.

=========================  ===============  ===============  ===============
Output                     Slow             Typical          Fast
=========================  ===============  ===============  ===============
``rng_ready``              2.746 / 2.888    1.685 / 1.786    1.103 / 1.167
``lbl_valid``, rev. A      2.450 / 2.522    1.508 / 1.554    0.989 / 1.020
``lbl_valid``, rev. B      2.517 / 2.596    1.545 / 1.598    1.011 / 1.047
``lbl_data[0]``, rev. A    2.787 / 2.910    1.692 / 1.778    1.099 / 1.150
``lbl_data[0]``, rev. B    2.471 / 2.544    1.520 / 1.567    0.996 / 1.028
``hrdata[0]``              2.188 / 2.336    1.311 / 1.416    0.844 / 0.902
latest (``scan_out[5]``)   -- / 4.123       -- / 2.470       -- / 1.560
=========================  ===============  ===============  ===============

The 19 label outputs change with the pins of revision B, and every other
output is the same in both, to 1 ps. The typical wire capacitance is 346.2 pF for
revision A and 345.4 pF for revision B.

5 Open items
============

- The timing model leaves out exceptions with ``-to``, as the warning
  printed when the model is written says. These are the bounds on
  ``scan_out`` and the hold exceptions between the clocks, so those arcs may
  be tighter than the block's own timing.
- The check of fast against slow clock-to-output catches only a gross
  mix-up of corners, since a three-corner session gave the same delays.
- The views were not timed flat against the block, and no top has read
  them yet.
- The measured figures of the integration notes, section 9, are not yet
  filled in from this run.
