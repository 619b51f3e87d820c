Atwater-BF verification
=======================

We verify the block at its ports with one self-checking testbench, written
from the interface document and the specification alone, apart from the
RTL. Every run drives samples, commands, APB transfers, ``res_ready``
and the two resets from a case prepared by the reference model, and compares
every result beat bit for bit with the model's. The testbench also checks the
handshake rules of every port in every cycle.

Reference model
---------------

The top-level model chains the unit models in the order of the data: sample
input, correlator and tap access, then steering and the RLS engine for each
epoch. It also generates the signals:

* GPS L1 C/A signals of up to 24 PRNs, each with its own code phase, Doppler
  (with the matching code Doppler) and line of sight
* a continuous-wave or narrowband jammer 13 to 15 dB above the noise, from a
  low elevation
* independent noise on each element, and optionally one element held at zero
* four elements on a half-wavelength square, turned by the vehicle's attitude,
  which may change during a case

The element fields are quantized to 4-bit two's complement I and Q and packed
into the 32 ``smp_data`` bit planes as the interface document lays them out.

The unit models give values. The top-level model adds the timing that decides
which values meet: the slot of each channel, the cycle in which each command
reaches the channel-state memory or sets its pending mark, the port waits of
the engine and the command input, the engine's queue, and the result FIFO when
``res_ready`` is low. Where a case would put a request at a cycle whose outcome
the documents leave open, the model stops with an error instead of guessing.

The command latencies come from the specification's Command input section
(a write requested from the third cycle after the beat is taken, a start mark
set in the cycle after its start word is granted, and so on), and the restart
and commands runs pin each of them down to the cycle.

As the specification's section on resets and the APB crossing has it, the logic behind a reset leaves
it at the second edge of its own clock after the pin rises, and the testbench
counts "the first cycle after a reset" from there. Resets at their minimum
length are held for 7 ``clk`` cycles (``rst_n``) and 2 ``pclk`` cycles
(``presetn``).

Every run starts with both resets high for eight cycles, then asserts them
together for 40 cycles of ``clk``, so that every reset net sees a falling edge
as it would after power-up. ``rst_n`` rises at cycle 0 and ``presetn`` two
``pclk`` cycles later. No output is judged before cycle 0.

Cases
-----

``tests/cases/generate.py`` writes one folder per run under ``tests/cases/``.
Each folder holds four files for ``$readmemh``, and each begins with a comment
line naming the script. Cycle numbers count from the first rising edge of
``clk`` at which ``rst_n`` is high.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``parameters.hex``
     - Sample, event and beat counts, the watchdog cycle, the figure flags and
       the cycle of the first strobe
   * - ``samples.hex``
     - One ``smp_data`` word for each sample, strobed every eight cycles
   * - ``events.hex``
     - 128-bit lines ``{cycle, kind, argument, data}``: commands, APB reads
       and writes with their expected data or ``pslverr``, ``res_ready``
       modes, resets, extra strobes, directed procedures and the end
   * - ``expected.hex``
     - 128-bit lines ``{flags, epoch cycle, beat}``, three for each result in
       the order the block must return them

To regenerate every case, or a few:

.. code-block:: sh

   python3 tests/cases/generate.py
   python3 tests/cases/generate.py restart commands

The script needs Python 3 and NumPy only, and is deterministic. It prints each
case's samples, results and events. A change of a model or of the timing above
must be followed by a regeneration and a commit of the changed folders.

Checks in every run
-------------------

* Every beat taken is compared with the next expected beat. A header mismatch
  is reported field by field (channel, start count, flags, epoch count, window
  count, index, code fraction) and a data mismatch as the early, prompt and
  late values and the normalization.
* While ``res_valid`` is high and ``res_ready`` low, ``res_valid`` stays high
  and ``res_data`` does not change.
* ``cmd_valid`` and ``cmd_data`` are held until taken. Commands that a case
  times to the cycle must be taken in that cycle.
* ``cmd_ready`` and ``res_valid`` are low while ``rst_n`` is low.
  ``cmd_ready`` is low in the first cycle after ``rst_n`` ends and high in the
  second.
* Every APB transfer completes within 64 ``pclk`` cycles, with the expected
  ``pslverr`` and read data. An access while the core is in reset must
  complete in its access cycle.
