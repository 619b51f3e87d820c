Run 022: the bench reads ID from a file
=======================================

Release 1.4 will give the final revision a new design release in ``ID``
and nothing else that the bench can see. Until ``e02f7e5`` the expected
``ID`` word stood in both testbenches and in the scripts of the
``registers`` and ``resets`` cases, so a new word meant edits in ``tb/`` and
``tests/cases``. Since ``e02f7e5`` the generator writes the word of each
revision into ``tests/cases/id`` and both benches read it from there
(verification plan, ID word).

Same runs before and after
--------------------------

Sign-off's design and bench checks (``--only design,bench``) ran on each
level at ``11f2c99`` and again with the change, each in its own folder.
All three passed both times, and for each level the logs of all twelve bench
runs were identical apart from wall times, paths and the line number of the
``$finish``. ``make xcheck`` gave byte-identical logs for the three
revisions (28 commands, 12,122 ``clk`` and 7,406 ``pclk`` cycles checked).
Regenerated, the case files changed only in nine APB read events of
``0x000``, in argument bit 17 and the data word, and ``tests/cases/id`` is
new.

``make id-bad`` flips bit 4 of the revision's word and must see both benches
fail on the ``ID`` read first. It takes about 1.3 s:

.. code-block:: text

   BENCH FAIL 3 errors, first: ID read at cycle 30: 0x41422120, expected 0x41422130 from build/final/checks/id_bad/id.hex under mask 0xffffffff
   ERROR: ID read 41422120, expected 41422130 from build/final/checks/id_bad/id.hex
   the bench and the four-state check refused an ID word with one bit flipped, as they must

As a trial on a copy of the tree, the final's word was set to 0x41422140 in
the model and the RTL. The generator then changed only ``id_final.hex``, and
the twelve bench runs of the final printed the same lines as before. The
base and the stepping were not run in that trial, which stayed in a build
folder.

Function checks at ``e02f7e5``
------------------------------

``signoff run signoff/NAME.toml --only function -j 6`` with its own
``--out`` for each level, on the builds whose GDS and netlists equal
release 1.3's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - Base stepping 1
   * - design, bench, coverage, gatesim, mutants
     - pass (484 s)
     - pass (653 s)
     - pass (524 s)
   * - Gate-level runs
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - Lines, branches covered
     - 99.51%, 98.77%
     - 99.66%, 99.22%
     - 99.52%, 98.78%
   * - Mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - Engine latency, aligned batch
     - 176, 4,086
     - 190, 4,100
     - 176, 4,086

These are release 1.3's figures (run 020). The verdict lines read
``SIGNOFF PARTIAL``, as for any ``--only`` run.

After ``guard_aliasing`` joined the guard runs of the final revision and
the stepping (``da7f64c``), the same function checks ran again for those two
levels and passed with the same figures: final 99.66% and 99.22%, 29 of 30
and 17 of 20, 24 of 24 gate-level runs (623 s); stepping 99.52% and
98.78%, 30 of 30 and 17 of 20, 24 of 24 (502 s). The base revision's runs
do not include the case. ``make checks`` passed for the final at
``ad595f8`` and for the base and the stepping at ``da7f64c``, on the same
builds.
