.. ============================================================================
.. design_review.rst : findings of the plan reviews and their fixes
.. ============================================================================

==========================
Mackinac-CCL design review
==========================

1 Plan review
=============

Before design work the implementation plan was reviewed from the
requirements, the plan and the locked limits alone, by working concrete cases
through it. Only faults that could be shown with a failing case were
reported. Each finding is listed below with
its severity, the fix taken into the plan or the reason for none, and the test
or run that covers it. The last column names the bench run (``test=NAME``) or the
check that covers each finding. The tables name
no people or meetings.

The findings of the plan review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 9

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Run name
   * - R1
     - high
     - A run that holds a strong link ends and is written back seeded. A later
       run in the same row reuses a translation of that label which was read
       before the write-back (a skipped look-up or a read in the same cycle),
       and writes the label back unseeded. The class then resolves to
       background.
     - Every port B write (merge, run write-back, path compression) is
       forwarded with its seeded bit into every translation in flight, the
       kept translation and a read of the same cycle. A root equal to the run's
       label takes its seeded state from the run register.
     - Directed bench run with a strong link followed by gaps of 1 to 5 pixels,
       with and without a skipped look-up. An assertion that no port A read
       issued beside a port B write to the same address is used.
     - ``test=merges``, ``test=forwarding``
   * - R2
     - high
     - Label 0 and row 0 read table and line buffer words that were never
       written. From random power-up contents a parent chain such as 679 to 19
       to 679 never ends and ``rng_ready`` stays low. In later frames row 0
       merges into the previous frame's labels.
     - A pixel without a return gets label 0 and allocates nothing. Row 0 has
       no upper links and issues no look-up. Label 0 issues no table read, and
       pass two sends 0 for it.
     - Gate-level runs from random and all-ones memory contents, with rows
       that have no returns. An assertion that no unwritten word reaches a
       used output.
     - sign-off gatesim, ``test=forwarding``
   * - R3
     - high
     - In an N-shaped scene the table holds 3 to 2 to 1. Resolve reads the
       final number of label 2 for label 3 at the edge that writes it, and
       label 3 takes a stale number.
     - Final numbers still in the write pipeline are forwarded to a later
       label's parent read.
     - Directed resolve chains in which the parent of label L+1 is L and L is
       not a root, with the final fields preloaded with a distinct pattern.
     - ``test=merges``
   * - R4
     - high
     - After 1,023 labels a new run gets 0 and then links up into the seeded
       class 101. The merge rule points 101 at 0, resolve never visits 0, and
       the class takes a final number that was never written.
     - Label 0 means no label. A link to a pixel of label 0 is dropped, 0 is
       never merged, and no table port addresses 0.
     - Exhaustion run in which a run started after exhaustion touches a
       seeded class started before it. An assertion that no table port
       addresses 0.
     - ``test=stress``
   * - R5
     - high
     - After ``rst_n`` alone the core's copy of the configuration holds reset
       values, while the bus side sends only on a change. The next frame is
       labelled with thresholds that software never set.
     - The core's copy is cleared by ``rst_n``. While the core holds no
       snapshot the bus side sends one, and it sends one after ``hresetn``.
       ``rng_ready`` stays low until the core holds a snapshot.
     - Bench run that programs, runs frame F, pulses ``rst_n`` alone and runs
       F again with equal labels, then pulses ``hresetn`` alone and runs F
       with the labels of the reset values.
     - ``test=resets``
   * - R6
     - high
     - With ``hresetn`` released through a synchronizer, a NONSEQ write in the
       first ``hclk`` cycle after the release meets flops still in reset and
       completes with OKAY, so it is lost.
     - The bus domain is reset by ``hresetn`` directly, released synchronously
       by the bus, and its release is timed as recovery and removal against
       the 9.0 ns bus budget.
     - Bench run with a write in the first ``hclk`` cycle after ``hresetn``
       of minimum length, then a read back. Recovery and removal in sign-off
       timing.
     - ``test=resets``
   * - R7
     - medium
     - Software changes the tangent and the ratio of the strong threshold
       with two writes during a frame. The first write starts a snapshot that
       waits for the frame's end, so the next frame runs on a pair that was
       never written together. Byte writes tear a halfword in the same way.
     - Writes change only the registers. A write to the apply bit takes the
       snapshot, which the core uses from the next frame start.
     - Bench run with two-register and byte-wise updates during a frame. The
       next frame matches the model with the old or the new set, never a mix.
     - ``test=config``
   * - R8
     - high
     - Hold was signed off at the fast corner only. The SRAMs' hold is larger
       at the slow corner (about 1.0 ns on ``A_DIN`` and 0.9 ns on
       ``A_ADDR``), so a flop on the same clock leaf fails by 0.69 ns at
       slow, and a path repaired to zero at fast still fails at slow by about
       0.13 ns.
     - Setup and hold are signed off at every corner in both modes. Hold
       repair runs with slow and fast loaded. About one delay cell for each
       SRAM input, about 600 in all, is budgeted at the pin edges.
     - Sign-off timing on the first routed layout, hold at
       ``slow_1p08V_125C``.
     - sign-off slack check
   * - R9
     - medium
     - A label store output at the far end of a 784 um pin edge needs up to
       780 um of wire to a capture flop outside the shared channel, 120 to
       160 fF against the pin's 64 fF limit. The plan allowed no logic in the
       channels.
     - The shared channels hold the label store's capture flops, tie cells
       and hold delay cells, and are widened for them.
     - Macro and global placement, and the maximum capacitance on the label
       store outputs.
     - sign-off electrical check
   * - R10
     - medium
     - A tree with 0.6 ns of skew can put the range stream's flops, next to
       the root, 0.54 ns ahead of the mean. The sign-off check of port
       registers then fails while the plan's own skew measure passes.
     - Every register on a port path is held within 0.3 ns of its clock's
       mean at every corner, and the project's skew script measures it.
     - Port skew after clock tree synthesis, in sign-off and in the
       project's skew script.
     - sign-off clocks check
   * - R11
     - medium
     - The label store's two columns take about 1,650 to 1,740 um of a
       2,307 um core, so the 685 um table placed beside them at mid-height
       does not fit. Revision B's north pins over the label store's east
       column could not be reached.
     - The table goes to the south-east with its pin edge facing north toward
       the labeler. Revision B's north pins stay on the macro-free north-east
       span.
     - The floorplan script and the floorplan check in CI (macro overlap, pin
       sides).
     - CI floorplan check
   * - N1
     - medium
     - Revision B's 5.0 and 5.5 ns budgets and its 400-cell limit are in no
       locked limits file. A revision B configuration that included the
       revision A limits could not tighten its port entries, since the first
       matching entry binds.
     - None now. The targets of a late change are set with that change.
       Revision B gets its own limits file when the ECO is planned, which
       includes no other limits file, carries every other limit unchanged and
       bounds the cells added, resized and moved to 400.
     - A run of ``ccl_revb`` on constraints left at 4.0 ns, which must fail.
     - ccl_revb fault ``revb_budgets_4ns.patch``
   * - N2
     - low
     - The cell ceiling of 60,000 lets synthesis hold up to 90,000 logic
       cells.
     - None. The cell counts of the requirements are estimates and synthesis
       settings alone move a count by about half, so the key is a ceiling at
       twice the estimate. The target of about 30,000 placed cells is met by
       choosing ``EDGE_MULTIPLIERS`` after the first synthesis.
     - Placed cell count in the table of runs.
     - runs/README.rst
   * - N3
     - low
     - ``scan_en`` held at a constant in every mode would fail the sign-off
       rule on inserted enables.
     - None. Each mode holds a different value, which the rule allows.
       ``scan_en`` is left free in the shift mode all the same, so that its
       own transitions are timed.
     - Sign-off constraint checks in both modes.
     - sign-off constrained check

