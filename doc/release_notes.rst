.. ============================================================================
.. release_notes.rst : releases of Mackinac-CCL and their figures
.. ============================================================================

==========================
Mackinac-CCL release notes
==========================

Every release of the block is signed off by its release run, a whole
sign-off from a fresh clone of one commit, and earlier releases remain as
they were at their own commits. The releases are given in the following
table, newest first, with the commit that stands for each release and the
commit that its release run was made on.

=======  ========  ===========  ========  ======  ===================================================
Release  Commit    Release run  Made on   Levels  Content
=======  ========  ===========  ========  ======  ===================================================
1.8      884f08b   035          e5d60df   16      forward_upper's arguments, skew over every sink, interface
                                                  specification completed
1.7      ae9ea2a   033          fbe8dc3   16      frame interrupt as an all-layer ECO on both revisions
1.6      793b0f5   031          a08f739   12      derivative with a 1024-word label store
1.5      498c19a   027          f0676e4   10      square derivative
1.4      dadb317   023          753ca5f   8       clock trunk, scan enable tree and shared ties
1.3      2d86db0   016          e678c9e   8       125 MHz grade
1.2      f1ef764   012          207607a   4       clock tree and register clock gates for power
1.1      437de7e   008          af639c7   4       spare cells and the metal-only all-ones ECO
1.0      803c54d   005          803c54d   2       revision A and revision B at RTL freeze
=======  ========  ===========  ========  ======  ===================================================

The run records and the run table are in runs/. Where a release run is
said to repeat the layouts of earlier runs, its final DEFs are equal to
theirs byte for byte and its GDS files apart from their record dates.

The commits after release 1.8 change documents only, so its design, bench,
layouts and figures stand. The interface specification (section 3.4) now
lists the one or two cycles in which ``rng_ready`` is low, with no copy,
when ``hresetn`` withdraws a configuration request as it reaches the core.

1 Release 1.8
=============

1.1 Changes
-----------

Release 1.8 mends one RTL defect, holds the clock tree to the
specification's skew over every sink, and completes the interface
specification. It changes no layout: the eight final DEFs of release 1.8
are byte for byte those of a build of release 1.7's commit (run 034).

- The labeler's ``forward_upper`` read the merge decision's write from the
  module and was called in the continuous assignment of
  ``entering_upper``. IEEE 1800-2017 (10.3.2) evaluates such an assignment
  again only when an operand changes, so an event-driven simulator could
  keep a pixel's upper root from before a same-cycle merge where the
  netlist follows the write. The write and its run flag are now arguments
  of the function. The netlists of all four RTL forms are byte for byte
  those of release 1.7, so the layouts and the silicon they describe are
  unchanged, and the defect was one of RTL simulation in other simulators
  alone.
- Every synthesis of the build now refuses a subroutine that reads a
  module signal other than through its arguments, and ``make
  synth-faults``, the first step of ``make ci``, shows the refusal on a
  copy with the old function (verification status, section 12).
- scripts/check_clock.tcl holds every sink of ``clk`` at slow within the
  specification's 0.6 ns: registers, macro clock pins and clock gate clock
  pins. Up to release 1.7 it counted the registers alone and let the
  equivalence table and the label store banks lead the register mean by up
  to 1.5 ns. No layout meets the restored check (1.382 ns, 1.576 ns on the
  1024-word store derivative), and the miss stands in signoff/pending
  (implementation plan, section 7.2; integration notes, section 14). The
  check also runs on revision B and both metal ECO layouts now (``make
  check-clock-revisions``).
- The interface specification gives every cycle in which ``rng_ready`` is
  low, the two low cycles of a configuration copy, when an applied set
  reaches a frame, the latencies of both crossings, the drain length by
  labels used, the timing of a STATUS read and the workload of the frame
  time bound (sections 3.4, 4.4, 5.3, 6.1 and 6.3).

1.2 Release run
---------------

Run 035 was a fresh clone of commit e5d60df under the working folder, with
build/ a link to an empty folder outside the clone. ``make signoff`` ran for
131 minutes, with the sixteen levels in a pool of 39.2 GB whose machine
peak was 31.1 GB in use, and no level stopped for memory. Each of the
sixteen levels gave ``SIGNOFF PASS`` under the release bars, with its lock
and record checks passed in the same run. Every own check passed but the
clock check's skew over every sink, which failed on all eight layouts
(``check-layout``, ``check-clock-revisions`` and ``check-layout-`` of the
square, the 1024-word store and both interrupt ECOs), so ``make signoff``
ended with status 1 after printing the row of signoff/pending. ``make
handoff`` then passed in 3 minutes (50 checks for each release 1.6 level
and 56 for each interrupt level).

The eight final DEFs are byte for byte those of run 034, which equal a
build of release 1.7's commit ae9ea2a. The figures of every level equal
release 1.7's (sections 2.3, 3.3, 4.3 and 5.3), and the record check of
each level passed against the rows of runs/signoff.csv.

1.3 Figures
-----------

The figures of every level are given in the README's target table and, by
level, in sections 2.3 to 5.3, all unchanged. The skew over every sink,
which release 1.8 counts for the first time, is given in the following table
at slow (scripts/check_clock.tcl, run 034, repeated by run 035).

============================================  ==========  ===========  ==================
Layout                                        Registers   Every sink   Specification
============================================  ==========  ===========  ==================
base, revision B, both metal ECOs             0.249 ns    1.382 ns     at most 0.6 ns
both interrupt ECOs                           0.249 ns    1.382 ns     at most 0.6 ns
square derivative                             0.335 ns    1.382 ns     at most 0.6 ns
1024-word store derivative                    0.280 ns    1.576 ns     at most 0.6 ns
============================================  ==========  ===========  ==================

1.4 Defects and weak points
---------------------------

Releases 1.0 to 1.7 carry the ``forward_upper`` defect of section 1.1 in
their RTL, in every form. Their netlists and layouts are those of release
1.8. The following points are weak.

