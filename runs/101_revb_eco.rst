.. ============================================================================
.. 101_revb_eco.rst : revision B I/O ECO on the routed revision A layout
.. ============================================================================

=========================
101 Revision B I/O ECO
=========================

1 Design
========

Revision B moves the label stream's pins from the east edge to the north
edge and tightens the stream budgets to 5.0 ns (range) and 5.5 ns (label).
``make revb`` runs eco/revb.tcl on a copy of the routed revision A database
and writes the routed, filled revision B database, DEF, netlist and GDS to
build/revb/. The figures below come from the revision A layout with the
repair of SRAM pin slew after routing, whose clock trees have 1,190 nets.
It was saved as build/revb/reva and named to sign-off by ``-D
reva=build/revb/reva``.

The ECO takes these steps:

1. The revision B constraints are read and the start is timed on its own
   extracted wires. Every clock net and every cell that drives one is held.
2. The label pins are placed on Metal4 on the north edge, every eighth
   track from 40 um west of the north-east corner, with each strap column
   of the grid skipped. The macro-free span starts at x = 1,829 um.
3. The buffer of each label port moves into the top row under its pin. An
   antenna diode beside a buffer's input moves with it. These cells alone
   are legalized, with every other cell locked.
4. The nets on the moved cells and pins lose their wires, and global and
   detailed routing are updated around the rest. Fill is placed again.
5. The result is extracted and timed. Where a stream path misses its budget
   or the moved cells break a slew, load or fanout limit, a second round
   repairs by sizing and buffering and routes the changed nets again. Only
   the gates and buffers between the stream ports and their registers may
   change in it.
6. The cells touched are counted against the start. A clock net that
   gained or lost a pin, a clock cell that changed, more than 400 cells
   touched, or a miss that the ECO caused stops it.

The repair round was not needed on this layout. It was run once in a
scratch copy whose label budgets were raised to 7.3 ns (``lbl_ready``) and
8.3 ns (outputs), on this layout. After the pin moves the label input
missed by 0.425 ns and the outputs by 0.159 ns. The repair added two
buffers and resized eight cells of those paths, and closed them at +0.116
and +0.037 ns, with 33 cells touched in all.

2 Pin order
===========

The label pins keep the order of revision A, which runs south to north on
the east edge and now runs west to east on the north edge. The centres of
the pins are given in the following table. The strap columns at x = 2,160.6
and 2,198.4 um are skipped.

===================  =============================  =============================
Port                 Revision A, east (Metal3), y   Revision B, north (Metal4), x
===================  =============================  =============================
``lbl_ready``        1,415.40                       2,142.24
``lbl_data[0]``      1,419.18                       2,146.08
``lbl_data[1]``      1,422.96                       2,149.92
``lbl_data[2]``      1,426.74                       2,153.76
``lbl_data[3]``      1,430.52                       2,157.60
``lbl_data[4]``      1,434.30                       2,164.80
``lbl_data[5]``      1,438.08                       2,168.64
``lbl_data[6]``      1,441.86                       2,172.48
``lbl_data[7]``      1,445.64                       2,176.32
``lbl_data[8]``      1,449.42                       2,180.16
``lbl_data[9]``      1,453.20                       2,184.00
``lbl_data[10]``     1,456.98                       2,187.84
``lbl_data[11]``     1,460.76                       2,191.68
``lbl_data[12]``     1,464.54                       2,195.52
``lbl_data[13]``     1,468.32                       2,201.28
``lbl_data[14]``     1,472.10                       2,205.12
``lbl_data[15]``     1,475.88                       2,208.96
``lbl_row_end``      1,479.66                       2,212.80
``lbl_frame_start``  1,483.44                       2,216.64
``lbl_valid``        1,487.22                       2,220.48
===================  =============================  =============================

Revision A places the east pins at x = 2,259.82 um and revision B the north
pins at y = 1,526.62 um, in die coordinates. Every other pin is where
revision A has it.

3 Cells touched
===============

The ECO's own count and the sign-off frozen check are given in the
following table.

==================  ===========  ===========================
Figure              ECO count    Sign-off (frozen)
==================  ===========  ===========================
cells added         0            0
cells resized       0            0
cells moved         21           20
cells removed       0            0
nets routed again   40           40
touched, of 400     21           20
==================  ===========  ===========================

The moved cells are the twenty port buffers of the label nets
(``input3432`` and ``output3497`` to ``output3515`` in this netlist) and the
antenna diode ``ANTENNA_5`` beside the ``lbl_ready`` buffer, which the ECO
counts and sign-off does not. No clock buffer, clock gate or clock net
changed.

4 Timing
========

