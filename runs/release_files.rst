Release 1.1's build files
=========================

Since the SPI input constraints and the RTL changed for the revision (commits 88a8b30 and later), the head no longer
holds release 1.1's build: release 1.1 builds at commit 37a0519. ``make release-files`` and ``make signoff-1.1`` are
gone from the Makefile and from CI, and ``releases/1.1/`` with its manifest stays in the tree for reference. The run
below describes the check as it stood before.

Release 1.1 (commit 37a0519) builds release 1.0 from its sources and then its first ECO on that database. Its
build reads 129 files: the Makefile, ``design.json``, the RTL, the flow scripts, constraints and configuration, the
ECO's patch, the scripts, the tests, the bench, the model and the sign-off configurations. ``scripts/release_files.sh
manifest`` listed them from the commit with the SHA-256 of each (``releases/1.1/files.sha256``). Where the head has
changed a file for the revision, the released content is kept under ``releases/1.1/`` at the same path: the Makefile,
``design.json``, ``scripts/own_checks.sh`` and the RTL of ``lbuf``, ``lbuf_bank`` and ``pxr_core``.

``scripts/release_files.sh check`` compares each listed file, at its place in the head or under ``releases/1.1/``,
with the manifest, and fails on a missing or changed file; CI runs it (``make release-files``). On the head of
commit 591c783 it passed, and on a clone of that commit with one line added to ``flow/mode_hold.tcl`` it failed:

.. code-block:: text

   release files: PASS, 129 files equal commit 37a0519

   release files: changed flow/mode_hold.tcl
   release files: FAIL, 1 of 129 files differ from commit 37a0519      (exit 1)

``make signoff-1.1`` runs ``scripts/release_files.sh copy build/release_1_1``, which checks the files again and lays
them out as a project of their own, with the specification, the interface, the run table and the open items of the
head beside them, and then runs that project's own ``make signoff``. A layout made so equals the release 1.1 run's
clone in its RTL, Makefile and flow scripts (``diff -r``), and ``make -n signoff`` there starts with release 1.0's
layout. The whole target was not run in this session. Its sign-off runs read no locked folder, so their ``lock``
check is not applicable there, where the release 1.1 run's passed.