* A measured result must present its last beat within 220 cycles of its epoch.
* A watchdog ends the run with ``BENCH FAIL`` if the script has not finished
  by the cycle in ``parameters.hex``. A second guard stops it after 1 s of
  simulated time.

The last line of every run is ``BENCH PASS`` or ``BENCH FAIL`` with the error
count and the first error.

Test plan
---------

Each run is selected with ``+test=NAME``. All twelve together simulate in
about 7 s in Verilator on one thread.

.. list-table::
   :header-rows: 1
   :widths: 14 34 34 18

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - All 24 channels under a CW jammer for three epochs (a part epoch and two
       whole ones), the whole epochs aligned in windows 23 and 43 in the last
       groups of the window; ``res_ready`` random at first, then high; a
       ``CARRIER_RATE`` to every channel number 0 to 31 with
       ``COMMAND_ERRORS`` read after each
     - Every beat; the four figures; ``channels_per_window`` equal to 6 x
       ``samples_per_cycle``
     - Requirement 1, R4, R5, S4, sustained activity for power
   * - ``wraps``
     - Whole epochs ending at lanes 0 to 3 of the first and the last group of
       a window, channel ``c`` in its last group and ``c + 1`` in its first,
       the rest at random lanes; engine registers left at their reset values
     - Every beat, so each 10,230-sample epoch sum through the combined values
     - R1, S3
   * - ``latency``
     - Even channels wrap alone at lane and window edges while odd channels
       run and fetch around the engine's runs
     - Latency of every measured result, at most 220
     - R5, R14
   * - ``result_stream``
     - ``res_ready`` random, then low for 80,000 cycles across the next
       epochs, random again, low for 2,500 cycles and high; a ``START`` of a
       queued channel during the stall
     - Every beat once and in order; overrun flags and ``RESULT_OVERRUNS``;
       the dropped epoch and the restart flag
     - R2, Ordering (epochs of several channels, result FIFO full)
   * - ``restart``
     - 160 ``START`` commands of running channels, one in each slot cycle from
       -4 to 155, with wraps placed on both sides of the closing and of the
       engine's start-count check; four ``COVARIANCE_RESET`` commands around
       the check of a run in progress; a ``START`` of channel 0 whose mark
       appears in window 22 just after the closing of that start window
       (index 496)
     - Every beat, including the suppressed closings, start counts, first-epoch
       flags, and the window, index and code fraction of each first epoch;
       the closing of the discarded start window, raised before the second
       mark, is delivered with the first start's count, and the second start
       counts on from it
     - R3, S2, S4
   * - ``commands``
     - A ``CARRIER_RATE`` in each cycle from slot cycle -10 to 13 and a
       ``CODE_RATE`` from -9 to 14 (one channel each); a code rate of 0.73
       chip per sample on channels 4 and 9 for windows 17 and 18, so that
       lanes 2 and 3 reach offsets 2 and 3; ``STOP`` and ``START`` in both
       orders before one fetch; commands with an unknown opcode, a channel
       above 23 or a row above 2; a burst of 40 against ``cmd_ready``
     - Every beat, so the window in which each rate took effect and the early
       and late chips of every lane offset; ``COMMAND_ERRORS`` after single
       commands and after the burst
     - R13, Commands, Ordering (start and stop)
   * - ``steering``
     - The vehicle turns between two epochs and the new attitude is committed;
       new lines of sight for half the channels; a lever arm moved by APB; a
       commit, and a row written after it, during channel 12's steering
       computation
     - Every beat: each result uses its own epoch's line of sight, attitude
       and lever arms, and the held commit applies from channel 13
     - S1, Ordering (attitude against steering)
   * - ``covariance_limit``
     - Element 2 held at zero, forgetting factor 0.5, initial covariance 4096
       and limit 1500 by APB
     - The limit flag in the second epoch, the reset state in the third
     - R15
   * - ``registers``
     - Every register read at reset, written and read back through both
       address aliases; writes to read-only and accesses to unlisted
       addresses; seven early strobes; ``WINDOW_COUNT`` in every window;
       ``pclk`` stopped low and ``test_mode`` raised with ``scan_en`` low,
       then a read of ``ID`` and a write and read of ``FORGETTING_FACTOR``
       clocked by ``clk``
     - Reset values, masks, ``pslverr`` with no effect, ``SAMPLE_DROPS``,
       ``WINDOW_COUNT``; in test mode the APB domain runs on ``clk``, so
       each transfer completes within 64 ``clk`` cycles with its data
     - APB registers, Samples, Test
   * - ``resets``
     - ``presetn`` alone while results flow; ``rst_n`` alone at its minimum
       length while results flow; a long ``rst_n`` with an APB read inside;
       both resets together at their minimum length; traffic restarted after
       each core reset, with a strobe and a command in the first cycle after
       it ends
     - Beats before each core reset (a result cut by it may be lost whole),
       beats after it from window 0 again; configuration kept through
       ``presetn`` and cleared by ``rst_n``; ``pslverr`` with no wait during
       the core reset; ``cmd_ready`` after release
     - Resets alone and together in mid-traffic, first-cycle accesses
   * - ``reset_sweeps``
     - ``presetn``, ``rst_n`` and both at their minimum length, asserted in
       steps of 3.37 ns across an APB write or read, 80 steps each; a core
       reset followed by a write whose setup phase begins 0 to 100 ns after
       the release, 24 steps
     - A write cut by ``presetn`` leaves the old or the new value, never a
       mix, and the next access, in the first cycle after ``presetn`` ends,
       is served; a transfer during ``rst_n`` completes with ``pslverr``
       unless its acknowledge can have left the core (112 ns before
       completion), and always when ``rst_n`` falls less than one core period
       after the request rises; the register holds its reset value after
       ``rst_n``; a write beginning in the first core cycle after ``rst_n``
       ends is refused, one beginning after 72.2 ns is served, and either is
       whole
     - S5, Ordering (resets during a transfer)
   * - ``small_sums``
     - A stream that is zero but for one sample (element 1, I = -1) at the
       end of window 3; 24 channels started in window 2, the odd ones wrapping
       in window 3 and the even ones in window 4; ``INITIAL_COVARIANCE`` 1.0
       and ``COVARIANCE_LIMIT`` 2^-10 by APB
     - Every beat: odd channels take a zero snapshot and the prior term
       alone, even channels a snapshot of a few units whose quadratic form
       (about 2^31) outweighs the prior term, through its normalization and
       reciprocal seed
     - Engine arithmetic

