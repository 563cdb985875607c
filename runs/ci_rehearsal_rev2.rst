CI rehearsal of the revision
============================

CI now runs on the revision: ``make ci`` takes the model's self-test, the check of release 1.1's build files, the
sign-off checks that need only the sources on ``pxr_chip_rev2``, the revision's flow through global placement with its
constraint, floorplan and scan checks and the early sign-off run, and the four-state check of the revision's
synthesized netlist. ``.ci/run`` ran it on a clean clone of commit 74b26d2 with an empty ``HOME`` and
``NUM_CORES=2``, beside a detailed routing on thirteen threads, from 13:19 to 13:48 UTC, and exited 0:

.. code-block:: text

   release files: PASS, 129 files equal commit 37a0519
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 262 s
   PASS  bench        17 of 17 items passed, 268 s
   PASS  mutants      2 of 2 items passed, 1032 s
   constraints: every endpoint is constrained
   PASS  exceptions   3 of 3 items passed, 143 s
   PASS  sdc          34 of 34 items passed, 143 s
   PASS  constrained  26 of 26 items passed, 143 s
   check: every floorplan and scan check passed
   fourstate: 2132 checks, 0 failed

The mutant check leaves the five survivors that release 1.1's bench left (runs/mutants_missed_count.rst), one of them
now at ``rtl/lbuf_bank.sv:66``, the revision's copy of the same line. A rehearsal of commit b3c970b before it failed
in global placement only because that placement was stopped by hand.

Repeated on commit c924701
--------------------------

After the RTL mends, the BIST fault check and the test-mode window of the SPI inputs, ``.ci/run`` ran on a clean
clone of commit c924701 with an empty ``HOME`` and three threads, and exited 0 in about 21 minutes. The clone had no
``../shared/lock`` beside it, so the lock check read N/A; the other checks passed as above (bench 17 of 17, coverage,
mutants, the BIST fault check's 19 runs, the flow to global placement with its checks and the early sign-off run,
four-state).
