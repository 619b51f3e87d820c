Run 025: release 1.5
====================

Release 1.5 mends the engine's start count in every revision. The
start-count check, the first-epoch flag (header bit 51) and the final
revision's frequency-valid condition 2 compared 4-bit start counts, which
agree again after sixteen ``START`` commands of a channel. The engine now
follows the order of the correlator's writes of channel-state words 0 and 10
through two flags a channel in the epoch queue (``d6cf86b``), and ``ID``
reads design release 0x15 (``93ebac8``). The three levels are laid out
again from that RTL and signed off at the same targets.

Cause and mend
--------------

The failing case of the base revision: channel 11 delivers epoch 0 of start
1, then takes fifteen ``START`` commands one every second window with no
closing between, and a sixteenth whose first epoch closes. Its header read
0x588000013E400000: start count 1, epoch count 0 and bit 51 clear, because
the 4-bit count of the epoch equalled that of the channel's last delivered
result. The same aliasing let an epoch queued across sixteen starts pass the
start-count check, so the guard of the final revision and base stepping 1
counted it as an overrun (bit 54) where the interface gives the restart drop
(bit 53, no count).

The channel-state port serves one access a cycle, so each of the
correlator's writes falls strictly before or after a read of the engine.
The correlator now signals a start's write of word 0 (slot cycle 9) and
every write of word 10. The epoch queue keeps ``restarted`` (a start written
after the last word-10 write) and ``delivered`` (the last delivered result
is of the present start) for each channel, in place of the 96 last-start
bits. The sequencer samples them at the word-10 and word-0 read grants and
adds a start written between the two. The steering tag keeps the 4-bit
count: steering holds one vector and each run takes its own before the next
run starts, so no vector of another run can match it.

