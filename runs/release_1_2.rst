==========================================
T15 to R18: release 1.2, the one-lane top
==========================================

Release 1.2 adds the one-lane derivative ``yass_pfc_one_lane`` as a level of its own beside the
two-lane top, which stays as released. Both are the module ``yass_pfc``, built from the same RTL;
the one-lane design file adds the define ``YASS_PFC_ONE_LANE``, which sets ``DECODERS`` to 1. The
partition is the released one, and both tops place eight copies of the same views.

RTL and its checks
==================

- ``DECODERS`` selects the lanes in the decoder, the scheduler, the soft-bit store and the PPDU
  control (RTL commits 0610aee and c3a2732, specification, One-lane build). A review of the design
  before the RTL landed found six faults (design review, OL-1 to OL-6).
- The two-lane RTL is proved equal to release 1.1's (``runs/equivalence_release.rst``).
- The first sign-off run of the one-lane level failed ``mutants`` before drawing any mutant: with
  no mutant on, the run ``formats20`` failed on the design as the mutation step's reader builds it.
  We rebuilt that design and simulated it with monitors on the lane and the PPDU control beside the
  RTL. The lane's signals were equal cycle by cycle, but slot 1's half of the result register,
  written through a part-select indexed by the slot, stayed zero, so the HT-SIG codeword (slot 1)
  read as zero and the PPDU as non-HT. The RTL bench and gate-level simulation of the synthesized
  and final netlists were right. Commit 536c9ab writes each half in its own branch, after which the
  reader's design passed ``formats20``, ``formats320``, ``usig_subblocks``, ``workload`` and
  ``resets``.
- The unit bench of the one-lane lane failed at one seed of three (``metric clock 1 ran 10583
  times, expected 10584``). The bench counted two gate openings when a first segment's start fell
  in the cycle of an abandoned codeword's last compare in the same slot, where the gate opens once
  and the start wins. The bench now counts once for the cycle.

Floorplan
=========

The one-lane strip and die are derived from its synthesized cells (specification, Floorplan with
one lane): a 39.8 um strip and a 353.16 x 176.58 um die. The first routes failed on the soft-bit
bank that stands east of the adder tree:

- T15, bank1 mirrored top to bottom: detailed routing found no access point for 210 of its pins
  (``DRT-0073``).
- T16 and T17, bank1 upright at shares 0.54, 0.55 and 0.56 of the die width, and at a die one row
  taller: each route left the same short, ``rdata_out[0]`` of bank1 against the bank's VSS rail on
  M4 (``RCX-0577``, the extraction refused the layout). The routed DEF showed the cause: the router
  entered the pin with a via from M5 at its centre, and the via's M4 landing reached 0.061 um east,
  over the rail that starts 0.024 um beyond the pin's edge.
- T18: the floorplan puts a V4 obstruction over every signal pin of a strip macro that ends within
  0.061 um of one of the macro's own supply shapes on M4 (52 pins of each bank, none of the
  survivor memories), so that those pins are entered along M4 from outside the macro. The one-lane
  top then routed clean, and the two-lane top's slack and area at every stage came out as before
  the change.

Partition power grid
====================

The sign-off run of the one-lane top on the T18 layout failed ``drc`` on one rule, with 8 markers:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3667 s
           fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (153.01, 89.77) in
           yass_pfc, (152.97, 89.77) in yass_pfc, (153.01, 92.07) in yass_pfc and 5 more
           note: the deck ran on 130 of the die's 648 windows; --seed draws others

The markers lie in ``u_antenna3``, at the west pin edge of its estimate bank 1, every 2.304 um up
the edge. We read the partition's GDS there: an M5 strap of the partition's grid lay over the bank's
pin edge (x from 55.32 um in partition coordinates, the bank at 55.316), and its via to the bank's
VSS rail stood at 55.379 um, 39 nm from the end of the M4 wire into ``rd_out[16]`` at 55.340 um. The
same shapes are in every partition, and so in both tops of release 1.1 and 1.2. The partition's own
sign-off takes the banks as black boxes drawn from their LEF pins, and no DRC run at either level
had reported these markers before. The partition's M5 straps now start at an offset of 3.0 um instead of 0.3 um, which keeps
every strap pair at least 2.38 um from both banks' pin edges (commit cc45e0e). The partition and
both tops were laid out again on it.

One-lane hold margin
====================

R16 (``make signoff`` on a fresh clone of commit 1e03639, all three levels) gave SIGNOFF PASS at
every level, but two own checks of the one-lane top failed on one path:

.. code-block:: text

   FAIL flat_timing_yass_pfc_one_lane (10 s)
       flat FF setup slack 329.4 ps, tns 0.0 ps, hold slack -1.0 ps, propagated clocks
   FAIL check_views_yass_pfc_one_lane (199 s)
       FAIL slack yass_pfc_one_lane func FF hold: 4.9 ps from the views, 7.5 ps at sign-off (-2.60 ps,
       at most 2), at u_combine_tree.noise_sum[15][4]$_SDFFE_PP0P_/SI

The path runs from ``scan_in[9]`` through the port buffer and three hold buffers to a combining
register at the end of one of the deepest clock branches (226.5 ps at FF, against a mean of 217 ps).
Its hold budget counts from a reference register: flat timing took one inside ``u_antenna2``
(182.8 ps), sign-off one of the top's, and the flow's own timing kept 10 ps on the path. With the
ECO stage's hold margin of 5 ps nothing covered the spread between the three. The one-lane top now
repairs hold to 12 ps (commit b94baf4). On the same layout that stage took the top's hold cells from
2,834 to 4,223, and flat timing then read +10.6 ps at FF, its worst path inside a partition. A
margin on the scan-input paths alone was not tried.

The first try of R16 signed off the partition alone: make applies no pattern rule to a phony target,
so both tops' targets did nothing. The rule is now a static pattern (commit 1e03639).

Runs
====

- R16 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of commit 1e03639
  with an empty ``build/``: SIGNOFF PASS at all three levels, and 25 of 27 own checks (the two
  misses above).
- R17 ran the same on a fresh clone of commit b94baf4: SIGNOFF PASS at all three levels (27, 28 and
  28 checks, the record rewritten) and every own check passed (27 passed, 0 failed), in 3,491 s.
  ``runs/signoff.csv`` is R17's record. The layouts are the same as R16's but for the one-lane top
  from its ECO stage on.
- R18 ran ``signoff run --release`` at each level on R17's build at commit 8b47f27, which adds R17's
  record and the documents, each level with its own output folder: SIGNOFF PASS at all three levels
  (28, 29 and 29 checks), in 14, 73 and 72 minutes beside a CI run. The clone
  lay outside the working folder, so the command found no lock to compare (``lock`` not applicable);
  ``signoff lock`` at 8b47f27 in the working checkout gave LOCK PASS. The report lines are in
  ``signoff_pfc_antenna.txt``, ``signoff_yass_pfc.txt`` and ``signoff_yass_pfc_one_lane.txt``,
  without the line of the lock check, which names the folder that it looked for. The
  release is commit 8b47f27.

.. list-table::
   :header-rows: 1

   * - Figure
     - Two lanes, R14 (release 1.1)
     - Two lanes, R17
     - One lane, R17
     - One-lane target
   * - Decision latency, workload (core cycles)
     - 94
     - 94
     - 140
     - at most 200
   * - Symbol busy time (cycles)
     - 989
     - 989
     - 1,035
     - at most 2,720
   * - Setup slack, SS (ps)
     - +145.3
     - +146.6
     - +116.9
     - at least 0
   * - Hold slack, FF (ps)
     - +4.9
     - +10.0
     - +14.4
     - at least 0
   * - Flat timing, setup SS / hold FF (ps)
     - +119.9 / +4.9
     - +122.9 / +10.0
     - +116.9 / +10.6
     - at least 0
   * - Static IR drop at the top, VDD / VSS
     - 1.26% / 1.16%
     - 1.26% / 1.17%
     - 1.15% / 1.03%
     - at most 2.0%
   * - Chip power, TT, workload
     - 81.25 mW
     - 81.22 mW
     - 81.02 mW
     - none
   * - Top's cell area
     - 3,918.7 um²
     - 4,046.6 um²
     - 3,840.6 um²
     - none
   * - Synthesized cells, top's own
     - 21,974
     - 21,974
     - 19,405
     - at most 38,000
   * - Die
     - 64,089 um²
     - 64,089 um²
     - 62,361 um²
     - at most 64,300 um², 2 : 1
   * - Mutants, all / control
     - 28 / 19 of 30 / 20
     - 28 / 19 of 30 / 20
     - 26 / 19 of 30 / 20
     - 26 / 14

The breakdown of both tops and the causes of the rows that did not fall with one lane are in
``breakdown.rst`` (Release 1.2).

What was not run
================

- Gate-level simulation of the runs with ``+then`` ran only inside sign-off's ``gatesim`` check.
- The two-lane top's extra hold cells against R14 (2,984 against 1,543) were not traced path by path.
- The reasons given for the mutant survivors, except the three arithmetic ones, were reasoned and
  not run.

