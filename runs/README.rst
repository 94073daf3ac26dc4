.. ============================================================================
.. README.rst : index of the layout runs of ccl
.. ============================================================================

===========
Layout runs
===========

1 Records
=========

Each layout run that changed a decision of the flow has a record of its own
in this folder, with its cause, its fix and the figures before and after.
The records are listed in the following table.

====  ==================================  =============================================================
No.   Record                              Result
====  ==================================  =============================================================
001   ``001_first_layout.rst``            outline derived from the first synthesis, 2199.84 x 1466.64
                                          um core; full design placed, routed and merged to GDS
002   ``002_signoff_groups.rst``          committed RTL; extraction by SPEF, 0.1 ns tree, 15 % slew
                                          margin; sign-off's layout, timing and logic groups
003   ``003_sram_slew.rst``               40 um clock leaf clusters; SRAM pin slew repaired in ECO
                                          rounds until extraction is clean
004   ``004_whole_signoff.rst``           whole sign-off of run 003's layout at commit 0597d3a:
                                          SIGNOFF PASS
005   ``005_release_1_0.rst``             release 1.0: both levels rebuilt from a fresh clone at the
                                          limits of RTL freeze, whole sign-off of both SIGNOFF PASS,
                                          timing excerpts and the exceptions by mode
006   ``006_spare_cells.rst``             58 spare-cell clusters in the base, spread by a second global
                                          placement; ccl and ccl_revb signed off on the new base
007   ``007_metal_eco.rst``               release 1.1 change of function on spare gates in Metal1 to
                                          Metal3 only, both revisions; ccl_metal_eco and
                                          ccl_revb_metal_eco signed off
008   ``008_release_1_1.rst``             release 1.1: the four levels rebuilt from a fresh clone, whole
                                          sign-off of each under the release bars
009   ``009_clock_tree_trials.rst``       trial clock trees planned for power: fence down for the tree,
                                          macro pin buffers, gated branches balanced; 11.72 mW
010   ``010_register_gates.rst``          register clock gates of release 1.2 on release 1.1's tree;
                                          13.73 mW at the workload
011   ``011_release_1_2_base.rst``        working sign-off of the release 1.2 base, all four levels;
                                          SRAM input slew held with margin in the ECO stage
012   ``012_release_1_2.rst``             release 1.2: the four levels rebuilt from a fresh clone, whole
                                          sign-off of each under the release bars
013   ``013_earlier_releases.rst``        releases 1.1 and 1.0 built again from fresh clones with the
                                          release 1.2 tools; every layout equal to its release run's
014   ``014_125mhz_trials.rst``           layout trials at 125 MHz: early macro clocks, capture flops
                                          under their pins, registers by their pins, the edge unit
                                          balanced, the tree around the early clocks, metal ECO attempts
015   ``015_release_1_3_base.rst``        sign-off figures of the eight levels on the 1.3 base,
                                          recorded; a first attempt stopped
016   ``016_release_1_3.rst``             release 1.3: the four layouts rebuilt from a fresh clone,
                                          whole sign-off of the eight levels under the release bars
017   ``017_store_bench_mutant_34.rst``   label store check on the release 1.3 RTL with mutant 34
                                          applied: caught, banks 4 and 5 swapped
018   ``018_floorplan_tie_rules.rst``     floorplan rules of release 1.4 (clock trunk, scan enable
                                          tree, SRAM ties) on the release 1.3 layouts; the three tie
                                          faults each fail their own rule
019   ``019_spare_cluster_ties.rst``      metal ECO frees the tie nets that lose a pin; both revisions
                                          route at the first attempt with no avoid list
020   ``020_release_1_4_trials.rst``      layout trials of release 1.4: the clock trunk and its
                                          regions, the scan enable tree, shared ties, routed trials
021   ``021_release_1_4_attempt.rst``     first release run of 1.4: figures not yet recorded, and
                                          16.84 mW at 125 MHz over the 16.0 mW goal
022   ``022_release_1_4_base.rst``        sign-off figures of the eight levels on the 1.4 base,
                                          recorded
023   ``023_release_1_4.rst``             release 1.4: the four layouts rebuilt from a fresh clone,
                                          whole sign-off of the eight levels under the release bars
024   ``024_square_outline.rst``          square derivative: outline from its first synthesis, one
                                          store column of three pairs, no overflow after the tree
025   ``025_square_closure.rst``          square clock and closure trials r1 to r6: spine spacing,
                                          gates at their registers, bank lines, pin column guards
026   ``026_square_signoff.rst``          whole sign-off of the square at both grades, figures
                                          recorded; peak memory of every level measured
