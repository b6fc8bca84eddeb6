=========================================
Timing models against sign-off's timer
=========================================

The top's timing model of release 1.0 failed ``make check-views`` on the release layout (R08): at SS,
8 setup ports (``scan_out``, up to 6.0 ps) and 18 hold ports (``s_axis``, up to 9.2 ps) read less
slack than flat timing of the top with its eight partitions, against a 5 ps bar. The partition's
model had not been compared with its own netlist at all. Both models are written by the layout tool,
one session a corner, and sign-off and flat timing use OpenSTA with OpenROAD's extraction.

Cause
=====

We followed the worst hold path from ``s_axis_tlast`` at SS in both timers, on the same netlist,
SPEF and constraints. It runs through ``input340`` (BUFx2), ``_42265_`` (OA33x2), ``_42266_`` (INVx1)
and the hold buffer ``hold11125`` to ``u_config_mac.receiving``. Pins A2 and A3 of ``_42265_`` are on
the same net:

.. code-block:: text

   OpenSTA      0.494  9.327  19.882  108.381 ^ _42265_/Y (OA33x2_ASAP7_75t_L)   slack 40.469
   layout tool  0.494  6.980  11.767  100.253 ^ _42265_/Y (OA33x2_ASAP7_75t_L)   slack 31.560
   layout tool, min delay of the arc:  Table value = 20.9420
                                       Inputs that switch together: delay -8.5556, slew -2.3848

We compared, one at a time, the input slew at A3 (16.66 against 16.72 ps), the load and parasitics
(the same SPEF, the same pi model with Ceff 0.4919 fF, the same pin capacitances), the conditional
arcs (both timers list the same seven A3-to-Y groups and take the same lowest one), the table
extrapolation below the first load index (the same value), the Liberty files read (the same NLDM
LVT file) and the delay calculator (every choice in OpenSTA gives 20.46 to 20.58 ps in a one-cell
case). All agree. The difference is the layout tool's own correction for inputs that share a net,
which it takes as switching together. OpenSTA and the Liberty time each input alone, and every
A3-to-Y group is characterised with A2 held low, so the tables hold no data for both rising
together. Switched off (``tools/README.rst``), the layout tool gives the arc within 0.013 ps of
OpenSTA, and the one-cell case gives 20.461 against 20.460 ps. The same correction sits on the other
traced hold misses (``_40198_`` AO33x2 with A1 and B1 on one net, ``_41397_`` AO32x1).

The setup misses at ``scan_out`` did not move with the correction off. Those paths leave through the
partitions, whose model was written on the flow's own extraction. On the partition alone the flow's
extraction gives a worst setup path of 68.1 ps where sign-off's gives 78.6 ps.

Fix
===

Both levels' models are now written on the parasitics that the views hand over, which are
sign-off's extraction (equal to sign-off's SPEF but for the date line), with the layout tool's timer
set to time each input alone. The partition's own flow SPEF is no longer handed over. Flat timing
(``make flat-timing``) reads the same parasitics and the same timer setting. ``make check-views`` now
compares each level's model with timing of its netlist at SS, TT and FF, at every timed port: the
partition's model with the partition's netlist, the top's with flat timing. Its new failing case
makes every clock-to-output delay of ``prod_valid`` 20 ps longer in the partition's three models,
and the check fails exactly those six items.

A model written by OpenSTA's own ``write_timing_model`` was tried first and dropped: it holds one
arc per output (the late delay serves hold too) and a table over the load alone, so the partition's
outputs read 18 to 34 ps optimistic for hold.

Results
=======

The partition's layout did not change. The top was laid out again from its clock tree on the new
partition models (T4), and rebuilt from an empty build in R10 and again in R12, which gave the same
layouts. The top's worst port moved from 3.1 ps on T4's layout to 3.9 ps on R10's, so the 5 ps bar
leaves about 1 ps.

.. list-table::
   :header-rows: 1

   * - Model
     - Corner
     - Setup ports within 5 ps, worst
     - Hold ports within 5 ps, worst
   * - partition, release 1.0 (R08)
     - SS / TT / FF
     - 147 / 147 / 147 of 147, -4.50 ps (``scan_out[1]``, SS)
     - 147 / 147 / 147 of 147, +3.30 ps (``prod_re[3]``, SS)
   * - partition, new (T4)
     - SS / TT / FF
     - 147 of 147 at each, -1.38 ps (``fft_valid``, FF)
     - 147 of 147 at each, +1.27 ps (``fft_valid``, FF)
   * - top, release 1.0 (R08)
     - SS
     - 422 of 430, -6.03 ps (``scan_out[1]``)
     - 410 of 428, -9.17 ps (``s_axis_tlast``)
   * - top, release 1.0 (R08)
     - FF
     - 430 of 430
     - 428 of 428
   * - top, new (T4)
     - SS / TT / FF
     - 430 of 430 at each, -3.10 ps (``fft1_i[5]``, TT)
     - 428 of 428 at each, +2.92 ps (``fft1_valid``, SS)
   * - partition, new (R10 and R12)
     - SS / TT / FF
     - 147 of 147 at each, -1.38 ps (``fft_valid``, FF)
     - 147 of 147 at each, +1.27 ps (``fft_valid``, FF)
   * - top, new (R10 and R12)
     - SS / TT / FF
     - 430 of 430 at each, -3.87 ps (``fft1_valid``, SS)
     - 428 of 428 at each, +3.59 ps (``fft1_valid``, SS)

Not checked: SPICE of OA33x2 with A2 and A3 switching together, which would show which minimum delay
is physical (sign-off's timer has no such correction, so the model follows sign-off). The layout
stages keep the tool's default, which only makes their hold repair more cautious than sign-off.
