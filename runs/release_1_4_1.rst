=====================================
Release 1.4.1: the lane read fix, metal only
=====================================

Release 1.4.1 holds each two-lane Viterbi lane's survivor memory read enable, and with it the enable
of the memory's read clock gate, low in the traceback's last step, whose word no step uses
(``rtl/pfc_viterbi_lane.v``, ``reading = (trace_start | tracing) & ~trace_end``). The one-lane lane
already works this way. The change goes out as a fix after tape-out would: the two-lane top is
release 1.4's base rebuilt from its commit, with metal and via layers changed and nothing else, and
the partition and the one-lane top are release 1.4's on every layer.

Runs
====

- R32: working runs on a copy of R28's build, from which the design review's rows EC-5 to EC-14
  came (below).
- R33: ``make signoff --record`` from a fresh clone of 56ad768 with an empty build, 54 minutes.
  SIGNOFF PASS at all three levels and 39 of 39 own checks.
- R34: the same from a fresh clone of f8de0f1, 51 minutes. SIGNOFF PASS at all three levels, with
  the figures of R33, and 42 of 43 own checks: the transcript compare wrote into a folder that a
  fresh build lacks and did not run. The compare passed in that tree once the folder was made (14
  cases, 64 passed), and commit 59ab3f6 makes the folder first.
- R35: ``make signoff --record`` from a fresh clone of 59ab3f6 with an empty build, the record run of
  this release, 51 minutes. SIGNOFF PASS at all three levels and 43 of 43 own checks, with the
  figures of R33.
- R36: ``make equivalence-read-end`` in the working tree (the RTL of 29d0c4f, the script of 6f1411f),
  6 minutes.
- R37: ``make release`` on R35's build.

Base rebuild
============

``make signoff`` builds every level at the six threads that ``runs/base_digest.txt`` names, and stops
when ``THREADS`` is another count. The partition is built first and compared with the record, then
the tops side by side. The two-lane top's base is built by ``make base-layout`` in a clone of
8b8a447 under ``build/base/8b8a447``, whose ``build/pfc_antenna`` is a link to the tree's partition
build, so that the base and the patched top's sign-off rest on one partition build. The clone's
content stamps found the partition up to date, and no file of the partition was newer than the
base's start. The base's stages took 46 s (synthesis 3.2 s, floorplan 1.1 s, placement 4.0 s,
tree 12.4 s, routing 10.4 s, ECO 6.6 s, finish 3.1 s, GDS 5.7 s, in R35).

Every digest matched at every level: placement, GDS base layers, supply grid and each of the 18
metal and via layers (V0 to V8, M1 to M9), 21 at each level. The layer digests were taken from
release 1.4's layouts (R28's build), since the record held only the first three kinds. From R35's
log, of 21 lines at each level:

.. code-block:: text

   PASS base_digest pfc_antenna placement: equal to the record
   PASS base_digest pfc_antenna layer M3: equal to the record
   PASS base_digest yass_pfc grid_metal: equal to the record
   PASS base_digest yass_pfc layer M6: equal to the record
   PASS base_digest yass_pfc_one_lane layer V6: equal to the record

Mapping
=======

``scripts/spare_map.py`` reads the base's final netlist and DEF. For each lane it takes the net on
the survivor memory's ``ren_in``, checks that the read clock gate's ``ENA`` is on it, and finds the
net that equals ``trace_end`` by its truth table over the lane's ``tracing`` and ``row[5:0]``
registers. ``read_enable = NOR(INV(enable), trace_end)`` then drives ``ren_in`` and ``ENA``.

Each cluster holds one NOR, so a used cluster is no longer complete. The trial of release 1.4 took
the clusters nearest the read clock gates (40 and 25) and left ``_41893_`` 27.6 um from the next
free NOR. The mapping now tries the eight free clusters nearest each gate and takes the pair nearest
the gates that keeps every register and gate within 25 um of a free inverter and a free NOR:

.. code-block:: text

   # clusters 40 31: farthest target 24.5 um from a free inverter or NOR (limit 25 um), NOR at most 21.1 um from its read clock gate
   # u_decoder.two_lanes.u_lane0: read enable _07797_, trace_end _12565_, cluster 40 at 18.0 um from the read clock gate
   # u_decoder.two_lanes.u_lane1: read enable _09465_, trace_end _12425_, cluster 31 at 21.1 um from the read clock gate

On the patched layout the reach check judges each kind at the cluster's centre, as the reach rule
measures, and reports the reach to a complete cluster:

.. code-block:: text

   complete clusters yass_pfc: 45, farthest 24.5 um (u_decoder.two_lanes.u_lane0.u_survivor_memory.u_write_clock_gate.u_cell), 0 targets beyond 25 um
   PASS spare_reach yass_pfc INVx2_ASAP7_75t_L: 21,973 targets, free in 47 clusters, farthest 24.4 um (_41890_), limit 25 um
   PASS spare_reach yass_pfc NOR2x1_ASAP7_75t_L: 21,973 targets, free in 45 clusters, farthest 24.5 um (u_decoder.two_lanes.u_lane0.u_survivor_memory.u_write_clock_gate.u_cell), limit 25 um

