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

====  ==============================  =============================================================
No.   Record                          Result
====  ==============================  =============================================================
001   ``001_first_layout.rst``        outline derived from the first synthesis, 2199.84 x 1466.64
                                      um core; full design placed, routed and merged to GDS
002   ``002_signoff_groups.rst``      committed RTL; extraction by SPEF, 0.1 ns tree, 15 % slew
                                      margin; sign-off's layout, timing and logic groups
003   ``003_sram_slew.rst``           40 um clock leaf clusters; SRAM pin slew repaired in ECO
                                      rounds until extraction is clean
101   ``101_revb_eco.rst``            revision B ECO: label pins moved to the north edge and 20
                                      port buffers under them; ccl_revb signed off
====  ==============================  =============================================================

2 Reproducing a run
===================

``make final`` builds every stage from the RTL that design.json names, and
``make ci`` runs the flow through placement with its checks. The stages and
their databases lie in build/flow/, and each stage runs again only when the
content of one of its inputs changes. The tools behind each step are listed
in tools/README.rst.
