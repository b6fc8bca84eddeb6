==========================================================================
Release 1.8: two ANTENNA_ENABLE packets, and ANTENNA_ENABLE 0, at symbol 0
==========================================================================

Release 1.8 mends the two cases of an ANTENNA_ENABLE taken as symbol 0 starts that release 1.7 left:

- Two packets back to back, the second taken while the first subcarriers that the first value took
  were still on their way to the top (0x02, then 0x01, then 0x04, and the like). The PPDU gave no
  result and went uncounted.
- ANTENNA_ENABLE 0 taken from about eight cycles before k = 0 of symbol 0 to about two after. A PPDU
  opened on the products still on their way, never closed, and held every later packet, so that
  only a core reset ended it.

Both lay in the top's RTL and did not depend on the period, so they concerned the two-lane top, the
one-lane top and the 1 GHz top alike. The partitions did not change.

Cause and fix
=============

The alignment check chose the reference among the antennas compared before the last change
(``leaving``) while every enabled antenna was held out. A second change inside the hold left out
the antennas that the first change had enabled, which were then sending the first subcarriers, so
the reference stayed on an antenna that sent nothing of the PPDU; the burst started where the next
antenna's products began, at a k other than 0, and no PPDU opened. With ANTENNA_ENABLE 0 and no
antenna gained, nothing was compared or leaving, and antenna 0 stood in: its products taken under
the old value started a burst at k = 0, which opened a PPDU that no later burst could close.

The fix, in commit b261b7f (both builds):

- ``rtl/pfc_align_check.v``: while no antenna is compared, the reference is the lowest antenna whose
  product, or noise pulse, is valid on that edge. Every such product was taken under an earlier
  value, and all of them carry the same subcarrier on the same edge, so this holds however many
  changes fall in one hold. The ``leaving`` set and antenna 0 standing in are gone.
- ``rtl/pfc_ppdu_control.v``, through ``rtl/pfc_decoder.v`` from the core's copy of ANTENNA_ENABLE:
  a PPDU opens only while an antenna is enabled. Products that reach the top after the core has
  taken 0 open nothing, whether or not ``fft_valid`` dropped between their subcarriers; a first
  attempt that only dropped the reference while ANTENNA_ENABLE was 0 still let one product
  through, because the check's copy of the value lags the core's by an edge, and the sweep bench
  showed the PPDU left open at offset 1.
- The same module counts the edge on which a PPDU opens as open, so that the core takes no packet
  on it. Found by reasoning, not by a run: a symbol 0 whose k = 0 is followed by a gap of two or
  more cycles could otherwise open a PPDU on the edge on which a packet is taken.

The interface specification says so under Registers (ANTENNA_ENABLE 0) and When a configuration
takes effect (the idle point, and the antenna that the top follows while every enabled antenna is
held out).

Tests
=====

Each test was run on release 1.7's RTL (commit 5bc7b65) and on b261b7f, in both builds, at 1.176
and 1.000 ns, with Verilator as the unit runner builds it (R57).

.. list-table::
   :header-rows: 1

   * - Test
     - What it plays
     - Release 1.7's RTL
     - b261b7f
   * - ``tb/unit/yass_pfc_enable_tb.sv`` on ``tests/cases/sweep/pair_lower``
     - ANTENNA_ENABLE 0x02, then two packets back to back, 0x01 and 0x04, the first packet's last
       beat queued 24 down to -5 cycles before k = 0 of symbol 0, 30 points, then a trailer HE SU
       PPDU
     - fails at 1.176 ns in both builds: the PPDUs at offsets 24 to 17 are lost uncounted, so point 8
       (offset 16) carries the next point's packet; passes at 1.000 ns, where the second packet is
       taken one edge later
     - passes: whole under the second value at 24 to 17, misaligned under the second packet's tag at
       16 to 8, misaligned under the first packet's tag at 7 to 1, whole under the old value at 0 to
       -5 (1.176 ns; at 1.000 ns the regions are 24 to 18, 17 to 9, 8 to 1, 0 to -5)
   * - the same on ``pair_upper`` and ``pair_group``
     - 0x01, then 0x02, then 0x04; 0xF0, then 0x0F, then 0xF0
     - fail and pass as ``pair_lower``
     - pass, with the same regions
   * - the same on ``off_all`` and ``off_one``
     - 0xFF to 0x00 and 0x01 to 0x00, offsets 15 down to -5, each point followed by a packet that
       enables the old antennas again and a non-HT PPDU
     - fail in both builds at both periods: at offset 9 the PPDU stays open and 52 of 147
       configuration beats are taken
     - pass: not seen and not counted at 15 to 1, whole under the old value at 0 to -5, every
       follow-up PPDU with the next sequence number
   * - the same on the five sweeps of releases 1.6 and 1.7
     - 0xFE to 0xFF, 0x7F to 0xFF, 0x02 to 0x01, 0x02 to 0x04, 0xF0 to 0x0F
     - pass
     - pass, with the same regions
   * - ``enable_races`` (sign-off bench, after ``quiet_subchannels``)
     - 0x02, then 0x01 and 0x04, and 0xF0, then 0x0F and 0xF0, each pair at offset 12; 0xFF to 0x00
       and 0x01 to 0x00 at offset 5; then 0xFF and a whole HE SU PPDU
     - fails at the three tops: 0 of 3 packets at 1.176 ns, 2 of 3 at 1.000 ns, 24 of 26
       configuration beats taken
     - passes at the three tops' builds and periods
   * - ``tb/unit/pfc_decoder_unit_tb.sv``
     - symbol 0 started from a falling edge, with ``ppdu_open`` checked in the cycle whose edge
       opens the PPDU, and a new case of symbols 0 to 2 with every antenna disabled
     - does not build (no ANTENNA_ENABLE input at the decoder)
     - passes in both builds