The other eight kinds are free in all 47 clusters, farthest 24.4 um. Measured to the free cell
itself rather than its cluster's centre, the base already reaches 27.2 um for the flop, since a
cluster spans a few microns; the rule and this check measure to the centre.

Kept branches and new wiring
============================

The edit makes the eight connections of each lane on the base's final database, cuts the spares'
inputs from their tie nets and leaves ten nets changed. ``scripts/eco_branches.py`` keeps, on each
changed net, the branches of its old wiring that still join its remaining pins, hands the branch
that served ``ren_in`` and ``ENA`` to the new net, cut back to the path between them, and removes the
rest:

.. list-table::
   :header-rows: 1

   * - Net
     - Kept
     - Removed
     - Router joins
   * - ``_07797_``, lane 0's old enable
     - driver and ``_39551_/B``, M1 to M3
     - 4 elements, the branch toward ``ren_in`` and ``ENA`` (M2, M3, V2)
     - the inverter's input
   * - ``_09465_``, lane 1's old enable
     - six loads and the driver, M1 to M7
     - 1 element (M2, M3, V2)
     - the inverter's input
   * - ``_12565_``, ``_12425_``, the two ``trace_end`` nets
     - all
     - none
     - the NOR's second input
   * - ``eco_u_lane0_read_enable``
     - the branch to ``ren_in`` and ``ENA``, M2 to M6
     - none
     - the NOR's output
   * - ``eco_u_lane1_read_enable``
     - the branch to ``ren_in`` and ``ENA``, M2 to M4
     - none
     - the NOR's output
   * - ``eco_u_laneN_read_enable_n``
     - none (new)
     - none
     - the inverter's output to the NOR
   * - ``spare_40_low``, ``spare_31_low``
     - the ties of the other spares
     - 8 and 5 elements to the used inputs (M1 to M3, V1, V2)
     - nothing

``flow/common/route_connections.tcl`` reads the edited DEF, makes each kept piece a pin of its net
on one run of its M2 or M3 wires, holds every other net (28,134) as special wiring, the 92 clock
nets widened by their rule's extra spacing, and routes eight nets on M2 to M4. The splice leaves out
new wires that run inside kept ones and cuts kept wires where new ones join them. The spliced layout
then passed three checks of its own:

.. code-block:: text

   routing violations on the routed nets: 0
   PASS eco_branches: 10 changed nets, each joined in one piece
   rule markers on the changed nets: 0
   PASS check_spef_nets eco_u_lane0_read_enable: 3 pins on one tree of 11 resistors      (10 of 10)

Routed on M2 and M3 alone, lane 1's inverter input took a long detour on M2 and M3, the router left
a joint of two abutting patches on it, and lane 1's new enable came out in two trees in extraction.
The new connections may therefore use M4.

Masks
=====

``make base-check LEVEL=yass_pfc`` lists each layer of the patched GDS against release 1.4's:

.. code-block:: text

   layers yass_pfc: 12 equal, 6 changed (V1 M2 V2 M3 V3 M4)
   PASS base_digest yass_pfc kept layers: M5 M6 M7 M8 M9 V0 V4 V5 V6 V7 V8 equal to the record

Six masks change, against the trial's 13 (M1 to M7, V1 to V6). M1's mask is equal, because the new
VIA12s' M1 enclosures lie inside the cells' pin metal, but sign-off's frozen check counts them as
M1 changes, so the frozen table keeps V0, M5 to M9 and V4 to V8 beside the base layers, placement,
ports, pins, pin order, outline and clock tree. No cell was added, moved or resized: the frozen check
passed with the figures ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0.

Timing of the new paths
=======================

``make new-paths`` reads the patched top's hand-off views with each mode's constraints for each
corner (R35). Setup ends at the read clock gate's ``ENA``, hold at the memory's ``ren_in``:

.. list-table::
   :header-rows: 1

   * - Lane
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - 0 (``spare_40_nor2``)
     - +431.3 ps
     - +643.8 ps
     - +765.0 ps
     - +124.4 ps
     - +66.4 ps
     - +31.9 ps
   * - 1 (``spare_31_nor2``)
     - +485.4 ps
     - +694.7 ps
     - +810.0 ps
     - +148.7 ps
     - +85.2 ps
     - +47.7 ps

These are the functional mode's. In the shift mode the timer times no path through the new gates,
and none to the gate's ``ENA`` or the memory's ``ren_in`` in the base either. Sign-off's slack check
judges every path in both modes at every corner.

Sign-off
========

