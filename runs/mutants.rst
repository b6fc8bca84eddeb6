========================================
Mutants: survivors and the tests added
========================================

``signoff run signoff/yass_pfc.toml --only mutants`` first caught 21 (later 23) of the 30 mutants
drawn over all modules, against the 26 needed, while the control draw passed. The survivors were
faults that the eight-antenna sums hide or that only marginal soft values show. We answered them
with new cases, not design changes:

- ``lowsnr``: PPDUs at low SNR, so that a stuck path-metric or decision bit in either lane changes
  a decoded field;
- ``quiet_subchannels``: soft values of one or two steps, which show a stuck soft-value bit;
- ``usig_subblocks``: two U-SIG subblocks with different contents and the configured second
  subblock punctured whole in one PPDU, so that a wrong mask bit fails the CRC;
- ``config_reset``: a core reset while a configuration packet is half received, and packets that
  must be handed over at once;
- ``enable_drops`` at the partition: single missed subcarriers and gaps between the two halves of
  an estimate word.

These took the top from 23 to 28 of 30 and from 17 to 18 of 20 in control logic. The partition
stayed at 28 of 30 and 15 of 20.

Directed tests for the survivors
================================

A second round added directed tests for the survivors:

- Top run ``misaligned`` gained five PPDUs that pass L-SIG at 6 Mb/s and then send only the last
  16 subcarriers of symbol 3, antenna 5 one subcarrier ahead. These bursts end 43 to 47 cycles
  after the last subcarrier of symbol 2, and in the RTL the L-SIG result arrives in the cycle in
  which the one at 45 closes. The interface specification (Misaligned burst) now states that the
  close then comes first and the result reports no L-SIG. The model decodes L-SIG at the close of
  symbol 2 and cannot order the two, so the expected results mark these packets with ``M`` lines.
  The bench takes each of them with or without L-SIG, but requires the form without L-SIG to come
  first along the sweep and both forms to be seen. Both rules failed on trial cases outside the
  checkout, with the bursts ending 40 to 44 cycles after symbol 2 (``the misaligned closes do not
  step across the L-SIG result``) and with the sweep in reverse order (``L-SIG race 2 reports no
  L-SIG after an earlier close that did``).
- Partition run ``short_reset`` (new) gives three one-cycle resets with products in flight: in a
  back-to-back burst of symbol 3, four cycles after a lone subcarrier of symbol 4 and in the cycle
  after the last subcarrier of symbol 5. The specification (Antenna partition, Reset) now states
  which subcarriers a reset of any length drops and which it ignores. Stimulus files take an
  ``R gap cycles`` line for it, and the generator stops where a reset would meet store writes in
  flight, because the specification leaves the estimates undefined then.
- The specification (Estimate store, Soft-bit store) now states the exact reads of both stores'
  macros, and that the estimate banks see no access beyond those of the memory map (Access
  pattern). The sign-off benches cannot see these pins: the bench may not reach inside the design,
  and a trial ``bind`` of a monitor to ``fakeram_256x64`` failed the design check with ``fail
  bench/inside: 1 places where the bench reaches inside the design``. The unit benches assert
  them instead, which the draw does not run. ``pfc_antenna_unit_tb`` checks the estimate bank
  reads in every cycle and the number of writes, and it now also runs ``short_reset``.
  ``pfc_decoder_unit_tb`` checks in every cycle that both soft-bit banks are read exactly during
  the steps of a job.

Figures from ``signoff run CONFIG --only mutants``, before the second round and after it, both in
the mutant draw of 2026-12-21 on the checkout's work tree. The draw did not move, and every run
passes with no mutant on. The bench check passes at both levels after the change, the top's
twelve runs in about 13 s of simulation and the partition's six in 0.5 s. Coverage is unchanged at
99.31% of the top's lines and 98.93% of its branches, and 100% of both at the partition. The
gate-level runs also pass at both levels, on the synthesized and final netlists of the current
build, ``short_reset`` and the new ``misaligned`` included.

.. list-table::
   :header-rows: 1

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - ``yass_pfc``
     - 28 of 30
     - 28 of 30
     - 18 of 20
     - 19 of 20
   * - ``pfc_antenna``
     - 28 of 30
     - 28 of 30
     - 15 of 20
     - 16 of 20

Caught in the second round:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
     - Bench message
   * - ``pfc_ppdu_control.v``, ``misaligned_close`` stuck at 0 in the logic of ``lsig_bits``
       (top, control 102)
     - ``misaligned``
     - ``packet 4: got 001306000000640f 0000000000009a4b ...`` (L-SIG bits without the parity flag)
   * - ``pfc_product.v``, the reset of ``multiply_valid`` lost (partition, control 90)
     - ``short_reset``
     - ``product 2984: got index 0d2a ..., expected index 0d2e ...``

The partition's own modules are kept out of the top's draw (``[[mutants.keep]]``), because the
partition's own run draws and judges them.

Survivors
=========