The following table gives the worst slack of each stream interface under
the revision B budgets, from the ECO's own extraction with the scan enable
free, before and after the ECO.

==============  ===============  ===============  ==============  ==============
Interface       Setup, start     Setup, rev B     Hold, start     Hold, rev B
==============  ===============  ===============  ==============  ==============
range inputs    +2.838 ns        +2.838 ns        +0.166 ns       +0.166 ns
range output    +3.291 ns        +3.291 ns        +0.313 ns       +0.313 ns
label input     +1.396 ns        +1.358 ns        +0.163 ns       +0.185 ns
label outputs   +2.518 ns        +2.647 ns        +0.219 ns       +0.222 ns
==============  ===============  ===============  ==============  ==============

The revision A layout already meets the tighter budgets, so no cell was
sized for them. ``lbl_ready`` loses 38 ps, since its buffer now sits at the
north pin and drives the wire down to the logic of pass two. The outputs
gain 0.13 ns, since each port buffer now drives only its pin. On the
layouts before, ``lbl_ready`` lost up to 0.22 ns and kept at least 1.02 ns.

5 Sign-off runs
===============

5.1 Whole sign-off
------------------

``signoff run signoff/ccl_revb.toml -D reva=build/revb/reva -j 4 --record``
ended with ``SIGNOFF PASS ccl_revb: 31 passed; not applicable: rebuilt,
levels, record``. Its main figures are given in the following table.

=========================  ==============================================
Figure                     Value
=========================  ==============================================
setup slack                +1.093 ns, over both modes and three corners
hold slack                 +0.091 ns
clock latency, skew        1.808 ns, 0.370 ns (slow)
port register skew         0.269 ns
clock pin slew             49.8 ps (typical)
frame, drain               33,862 and 17,362 cycles
power                      22.34 mW
cells touched, of 400      20 (``eco_cells_touched``)
=========================  ==============================================

The frozen check found the ports, the outline, the clock tree and the
logic unchanged, and every pin in place but the twenty label pins. The
equivalence with the synthesized netlist and the check against the RTL
passed, as did DRC and LVS of the merged GDS. The figures were written to
runs/signoff.csv.

The quick groups (``--only sdc,constrained,exceptions,slack,clocks,
electrical,frozen,routing``) passed on every layout that they were run on,
but the one of section 5.2. A first whole run, on an earlier layout, failed rtl and
crossings on two entries of the configuration that revision A mended at
the same time (``hresetn`` declared asynchronous, and the core reset's
crossing listed in the shift mode), and record, which had no row yet.

5.2 Slew miss taken over from revision A
----------------------------------------

On an earlier revision A layout the same groups failed electrical, in both
modes, with the following line.

::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst
    u_label_store.g_bank[2].u_memory.u_macro/A_DIN[2] 0.6342 ns (at most 0.5952)

The ECO does not touch that net, and the same check on the revision A DEF
under the revision B configuration gave the same line, so the miss came
with the start. The ECO's extraction, like the flow's, reads one nominal
SPEF at every corner and did not see this slew, which sign-off reads on
maximum RC. Revision A now repairs slew and load with a margin, and the
later layouts pass.

5.3 Repair round kept to the stream paths
-----------------------------------------

Other revision A layouts missed setup by 2.6 to 4.7 ns by themselves, on
recovery paths of the core reset. The first repair round of the ECO was
open to every cell and took on those paths. On one of them it resized 172
cells and added 117 buffers, and still missed. The repair round now holds
every cell but the gates and buffers of the stream paths, repairs only
when the ECO's own paths or limits miss, and notes a miss that revision A
has by itself, as follows.

::

    revb: revision A misses by itself, -2.600 ns setup and 0.134 ns hold
    revb: cells added 0, resized 0, moved 21, removed 0

5.4 Stream budgets left at 4.0 ns
---------------------------------

The configuration's fault leaves the revision B budgets at 4.0 ns.
``--only faults`` planted it, and the sdc check failed as it must, while
the clean copy passed. The whole run of section 5.1 caught it again.

::

    fail input_delay/func: lbl_ready: [0, 4] ns against the mean clock arrival
    at slow_1p08V_125C (min at most 0, max at least 5.5); rng_data[0], ...
    fail output_delay/func: lbl_data[0], ... [0, 4] ns ... (min at most 0,
    max at least 5.5); rng_ready: [0, 4] ns ... (min at most 0, max at least 5)

6 Open items
============

- The floorplan check of the flow holds the label pins to the east edge,
  so it is not run on the revision B DEF.
- ``ccl_revb.limits.toml`` is not among the locked files, so the lock
  check notes that the configuration's limits are its own.
