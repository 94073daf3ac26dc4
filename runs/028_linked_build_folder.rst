.. ============================================================================
.. 028_linked_build_folder.rst : square checks under a linked build folder
.. ============================================================================

===================================
028 Square checks, linked build/
===================================

1 Defect
========

A fresh clone of commit 498c19a, whose build/ was a link to an empty folder
outside the checkout, ran ``make signoff`` to exit status 2 after 116
minutes. All ten levels gave SIGNOFF PASS with the figures of run 027, and
every own check passed but two: ``scan-shift-square`` and
``reset-x-square``. Both link the square's final netlist under a name of
its own as build/checks/ccl_square.v, and flow/square.mk wrote the link as
``../../build/square/final/ccl.v``. That path counts from the folder that
holds the link. It resolves only when build/ is a real folder inside the
checkout, or when the linked folder happens to have a sibling named build.
Run 027's clone had a real build folder, so the release run passed.

2 Reproduction
==============

A clone of 498c19a with build/ linked to a folder under /var/cache, named
so that no sibling build/ exists, and with the square's release 1.5 layout
copied in, ran ``make scan-shift-square reset-x-square``:

.. code-block:: text

   ln -sfn ../../build/square/final/ccl.v build/checks/ccl_square.v
   scripts/check_scan_shift.sh build/checks/ccl_square.v build/square/logs/5_place.log
   check_scan_shift FAIL: missing /work/defect/build/checks/ccl_square.v
   make: *** [flow/square.mk:65: scan-shift-square] Error 1

A first attempt with the linked folder named build under /var/cache passed,
since the relative link then reached a sibling folder of that name. It
proved nothing about the square's netlist and is not counted.

3 Fix
=====

Both targets now write the link with the netlist's absolute path
(``$(abspath ...)``), which resolves wherever build/ lies. The targets of
the 1024-word derivative are written the same way. The same clone with the
fixed flow/square.mk gave:

.. code-block:: text

   ln -sfn /work/defect/build/square/final/ccl.v build/checks/ccl_square.v
   TRACE PASS: 8 chains, 2984 of 2984 flops
   SCAN PASS: 8 chains, 2048 shift cycles of 40 ns
   check_scan_shift PASS: chains of 355 355 355 355 355 355 356 498 flops, 2984 of 2984 flops on chains, 1.6 s
   check_reset_x PASS: netlist and RTL known after reset, 0.4 s

No other own check writes a relative link; the makefiles were searched
for ``ln -s`` and for paths that climb out of build/. Every later release
run uses a fresh clone under /work, so that the lock check applies, with
build/ a link to an empty folder elsewhere.