- The specification's skew over every sink of the ``clk`` tree is missed
  on every layout, by 0.78 ns (0.98 ns on the 1024-word store derivative).
  The clock gates stand above the subtrees of their registers, and the
  equivalence table's 7.82 ns read needs its clock 0.68 ns ahead of its
  capture registers for the +0.30 ns setup target at 125 MHz. ``make
  signoff`` therefore ends with status 1 on the clock check of every
  layout.
- Synthesis also warns that an unknown value of the label store's read
  data may reach a clock or an asynchronous control of the bus registers,
  and one of pass two's FIFO a decision of the frame control, where a
  four-state simulator and the netlist may differ (tools/README.rst). The
  paths have not been traced.

2 Release 1.7
=============

2.1 Changes
-----------

Release 1.7 adds a frame interrupt to both metal ECO layouts as an
all-layer functional ECO. The RTL change is a patch over the release 1.1
RTL (eco/irq/rtl.patch, applied after eco/allones), which adds the
following to the bus side:

- The output ``irq`` is active high in the ``hclk`` domain and is driven
  by a flop that ``hresetn`` clears.
- The register IRQ_ENABLE at byte offset 0x24 resets to 0. Its bit 0
  enables the frame-done interrupt and bit 1 the overflow interrupt.
- STATUS bit 9 FRAME_DONE is cleared by writing 1 and set in every cycle
  in which a status snapshot arrives. A set wins over a clear, as for
  OVERFLOW.

FRAME_DONE marks the arrival of a status snapshot, not the end of a frame.
A bus reset after the bus side has copied a snapshot, but before the core
drops its request, gives a second copy of the same snapshot after the
release, and a core reset in a frame's drain can lose that frame's status.
Software tells a repeated snapshot by FRAME_COUNT. ``make irq-sources``
writes the patched sources to build/irq/ and ``make irq-synth``
synthesizes them.

The ECO (``make irq-eco``, ``make revb-irq-eco``, eco/irq_eco.tcl with
scripts/eco_cones.py) writes build/irq_eco/ on revision A's metal ECO and
build/revb_irq_eco/ on revision B's. It finds the changed registers by
proving each register's next state of the release 1.1 netlist against the
patched one (``hrdata[0]``, ``hrdata[1]`` and ``hrdata[9]`` change, four
registers are new), copies their cones cut at layout nets of proven equal
function (40 cells), places the four new scan flops with the ungated bus
registers on three ungated ``hclk`` leaves with room, stitches them into
chain 7 (498 to 502 flops), puts ``irq`` on the south edge one bus pin
pitch east of the bus pins on Metal4, sweeps the 15 cells of the replaced
cones and routes the changed nets incrementally (implementation plan,
section 17; run 032). No clock buffer was added, moved or resized, and no
spare cell was used. Four levels are added: ``ccl_irq_eco`` and
``ccl_irq_eco_125mhz`` on the first, and ``ccl_revb_irq_eco`` and
``ccl_revb_irq_eco_125mhz`` on the second.

Revision A and revision B are each delivered in three forms, and a chip
takes one of them. The released layouts carry the frozen RTL, the metal
ECO layouts the all-ones range code of release 1.1, and the interrupt ECO
layouts both the all-ones code and the interrupt (integration notes,
section 17). The README is cut to the design, its levels and the current
release's targets, and the history of every release moved to these notes.

2.2 Release run
---------------

Run 033 was a fresh clone of commit fbe8dc3 under the working folder, with
build/ a link to an empty folder outside the clone. It ran ``make signoff``
(166 minutes, exit status 0, the sixteen levels in a pool of 39.2 GB that
peaked at 32.6 GB in use, no level stopped for memory) and then ``make
handoff`` (5 minutes, 50 checks passed for each release 1.6 level and 56 for each interrupt level, which adds the ``irq`` view checks). The whole sign-off gave ``SIGNOFF PASS`` for
each of the sixteen levels under the release bars, each with its lock
check passed in the same run, and every own check of ``make signoff``
passed, the interrupt levels' cells touched (60 of 200 on each) among
them.

The six release 1.6 layouts are those of run 031, DEF byte for byte and GDS
apart from its record dates, and the two interrupt ECO layouts those of
run 032 in the same way. Every figure below is the same in run 033, and
the twelve release 1.6 levels repeat the figures of section 3.3. No target
of the specification or of release 1.7 is missed, so signoff/pending does
not exist. The release commit is the one that carries these notes and the
README that describes run 033.

2.3 Figures
-----------

The targets of release 1.7 and the measured results of the two interrupt
levels are given in the following table, beside their start layouts, the
metal ECO levels of run 031. The figures are those of run 032 on commit
93aa384, which run 033 repeated on the same layouts.

=======================================  ===========================  ======================  ======================  ======================
Target                                   Specification, release 1.7   ``ccl_irq_eco``,        ``ccl_revb_irq_eco``,   Metal ECO start,
                                                                      100 / 125 MHz           100 / 125 MHz           A / B
=======================================  ===========================  ======================  ======================  ======================
setup at slow                            +1.0 ns at 100 MHz, +0.30    +2.598 / +0.603 ns      +1.566 / +0.598 ns      +2.599 / +0.603 ns,
                                         ns at 125 MHz                                                                +1.567 / +0.599 ns
hold at fast                             +0.08 ns                     +0.091 ns               +0.092 ns               +0.091 / +0.092 ns
port budgets, ``irq`` at 9.0 ns          every budget of the          met; ``irq`` +9.158     met; ``irq`` +9.158     met
against ``hclk``                         revision and grade           ns, hold +0.327 ns      ns, hold +0.327 ns
cells added, resized, moved, removed     at most 200 in all           45, 0, 0, 15 (60)       45, 0, 0, 15 (60)       --
of which cones, flops, port, hold        --                           40, 4, 1, 0             40, 4, 1, 0             --
clock buffers added, moved, resized      none but one ``hclk`` leaf   none                    none                    --
                                         buffer if needed
``clk`` insertion, skew, port registers  as the start layout's        2.053, 0.296, 0.157 ns  2.053, 0.296, 0.157 ns  2.051, 0.296, 0.157
                                                                                                                      ns
