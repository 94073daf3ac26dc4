.. ============================================================================
.. 013_earlier_releases.rst : releases 1.0 and 1.1 built again
.. ============================================================================

==================================
013 Earlier releases built again
==================================

1 Run
=====

The README states that release 1.1 (commit 437de7e) and release 1.0 (commit
803c54d) remain buildable from their commits. This run checks that claim
with the tools installed at release 1.2. Each commit was cloned fresh, with
an empty build folder, and built with its own targets, six threads each,
side by side:

- 437de7e: ``make THREADS=6 final revb metal-eco revb-metal-eco``, the four
  layouts of release 1.1;
- 803c54d: ``make THREADS=6 final revb``, the two layouts of release 1.0.

Both builds ended without error, from the RTL to the GDS of every level, in
about two and a half minutes.

2 Comparison
============

Each rebuilt layout was compared with the one that its release run left:
run 008 for release 1.1 and run 005 for release 1.0.

=================================  ==========================  ==========================
Layout                             Final DEF                   GDS
=================================  ==========================  ==========================
1.1 ``ccl``                        byte for byte               equal
1.1 ``ccl_revb``                   byte for byte               equal
1.1 ``ccl_metal_eco``              byte for byte               equal
1.1 ``ccl_revb_metal_eco``         byte for byte               equal
1.0 ``ccl``                        byte for byte               equal
1.0 ``ccl_revb``                   byte for byte               equal
=================================  ==========================  ==========================

The GDS files differ only in the date fields of their library and structure
headers. They were compared record by record with those two record types
left out, and every other record is equal.

3 Not run
=========

The sign-off was not run again on these layouts. Their verdicts are those
of runs 005 and 008. The locked copy of the bench is now that of release
1.1, and three files under tb/ differ between 803c54d and 437de7e, so
release 1.0's commit would not pass today's lock check; it was not run.