The plusargs entries are ``+test=workload``, ``+test=wraps``,
``+test=latency``, ``+test=result_stream``, ``+test=restart``,
``+test=commands``, ``+test=steering``, ``+test=covariance_limit``,
``+test=registers``, ``+test=resets``, ``+test=reset_sweeps`` and
``+test=small_sums``. An optional ``+seed=N`` moves the phase of ``pclk``
against ``clk`` and the random ``res_ready`` pattern.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Line
     - Measurement
   * - ``FIGURE engine_latency_cycles N``
     - Worst number of cycles from a channel's epoch to the cycle in which the
       last beat of its result is first on ``res_data``, over the results of
       the run that the model marks free of contention (the engine idle and
       its queue empty at ``epoch_valid``) and that saw ``res_ready`` high
       from the epoch on. The epoch is the cycle in which the correlator
       processes the wrapping sample, ``s + 23 + 170 c + floor(i / 4)`` for
       the strobe ``s`` that completed the window, channel ``c`` and index
       ``i``. Every run that measures a result prints it.
   * - ``FIGURE channels_per_window N``
     - Channels of the workload whose results, at least two each, all matched
       the model. Each result covers every window of its epoch, so every
       such channel was correlated in every window.
   * - ``FIGURE samples_per_cycle N``
     - Channel numbers that a ``CARRIER_RATE`` reaches without a
       ``COMMAND_ERRORS`` increment, divided by six.
   * - ``FIGURE aligned_batch_cycles N``
     - Cycles from the first epoch of window 23, in which all 24 channels
       wrap, to the last beat of the last of those results.

Not tested at the ports
-----------------------

* The part of the latency bound that covers the weights being written cannot
  be seen at the ports. A wrong weight shows in the next epoch's result.
* Tap sums are seen only through the combined values, which depend on all of
  them.
* SPC 3 and 5 are not built, so R4 is tested at SPC 4 only.
* R6 to R12 are covered by the scan shift simulation, timing and the
  floorplan checks, not by this testbench.
* A line of sight written while steering reads it is kept whole by the
  arbiter. The cases keep those writes away from steering reads, so that case
  is not driven.
* The RTL runs start from the simulator's initial state. Random start states
  are applied only in the gate-level runs.
