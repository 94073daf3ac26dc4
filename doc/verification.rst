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
EDGE_MULTIPLIERS=6``. At first six passed and forwarding failed: its check of
stall-free frames counted 16,376 cycles with ``rng_ready`` low in its first
two frames, although the interface specification (section 3.4) lets
``rng_ready`` fall in every second cycle at 6, and every label matched the
model. The miss lay in the bench, whose check assumed 12 multipliers. The
runner now gives the bench ``+edge_multipliers`` with the override, and at 6
the check forgives exactly the cycle after each accepted pixel. All ten runs
then pass at 6 and at 12. The same forwarding run at 6 without the plusarg
still fails with the 16,376 cycles, and a count other than 12 or 6 stops the
bench.

==========  =========  =========================  =========================
Run         Result     frame_cycles at 6 (12)     drain_cycles at 6 (12)
==========  =========  =========================  =========================
workload    PASS       50,136 (33,862)            17,367 (17,362)
random1     PASS       --                         17,291 (17,286)
stress      PASS       --                         18,461 (18,456)
==========  =========  =========================  =========================

``tb/run.sh`` also binds a monitor to every port of the nine SRAM macros
(tb/ccl_watch_bind.sv) and gives ``+watch_srams``, which turns on the checks
of the interface specification, section 8. Each monitor counts its port's
clock edges and enabled cycles. While no frame is in the block, no port may
be enabled and the label store's macros may see no clock edge, which holds
the label store's clock gate closed. Every completed frame must make exactly
16,128 reads and 16,384 writes on each line buffer and 5,462 accesses to the
label store. The monitors sit on the macros rather than on the clock gate
cells, because the macros stay instances under their own names in the RTL,
in the flattened netlist of the mutants and in the gate netlists, whereas the
gate-level runs flatten the gate cells. The bench finds each monitor by its
instance path and fails at the start of a run unless exactly twelve ports
match, so a renamed or lost macro cannot pass unseen.

The bench that the sign-off command builds from the design description leaves
the monitors out. Its design check rejects a bench that reaches inside the
design (item bench/inside), and a bind into the macros counts as such. Without
``+watch_srams`` the bench prints that the SRAM checks are off. ``make
bench-srams``, a step of ``make ci``, runs all ten runs with the monitors,
and the wrap run below.

``tb/run.sh`` has an eleventh run, wrap, which the sign-off bench does not
have, because it also reaches inside the design. It sends the malformed frames
of seed 12 with the frame counter started near its end. A module bound into
the frame control (tb/ccl_count_bind.sv) loads the counter with the value of
``+frame_count_start`` (0xFFFE) at the first falling clock edge after the core
reset is released, and the counter then counts on by itself. Given the same
plusarg, the bench expects every frame count from that start, and the run
fails unless FRAME_COUNT was read as 0xFFFF and then as 0x0000. The status
registers read after the first three frames are given in the following table,
and all match the model.

=====  ===============  ===============  ===============  =================================
Frame  FRAME_COUNT      LABELS           ERRORS           Content
=====  ===============  ===============  ===============  =================================
0      0x0000_FFFF      0x00F0_037C      0x0000_1703      892 labels, 240 classes
1      0x0000_0000      0x0036_00A0      0x0000_FFFF      both error counts saturated
2      0x0000_0001      0x811D_03FF      0x0000_4001      overflow, 1,023 labels
=====  ===============  ===============  ===============  =================================

The check was seen to fail on two faulty inputs. With the counter in a scratch
copy of the RTL made to stop at 0xFFFF, FRAME_COUNT read 0x0000FFFF after
frame 1, where 0x00000000 was expected, and the run reported that the wrap
was never read. With the bound module left out of the build and the plusarg
given, FRAME_COUNT read 0x00000001 after frame 0, where 0x0000FFFF was
expected. The bound module names the RTL's frame control module, so the wrap
run serves RTL builds only.

2 Coverage and mutants
======================

The sign-off command measured the figures of the following table on the
RTL. The first column is the sign-off bench as it stands, in run so2. The
second is the same bench with the SRAM monitors added to its file list, in
run so1, whose design check failed on them (section 1).

=========================  ==============  ================  ==========
Figure                     Sign-off bench  With SRAM checks  Bar
=========================  ==============  ================  ==========
lines covered              100 %           100 %             90 %
branches covered           99.1 %          99.1 %            90 %
mutants caught, all        27 of 30        27 of 30          26 of 30
mutants caught, control    16 of 20        20 of 20          14 of 20
=========================  ==============  ================  ==========

Seven mutants survive the sign-off bench. For each, every port was compared
in every ``clk`` and ``hclk`` cycle of all ten runs from three start states
against the unmutated netlist, and no difference was seen. Four of them
change only when a macro is enabled or the label store's clock gate opens.
The SRAM checks of ``tb/run.sh`` catch them, but the sign-off runs its
mutants without those checks. The following table gives each survivor's
change and the check that sees it.

=====  ================================================================  ===============================
No.    Change                                                            SRAM checks
=====  ================================================================  ===============================
2      a look-up at entry 2 of the look-ahead queue no longer shares a   not seen, see below
       table read issued for its label in the cycle before
11     pass one's end and the label store's last write arrive in the     not seen
       same cycle, so the latch of the first is never needed
24     the look-up queue refills after every reset before pixel 0        not seen
       arrives, so the mutated entry never holds a fresh look-up