Bench (the project's testbench in Verilator, as sign-off runs it):

.. list-table::
   :header-rows: 1

   * - Case
     - On ``1ffb14c`` (4-bit counts)
     - On the mended RTL
   * - ``tests/release_1_5/sixteen_starts``, all three revisions
     - BENCH FAIL 2 errors, first: result 1, channel 11 start 1 epoch 0
       window 17, expected first 1, got first 0
     - BENCH PASS
   * - ``guard_aliasing`` (final, base stepping 1), regenerated
     - BENCH FAIL 3 errors (final) and 5 (stepping), first: result 6,
       channel 8, expected overrun 0 restart 1 first 1, got overrun 1
       restart 0 first 0
     - BENCH PASS
   * - ``resets`` (final), the locked case
     - BENCH FAIL 2 errors, first: result 31, expected first 1
     - BENCH PASS

The unit benches of the engine, the discriminator, the correlator and the
APB registers were brought to the new ports and pass (verification plan).
The guard mark without ``close_valid`` no longer fails ``guard_aliasing``,
because the exact check drops that run for the restart first; ``make
guard-mutant-close-valid`` now proves on the whole block that the mutant
changes no output (k-induction to depth 20, 31 to 33 s for the target) and
refuses a start check without the ``restarted`` flag.

Base stepping 1
---------------

The stepping's metal-only patch of releases 1.3 and 1.4 was laid again on
release 1.5's routed base, with its tables made again by ``make eco-table``
and its held nets by ``make eco-held``. Every trial routed with no DRC
violation and +0.12 ns of hold, but none met setup at the slow corner (the
flow's own timing after ``flow/stepping_final.tcl``; the base itself has
+1.85 ns into the steering gate's enable and +1.37 ns into the queue's
count):

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup, worst
     - Worst path
   * - tables as in release 1.3 (drop gate found as ``nor3_1`` or
       ``nor4b_1``)
     - -0.551 ns
     - ``channel[0]`` to the steering unit's clock-gate enable
   * - channel bits through spare buffers by their registers
     - -0.257 ns
     - the loss-cycle register through the channel multiplexers to the
       queue's ``count[5]``
   * - the loss-cycle register on the count's clock leaf
     - -0.003 ns
     - ``channel[1]`` through a buffer 176 um from its register to
       ``count[5]``
   * - buffers only within 60 um, taken before the match
     - -0.181 ns
     - ``channel[3]`` to the steering enable
   * - the guarded ``steer_taken`` as one AOI on the base NAND's inputs
     - -1.176 ns
     - ``pc[1]`` through an ``o41ai_1`` driving 150 um to the spare

Eleven trials in all (the others, with longer buffering or buffers beside
their drivers, were worse). The paths run through the sequencer's weak
channel registers and the queue's deep count logic, which had slack to
spare in release 1.2's base. We did not keep the patch: the stepping is
laid out from its RTL with the base revision's scripts and settings on the
base floorplan, and it no longer shares base layers with the base
revision. The patch, its tables and ``flow/stepping*.tcl`` stay in the tree
as release 1.4 left them and run at ``c95a36c``.

Runs
----

Each level was signed off from its own clean clone beside the sign-off lock,
with ``HOME`` set to an empty folder, ``build/`` a link to an empty folder
and ``THREADS=8``, by ``make signoff SIGNOFF_FLAGS=--record REVISION=...``
(the flow from synthesis to the hand-off views, one whole ``signoff run
--record``, then ``make checks``), one after the other:

.. code-block:: text

   times (UTC)       commit    level    verdict
   20:35 to 21:14    541f910   final    SIGNOFF PASS atwater_bf-final: 31 passed; not applicable: levels, faults, record
   21:16 to 21:54    040873c   base     SIGNOFF PASS atwater_bf: 30 passed; not applicable: frozen, levels, faults, record
   21:56 to 22:32    0f71b5f   base_s1  SIGNOFF PASS atwater_bf-base-s1: 31 passed; not applicable: levels, faults, record

The commits between them change documents, run records and the stepping's
build alone; the final's and the base's hand-off checksums of these runs
equal those of the builds in the working checkout. ``record`` is not
applicable in a ``--record`` run, which writes ``runs/signoff.csv``. The
release bars (``--release``) were not run, because the project's own rows
stand in ``signoff/pending``. ``make checks`` exited 0 for all three.

The final revision's checks, as its sign-off printed them (seconds from the
run's start; the base's and the stepping's logs list the same checks, with
``frozen`` not applicable to the base):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  bench        16 of 16 items passed, 27 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  crossings    6 of 6 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  grid         7 of 7 items passed, 240 s
   PASS  coverage     3 of 3 items passed, 247 s
   PASS  placement    4 of 4 items passed, 281 s
   PASS  frozen       4 of 4 items passed, 293 s
   PASS  antenna      1 of 1 items passed, 306 s
   PASS  macros       11 of 11 items passed, 307 s
   PASS  parasitics   3 of 3 items passed, 327 s
   PASS  electrical   19 of 19 items passed, 328 s
   PASS  corners      12 of 12 items passed, 331 s
   PASS  slack        45 of 45 items passed, 331 s
   PASS  gatesim      24 of 24 items passed, 438 s
   PASS  rtl          6 of 6 items passed, 447 s
   PASS  power        4 of 4 items passed, 489 s
   PASS  exceptions   3 of 3 items passed, 490 s
   PASS  clocks       13 of 13 items passed, 490 s
   PASS  constrained  19 of 19 items passed, 490 s
   PASS  sdc          23 of 23 items passed, 491 s
   PASS  mutants      2 of 2 items passed, 549 s
   PASS  routing      6 of 6 items passed, 621 s
   PASS  ir           2 of 2 items passed, 731 s
   PASS  lvs          11 of 11 items passed, 1185 s
   PASS  drc          3 of 3 items passed, 2106 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared

CI (``.ci/run``, which calls ``make ci``) passed on clean clones with an
empty ``HOME`` in 432 s at ``41aa33e``, beside the base's sign-off, and in
404 s at ``cc88f60``, alone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - Base stepping 1
     - Final, release 1.4 (run 024)
   * - Setup at ss (worst path)
     - +0.803 ns (``res_ready`` to ``res_data[12]``)
     - +0.958 ns (``u_correlator.replay`` to a despread sum)
     - +0.865 ns (``res_ready`` to ``res_data[60]``)
     - +0.982 ns
   * - Hold at ff
     - +0.124 ns
     - +0.129 ns
     - +0.123 ns
     - +0.102 ns
   * - Scan shift, worst recovery at ss
     - +5.205 ns
     - +1.580 ns (``rst_n`` to ``u_command_input.input_valid``)
     - +4.685 ns
     - +3.200 ns
   * - Port skew at ss; mean port-register arrival at ss, tt, ff
     - 0.192 ns; 4.12, 2.30, 1.54 ns
     - 0.190 ns; 4.17, 2.32, 1.55 ns
     - 0.256 ns; 4.31, 2.38, 1.58 ns
     - 0.246 ns; 3.77 ns at ss
   * - ``clk`` insertion at ss, all sinks (``make check-targets``)
     - 3.62 to 4.41 ns
     - 3.70 to 4.50 ns
     - 3.75 to 4.62 ns
     - 3.32 to 4.09 ns
   * - Cells after synthesis; registers
     - 41,980; 8,577
     - 45,503; 9,416
     - 41,851; 8,580
     - 45,505; 9,465
   * - Scan chains
     - 1,073 and 7 of 1,072
     - 8 of 1,177
     - 4 of 1,073 and 4 of 1,072
     - 1,183 and 1,184
   * - Utilization with SRAMs; cells alone
     - 43.9%; 14.8%
     - 44.6%; 15.8%
     - 43.9%; 14.8%
     - 44.6%; 15.9%
   * - Power on the workload; static drop
     - 103.9 mW; 0.53% (9.6 mV)
     - 76.9 mW; 0.41% (7.3 mV)
     - 103.4 mW; 0.53% (9.6 mV)
     - 76.6 mW; 0.40% (7.3 mV)
   * - Coverage, lines and branches
     - 99.4%, 98.8%
     - 99.6%, 99.2%
     - 99.4%, 98.8%
     - 99.7%, 99.2%
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 28 of 30, 17 of 20
     - 30 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Engine latency; aligned batch
     - 176; 4,086 cycles
     - 190; 4,100 cycles
     - 176; 4,086 cycles
     - 190; 4,100 cycles

The final's power goal (at most 82.0 mW) and every other goal passed.

Margins against release 1.4's final:

* Scan shift: the worst recovery check moved to ``rst_n`` into
  ``u_command_input.input_valid`` and fell from 3.200 to 1.580 ns at ss.
* The final's tree reaches its sinks about 0.4 ns later than release 1.4's
  (3.70 to 4.50 ns against 3.32 to 4.09 ns at ss), and hold repair placed
  1,434 buffers against 1,056, 469 of them below y = 300 um (321). The
  clock tree settings are release 1.4's. Built again at ``c95a36c`` up to
  the clock tree on this machine (``THREADS=8``), release 1.4's tree has
  1,017 buffers, 847 leaf buffers and 11 levels; release 1.5's has 1,092,
  884 and 15. Which branch sets the four extra levels was not found. Power
  rose by 0.36 mW.
* Port skew fell from 0.246 to 0.190 ns, and hold rose to +0.129 ns.

Checksums
---------

``runs/release_1_5_base.sha256`` and ``runs/release_1_5_final.sha256``
hold the hand-off checksums (GDS, netlist, three SPEF) of the base and the
final from these runs, and ``runs/release_1_5_base_s1.sha256`` the
stepping's. The GDS checksums:

.. code-block:: text

   base     6654e71b6926daaada1e827da92123efec88103f011818b057e705b9e813abbb
   final    2876142ba1d9bc60ce44739cd560aa3db7ba75e2ea60e818d5ff2d6fb4aade43
   base_s1  17743d9bb67d0e4afdfde92d800ac9055a56099196ffae27a9a95ff7dcdbadd4

Notes that qualify the PASS
---------------------------

As the logs give them (the same in the three runs unless said):

* the SRAMs are black boxes to LVS, their paths are timed on typical views
  only, and their power and drop are what Liberty and the stated 6 mW give;
* mutants set aside by rule: number 1 in the final's draw of all modules,
  97 (final) and 101 (base) in the control draw. The survivors are
  ``close_done`` inverted (22 in the final, 18 in the base), the final's
  number 29 (the SRAM deselect edge), and in the control draws the
  accumulate enable (91), the write-back of a discarded window (94 or 95)
  and the steering vector shift (104 in the final, 101 in the stepping),
  which the verification plan explains;
* ``rst_n`` and ``presetn`` are timed by ``set_max_delay`` alone, the shift
  mode was not searched for crossings, and density was not checked.

Not done
--------

* The seven changed RTL files are not proved equal to release 1.4 outside
  the mend; every other file is release 1.4's text (``make
  release-text-1-4``), and the bench, the unit benches and sign-off's
  proofs of each netlist against its RTL pass.
* Frequency-valid condition 2 is never driven apart from the stored-prompt
  condition, because every start clears the stored prompt; no case
  separates the two.
* The stepping's metal-only patch on release 1.5's base was not closed.
