==================================
R02: partition through placement
==================================

``make place LEVEL=pfc_antenna`` at commit 4df0ad0: floorplan at 54% starting utilization on a
1.2 : 1 core, the two estimate banks at mid-height on the west and east edges (the west one
mirrored), flops swapped to scan cells after the floorplan, two chains of 505 flops stitched by
location after global placement, then timing-driven placement and design repair.

.. code-block:: text

   worst slack max 14.5
   worst slack min 12.1
   Design area 2381 um^2 57% utilization.
   cells buffer 1797, logic 3655, flop 1010, tap 578, macro 2, placed 6462

The worst setup path runs from the half-select flop ``stage2_index[0]``, which drives about 60
loads, into the product adder (``u_product.product_qi[27]``). It meets with 14.5 ps to spare with
ideal clocks; the clock tree and the fan-out of that flop are the next risks.

The die is 73.2 x 61.4 um with a 71.1 x 59.1 um core. The placed design passed the floorplan
check (``make check-floorplan``), the early sign-off (``make early``) and the equivalence check
against the RTL with ``scan_en`` held low (``make equivalence``). Not run at this stage: clock
tree, routing, parasitics, the fast corner.