The sweep files now name the forms a point may take in sweep order and those that must appear, and
give one or more packets for each form. The bench matches each point's packets with the sequence
number left out, and checks over the whole run that the sequence numbers go 1, 2, 3 with
``lost_count`` 0, so that a PPDU lost uncounted shows at its point and one counted but not
reported shows as a gap. The five earlier sweeps' stimulus and events are unchanged byte for byte.

Failing cases in the unit runner, each a patch on a copy of the RTL that the named bench must fail
on with the named message: ``reference_leaving`` (release 1.7's alignment check, pair sweep at
1.176 ns), ``sequence_skip`` (two sequence numbers a PPDU, swap sweep: the new sequence check),
``open_while_disabled`` and ``open_edge_idle`` (decoder unit bench). The unit runner gives 63
passed, 0 failed (R57).

Mutants
=======

No mutant that the sign-off command drew in R57, R58 and R59 survived in the logic of this
release: two survive at the two-lane and 1 GHz tops (one more in each control draw) and three at
the one-lane top (one more in control), against four there in release 1.7. By reasoning, not by a
run: the sign-off bench plays a change to 0 only where no product of the PPDU has reached the top
yet, so a mutant that lets a PPDU open on the opening edge's packet would be caught only by the
decoder unit bench, which is outside the sign-off command's draw.

Layouts
=======

- R57: in the dev build, the partitions rebuilt equal to the base record (SIGNOFF PASS at both, 29
  checks), then the three tops laid out at b261b7f, six threads, and signed off one by one. SIGNOFF
  PASS at the two-lane top; at the one-lane top ``record`` failed on the wire length, and at the
  1 GHz top ``record`` (setup slack +105.6 ps against the recorded +61.0) and ``gatesim``, whose
  case file the case generator rewrote under the run. The base record took the three new layouts
  (b49fd74).
- R58: ``make -O signoff SIGNOFF_FLAGS=--record`` on a fresh clone of b49fd74 with an empty build
  beside the lock, six threads, 5,233 s, with CI on another clone beside it for 823 s. Every level
  matched the base record on all 21 digests; SIGNOFF PASS at all five levels (28, 28, 29, 29 and 29
  checks). The own checks gave 54 passed and 1 failed: ``spare_reach`` at the two-lane top, the
  RTL's tie cells on ``scan_out[8]`` and ``scan_out[9]``, which the stitch replaces with port
  buffers at the north edge, measured at those buffers 27.1 um from the nearest cluster. The 1 GHz
  top had met the same in R42, and its settings had made the buffers spare targets since; the
  850 MHz tops' had not.
- R59a: with the buffers spare targets at every top (8892da3), the three tops laid out again in the
  dev build: the two-lane top reaches every target within 21.3 um (47 clusters), the one-lane top
  within 19.9 um (52 clusters), and the 1 GHz top is equal to R57's on all 21 digests. The base
  record took the two new layouts (5c2f362).
- R59: R58's clone updated to 5c2f362. The three tops laid out again, each equal to the base record
  on all 21 digests; ``make signoff LEVEL=... SIGNOFF_FLAGS=--record`` at the three tops side by
  side, SIGNOFF PASS at each (29 checks), with the partitions' release runs beside them (``signoff
  run ... --release``, SIGNOFF PASS, 29 checks each with ``lock``); then ``make own-checks`` on all
  five levels (55 passed, 0 failed) beside the three tops' release runs (SIGNOFF PASS, 30 checks each with
  ``lock``, ``levels`` and ``record``).