None of these changes a port of its level, so no run of the sign-off benches can fail on it. The
unit benches were run on copies of ``rtl/`` with one mutant written into each, as the last column
gives. Run R14 (release 1.1, with the macros' clock gates) drew the same survivors at both levels,
93% of all and 80% of control mutants caught at the partition and 93% and 95% at the top. The
top's L-SIG tail mutant is numbered all 10 there, and the soft-bit read enable sits on line 151.
With that enable stuck at 1 the bank is now also clocked in every cycle, which costs power but
changes no output.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason it survives
     - Unit bench on the mutant
   * - ``pfc_lsig_encoder.v``, first tail bit of L-SIG stuck at 0 (top, all 9)
     - The traceback from state 0 always decodes the tail as zeros, so the stuck value never
       differs.
     - not run
   * - ``pfc_ppdu_control.v``, ``~sym_rep`` stuck at 1 (top, all 28)
     - It adds a lane-0 job on symbol 3 of a repetition PPDU. The job ends within about 30 cycles
       and the symbol-4 job starts a new codeword, so only the extra reads and lane activity show.
     - ``pfc_decoder_unit_tb`` fails on its job list (``HE SU: jobs ... "lane0 symbol3 real 24
       first" ...``)
   * - ``pfc_softbit_store.v``, bank 0 read enable stuck at 1 (top, control 104)
     - The bank reads in every cycle, but a lane uses a word only in the cycle after its own read.
     - ``pfc_decoder_unit_tb`` fails from the first cycle after reset (``soft-bit bank reads 1 0, a
       job step does not read``)
   * - ``pfc_antenna.v``, ``held_word[3]`` inverted (partition, all 7); ``held_word == input_word``
       stuck at 0 (control 102); ``read_enable | held_second`` stuck at 0 (control 108)
     - Each reads a word again for its second subcarrier in the second L-LTF. The read returns the
       same data, because the filter writes word w only after position 2w+3.
     - ``pfc_antenna_unit_tb`` fails on ``gaps`` and ``short_reset`` (``1 estimate bank reads,
       expected 0``)
   * - ``pfc_antenna.v``, ``input_second & !word_held`` stuck at 1 (partition, control 91)
     - Every subcarrier reads its word, those of the first L-LTF included. Nothing uses the data
       read in the first L-LTF, and the second L-LTF reads return the same data as above.
     - ``pfc_antenna_unit_tb`` fails from the first burst (``1 estimate bank reads, expected 0``)
   * - ``pfc_lltf_filter.v``, ``arrived`` held at 1 through a reset (partition, all 9)
     - After each reset the filter repeats its last write with the data it last wrote. It differs
       only where the reset dropped that write, during symbols 0 to 2, where the specification
       leaves the estimates undefined.
     - ``pfc_antenna_unit_tb`` fails on ``short_reset`` (``931 estimate bank writes, expected
       928``)
   * - ``pfc_estimate_store.v``, the bank-1 held row reloaded in every cycle (partition, control
       95)
     - A bank-1 write waits only while bank 1 is read. In bursts that come in order the filter's
       bank-1 row does not change during that wait, so the reloaded row is the held one.
     - passes on ``gaps`` and ``short_reset``, as expected

Release 1.2
===========

Making ``DECODERS`` a parameter moved the two-lane logic into generate blocks, and the draw follows
each expression's instance path, so the top's draw moved. The twelve runs of release 1.1 then caught
25 of the 30 mutants drawn over all modules, against the 26 needed: three stuck bits in the lanes'
add-compare-select arithmetic, one in the L-SIG re-encoder and one in the symbol-3 job condition
survived. We added two cases and played each after one of the twelve cases in the same run
(``+test=resets +then=two_codewords`` and ``+test=lowsnr +then=lowsnr_paths``), because only the
twelve runs count at a release and every one of them already holds a locked case:

- ``lowsnr_paths``: four 20 MHz PPDUs at low SNR whose L-SIG and HT-SIG fields were chosen (the
  generator's seeds found by search) so that the trellis passes through the transitions of the three
  arithmetic survivors, each caught by at least two PPDUs;
- ``two_codewords``: aborts, core resets and a MAC reset while both U-SIG codewords are open, for the
  one-lane build's slots, and the same events on the two-lane build.

Figures from ``signoff run CONFIG --only lock,design,bench,coverage,mutants`` on the work tree of
commit b9b1525 (before R16):

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Coverage, lines / branches
   * - ``yass_pfc``
     - 28 of 30
     - 19 of 20
     - 99.31% / 98.93%
   * - ``yass_pfc_one_lane``
     - 26 of 30
     - 19 of 20
     - 99.32% / 98.94%

The survivors and why no short run reaches them:

- L-SIG re-encoder, ``window[1]`` stuck at 0 in ``window[6] ^ window[4]`` (both levels): it changes
  only the coded bits of the tail, whose bit 18 always decodes as 0, so the edge-tone estimates it
  feeds are the same.
- Symbol-3 job condition, ``~sym_rep`` stuck at 1 (both levels): it adds a lane-0 job on the L-SIG
  repetition whose result no later step reads. The lane's activity only holds off a configuration
  hand-over while a PPDU is open, which the PPDU already does. ``pfc_decoder_unit_tb`` fails on its
  job list, as in the table above.
- Soft-bit bank 0's read enable stuck at 1 (two-lane, control draw): reads that no step uses. The
  unit bench ``pfc_decoder_unit_tb`` checks that the banks are read exactly in the steps of a job,
  which the draw does not run.
- Survivor memory 0's write clock gate enable stuck at 1 (one-lane): writes into rows that no open
  codeword owns. The unit bench ``pfc_viterbi_one_lane_tb`` checks every write against its slot's
  rows, which the draw does not run.
- A difference bit of butterfly 6 inverted (one-lane): ``lowsnr_paths`` does not lead the one-lane
  trellis through that transition. No case was searched for it.
- ``second_mask`` loaded on an inverted ``job_valid`` (one-lane, control draw): the kept mask is read
  only at the second subblock's reload, and it differs only when a job for one lane comes between two
  jobs for both, which the job table never orders.

The one-lane level meets the bar of 26 with no margin. These explanations were reasoned from the RTL
and the draw's report; apart from the three arithmetic survivors, no run was made to confirm them.
