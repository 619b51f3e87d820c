Run 020: release 1.3
====================

Release 1.3 is commit ``4c7ade2``. We cloned it into an empty folder beside
the sign-off lock, with ``HOME`` set to an empty folder and ``build/``
inside the clone, and ran in that one checkout:

* ``make gds handoff THREADS=8`` for ``REVISION=base`` and ``REVISION=final``
  side by side (the final with its frozen reference), then for
  ``REVISION=base_s1`` with its synthesized netlist;
* ``signoff run signoff/atwater_bf.toml --release``, then the same for
  ``atwater_bf_final.toml`` and ``atwater_bf_base_s1.toml``, one at a time;
* ``make checks REVISION=final`` and ``REVISION=base_s1`` beside the base
  revision's sign-off, and ``make checks REVISION=base`` beside the final's
  (the script also ran ``make checks REVISION=final`` again beside the
  stepping's sign-off, which passed; its second run of the stepping's checks
  after the last sign-off was stopped, since the same checks had passed in
  this checkout);
* ``sha256sum -c`` of the base and final hand-off views against
  ``runs/release_1_2_base.sha256`` and ``runs/release_1_2_final.sha256``.

CI ran on another clean clone of the same commit, with an empty ``HOME``,
beside the base revision's sign-off, and passed in 1,367 s.

.. code-block:: text

   times (UTC)
   build base exit 0 18:01:56
   build final exit 0 18:02:32
   build base_s1 exit 0 18:04:32
   early checks final exit 0 18:13:19
   early checks base_s1 exit 0 18:20:31
   signoff base exit 0 18:55:18
   checks base exit 0 19:04:37
   signoff final exit 0 19:51:48
   checks final exit 0 19:57:25
   signoff base_s1 exit 0 20:43:18
   repeat of checks base_s1 stopped 20:44:20 to land; early checks base_s1 passed at 18:20:31

A first release run, from a clean clone of ``04e0d74``, was stopped after
its base revision: ``signoff run --release`` passed (31 checks, 54 minutes),
but ``make checks REVISION=base`` failed in ``equivalence-release``, which
found ``atwater_bf.v``, ``command_input.v``, ``engine_sequencer.v`` and
``rls_engine.v`` changed since release 1.1. They differ only between
``ifdef BASE_STEPPING_1`` lines and in one comment block, but the text
comparison read them as they stand, so ``make checks`` had failed for the
base and final revisions since the stepping's RTL landed (``d161340``). CI
runs no checks, and the stepping's checks do not include this one, so no
earlier run saw it. ``make -k checks REVISION=final`` in the same
clone failed in the same two targets and passed every other. ``4c7ade2``
reads both sides without the stepping's branches and whole comment lines
(verification plan, Unchanged function of release 1.2), with a bad case,
``release-text-bad``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS atwater_bf: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS atwater_bf-final: 32 passed; not applicable: levels, faults
   SIGNOFF PASS atwater_bf-base-s1: 32 passed; not applicable: levels, faults

Nothing is pending. ``make checks`` exited 0 for all three revisions:

* all three: scan shift through all eight chains and the refusal of a chain
  one register too long, the four-state run and its refusal of a
  ``res_valid`` without reset, the targets, the frozen floorplan comparison
  and its refusal of a moved SRAM and a moved strap, the spare fabric check
  and its refusal of a moved, a connected and a missing spare;
* base and final: the proof of the changed modules against release 1.1 and
  its refusal of a dropped overrun flag and the old ``ID`` word, and the
  refusal of a command input changed outside the stepping's branches; for
  the base also the proof that its netlist equals the one synthesized from
  ``b126849`` and its refusal of a netlist with one gate changed;
* base stepping 1: the chain trace through the three spare flip-flops and
  its refusal without the assignment, the refusal of a moved and a rewired
  used spare, release 1.2's base checksums, the base-layer XOR and its
  refusal of a cell moved one site, and the F1 case failing on the base RTL.

``rebuilt`` passed in all three, so the committed views in ``views/`` equal
the ones this run built, and ``record`` passed against ``runs/signoff.csv``.

Figures
-------

The figures equal those of run 018 for the base and the final and those of
run 019 for the stepping; ``record`` compared them. They are in the README's
targets table. The stepping's worst paths, its spares by kind, power and
drop against the base are in run 019.

.. code-block:: text

   figure (runs/signoff.csv)              base          final base stepping 1
   setup_slack_ns                     0.875755       0.846087        0.88072
   hold_slack_ns                      0.115664       0.060842       0.115704
   power_mw                            105.409         104.41        105.446
   synth_cells                           42073          46114          42062
   cell_area_um2                        560673         607299         560673
   wire_length_um                  2.97982e+06     3.1982e+06    3.00334e+06
   bench_engine_latency_cycles             176            190            176
   bench_aligned_batch_cycles             4086           4100           4086
   timed_endpoints                       38489          41933          38507
   excepted_endpoints                     3704           3856           3710

Checksums
---------

The base and final hand-off views of this run equal release 1.2's (run
018) byte for byte:

.. code-block:: text

   base: atwater_bf.gds: OK
   base: atwater_bf.v: OK
   base: atwater_bf.slow.spef: OK
   base: atwater_bf.fast.spef: OK
   base: atwater_bf.typical.spef: OK
   final: atwater_bf.gds: OK
   final: atwater_bf.v: OK
   final: atwater_bf.slow.spef: OK
   final: atwater_bf.fast.spef: OK
   final: atwater_bf.typical.spef: OK

Base stepping 1 (``build/base_s1/handoff/SHA256SUMS``):

.. code-block:: text

   296fd3b2442311841ebd3fabbe7e83babcf3b61e03d45a267a579c34564f8e47  atwater_bf.gds
   84ebe9a77303beaa8e67656e2fd7a73236f91d33e60aba636069df7b117222af  atwater_bf.v
   f4b86c5b379e369595997cc272bc0f1f44724677ff4d14e8d3d22e42f2fced4a  atwater_bf.slow.spef
   c0fb43e894bd02a8c8f0ef6d842f8393a26ff5d44148e5cf08eb7d82938845cc  atwater_bf.fast.spef
   ba8860fca7d87cde6ae184b17229776e2458d681454293971ba3920dbfca2fde  atwater_bf.typical.spef

The stepping's GDS equals the one that the whole run of run 019 built in
another clone, and the one of the first release run.

Notes that qualify the PASS
---------------------------

As the reports give them, for all three levels:

* ``equiv`` and ``rtl``: compared only with ``scan_en`` = 0 and
  ``test_mode`` = 0, and without the eight ``scan_out`` outputs. All are
  full proofs, with no compare point left to random cycles.
* ``slack``: paths through the SRAMs are estimates on their typical views.
* ``power`` and ``ir``: estimates, because the SRAMs' power is only what
  Liberty and the stated 6 mW give; activity from a run without cell delays;
  static drop with ideal supplies.
* ``drc`` and ``lvs``: the SRAMs are black boxes; density not checked.
* ``routing``: nets with a non-default rule held to the LEF's spacing; the
  router's checker skips some LEF58_ENCLOSURE rules of the LEF.
* ``crossings``: structure only, ``rst_n`` listed with a reason and not
  verified, mode ``shift`` not searched.
* ``mutants``: the survivors listed in the verification plan.
