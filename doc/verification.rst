.. ============================================================================
.. verification.rst : testbench, coverage, mutants and own checks
.. ============================================================================

================================
Mackinac-CCL verification status
================================

1 Testbench
===========

The self-checking testbench (tb/, top ``ccl_tb``) was written from the
interface specification by other authors than the RTL's. It compares every
label of every frame with the SystemVerilog reference model (model/), checks
every register read against the specification, checks the stream protocol
rules, and prints the frame figures. The model is checked on its own against
hand-computed cases in tests/cases/model_cases.txt.

The bench has the ten runs of the following table. ``tb/run.sh`` builds and
runs them in Verilator or, through the simulator hook in tools/, in four
states; ``--start zeros|ones|random`` chooses the start state of flops and
memories. The times are Verilator's from a random start.

===============  =======  ================================================================
Run              Time     Content
===============  =======  ================================================================
workload         0.7 s    several frames of lidar-like scenes, no back-pressure
random1/2        1.3 s    random scenes, gaps on ``rng_valid``, back-pressure on ``lbl_ready``
merges           0.9 s    merge shapes at each forwarding distance, strong link then gaps
stress           0.8 s    chains of one to three steps, a staircase, label exhaustion
malformed        0.8 s    missing and repeated frame start, row end in the wrong column
config           2.3 s    multi-write and byte-write updates in a frame, apply while pending,
                          back-to-back bus transfers, unmapped addresses, W1C
resets           2.2 s    each reset alone and together, mid-traffic, at minimum length,
                          access in the first cycle after, reset in the resolve step
sweep            2.8 s    a reset started in each cycle of a configuration and status transfer
forwarding       0.9 s    stall-free frames, look-ups that meet write-backs and merges
===============  =======  ================================================================

``make mult6`` builds the bench with ``EDGE_MULTIPLIERS`` at 6 and runs
workload, random1 and stress in Verilator from a random start, outside CI, on
the RTL of commit 93ccc6a (unchanged since the freeze at 0597d3a). Only the
parameter differs from the 12 build, and the bench keeps its limits of 52,000
frame cycles and 100,000 drain cycles. All three runs pass. The following
table gives the largest figures over each run's frames, with those of
``tb/run.sh`` at 12 on the same tree in parentheses. At 6 the workload's pass
one takes 32,769 to 32,771 cycles, two for each pixel, although its frames
hold 339 to 644 chain steps, which add 41 to 116 cycles at 12. The chain steps
therefore fit in the idle cycles, and the frame stays 1,864 cycles under the
limit. The other seven runs were also run at 6 by ``tb/run.sh --param
EDGE_MULTIPLIERS=6``. Six pass and forwarding fails: its check of stall-free
frames counts 16,376 cycles with ``rng_ready`` low in its first two frames,
although the interface specification (section 3.4) lets ``rng_ready`` fall in
every second cycle at 6. Every label of the run matches the model, so the
miss lies in the bench, whose check assumes 12 multipliers. It stands as a
listed miss.

==========  =========  =========================  =========================
Run         Result     frame_cycles at 6 (12)     drain_cycles at 6 (12)
==========  =========  =========================  =========================
workload    PASS       50,136 (33,862)            17,367 (17,362)
random1     PASS       --                         17,291 (17,286)
stress      PASS       --                         18,461 (18,456)
==========  =========  =========================  =========================

2 Coverage and mutants
======================

The sign-off command measured the figures of the following table on the
RTL, in run ``mut_1`` of the bench's mutant work.

=========================  ==========  ==========
Figure                     Measured    Bar
=========================  ==========  ==========
lines covered              100 %       90 %
branches covered           99.1 %      90 %
mutants caught, all        27 of 30    26 of 30
mutants caught, control    16 of 20    14 of 20
=========================  ==========  ==========

Seven mutants survive. For each, every port was compared in every ``clk`` and
``hclk`` cycle of all ten runs from three start states against the unmutated
netlist, and no difference was seen. The reasons are given in the following
table.

=====  ===============================================================================
No.    Why no port shows it
=====  ===============================================================================
2      a look-up no longer shares a read already issued for its label; only the cycle
       of acceptance can move, and the specification bounds stalls only by the frame
       time
11     pass one's end and the label store's last write arrive in the same cycle, so
       the latch of the first is never needed
24     the look-up queue refills after every reset before pixel 0 arrives, so the
       mutated entry never holds a fresh look-up
91     the label store's clock gate stays open while every register behind it has its
110    own enable low (power only)
105    the table's port A reads while idle and nothing uses the result (power only)
106    the range line buffer is also read in row 0, whose upper links are discarded
       (power only)
=====  ===============================================================================

3 Limits of the bench
=====================

The bench cannot reach inside the design, so the plan review's assertions on
the table ports (no access to label 0, no use of a read that met a write) are
assertions in the RTL, live in every run, and the bench checks the same
faults through the labels. The table cannot be preloaded from the ports, so
the resolve chains of review finding R3 are built from scenes. No chain
longer than about 60 steps fits in 64 rows; the staircase frame has a 60-step
chain and about 1,800 look-up steps. The frame counter's wrap and
``EDGE_MULTIPLIERS`` = 6 are not run, since the bench does not override
parameters. ``hclk`` runs at 20, 19.7 and 21.3 ns only. The macro models
return the old word when a read meets a write, so a design that used such a
read could pass in simulation; the RTL's assertion covers that case.

4 Own checks on the final netlist
=================================

Two checks of the project cover what the sign-off command does not trace.
``make scan-shift`` shifts a walking one, a walking zero and a random pattern
through every chain of the final netlist and checks each chain's length
against the netlist trace and the placement report. ``make reset-x`` starts
the final netlist and the RTL from unknown flops and memories, holds both
resets for their minimum lengths, and requires every control output,
``lbl_data`` and every register read to be known after reset. Each was seen
to fail on faulty netlist copies, as runs/201_scan_and_reset_checks.rst
records.
