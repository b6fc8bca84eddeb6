=====================================================
R06: top from placement to a whole sign-off run
=====================================================

``make final LEVEL=yass_pfc`` and ``signoff run signoff/yass_pfc.toml --record`` on the RTL frozen
at d340731, with the partition's final views (LEF, and Liberty written one corner a session from
constraints without the port driving cells) and its final GDS merged in.

Changes against R03:

- Soft placement blockages over the channels between and beside the partitions. Global placement
  had put logic into the channels, which the plan keeps for repeaters and clock buffers; repair,
  the tree and legalization may still use them.
- The partition's views come from its routed and extracted database. Their clock-to-output at the
  slow corner is about 226 ps, against 99 ps in the placed abstract of R03, so the top was placed
  again against them.
- The functional budget of the scan inputs was halved to 300 ps. The scan flops keep their setup
  check on the scan input with the enable low, and flat timing across both levels missed by 23 ps
  on ``scan_in[6]`` into partition 6 with the old 600 ps; with 300 ps it meets by 68 ps.
- The functional equivalence of the top holds the partitions' scan inputs low, as the RTL ties
  them; they reach only the scan inputs of the partitions' flops.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS
     - Hold WNS (ps)
     - Area (um²), utilization
   * - placed, ideal clock
     - +92.2
     - 0
     - +20.8
     - 41,346, 67%
   * - after the tree and repair
     - +157.7
     - 0
     - +5.6
     - 41,331, 67%
   * - routed
     - +134.4
     - 0
     - +5.4
     - 41,804, 68%
   * - sign-off (extracted, func)
     - +114 (SS)
     - 0
     - +6 (FF)
     - cells 4,697

.. code-block:: text

   die 358.02 x 179.01 um, placed cells 35,750 (SLVT 624, 1.7%), utilisation 67.7%
   clock latency 0.347 ns, skew 16 ps, port-register skew 2.3 ps, clock slew 33.1 ps (TT)
   power 23.7 mW (macros 17.7 mW), IR drop 1.90% against the top's 2.0%
   router_violations 0, drc_violations 0, lvs pass, bench_decision_cycles 94

Every check passed but ``levels``: the configuration named the copy of the partition GDS in the
views folder, while the partition's own whole run (R05) had judged ``build/pfc_antenna/final.gds``,
a file of the same content. With the path corrected, ``levels`` passes. The IR drop of 1.90% leaves
little of the top's 2.0% share; the feed points stand for bumps on a 50 um pitch, each as the
strap length under a 16 um pad. Not judged here: flat timing across the hierarchy, which the own
check ``make flat-timing`` ran on this layout (setup +68 ps at SS, hold +5.5 ps at FF).

R07: the whole run again
========================

With ``[[macro]] pfc_antenna`` naming the GDS that the partition's run judged, a second whole run
of the top on the same layout (commit a4fbeec) ended ``SIGNOFF PASS yass_pfc: 30 passed``. Now that
the partition's run is found, each of the eight partitions counts with the 9.14 mW of its own run,
so the top's power is 96.9 mW against 23.7 mW in R06, and the static IR drop rose from 1.90% to
1.97% on VDD (1.91% on VSS), against the top's 2.0% share. Timing, DRC and LVS are as in R06.

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS yass_pfc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
