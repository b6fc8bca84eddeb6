=============
Own checks
=============

Yass-PFC is judged by the sign-off command, which times each level on its own,
simulates the benches and reads the layout. Short checks of our own cover
what it leaves out: the floorplan's targets, the scan chains in simulation,
unknown control outputs after reset, the SLVT share, the keep-out at the top,
clock figures per level, timing across the hierarchy and the hand-off views.
Every check runs on the three tops, ``yass_pfc``, ``yass_pfc_one_lane`` and
``yass_pfc_1ghz``, and on both partitions, ``pfc_antenna`` and ``pfc_antenna_1ghz``,
where it applies, each top with the partition of its grade. The floorplan check
holds the 1 GHz partition to the 850 MHz partition's die and core and reports its
starting utilization without judging it. Each check reads the latest stage that its
level has reached (final, else the routed, clock-tree or placed one), and each
has a failing case with a ``test-`` target that shows the failure. The bad
inputs of the release 1.3 checks lie under ``tests/cases/checks/``; those of the
spare, base digest, spare flop and timing-at-period checks are
written into ``build/`` by the scripts under ``scripts/cases/`` from the level's
own layout or report, and the 1 GHz floorplan case is derived from a release
1.3 case by the test itself.

``make own-checks`` runs every check for each level that has a netlist, then
every failing case, and ends with the line ``N passed, M failed``. Logs and
work files are kept in ``build/checks/``. The simulator and the layout tool
are called through the make variables of ``tools/tools.mk`` (see
``tools/README.rst``).

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Run
     - Failing case
   * - Floorplan
     - ``scripts/check_floorplan.py``
     - ``make check-floorplan LEVEL=...``
     - ``make test-check-floorplan`` (a pin on the wrong side; a netlist that leaves the core at
       33.5%; the wrong-side case with its pin put back and its die grown, for the 1 GHz partition)
   * - Scan shift
     - ``scripts/scan_shift.py``
     - ``make scan-shift LEVEL=...``
     - ``make test-scan-shift``
   * - Four-state control outputs
     - ``tb/fourstate_tb.sv``
     - ``make fourstate``
     - ``make test-fourstate``
   * - SLVT share
     - ``scripts/slvt_share.py``
     - ``make slvt-share LEVEL=...``
     - ``make test-slvt-share``
   * - Keep-out
     - ``scripts/check_floorplan.py``
     - ``make check-keepout LEVEL=...``
     - ``make test-check-keepout``
   * - Clock report
     - ``scripts/clock_report.tcl``
     - ``make clock-report LEVEL=...``
     - ``make test-clock-report``
   * - Flat timing
     - ``scripts/flat_timing.tcl``
     - ``make flat-timing LEVEL=...``
     - ``make test-flat-timing``
   * - Hand-off views
     - ``scripts/check_views.py``, ``scripts/check_views.tcl``
     - ``make check-views LEVEL=...``
     - ``make test-check-views``
   * - Spare reach
     - ``scripts/spare_reach.py``
     - ``make spare-reach LEVEL=...``
     - ``make test-spare-reach`` (one cluster left; one spare XOR taken out)
   * - Base digest
     - ``scripts/base_digest.py``
     - ``make base-digest LEVEL=...``, ``make base-check LEVEL=...``
     - ``make test-base-digest`` (a filler moved, made SL or removed; one M9 shape moved; a level
       whose recorded commit does not hold it; a commit not in the repository; levels recorded at
       different thread counts), ``make test-layer-digest`` (one M3 wire moved, in the partition and
       inside the top's copy of it; a layer record or the GDS missing)
   * - Timing at another period (a report)
     - ``scripts/timing_at_period.tcl``, ``scripts/failing_paths.tcl``, ``scripts/timing_at_period.py``
     - ``make timing-at-period PERIOD=... [PERIOD_BUILD=...]``
     - ``make test-timing-at-period`` (the 850 MHz partition's own report at 1,000 ps with the
       capture clock section of its first failing path taken out)
   * - Spare dont_touch
     - ``scripts/check_dont_touch.tcl``
     - ``make check-dont-touch LEVEL=...``
     - ``make test-dont-touch`` (cleared on a free NOR and on a tie net; set on a free flop)
   * - Lane read end
     - ``tb/unit/pfc_viterbi_lane_tb.sv``
     - with the unit benches
     - ``make test-lane-read-end`` (release 1.4's lane)
   * - Spare flops in the scan and clock checks
     - ``scripts/scan_shift.py``, ``scripts/clock_report.tcl``
     - with the scan shift and clock report
     - ``make test-spare-cells`` (a spare flop on another cluster's tie net, one on a chain with
       its clock tied; one wired into a chain passes)

The spare reach check takes every register and gate of a level's synthesized
netlist and finds it in the layout by name, or, where repair has rebuilt it, at
the cells that took over its nets, and measures the Manhattan distance from its
centre to the centre of the nearest complete cluster of free spares (every
input on its own cluster's tie nets, no output on a net). It fails above
25 um, on an incomplete cluster, on any register or non-buffer gate that the
layout no longer holds, and when more than 2% of the targets are missing.

The base digest check holds a level's final placement (every component with its
master, place, orientation and status, fill and taps included, with the die and
rows), its GDS base layers (front-end layers, V0 and the cells' own M1) and its
supply grid above the signal layers (V7, M8, V8, M9) to the digests recorded in
``runs/base_digest.txt``, and with ``--layers`` each metal and via layer of the
GDS, flattened from the top cell (a top's copies of the partition included),
merged by datatype, with its texts. It also fails a level whose recorded commit
is not in the repository or holds neither its design file nor its settings
file. The dont_touch check fails a free spare other than a flop, a tie cell
or a tie net without dont_touch, and a free spare flop with it.

Floorplan
=========

The placed DEF of a level is held to the targets of its outline: the aspect
ratio, the frozen die of its settings file, the macros and their count, the
pin edges, the highest routing layer, the placed utilization, the channels and
keep-out at a top, and every scan flop on one of the level's chains. The
one-lane top is held to the two-lane top's targets with its own die. The
failing case is a partition DEF with ``fft_valid`` on the north edge, which
must fail on that pin alone.

Scan shift
==========

The stitched netlist of a level is simulated with ``scan_en`` held at 1, and a
pattern is shifted through every chain at once: a walking one, at a place of
its own for each chain, then 16 alternating bits. Each chain must show the 48
bits at ``scan_out`` after exactly as many cycles as it has flops. ASAP7's
``SDFH`` flops have only ``QN``, so every flop inverts. The script traces each
chain through the netlist from its ``scan_in`` port, through buffers,
inverters and partitions, counts the flops and inversions, and expects the
pattern inverted when the count is odd. It also checks that every scan flop of
the level lies on exactly one chain.

The partition has 2 chains. The top has 11: chains 0 to 7 each pass through
both chains of one partition, which is simulated as its own netlist (final,
else placed), and chains 8 to 10 hold the top's own flops. Both clocks are
driven by one bench clock, the resets are held inactive and the other inputs
at 0.

The cells are zero-delay models that ``scripts/liberty_models.py`` writes from
the kit's Liberty functions (``ff``, ``latch`` and the latch-based clock gate),
because the kit's own models exist for the RVT cells only. The macros take the models in ``models/``
and cells without pins (taps, fill, decap) get empty modules. A chain that
doesn't trace fails before the simulation, and is not simulated.

``make test-scan-shift`` writes two broken copies of the partition's netlist
with ``tests/cases/checks/break_scan_chain.py``: one with the clock pin of one
scan flop tied low, which only the simulation shows (its chain fills with
unknowns), and one with a scan input tied low, which the trace finds. Each
must fail on its own chain alone.

Not covered: timing of the shift path (the sign-off's shift mode), capture and
any fault coverage, and scan cells other than ``SDF*``. Buffers and inverters
are recognised by their names (``BUF``, ``HB``, ``INV``).

Four-state control outputs
==========================

A short four-state RTL run of each level, with every register starting
unknown. The benches in ``tb/fourstate_tb.sv`` hold the resets low for 16
``mac_clk`` cycles (16 ``core_clk`` cycles at the partition), release them and
send one configuration beat and one L-LTF burst of 896 subcarriers on every
antenna (two L-LTF symbols at the partition). From the time the resets have
acted (10 ``mac_clk`` edges after they fall at the top, 3 ``core_clk`` edges at
the partition) these outputs are sampled on every falling edge of their clock
and must never be X or Z:

===============  =================================================
Level            Outputs
===============  =================================================
``yass_pfc``     ``m_axis_tvalid``, ``m_axis_tlast``, ``s_axis_tready``
``pfc_antenna``  ``prod_valid``, ``noise_valid``
===============  =================================================

The design's own assertions are switched off until the resets have acted,
because they read unknown values before then.

``make test-fourstate`` copies ``rtl/`` under ``build/checks/``, removes the
reset of the configuration port's staging register with
``tests/cases/checks/staging_full_no_reset.patch``, and the top's run must
fail on ``s_axis_tready`` alone.

Not covered: the netlists (the sign-off's gate-level runs start from random
states, not from X), data outputs, and any state that one burst does not
reach.

SLVT share
==========

The share of SLVT cells (masters ending in ``_SL``) among the standard cells of
a level must be at most 25% at every stage: the synthesized netlist and each
DEF the layout has written (floorplan, place, cts, route, eco, final). Taps,
fill and decap cells are left out, and so are macros and partitions, which the
report lists with their counts. Each level is counted on its own, so the
partitions' cells do not enter the top's share.

``make test-slvt-share`` runs it on ``tests/cases/checks/slvt_heavy.v``, a
hand-written netlist with two SLVT cells among five, which must fail at 40%.

Not covered: area or leakage shares, and the share over the whole chip.

Keep-out
========

The 30 x 30 um keep-out at the north-east corner of the top must hold no cell,
and no signal wire or via on M1 to M5. The check is part of
``scripts/check_floorplan.py``, which already judged the cells and blockages
after placement. ``--keepout-only`` runs that part on the latest DEF of the
top and adds the wiring: every segment, patch and via of the regular nets,
with the layers of each via taken from the LEF and the DEF's own via list.
Before routing the DEF has no signal wiring, and the check says that the
wiring was not judged. From the routed stages on it must find wiring, or it
fails.

``make test-check-keepout`` runs it on
``tests/cases/checks/keepout_violations.def``, a hand-written corner with one
cell and one M3 wire in the keep-out beside an M6 wire over it, which must
fail on the cell and the M3 wire alone.

Not covered: supply wiring (special nets), and wire width (segments are taken
along their centre lines).

Clock report
============

For each level, at the slow and the fast corner, one session each, the layout
tool reads the latest database and reports:

- utilization, with and without the macros;
- the insertion delay of the rising edge at every register (minimum, mean,
  maximum and spread), apart from the macros' and partitions' clock pins;
- the same for the port registers, those that a port reaches or is driven
  from through buffers and inverters alone, against the mean of all
  registers;
- the worst setup and hold skew between registers joined by a path;
- at the top, the arrival at each partition's clock pin with the partition's
  own insertion delay added from its report of the same corner, and the flat
  insertion delay over the top's registers and every partition's.

The database's own SPEF is read where the stage wrote one, else parasitics
are estimated from placement with the clock wires on the clock layer of the
level's settings. The check fails when the database has no clock tree: each
clock port is followed through buffers, inverters and clock gates, and a net
with more than 64 loads, or a network without buffers, means that no tree has
been built. The partition's report must exist before the top's.

``make test-clock-report`` takes the buffers of the partition's clock tree out
of its latest database with ``tests/cases/checks/strip_clock_tree.tcl``, and the
report must fail on it.

Not covered: bars on skew or latency (the sign-off's clock check judges the
tree), and a flat timing run of the clock network, whose flat figures are
composed from the two levels' reports.

Flat timing
===========

Both levels' netlists are read and linked with the hierarchy kept, so that
each of the eight partitions has its own gates. The top's SPEF is read, then
the partition's SPEF once for each copy (``read_spef -path``), and the top's
functional constraints (``constraints/yass_pfc.sdc``). Setup and hold must not
be negative, at the slow corner (SS) and at the fast one (FF), one corner per
session.

Each level is read at its final stage when both its final netlist and SPEF
exist, with sign-off's extraction from its views once they are written (the
flow's own before). Until then the placed netlist is read with parasitics
estimated from the placed database, and the clocks stay ideal. The layout
tool's timer is set to time each input of a cell alone, as sign-off's does
(``tools/README.rst``).
Clocks are propagated only when both levels are final. The run prints which
files and clocks it used.

``make test-flat-timing`` reads the same design with
``tests/cases/checks/short_period.sdc``, the functional constraints with
``core_clk`` at 900 ps, and must fail at the slow corner.

Not covered: the shift mode, minimum and maximum RC (the flow writes one
extraction, which serves both corners), and nets that the SPEF leaves out.
The run reports the drivers without parasitics; at the final stage these were
unconnected full-adder carry outputs.

Hand-off views
==============

``make check-views`` reads the views that ``make views`` wrote, each in a bare
timing session with nothing but the view netlist, the kit's Liberty of the
corner, the view SPEF and the handed-over SDC. At each level, mode and corner
the worst setup and hold slack must equal the sign-off run's within 2 ps. For
each level and corner (SS, TT, FF) it also instantiates the level's timing
model alone under the handed-over port constraints and compares each port's
worst setup and hold slack with timing of the level's netlist and SPEF, within
5 ps: the partition's own netlist, and for the top flat timing of the top and
its eight partitions. The reference pins of the budgets are given their
arrivals in the netlist, late for ``-max`` and early for ``-min``, so both
sessions count from the same time. It also holds the top's abstract to the
keep-out and the planned pin spans and the GDS to the signed-off die.

The failing cases of ``make test-check-views``:

- the partition's late budget on ``scan_out[0]`` 20 ps longer, which must fail
  the TT and FF setup items alone (at SS another path is worse);
- the partition's three Liberty files with every clock-to-output delay of
  ``prod_valid`` 20 ps longer (``tests/cases/views/prod_valid_delay.awk``),
  which must fail the setup and hold items of each corner at that port alone.
