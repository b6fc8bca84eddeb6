========================================
Static IR drop at the top: cause and fix
========================================

R07 signed the top off with a static drop of 13.8 mV (1.97%) on VDD and 13.4 mV (1.91%) on VSS,
against the top's 2.0% share. We read the sign-off's voltage maps (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` of the R07 run, one line per instance supply pin) and binned the worst drop
of each 20 um square.

Where the drop is
=================

The worst nodes are the two soft-bit banks (``fakeregfile_128x64``) at the centre of the strip,
then the partitions' own connections:

.. code-block:: text

   VDD  0.686183 V  u_decoder.u_softbit_store.u_bank0.u_macro  (165.32, 160.18)   13.8 mV
   VDD  0.686916 V  u_decoder.u_softbit_store.u_bank1.u_macro  (201.17, 160.18)   13.1 mV
   VDD  0.690265 V  u_antenna0                                  ( 51.25,  31.15)    9.7 mV
   VDD  0.690386 V  u_decoder_u_softbit_store_u_bank1_u_macro_clock_buffer (194.40, 175.23)   9.6 mV
   VSS  0.013368 V  u_decoder.u_softbit_store.u_bank1.u_macro  (201.17, 159.79)   13.4 mV
   VSS  0.011875 V  u_decoder.u_softbit_store.u_bank0.u_macro  (165.32, 159.79)   11.9 mV

The cells next to the banks sit 3 to 4 mV higher than the banks themselves, so most of the last
few millivolts were lost between the strip's grid and the banks' M4 rails. Each bank draws 6.7 mW
(9.6 mA) in the sign-off's power run. The core grid's M5 straps (0.12 um at a 5.4 um pitch) cross
an 8.36 um bank once for each rail: bank0 had only the VDD strap at x = 164.652 um over it. All of
the bank's current therefore went up through the vias of that one strap to the six M6 straps that
cross it, which is a handful of cuts at 11.8 ohm each.

The rest of the drop (about 9.7 mV next to bank1) lies in the strip's grid above M6. Bank1 stands
between the VDD bumps at x = 172.56 and 222.56 um, 25 to 30 um from each, and only the M9 strap
under each 16 um pad is fed. The partitions (9.7 mV at ``u_antenna0``) draw 9.14 mW each through
the joins from the top's M7 straps to their M6 supply pins.

Fix
===

Each soft-bit bank now has a grid of its own with three M5 pairs across it, joined to the bank's M4
rails and to the core's M6 straps, in place of the core strap that crossed it. The pairs keep
1.5 um clear of the bank's pin edge. Two trials found the limits of that:

.. list-table::
   :header-rows: 1

   * - Trial
     - Bank grid
     - Router violations
     - VDD drop
   * - R07
     - none (core strap only)
     - 0
     - 13.8 mV, 1.97%
   * - T1
     - M5 pairs at 2.16 um over the bank and its 2.16 um halo
     - 366 (bank1's pin edge)
     - not run
   * - T2
     - three pairs inside each bank, none over bank1's pin edge
     - 369 (bank1's pin edge)
     - not run
   * - T3
     - as T2, with bank1's pair on its pin edge kept where the core grid had it
     - 0
     - 11.8 mV, 1.69% (VSS 1.55%)

T1 put straps 0.3 um from bank1's pin edge, and the router could not reach the pins past their
vias. In T2 the bank's grid replaced the core pair that had run along that edge, and the router's
access to the pins changed and left shorts on M4 to M6 along it. T3 keeps the pair at the edge,
as in R07, and routes clean. The T3 figures come from ``signoff run --only ir`` on the trial layout
with the partition's R05 power (96.8 mW in all); the release run gives the figures that stand.

The feed-point model of the integration notes is unchanged: bumps on a 50 um grid for each rail,
each feeding the M9 straps under its 16 um pad. With it, the worst node is now bank1 (11.8 mV),
about 2 mV above the grid next to it. The next step, if margin is needed, is the strip's M8 and
M9 pitch between bumps, which would also move the feed points of the model. Not run: a
dynamic (vectored) drop analysis and electromigration limits, which the kit does not give.