91     the label store's last word is never marked, so its clock gate    label store clocked between
       stays open from the end of the first frame's pass two             frames, after the first frame
105    the table's port A reads in every cycle, idle ones included       port enabled between frames
106    the range line buffer is also read in row 0                       16,384 range line reads in a
                                                                         frame
110    the label store's clock gate is always open                       label store clocked between
                                                                         frames, from the first cycle
=====  ================================================================  ===============================

The specification gives no stall figure for survivor 2, and could not without
describing the look-ahead itself. The draw mutates one of the eight unrolled
entries of the queue, entry 2. In the ten runs a look-up met a read already
issued for its label only at entries 3 to 7, from 8 times a run (forwarding)
to about 500 (merges), never at entry 2, as a temporary probe in the labeler
counted. The mutated netlist gave the same pass one time as the unmutated one
in every frame of the ten runs, and the same table reads in every frame of
workload, merges and forwarding. A look-up that misses the shared read asks
for its own read instead. Whether that costs a stall cycle depends on how near
stage 0 its position is and on which chain steps and waiting look-ups hold the
table's port A in the cycles between, which is the queue's internal schedule
that neither the specification nor the reference model holds. In a trial on
copies of the RTL with sharing turned off at one of entries 4 to 7, frames of
the workload and merges runs took up to 12 more stall cycles and up to 128
more table reads, all within the frame time. A figure taken from such counts
would only repeat the design, so survivor 2 stays.

Each SRAM check was seen to fail on a faulty design, as the following table
gives. The runs used the mutated netlist of run so0, built as that run builds
its mutant bench with the two monitor files added, and ``+watch_srams``.

================================  =====================  ===============================================
Check                             Faulty design          Error seen
================================  =====================  ===============================================
port enabled between frames       mutant 105             table port A enabled with no frame in the
                                                         block, at 1,230 ns
label store clocked between       mutant 110             label store macros clocked with no frame in
frames                                                   the block, at 1,230 ns
label store clocked between       mutant 91              the same, in the first idle cycle after frame 0
frames
accesses in a frame               mutant 106             16,384 range line reads, expected 16,128
accesses in a frame               mutants 3 and 8        16,355 range line writes (stress), 4,950 label
                                                         store accesses
monitors found                    mutant netlist, range  0 monitors match 'range_line', expected 1
                                  line macro renamed
================================  =====================  ===============================================

Mutants 91, 105, 106 and 110 failed in workload, forwarding and stress, and
mutant 2 passed all three.

Runs so0, so1 and so2 were ``signoff run signoff/ccl.toml --only
lock,design,bench,coverage,mutants -j 4``, each with its own output folder, on
commit 93ccc6a with the bench changes of this section not yet committed and
with the limits of RTL freeze. Run so0 had no other change and gave the seven
survivors. Run so1 had the monitors in the sign-off bench and failed the
design check on its five bind lines (bench/inside), while bench, coverage and
mutants passed. Run so2, the bench as it stands, passed all five checks, and
its ten bench runs took 12.6 s together. ``tb/run.sh`` passed all ten runs
with the SRAM checks from zero, one and random start states. The same bench
with the monitors passed all ten runs from a random start and from all ones on
the flattened final netlist of the whole sign-off in the main build (its
folder full2), which shows that the monitors find the macros in a gate
netlist. One run in the four-state simulator (forwarding) passed as well. The
sign-off command's gatesim check was not run.

3 Limits of the bench
=====================

Apart from the SRAM monitors of ``tb/run.sh``, the bench cannot reach inside
the design, so the plan review's assertions on the table ports (no access to
label 0, no use of a read that met a write) are assertions in the RTL, live in
every run, and the bench checks the same faults through the labels. Of the
five clock gates only the label store's is checked, through the clock of its
macros, and the equivalence table's accesses in a frame are not counted, since
they depend on the scene and on the look-ahead's schedule. The table cannot be
preloaded from the ports, so the resolve chains of review finding R3 are built
from scenes. No chain longer than about 60 steps fits in 64 rows; the
staircase frame has a 60-step chain and about 1,800 look-up steps. The frame
counter's wrap is run by ``tb/run.sh`` alone (section 1). ``EDGE_MULTIPLIERS`` = 6 is run only by ``tb/run.sh
--param`` (section 1), since the sign-off bench does not override parameters.
``hclk`` runs at 20, 19.7 and 21.3 ns only. The macro models return the old
word when a read meets a write, so a design that used such a read could pass
in simulation; the RTL's assertion covers that case.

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

5 Release 1.1 runs
==================

Release 1.1 reads the all-ones range (0xFFFF) as a no-return code (interface
specification, section 3.1). The frozen RTL, model and bench stay as they
are. ``make allones-sources`` copies them to build/allones/src and applies
three patches there: the RTL patch, the model patch, in which the stored range
of the code is 0 whatever ``return_valid`` says, and the bench patch. The same
step appends the two runs listed beside the patches to the bench runs of the
copied design description (build/allones/design.json), so the release 1.1
sign-off bench has twelve runs, the most that it may have. The step stops if a
patch does not apply exactly, if a run is listed twice or if the count passes
twelve, and each of these stops was seen on a faulty copy of the patches.

The two new runs are given in the following table.

==============  ================================  ===========================================
Run             Plusargs                          Content
==============  ================================  ===========================================
allones         ``+test=allones +seed=10``        code pixels placed by hand, five frames
allones_random  ``+test=allones_random +seed=11   random and street scenes with the code on
                +allones_per_mille=30             3 % of the pixels, random configuration
                +hclk_ns=19.7``                   sets and gaps on ``rng_valid``, five frames