027   ``027_release_1_5.rst``             release 1.5: five layouts rebuilt from a fresh clone, whole
                                          sign-off of the ten levels in a memory-sized pool
028   ``028_linked_build_folder.rst``     release 1.5's square scan shift and reset checks failed with
                                          build/ a link outside the checkout; absolute links
029   ``029_store1024_outline.rst``       1024-word store derivative: outline from its first synthesis,
                                          the pair and single bank floorplan, registers by their pins
030   ``030_store1024_closure.rst``       derivative's two-cycle bank read, clock trials to 2.150 ns,
                                          power against the base, sign-off of both levels recorded
031   ``031_release_1_6.rst``             release 1.6: six layouts rebuilt from a fresh clone, whole
                                          sign-off of the twelve levels with their lock checks
032   ``032_irq_eco.rst``                 interrupt ECO on both metal ECO layouts: 565 cells in the
                                          first trial, 60 in the last; four levels signed off, recorded
033   ``033_release_1_7.rst``             release 1.7: eight layouts rebuilt from a fresh clone, whole
                                          sign-off of the sixteen levels with their lock checks
034   ``034_sinks_and_subroutines.rst``   forward_upper's arguments (same netlists, same eight DEFs);
                                          skew over every sink 1.382 / 1.576 ns, a listed miss
035   ``035_release_1_8.rst``             release 1.8: eight layouts rebuilt from a fresh clone, sixteen
                                          levels SIGNOFF PASS, clock check failed on the listed miss
101   ``101_revb_eco.rst``                revision B ECO: label pins moved to the north edge and 20
                                          port buffers under them; ccl_revb signed off
102   ``102_revb_signoff.rst``            whole sign-off of revision B fed at the strap crossings
201   ``201_scan_and_reset_checks.rst``   scan shift and four-state reset checks, shown failing on
                                          faulty netlists
301   ``301_handoff_views.rst``           hand-off views of both revisions and their checks
====  ==================================  =============================================================

2 Table of runs
===============

The layouts that decided something are given in the following table, with
the worst slack over every mode and corner. Slack figures are sign-off's
where the record has them and the flow's otherwise; TNS is over all failing
endpoints. Area is the standard cell area without fill.

=====  ===================  ===========  ========  ==========  ==========  ===========  ============
Run    Stage reached        WNS (ns)     TNS (ns)  Hold (ns)   Overflow    DRC          Area (um2)
=====  ===================  ===========  ========  ==========  ==========  ===========  ============
001    GDS                  +1.25        0         +0.138      0           0 (router)   --
002    sign-off groups      +0.968       0         +0.127      0           0            502,880
003    sign-off groups      +1.093       0         +0.091      0           0            497,220
004    whole sign-off       +1.093       0         +0.091      0           0            497,216
101    revision B ECO       +1.093       0         +0.091      0           0            497,216
102    whole sign-off (B)   +1.093       0         +0.091      0           0            497,216
005    release, A and B     +1.093       0         +0.091      0           0            497,216
006    spare cells, A       +1.376       0         +0.090      0           0            515,676
006    spare cells, B       +1.376       0         +0.090      0           0            515,676
007    metal ECO, A         +1.376       0         +0.090      0           0            515,676
007    metal ECO, B         +0.681       0         +0.090      0           0            515,676
008    release, 4 levels    +0.681       0         +0.090      0           0            515,676
009    tree trial Q1, A     +1.503       0         +0.089      1 track     0 (router)   --
010    register gates, A    +1.305       0         +0.105      0           0 (router)   --
011    1.2 base, 4 levels   +0.592       0         +0.095      1 track     0            495,496
012    release, 4 levels    +0.592       0         +0.095      1 track     0            495,496
014    t0, tree at 8 ns     -0.674       -25.6     +0.021      --          --           --
014    t1, routed at 8 ns   -0.363       --        --          --          --           --
014    t5, routed at 8 ns   +0.381       0         +0.091      --          0 (router)   --
014    t12, routed at 8 ns  +0.354       0         +0.087      --          0 (router)   --
015    8 levels, 125 MHz    +0.083       0         +0.082      1 track     0            511,240
015    8 levels, 100 MHz    +1.083       0         +0.082      1 track     0            511,240
016    release, 125 MHz     +0.083       0         +0.082      1 track     0            511,240
016    release, 100 MHz     +1.083       0         +0.082      1 track     0            511,240
017    RTL, mutant 34       --           --        --          --          --           --
018    tie rule faults      --           --        --          --          --           --
019    metal ECO, A         +0.354       0         +0.087      --          0 (router)   --
019    metal ECO, B         +0.354       0         +0.087      --          0 (router)   --
020    r1, routed at 8 ns   +0.412       0         +0.100      --          0 (router)   --
020    r2, routed at 8 ns   +0.233       0         +0.104      --          0 (router)   --
020    r3, routed at 8 ns   +0.238       0         +0.101      --          0 (router)   --
020    r4, routed at 8 ns   +0.459       0         +0.089      --          0 (router)   --
020    r9, routed at 8 ns   +0.584       0         +0.085      --          0 (router)   --
021    release, 125 MHz     +0.489       0         +0.094      1 track     0            486,678
021    release, 100 MHz     +1.637       0         +0.094      1 track     0            486,678
022    8 levels, 125 MHz    +0.599       0         +0.091      1 track     0            481,204
022    8 levels, 100 MHz    +1.567       0         +0.091      1 track     0            481,204
023    release, 125 MHz     +0.599       0         +0.091      1 track     0            481,204
023    release, 100 MHz     +1.567       0         +0.091      1 track     0            481,204
024    square r1, 125 MHz   +0.569       0         +0.072      0           0 (router)   --
025    square r3, 125 MHz   +0.495       0         +0.087      0           1 (M2.b)     485,560
025    square r6, 125 MHz   +0.459       0         +0.093      0           0 (router)   --
026    square, 125 MHz      +0.459       0         +0.093      0           0            488,910
026    square, 100 MHz      +1.449       0         +0.093      0           0            488,910
029    store1024 t2, 125    +0.534       0         +0.093      0           0            460,264
029    store1024 t8, 8 ns   +0.560       0         +0.093      0           0 (router)   --
030    store1024 t10, 125   +0.564       0         +0.106      0           0 (router)   --
030    store1024, 125 MHz   +0.552       0         +0.095      0           0            455,716
030    store1024, 100 MHz   +2.552       0         +0.095      0           0            455,716
031    release, 125 MHz     +0.459       0         +0.091      0           0            455,716 to
                                                                                        488,910
