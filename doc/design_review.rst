=============
Design review
=============

The plan was read against the requirements by reviewers who had no part in it,
each working concrete cases through it by hand. A second reading of the plan
and the requirements added the cases R2-1 to R2-6; nothing was run for either
reading. Each finding below was fixed in the plan before the RTL was written,
and each names the test or run that covers it. The runs are the sign-off
bench runs of ``tb/yass_pfc_tb.sv`` and ``tb/pfc_antenna_tb.sv`` (``+test=NAME``)
and the unit benches in ``tb/unit/``. The rows RV-1 to RV-5 are gaps in the hand-over of the
layouts signed off in R05 and R07, found when those layouts were read as a block owner hands them
over. The rows RV-6 to RV-9 are faults of release 1.0 found when its hand-over was read again.
The rows CG-1 to CG-6 come from a review of the macro clock gates of release 1.1, made before the
RTL landed by a review with no part in the change, which was given the requirements, the
specification and the change. It also checked and found sound the enables' timing at the gates (each
enable is the net that drives the macro's own enable pin, launched by the same edge, and never a port
or the macro's read data), read data (no unit reads a macro output except in the cycle after an
access), scan shift (every gate opens with ``scan_en``, and the macros take writes of shifted data as
before, which every PPDU overwrites before it reads), and zero-delay and four-state simulation of
netlists with the gates (macro clock edges equal the cycles with an access).
The rows OL-1 to OL-6 come from a review of the one-lane build of release 1.2, made before its RTL
landed by a review with no part in it, which was given the requirements, the specification and the
design of the one-lane decoder. It worked through the scheduler with one lane, the two U-SIG
subblocks in turn, two codewords open between symbols 4 and 5, the traceback of one codeword beside
the compares of the other, each job's own soft-bit reads, and an abort, a new symbol 0 and either
reset with two codewords open.
The rows H13-1 to H13-4 are the faults that a review of the plan for release 1.3 (hold fixed at its
causes) found in that plan, with the runs that cover them. The rows HR-1 to HR-8 come from a review
of the same work made before the layouts of release 1.3 were run for the record, by a reviewer with
no part in it, which was given the requirements, the specification, the trace of the hold cells of
release 1.2 (run record "Hold cells of R17 and release 1.1"), the planned flow changes and the trial layouts R20c. It
probed those layouts with read-only timer sessions. It checked and found sound the partitions'
``scan_out[0]`` to ``scan_in[1]`` links through the top after both reorders (at least 95 ps of hold
at FF), that no reordered link changes order between the corners, that every chain stays in one
clock domain and never ends on a synchronizer stage (those are not scan flops), partition-to-top
setup at SS with the partitions later than their capture flops (at least 630 ps), and that the shift
constraints and the scan-shift check need nothing new for the new order. It did not run the
equivalence, structure or crossings checks or flat timing.

The rows SP-1 to SP-5 are the faults that a reading of the plan for release 1.4 (spare cells in the
base) found before any flow ran. The rows SR-1 to SR-5 come from a review of the spare plan and of
the metal-only trial's method, made before the layouts of release 1.4 were run for the record, by a
reviewer with no part in them, which was given the specification, the flow and trial scripts, the
sign-off command's guide on frozen layouts and ECOs, and a working build with spares and one trial
layout (R25). It probed them with read-only scripts over the DEFs and netlists. It checked and found
sound the tie nets (12 and 16 pins at every stage, no foreign pin and no buffer), that no spare flop
is on a chain or a tree, that every spare sits within 3.5 um of its cluster's centre, and the fix's
function: a traceback cannot start as another ends, because a job's start clears ``tracing`` and
PPDUs close at least 2,720 cycles apart, the read that the fix holds off (row 6, address 5) is used
by nothing, the memory model keeps its last output and ``trace_bits`` is loaded again at the next
start. It measured the fix's timing on that layout (the read clock gate's enable +322 ps of setup at
SS and +117 ps of hold at FF, the memory's ``ren_in`` +18.4 ps of hold at FF). It did not simulate
the patched netlist. The rows RR-1 and RR-2 are faults that the record runs of release 1.4 found
after that review, each with its fix and the run that covers it.

