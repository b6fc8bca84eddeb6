============================
R03: top through placement
============================

``make hierarchy`` at commit 4df0ad0: the top placed with the partition's abstract from R02. The
die is 349.9 x 175.0 um (2 : 1) with two rows of four partitions on an 85.1 x 73.3 um pitch
(11.9 um channels), a 38 um strip along the north edge and the 30 x 30 um keep-out at the
north-east corner.

Earlier runs at a placement density of 0.60 left two top paths short by 140 to 274 ps: the 27-bit
noise sum feeding the 16 subchannel registers in ``pfc_combine_tree`` and the mismatch OR tree of
``pfc_align_check``, both spread over the sparse strip. At 0.70 the strip's logic stays together
and both meet.

.. code-block:: text

   worst slack max 32.7
   worst slack min 22.3
   Design area 41316 um^2 70% utilization.
   cells buffer 12706, logic 12535, flop 4793, tap 6782, macro 12, placed 30034

.. list-table::
   :header-rows: 1

   * - Density
     - WNS (ps)
   * - 0.60
     - -140 to -274
   * - 0.70
     - +32.7

The layout picture shows logic placed in the channels between the partition columns, which the
plan keeps for repeaters and clock buffers only. Channel blockages are the next change to the top
floorplan. The scan chains are eleven: one through each partition, two of core flops and one of
MAC flops. Not run at this stage: clock tree, routing, flat timing across the hierarchy.