``hclk`` mean insertion, slow / typ /    recorded                     1.562 / 0.974 / 0.635   1.562 / 0.974 / 0.635   1.554 / 0.970 / 0.632
fast                                                                  ns                      ns                      ns
spare clusters                           unchanged                    unchanged (own check)   unchanged (own check)   --
global route of the changed nets         no overflow                  none                    none                    --
router, antenna, DRC, LVS                clean                        clean                   clean                   clean
power at the workload (typical)          at most 16.0 mW              12.70 / 15.81 mW        12.70 / 15.81 mW        12.69 / 15.80 mW
static IR drop, each rail                3 % (block share 1.5 %)      0.058 / 0.073 %         0.058 / 0.072 %         0.058 / 0.073 %,
                                                                                                                      0.058 / 0.072 %
frame time (workload)                    at most 36,000 cycles        33,862 cycles           33,862 cycles           33,862 cycles
drain after the last pixel, largest      at most 100,000 cycles       18,456 cycles           18,456 cycles           18,456 cycles
chain 7                                  grows by the new flops       502 flops               502 flops               498 flops
equivalence with the release 1.7 RTL     proven                       proven (own check and   proven (own check and   --
                                                                      sign-off)               sign-off)
mutants caught, all and control          85 %, 70 %                   86.7 %, 85 %            86.7 %, 85 %            --
lines and branches covered               90 %                         100 %, 99.1 %           100 %, 99.1 %           --
=======================================  ===========================  ======================  ======================  ======================

The ``clk`` tree keeps its cells, places and pins; its insertion reads 2 ps
longer than the start's, from the coupling of the new wires. The
interrupt bench passed on the release 1.7 RTL and, in sign-off's gate-level
check, on each interrupt ECO's final netlist. Its four faulty copies of
the release 1.7 RTL each fail it (verification status, section 11).

2.4 Defects and weak points
---------------------------

No defect of an earlier release was found in release 1.7's work. The
following points are weak.

- The changed registers are found by SAT sweeping in the open synthesis
  suite, since the build's equivalence checker rejected the old and the
  patched netlists (a new port) and then left them inconclusive (new
  registers without partner) without naming the points that differ.
- Hold at fast on the interrupt levels is the start layouts' own end,
  11 and 12 ps over the bar; no end of the ECO is under +0.25 ns at fast
  in the stage's own timer.
- The interrupt bench's bounds for a repeated snapshot after ``hresetn``
  (8 ``hclk`` edges) and a late one after ``rst_n`` (4 edges) come from
  the status crossing's RTL, not from the interface specification.
- ``make ci`` took 20 min 47 s on an idle machine (run 033), 47 s over the
  20-minute aim, of which the interrupt bench's faulty copies take 3 min
  26 s.

3 Release 1.6
=============

3.1 Changes
-----------

