Run 014: release 1.0, both revisions
====================================

We cloned commit ``ee0cd46`` into an empty folder beside the project, with
``build/`` linked to an empty folder and an empty ``HOME``, and ran
``make signoff REVISION=base SIGNOFF_FLAGS=--release`` and then the same for
``REVISION=final``, each from synthesis, with 8 threads. Both ended SIGNOFF
PASS, and ``make checks`` passed after each (exit 0)::

    SIGNOFF PASS atwater_bf: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS atwater_bf-final: 32 passed; not applicable: levels, faults

``lock``, ``rebuilt`` (6 of 6 views in each revision) and ``record`` (20 of 20
figures within 2% of ``runs/signoff.csv``) passed in both, and ``frozen`` (4
of 4) in the final. Nothing is pending. The base took 1,625 s and the final
1,495 s, checks included.

A first attempt at ``220318c`` ended SIGNOFF PASS for the base, but its
``make checks`` stopped in ``equivalence-signed-off``: the synthesis of the
signed-off commit's sources took the exported file list of the current tree,
which names the final revision's new files. ``3b073bf`` keeps that list out
of the sub-make, and both revisions were run again at ``ee0cd46``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Setup slack, ss, func (ns)
     - +0.929
     - +0.597
   * - Hold slack, ff (ns)
     - +0.093
     - +0.097
   * - Engine latency, aligned batch (cycles)
     - 176, 4,086
     - 190, 4,100
   * - Cells after synthesis
     - 42,482
     - 46,367
   * - Utilization, SRAMs counted and cells alone
     - 43.7%, 14.4%
     - 44.4%, 15.6%
   * - Power, IR drop
     - 104.4 mW, 0.53%
     - 106.5 mW, 0.53%
   * - Coverage, lines and branches
     - 99.5%, 98.9%
     - 99.7%, 99.4%
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - Scan chains
     - 1,090 and 1,091
     - 1,192 and 1,193
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

Power and drop rest on the SRAMs' typical view and the stated 6 mW, and are
estimates. In the base's checks the netlist proof against run 012 passed
(``Verdict: EQUIVALENT (exit 0)``) and refused a netlist with one gate
changed. In the final's checks the frozen-floorplan comparison passed (nine
SRAMs, 72,040 VGND and 71,965 VPWR shapes equal) and refused a moved SRAM and
a moved strap.

Checksums of the hand-off views that are not committed
(``build/REVISION/handoff/SHA256SUMS``):

Base::

    b41d2be235241241809a68838a6fb94ec4a2afb5ca2be6fb58a2ec0890370e51  atwater_bf.gds
    14e52a0d8c5c53a9bc6209dea7af183b49207f6704556d86fb8fbc2b9a95e6bc  atwater_bf.v
    00fc52f2ce9d6f275ac100bb48b8e43ecea602314c7a03b93033113ca44a8398  atwater_bf.slow.spef
    8ff462064695fa6fd3a73039c4c195c2ba295ff03c001911c7bceace7f454afe  atwater_bf.fast.spef
    2e07a782975c04e93963e2ab9eb2c15e7c02e4aee221478a1a55a70288d49eae  atwater_bf.typical.spef

Final::

    29d0faba7d88613b0e42964167169a3f52b275623283da6feef016cfc1537212  atwater_bf.gds
    eff39b4f51c267353a54f75770b20a45b02e6de171761ccc983c4cd3828643ae  atwater_bf.v
    df43c782458c864d99336bd3de5edf6da589a43f3ef7b45a903062e4a3f1c2de  atwater_bf.slow.spef
    3f413a4146094285a75f57237082881ca8f64af655e0f900af5313f9f2fe6574  atwater_bf.fast.spef
    19361438d95bd7a16096c3ff65e93d66e4f873cd9c5d60e74d01350e682e836d  atwater_bf.typical.spef

The committed abstracts, timing views and constraints in ``views/`` equal
the ones this run built (``rebuilt``).

Correction, added with release 1.1
----------------------------------

This record left out the notes that qualify the final revision's PASS. Its
``rtl`` item passed with the note "not a full proof: 20 of 29243 compare
points rest on 20000 random cycles
(u_rls_engine.g_discriminator.u_discriminator.u_code.early_envelope[11],
...early_envelope[12], ...early_envelope[13] and 17 more)", that is, bits 11
to 20 of the code discriminator's two envelope registers were checked by
simulation and not proved. The other notes of the final revision's run were
the usual ones: ``equiv`` and ``rtl`` compared with ``scan_en`` and
``test_mode`` at 0 and without the scan outputs; power and IR drop estimates
on the SRAMs' typical view; SRAM paths timed from a typical view; ``drc`` and
``lvs`` with the SRAMs as black boxes and density not checked; ``crossings``
by structure only, with ``rst_n`` listed and not verified. Release 1.1 makes
the proof full (runs 015 and 016).
