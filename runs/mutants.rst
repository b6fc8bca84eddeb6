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

The partition's own modules are kept out of the top's draw (``[[mutants.keep]]``), because the
partition's own run draws and judges them.

.. list-table::
   :header-rows: 1

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - ``yass_pfc``
     - 23 of 30
     - 28 of 30
     - 17 of 20
     - 18 of 20
   * - ``pfc_antenna``
     - 28 of 30
     - 28 of 30
     - 15 of 20
     - 15 of 20

Survivors that no test reaches, with the reason:

- ``pfc_lsig_encoder.v``, the first tail bit of L-SIG stuck at 0: the traceback from state 0
  always decodes the tail as zeros, so the stuck value never differs.
- ``pfc_ppdu_control.v``, ``~sym_rep`` stuck at 1: it adds a lane-0 job on symbol 3 in the
  repetition path that ends within about 30 cycles, long before the next closure, and the
  symbol-4 job starts a new codeword.
- ``pfc_ppdu_control.v``, ``misaligned_close`` in the L-SIG field (control): it needs a misaligned
  burst to close in the cycle in which the L-SIG result arrives, which the cycle-free model
  cannot state.
- ``pfc_softbit_store.v``, bank 0 read enable stuck at 1 (control): the bank reads every cycle but
  a lane uses a word only in the cycle after its own read; the sign-off command did not prove
  this on the design.
- Partition, held-word logic in ``pfc_antenna.v`` and ``pfc_estimate_store.v``: these add a second
  read of a word during the second L-LTF, which returns the same data because the filter writes
  word w only after position 2w+3; a held write waits at most one more cycle.
- Partition, ``pfc_lltf_filter.v`` and ``pfc_product.v``: a repeated last write after reset, and
  a one-cycle reset with a product in flight, which the top never gives (its reset is held far
  longer).
