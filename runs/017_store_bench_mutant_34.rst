.. ============================================================================
.. 017_store_bench_mutant_34.rst : store check against mutant 34 on release 1.3
.. ============================================================================

=======================================
017 Store check against mutant 34
=======================================

1 Cause
=======

Mutant 34 survives the sign-off bench on the release 1.3 RTL. It inverts
bit 0 of ``memory_bank`` in the label store at the output of its flops, so
banks 0 and 1, 2 and 3, and 4 and 5 trade places at every write and read
alike, and no port shows it. The label store check of ``make bench-store``
had been seen to catch it on the release 1.2 RTL only, on the mutants'
netlist of that release's sign-off run, and the Makefile had no way to run
the check with one mutant applied.

2 Run
=====

The mutant list of ``make bench BENCH_THREADS=2`` on the release 1.3 RTL
(commit 2d86db0) gave mutant 34 as ``u_label_store.memory_bank[0]
inverted``, at the Q pin of the register, with 26 of 30 and 17 of 20 mutants
caught and the survivors 2, 13, 24, 34, 91, 105 and 106. The same change is
now a patch of the RTL in tests/store/mutant_34. ``make bench-store
STORE_MUTANT=N`` copies the sources to build/tests/store_mutant_N, applies
the patches of tests/store/mutant_N there, and runs the store check on the
copy. It passes only if a run fails with the usual closing count, so a copy
that does not build is not taken for a catch.

The run was::

    make bench-store STORE_MUTANT=34 BENCH_THREADS=2 THREADS=2

Each of the three runs had ``+verilator+rand+reset+2 +verilator+seed+7
+period_ns=10`` after its own plusargs, ``+test=workload``, ``+test=random
+seed=1 +hclk_ns=19.7`` and ``+test=forwarding +seed=9``. The target
printed::

    FAIL +test=workload: STORE FAIL: 2 faults
    FAIL +test=random +seed=1 +hclk_ns=19.7: STORE FAIL: 2 faults
    FAIL +test=forwarding +seed=9: STORE FAIL: 2 faults
    0 passed, 3 failed

The workload run's log held::

    BENCH PASS
    STORE bank 0: 6144 accesses, expected 6144
    STORE bank 1: 6144 accesses, expected 6144
    STORE bank 2: 6144 accesses, expected 6144
    STORE bank 3: 6144 accesses, expected 6144
    STORE bank 4: 2052 accesses, expected 6144
    STORE bank 5: 6144 accesses, expected 2052
    STORE FAIL: 2 faults

3 Result
========

The store check catches mutant 34 on the release 1.3 RTL. The bench itself
passed every run with the mutant, and ``make bench-store`` without a mutant
passed all three runs on the same tree. The accesses of banks 4 and 5 are
given in the following table, mutant first and unpatched RTL second.

===========  ==================  ==================
Run          Bank 4              Bank 5
===========  ==================  ==================
workload     2,052 and 6,144     6,144 and 2,052
random1      2,736 and 8,192     8,192 and 2,736
forwarding   2,736 and 8,192     8,192 and 2,736
===========  ==================  ==================

The new target was seen to fail on three faulty inputs, each in a
temporary folder beside the patch: a patch that leaves the function as it
is (``3 passed, 0 failed``, then ``mutant 99 not caught``), a patch that
does not compile (``build failed``, then ``mutant 98 not caught``) and a
folder with no patch (``no patch in tests/store/mutant_97``).

4 Not checked
=============

The check ran on the patched RTL, not on the mutants' netlist of the
sign-off command. Banks 0 to 3 are also swapped, but each of them has the
same share, so the check sees only the swap of banks 4 and 5. Mutant 34
still survives the sign-off bench, the store check does not count at a
release, and ``make ci`` runs ``make bench-store`` without a mutant.