Release 1.6 adds a cost-down derivative that keeps revision A's place for
the block and takes the kit's 1024-word single-port macro for the label
store. Three ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` banks stand in place of
six 512-word banks (implementation plan, section 16). This departs from the
specification's memory list by design. The derivative is a new full-mask
layout of the release 1.1 RTL with that store, built by the same flow
scripts under the layout setting ``store1024``, in a 3:2 core sized at its
first synthesis for 53 % utilization at the scan swap. Its layout is shown
below.

.. image:: ccl_store1024_layout.png
   :width: 640

The derivative is built as follows:

- Its sources are made from committed patches (eco/allones,
  eco/store1024). Word ``w`` lies in bank ``w[11:10]``.
- The bank read takes two cycles, which the derivative's constraints carry
  as a multicycle path and its SRAM monitors assert in every run. The
  1024-word read missed a one-cycle budget at 125 MHz, and no tap of the
  bank clock gave the lead it needed.
- Banks 0 and 1 stand as a pair at the north-west corner around one
  capture channel, and bank 2 at the north edge east of them. The range
  pins are on the west edge below the store and the label pins on the east
  edge.
- The label port registers and the bus interface's ``hclk`` side are held
  beside their pins. The bus interface's ``clk`` side (the configuration
  copy and the status handshake) stands with the edge unit that it feeds,
  0.3 to 0.8 mm from them (run 029).
- The clock trunk's hub stands at the register-weighted centre of its
  regions, with repeaters up to 1,000 um apart. This took the mean
  insertion at slow from 2.331 to 2.150 ns (run 030).

The release 1.5 layouts rebuild from the same scripts byte for byte (DEF,
and GDS apart from its record dates), and ``make signoff`` signs off all
twelve levels in one pass in the memory pool. The RTL, the testbench and
the limits of the ten release 1.5 levels are unchanged, and tb/ is
unchanged.

The derivative's own targets are given in the following table. Its checks
are the targets ending in ``-store1024`` in flow/store1024.mk,
flow/store1024_checks.mk and tests/store1024/store1024_bench.mk.

======================================  ==================================================================
Target                                  Result
======================================  ==================================================================
``make store1024``                      the derivative from its RTL to GDS in build/store1024/, under
                                        flow/layouts/store1024.tcl
``make store1024-sources``              the derivative's RTL and bench copies in build/store1024/src/
``make bench-srams-store1024``          the derivative's runs with its SRAM monitors and two-cycle read
                                        check, at 10 and 8 ns
``make bench-faults-store1024``         the derivative's monitors, read check and store check, each on
                                        a faulty copy from tests/store1024/faults/
``make floorplan-faults-store1024``     each floorplan rule that the derivative adds or changes, on a
                                        faulty copy of its final DEF
======================================  ==================================================================

3.2 Release run
---------------

Run 031 was a fresh clone of commit a08f739 under the working folder, with
build/ a link to an empty folder outside the clone. It ran ``make signoff``
(124 minutes, exit status 0, the twelve levels in a pool of 39.2 GB that
peaked at 30.1 GB in use, no level stopped for memory) and then ``make
handoff`` (50 checks passed for each level). The whole sign-off gave
``SIGNOFF PASS`` for each of the twelve levels under the release bars, each
with its lock check passed in the same run, and every own check of ``make
signoff`` passed.

The six layouts are those of the recorded runs 023, 026 and 030, DEF byte
for byte and GDS apart from its record dates, and every figure below is the
same in run 031. No target of the specification or of
release 1.6 is missed, so signoff/pending does not exist. The README of
commit 793b0f5 describes commit a08f739 and the documents that follow it.

3.3 Figures
-----------

The targets of release 1.6 and the measured results are given in the
following table for the derivative at each grade, beside the base
(``ccl``, ``ccl_125mhz``, runs 027 and 031). The derivative's figures are
those of run 030 on commit 90f9e65, which run 031 repeated.

=======================================  ============================  =====================  =====================  =====================
Target                                   Specification, release 1.6    1024-word store,       1024-word store,       Base, 100 / 125 MHz
                                                                       100 MHz                125 MHz
=======================================  ============================  =====================  =====================  =====================
outline                                  3:2 within one site and one   2,169.60 x 1,466.64    same layout            2,260.32 x 1,527.12
                                         row                           um, core 0.12 um                              um
                                                                       under 3:2
die area                                 at most the derived value,    3,182,022 um2          same layout            3,451,780 um2
                                         3,183,000 um2
utilization at the scan swap             52.5 to 53.5 %                52.99 %                same layout            52.9 %
setup at slow, label store read          +1.0 ns at 100 MHz, +0.30 ns  +2.552 ns              +0.552 ns              +2.603 / +0.603 ns
included                                 at 125 MHz
hold at fast                             +0.08 ns                      +0.095 ns              +0.095 ns              +0.091 ns
hold delay cells                         at most 250                   196, none at a scan    same layout            198
                                                                       enable pin
port budgets (revision A's)              4.0 / 4.0 / 9.0 ns;           met                    met                    met
                                         3.2 / 3.2 / 9.0 ns at 125
``clk`` mean insertion at slow           at most 2.2 ns                2.150 ns (sign-off),   same layout            2.051 ns
                                                                       2.036 ns (own check)
``clk`` skew at slow                     at most 0.40 ns               0.263 ns (sign-off),   same layout            0.296 ns
                                                                       0.280 ns (own check)
port registers from the mean             0.20 ns at every corner       0.144 ns (sign-off),   same layout            0.157 ns
                                                                       0.107 ns (own check)
slew at every clock tree pin, slow       at most 0.25 ns               0.236 ns (own check)   same layout            0.207 ns
clock pin slew at typical                at most 150 ps                97 ps                  same layout            94 ps
early macro leads, every corner          at most 1.5 ns                1.154 ns (table at     same layout            1.21 ns
                                                                       slow), banks 0.757
                                                                       to 0.795 ns
global route after the tree              no overflow                   0                      same layout            0
router, antenna, DRC, LVS                clean                         clean                  clean                  clean
standard cell area, no fill              at most 495,000 um2           455,716 um2            same layout            481,204 um2
placed cells                             at most 36,500                32,726                 same layout            34,519
spare-cell cover                         150 um                        147.5 um               same layout            149.3 um
power at the workload (typical)          at most 16.0 mW               12.38 mW               15.41 mW               12.69 / 15.80 mW
of which clock tree and SRAM macros      --                            3.46 and 2.78 mW       4.30 and 3.47 mW       4.69 and 3.42 mW at
                                                                                                                     125 MHz
static IR drop, each rail                3 % (block share 1.5 %)       0.047 %                0.059 %                0.058 / 0.072 %
frame time (workload, 12 multipliers)    at most 36,000 cycles         33,863 cycles          33,863 cycles          33,862 cycles
drain after the last pixel, largest      at most 100,000 cycles        18,457 cycles          18,457 cycles          18,456 cycles
equivalence, placed and final            the derivative's RTL          both proven            same layout            --
SRAM monitors, two-cycle read check      pass                          13 of 13 runs          13 of 13 runs          --
mutants caught, all and control          85 %, 70 %                    87 %, 85 %             87 %, 85 %             87 %, 85 %
lines and branches covered               90 %                          100 %, 99.1 %          100 %, 99.1 %          100 %, 99.1 %
=======================================  ============================  =====================  =====================  =====================

The drain row gives the largest drain over the bench runs, the figure that
the goal bounds. The workload run alone drains in 17,363 cycles on the
derivative. Because the bank read takes two cycles, a frame of the workload
takes one cycle more on the derivative than on the release 1.1 RTL.
Sign-off's power analysis needs routed nets, so the derivative's power
against the base was taken on its first routed layout rather than at
placement (run 030).

3.4 Defects and weak points
---------------------------

No defect of release 1.6 has been recorded. Its weak points are the
following:

- The derivative holds several targets by small margins (run 030): the
  mean insertion at 2.150 ns against 2.2 ns, the largest slew at a clock
  tree pin at 0.236 ns against 0.25 ns (the trunk's repeaters stand up to
  1,000 um apart), the farthest logic cell 147.5 um from a spare cluster
  against 150 um, and the hold at fast at 0.095 ns against 0.08 ns. The
  margins hold because the flow rebuilds the layout exactly.
- The read check of the derivative's monitors holds that no bank is
  enabled on the edge after a read and that the read is captured on the
  second edge. A next read on the second edge is allowed by the multicycle
  path and not checked, and a faulty copy that issues one is caught only as
  a stall in 6 of 13 runs (verification status, section 10.2).
- The derivative's hub weighting, 1,000 um repeater spacing, label region,
  trunk buffers kept out of the channel, closed line buffer gap and bus
  registers by their pins are settings of its layout alone, so that the
  release 1.5 layouts rebuild byte for byte. The base and the square keep
  their trees.
- The derivative's label store banks' clock leads the register mean by
  0.46 to 0.53 ns at slow and the table's by 1.16 ns.
- The derivative's sign-off mutants have a new survivor, 35, which only
  opens the labeler's clock gate in more cycles and is seen by no test
  (verification status, section 10.3).
- The release run's pool charges each level with its peak of the previous
  release run, and the derivative's two levels with the largest entry. In
  run 031 five levels exceeded their charge by 0.11 to 0.82 GB, with the
  machine at most at 30.1 GB of 47.2 GB. signoff/memory.csv now holds run
  031's peaks, the derivative's among them.

4 Release 1.5
=============

4.1 Changes
-----------

Release 1.5 adds the square derivative for a chip that places the block in
a square slot below the object tracker (implementation plan, section 15).
It is a new full-mask layout of the release 1.1 RTL, built by the same flow
scripts under a layout setting of its own, in a square core sized at its
first synthesis for 60 % utilization at the scan swap. Its layout is shown
below.

.. image:: ccl_square_layout.png
   :width: 480

The derivative is built as follows:

- The label store stands in one column of three pairs on the west edge,
  each pair's capture channel opening east, since two columns leave no room
  in a square of this size for the gaps that their channels need.
- The range pins are on the west edge below the column and the bus pins on
  the south edge from the south-west corner. The label pins are on the
  north edge above the label port registers, which form a clock region of
  their own.
- Every script that was set for the 3:2 core reads the outline and the
  layout's settings by query, and the release 1.4 layouts rebuild from the
  same scripts byte for byte.
- ``make signoff`` runs the ten levels in a pool sized from each level's
  measured peak memory.

The RTL, the testbench and the limits of the eight release 1.4 levels are
unchanged. ``make square`` builds the derivative from the release 1.1 RTL
to GDS in build/square/, under flow/layouts/square.tcl, and its own checks
are the targets ending in ``-square`` in flow/square.mk.

4.2 Release run
---------------

Run 027 was a fresh clone of commit f0676e4 with an empty build folder
inside the clone. It ran ``make signoff`` (99 minutes, exit status 0, the
ten levels in a pool of 39.2 GB that peaked at 31.8 GB in use, no level
stopped for memory) and then ``make handoff`` (50 checks passed for each
level). The whole sign-off gave ``SIGNOFF PASS`` for each of the ten levels
under the release bars, and every own check of ``make signoff`` passed.

The clone lay outside the working folder, so each level reported the lock
check as not applicable. The lock check was then run for each level from a
fresh clone of the same commit in the working folder, and passed. The five
layouts are those of the recorded runs 023 and 026.

4.3 Figures
-----------

The targets of release 1.5 and the measured results are given in the
following table for the square derivative at each grade, beside the base
(``ccl``, ``ccl_125mhz``), as run 027 measured them. The drain row is given
as corrected in release 1.6 (section 4.4).

=======================================  ============================  =====================  =====================  =====================
Target                                   Specification, release 1.5    Square, 100 MHz        Square, 125 MHz        Base, 100 / 125 MHz
=======================================  ============================  =====================  =====================  =====================
outline                                  square within one site and    1,742.40 x 1,742.58    same layout            2,260.32 x 1,527.12
                                         one row                       um                                            um
die area                                 at most the derived value,    3,036,271 um2          same layout            3,451,780 um2
                                         3,037,000 um2
utilization at the scan swap             59.5 to 60.5 %                60.02 %                same layout            52.9 %
setup at slow                            +1.0 ns at 100 MHz, +0.30 ns  +1.449 ns              +0.459 ns              +2.603 / +0.603 ns
                                         at 125 MHz
hold at fast                             +0.08 ns                      +0.093 ns              +0.093 ns              +0.091 ns
hold delay cells                         at most 250                   191, none at a scan    same layout            198
                                                                       enable pin
port budgets (revision B's)              5.0 / 5.5 / 9.0 ns;           met                    met                    --
                                         4.0 / 4.4 / 9.0 ns at 125
``clk`` mean insertion at slow           at most 2.2 ns                2.102 ns (sign-off),   same layout            2.051 ns
                                                                       1.985 ns (own check)
``clk`` skew at slow                     at most 0.40 ns               0.335 ns (sign-off),   same layout            0.296 ns
                                                                       0.335 ns (own check)
registers from the mean                  0.20 ns at every corner       0.170 ns (sign-off),   same layout            0.157 ns
                                                                       0.119 ns (own check,
                                                                       port registers)
slew at every clock tree pin, slow       at most 0.25 ns               0.203 ns (own check)   same layout            0.207 ns
clock pin slew at typical                at most 150 ps                96 ps                  same layout            94 ps
global route after the tree              no overflow                   0                      same layout            1 track
router, antenna, DRC, LVS                clean                         clean                  clean                  clean
standard cell area, no fill              at most 495,000 um2           488,910 um2            same layout            481,204 um2
placed cells                             at most 36,500                35,507                 same layout            34,519
spare-cell cover                         150 um                        113.8 um               same layout            149.3 um
power at the workload (typical)          at most 16.0 mW               12.83 mW               15.96 mW               12.69 / 15.80 mW
of which clock tree and sequential       --                            3.76 and 4.90 mW       4.67 and 6.09 mW       4.69 and 6.05 mW at
                                                                                                                     125 MHz
static IR drop, each rail                3 % (block share 1.5 %)       0.064 %                0.080 %                0.058 / 0.072 %
frame time (workload, 12 multipliers)    at most 36,000 cycles         33,862 cycles          33,862 cycles          33,862 cycles
drain after the last pixel, largest      at most 100,000 cycles        18,456 cycles          18,456 cycles          18,456 cycles
equivalence, placed and final            patched RTL                   both proven            same layout            --
mutants caught, all and control          85 %, 70 %                    87 %, 85 %             87 %, 85 %             87 %, 85 %
lines and branches covered               90 %                          100 %, 99.1 %          100 %, 99.1 %          100 %, 99.1 %
=======================================  ============================  =====================  =====================  =====================

The drain row gives the largest drain over the bench runs, the figure that
the goal bounds (``bench_max_drain_cycles``), on every level. The workload
run alone drains in 17,362 cycles on every level. The earlier targets of
release 1.4 for the eight base levels (metal ECO attempts, cells touched,
masks) hold as in run 023.

4.4 Defects
-----------

A fresh clone of 498c19a whose build/ was a link to an empty folder
outside the checkout ran ``make signoff`` to exit status 2 (run 028). All
ten levels gave ``SIGNOFF PASS``, but ``scan-shift-square`` and
``reset-x-square`` failed with "missing build/checks/ccl_square.v".
flow/square.mk linked the square's final netlist by a path relative to
build/checks/, which resolves only when build/ is a real folder inside the
checkout. Run by hand on the right netlist, both checks passed. Release 1.6
fixes this, and both targets now link the netlist by its absolute path.

Two rows of the release 1.5 table were also wrong as first given:

- Release 1.5 gave 17,362 cycles for the square and 18,456 for the base in
  the drain row, and put the difference down to the benches. Both benches
  give both figures, and the row now gives the largest drain on every
  level.
- The base's global route row read 1 track. That was the last extra
  iteration's line of its route log, whose final congestion report shows no
  overflow, the figure that release 1.6 gives for every layout.

The weak points of release 1.5 that remain are the following:

- The square's power at 125 MHz is 15.96 mW, 0.04 mW under the 16.0 mW
  goal and 0.16 mW above the base's, mostly in its other logic (10.7 % more
  wire, 859 more repair buffers, 8 more spare clusters, run 026). The
  margin holds because the flow rebuilds the layout exactly.
- The range region's last pad was decided by 1 ps (gap 0.132 ns against a
  tolerance of 0.131 ns), and the range registers end 0.07 to 0.12 ns after
  the mean at slow. The square's registers lie 0.170 ns from the mean by
  sign-off's figure, against 0.20 ns, and its skew is 0.335 ns against
  0.40 ns (run 025).
- The square's bus interface lies in the east half of its core, about 1.4
  mm from the bus pins, and pass two lies beside resolve and the labeler
  rather than under the label pins, where the plan had drawn it. Both meet
  their budgets, and the south-west corner below the store column holds
  little but the range capture registers (implementation plan, section
  15.2).
- The square alone blocks Metal2 in the gap that the SRAM abstracts leave
  in each pin column, and alone reads the constraints again in its ECO
  stage. The base keeps its release 1.4 flow in both, so that its layouts
  rebuild byte for byte (run 025).
- The square's clock gates of 100 registers or more stand at their
  registers' centroid, and their enable paths were repaired afterwards. The
  base's gates stand where placement put them.

5 Release 1.4
=============

5.1 Changes
-----------

Release 1.4 changes the shared base of both grades only. The RTL, the
testbench and every limit file are those of release 1.3. It recovers what
the 125 MHz grade spent on the clock, hold cells and area (implementation
plan, sections 3.4, 7.2, 7.5 and 10):

- The top of the ``clk`` tree is a trunk placed by query from the pin to
  nine region roots, each padded so that the regions meet at slow, with the
  early macro clocks tapped on the trunk.
- ``scan_en`` has a designed tree with its hold delay at the root.
- The SRAMs' constant pins share ties, eight pins of one value along a
  macro edge, and the other constant pins eight to a tie by place.
- The metal ECO frees a spare tie net that loses a pin, so both revisions'
  metal ECOs route at the first attempt with no avoid list (run 019). A
  reordered cluster with nine ties had instead faulted at nine other pins.
  The retry loop of eco/metal_eco.mk stays as a guard.
- Both SDC files limit every pin of the clock trees to 0.25 ns.

Revision B and both metal ECOs were run again on the new base. ``make
floorplan-faults`` runs the floorplan check's clock trunk, scan enable and
SRAM tie rules, each on a faulty copy of the final DEF.

The clock draws 4.69 mW at 125 MHz against 3.59 mW in release 1.3, for the
trunk's buffers, the padding and the delays of the balancing. Sizing the
upper levels of the subtrees down as well saved 0.5 mW more but put
sign-off's clock latency at 2.280 ns, over the 2.2 ns target (run 020).

5.2 Release run
---------------

Run 023 was a fresh clone of commit 753ca5f with an empty build folder. It
ran ``make signoff`` (45 minutes) and then ``make handoff`` (50 checks
passed for each level). The whole sign-off gave ``SIGNOFF PASS`` for each
of the eight levels under the release bars, and every own check of ``make
signoff`` passed. The kernel stopped ``ccl_metal_eco``'s sign-off for want
of memory while the eight levels ran side by side. That level was run again
alone in the same clone, by ``make signoff SIGNOFF_LEVELS=ccl_metal_eco``,
on the unchanged layouts, and passed. The layouts are those of the recorded
run 022. No target of the specification or of release 1.4 is missed.

5.3 Figures
-----------

The targets of release 1.4 are given in the following table against
release 1.3 (run 016), as run 023 measured them.

======================================  ==============  ==============  ==============
Figure                                  Release 1.3     Release 1.4     Target
======================================  ==============  ==============  ==============
``clk`` skew at slow, sign-off          0.518 ns        0.296 ns        0.40 ns
registers from the mean, sign-off       0.288 ns        0.157 ns        0.20 ns
mean insertion at slow, sign-off        2.197 ns        2.051 ns        2.2 ns
largest slew at a tree pin, slow        0.400 ns        0.207 ns        0.25 ns
hold at fast                            +0.082 ns       +0.091 ns       +0.08 ns
hold delay cells                        452             198             250
standard cell area                      511,240 um2     481,204 um2     495,000 um2
placed cells                            38,763          34,519          36,500
setup at 125 MHz, base                  +0.405 ns       +0.603 ns       +0.30 ns
setup at 125 MHz, metal ECO levels      +0.083 ns       +0.599 ns       +0.25 ns
setup at 100 MHz, worst level           +1.083 ns       +1.567 ns       +1.0 ns
metal ECO attempts, each revision       6               1               1
metal ECO nets rerouted                 33              31              100
power at 125 MHz                        14.73 mW        15.80 mW        16.0 mW
======================================  ==============  ==============  ==============

Power at 100 MHz is 12.69 mW, the revision B ECO moved 20 cells, and each
metal ECO added, resized and moved no cell. The static drop is 0.058 % at
100 MHz (run 023).

5.4 Defects and weak points
---------------------------

No defect of release 1.4 has been recorded. The weak points of its base
that remain are the following:

- The hold margin at the fast corner is 0.091 ns, 11 ps over the 0.08 ns
  target, and the farthest logic cell lies 149.3 um from a spare cluster,
  against the 150 um cover.
- Revision B's metal ECO takes two of its four NAND4s from the clusters
  beside the range pins, but its AND2 from cluster 16 on the west edge,
  about 250 um south of them. The AND2s of the two west clusters lie under
  clock wires that the ECO may not move, and the ECO takes such a gate only
  when no other is left. Its paths at 125 MHz keep +0.599 ns.
- The placement's estimate of the tree differs from the routed tree by up
  to 0.3 ns, most on wire-heavy branches, so the ECO stage delays the
  branches that routing leaves early, 21 of them with one buffer each on
  the release base (implementation plan, section 7.2).
- The label store banks' clock leads the register mean by 0.52 ns at slow
  and the table's by 1.21 ns. The table's lead is more than its read needs,
  since the trunk's taps are 0.2 ns apart.

6 Release 1.3
=============

6.1 Changes
-----------

Release 1.3 adds a 125 MHz grade for a chip grade that runs its core clock
at 125 MHz. One floorplan, one netlist and one GDS for each layout serve
both grades, and a frame takes 0.27 ms at 125 MHz. The layout is built and
repaired at 8.0 ns (implementation plan, sections 6.4, 7.5 and 9):

- The equivalence table's clock buffer and a new clock gate of the label
  store's six banks are tapped early in the clock tree, by what their reads
  need at slow, with repeated wires from the tap.
- The label store's capture flops stand under their macros' output pins.
- The edge unit orders the left neighbour's pair of ranges a stage earlier
  (an RTL change, with the label store's new gate).
- The reset synchronizer stands beside ``rst_n``, and the range capture
  registers, their hold muxes and two spare clusters beside the range pins,
  so that revision B's metal ECO meets the 125 MHz budget.
- The constraints derive every stream budget and every bound of one core
  period from each grade's period.

The register map, the ports and every cycle count are unchanged, and the
testbench is that of release 1.1 byte for byte. Revision B and both metal
ECOs were run again on the new base.

6.2 Release run
---------------

Run 016 was a fresh clone of commit e678c9e with an empty build folder. It
ran ``make signoff`` (58 minutes) and then ``make handoff`` (50 checks
passed for each level) and nothing else. The whole sign-off gave ``SIGNOFF
PASS`` for each of the eight levels under the release bars, and every own
check of ``make signoff`` passed. The layouts are those of the working run
015, DEF byte for byte.

6.3 Figures
-----------

The main results of run 016 are given in the following table at each
grade. The metal ECO levels share their base's figures except where the
table gives them apart.

=======================================  ===========================  ==========================  ==========================
Target                                   Specification                100 MHz grade               125 MHz grade
=======================================  ===========================  ==========================  ==========================
setup at slow (5% OCV, 0.3 ns            at least 0                   +2.405 ns (``ccl``),        +0.405 ns (``ccl``,
uncertainty)                                                          +1.463 ns (``ccl_revb``),   ``ccl_revb``,
                                                                      +2.083 ns                   ``ccl_metal_eco``),
                                                                      (``ccl_metal_eco``),        +0.083 ns
                                                                      +1.083 ns                   (``ccl_revb_metal_eco``)
                                                                      (``ccl_revb_metal_eco``)
hold at slow, typical and fast           0.05 ns uncertainty          +0.082 ns (fast)            +0.082 ns (fast)
scan shift mode                          40 ns                        +7.31 ns setup slack        +7.31 ns setup slack
``clk`` insertion at slow                at most 2.7 ns               2.197 ns mean (sign-off)    same layout
``clk`` skew at slow                     at most 0.6 ns               0.518 ns (sign-off),        same layout
                                                                      0.508 ns (own check)
port registers from the mean             within 0.3 ns                0.288 ns (sign-off),        same layout
                                                                      0.259 ns (own check)
static IR drop, each rail                3 % (block share 1.5 %)      0.061 %                     0.076 %
frame time (workload, 12 multipliers)    at most 36,000 cycles        33,862 cycles (0.34 ms)     33,862 cycles (0.27 ms)
placed cells                             about 30,000                 38,763 (1,320 spare)        same layout
spare-cell cover                         150 um from any logic cell   149.3 um                    same layout
metal ECO: nets rerouted                 at most 100                  33 (both)                   same layout
power at the workload (typical)          at most 16.0 mW              11.84 mW                    14.73 mW
of which clock tree and sequential       --                           2.90 mW and 4.86 mW         3.59 mW and 6.04 mW
=======================================  ===========================  ==========================  ==========================

6.4 Defects
-----------

No defect of release 1.3 has been recorded. Its weak points were the
metal ECO router's spacing faults, which took six attempts on each
revision, the 452 hold delay cells, 291 of them at scan enable pins, and
revision B's metal ECO at +0.083 ns at 125 MHz. Release 1.4 answers all
three.

7 Release 1.2
=============

7.1 Changes
-----------

Release 1.2 halves the power at the workload, from 23.79 mW to 11.61 mW,
against a goal of at most 16.0 mW on every level. The clock tree is planned
for power (implementation plan, section 7.2). Its leaves carry up to eight
sinks within 80 um on small buffers, it is built with the label store's
channel fence down, a buffer stands beside each macro's clock pins, and the
gated branches are balanced by the timer. 23 clock gates in the RTL stop
the bus interface's configuration, applied and crossing registers and the
label store's packing, memory and capture registers while they hold
(implementation plan, section 7.3). RTL freeze was lifted for these gates
alone. The register map, the ports and every cycle count are unchanged, and
the testbench is that of release 1.1 byte for byte. Revision B and both
metal ECOs were run again on the new base.

Run 013 built releases 1.1 and 1.0 again from fresh clones of their
commits with the tools of release 1.2, and every layout came out equal to
its release run's. Sign-off was not run again on them.

7.2 Release run
---------------

Run 012 was a fresh clone of commit 207607a with an empty build folder. It
ran ``make signoff`` (30 minutes and 6 s) and then ``make handoff`` (50
checks passed for each level) and nothing else. The whole sign-off gave
``SIGNOFF PASS`` for each of the four levels under the release bars, and
every own check of ``make signoff`` passed. The layouts are those of the
working run 011 after its fix.

7.3 Figures
-----------

The main results of run 012 are given in the following table.

=======================================  =========================  =========================
Target                                   Specification              Measured
=======================================  =========================  =========================
core clock, setup at slow (5% OCV)       10 ns, 0.3 ns uncertainty  +1.459 ns (``ccl``,
                                                                    ``ccl_revb``,
                                                                    ``ccl_metal_eco``),
                                                                    +0.592 ns
                                                                    (``ccl_revb_metal_eco``)
hold at slow, typical and fast           0.05 ns uncertainty        +0.095 ns (fast)
``clk`` insertion at slow                at most 2.7 ns             1.78 ns mean
``clk`` skew at slow                     at most 0.6 ns             0.286 ns
port registers from the mean             within 0.3 ns              0.149 ns
clock pin slew at typical                at most 150 ps             81 ps (sign-off), 128 ps
                                                                    (any clock pin, own check)
static IR drop, each rail                3 % (block share 1.5 %)    0.04 %
placed cells                             about 30,000               36,985 (1,276 spare)
spare-cell cover                         150 um from any logic      130.3 um
                                         cell
metal ECO: nets rerouted                 at most 100                34 (both)
mutants caught, all and control          85 %, 70 %                 87 %, 85 %
power at the workload (typical)          at most 16.0 mW (release   11.61 mW
                                         1.2 goal)
of which clock tree and sequential       --                         2.71 mW and 4.83 mW
energy of the workload                   --                         23,273 nJ
=======================================  =========================  =========================

7.4 Defects
-----------

No defect of release 1.2 has been recorded.

8 Release 1.1
=============

8.1 Changes
-----------

Release 1.1 adds 58 spare-cell clusters of 22 cells to the base layout of
both revisions (implementation plan, section 14). It then makes the first
change of function, the all-ones range code as a pixel without a return
(interface specification, section 3.1), on spare gates in Metal1 to Metal3
alone, which gives the levels ``ccl_metal_eco`` and
``ccl_revb_metal_eco``. The frozen RTL, model and bench stay as they are,
and the change enters as patches in eco/allones/ that make applies to
copies. The spare clusters raise the workload power from 22.34 to 23.79 mW,
most of it in the 58 spare flops' clock leaves. Each cluster has one
tie-high and four tie-low cells rather than one of each, because the kit's
fanout limit of 8 holds on tie outputs.

8.2 Release run
---------------

Run 008 was a fresh clone of commit af639c7 with an empty build folder. It
ran ``make signoff`` (1,906 s) and then ``make handoff`` (59 s) and nothing
else. The whole sign-off gave ``SIGNOFF PASS`` for each of the four levels
under the release bars, and every own check of ``make signoff`` passed. Its
layouts are byte for byte those of runs 006 and 007.

8.3 Figures
-----------

The main results of run 008 are given in the following table.

=======================================  =========================  =========================
Target                                   Specification              Measured
=======================================  =========================  =========================
core clock, setup at slow (5% OCV)       10 ns, 0.3 ns uncertainty  +1.376 ns (``ccl``,
                                                                    ``ccl_revb``,
                                                                    ``ccl_metal_eco``),
                                                                    +0.681 ns
                                                                    (``ccl_revb_metal_eco``)
hold at slow, typical and fast           0.05 ns uncertainty        +0.090 ns (fast)
``clk`` insertion at slow                at most 2.7 ns             1.79 ns mean
``clk`` skew at slow                     at most 0.6 ns             0.364 ns
port registers from the mean             within 0.3 ns              0.208 ns
static IR drop, each rail                3 % (block share 1.5 %)    0.23 %
placed cells                             about 30,000               37,170 (1,276 spare)
spare-cell cover                         150 um from any logic      130.0 um
                                         cell
metal ECO: cells added, resized, moved   0                          0, 0, 0 (both)
metal ECO: nets rerouted                 at most 100                32 (both)
metal ECO: masks                         Metal1 to Metal3           Metal1, Via1, Metal2,
                                                                    Via2, Metal3
mutants caught, all and control          85 %, 70 %                 90 %, 80 %
power at the workload (typical)          --                         23.79 mW
=======================================  =========================  =========================

8.4 Defects
-----------

No defect of release 1.1 has been recorded.

9 Release 1.0
=============

9.1 Changes
-----------

Release 1.0 is the block at RTL freeze. Revision A has the label stream on
the east edge. Revision B, an I/O ECO on the routed revision A database,
moves it to the north edge and moves 20 cells. Revision B's layout is shown
below.

.. image:: ccl_revb_layout.png
   :width: 640

9.2 Release run
---------------

Run 005 was a fresh clone of commit 803c54d with an empty build folder. It
ran ``make signoff`` (38 minutes) and then ``make handoff`` and nothing
else. The whole sign-off gave ``SIGNOFF PASS`` for ``ccl`` and
``ccl_revb`` under the release bars, and every own check passed. Its
layouts are those of the RTL freeze at commit 0597d3a (runs 004 and 102),
rebuilt byte for byte.

9.3 Figures
-----------

The main results of run 005 are given in the following table.

=======================================  =========================  =======================
Target                                   Specification              Measured
=======================================  =========================  =======================
core clock, setup at slow (5% OCV)       10 ns, 0.3 ns uncertainty  +1.093 ns slack
hold at slow, typical and fast           0.05 ns uncertainty        +0.091 ns (fast)
scan shift mode                          40 ns                      +5.77 ns setup slack
``clk`` insertion at slow                at most 2.7 ns             1.81 ns mean
``clk`` skew at slow                     at most 0.6 ns             0.370 ns
port registers from the mean             within 0.3 ns              0.269 ns
die area (outline of the RTL freeze)     at most 3,452,000 um2      3,451,780 um2
utilization                              53 %                       52.9 % at the scan
                                                                    swap, 55.1 % final
static IR drop, each rail                3 % (block share 1.5 %)    0.22 %
frame time (workload, 12 multipliers)    at most 36,000 cycles      33,862 cycles
drain after the last pixel               at most 100,000 cycles     18,456 cycles
placed cells                             about 30,000               36,021
cells touched by the revision B ECO      at most 400                20 moved
mutants caught, all and control          85 %, 70 %                 90 %, 80 %
=======================================  =========================  =======================

9.4 Defects
-----------

No defect of release 1.0 has been recorded. The locked copy of the bench
is now that of release 1.1, and three files under tb/ differ between
803c54d and 437de7e, so commit 803c54d would not pass today's lock check
(run 013).
