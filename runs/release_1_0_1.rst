=============================================
R10 to R13: release 1.0.1 from an empty build
=============================================

Release 1.0.1 keeps the frozen RTL and the partition's layout of release 1.0. The timing models of
both levels are written on sign-off's parasitics with the timer set as sign-off's
(``timing_models.rst``), and the top is laid out again on the partition's new models. Every run
below started from a fresh clone of the repository with ``build/`` an empty folder, as a new user
would, and used 8 threads on a 15-core machine.

- T4 laid the top out again from its clock tree on the release build, with the new partition models,
  to judge the models before a whole run. Its sign-off was run beside the partition's, which empties
  the partition's report folder, so its ``levels`` and ``power`` items read no partition run; every
  other check passed. The own checks passed 17 of 17 on it.
- R10 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit 4f2c8e0: both levels to GDS with
  their views, each signed off whole, then the own checks. Both levels gave SIGNOFF PASS. The own
  checks gave 16 passed and 1 failed: ``check_views`` read the top's functional constraints back at
  TT with 2.18 ps more setup slack than sign-off at ``scan_out[0]``, against its 2 ps bar, because
  each budget's reference pin had been chosen at the slow corner alone. The miss was entered in the
  pending list with the record (bd9d781).
- R11 ran ``signoff run --release`` on R10's build at bd9d781, the top first and the partition
  beside it with its own output folder, so that the top's ``levels`` item read R10's partition run.
  Both levels gave SIGNOFF PASS (29 and 30 checks), with the ``check_views`` row standing in the
  pending list as a project row.
- The constraints are now written with the three corners loaded, and on R10's layout they read back
  within 0.9 ps at every level, mode and corner. R12 repeated ``make signoff`` on commit 63124db.
  It rebuilt the same layouts as R10 (the same DEF files and the same record), gave SIGNOFF PASS at
  both levels and passed every own check (17 of 17) in 4,510 s.
- R13 ran ``signoff run --release`` on R12's build at commit 86a7cc5, which adds only run records to
  63124db, the top first and the partition beside it with its own output folder. Both levels gave
  SIGNOFF PASS with the pending list empty (``signoff_pfc_antenna.txt``, ``signoff_yass_pfc.txt``).

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Setup SS (ps)
     - Hold FF (ps)
     - IR drop
     - Power
     - Own checks
   * - R10
     - ``pfc_antenna``
     - SIGNOFF PASS, 28 checks (record written, so not judged)
     - +78.6
     - +10.1
     - 0.23%
     - 9.14 mW
     - 16 of 17
   * - R10
     - ``yass_pfc``
     - SIGNOFF PASS, 29 checks (record written, so not judged)
     - +138.8
     - +7.3
     - 1.69%
     - 96.97 mW
     - 16 of 17
   * - R11
     - ``pfc_antenna``
     - SIGNOFF PASS, 29 checks, ``--release``
     - +78.6
     - +10.1
     - 0.23%
     - 9.14 mW
     -
   * - R11
     - ``yass_pfc``
     - SIGNOFF PASS, 30 checks, ``--release``
     - +138.8
     - +7.3
     - 1.69%
     - 96.97 mW
     -
   * - R12
     - ``pfc_antenna``
     - SIGNOFF PASS, 28 checks (record written, so not judged)
     - +78.6
     - +10.1
     - 0.23%
     - 9.14 mW
     - 17 of 17
   * - R12
     - ``yass_pfc``
     - SIGNOFF PASS, 29 checks (record written, so not judged)
     - +138.8
     - +7.3
     - 1.69%
     - 96.97 mW
     - 17 of 17
   * - R13
     - ``pfc_antenna``
     - SIGNOFF PASS, 29 checks, ``--release``
     - +78.6
     - +10.1
     - 0.23%
     - 9.14 mW
     -
   * - R13
     - ``yass_pfc``
     - SIGNOFF PASS, 30 checks, ``--release``
     - +138.8
     - +7.3
     - 1.69%
     - 96.97 mW
     -

Against release 1.0 the top lost 32 ps of setup slack (+171.1 to +138.8 ps at SS) and gained 0.4 ps
of hold slack at FF, with the same outline, grid and IR drop. The partition's figures did not move,
and its DEF is the release's line for line. The top's model now agrees with flat timing within 3.1
ps at every port and corner, and the partition's with its own netlist within 1.4 ps.
