.. ============================================================================
.. 019_spare_cluster_ties.rst : tie wire at the spare gates in a metal ECO
.. ============================================================================

=========================================
019 Tie wire at spare gates in a metal ECO
=========================================

1 Design
========

The layouts are those of release 1.3 (commit 2d86db0), rebuilt with four
threads from the RTL of that commit. The metal ECO of both revisions takes
four NAND4 gates, a NOR4, an inverter and an AND2 from the spare clusters.
On the release 1.3 base each revision needed six attempts, since the AND2
nearest the return bit's load left a routing fault at its ``B`` pin, and
revision B ended on ``spare_38_and2``, about 570 um east of the range pins.

2 Cause
=======

The first attempt on the release 1.3 base was repeated from the release
database. The router's check of the merged wiring gave::

    violation type: Metal Spacing
        srcs: net:spare_0_hi_0 net:metal_eco_ones_n
        bbox = (45.5000, 787.6450) - (45.7000, 787.8200) on Layer Metal2
    violation type: Metal Spacing
        srcs: net:VSS net:metal_eco_ones_n
        bbox = (45.7450, 787.3950) - (45.9050, 787.3950) on Layer Metal1

In the base, ``spare_0_hi_0`` runs on Metal3 along the lower row from
``spare_0_tiehi_0`` and climbs on Metal2 at x = 45.12 um to ``and2/A``.
From there it steps on Metal2 to x = 45.60 um, drops by a Via1 onto
``and2/B`` at (45.60, 787.92) um, and leaves by a Via2 and Metal3 for
``or2/A`` at x = 48.00 um. The only access point of the small ``B`` pin
(0.39 by 0.435 um, beside the cell's VSS strap) is therefore a junction of
the tie net. When the ECO takes the AND2, the trim removes the Via1 to the
lost pin but keeps the Metal2 step and the Via2, which still carry the tie
to ``or2/A``. That kept wire is held during routing, so the new net
``metal_eco_ones_n`` can only land a Via1 at (45.60, 787.50) um, 0.175 um
below the tie's Metal2 and against the VSS strap. The same geometry stood
at the five AND2 gates that the release attempts left out (clusters 0, 16,
17, 36 and 37), and a count over the release base found the AND2's pins
under held tie wire in 12 of the 60 clusters.

The first inverter of the avoid list failed the same way in release 1.2
(``spare_25_inv_0``) and in run 014 (``spare_26_inv_0``): the tie net
``lo_1`` reached ``nor2_1/B`` through the inverter's pin, and the held wire
met the new net there.

3 A trial on the cluster's order
================================

The cluster was first reordered so that each of nine tie cells served only
the two gates beside it (four more ties a cluster, 1,560 spare cells, rows
36.0 um wide). The base routed with no violations and the AND2 of cluster 0
routed clean, but the first ECO attempt on that base gave nine faults, at
four NAND4 gates and an inverter, for example::

    violation type: Metal Spacing
        srcs: net:spare_0_hi_0 net:net3457
        bbox = (59.6000, 784.3700) - (59.7700, 784.6650) on Layer Metal1
    violation type: Metal Spacing
        srcs: net:spare_26_lo_4
        bbox = (136.8800, 704.6550) - (136.9450, 704.8400) on Layer Metal1

With the tie beside the gate, the branch of ``hi_0`` to the flop's reset
left the tie through a Via1 at x = 59.52 um, 0.25 um from the NAND4's ``D``
pin, and a trimmed Metal1 bend of ``lo_4`` left a notch. The retry loop was
at its fifth attempt when the run was stopped. Any order leaves some tie
wire beside some pin, and held wire there cannot give way, so the order was
put back and the fix went into the ECO.

4 Fix
=====

eco/metal_eco.tcl now frees every tie net ``spare_<cluster>_(hi|lo)_<n>``
that loses a pin, as it already freed neighbours within 2 um of a used
gate: the router may move its wire on Metal1 to Metal3. A tie net lies
inside its cluster and uses no layer above Metal3, so no further mask is
touched. The free-spare rule is unchanged. The avoid list is now empty,
since its one entry, ``spare_*_inv_0``, stood for a fault of the same kind.

5 Results
=========

``make THREADS=4 final``, ``revb``, ``metal-eco`` and ``revb-metal-eco``
were run in a clean build folder. The base routed with 0 violations and 0
antenna faults, and ``check_floorplan`` reported 0 faults (60 clusters,
1,320 spare cells). Each metal ECO routed clean at its first attempt. The
figures of the release 1.3 outputs and of this run are given in the
following table. Slack is the ECO's own report through the new gates, at
125 MHz on a fresh extraction.

=======================================  ===================  ===================  ===================  ===================
Figure                                   A, release 1.3       A, this run          B, release 1.3       B, this run
=======================================  ===================  ===================  ===================  ===================
attempts                                 6                    1                    6                    1
gates left out after faults              5 AND2               none                 5 AND2               none
avoid list entries                       1 (``inv_0``)        0                    1 (``inv_0``)        0
AND2 taken                               ``spare_38_and2``    ``spare_0_and2``     ``spare_38_and2``    ``spare_0_and2``
inverter taken                           ``spare_1_inv_1``    ``spare_1_inv_1``    ``spare_1_inv_1``    ``spare_1_inv_1``
nets changed, rerouted                   61, 33               53, 29               61, 33               53, 29
cells added, removed, moved, resized     0                    0                    0                    0
router check, antenna check              0, 0                 0, 0                 0, 0                 0, 0
setup through the new gates, slow        +1.006 ns            +1.664 ns            +0.206 ns            +0.863 ns
hold through the new gates, fast         +0.412 ns            +0.211 ns            +0.412 ns            +0.211 ns
=======================================  ===================  ===================  ===================  ===================

Both ECOs took ``spare_1_nand4``, ``spare_0_nand4``, ``spare_26_nand4``,
``spare_36_nand4``, ``spare_1_nor4``, ``spare_1_inv_1`` and
``spare_0_and2``, the last in the cluster beside the range pins. The new
wire lies on Metal1 to Metal3 (Metal1 +14 -36, Via1 +30 -10, Metal2 +100
-11, Via2 +54 -10, Metal3 +55 -8 shapes), and the ECO's own comparison
with the base DEF (scripts/check_metal_eco.py) passed.
The whole design keeps +0.354 ns of setup at slow and +0.087 ns of hold at
fast, as before the ECO. Revision B's new path gains 0.657 ns, since its
AND2 now sits by the pins.

With the first inverters forced (``spare_*_inv_1`` left out for one run on
the release 1.3 base), ``spare_1_inv_0`` routed clean as well. On the
reordered base of section 3, the fixed ECO took ``spare_26_inv_0`` and
routed clean at the first attempt.

6 Not run
=========

Sign-off was not run on the new layouts, nor the equivalence checks, the
gate-level bench or ``make check-metal-eco`` with its GDS comparison. The retry loop of
eco/metal_eco.mk was left as it is, and its comment still describes the
``B``-pin fault. Only the gates of this ECO were routed; other spare gates
were judged from the wiring of the base alone.