The rows EC-1 to EC-4 are the faults that a reading of the plan for release 1.4.1 (the lane read fix
as a metal-only change on the release 1.4 base) found before any flow ran. The rows EC-5 to EC-14 come from a review of the patch,
the mapping and the routing method, made before the layouts of release 1.4.1 were run for the
record, by a reviewer with no part in them, which was given the specification, the flow and its
scripts, the sign-off configuration and a working patched layout (R32) with a partial sign-off run
of it. It probed them with read-only scripts and one sign-off check of its own. It checked and
found sound the function of the two gates (``NOR(INV(enable), trace_end)`` is the RTL's enable, with
the right polarity and reset), that neither gate takes the scan enable and the read clock gate's
test enable is unchanged, the ``trace_end`` net of each lane (``_12565_`` and ``_12425_``, from that
lane's own registers), that the frozen table's layers lie within those that the patch leaves equal,
the reach after the patch (24.5 um to a free cell of each kind, and no target beyond 25 um of a
complete cluster), dont_touch on every tie cell, tie net and free gate, and that the base's clone
gets the record's thread count and none of the caller's make flags. It did not run the full
sign-off, flat timing or the views.

The rows SG-1 to SG-6 are the faults that a reading of the plan for release 1.5 (the 1 GHz grade)
found before any flow ran. The rows SG-7 to SG-9 come from a review of the grade's constraints, port
budgets, threshold voltage use and closure settings, made before the layouts of release 1.5 were run
for the record, by a reviewer with no part in them, which was given the requirements of the grade,
the constraints and sign-off configurations of both grades, the settings, the flow's tree, ECO and
port latency scripts, and the layouts of R41 with the partition's sign-off run. It probed them with
read-only flat timing sessions at SS and FF. It checked and found sound that no 1,176 ps figure is
left in a 1 GHz file, the clocks, uncertainty, derates and the top's budgets against the
requirements, the resets' and crossings' bounds of one 1,000 ps period, that the 1 GHz top's
configuration names the 1 GHz partition's views and run and no 850 MHz file, the macro power
estimates (counted once), the hold cell counts and SLVT shares of R41, and top-to-partition hold at
FF in flat timing (at least 20.8 ps). It did not run sign-off. The rows SG-10 and SG-11 are
faults that the own checks found on R42's layouts after that review.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - HE SU at 20 MHz: coded bits 0, 13, 38 and 51 of each HE-SIG-A symbol
       land on tones ±27 and ±28, where the L-LTF is empty. Their estimate is
       noise, and a filter over all 56 tones spreads it into tones ±25 and ±26.
     - The filter runs over tones -26 to 26 only, with shortened end taps.
       The edge-tone estimates come from the known L-SIG values and are
       written during symbol 2 in cycles in which their bank is not read.
     - Partition run ``edge_tones`` checks the products on the edge tones of
       later symbols bit for bit; top run ``edge_tones`` decodes HE SU and EHT
       MU through channels whose edge tones differ from their neighbours. The
       top run alone would not catch an edge estimate copied from the
       neighbouring tones, which still decodes.
   * - DR-2
     - high
     - HE ER SU: symbol 5 is the QBPSK repetition of symbol 4, so a real-axis
       job over symbols 4 and 5 decodes noise, and the 4-bit CRC passes about
       one time in 16 with a wrong HE-SIG-A.
     - When the repetition passes and symbol 5 is QBPSK with LENGTH mod 3 = 1,
       HE-SIG-A is decoded over symbols 4 and 6. The real-axis slots rotate,
       so symbols 4 to 6 are all held.
     - Top runs ``formats20``, ``formats320`` and ``workload`` (HE ER SU), with
       the decision latency counted from symbol 6.
   * - DR-3
     - medium
     - With one lane, two unfinished codewords (HT and VHT after symbol 4, or
       two U-SIG subblocks) need up to 104 survivor rows against 64, and
       decoding one again costs 206 cycles against 200.
     - With one lane, both survivor memories and two sets of path metrics
       serve it, and one traceback overlaps the next add-compare-select. We
       build two lanes, and the jobs are chosen by the measurements, so two
       codewords are open together only for the two U-SIG subblocks.
     - Workload figure ``decision_cycles`` with two lanes. The one-lane build
       is not made (see the open items in the README).
   * - DR-4
     - medium
     - After symbol 3 one lane reads the real axis and the other the
       imaginary axis of the same tones, which lie in opposite banks, so a
       single-read bank is asked for two words per cycle.
     - Lanes share a read only when they close on the same symbol and axis.
       The jobs after symbol 3 are chosen by the QBPSK and repetition
       measurements, so only one of them runs.
     - Assertion in the soft-bit store that no bank is given two read
       addresses in one cycle, active in every top run; runs ``formats20`` and
       ``formats320`` (HT-MF, VHT, EHT MU with two subblocks).
   * - DR-5
     - low
     - The latency table counted 7 cycles for the FIFO crossing and 52 for a
       traceback whose first step waits for the last decision word.
     - 8 and 53 cycles, 104 in all against 120.
     - Workload figure ``decision_cycles``.
   * - DR-6
     - high
     - A core reset alone while beat 2 of a result packet waits with
       ``m_axis_tready`` low: emptying the FIFO lowers ``m_axis_tvalid``
       without a transfer and no ``tlast`` follows.
     - The FIFO commits whole packets, and a reset of either domain alone
       keeps every committed packet. The MAC side keeps sending through a core
       reset.
     - Top run ``resets``; unit bench ``pfc_mac_unit_tb``.
   * - DR-7
     - high
     - A second configuration packet during a PPDU, while the first request
       is open, either toggles the request back or rewrites the held
       registers that the core is about to take.
     - A MAC-side staging copy. The crossing register is loaded and the
       request toggled only after a whole packet and the previous
       acknowledge, and ``s_axis_tready`` is low while the staging copy is
       full.
     - Top run ``config`` (back-to-back packets during a PPDU).
   * - DR-8
     - high
     - After power-up an idle lane's clock gate is closed, so its
       synchronously reset flops never see an edge and stay unknown, reaching
       ``m_axis_tvalid``; the partition's gated pipeline does the same with
       ``prod_valid``.
     - Every clock-gate enable is ORed with its domain's reset.
     - The four-state simulation after reset (no control output unknown);
       top run ``resets``.
   * - DR-9
     - low
     - The partitions left reset two cycles after the top, so an L-LTF
       starting in the first cycle after reset lost subcarriers 0 and 1.
     - The whole core domain leaves reset on one edge, and the interface
       specification gives the first cycle in which a subcarrier is accepted.
     - Top run ``resets`` starts an L-LTF in exactly that cycle and presents
       a subcarrier one cycle earlier, which must be ignored; the partition
       runs do the same at the partition's own reset.
   * - R2-1
     - high
     - A FIFO that publishes a Gray beat pointer at the end of a packet moves
       it by several beats at once, so several bits change together and the
       MAC side can sample a value that makes the FIFO look empty, dropping
       ``m_axis_tvalid`` without a transfer.
     - Only packet counts cross, each step changing one bit. The MAC side
       reads a whole packet of four beats from its slot.
     - Assertion in the FIFO that each published count changes at most one
       bit per cycle; AXI4-Stream assertions in the top bench and the unit
       bench.
   * - R2-2
     - high
     - The FIFO pointers had no reset rule that keeps committed packets
       through a reset of one domain: clearing either pointer resends stale
       beats or loses the first beat of a packet.
     - Counts and storage are kept through a reset of one domain and cleared
       only when both domains are in reset together. After a MAC reset the
       interrupted packet restarts at its first beat.
     - Top run ``resets`` (MAC reset in mid-packet, core reset with packets
       waiting); unit bench ``pfc_mac_unit_tb``.
   * - R2-3
     - medium
     - After a core reset alone, the configuration in force depended on how
       many packets had been sent before, because the toggles could match by
       chance; a MAC reset alone could start a false transfer.
     - After a reset of either domain alone, the MAC side transfers its
       crossing register once by itself, so the core always ends on the MAC
       side's configuration (the defaults after a MAC reset).
     - Top run ``config`` (a core reset after four packets, then PPDUs that
       need the MAC side's values); unit bench ``pfc_mac_unit_tb``
       (configuration after each reset alone).
   * - R2-4
     - medium
     - Non-HT PPDUs have no closing symbol of their own, so a short one could
       give no result and block the configuration, which is taken only
       between PPDUs. A failing L-SIG parity had the same gap.
     - Every outcome has a closing event that always arrives: RATE other than
       6 Mb/s and a failing parity close on symbol 2, the 6 Mb/s outcomes on
       symbol 4, HE and EHT on symbol 5, HE ER SU on symbol 6. A new symbol 0
       aborts an open PPDU.
     - Top runs ``formats20`` (non-HT at 54 Mb/s, closing on symbol 2, and
       at 6 Mb/s, closing on symbol 4), ``fifo_full`` (an L-SIG parity
       failure closing on symbol 2) and ``misaligned`` (an abort).
   * - R2-5
     - medium
     - The plan gave neither the FIFO depth nor what happens to a result that
       does not fit, and the FFT inputs cannot be stalled.
     - Four packets. Space is checked before the packet is written; a packet
       that does not fit is dropped whole, the core never stalls, and the
       loss is counted in the next packet sent.
     - Top run ``fifo_full``.
   * - R2-6
     - high
     - A reset that asserts asynchronously drove synchronous-reset logic that
       must keep its state, so a pointer could take half a step, and the
       partition copies could enter reset in different cycles.
     - Each synchronizer is followed by two plain flops, and all synchronous
       resets and partition copies branch from the last one. The first
       accepting cycle counts these flops.
     - Top run ``resets``; the ``crossings`` sign-off check on the netlist.
   * - RV-1
     - high
     - The SoC places ``yass_pfc`` twice as a hard block, but only the
       partition had hand-off views. The top had no LEF, Liberty or
       mode constraints to integrate it with.
     - ``make views`` writes the same set for both levels from the final
       database: GDS (the top's with the partitions merged in), abstract
       LEF, Liberty at SS, TT and FF (one session a corner), netlist, SPEF
       of each extraction corner and the constraints of each mode.
     - ``make check-views`` on the release layouts (run R08), and its
       failing cases in ``make test-check-views``.
   * - RV-2
     - high
     - The handed-over constraints sourced the sign-off tool's budget script to
       place the port budgets at the mean clock arrival, which an
       integrator does not have.
     - The views' constraints are written after the clock tree with the
       budgets resolved to a register clock pin, and source nothing.
     - ``make check-views``: a bare timing session on the view netlist,
       SPEF and constraints gives sign-off's worst setup and hold slack
       within 2 ps at each level, mode and corner (run R08).
   * - RV-3
     - medium
     - The partition's core was sized from the netlist's area at every
       floorplan, so any netlist change moved both outlines.
     - Both outlines stand in numbers in the flow's settings, derived once
       from the frozen netlist in the specification (Frozen outlines). The
       floorplan check fails a netlist that leaves 54% at that core by more
       than a point, and the top's floorplan stops when the partition's
       LEF derives another die.
     - ``make check-floorplan`` and its failing cases in
       ``make test-check-floorplan``; the die-area goals of runs R08 and R09.
   * - RV-4
     - medium
     - CI had only been run in the working checkout, with tools and
       packages already in place.
     - ``.ci/run`` installs what the checks use when it is missing. It was
       run as root on fresh clones with an empty home folder and a bare
       environment, also with ``make``, ``time``, ``git`` and NumPy removed
       first. It was not run by an unprivileged user, who cannot start the
       sign-off command on this machine image.
     - ``.ci/run`` on a fresh clone as root with an empty home folder (see
       the README's test section).
   * - RV-5
     - medium
     - The top's static IR drop (1.97% of its 2.0% share) and its hold
       slack at FF (+6 ps) were signed off without a stated cause, so
       nobody could tell whether the margin would hold after a change.
     - The voltage maps were read and the soft-bit banks' supply was found
       to pass through one M5 strap each; each bank now has three pairs of
       its own. The worst hold paths at SS and FF are named across all
       eight copies with the repair cells they depend on.
     - The run records "Static IR drop at the top: cause and fix" and
       "Flat hold paths on the R07 and release layouts"; the IR figure of
       runs R08 and R09; ``make flat-timing``.
   * - RV-6
     - high
     - The top's Liberty read up to 9.2 ps less hold slack and 6.0 ps less
       setup slack than flat timing at 26 ports at SS. The layout tool that
       wrote it times two inputs of a cell on one net as switching together
       (OA33x2 A3 to Y 11.8 ps against sign-off's 19.9 ps), and the
       partition's model under it was written on the flow's own extraction.
       The partition's model was not compared with its netlist at all.
     - Both levels' models are written on sign-off's extraction with that
       correction switched off. Each level's Liberty is compared at SS, TT
       and FF, port by port, with timing of its netlist (the top's flat with
       every copy) within 5 ps.
     - ``make check-views`` (runs R10 and R12) and its failing case with the
       delays of ``prod_valid`` 20 ps longer in ``make test-check-views``;
       the run record "Timing models against sign-off's timer".
   * - RV-7
     - medium
     - ``check_views`` failed at release 1.0 while the pending list was
       empty and the README said so, so the release read as signed off
       although one own check failed.
     - A failing own check stands in ``signoff/pending`` under a key
       without a colon, with its figure, for as long as it fails. The
       README's Release section uses the specification's definition of
       signed off.
     - The own checks of run R10 (one miss, entered in the pending list)
       and of run R12 (every check passed), and the pending list at the
       release commit.
   * - RV-8
     - medium
     - ``make signoff`` without ``LEVEL`` signed off the partition alone,
       where the specification's sign-off run covers every level.
     - ``make signoff`` rebuilds every level to GDS with its views, signs
       each off whole and runs the own checks. ``LEVEL=...`` keeps one
       level.
     - Runs R10 and R12, ``make signoff`` on a fresh clone from an empty
       build.
   * - RV-9
     - low
     - The README named a tag ``v1.0`` that a clone of the repository does
       not carry, and RV-4 said CI had been run by a new user.
     - Each release is named by its commit in the README, and RV-4 says
       what was run.
     - The README's Release section and the row RV-4.
   * - CG-1
     - high
     - With the RTL's gates and the clock tree scripts of release 1.0.1, the
       partition's script took the bank's clock pin off the gate's output,
       found no tree below it and put it back, so the gate (``ICGx1``) drove
       the 25 fF pin alone, about 290 ps of slew at SS. The top's script found
       no leaf and stopped.
     - The scripts follow a macro's clock pin back to its gate, take the
       gate's clock pin off the tree while it is built and hang it on the
       register tree afterwards. The RTL lands together with them.
     - The layouts of both levels at the release, their clock-tree logs
       (``macro clock gate ... fed from ...``) and ``make clock-report``.
   * - CG-2
     - medium
     - The gate was hung a fixed number of tree levels above the nearest
       leaf. A shallow gated tree could end that climb on a net driven by a
       weak gate, which the new load would slow. The first trial's
       ``ICGx3`` gave 82 to 87 ps of slew at the macro pins at SS, above the
       trees' own 60 ps target, and sign-off does not check slew at macro
       clock pins.
     - The gate is ``ICGx8DC``, as fast as the ``BUFx12f`` it replaces into
       a 25 fF pin, and the climb never stops on a net that no tree buffer
       drives.
     - ``make clock-report`` (macro clock pin arrival at each corner) and
       sign-off's ``clocks`` and ``electrical`` groups at the release.
   * - CG-3
     - medium
     - The documents contradicted the design. The specification said every
       gate enable is ORed with reset, and the specification, the
       integration notes and the memory map listed only the pipeline and
       lane gates and one clock pin for each register file.
     - The reset rule names the gates in front of flops. The clocking
       sections and the memory map describe the macros' own gates, and the
       integration notes give the new power.
     - The documents at the release commit.
   * - CG-4
     - low
     - The survivor memories already sit behind their lane's gate, and their
       clock pins drew 0.041 mW at R12, so their four gates save little.
     - Kept, so that every SRAM wrapper clocks its macro the same way and a
       wrapper moved under another clock keeps its saving. The four gates
       cost about 2.8 um2 at the top.
     - The power and area breakdown of the release layouts.
   * - CG-5
     - high
     - Nothing tested the gating. With every macro gate's enable tied high,
       all 18 sign-off bench runs and all 9 unit-bench runs still passed.
     - The unit benches check that each macro clock pin rises in exactly the
       cycles whose access enable was high at the core clock edge, in both
       directions.
     - ``scripts/run_unit.sh``, whose four failing cases
       (``tests/cases/unit/*.patch``: a bank gate held open, a bank gate on
       write enable alone, a register-file read gate held open, a survivor
       write gate held open) must each fail on the new check.
   * - CG-6
     - medium
     - The change reopens the frozen RTL of a signed-off release, and the
       equivalence checker finds the changed RTL unequal to the frozen RTL
       at exactly the macro clock pins.
     - The freeze table names the new RTL commit and its reason. The
       changed RTL without its macro gates is proved equal to the frozen
       RTL, its netlist equal to the changed RTL, and each gate's enable is
       checked to be the macro's own enable pin. Both levels are signed off
       again from an empty build.
     - ``make equivalence-rtl`` (the run record "Macro clock gates against
       the frozen RTL") and the release run.
   * - OL-1
     - high
     - One lane, a segment that ends without a traceback (the first half
       of a codeword that stays open until symbol 5). The lane's clock
       enable and ``busy`` followed the step feed and the traceback request
       alone, so they fell with the segment's last step while its last two
       compares were still in the pipeline.
     - The enable and ``busy`` hold while any stage of the lane holds a
       step, a traceback is requested or running, or a result is out
       (``lane_active`` in ``pfc_viterbi_one_lane``).
     - Unit bench ``pfc_viterbi_one_lane_tb`` (checks ``busy`` and the gated
       clocks cycle by cycle, and every compare's survivor write); the
       one-lane runs ``usig_subblocks`` and ``formats320``.
   * - OL-2
     - high
     - One lane, EHT with the second U-SIG subblock configured. The PPDU
       control's assertion that both lanes return the two subblocks'
       results in one cycle would fire, since one lane returns them in turn.
     - The two-lane assertion stands in the two-lane build alone. The
       one-lane build asserts instead that the two slots never return a
       result in the same cycle, and the control waits for slot 1 whenever
       the PPDU has a second codeword.
     - The one-lane runs ``usig_subblocks`` and ``formats320``; the
       two-lane runs as at release 1.1.
   * - OL-3
     - medium
     - One lane, slot 0's last step followed directly by slot 1's first.
       The step mask changed one cycle ahead of the step it belongs to, so
       slot 0's last step was compared with slot 1's mask.
     - The scheduler registers the mask with the soft-bit read, so mask,
       slot and the end flags reach the lane in the cycle of their step.
     - Unit bench ``pfc_decoder_unit_tb`` built with ``DECODERS=1``; the
       one-lane run ``usig_subblocks``.
   * - OL-4
     - medium
     - The one-lane netlist had no floorplan of its own. With the two-lane
       places, the two survivor memories of the one lane would stand at the
       west end and east of the adder tree, about 225 um apart, with the lane's
       compares between them.
     - The one-lane floorplan derives its strip and die from its own cells
       and puts the lane between its two survivor memories, whose pins face
       each other, east of the soft-bit banks.
     - The one-lane layout of the release run, ``make check-floorplan
       LEVEL=yass_pfc_one_lane`` and its sign-off.
   * - OL-5
     - low
     - The one-lane decision latency was given three ways (about 157 cycles
       in the README, a stage table and a traceback length that did not add
       up), so none of them could be checked against a run.
     - One stage table in the specification (section "One-lane build")
       gives 158 cycles on paper and 141 with the lane's 46-cycle
       tracebacks, beside the measured figure.
     - The one-lane runs ``formats320`` and ``usig_subblocks`` (140 cycles)
       and the figure ``bench_decision_cycles`` of the one-lane sign-off.
   * - OL-6
     - low
     - Two jobs must never share the single soft-bit feed. Nothing checked
       it, and a second job that arrived while the first read would have
       been lost without a trace. The review also asked for an assertion
       that slot 1's reads address its own rows, which was not added.
     - The one-lane scheduler asserts that every job finds the feed idle.
       Slot 1's read rows are checked by the unit bench's expected read
       rows instead of an assertion in the RTL.
     - Every one-lane bench run (the assertion is on in sign-off's
       simulations); unit bench ``pfc_viterbi_one_lane_tb``.
   * - H13-1
     - high
     - The top's tree already takes each partition pin as a sink with its view's insertion delay,
       yet at FF the pin arrives at 115 ps and the partition's registers at about 195 ps against
       223 to 233 ps at the combine tree's flops. No single tree balances every corner: the
       partition's own tree scales about 1.9 from FF to SS and the top's about 1.6.
     - The trace found that the tree balanced each pin with the view's latest register latency
       (``max_clock_tree_path``). After the tree, clock buffers go in front of each pin until the
       partition's registers (pin plus the view's midpoint latency) meet the mean arrival of the top
       flops that capture from it at FF, and the ECO stage makes the balance again on the routed
       wires. The residual at SS is timed.
     - Trace tables of the run record "Hold cells of R17 and release 1.1"; the balance lines of each top's clock-tree and ECO
       logs; sign-off hold and setup at SS and FF and flat timing of R21.
   * - H13-2
     - high
     - A bar of +5 ps hold at sign-off contradicts a margin set by class: at R14 the ECO stage's
       5 ps gave +5.7 ps in the flow and +4.9 ps at sign-off, and meeting +5 ps everywhere costs
       about 200 hold cells a ps.
     - Hold stays at the locked no negative slack and is reported. The ECO stage keeps 5 ps on every
       path at every level, the one-lane top's 12 ps goes, and no class gets more.
     - Sign-off hold at SS and FF in both modes and flat timing of R21.
   * - H13-3
     - medium
     - Flat timing picked its budgets' reference among all registers, most of them the partitions'
       early ones, while sign-off picks among the top's (R16: ``scan_in[9]`` at -1.0 ps flat and
       +7.5 ps at sign-off).
     - Flat timing takes at each corner the registers that a session reading the top as sign-off
       does picks there (``scripts/reference_pins.tcl``). The trace also found that the flow picked
       its register before the wires were read, so the ECO and finish stages now read them first.
     - The flat-timing logs of R21 name the registers of sign-off's constraints at SS and FF.
   * - H13-4
     - low
     - The trace's baselines were not in R17's build: release 1.1's 1,543 hold cells and the
       one-lane top's 2,834 at 5 ps.
     - Release 1.1 was rebuilt from its commit and the one-lane ECO rerun at 5 ps on R17's routed
       database.
     - Run record "Hold cells of R17 and release 1.1" (R11 and OL5).
   * - HR-1
     - high
     - Choosing a chain's head leaf cannot spare the scan input its hold cells. Its budget counts
       from a reference register with no common clock path, so the 5% derate acts on the whole
       clock latency (about 39 ps at SS, 23 ps at FF). On R20c's one-lane top the head lay 5.6 ps
       before the reference, and sign-off still missed by 11.6 ps at FF.
     - The specification no longer credits the head choice, and the ECO stage pads each scan input
       with a few hold cells.
     - Sign-off hold of both tops in R21 (no scan input below 0).
   * - HR-2
     - high
     - The tops' clock-tree and routing stages leave their worst hold ends failing (two-lane
       ``scan_in[8]`` at -43 ps after the tree and -56 ps after global routing), and everything
       falls to the ECO stage.
     - No change: the tops repair hold only in the ECO stage, on extracted wires, by design, and
       the cells that the setup repair's own hold pass adds in the earlier stages are counted in
       the record. The specification says which stages repair hold.
     - ECO logs and sign-off hold of R21.
   * - HR-3
     - high
     - New cells and nets named with bare brackets after the reorder lose their parasitics at
       sign-off (R20c one-lane, ``scan_in[9]_buffer``, -11.6 ps at FF). Any chain could repeat it.
     - The reorder sweeps buffers left without loads only after every chain of its group is
       stitched, never sweeps a port buffer, and the clock-tree stage renames bare brackets again
       after it.
     - Sign-off ``parasitics`` and slack at all three levels in R21.
   * - HR-4
     - high
     - Flat timing took its reference from the handed-over constraints only if they existed when
       make read the Makefile, from a file that could be older than the layout, and fell back to
       ranking both levels' registers without a message.
     - A session that reads the top as sign-off does names the registers at each corner, the
       top's views are a prerequisite of flat timing, and flat timing fails without the names.
     - ``make test-flat-timing``; the flat-timing logs of R21 against sign-off's constraints.
   * - HR-5
     - medium
     - The flow picks one reference register for both of its corners and sign-off one at each
       corner. On R20c they differed by up to 7.6 ps at SS (two-lane) and 6.6 ps at FF (one-lane),
       which output-port hold at 0 ps of minimum delay would see.
     - Not changed. The difference is measured and listed in the README as open, and sign-off
       judges every port end at each corner.
     - Sign-off hold at SS, TT and FF of R21.
   * - HR-6
     - medium
     - The partition pins were balanced on estimated wires, and on R20c's routed one-lane top the
       gaps at FF had drifted to +1.7 to +15.5 ps, leaving top-to-partition hold at 5.0 ps.
     - The ECO stage balances the pins again on the routed wires, adding or taking out buffers.
       The midpoint rule stays and is listed.
     - The balance lines of each top's ECO log in R21; sign-off hold on the partition pins.
   * - HR-7
     - low
     - The reorder's claims do not survive routing: some links climb 24 to 25 ps at SS on R20c.
     - The specification says the bands hold on the tree's estimated wires, and routed links are
       timed like any other.
     - Sign-off hold of R21.
   * - HR-8
     - low
     - Two setting comments cited run records that were not in ``runs/``.
     - The release 1.3 run record lands with the settings' trials and runs.
     - This record.
   * - SP-1
     - high
     - The spare scan flop matches the flow's ``SDFH*`` queries. The tops' scan and tree stages
       trace each flop's clock to a port and stop at a tied clock, the partition stitches every
       ``SDFH*`` flop by location (a spare would join a chain with a dead clock), the chain order
       after the tree asks for an arrival at its clock pin, and the stage checks report the tied
       clock pin as an unclocked register and stop.
     - Every spare carries the prefix ``spare_``. Each query that finds scan flops or registers skips
       a free spare (by its connections, SR-3), and the stage checks allow a register with no clock
       only where it is a free spare flop on its own cluster's tie-low net.
     - ``make test-spare-cells`` (a spare flop on a chain with its clock tied, and one on another
       cluster's tie net, fail the scan shift check); the scan shift check through every chain and
       each stage's checks in R28.
   * - SP-2
     - medium
     - At 3% of own area the partition reaches 1,012.2 um² against its 1,000 um² target and the
       two-lane top 3,924.8 against 3,900. Judging only the area without spares relaxes the targets,
       and clusters only near channel crossings miss logic more than 25 um from a crossing.
     - The reach rule sets the amount, the area targets stay on the full cell area, the reach check
       covers the synthesized netlist's registers and gates wherever they sit, and the channel rule
       names spares.
     - ``make spare-reach`` and its failing cases (``make test-spare-reach``); sign-off
       ``cell_area_um2`` at every level in R28.
   * - SP-3
     - medium
     - The frozen check compares the patched layout with a base rebuilt from the base release's
       commit, and nothing shows that the rebuild equals the released base (R22 matched R21 only on
       sign-off figures).
     - The release records digests of each level's placement and GDS base layers
       (``runs/base_digest.txt``), and the trial and ``make base-rebuild`` stop unless the base
       matches them.
     - ``make test-base-digest`` (a filler moved, made SL or removed stops it); R31.
   * - SP-4
     - medium
     - The router also moves neighbours and clock trunks, so held layers would fail ``frozen`` or
       more masks would change than planned, and moved trunks would shift hold at FF, where a
       metal-only change can add no hold cell.
     - Every net that the fix does not touch is held as special wiring while the changed nets are
       routed (``flow/common/route_changed_nets.tcl``), the kept layers are listed in the trial's
       frozen table, and hold is judged at sign-off on the patched layout in both modes.
     - Trial sign-off in R29 (``frozen``, ``slack``, ``routing``, ``drc``).
   * - SP-5
     - low
     - The one-lane lane already holds its reads low at the end of a traceback, so the open item is
       true only of the two-lane lane, and a trial on the one-lane top would change no function.
     - The first fix is the two-lane top's, one gate per lane. The README's open item is corrected
       for the one-lane top, which gets no trial.
     - Trial R29; the README's open list.
   * - SR-1
     - medium
     - The two-lane top failed its own reach rule from the tree stage on (``_25399_`` 31.5 um from
       the nearest cluster on R25's working build). Clusters were placed only from global placement,
       and the tree stage's setup repair rebuilt logic into the channels, so the 5 um margin covered
       cells that move but not logic that repair rebuilds. The trial did not ask for the reach.
     - The tree stage adds clusters for every synthesized cell that no cluster then serves within
       22 um, after its repair and before legalization. The trial runs the reach check first.
     - ``make spare-reach`` at every level in R28; ``make trial-layout`` in R29.
   * - SR-2
     - medium
     - A spare that a fix uses still counted as free: the mapping picked the same inverter and NOR
       again on the patched layout (an inverter-NOR loop), the reach check counted its cluster as
       complete, and the edit cleared dont_touch on the tie nets for good.
     - A spare is free only while every input is on its own cluster's tie nets and no output is on a
       net, in the mapping, the reach check and the flow. A cluster with a spare in use serves no
       reach. The edit sets dont_touch again on the spares and tie nets.
     - ``scripts/spare_map.py`` and ``make spare-reach`` on the patched layout of R26t.
   * - SR-3
     - medium
     - The prefix was read as "unused", which clashes with the specification's procedure for a
       spare flop: a flop wired in as specified keeps its name, so the scan shift and clock checks
       failed it and the chain order after the tree dropped it. A spare flop on another cluster's
       tie-low net passed the stage checks.
     - Free or in use is decided from connections at every step and check. A spare in use is an
       ordinary cell, and a free spare flop must sit on its own cluster's tie-low net.
     - ``make test-spare-cells`` (a spare flop wired into a chain passes as a scanned flop).
   * - SR-4
     - medium
     - The base digest held only front-end layers, V0 and the cells' M1, so moving every M6 to M9
       shape of the top left it unchanged, while the trial's frozen table keeps M8, M9, V7 and V8
       against the rebuilt base.
     - A third digest, ``grid_metal``, covers V7, M8, V8 and M9 (the supply grid above the signal
       layers), recorded and compared with the other two.
     - ``make test-base-digest`` (one M9 shape moved by 80 nm fails ``grid_metal`` alone); R29, R31.
   * - SR-5
     - low
     - Held as special wiring, the clock nets lose their non-default spacing: on R25's trial lane 1's
       rerouted read enable ran 24 nm from ``clknet_13_1__f_core_clk`` for 4.6 um on M4, where the
       rule asks 48 nm. Sign-off's routing check reads only the LEF's rules.
     - In the routing session the clock nets' held shapes are drawn wider by the rule's extra
       spacing (they never leave the session), and the session fails on any router marker that
       names a changed net.
     - The trial routing log of R29 (0 markers on the changed nets); a read of R25e's second trial
       layout by a one-off script outside the project found no changed wire nearer than the rule
       to a clock net.
   * - RR-1
     - high
     - Inserted after global placement, the clusters moved sinks in legalization and changed the
       partition's synthesis view, so every tree came out otherwise (R26): four more buffers in
       the partition, 148 ``BUFx12f`` against 52 at the one-lane top, chip power 81.180 and
       81.389 mW against 81.13 and 81.06, and 353 hold cells at the one-lane top, 221 of them
       padded by the setup repair's finishing step on global routes.
     - The clusters go in after the tree and the chain order, before the tree stage's repair;
       the synthesized cells are still marked at placement. Placement, the partition's tree and
       the tops' synthesis are release 1.3's again.
     - R28's sign-off power and the breakdown's hold cells (``runs/breakdown.rst``).
   * - RR-2
     - medium
     - A mode's handed-over constraints count every budget from one register for all three
       corners, and sign-off picks one at each corner. On R27's one-lane top sign-off's registers
       at SS and TT lay 2.5 ps apart in arrival with no register within 1 ps of the mean, and the
       views read back 2.7 ps from sign-off at TT (``check_views``, at most 2 ps).
     - Each level also hands over each mode's constraints for each corner, written with that
       corner alone, and the view check reads those. A register chosen to stay nearest sign-off's
       at every corner was the same one, 2.48 ps off, so no single file can serve all three.
     - ``make check-views`` at both tops in R28 (within 0.01 ps); ``make test-check-views``.
   * - EC-1
     - high
     - With the fix in ``rtl/``, ``make signoff`` from a fresh clone synthesizes the new RTL and lays
       out a whole new two-lane top, which its configuration (no ``[frozen]`` table) signs off as the
       release with every mask new, while the trial's own first step then fails its digest compare.
     - ``rtl/`` holds the new RTL, which the released netlist must equal, and ``make signoff`` and
       ``make release`` build the two-lane top as its base, rebuilt from 8b8a447 in a clone, followed
       by the metal-only stage. No target lays the new RTL out. The two-lane top's release
       configuration carries the frozen check.
     - ``make signoff`` from a fresh clone in R35 (``frozen`` in its report, the digest compare of
       the base before the patch).
   * - EC-2
     - high
     - The base digests cover placement, the front-end layers, V0, the cells' M1 and V7 to M9, not the
       signal metal and vias (M2 to M7, V1 to V6). A rebuild with other routing passes every digest,
       the partition and the one-lane top are called unchanged on that evidence, and the frozen
       check's kept layers are judged against the rebuild instead of the released masks.
     - The record gains a digest of every metal and via layer of each level, from release 1.4's
       layouts (R28). The partition and the one-lane top must equal them on every layer, and the
       patched top lists each layer as equal or changed.
     - ``make base-check`` at all three levels in R35; ``make test-base-digest`` (one M3 shape moved
       fails its layer alone).
   * - EC-3
     - medium
     - Each cluster holds one cell of each kind, so the trial's mapping onto the nearest clusters
       leaves ``_41893_`` 27.6 um from the next free NOR, and a reach check per kind at 25 um on the
       patched layout fails (the base's farthest cell is 24.4 um).
     - The mapping chooses the pair of clusters nearest the read clock gates that keeps every
       register and gate within 25 um of a free cell of each kind (clusters 40 and 31, 24.5 um),
       paid for by the enable paths' setup margin. On a layout with spares in use the reach check
       judges each kind and reports the complete-cluster figure with every target beyond 25 um.
     - ``make spare-reach LEVEL=yass_pfc`` in R35; ``make test-spare-reach`` (the base with the NORs
       of clusters 40 and 25 in use fails on ``_41893_`` at 27.6 um); the enable paths' slack at
       sign-off.
   * - EC-4
     - medium
     - The base record was taken at six threads while the Makefile defaulted to four, and the base
       rebuild built its own partition while the patched top was signed off against the working
       build's partition views, so a level could differ from its record and the top's base and
       sign-off could rest on two partition builds.
     - Every level is built at the record's thread count (the Makefile's default), and the base's
       clone takes this tree's partition build by a link, on which its content stamps find nothing
       to redo.
     - The digest compare of every level in ``make signoff`` (R35); ``levels`` at the two-lane top.
   * - EC-5
     - high
     - Lane 0's new read enable ``eco_u_lane0_read_enable`` came out open in sign-off's extraction
       (``parasitics`` failed at SS, TT and FF on R32's first layout) while the flow's own join check
       passed it. The router had joined the kept M3 wire in mid-segment and drawn wires along it,
       and the extraction joins two wiring statements only at a shared point.
     - The splice leaves out every new wire that runs inside a kept one and cuts a kept wire where a
       new one joins it. The metal-only stage extracts the spliced layout as sign-off does and fails
       unless each changed net is one tree from its pins (``scripts/check_spef_nets.py``).
     - ``parasitics`` in R35; ``make test-metal-change`` (the edited DEF before routing fails the
       join and the extracted trees).
   * - EC-6
     - high
     - The branch handed to the new net kept a 3.3 um M3 stub toward the old junction and a bare
       VIA23, whose lone M2 pad broke the minimum area (``routing`` failed on R32's first layout, at
       18.045, 166.437 um).
     - A branch handed to a new net is cut back to the path between its pins, with what lies on that
       path's own metal (a jog between overlapping vias, a patch). The spliced layout is checked
       against the rules around each changed net.
     - ``routing`` in R35; ``make test-metal-change`` (a lone via beside lane 0's inverter net fails
       the rule check).
   * - EC-7
     - medium
     - The routing session drops every marker whose only sources are a net and its held pieces, so
       it counted none of the minimum-area markers on the held stub of EC-6.
     - The session's markers on a net against its own held shapes are artifacts of holding the
       pieces on a net of their own, so the session keeps its filter, and the spliced layout, where
       each changed net is one net, is checked again as a whole (``flow/common/check_changed_nets.tcl``):
       every marker that names a changed net fails the stage.
     - The metal-only stage of R35 (0 markers); ``make test-metal-change``.
   * - EC-8
     - medium
     - No target compared the layer digests: the rebuilt base, the partition and the one-lane top
       were judged on the base kinds alone, and nothing failed a layer that the frozen table keeps.
     - The base's build compares every layer, ``make base-check`` compares every layer of the
       partition and the one-lane top and lists each layer of the patched top as equal or changed,
       and fails on a changed layer that ``[frozen]`` keeps.
     - ``make signoff`` in R35 (21 digests equal at each level, the base included; the patched top's
       list); ``make test-layer-digest``.
   * - EC-9
     - medium
     - The base's clone reaches the partition through a link, so a partition input that differs at
       the record's commit would make the clone's make rebuild the partition in place, beside the
       one-lane top's build.
     - The base's build fails when any file of the partition is newer than its start. It is seen
       to fail when one comment is added to the clone's partition settings (the clone then remade
       the partition's floorplan and placement). The partition's inputs are equal at 8b8a447, so the
       link is kept.
     - R32 (the comment case) and R35 (no file touched).
   * - EC-10
     - low
     - The thread count is in no content stamp, so a partition built at four threads is reused by
       ``make signoff`` and fails its digest compare late, with no cause given.
     - ``make signoff`` stops at once when ``THREADS`` is not the record's. The stamps are left as
       they are, because the clone's make at 8b8a447 computes them without a thread count and would
       rebuild the linked partition.
     - ``make signoff THREADS=4`` stops with the message (R32).
   * - EC-11
     - medium
     - In the routing session the clock nets' held wires were widened by their rule's extra spacing,
       but not their vias, and sign-off holds those nets to the LEF's spacing only.
     - The held vias of nets with a non-default rule are drawn as their shapes, widened like the
       wires. No project check measures the new wires against the rule; that stays on the open list.
     - The routing session of R35 (0 markers on the routed nets).
   * - EC-12
     - low
     - The patched database made the 47 free spare flops dont_touch, against the specification
       (the tree builder stops at a dont_touch flop), and the dont_touch check let it pass.
     - The edit and the patched database leave the spare flops free of dont_touch, and the check
       fails a free spare flop that has it.
     - ``make check-dont-touch`` at every level in R35; ``make test-dont-touch``.
   * - EC-13
     - low
     - The flow reported the new paths in the functional mode only, at SS and FF, and judged none.
     - The patched database's session fails on a negative new path, and ``make new-paths`` reports
       both modes at SS, TT and FF on the hand-off views. In the shift mode the timer finds no path
       through the new gates, nor to the read clock gate's enable in the base. Sign-off's slack
       check judges every path.
     - ``make new-paths`` in R35.
   * - EC-14
     - low
     - ``make trial-eco`` is still documented after the trial's targets were replaced, and the edit
       script still names the trial in its messages.
     - The README and the integration notes describe the metal-only stage as run, and the messages
       name the edit script.
     - This release's README and integration notes.
   * - SG-1
     - high
     - The partition's stage scripts sourced its settings file by a fixed path and its flow
       constraints set a 1,176 ps clock, and both are content-stamp inputs of every 850 MHz
       partition stage. A 1 GHz partition on the one flow changes their form, so the two-lane
       base's clone of 8b8a447, whose partition build was a link to this tree's, would find other
       stamps, rebuild the partition in place and stop, and ``make signoff`` could no longer build
       the released two-lane top.
     - The clone builds its own partition from 8b8a447, which must match the partition's 21
       recorded digests and give the same 17 views as this tree's partition (equal but for the
       dates in the SPEF headers and GDS records) before the base is built.
     - ``make signoff`` from a fresh clone (R44): the clone's partition digests and view compare,
       then the base's 21 digests; ``make test-view-compare``.
   * - SG-2
     - high
     - The plan's power bounds of 95.3 and 9.75 mW scaled all of release 1.4.1's power with the
       clock, but 56.0 mW of the chip's 81.079 mW and 6.0 mW of the partition's 8.292 mW are fixed
       macro estimates, so they allowed 33% and 39% more energy per cycle in the logic.
     - The fixed estimates stay, and the rest may cost 5% more energy per core cycle: 87.0 mW for
       the chip and 8.83 mW for the partition's own run, with the breakdown by class.
     - Sign-off's power at both 1 GHz levels (R44); ``runs/breakdown.rst``.
   * - SG-3
     - high
     - Useful skew that delays a partition register for setup can make it the latest in the
       partition and raise the clock pin's balance point (the midpoint of the view's earliest and
       latest register latency), so that all outputs of every partition fire earlier at FF against
       3.3 ps of flat hold, and a scan link into the delayed flop loses hold.
     - Each partition pin is balanced on the latency of the partition's output registers, which
       the partition hands over (``flow/pfc_antenna/port_latency.tcl``). No useful skew was used,
       because synthesis for 1.0 ns closed setup (R40), so no chain needed ordering again.
     - Hold at SS and FF in both modes at the 1 GHz top and in flat timing (R44); hold cells by
       class (``make hold-trace``).
   * - SG-4
     - low
     - The plan counted the 470 ps FFT delay twice: the partition's own ``fft_*`` delay must add the
       top's crossing to the partition's pin.
     - The budget is derived in the specification (1 GHz grade) from the layout: 670 ps (row SG-8).
     - Flat timing of the FFT ports at the 1 GHz top, and the partition's Liberty against flat
       timing at those ports (``make check-views``, R44).
   * - SG-5
     - low
     - The floorplan check held a level's own synthesized netlist to 54% within one point of its
       core, so a 1.0 ns synthesis on the same die failed it.
     - The 1 GHz partition is held to the 850 MHz partition's die and core, and its own starting
       utilization is reported.
     - ``make check-floorplan LEVEL=pfc_antenna_1ghz`` (R44); ``make test-check-floorplan`` with a
       1 GHz DEF on a grown die.
   * - SG-6
     - low
     - The base record named one commit and one thread count, and the base build cloned that
       commit, so a later metal-only fix of a 1 GHz level would go to 8b8a447, where the level does
       not exist.
     - The record names a commit and a thread count for each level, and ``make base-check`` fails a
       level whose commit is not in the repository or does not hold the level.
     - ``make base-check`` at all five levels (R44); ``make test-base-digest`` fails a record that
       names 8b8a447 for ``yass_pfc_1ghz``.
   * - SG-7
     - medium
     - The partition's offset for the clock pin balance was taken against the midpoint of the
       session's register arrivals, whose earliest was a bank's clock pin (76.9 ps at FF), and added
       at the top to the midpoint of the view's tables (90.5 ps at 20 ps of slew). R41's partition
       wrote -0.3 ps where -4.2 ps was right, the output registers counted the two scan chain ends,
       and partition-to-top hold at FF in flat timing was 4.37 ps.
     - The offset is taken against the view's own tables at the clock port's slew in the session,
       behind the load of the port's net, on the registers that launch the product and noise
       outputs alone (-3.1 ps at FF and -5.8 ps at SS in R42). The ECO stage's balance keeps its
       13 ps step.
     - Flat hold at FF at the 1 GHz top (R44).
   * - SG-8
     - medium
     - The partition's ``fft_*`` budget of 570 ps counted 100 ps for a crossing that does not lie
       in front of a south-row partition. On R41 a north-row pin sees data 627 ps after the top's
       reference register at SS, and the partition's reference register is clocked about 40 ps
       before that one, so the pin sees it about 667 ps after the partition's own.
     - 670 ps, derived in the specification (1 GHz grade). The partition registers its inputs, so
       the partition closes as before.
     - The partition's sign-off at 670 ps (R42, R44); flat timing of the FFT ports (R44).
   * - SG-9
     - low
     - The partition's other budgets stayed at the 850 MHz grade's 600 ps, so its own share fell to
       365 ps while the top's paths from the partition's outputs took at most 170 ps.
     - Reset and configuration inputs 400 ps and product and noise outputs 300 ps, derived in the
       specification from R41's layout; the functional scan budgets stay 600 ps, with the
       partitions' chain ends to the top's scan outputs timed flat.
     - Sign-off of both 1 GHz levels and flat timing (R44).
   * - SG-10
     - low
     - The spare targets are marked before the scan stitch, which replaces the RTL's tie cells on
       the scan outputs with port buffers at the north edge, and the reach check measures those
       targets at the buffers. On R42's 1 GHz top the buffers of chains 8 and 9 stood 27.3 um from
       the nearest cluster.
     - The 1 GHz top marks its scan output buffers as spare targets after the stitch, so the tree
       stage places clusters for them (``spare_scan_out_buffers``). The 850 MHz tops keep their
       released layouts.
     - ``make spare-reach LEVEL=yass_pfc_1ghz`` (R43: 20.5 um; R44).
   * - SG-11
     - low
     - Flat timing failed the 1 GHz top's functional path from partition 2's chain end to
       ``scan_out[2]`` by 16.9 ps against the 600 ps budget, where sign-off passed it by 27.9 ps:
       the layout tool counts an output budget from the reference register's early clock arrival
       with its pessimism credit, and sign-off's timer from its late arrival.
     - The functional scan output budget of the 1 GHz top is 510 ps, the 850 MHz grade's share of
       the period, since these ports carry no data in the functional mode. Flat timing keeps the
       stricter count; the difference of the two counts stays on the README's open list.
     - ``make flat-timing LEVEL=yass_pfc_1ghz`` (R43: +71.4 ps at SS; R44).