==============  ================================  ===========================================

The directed frame holds code pixels at pixel 0 and at the end of row 0, in
columns 0 and 255 further down, inside a seeded class of near ranges (which
never link with the code) and inside one of far ranges (which would link with
it read as a range), splitting a row and a column of far ranges, in a whole
row between two far rows, and in the last row, so that pixel 16,383 is one.
The frame is sent three times: with ``return_valid`` at 1 on about half of the
code pixels and 0 on the rest, with the two halves swapped, and with
``return_valid`` at 0 on all of them. All three must give the labels of the
model, equal LABELS and equal drains. The run also holds the model to the 18
classes counted by hand for the frame and to label 0 on every code pixel. A
frame with the code on every pixel, seven in eight of them with
``return_valid`` at 1, must give label 0 everywhere, LABELS 0 and the drain of
an empty frame.

The random run first sends a random frame without the code, whose drain less
two cycles for each label used is the base. ``lbl_ready`` stays high, so every
drain is measured. Besides labels and LABELS, every later frame must drain in
the base plus two cycles for each label that the model allocates, as the
resolve step of the interface specification (section 4.4) takes two cycles per
label. The check takes the two cycles as exact and leaves out frames that use
no label. In the workload and forwarding runs, whose frames drain with
``lbl_ready`` high, the frozen RTL takes 16,410 cycles plus two for each label
used, and 16,405 for an empty frame.

The patched bench was run by ``signoff run CONFIG --only design,bench -j 4``
with configurations under build/ that include the locked limits and the power
settings of signoff/ccl.toml and copy its macro, inserted, crossing and allow
tables. One names build/allones/design.json. The other names the same design
description with the frozen RTL in place of the patched RTL. The results are
given in the following table.

==============  ===========  ======================================================
Run             Patched RTL  Frozen RTL
==============  ===========  ======================================================
ten old runs    PASS         PASS, except malformed, whose random frame 2 holds
                             returns at 0xFFFF (5,510 labels differ)
allones         PASS         FAIL: 1,924 and 1,600 labels differ in the two code
                             frames, LABELS 0x000E0010 and 0x000D000E where
                             0x00120012 was expected, drains 16,442 and 16,438
                             against 16,446, and 14,411 labels, LABELS 0x000300DB
                             and a drain of 16,848 against 16,405 in the frame of
                             code alone
allones_random  PASS         FAIL: labels and LABELS differ in all four code frames,
                             and three drains are 692 to 738 cycles longer than the
                             model's label count gives (the first code frame runs
                             out of labels under both releases)
==============  ===========  ======================================================

The bench with the model patch replaced by one that only defines the code's
constant failed the directed run on its own model checks: the model gave the
first code frame 14 classes where 18 were expected and a label to 437 code
pixels. The twelve runs took 18.3 s together on the patched RTL (the figure
``rtl_simulation_s``), of which the two new runs took 0.8 s each, against 12.0 s
for the ten runs of the frozen sign-off bench in the same session, under a
limit of 40 s. The old runs took longer in the first measurement than in the
second, as the machine's load varied. The new runs are as short as the workload run, so they suit
gate-level runs.

``tb/run.sh`` knows only the frozen sources. A scratch copy of the tree with
the patched files in place and the two runs added to its runner passed the
model check and all thirteen runs with the SRAM checks from a random start,
wrap included.

The sign-off command's gate-level runs took the patched bench onto the
netlists (run 007). On the base netlist of revision A, with the release 1.1
synthesized netlist beside it, allones, allones_random and malformed failed
from every start state on the base netlist, and every run passed on the
synthesized netlist (``signoff run signoff/ccl_metal_eco.toml --only gatesim
-D eco=build/flow/final``: 21 of 24 items). The whole sign-off of
``ccl_metal_eco`` and ``ccl_revb_metal_eco`` then passed every run on both
metal ECO netlists (gatesim 24 of 24), and its coverage and mutant checks on
the patched sources gave the figures of the frozen ones, 100 % of lines,
99.1 % of branches, 27 of 30 and 16 of 20 mutants. The four-state reset check
was not run on the patched sources.

6 Release 1.2 register clock gates
==================================

Release 1.2 adds 23 clock gates to registers that load rarely (plan, section
7.3). The RTL, bench and model keep their behaviour, so the frozen bench is
the check, and the release 1.1 patches still apply (``make allones-sources``).

6.1 Sign-off bench
------------------

``signoff run signoff/ccl.toml --only lock,design,bench,coverage,mutants -j
4`` passed all five checks. The bench's frame and drain cycles are those of
release 1.1 (33,862 and 17,362 in the workload run). The figures are given in
the following table.

=========================  ============  ============  ==========
Figure                     Release 1.1   Release 1.2   Bar
=========================  ============  ============  ==========
lines covered              100 %         100 %         90 %
branches covered           99.1 %        99.1 %        90 %
mutants caught, all        27 of 30      26 of 30      26 of 30
mutants caught, control    16 of 20      17 of 20      14 of 20
=========================  ============  ============  ==========

