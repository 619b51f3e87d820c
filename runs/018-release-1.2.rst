Run 018: release 1.2
====================

We cloned commit ``f530eaf`` into an empty folder beside the sign-off lock,
pointed ``build/`` at an empty folder, and ran ``make signoff REVISION=base
SIGNOFF_FLAGS=--release THREADS=8`` and then the same with
``REVISION=final``. ``HOME`` was the machine's own. Each built its revision
from the RTL to GDS, ran the whole sign-off with the release bars, and then
``make checks``. CI ran on a second clean clone of the same commit beside it,
with an empty ``HOME``, and passed in 1,248 s.

Verdicts
--------

Base, 65 minutes with its checks, its flow beside the CI run::

    SIGNOFF PASS atwater_bf: 31 passed; not applicable: frozen, levels, faults

Final, 60 minutes with its checks::

    SIGNOFF PASS atwater_bf-final: 32 passed; not applicable: levels, faults

Nothing is pending. ``make checks`` passed for both: scan shift through all
eight chains and the refusal of a chain one register too long, the
four-state run and its refusal of a ``res_valid`` without reset, the
targets, the frozen floorplan comparison and its refusal of a moved SRAM and
a moved strap, the spare fabric check and its refusal of a moved, a
connected and a missing spare, and the proof of the changed modules against
release 1.1 and its refusal of a dropped overrun flag and the old ``ID``
word. For the base, ``make equivalence-signed-off`` proved the netlist equal
to the one synthesized from ``b126849`` and refused a netlist with one gate
changed. ``rebuilt`` passed in both, so the committed views in ``views/``
equal the ones this run built.

Figures
-------

The figures equal those of run 017, and ``record`` passed against
``runs/signoff.csv``. They are in the README's targets table.

Reproducible GDS
----------------

The base revision's GDS of this run has the same checksum as the one built
in the project's own checkout from the same sources two hours earlier
(``fd9193d7...``), as do its netlist and SPEF, and so does the final
revision's (``304ee1ac...``). Both earlier builds ran from another folder
and another clone, so neither the path nor the time of the build reaches the
GDS. The base revision's base layers were not compared with release 1.1's,
since the fabric and the queue change them; that comparison is for a
metal-only stepping.

Notes that qualify the PASS
---------------------------

Both revisions, as the reports give them:

* ``equiv`` and ``rtl``: compared only with ``scan_en`` = 0 and
  ``test_mode`` = 0, and without the eight ``scan_out`` outputs. Both are full
  proofs (8,626 and 9,447 registers), with no note of random cycles.
* ``slack``: paths through the SRAMs are estimates on their typical views.
* ``power`` and ``ir``: estimates, because the SRAMs' power is only what
  Liberty and the stated 6 mW give; activity from a run without cell delays;
  static drop with ideal supplies at 66 points a rail.
* ``drc`` and ``lvs``: the SRAMs are black boxes; density not checked.
* ``crossings``: structure only, ``rst_n`` listed with a reason and not
  verified, mode ``shift`` not searched.
* ``routing``: nets with a non-default rule held to the LEF's spacing.
* ``mutants``: the survivors listed in the verification plan.

Checksums
---------

Checksums of the hand-off views that are not committed
(``build/REVISION/handoff/SHA256SUMS``):

Base::

    fd9193d734ed758a29578686f5d58b08fd2d5e8f82fcfaeda59f738a1813f512  atwater_bf.gds
    6b85c87e9d5e46bedde758f6c7a4aa3a10092f5fb8b836c19133e96688c55699  atwater_bf.v
    7db435f4ba8f25ab9781a032b123ae90309ad9f808c14fdbf708d9ba8e5a9c25  atwater_bf.slow.spef
    4f2dbd18572238aa1243f5417a80d965a84c67ae65fe15e55c591e2418b81bdd  atwater_bf.fast.spef
    7cd6543028303a1a0c483c05db202cddd46bb31fd7672d833085ac474b68f243  atwater_bf.typical.spef

Final::

    304ee1acf54052ad6c78299f24953d74ea3936a7d5d246c69276b28541b440ef  atwater_bf.gds
    a6af5fe0437ada99125e8d6ca7feb761cf3f4a2ccfb79fc0505cf4ec52beb35b  atwater_bf.v
    f57415c0f7150701b27d6d4b169e70555f3db1cf0babc1e6bb277cc997b34f7b  atwater_bf.slow.spef
    2d23fd61ad0337eaa65fd0d956bef727094a0dd8f2b5e1bd5d61d94431dd1d20  atwater_bf.fast.spef
    4fbf1cbc2e901be3eb35d327a48f333efd292f35384c2bd1b02b03082f0da921  atwater_bf.typical.spef