* The start count of a ``START`` applied after a discarded start window is
  not checked. The correlator model counts on from the discarded start,
  while word 0, whose write-back was suppressed, still holds the count
  before it. The ``restart`` case ends before that start's first epoch.

Scan shift and four-state checks
--------------------------------

Two short simulations run beside the testbench, each from an unknown state
in four states. ``make checks`` runs both, each with a case that it must
refuse, and the check of the routed design's targets.

``make scan-shift`` works on the routed netlist:

* The chains are traced first, from each ``scan_in`` through scan data inputs,
  buffers and delay cells to its ``scan_out``. Every scan register must lie in
  exactly one chain, and the four reset synchronizer registers must be among
  them. The trace gives each chain's length.
* The netlist then runs on the kit's functional cell models in shift mode:
  ``test_mode`` and ``scan_en`` high, ``clk`` at 25 MHz, ``pclk`` stopped,
  because the APB domain takes ``clk`` through the test clock mux, and
  ``rst_n`` and ``presetn`` held high, so the registers see them through the
  test-mode bypass.
* Each chain is shifted for three times the longest length plus four cycles:
  a walking one that enters chain ``i`` in cycle ``i``, then 0011 until the
  chain is full, then zeros. Each bit must reach ``scan_out`` after exactly
  the chain's length, and the walking one must leave chain ``i`` at its
  length plus ``i``. Patterns pass through the reset synchronizers, so a
  broken bypass would show as a cleared chain.

On the current layout the chains hold 1091, 1091 and six times 1090 of the
8,722 scan registers, and every bit arrives as expected. ``scan-shift-bad``
expects chain 3 to be one register longer, and must fail on chain 3 alone.
The cell models have no delays, so the run checks order and connection. Shift
timing is left to sign-off's shift mode, and capture is not simulated.

``make xcheck`` runs the RTL with a bench of its own:

* Both resets are high for eight cycles, then low together for 40 ``clk``
  cycles. ``presetn`` rises two ``pclk`` cycles after ``rst_n``.
* ``res_ready`` is held low for 32 cycles after the release, then driven at
  random. Samples are strobed every eight cycles with random data.
* 28 commands are sent: the attitude rows and commit, line of sight, rates,
  covariance reset and start for channels 0 to 3, a ``NOP``, an unknown opcode
  and a ``STOP`` of channel 30, and later a ``STOP`` of channel 1. Eight APB transfers include a write to ``ID``
  and a read of an unlisted address. The run ends 9,000 cycles later, after
  two sample windows.
* From the fourth cycle of the resets on, ``res_valid`` and ``cmd_ready`` must
  be 0 or 1 at every ``clk`` cycle, and ``apb_pready`` and ``apb_pslverr`` at
  every ``pclk`` cycle. The read of ``ID`` must return 0x41420001.

``scan_out`` is tied low in the RTL and is not checked. No epoch ends in this
run, so the engine and the result path stay idle. ``xcheck-bad`` removes the
reset of ``res_valid`` in a copy of the result output and must fail, which
the low ``res_ready`` after the release makes certain.

Mutation check
--------------

Four kinds of change in the RTL survive the mutation check because no
sequence at the ports can make them change an output:

* ``close_done`` inverted at the correlator turns ``close_valid`` into a
  one-cycle pulse. Tap access starts a closing in the first cycle of
  ``close_valid``, because it is always idle when a closing is raised (the
  Hazards section of the correlator), so the sequence, its sums and
  ``epoch_valid`` are unchanged. That idleness follows from the slot
  schedule and from ``window_done`` pulses at least 4,096 cycles apart.
* The accumulate enable held high in idle and stop slots only loads the
  accumulators, which group 0 of the next busy slot restarts from zero, and
  the dump registers, which slot cycle 148 of the next busy slot reloads
  before ``dump_valid`` rises. No dump is waiting then, because tap access
  finishes a dump by cycle 3 of the following slot.
* The write-back held on in a discarded window writes phases that the next
  fetch never reads, because a discard always ends in a start or a stop at
  that fetch, and a word 0 equal to the one that the start wrote in slot
  cycle 9.
* The steering vector register shifted at odd steps below 24 as well still
  shifts at steps 25, 27, 29 and 31, which replace all 128 bits. The extra
  shifts fall while ``vector_valid`` is low, and the engine reads the vector
  only between ``steer_ready`` and ``steer_taken``.