A gated register keeps its load condition as an ``if``, but its gate opens
only under that condition, so the arm that holds the register is never taken
in simulation. signoff/ccl.coverage.toml leaves out nine such arms, in the
applied set, both holding registers, the core copy, the waiting status, the
snapshot, the label store's address and data registers and its bank
captures. All four sign-off configurations include the file. Its texts also
match a covered line of the same text in the request handshakes of both
crossings and in the label store's address register, so 21 of 458 points are
left out where 18 would do.

The gates move the draw. The survivors are 2, 12, 24 and 34 of all modules
and 91, 105 and 106 of control logic. Survivor 12 is release 1.1's survivor 11
under a new number. Release 1.1's survivor 110, in the label store gate's
enable, is no longer drawn. Survivor 34 is new: bit 0 of ``memory_bank``
inverted at its flops. It swaps banks 0 and 1, 2 and 3, and 4 and 5 at every
write and read alike, so labels and cycle counts stay the same, and no port
shows it. ``make bench-srams`` does not see it either, since it counts the
label store's accesses over all six macros. ``make bench-store``
(tests/store/) binds a monitor to each label store macro and requires each
bank's share of a frame's 5,462 accesses, 1,024 for banks 0 to 4 and 342 for
bank 5, in the workload, random1 and forwarding runs. On the mutants' netlist
it passed without a mutant and failed with mutant 34, where bank 4 saw 2,052
and bank 5 saw 6,144 accesses in the workload run against 6,144 and 2,052
due. The interface specification fixes only the total, so the check holds
the plan's order of words rather than the specification.

6.2 Simulation hazards
----------------------

Two things failed on the first try and are now avoided in the RTL.

The mutant runs simulate the RTL as Yosys reads it, in which a register's
reset passes through the OR of a possible lost-reset mutant. That simulator
missed the falling edge of ``hresetn`` through such an OR, and a gated bus
register, whose clock is quiet in reset, then kept its value: every run but
merges, random and stress failed with no mutant on. The gates of the bus
registers that ``hresetn`` resets therefore also open while ``hresetn`` is
low, so that these registers take their reset on clock edges too, as the
ungated bus registers always did. The core's gated registers are reset by the
reset synchronizer's flops, whose edges that simulator sees.

``packed_labels`` and ``bank_capture`` were unpacked arrays, which Yosys reads
as memories. A memory with a write clock for each word cannot be mapped to
flops, the mutant proofs then had no model, and 21 of 30 mutants were caught.
Both are packed arrays now.

6.3 Other runs
--------------

``make bench-srams`` passed all ten runs and the wrap run with the SRAM
checks, and ``make allones-sources bench-allones`` applied the three release
1.1 patches and passed all twelve runs of the release 1.1 bench. On the
layout of run 010, the placed netlist was proved equal to the RTL, and
``make scan-shift`` and ``make reset-x`` passed on the final netlist, which
holds the 28 clock gates as its only latches. The sign-off command's gatesim
check passed every run on the synthesized and the final netlist from three
random starts and from all ones (20 of 20 items).

6.4 Release run
---------------

In the release run (run 012) the sign-off of each of the four levels passed
its bench, coverage, mutant and gate-level checks on the gated RTL with the
frozen bench: 100 % of lines, 99.1 % of branches, 26 of 30 and 17 of 20
mutants, with the survivors of section 6.1. The release 1.1 bench on the
patched copies passed every run on both metal ECO netlists. Against the new
base netlist, the release 1.1 RTL proved ``NOT-EQUIVALENT (exit 1)``, and
the patched bench failed ``test=allones``, ``test=allones_random`` and
``test=malformed`` from every start (``FAIL gatesim 21 of 24 items
passed``), so the change of function is still made by the metal ECO alone.

7 Release 1.3 speed grade
=========================

Release 1.3 adds a 125 MHz grade on the same layouts (implementation plan,
sections 6.4, 7.5 and 8). Two RTL changes serve it, and the bench, the model
and every cycle count stay as they are:

- The edge unit puts the left neighbour's pair of ranges in order as the
  pixel enters stage 1, in registers beside ``range_pixel`` that take the
  place of ``range_left``; the upper pair is still ordered in stage 1.
- The label store's six banks take their clock from a gate of their own,
  ``u_memory_gate``, with the unit gate's enable, so that the layout can
  tap it early in the tree.

Besides, three gated registers' ``if`` lines carry a block name
(``load_holding`` in both crossings, ``load_data`` in the label store), so
that each coverage exclusion matches its own ``if`` alone.

7.1 Sign-off bench
------------------

``signoff run signoff/ccl.toml --only lock,design,bench,coverage,mutants -j
6`` on the release 1.3 RTL (run 014) passed bench, coverage and mutants. The
lock was not compared, because that copy of the tree had no locked limits
beside it. The figures are given in the following table.

=========================  ============  ============  ==========
Figure                     Release 1.2   Release 1.3   Bar
=========================  ============  ============  ==========
lines covered              100 %         100 %         90 %
branches covered           99.1 %        99.1 %        90 %
points left out            21 of 458     18 of 462     --
mutants caught, all        26 of 30      26 of 30      26 of 30
mutants caught, control    17 of 20      17 of 20      14 of 20
=========================  ============  ============  ==========

Each of the nine exclusions now leaves out two points, the two arms of its
own ``if``. Matching an exclusion by file and line, or by the arm's name, as
coverage/uncovered.txt prints them, was tried first and matched nothing:
the text is matched against the line's source text alone, and a trailing
comment is not part of it.

