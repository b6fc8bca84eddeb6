==========================================================
Release 1.7: a swap of every enabled antenna at symbol 0
==========================================================

Release 1.7 mends one more case of an ANTENNA_ENABLE taken as symbol 0 starts: a value that keeps
none of the antennas that were enabled (0x02 to 0x01, 0x02 to 0x04, 0xF0 to 0x0F and the like). The
PPDU whose symbol 0 it met gave no result and was not counted, so the next result's sequence number
showed no gap. The cause lay in the top's RTL and did not depend on the period, so it concerned the
two-lane top, the one-lane top and the 1 GHz top alike. The partitions did not change.

Cause and fix
=============

Since release 1.6 the alignment check holds a newly enabled antenna out of the comparison and out
of the choice of reference for seven edges, until its first products taken under the new enable
reach the first top register. It chose the reference among the new value's antennas less those
joining. Where the new value keeps none of the old antennas, that set is empty and antenna 0 stood
in, which sends nothing until its own first products arrive (or ever, when it was not enabled). The
products of the first subcarriers, taken by the old reference under the old value and still on
their way, had no reference to follow, so the burst started at the new reference's first product,
at a k other than 0, and the PPDU control opened no PPDU for it.

The fix, in commit 08f0d39 (``rtl/pfc_align_check.v``, both builds): while antennas join, the check
keeps the antennas that were compared before the change (``leaving``) and, where the new value
leaves no compared antenna, takes the lowest of those as reference. The burst then keeps its first
subcarriers, and the join inside it makes it misaligned, as for any other antenna that joins inside
a burst. A second change inside the hold adds to ``leaving``; the set clears as the hold ends. The
interface specification says so under When a configuration takes effect.

Tests
=====

Each test was run on the RTL before the fix (release 1.6's, commit 7b110fd) and after it, in both
builds, at 1.176 and 1.000 ns, with Verilator as the unit runner builds it.

.. list-table::
   :header-rows: 1

   * - Test
     - What it plays
     - Before the fix
     - After
   * - ``tb/unit/yass_pfc_enable_tb.sv`` on ``tests/cases/sweep/swap_lower``
     - ANTENNA_ENABLE 0x02 to 0x01 (the new reference below the old), the new packet's last beat
       queued 15 down to -5 cycles before k = 0 of symbol 0, 21 points, then a trailer HE SU PPDU
     - fails: offsets 9 to 2 give no result, so the next result carries a sequence number one too
       low (``packet 6 (offset 9): got ... sequence 7 tag 310e``, the tag of the point at offset 1)
     - passes: whole under the new value at 15 to 10, misaligned at 9 to 1, whole under the old
       value at 0 to -5; the trailer has sequence number 22 and ``lost_count`` 0
   * - the same on ``swap_upper``
     - 0x02 to 0x04 (the new reference above the old)
     - fails in the same way
     - passes, with the same three regions
   * - the same on ``swap_group``
     - 0xF0 to 0x0F
     - fails in the same way
     - passes, with the same three regions
   * - the same on ``enable_lower`` and ``enable_upper``
     - release 1.6's sweeps (0xFE to 0xFF, 0x7F to 0xFF)
     - pass
     - pass, unchanged
   * - ``enable_swap`` (sign-off bench, after ``edge_tones``)
     - 0x02 to 0x01, 0x02 to 0x04 and 0xF0 to 0x0F, each taken five cycles before symbol 0, then a
       whole HE SU PPDU
     - fails on its first packet: the first PPDU gives no result and the second swap's PPDU reports
       sequence 1 (``05c201000000a073``, expected ``05c001000000040f``)
     - passes at all three tops' builds and periods
   * - ``uncounted_trailer`` (unit runner, failing case)
     - ``swap_lower`` with the trailer expecting a sequence number one lower
     - n/a
     - the bench fails on the trailer's packet, as it must

The swap sweeps run at the puncture shift's reset value, 3, on multipath channels without a notch
at 25 to 30 dB, and the generator checks that every clean PPDU still passes the puncture test at a
shift of 4. At the enable sweeps' shift of 5 on their standard channels, the one-antenna PPDUs of
the swap sweeps came out punctured on their own. A swap leaves no antenna that took the first
subcarriers, so its outcome does not rest on the puncture test: the PPDU is either misaligned or,
before the fix, lost. The sweep and case generators regenerate every earlier sweep and case byte
for byte, and the model's tests pass 33 of 33 with the new case's check.

Mutants
=======

No mutant that the sign-off command drew in the dry runs (R52) and the record runs survived in the
alignment check: two survive at the two-lane and 1 GHz tops (one more in each control draw) and four
at the one-lane top (one more in control), as many as in release 1.6, none of them in the new
logic. By reasoning, not by a run: a mutant that leaves ``leaving`` set after the hold matters only
when every antenna is disabled, which no test plays.

Layouts
=======

- R52: ``make final views`` of each top at 08f0d39 on release 1.6's build, six threads, then a
  dry-run sign-off of each top. Every check passed but ``record`` at the two 850 MHz tops, whose
  setup slack and wire length moved beyond the recorded tolerance; SIGNOFF PASS at the 1 GHz top.
  The base record took the three new layouts (4a20e7b).
- R53: ``make -O signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 4a20e7b with an empty build
  beside the lock, six threads, 3,738 s. Every level matched the base record on all 21 digests;
  SIGNOFF PASS at all five levels (28, 28, 29, 29 and 29 checks). The own checks gave 54 passed and
  1 failed: ``spare_reach`` at the two-lane top, one target 27.1 um from a complete cluster.
- R54: ``make -O release`` on R53's build: SIGNOFF PASS at both partitions (29 checks each, ``lock``
  judged); its top runs were stopped for the fix below, and R56 ran them.

