Run 016: release 1.1
====================

We cloned commit ``a1e6f2d`` into an empty folder beside the sign-off lock,
pointed ``build/`` at an empty folder, set ``HOME`` to an empty folder, and
ran ``make signoff REVISION=base SIGNOFF_FLAGS=--release THREADS=8`` and then
the same with ``REVISION=final``. Each built its revision from the RTL to
GDS, ran the whole sign-off with the release bars, and then ``make checks``.

Verdicts
--------

Base, 39 minutes with its checks::

    SIGNOFF PASS atwater_bf: 31 passed; not applicable: frozen, levels, faults

Final, 37 minutes with its checks::

    SIGNOFF PASS atwater_bf-final: 32 passed; not applicable: levels, faults

Nothing is pending. ``make checks`` passed for both: scan shift through all
eight chains (and the refusal of a chain one register too long), the
four-state run (and its refusal of a ``res_valid`` without reset), the
targets, and the frozen floorplan comparison (and its refusal of a moved SRAM
and a moved strap). For the base, ``make equivalence-signed-off`` proved the
netlist equal to run 012's (``Verdict: EQUIVALENT (exit 0)``) and refused a
netlist with one gate changed. ``rebuilt`` passed in both, so the committed
views in ``views/`` equal the ones this run built.

The base revision's netlist and its three SPEF files have the same checksums
as in release 1.0 (run 014). Its GDS has the same size and differs in 3,402
bytes, and the first library and structure records that we decoded differ
only in their date stamps (10:33:58 against 19:40:13). We did not compare the
two GDS files shape by shape.

Figures
-------

The figures equal those of run 014 for the base and of run 015 for the
final, and ``record`` passed against ``runs/signoff.csv``. They are in the
README's targets table.

Notes that qualify the PASS
---------------------------

Both revisions, as the reports give them:

* ``equiv`` and ``rtl``: compared only with ``scan_en`` = 0 and
  ``test_mode`` = 0, and without the eight ``scan_out`` outputs. Both are full
  proofs (8,722 and 9,543 registers), with no note of random cycles.
* ``slack``: paths through the SRAMs are estimates on their typical views.
* ``power`` and ``ir``: estimates, because the SRAMs' power is only what
  Liberty and the stated 6 mW give; activity from a run without cell delays;
  static drop with ideal supplies at 66 points a rail.
* ``drc`` and ``lvs``: the SRAMs are black boxes; density not checked.
* ``crossings``: structure only, ``rst_n`` listed with a reason and not
  verified, mode ``shift`` not searched.
* ``routing``: some LEF58_ENCLOSURE rules skipped by the router's checker;
  nets with a non-default rule held to the LEF's spacing.
* ``mutants``: the survivors listed in the verification plan.

Checksums
---------

Checksums of the hand-off views that are not committed
(``build/REVISION/handoff/SHA256SUMS``):

Base::

    e981f127041c462f6eee9a0b6433e2259abd8d04c7dabd4b5315abc15e1dc54d  atwater_bf.gds
    14e52a0d8c5c53a9bc6209dea7af183b49207f6704556d86fb8fbc2b9a95e6bc  atwater_bf.v
    00fc52f2ce9d6f275ac100bb48b8e43ecea602314c7a03b93033113ca44a8398  atwater_bf.slow.spef
    8ff462064695fa6fd3a73039c4c195c2ba295ff03c001911c7bceace7f454afe  atwater_bf.fast.spef
    2e07a782975c04e93963e2ab9eb2c15e7c02e4aee221478a1a55a70288d49eae  atwater_bf.typical.spef

Final::

    eadf56a2b0343a64525788557a956511ad3f1c6fd17647d8612921c368a2f646  atwater_bf.gds
    db8f24b16690f83a7eeb586af4977cea4182207b526e9b5f168b38be67c80bfe  atwater_bf.v
    83225f44537fdf27ec7ece83ec628e4c4df505c0be0e7b289b1f458494767dc0  atwater_bf.slow.spef
    f8c1934c629139efa5203d47c9446cb00846dddd8b2d6a06c4a6ea44a642de51  atwater_bf.fast.spef
    7558910052890121190aba873b8ab90bc618ea9164e0e6b71da5a94fbcd215db  atwater_bf.typical.spef