The survivors are 2, 13, 24 and 34 of all modules and 91, 105 and 106 of
control logic. Survivor 13 is release 1.2's survivor 12 (``pass1_done``
stuck at 0 in ``labelled | pass1_done``) under a new number; the others
keep their numbers and their mutants.

``make bench-store STORE_MUTANT=34`` applies the patch in
tests/store/mutant_34 to a copy of the sources under build/ and runs the
store check on that copy. The patch inverts bit 0 of ``memory_bank`` at the
output of its flops, which is mutant 34 as the sign-off command's mutant
list gives it. The target passes only if a run fails on the copy. On the
release 1.3 RTL the store check catches mutant 34 (run 017). Every run
passes the bench and fails the store check, with the shares of banks 4 and
5 swapped, as the following table gives. The same three runs pass on the
unpatched RTL. Banks 0 to 3 are swapped in pairs as well, but their shares
are equal, so the check cannot see that part of the change.

===========  ===============  ===============  ========================
Run          Bank 4           Bank 5           Verdict
===========  ===============  ===============  ========================
workload     2,052 (6,144)    6,144 (2,052)    BENCH PASS, STORE FAIL
random1      2,736 (8,192)    8,192 (2,736)    BENCH PASS, STORE FAIL
forwarding   2,736 (8,192)    8,192 (2,736)    BENCH PASS, STORE FAIL
===========  ===============  ===============  ========================

The accesses expected from the order of words are given in parentheses.
The runs had the plusargs ``+test=workload``, ``+test=random +seed=1
+hclk_ns=19.7`` and ``+test=forwarding +seed=9``, each followed by
``+verilator+rand+reset+2 +verilator+seed+7 +period_ns=10``. The check ran
on the patched RTL, not on the mutants' netlist of the sign-off command as
in release 1.2. Mutant 34 still survives the sign-off bench, and the store
check does not count at a release.

7.2 Other runs
--------------

``make bench-srams`` runs every bench run with the SRAM port monitors at 10
ns and, from this release, again at 8 ns. The monitors count each macro
port's clock edges and enabled edges, so a bank clock that opened in other
cycles than before would show there.

8 Release 1.4 layout checks
===========================

Release 1.4 changes the layout only: the RTL, the bench and every limit
file stay as in release 1.3. The project's own layout checks grow with the
new structures, as the following table gives. Each runs in ``make
signoff`` and fails the run when it fails.

==================================  ==============================================================
Check                               Rules added in release 1.4
==================================  ==============================================================
scripts/check_floorplan.py          T1 only trunk, pad, region root and early clock buffers on a
                                    trunk net; T2 the clk pin feeds the trunk's root and every
                                    region root lies within 150 um of its planned place; T3 every
                                    register and gate clock pin lies below exactly one region
                                    root; S1 every scan enable pin lies below exactly one branch
                                    root, and every branch below the root chain; S2 each pin's
                                    unit matches its branch; Y1 at most eight pins a shared SRAM
                                    tie; Y2 one driver whose value is the netlist's constant at
                                    every pin; Y3 one macro, and the tie within 60 um of its pin
                                    edge and inside its span
``make floorplan-faults``           each of eight edited copies of the final DEF fails with
                                    exactly its rule, and the unedited DEF passes those rules
scripts/check_clock.tcl             register mean at most 2.2 ns and skew at most 0.40 ns at
                                    slow, port registers within 0.20 ns of the mean at every
                                    corner
scripts/check_clock_slew.tcl        every pin of the clk and hclk trees, buffer and gate inputs
                                    and outputs included, within 0.25 ns at every corner and in
                                    both modes
==================================  ==============================================================

The tie rules were seen failing on edited copies of the release 1.3 DEF
(run 018), and the trunk and enable rules on edited copies of the release
1.4 DEF in ``make floorplan-faults``. The clock check and the clock slew
check were seen failing on the release 1.3 layout, whose tree misses the
new targets (run 020).

9 Release 1.5 square derivative
===============================

The derivative's RTL and bench are the release 1.1 patched copies of
build/allones/ (section 5), so its sign-off bench, coverage and mutants
are those of the patched RTL; on the derivative's working sign-off (run
026) they gave 100 % of lines, 99.1 % of branches, 26 of 30 mutants (all)
and 17 of 20 (control), the same survivors as the metal ECO levels. The
project's own checks run on the derivative in ``make signoff``, as the
following table gives.

==================================  ==============================================================
Check                               On the square derivative
==================================  ==============================================================
scripts/check_floorplan.py          ``--layout square``: die square within one 0.48 um site;
                                    59.5 to 60.5 % at the scan swap, counted from the synthesized
                                    netlist with every flop as its scan twin; die area at most the
                                    goal of signoff/ccl_square.limits.toml; one store column of
                                    three south and north facing pairs, flush west and north,
                                    with channels of 40 to 120 um, 24 um between pairs and one
                                    fence box a channel; table, range line and label line buffer
                                    places; label pins north and east of the column, range pins
                                    west below it, clk westmost on the south edge; the label port
                                    registers within 100 um of the label pins' centre and a spare
                                    cell within 90 um; the regions of T2 with the label and the
                                    single store region; Y3 for each channel
``make floorplan-faults-square``    each of 20 edited copies of the final DEF, or of its netlist
                                    for the utilization, fails its rule, and the unedited DEF
                                    passes