R35 gave SIGNOFF PASS at all three levels: 28 checks at the partition, 30 at the two-lane top with
``frozen``, 29 at the one-lane top, and 43 of 43 own checks. R37 gave SIGNOFF PASS under the release
bars at all three, with 29, 31 and 30 checks, ``lock`` passed at each level and ``levels`` at both
tops, in 1,373 s (``runs/signoff_<level>.txt``). From the two-lane top's release run:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       18 of 18 items passed, 56 s
   SIGNOFF PASS yass_pfc: 31 passed; not applicable: antenna, rebuilt, faults

Against release 1.4 (R28):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (R28)
     - Release 1.4.1 (R35)
   * - Setup at SS, func (partition / two-lane / one-lane)
     - +127.3 / +168.6 / +146.7 ps
     - +127.3 / +168.6 / +146.7 ps
   * - Hold at FF (partition / two-lane / one-lane)
     - +5.9 / +3.7 / +3.3 ps
     - +5.9 / +3.7 / +3.3 ps
   * - Chip power, TT, workload (two-lane / one-lane)
     - 81.0792 / 81.016 mW
     - 81.0790 / 81.016 mW
   * - Hold cells, cell area
     - 104 / 260 / 226; 996.0 / 3,887.7 / 3,591.2 um²
     - the same cells, the two-lane top's unchanged by the metal-only change
   * - Two-lane top's wire
     - 269,472 um
     - 269,566 um
   * - Two-lane top's synthesized cells
     - 21,974
     - 22,038 (the new RTL's synthesis, which equivalence compares; the layout keeps the base's cells)

The partition and the one-lane top give release 1.4's figures exactly.

Survivor memory reads
=====================

The transcript compare (``make release-compare``) counts each survivor memory's read enables and read
clock edges on both RTL versions. On the top bench's workload, both lanes:

=========  ========  ==========  ===========  =============
PPDU       Format    Tracebacks  Reads, 1.4   Reads, 1.4.1
=========  ========  ==========  ===========  =============
1          EHT MU    3           110          107
2          HE SU     2           64           62
3          HT-MF     2           60           58
4          VHT       2           60           58
5          HE ER SU  2           64           62
6          EHT TB    3           110          107
mean                 2.33        78.00        75.67
=========  ========  ==========  ===========  =============

An N-step codeword now reads N - 7 rows against N - 6. The read clock edges equal the reads. The
chip power on the workload moved by 0.2 uW, below the figure's last digit at release 1.4.

RTL against release 1.4
=======================

Every case ran on release 1.4's RTL, taken from bec8003 at run time into ``build/``, and on the new
RTL, with every lane output and every top port written at every clock edge (``tb/unit`` monitors):

- the lane bench's two runs (91,855 core clock edges, 14 lane ports) and the top bench's twelve runs
  of the design file (1,447,051 core and 796,853 MAC clock edges, the top's 45 ports and both lanes'
  14). Every port was equal at every edge, and every traceback read once fewer with one read clock
  edge fewer. The compare fails on a copy whose lane raises ``result_valid`` a cycle late, where the
  top bench still passes (``make test-release-compare``).
- The lane bench fails on any survivor read or read clock edge in a traceback's last step. On
  release 1.4's lane it fails at every traceback end and nowhere else (``make
  test-lane-read-end``: 500 ends, 1,000 errors for each seed).

``make equivalence-read-end`` (R36, 6 minutes) compares the two versions with the partitions as black
boxes and the macros at their pins, in the functional mode. Copies of both versions with each lane's
survivor read enable tied low were proved equal at all 1,035 compare points, so the versions differ
nowhere else. A broken copy that reads the row below the one that the traceback needs differs, with
the difference found, masked or not. The unmasked check names exactly the four points that differ
(each lane's ``ren_in`` and read clock gate input, none undecided) and is reported only, because
its search ended with a trace of the difference in R36 and in one earlier run, and without an
answer in two others. The verdicts are in ``tools/eqcheck/read_end_verdicts.txt``.

Mutants
=======

Sign-off's mutants check at the two-lane top drew the same 51 mutants as at release 1.4 and caught
47, with three survivors outside the lane (the L-SIG encoder, the PPDU control and the soft-bit
store; ``runs/mutants.rst``). None of the draw touches the new term. A mutant that drops it is
release 1.4's lane, which no top port can tell apart (the transcript compare); the lane bench fails
it at every traceback end.

What failed or was not checked
==============================

- R32's first patched layout failed sign-off's ``parasitics`` (lane 0's new enable open in
  extraction) and ``routing`` (a lone VIA23 pad under the minimum area), which the flow's own checks
  had not seen (design review EC-5, EC-6). Both are fixed and have checks of their own.
- No project check measures the new wires against the clock nets' non-default spacing. The routing
  session widens the held clock wires and vias by it, and sign-off holds those nets to the LEF's
  spacing.
- The shift mode's new paths are not timed by the timer on the views (above).
- The unmasked equivalence check gives no steady verdict and is reported only.
- The patched top's layout carries the base's cells, whose names differ from the new RTL's
  synthesis. The reach check counts the base's synthesized cells, and sign-off's ``equiv`` proves
  the patched netlist against the new synthesis.