The failing target was a synthesized tie cell, ``_42660_``, on a survivor memory's ``wmask`` pin
and on the set pins of flops. The layout tool replaced it in the tree stage's repair with tie cells
beside its loads, and the reach check measures a replaced cell at the cells that took over its
loads, one of which stood 27.1 um from the nearest cluster, at the strip's north edge. The flow
marks its spare targets at placement, before those ties exist, so the top-up after the repair did
not serve them. Commit 583439a marks every tie cell outside the clusters as a target before the
top-up. The two-lane top then gains one cluster and the one-lane top one; the 1 GHz top's layout is
unchanged on all 21 digests.

- R55a: the three tops from the tree stage on at 583439a in the dev build; their base records
  renewed (6e0fc46) for the two 850 MHz tops.
- R55: in a fresh clone of 6e0fc46 on a copy of R53's build (without its release runs), ``make
  signoff LEVEL=... SIGNOFF_FLAGS=--record`` for the two 850 MHz tops side by side, the 1 GHz top's
  ``make final views`` and ``make base-check``, the two tops' views and base checks, then ``make
  own-checks`` on all five levels.
- R56: ``make release-top-...`` for the three tops in R55's clone, beside the lock: SIGNOFF PASS at
  each, 30 checks with ``lock``, ``levels`` and ``record`` passed.
- R55's own checks: 55 passed, 0 failed, in 939 s.
- CI: ``.ci/run`` on a fresh clone of 7a2f2e7 (this release's records) with an empty HOME, alone
  after R56: 18 of 18 in 356 s.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (R50)
     - Release 1.7 (R55; R53 for the 1 GHz top)
   * - Two-lane top: setup SS / hold FF at sign-off
     - +139.0 / +3.6 ps
     - +194.7 / +4.3 ps
   * - Two-lane top: flat timing setup SS / hold FF
     - +108.9 / +2.9 ps
     - +127.1 / +3.5 ps
   * - Two-lane top: hold cells, cell area, chip power
     - 77, 3,907.6 um², 81.139 mW
     - 93, 3,918.9 um², 81.166 mW
   * - One-lane top: setup SS / hold FF
     - +138.6 / +1.5 ps
     - +165.1 / +2.3 ps
   * - One-lane top: flat timing setup SS / hold FF
     - +127.1 / +1.6 ps
     - +99.7 / +1.3 ps
   * - One-lane top: hold cells, cell area, chip power
     - 574, 3,673.6 um², 81.233 mW
     - 289, 3,640.7 um², 81.170 mW
   * - 1 GHz top: setup SS / hold FF
     - +76.7 / +4.1 ps
     - +61.0 / +5.3 ps
   * - 1 GHz top: hold cells, cell area, chip power
     - 73, 3,972.2 um², 85.358 mW
     - 88, 3,987.2 um², 85.415 mW
   * - Spare clusters, two-lane / one-lane / 1 GHz top
     - 48 / 46 / 45
     - 47 / 49 / 54
   * - Decision latency, two lanes / one lane / 1 GHz
     - 94 / 140 / 93
     - 94 / 140 / 93
   * - Mutants, all / control (two-lane, one-lane, 1 GHz)
     - 93 / 95, 87 / 95, 93 / 95%
     - 93 / 95, 87 / 95, 93 / 95%

The two-lane and 1 GHz tops' new layouts moved their worst setup paths: +194.7 ps against +139.0 ps
at the two-lane top and +61.0 ps against +76.7 ps at the 1 GHz top, on the same settings and 54 and
51 more synthesized cells. The paths were not traced. The one-lane top's flat setup fell to
+99.7 ps, where no limit applies beyond no negative slack.

From the release runs' reports (R56 for the tops, R54 for the partitions):

.. code-block:: text

   signoff 1.6d: yass_pfc (block, asap7)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 186 s
   PASS  power        4 of 4 items passed, 466 s
   PASS  mutants      3 of 3 items passed, 1406 s
   PASS  drc          3 of 3 items passed, 1480 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS yass_pfc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS yass_pfc_one_lane: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS yass_pfc_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pfc_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pfc_antenna_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What failed or went unchecked
=============================

- R53's own checks failed the spare reach at the two-lane top, which the flow's mend and R55 closed.
  R54's top runs were stopped for that mend.
- The release figures combine runs: the partitions' sign-off and release runs (R53, R54) on the flow
  of 4a20e7b, and the tops' (R55, R56) on the flow of 6e0fc46 on R53's partitions. No single
  ``make signoff`` from an empty build ran at 6e0fc46; its partition flow is that of 4a20e7b, and
  its 1 GHz top was rebuilt equal to R53's on every digest.
- Two changes of ANTENNA_ENABLE inside one hold and a value of 0 at symbol 0 are played by no test.
- ``make hold-trace`` was not run on these layouts; the hold-cell counts are the repair's named
  cells in the final DEFs.
- ``make release-compare``, ``make equivalence-read-end`` and ``make equivalence-release`` compare
  the RTL with releases 1.4 and 1.1; they were not run on this RTL.