- CI: ``.ci/run`` on a fresh clone of b49fd74 with only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE in
  the environment, beside R58: 18 of 18 in 823 s.
- CI: ``.ci/run`` on a fresh clone of 6ac9052 (this release's records) in the same environment, alone
  after R59: 18 of 18 in 575 s.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 (R55; R53 for the 1 GHz top)
     - Release 1.8 (R59)
   * - Two-lane top: setup SS / hold FF at sign-off
     - +194.7 / +4.3 ps
     - +188.2 / +3.0 ps
   * - Two-lane top: flat timing setup SS / hold FF
     - +127.1 / +3.5 ps
     - +127.1 / +3.3 ps
   * - Two-lane top: hold cells, cell area, chip power
     - 93, 3,918.9 um², 81.166 mW
     - 126, 3,901.8 um², 81.128 mW
   * - One-lane top: setup SS / hold FF
     - +165.1 / +2.3 ps
     - +134.6 / +1.8 ps
   * - One-lane top: flat timing setup SS / hold FF
     - +99.7 / +1.3 ps
     - +84.0 / +0.6 ps
   * - One-lane top: hold cells, cell area, chip power
     - 289, 3,640.7 um², 81.170 mW
     - 328, 3,655.9 um², 81.285 mW
   * - 1 GHz top: setup SS / hold FF (flat)
     - +61.0 / +5.3 ps (+61.0 / +5.2)
     - +105.6 / +3.6 ps (+72.4 / +3.6)
   * - 1 GHz top: hold cells, cell area, chip power
     - 88, 3,987.2 um², 85.415 mW
     - 127, 3,995.2 um², 85.392 mW
   * - Spare clusters, two-lane / one-lane / 1 GHz top
     - 47 / 49 / 54
     - 47 / 52 / 55
   * - Synthesized cells, two-lane / one-lane / 1 GHz top
     - 22,368 / 19,580 / 22,989
     - 22,104 / 19,414 / 22,816
   * - Decision latency, two lanes / one lane / 1 GHz
     - 94 / 140 / 93
     - 94 / 140 / 93
   * - Mutants, all / control (two-lane, one-lane, 1 GHz)
     - 93 / 95, 87 / 95, 93 / 95%
     - 93 / 95, 90 / 95, 93 / 95%

The new layouts moved the worst setup paths: the 1 GHz top's own worst path rose from +61.0 to
+105.6 ps, so that its flat worst is now the partition's +72.4 ps, and the one-lane top's fell from
+165.1 to +134.6 ps (flat +84.0 ps). The paths were not traced. Flat hold at the one-lane top is
+0.6 ps at FF, where no limit applies beyond no negative slack.

From the release runs' reports (R59):

.. code-block:: text

   signoff 1.6d: yass_pfc (block, asap7)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 301 s
   PASS  power        4 of 4 items passed, 683 s
   PASS  mutants      3 of 3 items passed, 2101 s
   PASS  drc          3 of 3 items passed, 2506 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS yass_pfc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS yass_pfc_one_lane: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS yass_pfc_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pfc_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pfc_antenna_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What failed or went unchecked
=============================

- R58's own checks failed the spare reach at the two-lane top, which the flow's mend and R59
  closed. R57's one-lane and 1 GHz sign-offs failed ``record`` (figures of the new layouts) and, at
  the 1 GHz top, ``gatesim`` on a case file rewritten during the run; R58 and R59 signed them off.
- The release figures combine runs: the partitions' sign-off from R58 (an empty build at b49fd74)
  and the tops', the own checks and every release run from R59 (R58's clone updated to 5c2f362). No
  single ``make signoff`` from an empty build ran at 5c2f362; its partition flow is that of b49fd74,
  and its 1 GHz top was rebuilt equal to R58's on every digest.
- The one-lane top misses three of the project's own targets (power, area and hold cells), the
  two-lane top two (area by 1.8 um² and power); no limit applies to them.
- A pair that keeps an antenna, three or more packets within one hold, and a symbol 0 whose first
  subcarriers come with gaps while a packet is taken are played by no test. That no packet is taken
  on the edge on which a PPDU opens was found by reasoning and is checked at the decoder's ports by
  its unit bench, not at the top.
- ``make hold-trace`` was not run on these layouts; the hold-cell counts are the repair's named
  cells in the final DEFs.