scripts/check_clock.tcl,            as in section 8, on the derivative's routed database and its
scripts/check_clock_slew.tcl        own settings
scripts/check_scan_shift.sh         every chain of the final netlist traced and flushed
scripts/check_reset_x.sh            the final netlist and the patched RTL known after reset
equivalence                         the placed and the final netlists proven equal to the patched
                                    RTL, scan held off
==================================  ==============================================================

The base's floorplan check gives the same output on the release 1.4 DEFs
as before the layout settings were added, and its eight faults are caught
as before.

10 Release 1.6 derivative with a 1024-word label store
======================================================

10.1 Sources and bench
----------------------

The derivative's RTL and bench are copies in build/store1024/src/, made by
``make store1024-sources`` from the frozen files with the patches of
eco/allones and then eco/store1024. Its sign-off bench is the release 1.1
bench, unchanged but for the SRAM port monitors (eco/store1024/bench.patch),
which the sign-off bench leaves out as before. In the derivative's copy:

- the monitor of section 4 binds to the 1024x64 macro as well, and the
  bench expects ``6 + STORE_BANKS`` monitors, ``STORE_BANKS`` of them on
  the label store, from the design's package (9 and 3 on the derivative);
- a read monitor (tb/ccl_read_watch.sv, created by the patch) binds into
  the label store and checks the two-cycle read of the implementation plan,
  section 16.4: after a read of a bank on clk edge N, no bank of the label
  store is enabled on edge N+1, and the read bank's capture register loads
  on edge N+2 and at no other edge without a read two edges before. A fault
  is reported through the bench's own failure path. It samples the macros'
  ``A_MEN`` and ``A_REN`` and each bank's capture enable on the falling
  clk edge, and a reset clears the reads in flight.

tests/store1024/run.sh runs the derivative's RTL and bench copy with the
monitors on, the twelve runs of the description and the frame counter's
wrap run, at 10 ns and at 8 ns (``make bench-srams-store1024``).
tests/store/run.sh and its watch take the bank count and the words per bank
from the design's package and the kit models from the description's macro
list, so ``make bench-store-store1024`` runs the label store check on the
derivative with three banks; the base's ``make bench-store`` and its mutant
34 give the same lines as before.

The results of the release 1.6 working runs (commit 90f9e65) are given in
the following table.

==============================  ==============================================================
Check                           Result
==============================  ==============================================================
``make bench-srams-store1024``  13 of 13 runs passed at 10 ns and at 8 ns, each with 9 monitors,
                                3 on the label store; the workload checked 16,386 reads
``make bench-store-store1024``  3 of 3 runs passed; in the workload, banks 0, 1 and 2 had
                                12,288, 12,288 and 8,196 accesses
workload frame and drain        33,863 and 17,363 cycles at both periods (33,862 and 17,362 on
                                the release 1.1 RTL)
==============================  ==============================================================

10.2 Faults
-----------

Each new check was seen to fail on a faulty copy of the derivative's
sources, made by eco_sources.py with one more patch folder from
tests/store1024/faults/ (``make bench-faults-store1024``). A target passes
only if a run fails and its log holds the line given beside the patch.

====================  ===========================================  ============================================
Fault                 Change                                       Line seen
====================  ===========================================  ============================================
``idle_write``        memory clock gate held open, bank 2 written  bank 2's port monitor enabled with no frame
                      while idle                                   in the block, at 1,230 ns (0 of 13 passed)
``early_capture``     ``capture_pending <= memory_read``           label store bank 0 captured with no read two
                                                                   cycles before (0 of 13)
``back_to_back``      ``!memory_read`` dropped from ``fetch``      label store bank 0 enabled one cycle after a
                                                                   read (0 of 13)
``unbound_banks``     the 1024x64 monitor bind removed             6 SRAM port monitors, expected 9 (0 of 13)
``banks_swapped``     words of banks 1 and 2 trade places          STORE FAIL, bank 1 with 8,196 accesses
                                                                   against 12,288 (0 of 3)
====================  ===========================================  ============================================

A copy with ``!read_wait`` dropped from the fetch condition issues the next
read on edge N+2, which the multicycle path allows, and the read check does
not fire on it. The bench catches it only as a stall: 6 of 13 runs fail
with no stream progress for 400,000 cycles, and the workload passes. It is
not a fault of the check and is not among the fault targets.

10.3 Sign-off bench, coverage and mutants
-----------------------------------------

The derivative's draw of mutants differs from the base's, since its label
store's RTL differs. On the derivative's working sign-off (run 030) the
bench, coverage and mutants met the project's bars: 100 % of lines, 99.1 %
of branches, 26 of 30 mutants (all) and 17 of 20 (control). The survivors
are 2, 13, 24 and 35 of all modules and 91, 105 and 106 of control logic.
Survivors 2, 13, 24, 91, 105 and 106 make the changes of sections 6 and 7
at the same places, and are handled as there. The SRAM checks see 91, 105
and 106 on the derivative too: copies of its RTL with each change made in
the source (tests/store1024/faults/survivor_91, survivor_105 and
survivor_106, run by ``make bench-faults-store1024``) failed all 13 runs,
with the banks clocked with no frame in the block (91), the table's port A
enabled with no frame in the block (105) and 16,384 range line reads
against 16,128 (106). The copy of 105 also drops the table's port A label
assertion, which fires first and which the mutated netlist does not
carry. Survivor 35 takes the
labeler's queue entry 2 out of its clock gate's enable while it waits for
a line buffer read (``LOOKUP_LINE1``) and puts it in while the entry is
free. A copy with that term taken out of the enable for every entry passed
all 13 runs of tests/store1024/run.sh with the monitors, with the same frame
and drain figures as the derivative, so another term of the enable always
holds the gate open in that state (a line buffer read in flight); the
mutant only opens the gate in more cycles, which no test sees. It stays a
survivor.