The review also took these smaller points into the plan:

- all pending table writes reach the macro before resolve starts
- ``lbl_ready`` loads the output register and pops the output FIFO in the
  same cycle
- at 6 multipliers the chain steps use each pixel's idle cycle
- a pixel's range is written back after its own read of that column
- the bench runs a staircase frame; the longest chain that 64 rows allow
  under the labelling rules is about 60 steps, so the frame has one such chain
  and about 1,800 look-up steps rather than a chain of several hundred
- the snapshot's holding register has no reset
- the table's capture flops sit on the macro's own clock leaf, since its read
  leaves about 1.5 ns at the slow corner
- ``scan_en`` is left free in the shift mode so that its transitions are
  timed

2 Specification review
======================

A second review worked the configuration crossing of the interface
specification through the same way. Its cases are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 9

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Run name
   * - S1
     - high
     - Software applies a new set while an earlier snapshot is still being
       sent. The new apply is either dropped, because the handshake is busy,
       or it changes the data that the core is copying, which then gets a mix
       of the two sets.
     - Each apply writes the whole applied set. The holding register is
       loaded from the applied set only when the handshake is idle and is held
       until the acknowledge falls. An apply during a transfer changes only
       the applied set, which is sent again after the acknowledgement, so the
       last apply reaches the core whole (interface specification, section
       6.1).
     - Bench run with an apply in each phase of a transfer. The core ends
       with the last applied set and never uses a mix.
     - ``test=config``, ``test=sweep``
   * - S2
     - high
     - The snapshot sent automatically after a core reset copies the live
       registers. If software has written one register of a pair and not yet
       applied, the core gets a half-written configuration.
     - The snapshot after a core reset resends the last applied set, never
       the live registers (interface specification, section 6.2).
     - Bench run that writes one register without an apply, pulses ``rst_n``
       alone and runs a frame, which must use the last applied set.
     - ``test=config``

