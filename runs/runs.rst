====
Runs
====

One row for each run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and 35 ps setup uncertainty; before the clock tree the clocks are ideal. Area is the
standard-cell area reported by the stage. A record of each run is in the file named in the last
column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - R01
     - both
     - synthesis
     - +96 / +54
     - 0
     - n/a
     - n/a
     - n/a
     - 2,239 / 22,940
     - first_synthesis.rst
   * - R02
     - ``pfc_antenna``
     - global placement
     - +14.5
     - 0
     - +12.1
     - n/a
     - n/a
     - 2,381
     - partition_placed.rst
   * - R03
     - ``yass_pfc``
     - global placement
     - +32.7
     - 0
     - +22.3
     - n/a
     - n/a
     - 41,316 (with partitions)
     - top_placed.rst
   * - R04
     - ``pfc_antenna``
     - sign-off (OPEN, record only)
     - +79
     - 0
     - +10
     - 0
     - 0
     - 1,029 (cells)
     - partition_signoff.rst
   * - R05
     - ``pfc_antenna``
     - sign-off, SIGNOFF PASS
     - +79
     - 0
     - +10
     - 0
     - 0
     - 1,029 (cells)
     - signoff_pfc_antenna.txt
   * - R06
     - ``yass_pfc``
     - sign-off, every check passed but ``levels`` (rerun passes)
     - +114
     - 0
     - +6
     - 0
     - 0
     - 4,697 (cells)
     - signoff_yass_pfc.txt, top_signoff.rst
   * - R07
     - ``yass_pfc``
     - sign-off, SIGNOFF PASS
     - +114
     - 0
     - +6
     - 0
     - 0
     - 4,697 (cells)
     - signoff_yass_pfc.txt, top_signoff.rst
   * - T1 to T3
     - ``yass_pfc``
     - routed trials of the soft-bit banks' grid; sign-off ``ir`` only on T3
     - +168
     - 0
     - +7
     - 0
     - 366, 369, 0 (router)
     - 41,785
     - ir_margin.rst
   * - R08
     - both
     - from an empty build, ``make signoff-all`` with ``--record``; SIGNOFF PASS at both levels
     - +79 / +171
     - 0
     - +10 / +7
     - 0
     - 0
     - 1,029 / 4,678 (cells)
     - release.rst, flat_hold.rst
   * - R09
     - both
     - ``signoff run --release`` on the R08 build; SIGNOFF PASS at both levels
     - +79 / +171
     - 0
     - +10 / +7
     - 0
     - 0
     - 1,029 / 4,678 (cells)
     - release.rst, signoff_pfc_antenna.txt, signoff_yass_pfc.txt
   * - T4
     - ``yass_pfc``
     - laid out again from the clock tree on the new partition models; sign-off beside the partition's
       (``levels`` and ``power`` read no partition run), own checks 17 of 17
     - +159
     - 0
     - +4
     - 0
     - 0
     - 4,688 (cells)
     - timing_models.rst, release_1_0_1.rst
   * - R10
     - both
     - from an empty build, ``make signoff`` with ``--record``; SIGNOFF PASS at both levels, own
       checks 16 of 17 (``check_views`` read-back 2.18 ps at TT)
     - +79 / +139
     - 0
     - +10 / +7
     - 0
     - 0
     - 1,029 / 4,711 (cells)
     - release_1_0_1.rst, timing_models.rst
   * - R11
     - both
     - ``signoff run --release`` on the R10 build; SIGNOFF PASS at both levels
     - +79 / +139
     - 0
     - +10 / +7
     - 0
     - 0
     - 1,029 / 4,711 (cells)
     - release_1_0_1.rst
   * - R12
     - both
     - from an empty build, ``make signoff`` with ``--record``; the same layouts as R10; SIGNOFF PASS at both levels, own checks 17 of 17
     - +79 / +139
     - 0
     - +10 / +7
     - 0
     - 0
     - 1,029 / 4,711 (cells)
     - release_1_0_1.rst
   * - R13
     - both
     - ``signoff run --release`` on the R12 build; SIGNOFF PASS at both levels
     - +79 / +139
     - 0
     - +10 / +7
     - 0
     - 0
     - 1,029 / 4,711 (cells)
     - release_1_0_1.rst, signoff_pfc_antenna.txt, signoff_yass_pfc.txt
   * - T5 to T14
     - both
     - trial layouts for release 1.1 (macro clock gates, noise cures off, hold on extracted wires,
       port buffers at their pins); T6 signed off whole at both levels, failing ``electrical`` at
       the top on four hold cells
     - +120 / +154 (T6)
     - 0
     - +11 / +5 (T6)
     - 0
     - 0
     - 1,025 / 4,004 (cells, T6)
     - release_1_1.rst
   * - R14
     - both
     - from an empty build, ``make signoff`` with ``--record`` at commit 7e3b801; SIGNOFF PASS at
       both levels, own checks 17 of 17
     - +120 / +145
     - 0
     - +11 / +5
     - 0
     - 0
     - 1,010 / 3,919 (cells)
     - release_1_1.rst, breakdown.rst
   * - R15
     - both
     - ``signoff run --release`` on the R14 build at commit a675138; SIGNOFF PASS at both levels
     - +120 / +145
     - 0
     - +11 / +5
     - 0
     - 0
     - 1,010 / 3,919 (cells)
     - release_1_1.rst, signoff_pfc_antenna.txt, signoff_yass_pfc.txt
   * - T15 to T18
     - ``yass_pfc_one_lane``
     - trial layouts of the one-lane top to routing (bank1 mirrored: no pin access; bank1 upright at
       three places and two die heights: a short at ``rdata_out[0]``; T18 with V4 obstructions over
       the banks' pins next to a supply rail: routed clean)
     - +120 (T18, routed)
     - 0
     - -47 (T18, before the ECO stage)
     - 0
     - 0 (T18)
     - n/a
     - release_1_2.rst
   * - R16
     - all three
     - from an empty build, ``make signoff`` with ``--record`` at commit 1e03639; SIGNOFF PASS at all
       three levels, own checks 25 of 27 (one-lane flat hold at FF -1.0 ps, one-lane views 2.6 ps
       from sign-off at the same scan input)
     - +123 / +147 / +117
     - 0
     - +10.6 / +10.0 / +7.5
     - 0
     - 0
     - 1,012 / 4,047 / 3,732 (cells)
     - release_1_2.rst
   * - R17
     - all three
     - from an empty build, ``make signoff`` with ``--record`` at commit b94baf4 (one-lane hold margin
       12 ps); SIGNOFF PASS at all three levels, own checks 27 of 27, 3,491 s
     - +123 / +147 / +117
     - 0
     - +10.6 / +10.0 / +14.4
     - 0
     - 0
     - 1,012 / 4,047 / 3,841 (cells)
     - release_1_2.rst, breakdown.rst
   * - R18
     - all three
     - ``signoff run --release`` on the R17 build at commit 8b47f27, each level with its own output
       folder; SIGNOFF PASS at all three levels (28, 29 and 29 checks; ``lock`` not applicable in
       that clone, ``signoff lock`` passed at 8b47f27)
     - +123 / +147 / +117
     - 0
     - +10.6 / +10.0 / +14.4
     - 0
     - 0
     - 1,012 / 4,047 / 3,841 (cells)
     - release_1_2.rst, signoff_pfc_antenna.txt, signoff_yass_pfc.txt, signoff_yass_pfc_one_lane.txt
   * - R20a to R20h
     - all three
     - ``make final`` in the working build while the causes of hold were fixed (trials in the record);
       R20h: slack, parasitics and routing checks of sign-off pass at both tops
     - +105 / +170 / +198 (R20h, sign-off)
     - 0
     - +5.9 / +3.5 / +3.7 (R20h, sign-off)
     - 0
     - 0
     - hold cells 103 / 233 / 220
     - release_1_3.rst
   * - R21
     - all three
     - from an empty build, ``make signoff`` with ``--record`` at commit e7bce10; SIGNOFF PASS at all
       three levels (28, 29, 29 checks), own checks 27 of 27, 3,070 s
     - +105 / +170 / +198
     - 0
     - +5.9 / +3.5 / +3.7
     - 0
     - 0
     - 983 / 3,811 / 3,528 (cells)
     - release_1_3.rst, breakdown.rst
   * - R22
     - all three
     - a clone of commit 1ae5ffb that finds the lock, all three levels rebuilt from an empty build at
       ``THREADS=8``, then ``signoff run --release`` at each level with its own output folder under
       ``build/release/``; SIGNOFF PASS at the partition (29 checks, ``lock`` passed) and the
       two-lane top (30 checks); SIGNOFF FAIL at the one-lane top on ``levels`` and ``record``,
       because it did not find the partition's run there (chip power 14.68 mW without the
       partitions); every other figure equal to R21's
     - +105 / +170 / +198
     - 0
     - +5.9 / +3.5 / +3.7
     - 0
     - 0
     - 983 / 3,811 / 3,528 (cells)
     - release_1_3.rst, signoff_pfc_antenna.txt, signoff_yass_pfc.txt
   * - R22b
     - partition, one-lane top
     - on R22's build, the partition's ``signoff run --release`` again under ``build/signoff/``, where
       the sign-off command looks for a partition's run, then the one-lane top's (``-j 8``); SIGNOFF PASS at
       both (29 and 30 checks)
     - +105 / +198
     - 0
     - +5.9 / +3.7
     - 0
     - 0
     - 983 / 3,528 (cells)
     - release_1_3.rst, signoff_yass_pfc_one_lane.txt
   * - R23
     - all three
     - ``make release THREADS=4`` at commit f38fbbe on R22's build: the partition's release run under
       ``build/signoff/``, then both tops side by side; SIGNOFF PASS at all three levels (29, 30
       and 30 checks, ``lock`` and ``levels`` passed), 2,255 s
     - +105 / +170 / +198
     - 0
     - +5.9 / +3.5 / +3.7
     - 0
     - 0
     - 983 / 3,811 / 3,528 (cells)
     - release_1_3.rst
   * - R24
     - all three
     - ``make hold-trace THREADS=4`` at commit ef3035b on R22's build: hold cells 103 / 233 / 220 by
       class, cause and stage; partition outputs 197 and 167 at the tops
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - hold_trace_release_1_3.rst
   * - R25a to R25f
     - all three
     - ``make final`` in the working build while the spare plan was set (record); R25e: the trial on
       R25d's two-lane top with its seven sign-off checks passed
     - +118 / +159 / +139 (R25f, flow)
     - 0
     - +5.7 / +5.1 / +5.1 (R25f, flow)
     - 0
     - 0
     - clusters 8 / 47 / 49 (R25f)
     - release_1_4.rst
   * - R26
     - all three
     - from an empty build, ``make signoff`` with ``--record`` at commit b37c220, clusters placed
       after global placement; SIGNOFF PASS at all three levels, own checks 33 of 33, 2,839 s;
       chip power 81.180 and 81.389 mW and 353 one-lane hold cells over their targets
     - +122 / +171 / +127
     - 0
     - +4.8 / +4.2 / +4.0
     - 0
     - 0
     - 996 / 3,887 / 3,628 (cells)
     - release_1_4.rst
   * - R26t
     - two-lane top
     - the metal-only trial on R26's base: 10 nets rerouted, seven trial checks passed (2,121 s at
       ``-j 3``)
     - +171
     - 0
     - +4.2
     - 0
     - 0
     - no cell changed
     - trial_eco_1_4.rst
   * - R27
     - all three
     - from an empty build, ``make signoff`` with ``--record`` at commit 4ff2ae4, clusters after the
       tree; SIGNOFF PASS at all three levels, own checks 32 of 33 (the one-lane top's views 2.74 ps
       from sign-off at TT), 2,517 s; R27b: views for each corner, check passed
     - +127 / +169 / +147
     - 0
     - +5.9 / +3.7 / +3.3
     - 0
     - 0
     - 996 / 3,888 / 3,591 (cells)
     - release_1_4.rst
   * - R28
     - all three
     - from an empty build, ``make signoff`` with ``--record`` at commit 8b8a447 (the release's
       run); SIGNOFF PASS at all three levels (28, 29, 29 checks), own checks 33 of 33, 2,480 s;
       digests equal R27's
     - +127 / +169 / +147
     - 0
     - +5.9 / +3.7 / +3.3
     - 0
     - 0
     - 996 / 3,888 / 3,591 (cells)
     - release_1_4.rst, breakdown.rst
   * - R29
     - two-lane top
     - the metal-only trial on R27's build (R28's base): 10 nets rerouted, no cell changed, seven
       trial checks passed (2,246 s at ``-j 3``)
     - +169
     - 0
     - +3.7
     - 0
     - 0
     - no cell changed
     - trial_eco_1_4.rst
   * - R30
     - all three
     - ``make release THREADS=6`` on R28's build at commit ea1bb9c in a clone beside the lock: the
       partition's release run under ``build/signoff/``, then both tops side by side; SIGNOFF PASS
       at all three levels (29, 30 and 30 checks, ``lock`` and ``levels`` passed), 1,895 s
     - +127 / +169 / +147
     - 0
     - +5.9 / +3.7 / +3.3
     - 0
     - 0
     - 996 / 3,888 / 3,591 (cells)
     - release_1_4.rst, signoff_pfc_antenna.txt, signoff_yass_pfc.txt, signoff_yass_pfc_one_lane.txt
   * - R31
     - two-lane top
     - ``make base-rebuild COMMIT=8b8a447 LEVEL=yass_pfc``: the partition and the top rebuilt in a
       clone at six threads, all three digests equal to the record (108 s); R31b, against a record
       holding R26's digests for that commit, stopped on ``placement`` and ``gds_base``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_4.rst
   * - R32
     - two-lane top
     - working runs of the metal-only stage on a copy of R28's build: the first patched layout failed
       sign-off's ``parasitics`` and ``routing`` on lane 0's new enable (design review EC-5, EC-6);
       routed on M2 and M3 alone, lane 1 left a joint of abutting patches and an open in
       extraction; the base's guard seen to fail on a comment added to the clone's partition
       settings, ``make signoff THREADS=4`` seen to stop
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_4_1.rst
   * - R33
     - all three
     - ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 56ad768 with an empty build: every
       level equal to the base record (21 digests each, the two-lane base before the patch), SIGNOFF
       PASS at all three levels (28, 30 with ``frozen``, 29 checks), own checks 39 of 39, 54 minutes
     - +127 / +169 / +147
     - 0
     - +5.9 / +3.7 / +3.3
     - 0
     - 0
     - 996 / 3,888 / 3,591 (cells)
     - release_1_4_1.rst
   * - R34
     - all three
     - ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of f8de0f1 with an empty build:
       figures equal to R33's, SIGNOFF PASS at all three levels, own checks 42 of 43 (the
       transcript compare's output folder was missing in a fresh build), 51 minutes
     - +127 / +169 / +147
     - 0
     - +5.9 / +3.7 / +3.3
     - 0
     - 0
     - 996 / 3,888 / 3,591 (cells)
     - release_1_4_1.rst
   * - R35
     - all three
     - ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 59ab3f6 with an empty build, the
       record run of release 1.4.1: figures equal to R33's, SIGNOFF PASS at all three levels (28,
       30 with ``frozen``, 29 checks), own checks 43 of 43, 51 minutes
     - +127 / +169 / +147
     - 0
     - +5.9 / +3.7 / +3.3
     - 0
     - 0
     - 996 / 3,888 / 3,591 (cells)
     - release_1_4_1.rst, signoff.csv
   * - R37
     - all three
     - ``make release`` on R35's build at commit 59ab3f6 in a clone beside the lock: SIGNOFF PASS at
       all three levels (29, 31 and 30 checks, ``lock`` and ``levels`` passed, ``frozen`` at the
       two-lane top), 1,373 s
     - +127 / +169 / +147
     - 0
     - +5.9 / +3.7 / +3.3
     - 0
     - 0
     - 996 / 3,888 / 3,591 (cells)
     - release_1_4_1.rst, signoff_pfc_antenna.txt, signoff_yass_pfc.txt, signoff_yass_pfc_one_lane.txt
   * - R36
     - two-lane RTL
     - ``make equivalence-read-end`` in the working tree (RTL of 29d0c4f, script of 6f1411f), 6
       minutes: the masked versions proved equal, both broken copies found to differ, the unmasked
       check reported with the four read-enable points
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_4_1.rst, ``tools/eqcheck/read_end_verdicts.txt``
   * - R38
     - all three
     - the partition and the two-lane top rebuilt at commit 586c23e (release 1.4.1's flow) with an
       empty build, the base in a clone of 8b8a447, every recorded digest matched; the layouts that
       R39 times and the patched top's six changed layers of the base record
     - as R35
     - 0
     - as R35
     - 0
     - n/a
     - 996 / 3,888 (cells)
     - release_1_5.rst, base_digest.txt
   * - R39
     - all three
     - ``make timing-at-period`` on R38's layouts at 1.0 ns and at 1.176 ns (+127.27 / +168.58 /
       +127.13 ps, the release's figures): 58, 2 and 468 failing endpoints
     - -48.7 / -7.4 / -48.9 (flat)
     - -1,173 / -14 / -9,453
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_5.rst
   * - R40
     - ``pfc_antenna_1ghz``, ``yass_pfc_1ghz``
     - the 1 GHz levels synthesized for 1.0 ns with the 850 MHz settings; the partition's sign-off
       failed port skew (55.6 ps against 50 ps)
     - +71.9 / +89.0 (flow)
     - 0
     - +6.3 / +5.1 (flow)
     - 0
     - 0
     - 1,020 / n/a
     - release_1_5.rst
   * - R41
     - ``pfc_antenna_1ghz``, ``yass_pfc_1ghz``
     - one bank launch buffer, the top's partition pins balanced on the output registers; both
       sign-offs failed only ``record`` (and the top ``levels``)
     - +74.3 / +40.1
     - 0
     - +5.2 / +3.9
     - 0
     - 0
     - 1,016 / 3,950 (cells)
     - release_1_5.rst
   * - R42
     - ``pfc_antenna_1ghz``, ``yass_pfc_1ghz``
     - the partition's budgets derived from R41's layout and the offset taken against the view,
       after the review of the grade; the partition's sign-off passed, the top's failed only
       ``record`` (and power, IR and ``levels`` beside the partition's run, which passed alone);
       spare reach (27.3 um) and flat timing (-16.9 ps at SS) failed at the top
     - +72.4 / +27.9
     - 0
     - +5.1 / +3.6
     - 0
     - 0
     - 1,026 / 3,957 (cells)
     - release_1_5.rst
   * - R43
     - ``yass_pfc_1ghz``
     - the scan output buffers as spare targets and the functional scan output budget at 510 ps;
       sign-off failed only ``record``, spare reach 20.5 um, flat timing +71.4 ps
     - +71.5
     - 0
     - +3.5
     - 0
     - 0
     - 3,957 (cells)
     - release_1_5.rst
   * - R44
     - all five
     - ``make -O signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 0b8cf20 with an empty build
       beside the lock, six threads, 1 h 13 min: every level matched the base record on every
       layer (the two-lane base's clone on its own partition, 21 digests and 17 views equal), SIGNOFF
       PASS at all five (28, 28, 30, 29 and 29 checks), the 850 MHz levels' figures equal to R35's;
       own checks 59 passed, 1 failed (the wrong-commit case of ``test-base-digest``)
     - +127 / +169 / +147 / +72 / +72
     - 0
     - +5.9 / +3.7 / +3.3 / +5.1 / +3.5
     - 0
     - 0
     - 996 / 3,888 / 3,591 / 1,026 / 3,957 (cells)
     - release_1_5.rst, signoff.csv
   * - R44b
     - all five
     - ``make own-checks`` on R44's build at d41085f (the wrong-commit case fixed), and ``make
       hold-trace``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_5.rst
   * - R45
     - all five
     - ``make -O release`` on R44's build at d41085f in a clone beside the lock: SIGNOFF PASS at all
       five levels (29, 29, 31, 30 and 30 checks, ``lock``, ``levels`` and ``record`` passed,
       ``frozen`` at the two-lane top), 2,457 s
     - +127 / +169 / +147 / +72 / +72
     - 0
     - +5.9 / +3.7 / +3.3 / +5.1 / +3.5
     - 0
     - 0
     - 996 / 3,888 / 3,591 / 1,026 / 3,957 (cells)
     - release_1_5.rst, signoff_pfc_antenna.txt, signoff_pfc_antenna_1ghz.txt, signoff_yass_pfc.txt,
       signoff_yass_pfc_one_lane.txt, signoff_yass_pfc_1ghz.txt
   * - R46
     - the three tops
     - ``make final views`` at 46163a0 on an empty build, six threads (partitions equal to their
       records on all 21 digests), then a dry-run sign-off of each top: SIGNOFF PASS at the two-lane
       top (30 checks) and the 1 GHz top (30), two mutants of the join logic surviving; the one-lane
       top's flow ended at +93.5 ps
     - +166.5 / +93.5 (flow) / +76.7
     - 0
     - +2.5 / +5.1 (flow) / +4.1
     - 0
     - 0
     - 3,946 / n/a / 3,972 (cells)
     - release_1_6.rst
   * - R46b
     - ``yass_pfc_one_lane``
     - setup repair aimed at 110 ps (2f877f2); flow's final stage +130.0 ps; the dry-run sign-off
       failed ``gatesim`` on case files being rewritten and ``mutants`` (25 of 30)
     - +130.0
     - 0
     - +5.1
     - 0
     - 0
     - n/a
     - release_1_6.rst
   * - R46c
     - ``yass_pfc_one_lane``
     - ``signoff run --only mutants`` at 5b197c2, with ``enable_window``: 26 of 30 caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_6.rst
   * - R47
     - all five
     - ``make -O signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 1ebd72b with an empty build
       beside the lock, six threads, 69 min: every level equal to the base record on all 21 digests,
       SIGNOFF PASS at all five (28, 28, 29, 29 and 29 checks); own checks 55 passed, 0 failed
     - +127 / +167 / +139 / +72 / +77
     - 0
     - +5.9 / +2.5 / +1.5 / +5.1 / +4.1
     - 0
     - 0
     - 996 / 3,946 / 3,674 / 1,026 / 3,972 (cells)
     - release_1_6.rst
   * - R48
     - all five
     - ``make -O release`` on R47's build: SIGNOFF PASS at all five (29, 29, 30, 30 and 30 checks,
       ``lock`` judged), 60 min
     - as R47
     - 0
     - as R47
     - 0
     - 0
     - as R47
     - release_1_6.rst
   * - R49a
     - ``yass_pfc``, ``yass_pfc_one_lane``
     - the partition pins balanced on the partition's output registers in the dev build (5e00421):
       the two-lane top signed off with 77 hold cells and flat timing +108.9 / +2.9 ps; the one-lane
       top took 981 hold cells and was not signed off
     - +139.0
     - 0
     - +3.6
     - 0
     - 0
     - 3,908 (cells)
     - release_1_6.rst
   * - R49
     - all five
     - ``make -O signoff SIGNOFF_FLAGS=--record`` on a fresh clone of b819b2a: cut off when its
       machine shut down, before the own checks had ended; its build and log were lost, and its
       figures are not used
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_6.rst
   * - R50
     - all five
     - ``make -O signoff SIGNOFF_FLAGS=--record`` on a fresh clone of b819b2a with an empty build
       beside the lock, six threads, 66 min: every level equal to the base record on all 21 digests,
       SIGNOFF PASS at all five (28, 28, 29, 29 and 29 checks), the figures and the renewed record
       equal to those R49 had written; own checks 55 passed, 0 failed
     - +127 / +139 / +139 / +72 / +77
     - 0
     - +5.9 / +3.6 / +1.5 / +5.1 / +4.1
     - 0
     - 0
     - 996 / 3,908 / 3,674 / 1,026 / 3,972 (cells)
     - release_1_6.rst, signoff.csv
   * - R51
     - all five
     - ``make -O release`` on R50's build: SIGNOFF PASS at all five levels (29 checks at each
       partition and 30 at each top, ``lock`` judged, ``levels`` and ``record`` passed at the
       tops), 2,737 s
     - as R50
     - 0
     - as R50
     - 0
     - 0
     - as R50
     - release_1_6.rst, signoff_pfc_antenna.txt, signoff_pfc_antenna_1ghz.txt, signoff_yass_pfc.txt,
       signoff_yass_pfc_one_lane.txt, signoff_yass_pfc_1ghz.txt
   * - R52
     - the three tops
     - ``make final views`` of each top at 08f0d39 (the mended alignment check) on release 1.6's
       build, six threads, then a dry-run sign-off of each top: every check passed but ``record``
       at the two 850 MHz tops (setup slack and wire length beyond the recorded tolerance); SIGNOFF
       PASS at the 1 GHz top (30 checks)
     - +194.5 / +146.9 / +61.0
     - 0
     - +3.4 / +2.2 / +5.3
     - 0
     - 0
     - 3,917 / 3,640 / 3,987 (cells)
     - release_1_7.rst
   * - R53
     - all five
     - ``make -O signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 4a20e7b with an empty build
       beside the lock, six threads, 3,738 s: every level equal to the base record on all 21
       digests, SIGNOFF PASS at all five (28, 28, 29, 29 and 29 checks); own checks 54 passed, 1
       failed (``spare_reach`` at the two-lane top, 27.1 um)
     - +127 / +195 / +147 / +72 / +61
     - 0
     - +5.9 / +3.4 / +2.2 / +5.1 / +5.3
     - 0
     - 0
     - 996 / 3,917 / 3,640 / 1,026 / 3,987 (cells)
     - release_1_7.rst, signoff.csv
   * - R54
     - both partitions
     - ``make -O release`` on R53's build: SIGNOFF PASS at both partitions (29 checks each,
       ``lock`` judged); the top runs were stopped for the flow's mend and ran again in R56
     - as R53
     - 0
     - as R53
     - 0
     - 0
     - as R53
     - release_1_7.rst, signoff_pfc_antenna.txt, signoff_pfc_antenna_1ghz.txt
   * - R55a
     - the three tops
     - the tie cells that replace synthesized ties as spare targets (583439a), from the tree stage
       on in the dev build: the two-lane and one-lane tops gain a cluster each and pass the spare
       reach; the 1 GHz top equal to R52 on all 21 digests
     - +184.6 / +206.1 / +51.9 (flow)
     - 0
     - +5.1 / +5.1 / +5.9 (flow)
     - 0
     - 0
     - n/a
     - release_1_7.rst
   * - R55
     - the three tops, own checks of all five
     - in a fresh clone of 6e0fc46 on a copy of R53's build: the three tops laid out again, each
       equal to the base record on all 21 digests; ``make signoff SIGNOFF_FLAGS=--record`` at the two
       850 MHz tops, SIGNOFF PASS (29 checks each); own checks 55 passed, 0 failed
     - +195 / +165 / +61
     - 0
     - +4.3 / +2.3 / +5.3
     - 0
     - 0
     - 3,919 / 3,641 / 3,987 (cells)
     - release_1_7.rst, signoff.csv
   * - R56
     - the three tops
     - ``make release-top-...`` for the three tops in R55's clone beside the lock: SIGNOFF PASS at the three tops, 30 checks each with ``lock``, ``levels`` and ``record`` passed, side by side in about 25 minutes
     - as R55
     - 0
     - as R55
     - 0
     - 0
     - as R55
     - release_1_7.rst, signoff_yass_pfc.txt, signoff_yass_pfc_one_lane.txt,
       signoff_yass_pfc_1ghz.txt
   * - R57
     - the three tops
     - the mended RTL (b261b7f): the tops laid out in the dev build on R57's partitions (themselves
       rebuilt there equal to the base record, SIGNOFF PASS at both), the enable sweeps, the top case
       ``enable_races`` and the decoder unit bench on release 1.7's RTL and on b261b7f, then a
       sign-off of each top: SIGNOFF PASS at the two-lane top (30 checks); ``record`` failed at the
       one-lane top (wire length) and ``gatesim`` and ``record`` at the 1 GHz top (a case file
       rewritten under the run by the case generator; setup slack beyond the recorded tolerance)
     - +182 / +143 / +106
     - 0
     - +3.2 / +3.0 / +3.6
     - 0
     - 0
     - 3,902 / 3,655 / 3,995 (cells)
     - release_1_8.rst
   * - R58
     - all five
     - ``make -O signoff SIGNOFF_FLAGS=--record`` on a fresh clone of b49fd74 with an empty build
       beside the lock, six threads, 5,233 s (beside CI for part of it): every level equal to the
       base record on all 21 digests, SIGNOFF PASS at all five (28, 28, 29, 29 and 29 checks); own
       checks 54 passed, 1 failed (``spare_reach`` at the two-lane top, 27.1 um)
     - +127 / +182 / +143 / +72 / +106
     - 0
     - +5.9 / +3.2 / +3.0 / +5.1 / +3.6
     - 0
     - 0
     - 996 / 3,902 / 3,655 / 1,026 / 3,995 (cells)
     - release_1_8.rst
   * - R59a
     - the three tops
     - the scan output buffers as spare targets at every top (8892da3), in the dev build: the
       two-lane top reaches every target within 21.3 um (47 clusters), the one-lane top within
       19.9 um (52 clusters); the 1 GHz top equal to R57 on all 21 digests
     - +180.9 / +148.0 / +107.8 (flow)
     - 0
     - +4.8 / +5.1 / +5.1 (flow)
     - 0
     - 0
     - n/a
     - release_1_8.rst
   * - R59
     - all five
     - R58's clone updated to 5c2f362: the three tops laid out again, each equal to the base record
       on all 21 digests; ``make signoff SIGNOFF_FLAGS=--record`` at the three tops, SIGNOFF PASS
       (29 checks each); the partitions' and the tops' release runs, SIGNOFF PASS (29 and 30 checks,
       ``lock`` judged, ``levels`` and ``record`` passed at the tops); own checks 55 passed, 0 failed
     - +127 / +188 / +135 / +72 / +106
     - 0
     - +5.9 / +3.0 / +1.8 / +5.1 / +3.6
     - 0
     - 0
     - 996 / 3,902 / 3,656 / 1,026 / 3,995 (cells)
     - release_1_8.rst, signoff.csv, signoff_pfc_antenna.txt, signoff_pfc_antenna_1ghz.txt,
       signoff_yass_pfc.txt, signoff_yass_pfc_one_lane.txt, signoff_yass_pfc_1ghz.txt
