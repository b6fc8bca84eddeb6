===========================================
R08 and R09: both levels from an empty build
===========================================

R08 rebuilt both levels from a clean clone of commit 7a764f2 with ``build/`` an empty folder, and
signed each off whole: ``make signoff-all THREADS=8 SIGNOFF_FLAGS=--record``. The make target runs
the partition to GDS and its sign-off, the partition's views, the top to GDS and its sign-off, and
the project's own checks. Every layout stage and every sign-off run used 8 threads on a 15-core
machine. The record (``runs/signoff.csv``) was renewed by that run and committed as 7d6476d.

R09 ran ``signoff run --release`` on each level in the same build, at commit 7d6476d, with the
pending list empty. Between R08 and R09 only the views rules, CI and documents changed, and no
layout stage was redone (each stage's stamp holds the sums of its inputs).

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
   * - R08
     - ``pfc_antenna``
     - SIGNOFF PASS, 28 checks (record renewed, so not judged)
     - +78.6
     - +10.1
     - 0.23%
     - 9.14 mW
   * - R08
     - ``yass_pfc``
     - SIGNOFF PASS, 29 checks (record renewed, so not judged)
     - +171.1
     - +6.9
     - 1.69% (VSS 1.55%)
     - 96.8 mW
   * - R09
     - ``pfc_antenna``
     - SIGNOFF PASS, 29 checks, ``--release``
     - +78.6
     - +10.1
     - 0.23%
     - 9.14 mW
   * - R09
     - ``yass_pfc``
     - SIGNOFF PASS, 30 checks, ``--release``
     - +171.1
     - +6.9
     - 1.69%
     - 96.8 mW

Against R07 the top gained 57 ps of setup slack and 0.9 ps of hold slack, and its IR drop fell from
1.97% to 1.69% with the soft-bit banks' own grid (``ir_margin.rst``). The partition's layout is
the same as R05's, DEF line for line, now that its outline stands in numbers. No check failed in either
run, so nothing was burned down or left pending.

Wall time
=========

Stage times are the layout tool's and synthesis's own, from the ``/usr/bin/time`` line that ends each
stage's log. Sign-off times are from the run's start to its verdict.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``pfc_antenna`` (s)
     - ``yass_pfc`` (s)
   * - synthesis
     - 2.6
     - 7.3
   * - floorplan, power grid, scan swap
     - 1.2
     - 2.9
   * - placement, scan stitching
     - 4.0
     - 14.1
   * - clock tree and repair
     - 8.2
     - 18.8
   * - global and detailed route, repair
     - 8.8
     - 24.5
   * - ECO on extracted wires
     - 5.7
     - 
   * - final (fill, extraction, reports)
     - 3.5
     - 5.9
   * - GDS
     - 5.8
     - 14.7
   * - timing views, three sessions
     - 4.4 (placed) and 6.9 (final)
     - 
   * - sign-off, R08 (whole, ``--record``)
     - 455
     - about 2,330
   * - sign-off, R09 (``--release``)
     - 794 (4 threads, beside the top's run)
     - 2,289
   * - own checks, R08 (15 of them)
     - 65 for both levels
     -

``make signoff-all`` took 2,966 s in all. The top's sign-off time is that total less the other
steps. Its longest checks were DRC (2,334 s from the run's start), mutants (1,816 s) and the IR
analysis (936 s), which run side by side. The views of both levels (the new rules, eleven files a
level) took 63 s at commit 7d6476d.

.. code-block:: text

   SIGNOFF PASS pfc_antenna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS yass_pfc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   15 passed, 0 failed
   2965.74 s wall
