==================================
Two-lane RTL against release 1.1
==================================

Release 1.2 makes ``DECODERS`` a parameter of ``pfc_decoder``, the scheduler, the soft-bit store
and the PPDU control (RTL commits 0610aee and c3a2732). With the default of two lanes, the top must
behave exactly as the RTL of release 1.1 (commit a675138). The two-lane logic now sits in generate
blocks named ``two_lanes``, so its instance paths changed (``u_decoder.two_lanes.u_lane0`` for
``u_decoder.u_lane0``), while the ports did not.

What we ran
===========

.. code-block:: text

   make equivalence-release THREADS=4        exit 0

The script (``tools/``) works in ``build/equivalence_release/yass_pfc``. It takes release 1.1's
``rtl/`` and ``designs/`` from the commit with ``git archive``, and builds:

- release, a reference written from release 1.1's RTL
- current, a reference written from the work tree's RTL (two lanes, no define)
- current_netlist, the work tree synthesized with the flow's synthesis script
- broken_netlist, a copy of the work tree in which ``s_axis_tready`` is high while a packet waits
  in the staging register (``!staging_full`` turned into ``staging_full`` in
  ``pfc_config_mac.v``), synthesized the same way

The partitions are black boxes with the pins of the partition's slow Liberty view, ``scan_en`` is
held at 0 and the scan outputs leave every design, as in the netlist checks. The checker takes only
a gate-level netlist as its candidate, so the release check compares release 1.1's reference with
the work tree's netlist, and a second check proves that netlist equal to the work tree's own
reference. Together they show that the two-lane RTL behaves as release 1.1's. For the release
check, the ``two_lanes`` scope is taken out of the instance names of the netlist and of its
synthesis hints, which changes no connection. The checker reported its registers as not paired one
to one, so the names serve only as hints.

.. list-table::
   :header-rows: 1

   * - Check
     - Reference
     - Candidate
     - Expected
     - Result
   * - ``release_rtl``
     - release 1.1 (a675138)
     - current_netlist
     - equivalent
     - equivalent, exit 0
   * - ``current_rtl``
     - current
     - current_netlist
     - equivalent
     - equivalent, exit 0
   * - ``broken_netlist``
     - release 1.1 (a675138)
     - broken_netlist
     - different
     - not equivalent, exit 1

The broken copy is the check's failing input. A first choice, the last-step flag of the scheduler
inverted, could only show at a port after thousands of cycles of decoding, and the checker ended
without an answer there, which the script counts as a failure. The port-level mutation is told
apart in under a minute.

What this does not show
=======================

- The one-lane build has no earlier RTL to compare with. It is checked by its bench runs, its unit
  benches, coverage and mutants, and by equivalence of its placed netlist with its own RTL in the
  sign-off run.
- The checker compares in functional mode. Scan shift through the two-lane top is checked by the
  own check ``scan_shift_yass_pfc`` on the routed netlist.
