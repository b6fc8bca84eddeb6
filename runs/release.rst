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

The own checks on these layouts gave 16 passed and 1 failed (``check_views``: the top's Liberty
against flat timing at 26 ports at SS, up to 9.2 ps). That miss was not entered in the pending list,
so release 1.0 was not signed off as the specification now defines it. Release 1.0.1 mends it
(``release_1_0_1.rst``).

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

Views and own checks
====================

At commit 7d6476d, on the R08 layouts, ``make views`` wrote the eleven views of each level (the
partition's LEF and Liberty files came out byte for byte as the top was laid out on them), and
``make own-checks THREADS=8`` gave 16 passed, 1 failed. The failure is ``check_views``, on the top's
timing model against flat timing at SS, a listed miss:

.. code-block:: text

   PASS slack yass_pfc func SS setup: 172.2 ps from the views, 171.1 ps at sign-off (+1.11 ps, at most 2), at scan_out[6]
   PASS slack yass_pfc func FF hold: 6.8 ps from the views, 6.9 ps at sign-off (-0.11 ps, at most 2), at u_config_mac.staging_config_tag[8]$_SDFFE_PP0P_/D
   FAIL liberty yass_pfc SS setup: 422 of 430 timed ports within 5 ps of flat timing, worst scan_out[1] -6.03 ps
   FAIL liberty yass_pfc SS hold: 410 of 428 timed ports within 5 ps of flat timing, worst s_axis_tlast -9.17 ps
   16 passed, 1 failed

All 24 slack items of the views (two levels, two modes, three corners, setup and hold) lie within
1.11 ps of sign-off. At FF every port of the top's timing model is within 5 ps of flat timing. At
SS the model reads less slack than flat timing at 26 ports. On the worst, ``s_axis_tlast``, the
layout tool's timer, which writes the model, gives the path's OA33x2 cell 12.1 ps from A3 to Y
where OpenSTA gives 19.9 ps, so the model asks 9.7 ps more hold than the flat path's own delays
give. A model written with the hold uncertainty set to zero had the same tables, so the uncertainty
is not counted twice. The scan outputs reach the top's ports through the partition's timing model,
which was written on the flow's own extraction and reads about 6 ps slower than the sign-off
extraction that flat timing uses.