031    release, 100 MHz     +1.449       0         +0.091      0           0            455,716 to
                                                                                        488,910
032    irq t1, 125 flow     --           --        --          0           --           stopped
032    irq t6 A, 125 flow   +0.584       0         +0.085      0           0 (router)   --
032    irq A, 125 MHz       +0.603       0         +0.091      0           0            481,700
032    irq A, 100 MHz       +2.598       0         +0.091      0           0            481,700
032    irq B, 125 MHz       +0.598       0         +0.092      0           0            481,700
032    irq B, 100 MHz       +1.566       0         +0.092      0           0            481,700
034    own clock check      --           --        --          0           --           455,716 to
                                                                                        488,910
035    release, 125 MHz     +0.459       0         +0.091      0           0            455,716 to
                                                                                        488,910
035    release, 100 MHz     +1.449       0         +0.091      0           0            455,716 to
                                                                                        488,910
=====  ===================  ===========  ========  ==========  ==========  ===========  ============

The slacks of runs 014 and 020 are the flow's own at 8 ns, and run 019's the
metal ECO's own report at 125 MHz; runs 015, 016 and 021 to 023 give
sign-off's worst over the levels of each grade, runs 024 to 026 sign-off's on
the square derivative alone, runs 029 and 030 sign-off's on the 1024-word
store derivative alone but for trial 8 (the flow's own), run 031 sign-off's
worst over the twelve levels of each grade, and run 032 the ECO stage's own at
125 MHz (trials) and sign-off's on each interrupt level. Run 034 ran the own
clock check on the eight layouts of release 1.7's DEFs, and run 035 gives
sign-off's worst over the sixteen levels of each grade. Run 032's trial 1
stopped at the bound of 200 cells touched, and its overflow column is the
incremental route's of the ECO rounds. From run 009 on, the overflow column
gives the global router's last overflow report before detailed routing, with
no gcell edge short of tracks but in runs 022 and 023, where one edge was one
track short; the detailed router then left no violation. The square's global
routing after the tree ended with no overflow in every trial. From run 029 on
the column gives the final congestion report, after the last extra iteration;
in runs 022 and 023 that report shows no overflow either, since the iteration
after the one-track line cleared it. Global-route overflow before the fix of
run 001 reached 1,970 to 3,032 edges at the label store; run 001's record
gives those attempts.

3 Reproducing a run
===================

``make final`` builds every stage from the RTL that design.json names, and
``make ci`` runs the flow through placement with its checks. The stages and
their databases lie in build/flow/, and each stage runs again only when the
content of one of its inputs changes. The tools behind each step are listed
in tools/README.rst.