3 Release 1.1 plan review
=========================

The plan of release 1.1 (spare cells in the base layout of both revisions,
then the all-ones range code as a metal-only ECO on both) was reviewed once
against the requirements, the plan as built and the plan of the release. Its
findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 9

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Run name
   * - E1
     - high
     - About 360 spare cells make at most about 19 clusters of the planned
       mix, while the 1.0 layout needs about 45 clusters to keep every logic
       cell within 150 um of one. The label store's capture flops in the
       channel lie 290 to 310 um from any row outside its fence.
     - The count follows from the 150 um cover. Clusters lie on a regular
       grid that has one row along the channel, and a cluster there joins the
       channel's fence (implementation plan, section 14.3).
     - Floorplan check of the placed and final DEF of both revisions, which
       measures the farthest logic cell from a cluster.
     - ``make check-floorplan``, ``check-layout``, ``check-revb``
   * - E2
     - high
     - Spare flops inserted at clock tree synthesis sit on no scan chain, so
       the layout and scan shift checks fail. Inserted before placement, the
       flow's tie repair gives each tied pin its own tie cell, about 52 cells
       a cluster.
     - Clusters are placed and fixed after global placement and before scan
       stitching. Spare flops are on the ungated ``clk`` and on ``scan_en``
       with data and reset tied, and are stitched into the chains. Each
       cluster's inputs share its own tie cells, which are ``dont_touch`` and
       so left out of tie repair (implementation plan, section 14.2).
     - Scan shift and four-state reset checks on the new base. The
       floorplan check counts each cluster's cells and its ties' loads.
     - ``make scan-shift``, ``reset-x``
   * - E3
     - low
     - A frame with many isolated all-ones returns allocated 1,023 labels and
       overflowed in 1.0, but allocates none after the change, so its resolve
       time, drain and LABELS differ, and "frame time unchanged" is false for
       it.
     - Frame and drain times follow the labelling section with the new label
       count. Only the workload figure and the 36,000 and 100,000 cycle goals
       stay (interface specification, section 3.1).
     - Patched bench, random run with all-ones codes, whose drain and LABELS
       are checked against the patched model.
     - ``test=allones_random``, ``test=allones``
   * - E4
     - low
     - The frozen table's ``clock_tree`` and ``base_layers`` items compare
       cells, not wires, so an ECO route that rips up a clock leaf net or a
       Metal4 segment passes every item.
     - The frozen table lists the layers from Metal4 and Via3 upward as
       unchanged, and an own check compares every clock net's wiring with
       the base.
     - Frozen check of both metal ECO levels, and the own wiring check, seen
       failing once on a moved clock segment.
     - ``make check-metal-eco``

4 Release 1.2 plan review
=========================

