=====================================================
tile-release-1, top-release-1, handoff-1: release 1.0
=====================================================

Release 1.0 is commit 3a370b8. Its layouts are tile-route-8 and
top-route-24, built by the flow of commit 51e0d34 and unchanged since:
every later commit changes documents and run records only.

1. Release runs
===============

The sign-off command ran whole with ``--release`` on the working build,
whose DEFs are the same as those of the clean clone of make-signoff-2,
first on the tile and then on the top, with 14 threads. A release run
compares its figures with runs/signoff.csv (written by make-signoff-2)
and allows no open item. ``signoff/pending`` is empty.

.. code-block:: text

   SIGNOFF PASS vce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       18 of 18 items passed (tile), 19 of 19 (top)

.. list-table:: Release runs
   :header-rows: 1
   :widths: 22 18 20 40

   * - Run
     - Commit
     - Time
     - Verdict
   * - tile-release-1
     - 1f3fa3a
     - 22 min 5 s
     - SIGNOFF PASS, 28 checks passed, the record among them
   * - top-release-1
     - 3a370b8
     - 38 min 23 s
     - SIGNOFF PASS, 30 checks passed, the record among them

The two commits differ from each other, and from 51e0d34, in documents
and run records only. ``make signoff`` on a clean clone of 51e0d34
passed (make-signoff-2, runs/hold_closure.rst), and so did the project's
own checks (own-checks-9) and their planted faults (own-faults-3).

2. Hand-off files
=================

``make handoff`` at commit 3a370b8 (handoff-1) wrote the files below into
``build/handoff``, with ``MANIFEST`` giving each file's SHA-256 checksum
under the commit. The same target in the clean clone of 51e0d34 gave the
same checksums for every file but the two GDS files, which differ only
in the time stamps of their library and cell records.

.. list-table:: Hand-off files of each level (LEVEL is vce_tile or vce_top)
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout (the top's with the tiles merged)
   * - ``LEVEL.odb``, ``LEVEL.def``
     - Routed database and DEF
   * - ``LEVEL.lef``
     - Abstract view
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing models, one session a corner
   * - ``LEVEL.v``
     - Routed netlist
   * - ``LEVEL.spef``
     - Extracted parasitics
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of each mode

The IR maps at 1.25 times virus power (doc/images) and the power figures
of the documents come from the whole runs of make-signoff-2
(tile-signoff-3, top-signoff-3), on the same layouts.

3. Not run
==========

The release runs were not repeated on a clean clone: make-signoff-2 ran
the same checks there without ``--release``, since the sign-off command
writes a record only in a run of its own.