10.4 Own checks
---------------

The project's own checks run on the derivative in ``make signoff``, as the
following table gives.

======================================  ==============================================================
Check                                   On the 1024-word store derivative
======================================  ==============================================================
scripts/check_floorplan.py              ``--layout store1024``: a 3:2 core within one site and one row;
                                        52.5 to 53.5 % at the scan swap; die area at most the goal of
                                        signoff/ccl_store1024.limits.toml; three 1024x64 banks, the
                                        pair 80 um off the west edge around one channel, bank 2 at the
                                        north edge 120 um east of it, each facing as planned; no cell
                                        in either gap; one fence box in the pair's channel; range pins
                                        below the pair's lower edge less its halo; 60 capture flops a
                                        bank under their pins; the label port registers within 100 um
                                        of the label pins' centre and a spare cell within 90 um; the
                                        bus interface's hclk side above the bus pins; the regions of T2
                                        with the label region and two store regions
``make floorplan-faults-store1024``     each of 27 edited copies of the final DEF, or of its netlist
                                        for the outline, fails its rule, and the unedited DEF passes
scripts/check_clock.tcl,                as in section 8, on the derivative's routed database, with the
scripts/check_clock_slew.tcl            early macro count from the layout's bank count (four; the
                                        base's seven was seen to fail on the derivative)
scripts/check_scan_shift.sh             every chain of the final netlist traced and flushed
scripts/check_reset_x.sh                the final netlist and the derivative's RTL known after reset
equivalence                             the placed and the final netlists proven equal to the
                                        derivative's RTL, scan held off
``make bench-srams-store1024``,         as in sections 10.1 and 10.2
``make bench-store-store1024``,
``make bench-faults-store1024``
======================================  ==============================================================

The floorplan check gives the same output on the base's and the square's
final and placed DEFs of release 1.5 as before the store1024 layout was
added, and their faults are caught as before.

11 Release 1.7 frame interrupt
==============================

11.1 Sources and bench
----------------------

The interrupt's RTL, model and bench are copies in build/irq/src/, made by
``make irq-sources`` from the frozen files with the patches of eco/allones
and then eco/irq (bench, model and RTL, in that order). The bench and model
patches follow the interface specification, sections 5.4 and 6.4. The
model gains the interrupt's step from one ``hclk`` edge to the next and the
decoding of a write into clears and enables. The bench connects ``irq``
and checks it at every ``hclk`` edge in all twelve runs.

The snapshot's arrival edge cannot be seen at the ports, so the bench keeps
every state of the bus side that ``irq``, STATUS, IRQ_ENABLE and FRAME_COUNT
have allowed so far. At each edge a state may take the next snapshot that
the core has sent, and each observation drops the states that disagree with
it. A read of FRAME_COUNT pins the arrival to the edges before it, so the
rise of ``irq`` two edges after the arrival is checked exactly wherever
FRAME_COUNT is read around it. After ``rst_n`` a snapshot not yet copied
arrives within four ``hclk`` edges of the assertion or never, and after
``hresetn`` the last snapshot may arrive again if it had arrived at most
eight edges before the assertion. At most 12 states were open at once in
any run. The checks and the runs that hold them are given in the following
table.

================================  =====================================================  ================
Check                             What it covers                                         Runs
================================  =====================================================  ================
``irq`` at every edge             rise two edges after the arrival, fall one edge after  all twelve
                                  the clearing or enabling write, low while ``hresetn``
                                  is asserted, never unknown
STATUS and IRQ_ENABLE reads       FRAME_DONE, OVERFLOW and IRQ_ENABLE as the edge that   all twelve
                                  ends the read's address phase leaves them
enable turn                       before each frame's status is checked, FRAME_DONE is   all but sweep
                                  cleared and IRQ_ENABLE written 01, 11, 00 and 10 in
                                  turn, so that the snapshots meet each enable
access after a reset              a read and a write of IRQ_ENABLE and of STATUS from    all twelve
                                  the first ``hclk`` cycle after every release of
                                  ``hresetn`` and of ``rst_n``, in four orders
set and clear in one cycle        FRAME_DONE cleared by a write in each of 40 cycles     merges
                                  around the arrival, ``irq`` high for exactly one
polled arrival                    FRAME_COUNT read in each of 40 cycles, ``irq`` rising  merges
                                  one edge after the first read of the snapshot
pending enable                    a waiting FRAME_DONE raised and lowered by enable      merges
                                  writes, byte and word writes that must not clear it
overflow enable                   OVERFLOW reaches ``irq`` through bit 1 alone           stress
resets in the status transfer     each reset alone in phases (a) to (d), at its          sweep
                                  minimum length
resets elsewhere                  each reset alone mid-traffic and in the resolve step,  resets, config,
                                  both together, and both at the start of every run      all twelve
================================  =====================================================  ================

The sweep run hits the status transfer in every phase with each reset. A
scratch copy of the RTL that printed the handshake at each assertion gave
the counts of the following table for the sweep run. Phases (b) to (d) are
judged at the core side's request and the bus side's acknowledge.