The plan of release 1.2 (power recovery at the workload: a clock tree
planned for power, clock gates in the RTL on rarely loaded registers, every
release 1.1 figure held and the testbench unchanged) was reviewed once
against the requirements, the plan as built and the plan of the release. Its
findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 9

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Run name
   * - P1
     - high
     - Routing added skew to the release 1.1 tree, and leaves filled to
       eight sinks need wider clusters, so a skew target taken from the
       limit less the old routing margin routes to about 0.78 ns. Revision
       B and both metal ECOs freeze the tree and inherit any miss. Delay on
       a late port register's leaf only makes it later.
     - The skew target and the cluster size come from routed trial trees
       (run 009). The tree is built with the channel fence down, a buffer
       beside each macro's clock pins, and every gated branch balanced by
       the timer, which may drive a late branch from higher in the tree
       (implementation plan, section 7.2).
     - Routed skew, insertion and port register offsets at every corner on
       the trials and on the final layout of each level; sign-off clocks
       check.
     - ``make check-layout``, runs 009 and 012
   * - P2
     - high
     - A clock gate in the range input moves the line that the release 1.1
       patch edits, so the patch applies at an offset, the patch step stops
       and neither metal ECO level builds.
     - The range input is left out of the gating, and no file under a
       release 1.1 patch hunk changes.
     - ``make allones-sources``, ``make bench-allones`` and the
       equivalence of both metal ECO netlists with the release 1.1 RTL.
     - ``make bench-allones``, run 012
   * - P3
     - medium
     - Spare flops on one gate with a tied enable save about 0.25 mW, but
       sit on their own subtree, so a later metal ECO that retimes a
       neighbour's signal through one can fail hold at fast with no cell to
       add.
     - The spare flops stay on the ungated ``clk``, on the ungated tree
       that their neighbours use.
     - Floorplan check of the spare clusters and scan shift on the new
       base.
     - ``make check-layout``, ``scan-shift``
   * - P4
     - medium
     - A register with its own gate keeps an ``if (load)`` whose else arm
       no run reaches, about ten arms below the 90 % branch bar, and
       dropping the condition turns a stuck-open enable mutant into a real
       change that the locked bench does not see.
     - Every gated register keeps its load condition. Each unreachable
       else arm is excluded from coverage with its reason
       (signoff/ccl.coverage.toml), and coverage and mutants ran on the new
       RTL with the locked bench before the change landed.
     - Sign-off coverage and mutants of every level.
     - ``make bench``, runs 010 and 012

5 Release 1.3 plan review
=========================

