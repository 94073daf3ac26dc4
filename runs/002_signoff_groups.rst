.. ============================================================================
.. 002_signoff_groups.rst : committed RTL through the sign-off groups
.. ============================================================================

=====================================
002 Committed RTL through sign-off
=====================================

1 Design
========

The RTL of design.json, as first committed with its testbench, was run from
synthesis to GDS with the floorplan of run 001 and then judged by sign-off's
timing, layout, logic and deck groups. Synthesis gave 27,854 cells, 2,900 of
them registers, and 1,652,829 um2 with the macros. Five changes to the flow
came from this run and the ones before it.

2 Changes
=========

The changes are given in the following table, each with what it mended.

==================================  ===================================================
Change                              Cause
==================================  ===================================================
extraction read through a SPEF      the layout tool's extraction does not reach its
                                    timer; the ECO stage had reported wire-less timing,
                                    0.52 ns of hold missing that was really +0.54 ns
static drop in the finish stage     drop was not judged before the bench could run
tree aimed at 0.1 ns of skew        at 0.25 ns the routed skew at slow reached
                                    0.586 ns against the target of 0.6 ns
15 % slew and load margin           sign-off's slow corner has 12 % more RC than the
                                    flow's, and one SRAM data pin reached 0.634 ns
                                    against its limit of 0.595 ns
scan enable at 2 ns outside         with the deeper tree from the margin, the flow's
                                    4 ns budget on the functional clock cost 0.7 ns
==================================  ===================================================

The scan enable's budget is the flow's own. Sign-off holds the scan enable
at 0 in functional mode and gives it 10 of 40 ns in shift mode.

3 Results
=========

The layout's figures are given in the following table, from the flow's
extracted timing and from sign-off, whose slow and fast corners scale the
extracted RC by 1.12 and 0.88.

======================================  ===============  ==================
Figure                                  Flow             Sign-off
======================================  ===============  ==================
worst setup slack                       +0.70 ns         +0.968 ns
worst hold slack                        +0.133 ns        +0.127 ns
``clk`` mean insertion at slow          1.81 ns          1.92 ns
``clk`` skew at slow                    0.541 ns         0.573 ns
port registers from the mean, slow      0.132 ns         0.129 ns
macro clock pins from the mean, slow    0.247 ns         --
power                                   55 mW (0.1)      21.7 mW (workload)
static drop                             0.58 % (0.1)     0.24 % (2.89 mV)
global route overflow                   0                --
router violations                       0                0
utilization                             55.3 %           --
cells without fill                      36,449           --
======================================  ===============  ==================

The final netlist holds 2,900 scan flops
in chains of 343 or 344 on ``clk`` and 498 on ``hclk``, 864 clock buffers,
323 hold delay cells, 9,329 other buffers and inverters and 3,371 ties.

4 Sign-off
==========

Sign-off passed 20 checks and failed two, whose items belong to the design
description (section 5). The groups that this flow answers for gave the
results of the following table.

====================  ========  ==================================================
Check                 Result    Note
====================  ========  ==================================================
placement, macros     pass
grid, antenna         pass
routing               pass      some LEF58 enclosure rules are not checked
parasitics, corners   pass
electrical            pass      after the 15 % margin (before: 1 slew failure)
slack                 pass
clocks                pass
sdc, constrained      pass      ``rst_n`` is timed by its set_max_delay alone
exceptions            pass
size, structure       pass
equiv                 pass      with ``scan_en`` at 0, scan outputs left out
power, ir             pass      the workload on the final netlist
drc, lvs              pass      density not checked, the SRAMs as black boxes
====================  ========  ==================================================

In shift mode every flop is on a port path, through its chain. There the
furthest register lies 0.427 ns from the mean at slow, against sign-off's
1.2 ns for a 40 ns clock. The functional port registers stay within 0.3 ns
at every corner. Sign-off's whole run of these groups took 23 minutes, most
of it in DRC.

5 Open items
============

- Two sign-off checks fail on items of the design description, not of the
  layout. Crossings finds ``rst_n`` to the reset synchronizer unlisted in
  shift mode, since its reset entry names the functional mode alone. The rtl
  check finds that ``hresetn`` resets only asynchronously, where design.json
  calls it synchronous.
- The skew at slow (0.573 ns at sign-off) leaves little of the 0.6 ns
  target. The latest pins are the label store's capture flops, whose gated
  branch grows by about 0.4 ns from the tree's estimate to the routed
  layout. Taking the tree's own wire values from the platform's clock
  correlation in place of Metal4 changed nothing.
