Run 024: release 1.4
====================

Release 1.4 is commit ``c95a36c``. It renews the final revision (power
recovery, run 023); the base revision and base stepping 1 are unchanged. We
cloned it into an empty folder beside the sign-off lock, with ``HOME`` set
to an empty folder and ``build/`` a link to an empty folder, and ran in that
one checkout, at ``THREADS=8``:

* ``make gds handoff`` for ``REVISION=base`` and, side by side,
  ``REVISION=final`` with its frozen reference; then ``make gds handoff``
  for ``REVISION=base_s1`` with its synthesized netlist;
* ``make signoff SIGNOFF_FLAGS=--release REVISION=final``, then the same
  for ``base`` and then ``base_s1``. Each is one whole ``signoff run
  --release`` followed by ``make checks`` of its revision. The next
  sign-off started once the verdict of the one before was printed, so each
  revision's ``make checks`` ran beside the next revision's sign-off;
  no two sign-offs ran at once;
* ``sha256sum -c runs/release_1_2_base.sha256`` in the base's hand-off
  folder, and the stepping's ``SHA256SUMS``.

.. code-block:: text

   times (UTC)
   start c95a36c 08:24:07
   build base exit 0 08:28:31
   build final exit 0 08:28:48
   build base_s1 exit 0 08:30:41
   verdict final SIGNOFF PASS 09:25:12
   make signoff final exit 0 09:32:37
   verdict base SIGNOFF PASS 10:20:13
   make signoff base exit 0 10:26:57
   make signoff base_s1 exit 0 11:13:56
   sha base exit 0 11:13:59
   sha base_s1 listed exit 0 11:13:59
   (the stepping's verdict, SIGNOFF PASS, was printed before 11:07)

CI (``.ci/run``, which calls ``make ci``) passed on a clean clone of
``03782e5`` with an empty ``HOME`` in 1,478 s, beside the base's release
sign-off and two proofs on six threads, and on a clean clone of ``f04a4db``
(this record's first version) in 1,250 s, alone on the machine. On
``887187b`` it took 1,538 s, also alone, over the 25 minutes that CI is to
stay under; the bench and mutant steps ran about a sixth slower than on
``f04a4db``, with nothing else running. ``b330b7f`` runs the base, final and
stepping parts of CI side by side: on a clean clone of ``887187b`` with that
``Makefile`` it passed in 794 s, with the same sign-off verdicts and the
same bad-input refusals as the run in turn.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS atwater_bf-final: 32 passed; not applicable: levels, faults
   SIGNOFF PASS atwater_bf: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS atwater_bf-base-s1: 32 passed; not applicable: levels, faults

The final revision's checks, as its sign-off printed them (seconds from the
run's start):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  lock         2 of 2 items passed, 5 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  bench        16 of 16 items passed, 64 s
   PASS  structure    7 of 7 items passed, 111 s
   PASS  coverage     3 of 3 items passed, 141 s
   PASS  crossings    6 of 6 items passed, 261 s
   PASS  equiv        6 of 6 items passed, 337 s
   PASS  grid         7 of 7 items passed, 432 s
   PASS  antenna      1 of 1 items passed, 487 s
   PASS  frozen       4 of 4 items passed, 516 s
   PASS  placement    4 of 4 items passed, 545 s
   PASS  macros       11 of 11 items passed, 567 s
   PASS  parasitics   3 of 3 items passed, 598 s
   PASS  electrical   19 of 19 items passed, 600 s
   PASS  slack        45 of 45 items passed, 607 s
   PASS  corners      12 of 12 items passed, 617 s
   PASS  gatesim      24 of 24 items passed, 725 s
   PASS  rtl          6 of 6 items passed, 725 s
   PASS  mutants      2 of 2 items passed, 737 s
   PASS  power        4 of 4 items passed, 812 s
   PASS  exceptions   3 of 3 items passed, 873 s
   PASS  clocks       13 of 13 items passed, 873 s
   PASS  constrained  19 of 19 items passed, 873 s
   PASS  sdc          23 of 23 items passed, 875 s
   PASS  routing      6 of 6 items passed, 1036 s
   PASS  ir           2 of 2 items passed, 1170 s
   PASS  lvs          11 of 11 items passed, 1908 s
   PASS  drc          3 of 3 items passed, 3244 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s

Nothing is pending: ``signoff/pending`` is gone since ``c95a36c`` (its rows
named no sign-off check; the release's open items are in the README and
below), and ``tb/pending`` is absent, which the locked list allows. After the runs
the open items went back into ``signoff/pending`` under the project's own
keys (lock and design accept them in all three configurations), so that
each miss stands there with its figure until a release settles it.
``lock`` passed in all three. ``make checks`` exited 0 for all three
revisions:

* all three: scan shift through all eight chains and the refusal of a chain
  one register too long, the four-state run and its refusal of a
  ``res_valid`` without reset, the refusal of an ``ID`` word with one bit
  flipped, the targets, the frozen floorplan comparison and its refusal of
  a moved SRAM and a moved strap, the spare fabric check and its refusal of
  a moved, a connected and a missing spare;
* final: the refusal by the proof against release 1.3 of a code jump whose
  gate misses a start's load and of the release 1.3 ``ID`` word
  (``equivalence-release-1-3-bad``), and the text checks' bad cases;
* base: the proof that its netlist equals the one signed off, the proof of
  the changed modules against release 1.1, the refusals of each, and the
  text checks' bad cases;
* base stepping 1: release 1.2's base checksums, the base-layer XOR and
  its refusal of a moved cell, the F1 case failing on the base RTL, and the
  guard mutants of the stepping's block.

``rebuilt`` passed in all three, so the committed views in ``views/`` equal
the ones this run built, and ``record`` passed against ``runs/signoff.csv``
(the final's figures as run 023 recorded them at ``594b0a1``).

Figures
-------

.. code-block:: text

   figure (report.json)                        base         final     final 1.3 base stepping 1
   setup_slack_ns                          0.875755      0.981968      0.846087         0.88072
   hold_slack_ns                           0.115664      0.102344      0.060842        0.115704
   setup_slack_shift_ss_100C_1v60_ns        5.46755           3.2         4.098         5.45887
   power_mw                                 105.409       76.5582        104.41         105.446
   workload_energy_nj                        237953        172824             -          238036
   ir_drop_pct                             0.538278      0.404167          0.53        0.538389
   port_skew_ns                            0.244233      0.246484         0.149        0.248278
   clock_skew_ns                           0.423731       0.40381         0.312        0.430942
   clock_slew_ps                            100.428       129.707             -         137.083
   synth_cells                                42073         45505         46114           42062
   registers                                   8626          9465          9447            8629
   cell_area_um2                             560673        600530        607299          560673
   wire_length_um                       2.97982e+06    3.1738e+06    3.1982e+06     3.00334e+06
   bench_engine_latency_cycles                  176           190           190             176
   bench_aligned_batch_cycles                  4086          4100          4100            4086
   timed_endpoints                            38489         42158         41933           38507
   excepted_endpoints                          3704          3886          3856            3710

   final 1.3: run 020 (runs/signoff.csv of release 1.3), rounded figures from
   the README of release 1.3 and run 023 where the record has none

The final's figures equal those of run 023's recorded sign-off; its worst
paths, the per-unit, per-class and per-branch power tables and the clock
tree's figures are in run 023.

Margins lost against release 1.3 (final revision; the worst paths are
those of run 023, which this run repeats):

* Scan shift, 4.098 to 3.200 ns: the reset tree's recovery check from
  ``rst_n`` to ``u_sample_input.window_done``. The clock tree now reaches
  the registers earlier (mean latency 3.77 ns at ss against 4.35 ns), which
  the reset path loses.
* Port skew, 0.149 to 0.246 ns, within sign-off's bound, from the larger
  leaf clusters; sign-off's ``clock_skew_ns`` 0.312 to 0.404 ns, which has
  no bound.
* Mutants over all modules, 29 to 28 of 30: survivor 29 removes the edge
  after each access (review P3) in a sample buffer's port gate, which the
  locked SRAM cycle model cannot show.

Setup at ss rose from +0.846 to +0.982 ns (worst path now
``u_correlator.replay`` into ``u_correlator.u_despread.sums[95]``), hold
from +0.061 to +0.102 ns, and the drop fell from 0.53% to 0.40%.

Checksums
---------

The base revision's hand-off views equal release 1.2's (run 018) byte for
byte, and so release 1.3's:

.. code-block:: text

   $ sha256sum -c runs/release_1_2_base.sha256     (in build/base/handoff)
   atwater_bf.gds: OK
   atwater_bf.v: OK
   atwater_bf.slow.spef: OK
   atwater_bf.fast.spef: OK
   atwater_bf.typical.spef: OK

Base stepping 1 (``build/base_s1/handoff/SHA256SUMS``), equal to run 020's
line for line:

.. code-block:: text

   296fd3b2442311841ebd3fabbe7e83babcf3b61e03d45a267a579c34564f8e47  atwater_bf.gds
   84ebe9a77303beaa8e67656e2fd7a73236f91d33e60aba636069df7b117222af  atwater_bf.v
   f4b86c5b379e369595997cc272bc0f1f44724677ff4d14e8d3d22e42f2fced4a  atwater_bf.slow.spef
   c0fb43e894bd02a8c8f0ef6d842f8393a26ff5d44148e5cf08eb7d82938845cc  atwater_bf.fast.spef
   ba8860fca7d87cde6ae184b17229776e2458d681454293971ba3920dbfca2fde  atwater_bf.typical.spef

The final revision's views are new (``build/final/handoff/SHA256SUMS``):

.. code-block:: text

   b25720602082de4e9bca87e6334e1f942976f13eedd83c02e827604a4b0d9e77  atwater_bf.gds
   510e15c555825efb48a755638b1745a45b208ca0544bcab9c575399eb13ada31  atwater_bf.v
   de8bd5ee767d0879846bbf93848d35ac7d3c69bd0ed6279b1d133afc8d3c3a89  atwater_bf.slow.spef
   40292a5e83088e0c0d5587ec4ecea7db3afe78cfbec792954f3668ef02d8bc03  atwater_bf.fast.spef
   93c88ad44e7d811c98427bdf1318c98c788991664202a454fdf745314ba3e853  atwater_bf.typical.spef

They are in ``runs/release_1_4_final.sha256`` for later builds to compare
with, and equal the views of the working tree's last build for
run 023.

Notes that qualify the PASS
---------------------------

As the three logs give them (the base's and the stepping's notes equal
run 020's, their mutant survivors included):

* ``equiv`` and ``rtl``: compared only with ``scan_en`` = 0 and
  ``test_mode`` = 0, and without the eight ``scan_out`` outputs. All are
  full proofs (the final's ``rtl``: 9,478 of 9,478 registers' next states,
  523 of 523 macro inputs).
* ``slack``: paths through the SRAMs are estimates on their typical views.
* ``power`` and ``ir``: estimates, because the SRAMs' power is only what
  Liberty and the stated 6 mW give (and the Liberty overstates a deselected
  edge, below); activity from a run without cell delays; static drop with
  ideal supplies.
* ``drc`` and ``lvs``: the SRAMs are black boxes; density not checked.
* ``routing``: nets with a non-default rule held to the LEF's spacing; the
  router's checker skips some LEF58_ENCLOSURE rules of the LEF.
* ``crossings``: structure only, ``rst_n`` listed with a reason and not
  verified, mode ``shift`` not searched.
* ``mutants`` in the final: survivors 22 (``close_done`` inverted), 91
  (the accumulate enable), 95 (the write-back of a discarded window) and
  104 (the steering vector shift), release 1.3's, which the verification
  plan argues, and survivor 29 (``port1_selected_last`` stuck at 0), new in
  release 1.4 and open.
* ``bench``: the 12 runs took 50 s, over the 40 s above which gatesim and
  mutants are slow.

SRAM deselected-edge energy (review P1)
---------------------------------------

Sign-off charges every SRAM clock edge what the kit's typical Liberty view
gives, 27.6 pJ a cycle on a 32x512 port and 19.2 pJ on a 32x256 port,
selected or not. The macro gates its own array with the select that it
registers, so a deselected edge draws less. ngspice did not finish reading
the kit's whole 32x256 netlist (144,000 devices) in 30 minutes, nor a copy
without the bit cells (7,000 devices) in 19 minutes at 7 GB, so
``power/sram_spice_energy.py --without-bank`` reads a run-time copy whose
bank (bit cells, decoders, word-line drivers, column circuits) is empty but
for resistors that hold the replica bit lines high and the read data low:
the control logic and the input flip-flops, about 1,500 devices, read in
about 90 s. Each port's deck runs two warm cycles, four measured ones and
one more of each state, at 81.84 MHz, tt, 25 C, 1.8 V. The script refuses a
state whose windows disagree by more than 5%, judging a toggling state on
pairs of windows, and a state in which any enable into the bank (``s_en``,
``p_en_bar``, ``wl_en``, ``w_en``) moves; with ``--state read`` it refused
both ports of the 32x256 (the enables moved 8 times), as it must. Its first
runs were refused for unsettled windows: a toggling state's two halves
differ by design, and its last window lacked the next cycle's input change,
which the trailing cycle now gives.

.. code-block:: text

   energy a cycle, pJ (supply; Liberty in brackets), 0 moves of the bank's enables
   macro port                 inputs held      inputs toggling   clock still
   32x256 port 0 (write)      4.561 (19.295)   7.216             0.004 (0.116)
   32x256 port 1 (read)       2.090 (19.295)   2.596             0.005 (0.116)
   32x512 port 0              4.719 (27.833)   7.467             0.005 (0.217)

"Toggling" changes every address and data bit each cycle, and leaves out the
bank's decoders and write drivers, which see the flip-flops' outputs move,
so it is a lower bound of a toggling deselected edge. A held deselected edge
is whole apart from the bank's leakage, which the still state has too.

A second run, ``--without-bank --with-decoders``, keeps the bank's row and
column decoders and word-line drivers and takes out only the bit-cell array
and the two ports' column circuits (about 5,400 devices). ngspice read each
deck and simulated it in 28 to 30 minutes at 5.3 GB. The enables into the
bank did not move in any state, so the word lines stayed low:

.. code-block:: text

   energy a cycle, pJ, with the decoders
   macro port                 inputs held      inputs toggling   clock still
   32x256 port 0 (write)      4.567            8.065             0.010
   32x256 port 1 (read)       2.097            3.432             0.012
   32x512 port 0              4.749            8.302             0.011

The held state moves by 0.03 pJ or less, so the bank adds almost nothing to
a deselected edge whose inputs stand still. With toggling inputs the
decoders add 0.8 pJ a cycle; the column circuits' write-driver inputs, which
the data flip-flops drive, are still left out.

``power/sram_deselect_saving.py`` applies these energies, less the still
state's, to the cycles in which release 1.4's port gates stop a clock that
release 1.3 ran (``memories.csv`` of ``make power-analysis`` for both, the
analyses of run 023):

.. code-block:: text

   memory                      port  stopped share  Liberty mW  held mW  toggling mW
   u_channel_state (32x512)    0     0.9265         2.0940      0.3574   0.5658
   u_covariance (32x512)       0     0.9854         2.2272      0.3802   0.6018
   u_sample_buffer_0..3        0     0.9376         1.4717      0.3497   0.5534   (each)
   u_sample_buffer_0..3        1     0.2944         0.4622      0.0502   0.0624   (each)
   u_tap_early/late/prompt     0     0.9013         2.0371      0.3477   0.5504   (each)
   total                                            18.1681     3.3803   5.2820
   total with the decoders                          18.1681     3.3895   5.9342

So the macros save at least 3.4 mW on the workload, and at least 5.9 mW if
every input toggled in every stopped cycle, where sign-off's figure takes
18.2 mW; the review's stand-in estimate (2.3 mW) was low by about half.
With the 9.7 mW that the register gates and the tree save net of the new
gates, the block saves at least 13.1 mW of the 27.9 mW between the two
sign-off figures. Sign-off also charges the deselected edges that release
1.4 still passes (the edge after each access) at the view's energy, so the
measured energies lower both releases' figures, and release 1.4's stays
under 76.6 mW on that count. The goal is sign-off's figure, as the
specification gives it; P1 stays open in the design review.

Commands (from the project's root):

.. code-block:: text

   python3 power/sram_spice_energy.py --out OUT --without-bank --threads 3
   python3 power/sram_spice_energy.py --out DEC --without-bank --with-decoders --threads 3
   python3 power/sram_spice_energy.py --out BAD --without-bank \
       --macro sky130_sram_1kbyte_1rw1r_32x256_8 --state read --threads 2
   python3 power/sram_deselect_saving.py build/final/power_analysis R13 \
       OUT/sram_energy_without_bank.csv
   python3 power/sram_deselect_saving.py build/final/power_analysis R13 \
       DEC/sram_energy_with_decoders.csv

where ``R13`` is ``make power-analysis`` of release 1.3's final revision.

Proofs against release 1.3, tried again
---------------------------------------

Run 023 left the correlator and the two SRAM wrappers undecided against
release 1.3. Beside the release runs we tried each once more, in scratch
folders made by the setup of ``make equivalence-release-1-3``, with the job
files changed by hand; the committed target keeps its 600 s budget and its
job files, so its outcome is unchanged.

* ``correlator``, with the code and carrier NCOs, code generator and code
  jump inside (as in run 023's second attempt), registers that no reset
  sets chosen after the reset, and each library clock gate read as the
  enable of its flip-flops, 4 threads, a
  budget of 3,600 s: no answer. The search for a relation used up its
  share at 2,294 s; the diagnosis found no run in which the designs part,
  with 384 registers of the release copy left unknown.
* ``sram_256x32`` and ``sram_512x32``, with the bench's SRAM cycle models
  and the clock gates read as enables, 3 threads each, budgets of 1,200 s: no
  answer (the search's share ran out at 1,105 s and 1,148 s). Each netlist
  is equal to its own working text (16 s and 13 s).

All three stay undecided, and so does the whole design. The job settings
and the checker's verdict lines are in the tools' notes.

Not done
--------

* The column circuits' part of a toggling deselected edge, and a
  whole-macro characterization (ngspice does not read it in reasonable
  time).
* A proof of the correlator and the two SRAM wrappers equal to release
  1.3; undecided, above.
* The 321 hold buffers in the south strip and the 132 ungated small groups
  (run 023).