The plan of release 1.3 (a 125 MHz speed grade of both revisions, signed
off on the same four final layouts as the 100 MHz grade) was reviewed once
against the requirements, the plan as built, a timing probe of the release
1.2 layout at 8.0 ns and the plan of the release. Its findings are given in
the following table; R1 to R4 come from the reading of release 1.2 that
opened the release.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 9

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Run name
   * - S1
     - high
     - The label store macros are clocked by the unit's gated clock, so
       driving their buffers from higher in the tree ungates them
       (equivalence and the bench's SRAM counts fail) or, if the gate
       itself is moved up, drags its 105 registers early, which the
       gated-branch balancing then undoes.
     - A second clock gate in the RTL, ``u_memory_gate``, with the unit
       gate's enable, clocks the six banks alone; its clock input is moved
       up the tree and the balancing leaves it out by name (implementation
       plan, section 7.5). The capture flops stand under their output pins
       (section 6.4).
     - The label store read at 8.0 ns in the run records, equivalence of
       every netlist with the RTL, ``make bench-srams``.
     - runs 014, 015 and 016
   * - S2
     - medium
     - With the 5 % derates and the lost common-path credit, a nominal
       0.55 ns offset gains only about 0.52 ns on the table read, so the
       table's 0.51 ns miss closes with no margin; and the deeper look-ahead
       fallback breaks the four-cycle bound of the specification.
     - The table's clock buffer is moved up the capture register's own
       branch until the read has 0.25 ns of slack at slow by the timer, with
       the derates and the common-path credit counted; no look-ahead
       change. The table's inputs are repaired against the early clock.
     - The table read and the table input paths at 8.0 ns at every
       corner, and the macro clock arrivals by corner in the run records;
       ``make check-layout`` holds the early macros' lead.
     - runs 014, 015 and 016
   * - S3
     - medium
     - A grade that covered only the base layouts would sell 125 MHz parts
       without the all-ones range code handling shipped since release 1.1,
       and revision B's metal ECO would miss by about 0.41 ns on its range
       inputs.
     - All four layouts are signed off at 125 MHz. The range capture
       registers, their hold muxes and two spare clusters stand beside the
       west pins, placed by query (section 6.4), so that the metal ECO's
       gates sit on a short path.
     - Sign-off of ``ccl_metal_eco_125mhz`` and
       ``ccl_revb_metal_eco_125mhz``; the floorplan check of the range
       capture registers and the spare cluster by the west pins.
     - runs 015 and 016
   * - R1
     - low
     - The reset synchronizer's two flops lay in the north-east corner,
       about 2 mm from ``rst_n``, and nothing in the flow held them.
     - They are placed by query in the lowest row beside ``rst_n``.
     - The floorplan check (60 um), seen failing on the release 1.2
       layout.
     - ``make check-layout``, run 014
   * - R2
     - low
     - The constraints wrote one core period as the number 10.0 (scan port
       bounds, the reset's and the crossings' maximum delays), so a faster
       grade would have kept 10 ns bounds.
     - Every such bound, and every stream budget as a share, follows the
       period that each grade's file sets (constraints/ccl_func_common.sdc).
     - Sign-off sdc, constrained and exceptions checks of all eight
       levels.
     - runs 015 and 016
   * - R3
     - low
     - The nine coverage exclusions also matched three reached arms of the
       same text on other lines: 21 points left out where 18 would do.
     - The three gated registers whose if-line text stood elsewhere too
       carry a block name, and their exclusions match that line alone;
       each exclusion now leaves out the two arms of its own if.
     - Sign-off coverage notes: 2 points for each exclusion, 18 in all.
     - runs 014 and 016
   * - R4
     - low
     - README section 2 ran two open items together on one line.
     - Each open item has its own line.
     - The README.
     - --

6 Release 1.4 plan review
=========================

The plan of release 1.4 (a designed clock trunk, a designed scan enable
tree, shared SRAM ties and spare clusters that the metal ECO router can
reach, on the shared base of both grades) was reviewed once against the
requirements, the release 1.3 layouts and runs 014 and 016. Its findings
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 9

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Run name
   * - L1
     - high
     - A trunk matched at the region roots, with a subtree built per
       region, puts the range input's 20 capture registers two buffer
       levels below their root while a region of several hundred registers
       has four. At 0.15 to 0.45 ns a level at slow, the range port
       registers land 0.15 to 0.9 ns ahead of the mean, and the range input
       is ungated, so the gated-branch balancing cannot correct them.
     - The subtrees are built first and measured. Ungated registers get a
       root of their own (the range input's region root, and a root for
       the ungated registers of each gated region), padded until their
       mean meets the gated registers' mean at slow, and the ECO stage
       delays what routing leaves early (implementation plan, section
       7.2).
     - Region root and register arrivals by region at every corner in the
       run records; the clock check and sign-off's skew and port register
       figures.
     - runs 020, 022 and 023
   * - L2
     - high
     - Making the gated-branch balancing the last step undoes run 014
       (gates moved up to 470 um from their drivers, 0.181 to 0.196 ns of
       clock pin slew at typical in t5; upsizing before it gave 0.601 ns
       of skew and 0.323 ns of port offset in t11), and on a trunk a gate
       moved up lands on a matched trunk net.
     - The order after the tree is kept. The balancing's moves stop at the
       region roots and at the buffers placed beside far gates when the
       regions are built, so no gate is moved onto a trunk net and the
       buffers beside far gates, added after it, find none.
     - The clock pin slew check and rule T1 of the floorplan check (no
       gate, register or macro pin on a trunk net).
     - runs 020, 022 and 023
   * - L3
     - medium
     - Shared ties routed on Metal2 along the edge cross the other pins of
       each bit, so a tie serves one or two pins and the cell and area
       targets fail (about 37,500 cells and 500,400 um2).
     - The tie count is derived from the pin edges first (implementation
       plan, section 3.1). Each tie serves up to eight pins of one value
       within 60 um along one edge, stands in the first row off the halo
       under its group, and is kept from repair; Metal2 is vertical on
       this kit, so the router runs the tie along the edge on Metal3 and
       drops to each pin on Metal2.
     - Ties by macro and the global route overflow at the macro edges in
       the run record, router DRC, rules Y1 to Y3 of the floorplan check.
     - runs 020 and 022
   * - L4
     - medium
     - A table lead of about 1.0 ns against the register mean leaves the
       table read about +0.30 ns before routing, which costs it 0.1 to
       0.2 ns, and the read depends on its capture registers, which may
       sit 0.20 ns from the mean.
     - The early macro clocks take their tap on the trunk and are judged
       against their own capture registers, for both the read's slack and
       the lead; where no tap meets both, the tap of the best read slack
       is kept and the shortfall is listed.
     - The table and label store read classes at 125 MHz after routing
       and the macro leads by corner from the clock check.
     - runs 020, 022 and 023
   * - L5
     - low
     - One tie a pin passes every shared tie rule, so those rules cannot be
       seen failing on the release 1.3 layout.
     - scripts/floorplan_faults.py writes edited copies of a DEF, one
       fault each (a tie joined across a channel, a tie with nine pins, a
       tie serving two values, and faults of the trunk and scan enable
       rules), and ``make floorplan-faults`` requires each copy to fail
       with exactly its rule.
     - Run 018 on the release 1.3 DEF; ``make floorplan-faults`` on the
       release 1.4 layout in ``make signoff``.
     - runs 018 and 023

7 Release 1.5 plan review
=========================

The plan of release 1.5 (a derivative layout in a square outline at 60 %
utilization, label stream north, with the all-ones range code in its RTL,
signed off as two new levels beside the eight of release 1.4) was reviewed
once against the requirements, run 001 and the release 1.4 layouts. Its
findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 9

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Run name
   * - Q1
     - high
     - Two label store columns of 784.48 um in a 1,686 um core leave 117 um
       for the west gap and the column gap, against the 200 um that run 001
       needed for the wires leaving the shared channels. A 37 um column gap
       (13 um of row after its halos) holds neither a label port register
       nor a spare cluster, so the 150 um spare cover fails at about 210 um.
     - One column of six on the west edge in three pairs, each pair sharing
       a capture channel that opens east to the logic (implementation
       plan, section 15.2). The fallback, two columns with the base's gaps
       in a square derived from the floorplan and the 60 % target pending,
       was not needed.
     - Global route overflow after the tree and its tightest area in the
       run records; the channel, gap and spare cover rules of the
       floorplan check on the derivative (``make check-layout-square``,
       ``make floorplan-faults-square``).
     - runs 024, 025 and 027
   * - Q2
     - high
     - With the label port registers at the north edge in the ``pass``
       region, that region's root lands 81 to 95 % of the way to them, and
       pass two's gate is fed through one buffer over 1,150 to 1,600 um
       (0.45 to 0.85 ns of slew at slow against 0.25 ns), which leaves
       about 100 gated registers 0.2 to 0.35 ns late.
     - The label port registers form a clock region of their own on the
       derivative, with its root at their centre, padded like the range
       root. The region set is a setting of each layout, so that the base's
       tree is unchanged (implementation plan, section 15.3).
     - Region roots and arrivals by corner in the run records; the clock
       tree slew check; sign-off's skew and port register figures; the
       base's DEFs compared byte for byte.
     - runs 025, 026 and 027
   * - Q3
     - medium
     - Ten levels side by side need about 25 % more memory than the eight
       that already lost one to the kernel in run 023.
     - ``make signoff`` runs the levels in a pool sized from each level's
       measured peak memory (scripts/signoff_pool.py, signoff/memory.csv).
     - The release run: ten SIGNOFF PASS lines, exit status 0, no
       out-of-memory line, the peak of each level recorded.
     - runs 026 and 027

8 Release 1.6 plan review
=========================

The plan of release 1.6 (a derivative layout with the label store on three
1024-word single-port macros, in the 3:2 outline at 53 % utilization,
signed off as two new levels beside the ten of release 1.5) was reviewed
once against the requirements, the release 1.5 layouts and the macros'
views. Its findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 9

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Run name
   * - M1
     - high
     - The 1024x64 read is 0.87 ns slower than the 512x64's at slow (0.91
       ns with the derate), so +0.30 ns at 125 MHz needs a bank lead of
       about 1.0 to 1.2 ns, which no tap of the present bank clock
       structure gives, and the banks' gate enable loses the lead one for
       one.
     - The bank read takes two cycles in the derivative's RTL: a read is
       captured on the second clk edge after it and no bank is enabled in
       between, and the derivative's constraints give the read a multicycle
       path of two (implementation plan, section 16.4). The bank clock
       keeps the base's early tap, within the clock check's bound.
     - The label store read class and the banks' gate enable after routing
       at every corner; the leads by corner from the clock check; the
       two-cycle read check of the derivative's SRAM monitors
       (``make bench-srams-store1024``), seen failing on two faulty copies
       (``make bench-faults-store1024``).
     - runs 030 and 031
   * - M2
     - medium
     - Range pins centred on the west edge would put the range capture
       registers and a spare cluster in the pair's west gap (the pair ends
       at core y 675, its gap blockage starts at y 663, the pins would span
       y 643 to 767).
     - The range pins are centred below the label store on the west edge
       (implementation plan, section 16.2).
     - The floorplan check's pin, anchor and gap rules on the derivative and
       their faults (``make check-layout-store1024``,
       ``make floorplan-faults-store1024``); global route overflow at the
       gap.
     - runs 029 and 031
   * - M3
     - medium
     - A power estimate from the Liberty access energies has no common
       basis with sign-off's total: the same method gives 2.5 times the
       SRAM share that sign-off measures on the base.
     - The derivative's power delta is taken from sign-off's power analysis
       against the base's, by group and with the SRAM share by macro type.
     - Power by group and SRAM share by macro type against the base in the
       run record.
     - run 030
   * - M4
     - medium
     - The subtree sizing of run 020 breaks the 2.2 ns insertion and moves
       every trunk-tapped lead.
     - No sizing is applied beyond the base's; the derivative's power stays
       under its goal without it.
     - Insertion, skew and leads by corner beside power by group in the run
       record.
     - run 030
   * - M5
     - medium
     - The SRAM port monitors fail on the derivative's RTL: they bind to the
       512x64 macro only and expect 12 monitors, six on the label store.
     - The derivative's bench copy binds the monitors to the 1024x64 macro
       too and takes its counts from the design's bank count; the change is
       limited to the monitors.
     - ``make bench-srams-store1024`` on the derivative at both clk periods,
       and once on a faulty copy with the new bind removed.
     - runs 030 and 031