=========  ========  ========  ========  ========
Reset      (a)       (b)       (c)       (d)
=========  ========  ========  ========  ========
hresetn    15        3         2         4
rst_n      15        4         2         3
=========  ========  ========  ========  ========

The resets and config runs assert each reset at its minimum length in
phase (a) and mid-traffic, and every run starts with both resets asserted
together from the simulator's start state.

11.2 Faults
-----------

Each check was seen to fail on a faulty copy of the patched RTL, made by
eco_sources.py with one more patch folder from tests/irq/faults/ (``make
bench-faults-irq``). The unchanged copy runs first and must pass all
twelve runs. A fault passes its target only if a run fails and a run log
holds the line in the folder's file ``expected``. The runs are those of the
design description, in the simulator of tools/README.rst. The results of
``make bench-faults-irq`` on commit bd32639 are given in the following
table.

==========================  ==========================================  ====================================================  ======
Fault                       Change                                      Line seen                                             Failed
==========================  ==========================================  ====================================================  ======
``clear_wins``              a clear wins over the snapshot's set in     set and clear in one cycle: irq high for 0 hclk       2 of 12
                            the same cycle                              cycles, expected 1
``enable_ignored``          IRQ_ENABLE bit 1 ignored, so OVERFLOW       irq 1 at the end of the data phase of IRQ_ENABLE 01   3 of 12
                            always raises ``irq``                       with OVERFLOW set, expected 0
``irq_unregistered``        ``irq`` driven from the flags without its   irq 1 at the end of the data phase of IRQ_ENABLE 01   12 of 12
                            flop                                        with FRAME_DONE pending, expected 0
``unsynchronized_request``  FRAME_DONE set from the core side's         polled arrival: irq rose -2 hclk edges after the      10 of 12
                            request instead of the synchronized         first read of the snapshot, expected 1
                            arrival
==========================  ==========================================  ====================================================  ======

The target itself was seen to fail on three scratch fault folders: one
whose patch only reorders the OR of FRAME_DONE's next value passed all
twelve runs and was reported as not caught, one with the patch of
``clear_wins`` and a line that no run prints was reported as not caught,
and one whose patch applied with an offset was refused by eco_sources.py.

Eight more changes of the interrupt's RTL were tried on scratch copies in
the same way, and each failed at least one run: ``irq``, IRQ_ENABLE or
FRAME_DONE without reset (12, 1 and 12 of 12 runs, the first and last from
the unknown start), IRQ_ENABLE written through lane 1 (2), STATUS and
IRQ_ENABLE read from the flops instead of the values the edge leaves (2
and 12), FRAME_DONE cleared by bit 8 (4) and ``irq`` taken from the next
flags (12).

11.3 Coverage and mutants
-------------------------

``signoff run`` with ``--only lock,design,bench,coverage,mutants -j 4``
passed all five checks on commit bd32639 (run irq_mutants). Its
configuration was a copy of signoff/ccl_metal_eco.toml that names
build/irq/design.json and the interrupt's synthesized netlist. The figures
are given in the following table.

=========================  ============  ==========
Figure                     Release 1.7   Bar
=========================  ============  ==========
lines covered              100 %         90 %
branches covered           99.1 %        90 %
mutants caught, all        26 of 30      26 of 30
mutants caught, control    17 of 20      14 of 20
=========================  ============  ==========

Two mutants of the draw lie in the interrupt's own logic (90, IRQ_ENABLE's
write select inverted, and 101, FRAME_DONE's clear stuck at 1), and two in
OVERFLOW, which feeds ``irq`` (26 and 100). The bench caught all four. No
survivor lies in the interrupt. The survivors are 2, 13, 24 and 34 of all
modules and 92, 108 and 109 of control logic, the changes of the survivors
of sections 2, 7.1 and 10.3 at the same places under new numbers. Mutant 92
leaves the label store's last word unmarked, 108 reads the table's port A
in every cycle and 109 reads the range line buffer in row 0, which only the
SRAM checks see. No port shows 2, 13, 24 and 34, for the reasons given
there.

11.4 Times
----------

The twelve runs of ``make bench-irq`` took 30.8 s together
(``rtl_simulation_s``) on commit bd32639, against 30.3 s for ``make
bench-allones`` just before, under the limit of 40 s. Other work shared the
machine, and an earlier pair of the same bench files gave 28.4 s against
22.5 s. With ``BENCH_THREADS=4`` ``make bench-irq`` took 34 s and ``make
bench-faults-irq`` 3 min 29 s, about 40 s for each of its five copies. The
gate-level runs of the interrupt levels and the sign-off of their ECO
netlists were not run here.

12 Subroutines that read module signals
=======================================

Every simulator that the project runs (Verilator for the sign-off bench,
the four-state simulator of tools/README.rst for the other benches and the
netlist checks) evaluates a function's body at every call. None of them can
therefore show a function that reads a module signal other than through its
arguments and is called in a continuous assignment. IEEE 1800-2017 (10.3.2)
evaluates such an assignment again only when one of its operands changes, so
an event-driven simulator can keep a stale value where the netlist follows
the signal. Synthesis refuses such a subroutine, and every synthesis of the
build stops on it with the line ``synthesis refused`` and no netlist.

``make synth-faults`` synthesizes a copy of the RTL whose ``forward_upper``
reads the merge decision's write from the module, as up to release 1.7
(tests/synth/module_read), and passes only when synthesis refuses it and
leaves no netlist. It runs first in ``make ci`` and takes about 8 s. With
the refusal switched off it fails (run 034).
