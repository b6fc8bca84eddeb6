=======================================
Metal-only trial on the release 1.4 base
=======================================

The trial fix holds each Viterbi lane's survivor memory read off in the last cycle of a traceback,
whose read data no step uses. In the two-lane lane one net drives both the memory's ``ren_in`` and
its read clock gate's enable, so one two-input gate per lane holds that net low when the traceback
ends. The one-lane lane already holds its reads low then (``reading = trace_start | (tracing &
~trace_end)`` in ``pfc_viterbi_one_lane``), so that top gets no trial. The trial ran on a copy of
the two-lane top's release base and is not released: ``rtl/`` stays as released, and the fix will be
released on this base later.

Patch
=====

The patch is ``eco/viterbi_read_end.patch``. ``make trial-layout`` applies it to a scratch worktree
of the commit under ``build/trial/source`` and synthesizes that RTL for the equivalence checks.

.. code-block:: diff

   --- a/rtl/pfc_viterbi_lane.v
   +++ b/rtl/pfc_viterbi_lane.v
   @@ -166,12 +166,14 @@ module pfc_viterbi_lane (
      end

      // SURVIVOR MEMORY
   +  // The traceback's last step uses no survivor word, so its read is held off.
      wire [63:0] survivor_word;
   +  wire        reading = (trace_start | tracing) & ~trace_end;

      pfc_regfile_64x64 u_survivor_memory (
          .clock(lane_clock),
          .test_enable(scan_en),
   -      .read_enable(trace_start | tracing),
   +      .read_enable(reading),
          .read_address(row - 6'd1),
          .read_data(survivor_word),
          .write_enable(stage2_valid),

The patch differs from the one-lane form only when a traceback starts as another ends, which cannot
happen: a job's start clears ``tracing``, and PPDUs close at least 2,720 cycles apart (design
review, release 1.4). The read that it holds off (row 6, address 5) feeds nothing, the memory model
keeps its last output and ``trace_bits`` is loaded again at the next start. No bench was run on the
patched RTL or netlist.

Method
======

``make trial-eco`` runs the trial on a built release tree:

1. The base's final DEF and GDS must match the recorded digests (``runs/base_digest.txt``), and the
   reach check must pass on the base.
2. ``scripts/spare_map.py`` reads the base's final netlist and DEF. For each lane it takes the net on
   the memory's ``ren_in``, checks that the read clock gate's enable is on it, and finds the net that
   equals ``trace_end`` by its truth table over the lane's ``tracing`` and ``row[5:0]`` registers. It
   then takes the inverter and the NOR of the free cluster nearest the read clock gate:
   ``read_enable = NOR(INV(enable), trace_end)``, which drives ``ren_in`` and the gate's enable.
3. ``flow/yass_pfc/trial_eco.tcl`` makes those connections on a copy of the base's final database,
   cuts the used inputs from their tie net, keeps dont_touch on the spares and tie nets, and takes
   the wires off every net that gained or lost a pin.
4. ``flow/common/route_changed_nets.tcl`` reads that DEF in a session of its own, holds every other
   net as special wiring (the clock nets drawn wider by their non-default rule's extra spacing),
   routes the changed nets and fails on any router marker that names one of them.
5. ``scripts/splice_def.py`` puts the changed nets' wiring into the edited DEF, whose every other net
   keeps its base text, and lists the layers that they leave and take. The base has no metal fill,
   so no fill changes. The GDS is streamed, and its digests must match the base's again.
6. ``signoff/yass_pfc_trial.toml`` signs off the patched layout with the checks ``frozen``,
   ``equiv``, ``rtl``, ``slack``, ``routing``, ``drc`` and ``parasitics``. Its ``[frozen]`` table keeps
   the base layers, placement, ports, pins, pin order, outline and clock tree against the base's DEF,
   and the layers V7, M8, V8 and M9.

Runs
====

R29 ran ``make trial-layout`` and ``make trial-signoff THREADS=3`` on R27's build, whose digests
equal the recorded ones of R28 at every level (``runs/base_digest.txt``), so the trial ran on the
release base. R26t ran the same trial on R26's base, the earlier plan with the clusters placed
before the tree, with the same result. The layout steps took 79 s and the sign-off checks 2,246 s
at three jobs, most of it in ``drc``.

.. code-block:: text

   PASS base_digest yass_pfc placement: equal to the record
   PASS base_digest yass_pfc gds_base: equal to the record
   PASS base_digest yass_pfc grid_metal: equal to the record
   PASS spare_reach yass_pfc: 21,973 targets, 47 complete clusters, farthest 24.4 um (_41890_), limit 25 um
   # u_decoder.two_lanes.u_lane0: read enable _07797_, trace_end _12565_, cluster 40 at 18.0 um from the read clock gate
   # u_decoder.two_lanes.u_lane1: read enable _09465_, trace_end _12425_, cluster 25 at 19.1 um from the read clock gate
   held nets 28214 with 506332 shapes, 97 of them widened by their rule's spacing, changed nets 10
   routing violations on the changed nets: 0
   layers changed by the changed nets: V1 M1 V2 M2 V3 M3 V4 M4 V5 M5 V6 M6 M7
   PASS base_digest yass_pfc placement: equal to the record
   PASS base_digest yass_pfc gds_base: equal to the record
   PASS base_digest yass_pfc grid_metal: equal to the record

   PASS  frozen       11 of 11 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  parasitics   3 of 3 items passed, 213 s
   PASS  slack        42 of 42 items passed, 218 s
   PASS  routing      6 of 6 items passed, 297 s
   PASS  rtl          7 of 7 items passed, 449 s
   PASS  drc          3 of 3 items passed, 2246 s
   SIGNOFF PARTIAL yass_pfc_trial (not signed off): 7 passed; not run: lock, design, bench, ...

Spares used
-----------

Each lane took the inverter and the NOR of one cluster, two of its 14 cells, and cut them from the
cluster's tie-low net. The distance is from the NOR to the lane's read clock gate.

.. list-table::
   :header-rows: 1

   * - Lane
     - Cluster
     - Cells used
     - Distance
     - ``trace_end`` net found
   * - ``u_lane0`` (west end of the strip)
     - ``spare_40``
     - ``spare_40_inv0``, ``spare_40_nor2``
     - 18.0 um
     - ``_12565_``, the AND5 of ``tracing`` and the row decode
   * - ``u_lane1`` (east of the combine tree)
     - ``spare_25``
     - ``spare_25_inv0``, ``spare_25_nor2``
     - 19.1 um
     - ``_12425_``

Both clusters were complete and free. Every kind of the cluster served: the fix needs an inverter
and a two-input NOR, which every cluster holds, and the nearest clusters stood within 20 um of
both lanes' gates, so the spare plan was not changed. With those two clusters in use, one
synthesized cell (``_41893_``) lies 27.6 um from the nearest free cluster, against 25 um, so a second
fix beside lane 0 would take a cluster further away.

Masks
-----

The fix moved no cell: ``frozen`` found no change to the base layers, placement, ports, pins, pin
order, outline, clock tree or the layers V7, M8, V8 and M9, and sign-off counted 0 cells added,
removed, resized or moved and 10 nets rerouted. The changed nets are the two read enables (which
lost the memory's ``ren_in`` and the gate's enable), the two ``trace_end`` nets (one more load each),
the four new nets and the two clusters' tie-low nets. They are routed again in full, so they left
and took wiring on M1 to M7 and V1 to V6; lane 0's read enable had run 80 um on M6 and M7 from its
driver east of the lane to the memory at the west end. The masks that change are therefore M1 to M7
and V1 to V6, 13 of them; front-end layers, V0, V7, M8, V8 and M9 stay. The base has no metal
fill, so no fill was added.

Slack
-----

.. list-table::
   :header-rows: 1

   * - Check
     - Base (R28)
     - Patched (R29)
   * - Setup, func, SS
     - +168.6 ps
     - +168.6 ps
   * - Setup, shift, SS
     - +838.6 ps
     - +838.6 ps
   * - Hold, func and shift, SS
     - +6.5 ps
     - +6.5 ps
   * - Setup, func, FF
     - +365.3 ps
     - +365.3 ps
   * - Hold, func and shift, FF
     - +3.7 ps
     - +3.7 ps

The worst paths are the base's own; the fix's paths are not among them. On the working trial layout
of R25e the review measured the read clock gate's enable at +322 ps of setup at SS and +117 ps of
hold at FF, and the memory's ``ren_in`` at +18.4 ps of hold at FF.

What failed
-----------

Nothing in R29 or R26t. In working runs the first trial (R25e) routed one changed net 24 nm from a
clock net for 4.6 um, where the clock's non-default rule asks 48 nm (design review SR-5), and the
first mapping would have taken spares already in use on a patched layout (SR-2). In another working run the
base's GDS was older than its DEF, because the trial did not ask for the GDS, and the digest of the
patched layout stopped the trial; the trial now takes the GDS among its inputs.