9 Release 1.7 plan review
=========================

The findings on the plan of release 1.7 (a frame interrupt added to both
metal ECO layouts by an all-layer functional ECO, signed off as four
levels beside the twelve of release 1.6) are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 9

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Run name
   * - F1
     - high
     - An ``irq`` flop placed by its pin would lie 400 to 600 um from
       every ``hclk`` leaf. With no clock buffer added, the slew of its
       leaf would reach about 0.26 to 0.31 ns against the 0.25 ns limit,
       and a full leaf would go to 9 sinks against the fanout limit of 8.
     - The ``irq`` flop stands with the ungated bus registers and its
       output is carried to the pin. New flops join only leaves with fewer
       than 8 sinks and slew under 0.20 ns at slow, and hold is timed at
       fast on every sink of a joined leaf (implementation plan, sections
       17.4 and 17.6).
     - Sign-off's clock and electrical checks, the clock slew check on
       each ECO layout, and hold on the joined leaves' sinks at fast in
       the run record.
     - run 032, ``make check-clock-slew-irq-eco``,
       ``check-clock-slew-revb-irq-eco``
   * - F2
     - high
     - 438 of the 498 ``hclk`` flops are behind clock gates, so a new flop
       on a gated leaf would miss the writes made while its gate is
       closed.
     - New flops join ungated leaves only, found by a trace from ``hclk``
       through buffers alone, and the free places on them are counted
       before any edit (implementation plan, section 17.4).
     - The leaf trace in the run record, equivalence of each ECO netlist
       with the interrupt RTL, and the patched bench on the ECO netlist.
     - run 032, sign-off gatesim, ``make equivalence-irq-eco``,
       ``equivalence-revb-irq-eco``
   * - F3
     - medium
     - Copying all 32 read data cones costs over 224 cells, beyond the
       200 cells that the ECO may touch.
     - The changed registers are found bit by bit, and only their cones
       are copied, cut at layout nets of proven equal function
       (implementation plan, section 17.3).
     - The cells touched by class in the run record against the 200-cell
       goal of each level.
     - run 032
   * - F4
     - medium
     - A sweep of every cell without loads would delete the spare
       clusters, whose gate outputs are open, and sign-off would not see
       it.
     - The sweep walks back from the replaced cones only and never
       removes a spare cell, a diode or a register, and each level has a
       goal on the cells removed (implementation plan, section 17.7).
     - The floorplan check's spare rules on each ECO DEF against its start
       layout, and the ``cells_removed`` goal.
     - run 032, ``make check-layout-irq-eco``,
       ``check-layout-revb-irq-eco``, ``floorplan-faults-irq-eco``
   * - F5
     - medium
     - Under resets, FRAME_DONE is not set exactly once for each completed
       frame. A bus reset in the middle of a status transfer repeats a
       snapshot, and a core reset in a frame's drain loses one.
     - FRAME_DONE is defined as the arrival of a status snapshot, with its
       state after each reset in each phase of the status transfer in the
       reset table of the interface specification (sections 6.4 and 6.5).
     - The bench's reset cases in each phase of the status transfer.
     - ``test=sweep``
