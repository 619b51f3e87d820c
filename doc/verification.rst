Atwater-BF verification
=======================

We verify the block at its ports with one self-checking testbench, written
from the interface document and the specification alone, apart from the
RTL. The same testbench serves both revisions and stepping 1 of the base
revision. With ``FINAL_REVISION`` defined it expects four beats a result, the
final revision's ``ID`` and the final revision's case files, and with
``BASE_STEPPING_1`` the stepping's ``ID`` and case files. Every run drives samples, commands, APB
transfers, ``res_ready`` and the two resets from a case prepared by the
reference model, and compares every result beat bit for bit with the
model's. The testbench also checks the handshake rules of every port in
every cycle, and a few rules of the documents on the headers themselves.

Reference model
---------------

The top-level model chains the unit models in the order of the data: sample
input, correlator and tap access, then steering and the RLS engine for each
epoch, and in the final revision the discriminators. It also generates the
signals:

* GPS L1 C/A signals of up to 24 satellites (PRNs 1 to 32), each with its
  own code phase, Doppler (with the matching code Doppler) and line of sight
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
the engine and the command input, the engine's queue, and the result FIFO
(12 or 16 beats) when ``res_ready`` is low. Where a case would put a request
at a cycle whose outcome the documents leave open, the model stops with an
error instead of guessing.

The model counts a channel's starts without bound and writes only their low
four bits into words 0 and 10 and into the header. The engine's start-count
check, the first-epoch flag and the final revision's frequency-valid
condition 2 compare these exact counts, so a start count that comes back to
an old value after 16 starts never passes for the old start. After a core
reset no result counts as delivered.

The command latencies come from the specification's Command input section
(a write requested from the third cycle after the beat is taken, a start mark
set in the cycle after its start word is granted, and so on), and the restart
and commands runs pin each of them down to the cycle.

As the specification's section on resets and the APB crossing has it, the
logic behind a reset leaves it at the second edge of its own clock after the
pin rises, and the testbench counts "the first cycle after a reset" from
there. Resets at their minimum length are held for 7 ``clk`` cycles
(``rst_n``) and 2 ``pclk`` cycles (``presetn``).

Every run starts with both resets high for eight cycles, then asserts them
together for 40 cycles of ``clk``, so that every reset net sees a falling edge
as it would after power-up. ``rst_n`` rises at cycle 0 and ``presetn`` two
``pclk`` cycles later. No output is judged before cycle 0.

Cases
-----

``tests/cases/generate.py`` writes one folder per run under ``tests/cases/``,
with the files of every build side by side, the final revision's with the
suffix ``_final`` and the stepping's with ``_base_s1``. Each file is read with
``$readmemh`` and begins with a comment line naming the script. Cycle numbers
count from the first rising edge of ``clk`` at which ``rst_n`` is high.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``parameters.hex``, ``parameters_final.hex``
     - Words 0 to 5: sample, event and expected-line counts, the watchdog
       cycle, the run flags (bit 0 for the workload's figures, bit 1 for the
       epoch checks) and the cycle of the first strobe. Word 6, in the files
       with a suffix, has bit 0 set when the case has samples of its own,
       bit 1 when it reads ``samples_final.hex`` and bit 2 when it reads the
       base revision's events and expected beats. Word 7, where present, is
       the specification's span of the aligned batch.
   * - ``samples.hex``, ``samples_final.hex``
     - One ``smp_data`` word for each sample, strobed every eight cycles. The
       final revision's file exists only where its samples differ (resets,
       small_sums, and the guard cases, which the base revision does not
       run). The stepping has no samples of its own.
   * - ``events.hex``, ``events_final.hex``
     - 128-bit lines ``{cycle[31:0], kind[7:0], argument[23:0], data[63:0]}``
       in cycle order
   * - ``expected.hex``, ``expected_final.hex``
     - 128-bit lines ``{flags[7:0], latency[7:0], epoch cycle[47:0],
       beat[63:0]}``, one for each beat in the order the block must return
       them. Flags, latency and epoch are set on the header's line.

.. list-table:: Event kinds
   :header-rows: 1
   :widths: 6 18 76

   * - Kind
     - Name
     - Argument and data
   * - 1
     - Command
     - Data is the beat. With argument bit 0 set it must be taken in exactly
       that cycle, and without it it waits for ``cmd_ready``.
   * - 2
     - Ready
     - Mode of ``res_ready`` from that cycle: high, low, random with a
       percentage, or held low for a number of cycles on each beat whose
       position in its result is in a mask
   * - 3
     - Core reset
     - ``rst_n`` low for a number of ``clk`` cycles, optionally with
       ``presetn`` and its length. Data gives the first sample and strobe
       offset of the segment that follows.
   * - 4
     - APB reset
     - ``presetn`` low for a number of ``pclk`` cycles
   * - 5
     - Extra strobe
     - One ``smp_valid`` outside the eight-cycle pattern, with data on
       ``smp_data``
   * - 6
     - APB write
     - Address, and whether ``pslverr`` or no wait state is expected. Data is
       the value.
   * - 7
     - APB read
     - Address, expected value and mask, ``pslverr``, no wait state, or a
       probe number for the channel-number figure. Argument bit 16 holds a
       read of ``RESULT_OVERRUNS`` to the epochs that the headers show lost.
       Argument bit 17 compares the read with the ``ID`` word, and the data
       then holds the mask alone.
   * - 8
     - End
     - The script is over. The run ends once every expected beat, command and
       APB transfer is done.
   * - 9
     - Procedure
     - Directed tasks of the testbench: reset sweeps across APB transfers,
       accesses right after ``rst_n``, transfers in test mode
   * - 10
     - Probe
     - The port must hold a given beat of a result of a given channel in that
       cycle

.. list-table:: Flags of a header's line
   :header-rows: 1
   :widths: 6 22 72

   * - Bit
     - Name
     - Meaning
   * - 0
     - First
     - First beat of a result
   * - 1
     - Measured
     - Free of contention by the model: timed for the figure and held to the
       220-cycle bound
   * - 2
     - Batch
     - Part of the aligned batch whose span is measured
   * - 3
     - Lossy
     - May be lost to the core reset that follows
   * - 4
     - Last
     - Last beat of a result (set on that beat's line)
   * - 5
     - Bounded
     - Delivered while the receiver keeps to its ``res_ready`` bound
   * - 6
     - No frequency
     - Run that starts from the reset covariance with every other condition
       of a valid frequency met
   * - 7
     - Witness
     - First result of a channel after an epoch that no result delivers,
       whose beats would differ had the covariance memory kept that epoch's
       update or lost a pending covariance reset

The latency byte of a header's line is the specification's latency of that
result, or 0 where the specification gives only a bound.

To regenerate every case, or a few:

.. code-block:: sh

   python3 tests/cases/generate.py
   python3 tests/cases/generate.py restart commands

The script needs Python 3 and NumPy only, and is deterministic. It prints each
case's samples, results and events, and a line for any latency where the
specification and the model disagree (none at present). A change of a model
or of the timing above must be followed by a regeneration and a commit of the
changed folders.

ID word
~~~~~~~

No script holds the expected ``ID`` word. The generator writes it from the
model into one file for each build (``tests/cases/id/id.hex``,
``id_final.hex`` and ``id_base_s1.hex``), and each testbench reads the file
of the revision that it is compiled for. The define chooses the file, not
``+case_suffix``, so the stepping's cases run on the base RTL expect the base
revision's word. An ID read carries argument bit 17, its mask in data bits
63:32 and zero in bits 31:0. A new design release therefore changes the
model's ``ID`` value and one ID file, and a regeneration leaves every other
case file as it was. We searched ``tb/`` and ``tests/cases`` for the
``ID`` words and fields and found them only in ``tests/cases/id``. No other
value there depends on anything but the function and the cycle timing at
the ports, which a power-only change keeps. Outside those folders a new
design release of the final revision also changes ``DESIGN_RELEASE`` in
``rtl/apb_registers.v``, ``ID_WORD.final`` in the Makefile (the release
comparison), the unit bench ``tests/unit/control/apb_config_tb.sv`` and the
documents that quote the word.

The stepping reads the base revision's script only where the two scripts
agree with each revision's own word put back into its ID reads. For this
reason ``registers`` and ``resets`` keep stepping script files, although
their contents now equal the base revision's.

``+id_file=PATH`` makes either testbench read another file. A file that is
missing, or that does not hold exactly one known word, is reported as an
error at time 0, so the run fails whether or not it reads ``ID``.
``make id-bad`` copies the revision's file with bit 4 flipped (the
lowest bit of the design release) and runs the ``registers`` case and the
four-state check with the copy. Each must fail with the ``ID`` read as its
first error.

Cases in another folder
~~~~~~~~~~~~~~~~~~~~~~~

A ``+test`` name that contains a slash is a case folder relative to the
repository root, so a case of an existing kind can be added while
``tests/cases`` stays as it is. Such names can stand in a comma list with the
others, for example ``+test=registers,tests/release/steering_s2``. The folder
holds the same files, with the same suffixes, as one under ``tests/cases``.
Once the case's function is in the generator,
``python3 tests/cases/generate.py NAME --output FOLDER`` writes it to
``FOLDER/NAME``, beside a copy of the ID files in ``FOLDER/id`` that the
testbench does not read.

Sign-off takes its runs from the ``plusargs`` list of the design files, so a
new run, or a longer comma list, is an edit of ``design.json``,
``design_final.json`` or ``design_base_s1.json``. The bench and mutant runs
of sign-off that we have seen start in the repository root and read the case
files from there. The sign-off help shows the bench's ``data`` list only by
example and does not say which checks read it, so we also add the new folder
to that list.

Checks in every run
-------------------

* Every beat taken is compared with the next expected beat. A header mismatch
  is reported field by field (channel, start count, flags, epoch count, window
  count, index, code fraction, and in the final revision bits 1 and 0), a
  data mismatch as the early, prompt and late values and the normalization,
  and a mismatch of beat 3 as its four fields.
* While ``res_valid`` is high and ``res_ready`` low, ``res_valid`` stays high
  and ``res_data`` does not change.
* ``cmd_valid`` and ``cmd_data`` are held until taken. Commands that a case
  times to the cycle must be taken in that cycle.
* ``cmd_ready`` and ``res_valid`` are low while ``rst_n`` is low.
  ``cmd_ready`` is low in the first cycle after ``rst_n`` ends and high in the
  second.
* Every APB transfer completes with the expected ``pslverr`` and read data.
* A header flagged as bounded must have its overrun bit clear, and its epoch
  count must be one above that of the channel's last header of the same
  start count. A repeated count is reported as an epoch delivered twice.
* A header flagged as having no frequency must have bit 0 clear, and its
  beat 3 a frequency of 0.
* A mismatch in a witness result is reported as a covariance memory that
  differs from the model's after a lost epoch. The testbench cannot read the
  covariance SRAM, so this is where the memory is checked.

Cases with the epoch checks flag add checks that use no model. Each channel's
headers since the last core reset are kept:

* No epoch (start count, epoch count, window) is delivered twice, and
  windows rise from one header to the next.
* Within a start, and with no ``START`` taken since the channel's last
  header, a jump of the epoch count by ``n`` must carry the overrun flag
  exactly when ``n`` is above 1, and counts ``n - 1`` lost epochs. The first
  header of a start counts its epoch count as lost epochs. A flagged first
  header of epoch 0 counts one, because the number lost from the earlier
  start cannot be seen.
* The base revision and its stepping flag an overrun on the channel's next
  result pushed, so a result that waits at its output while a later epoch
  of its channel is lost carries the flag one result ahead of the gap. In
  these builds a flag on a step of 1 must be followed by a jump above 1, and
  a flag on epoch 0 of a start counts one only if no jump follows it.
* A ``RESULT_OVERRUNS`` read with argument bit 16 must have risen since the
  last such read by the lost epochs counted in between. The generator sets
  the bit only where no header and no count fall near the read and the
  model's count equals the headers'.

``+checker_fault=N`` feeds these checks a wrong header, so that each can be
seen to fail: 1 clears the overrun flag, 2 checks each header twice, 3
counts one lost epoch too many, and 4 sets the overrun flag on every header.

The bench fails on these bounds:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Bound
   * - Last beat of a measured result after its epoch
     - 220 cycles
   * - Last beat of a result with a latency byte
     - Exactly that latency, and 220 cycles
   * - Aligned batch of the workload, first epoch to last beat
     - 8,184 cycles (the navigation filter's 100 us)
   * - Aligned batch of a case with word 7
     - Exactly that span
   * - APB access phase
     - 64 cycles of the APB clock, or no wait state where the case asks for
       none (an access during a core reset)
   * - Run length
     - The watchdog cycle of the case, and 1 s of simulated time

The latency runs from the epoch, the cycle in which the correlator processes
the wrapping sample (``s + 23 + 170 c + floor(i / 4)`` for the strobe ``s``
that completed the window, channel ``c`` and index ``i``), to the first cycle
in which the result's last beat is on ``res_data``. A measured result counts
only when ``res_ready`` has been high since its epoch.

The last line of every run is ``BENCH PASS`` or ``BENCH FAIL`` with the error
count and the first error.

Test plan
---------

Each run is selected with ``+test=NAME``, or with several names separated
by commas, which runs the cases one after another. Each case then starts
from both resets as the first does, and the memories keep what the case
before left. Sign-off allows twelve runs, so the final revision's list runs
``registers`` and ``reset_sweeps`` together and the five epoch guard cases
together (six since ``guard_aliasing``). An optional ``+seed=N`` moves the phase of ``pclk`` against ``clk``
and the random ``res_ready`` pattern. The twelve runs took 7.5 s (base) and
10.3 s (final) of simulation together in Verilator on one thread, in the
last bench check of sign-off before the epoch guard cases were added. With
``sixteen_starts`` added, the Verilator wall times of the twelve runs added
up to 8.4 s (base), 26.3 s (final) and 15.6 s (stepping) in one sign-off
bench check of each. On a loaded machine, and with the case two windows
longer, the final revision's came to 39.5 s, so the final is close to the
40 s that sign-off allows.

.. list-table::
   :header-rows: 1
   :widths: 13 30 30 27

   * - Run
     - Drives
     - Checks
     - Final revision
   * - ``workload``
     - All 24 channels under a CW jammer for three epochs (a part epoch and
       two whole ones), the whole epochs aligned in windows 23 and 43 in the
       last group of the window. ``res_ready`` random at first, then high. A
       ``CARRIER_RATE`` to every channel number 0 to 31 with
       ``COMMAND_ERRORS`` read after each.
     - Every beat and the four figures. ``channels_per_window`` equal to 6 x
       ``samples_per_cycle``.
     - Same drive. Each result comes 14 cycles later, so the batch spans
       4,100 cycles instead of 4,086.
   * - ``wraps``
     - Whole epochs ending at lanes 0 to 3 of the first and the last group of
       a window, channel ``c`` in its last group and ``c + 1`` in its first,
       the rest at random lanes. Engine registers left at their reset values.
     - Every beat, so each 10,230-sample epoch sum through the combined values
     - Same
   * - ``latency``
     - Even channels wrap alone at lane and window edges in window 23 while
       odd channels run and fetch around the engine's runs. Every channel is
       then started again in window 24, with the signal moved to match, so
       that all 24 wrap together in group 106 of window 26.
     - Each even channel's result at exactly 168 cycles (wrap below group
       106) or 176. Those wrapping in group 0 meet the next channel's fetch
       with their weight writes. Each aligned result at 176 cycles and the
       last 4,086 cycles after channel 0's epoch.
     - Even channels at 182 or 190 cycles. Aligned results at 190, 193, 196
       and then 197 cycles, the last 4,107 cycles after channel 0's epoch.
   * - ``result_stream``
     - ``res_ready`` random, then low for 80,000 cycles across the next
       epochs, random again, low for 2,500 cycles and high, with a ``START``
       of a queued channel during the stall. From window 63, ``res_ready``
       low for 60,000 cycles with all 24 channels tracking, each closing an
       epoch in the stall, and no other low cycle in any interval of 81,840
       cycles that holds it.
     - Every beat once and in order, overrun flags and ``RESULT_OVERRUNS``,
       the dropped epoch and its restart flag. Within the bound, each
       channel's epochs delivered once and in order with no overrun flag, and
       ``RESULT_OVERRUNS`` read unchanged during and after the stall.
     - Channel 5 at 0.73 chip per sample, overrun after a delivered result,
       then back at its nominal rate before the bounded stall. Channel 4
       restarted while its result waits whole in the full FIFO. ``res_ready``
       low for 3 cycles before beats 1 to 3. Channel 22 restarted while its
       beat 3 is held on the port.
   * - ``restart``
     - 160 ``START`` commands of running channels, one in each slot cycle from
       -4 to 155, with wraps placed on both sides of the closing and of the
       engine's start-count check. Four ``COVARIANCE_RESET`` commands (channels
       20 to 23) whose marks fall one cycle before, in, and one and three
       cycles after the check of a run in progress. A ``START`` of channel 0
       whose mark appears in window 22 just after the closing of that start
       window (index 496).
     - Every beat, including the suppressed closings, start counts, first-epoch
       flags, and the window, index and code fraction of each first epoch.
       The closing of the discarded start window, raised before the second
       mark, is delivered with the first start's count, and the second start
       counts on from it. Channels 20 and 21 start from the reset covariance
       and 22 and 23 do not.
     - The first results after a restart, with and without a stored prompt,
       have bit 0 clear. Channels 20 and 21, which apply a commanded reset
       with a stored prompt, have bit 0 clear and frequency 0, and 22 and 23
       keep their frequency.
   * - ``sixteen_starts`` (in ``tests/release_1_5``, run after ``restart``)
     - Channel 11 delivers epoch 0 of its first start and channel 12
       delivers nothing. Both are then started 16 times, one start a window
       from window 2, at a code rate of 2 chips a window and at chips that
       do not wrap, so that no epoch closes between the starts. The last
       starts (counts 17 and 16, so 1 and 0 in four bits) apply in window 17
       at 0.73 chip per sample and close at once.
     - Every beat and the epoch checks. Both first epochs carry the
       first-epoch flag, although channel 11's 4-bit start count equals that
       of its earlier result and channel 12's is 0.
     - Same, with no frequency on either first epoch
   * - ``commands``
     - A ``CARRIER_RATE`` in each cycle from slot cycle -10 to 13 and a
       ``CODE_RATE`` from -9 to 14 (one channel each). A code rate of 0.73
       chip per sample on channels 4 and 9 for windows 17 and 18, so that
       lanes 2 and 3 reach offsets 2 and 3. ``STOP`` and ``START`` in both
       orders before one fetch. Commands with an unknown opcode, a channel
       above 23 or a row above 2. A burst of 40 against ``cmd_ready``.
     - Every beat, so the window in which each rate took effect and the early
       and late chips of every lane offset. ``COMMAND_ERRORS`` after single
       commands and after the burst.
     - Same
   * - ``steering``
     - PRNs 9 to 32. The vehicle turns between two epochs and the new attitude
       is committed. New lines of sight for half the channels, a lever arm
       moved by APB, and a commit, with a row written after it, during channel
       12's steering computation.
     - Every beat: each result uses its own epoch's line of sight, attitude
       and lever arms, and the held commit applies from channel 13
     - Same
   * - ``covariance_limit``
     - Element 2 held at zero, forgetting factor 0.5, initial covariance 4096
       and limit 1500 by APB
     - The limit flag in the second epoch, the reset state in the third
     - Channels 0, 12 and 18, whose prompts are not 0, have bit 0 clear in
       the epoch after the limit
   * - ``registers``
     - Every register read at reset, written and read back through both
       address aliases. Writes to read-only and accesses to unlisted
       addresses. Seven early strobes. ``WINDOW_COUNT`` in every window.
       ``pclk`` stopped low and ``test_mode`` raised with ``scan_en`` low,
       then a read of ``ID`` and a write and read of ``FORGETTING_FACTOR``
       clocked by ``clk``.
     - Reset values, masks, ``pslverr`` with no effect, ``SAMPLE_DROPS``,
       ``WINDOW_COUNT``. In test mode the APB domain runs on ``clk``, so
       each transfer completes within 64 ``clk`` cycles with its data.
     - ``ID`` reads 0x41421120 (base) or 0x41422120 (final)
   * - ``resets``
     - ``presetn`` alone while results flow, ``rst_n`` alone at its minimum
       length while results flow, a long ``rst_n`` with an APB read inside,
       and both resets together at their minimum length. Traffic restarts
       after each core reset, with a strobe and a command in the first cycle
       after it ends.
     - Beats before each core reset (a result cut by it may be lost whole),
       beats after it from window 0 again. Configuration kept through
       ``presetn`` and cleared by ``rst_n``, ``pslverr`` with no wait during
       the core reset, ``cmd_ready`` after release.
     - ``presetn`` while channel 3's beat 3 is held on the port, which keeps
       it and delivers it after. ``rst_n`` while channel 7's beat 3 is on the
       port, which loses it. In a last segment of 22 windows, sixteen starts
       bring channel 0 back to the 4-bit start count 0 and channel 1 back to
       its own. Both results are first epochs of new starts and carry the
       first-epoch flag, and neither carries a frequency.
   * - ``reset_sweeps``
     - ``presetn``, ``rst_n`` and both at their minimum length, asserted in
       steps of 3.37 ns across an APB write or read, 80 steps each. A core
       reset followed by a write whose setup phase begins 0 to 100 ns after
       the release, 24 steps.
     - A write cut by ``presetn`` leaves the old or the new value, never a
       mix, and the next access, in the first cycle after ``presetn`` ends,
       is served. A transfer during ``rst_n`` completes with ``pslverr``
       unless its acknowledge can have left the core (112 ns before
       completion), and always when ``rst_n`` falls less than one core period
       after the request rises. The register holds its reset value after
       ``rst_n``. A write beginning in the first core cycle after ``rst_n``
       ends is refused, one beginning after 72.2 ns is served, and either is
       whole.
     - Same
   * - ``small_sums``
     - A stream that is zero but for one sample (element 1, I = -1) at the
       end of window 3. 24 channels started in window 2, the odd ones
       wrapping in window 3 and the even ones in window 4.
       ``INITIAL_COVARIANCE`` 1.0 and ``COVARIANCE_LIMIT`` 2^-10 by APB.
     - Every beat: odd channels take a zero snapshot and the prior term
       alone, even channels a snapshot of a few units whose quadratic form
       (about 2^31) outweighs the prior term, through its normalization and
       reciprocal seed
     - Replaced by the discriminators' special values. Samples are placed so
       that early, prompt or late of chosen channels are exactly 0 or real:
       every field 0, a zero previous prompt, early and late both 0 or one of
       them 0, a zero prompt, a prompt on the negative real axis followed by
       a step of exactly half a turn, and a phase step that wraps. A prompt
       of 45 + 1025j, a first result after a restart with no prompt stored,
       and a saturated channel (power 0x4F00, envelope sum 2^21).
   * - ``guard_stall``
     - ``res_ready`` low for 100,000 cycles with all 24 channels tracking,
       whose second epochs close in four windows, after each has delivered
       its first
     - Every beat, the epoch checks, ``RESULT_OVERRUNS`` against the
       headers, and a witness after each of the 19 lost epochs
     - Final revision only
   * - ``guard_window``
     - 24 channels at 0.73 chip per sample in one stall that releases one
       result at a time, so that a queued run leaves the queue in every cycle
       from 9 before to 18 after its channel's next wrap, and from 1 before to
       11 after a restart wrap placed by a ``START``
     - Every beat and the epoch checks. The generator prints the offsets
       covered and those whose run was dropped, and refuses a case that
       misses one.
     - Final revision only
   * - ``guard_start``
     - Stalls of about 5,100, 7,600 and 9,800 cycles over groups of eight
       tracking channels that close together, with a ``START`` of each of
       the three queued channels of a group
     - Every beat: a run dropped by the guard, one dropped for the restart,
       an older epoch delivered and a queue overrun
     - Final revision only
   * - ``guard_twice``
     - One stall across two closings of a channel whose run waits at its
       output, then a closing during the reads of the run that takes the
       newest epoch
     - The waiting run's result without the overrun flag, the next with it
     - Final revision only
   * - ``guard_resets``
     - ``COVARIANCE_RESET`` marked in a stall, before the check of a run
       that the guard drops and between the check and the decision of
       another, ``presetn`` in the stall, then ``rst_n`` in a stall, in a
       dropped run and on the fourth beat of a result with the overrun flag
     - Every beat, the commanded resets applied by the next run that is not
       dropped, and the epoch checks in each of the four segments
     - Final revision only

Base stepping 1
---------------

Stepping 1 of the base revision (``BASE_STEPPING_1``) is the base revision
with the lean epoch guard of the specification's section "Epoch guard of base
stepping 1". Built with that define, the testbench reads the ``_base_s1``
files, expects three beats a result and ``ID`` 0x41421121. The model's
revision ``base_s1`` keeps the base timing and adds the stepping's rules:

* A run is marked for the same closings as in the final revision, and a
  marked run never starts its program.
* Its loss cycle is the first cycle after its loads and steering vector are
  in that has no ``epoch_valid`` and follows a cycle in which the command
  input is not busy. A command counts as busy from the second cycle after
  it is taken, when it enters the command queue, until it leaves the queue
  or its last channel-state word is granted.
* In the loss cycle the lost epoch enters the queue as an epoch of its
  channel, so it counts an overrun when the channel is queued and queues the
  channel otherwise. A covariance reset that the run took at its check is
  given back in that cycle.
* Bit 54 keeps the base revision's rule. A header carries every overrun of
  its channel flagged after the channel's previous header push and before
  its own, so a result that waits at its output while a later epoch is lost
  carries the flag ahead of the gap. The model refuses a case that flags an
  overrun in the cycle of a header push.

The stepping has the base revision's runs and the five guard cases.
``workload``, ``wraps``, ``latency``, ``restart``, ``commands``, ``steering``,
``covariance_limit``, ``reset_sweeps``, ``small_sums`` and ``sixteen_starts``
mark no run, so their stepping files hold only the parameters and read the
base revision's events and expected beats. ``registers`` and ``resets`` differ from the base
only in the ``ID`` read. The others are written for the stepping:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Drives
     - Checks
   * - ``result_stream``
     - ``res_ready`` low for 160,880 cycles from window 3, 2.7 times the
       receiver's bound, across two closings of every channel. The release
       is placed so that channel 6's queued run takes its channel in the
       cycle of the channel's window 43 ``epoch_valid``. Channel 20 is
       restarted in window 41 while its epoch is queued. ``res_ready`` is
       random after the queue drains, and low for the bound's 60,000 cycles
       from window 63 as in the base revision.
     - Every beat and the epoch checks. Channel 6's run is dropped, its older
       epoch is flagged and counted once, and the newer one comes once.
       Channel 20's queued epoch is dropped for the restart.
       ``RESULT_OVERRUNS`` against the headers, witnesses, and within the
       bound every epoch once, in order and unflagged.
   * - ``guard_stall``, ``guard_window``, ``guard_start``, ``guard_twice``
     - The final revision's drives with three-beat results. A release raises
       ``res_ready`` for three cycles, one result. ``guard_window`` takes
       runs from 9 before to 18 after an ordinary wrap and from 1 before to
       11 after a restart wrap, as in the final revision.
     - Every beat and the epoch checks. In ``guard_twice`` the result that
       waits at its output through the channel's second closing carries the
       overrun flag, by the base rule, and the channel's next result shows
       the gap of two lost epochs.
   * - ``guard_resets``
     - The final revision's four segments, with the last beat held at the
       third ``rst_n``. The last segment adds a stall in which two runs are
       dropped. The first took a covariance reset, and a
       ``COVARIANCE_RESET`` and a ``CARRIER_RATE`` of two other channels
       keep the command input busy where it would end, so its loss cycle
       moves by three cycles. A ``START`` places a restart closing whose
       ``epoch_valid`` falls where the second would end, so its loss cycle
       moves by one.
     - Every beat and the epoch checks. The given-back reset and both
       commanded resets are applied by the next run of their channels that
       starts its program, and both lost epochs and the restart closing's
       epoch are queued.
   * - ``guard_aliasing``
     - Channel 8 queued with its results held back, then 16 ``START``
       commands, one a window, so that its 4-bit start count comes back to
       the queued epoch's. The stall is released so that the queued run's
       last tap grant falls in the first cycle of the last start's restart
       closing (described under the guard mutants below).
     - Every beat and the epoch checks. The queued run is dropped for the
       restart and nothing is counted, and the restart closing's epoch comes
       with the restart and first-epoch flags. ``RESULT_OVERRUNS`` reads 0
       throughout. The final revision runs its twin, with four-beat results.

``make bench-f1-base`` runs the stepping's ``result_stream`` on the base RTL
in the simulator, and passes only if that run fails with an epoch lost
without the overrun flag and an epoch delivered twice. It does. The base
takes channel 6 in the cycle of its ``epoch_valid``, delivers the window 43
epoch at once without the flag, and again after the ``epoch_valid`` has
queued the channel:

.. code-block:: text

   ERROR at 2217603.7 ns: channel 6: epoch 2 of start 1 follows epoch 0 without the overrun flag
   ERROR at 2236346.1 ns: channel 6: start 1 epoch 2 of window 43 delivered twice
   BENCH FAIL 237 errors, first: channel 6: epoch 2 of start 1 follows epoch 0 without the overrun flag

With ``RTL_DEFINES=BASE_STEPPING_1`` on the command line the same target
runs the stepping's RTL, which passes, and the target fails as it must.

Sign-off's bench, coverage and mutant checks of the stepping
(``signoff run signoff/atwater_bf_base_s1.toml --only
bench,coverage,mutants``) passed on the RTL of commit ``25c0b66``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base stepping 1
   * - Lines covered
     - 99.52% (1,846 of 1,855)
   * - Branches covered
     - 98.78% (973 of 985)
   * - Mutants caught, all modules
     - 30 of 30
   * - Mutants caught, control logic
     - 17 of 20, one more proved equivalent

Every line and branch of the guard is covered, and the lines left are those
of the base revision. The three control survivors are the base revision's
(the accumulate enable, the write-back of a discarded window and the
steering vector shift, explained under Mutation check). The draw reached
the guard's own code only once (the covariance mark of the command input,
caught), so we also changed the guard by hand, one change at a time on a
copy of the RTL, and ran ``result_stream``, the guard cases, ``restart`` and
``commands`` on each. 14 of 18 changes were caught by those runs: the mark not held, no
take mark, no ``epoch_valid`` mark, a take mark from an empty queue, the
loss cycle without its wait for the vector, for ``epoch_valid``, for the
command input or for a command in the queue, no give-back and a give-back
of every run, no entry of the lost epoch into the queue and an entry under
the wrong channel, no tap reads in the marking window, and no vector taken
in the loss cycle. Of the four that survived them, three are proved to change
no output of the block and one is argued. One of the proved three, the mark
without ``close_valid``, was caught by a later case, ``guard_aliasing``, until
the start counts were made exact:

* Without the ``close_valid`` mark (the ``closing_valid`` term of
  ``closing_match`` in the sequencer's stepping guard), a run whose reads
  meet a closing of its channel is still marked by that closing's
  ``epoch_valid``, except when its last tap grant falls in the first cycle
  of a restart closing, the one cycle of that closing in which the tap port
  is free. Such a run is dropped for the restart whether or not it is
  marked. If it read word 10 after the start wrote word 0 at slot cycle 9,
  the queue's restarted flag sets ``restart_seen``, and if it read word 10
  before the start and word 0 after it, the start itself sets it. A run that
  read both words before the start was loading by slot cycle 5 and finds the
  tap port free from slot cycle 4, so its tap reads end by slot cycle 13,
  before the earliest restart closing at slot cycle 21.

  ``make guard-mutant-close-valid`` proves on the whole block that the
  mutant changes no output (formal/guard_block.sv). The mutant's mark is
  modelled beside the stepping's, from the stepping's own signals. A mark is
  read only by a run that has its eight tap words and passed its start check
  (the program start and ``lost_ready``), so the two blocks agree as long as
  the marks agree in such cycles. k-induction to depth 20 shows that they
  do: a run that the term alone marks either still has a tap read open at
  its closing's ``epoch_valid``, where the mutant marks it too, or has
  ``restart_seen`` set and fails the check. The invariants hold the tap port
  to the slot schedule and bound the tap reads of a run that read word 0
  before the start. The model is that of the state-read proof below, with
  the code wrap left free under a lemma of one wrap a slot. The lemma is
  proved first by k-induction on the code NCO, because the code advances at
  most 4 chips a cycle (512 in a slot) against 1,023 chips in an epoch. A
  cover run reaches a run marked by the term alone, a run whose eighth tap
  grant falls in the first cycle of a restart closing, and a run dropped at
  its check while the two marks differ.

  The proof must refuse a copy of the RTL whose start check ignores the
  restarted flag at the word-10 read, which lets the aliasing run through
  the check as the 4-bit compare did. The proof fails in its base case at
  step 17, and on that copy a second cover run reaches, at step 30, a run
  that has its tap words, passed its check and is held by the stepping's
  mark alone, which the mutant would start. That run is taken at slot cycle
  13 and has its eighth tap grant in slot cycle 21, as in
  ``guard_aliasing``. The target takes 31 to 33 s.

  ``guard_aliasing`` drives the run that a bounded search of the whole block
  found while the start-count check compared four bits, which agree again
  after 16 starts with no closing between them. Channel 8 delivers its
  first epoch and closes its second in window 6, while ``res_ready`` is low
  and five other channels hold the engine at its output step. It is then
  started 16 times, one start a window from window 7, each at a chip that
  does not wrap before the next start applies, and the last start wraps at
  slot cycle 20 of window 22. The stall is released so that the channel is
  taken at slot cycle 13, and its eighth tap grant falls in slot cycle 21,
  the restart closing's first cycle. The generator refuses the case if any
  of these cycles moves. The stepping drops the run for the restart and
  delivers the restart closing's epoch with the restart and first-epoch
  flags. With the 4-bit check the stepping dropped the same run by its mark
  and counted it, and the mutant delivered the queued epoch of window 6.
  On the mended RTL the mutant passes this case and the other 11 runs of
  the stepping, as the proof says it must.
* Without the wait for the loads (``loads_in`` in the ``lost_ready`` term),
  the loss cycle stays where it is. The loads are in by 35 cycles after the
  take (with the 24-cycle tap wait), and the steering vector comes 43 cycles
  after it at the earliest. This needs at most one closing in a slot, which
  holds because the code advances at most 512 chips in a window against
  1,023 in an epoch. The sequencer alone differs at ``epoch_lost`` 7 cycles
  after reset, with the vector valid before the loads are in. No proof on
  the whole block finished. The equivalence check of the whole design ended
  INCONCLUSIVE at its 1,335 s budget. A property check of the block, that
  the mutant's loss condition is never met without the loads, got no answer
  from PDR in 1,096 s on the whole model, nor in 1,114 s with the command
  input, the queue head and the code wrap left free and at most one closing
  in a slot assumed. With the steering's vector tag left free as well, PDR
  reached frame 60 and stopped at its 1,800 s budget without an answer, and
  k-induction to depth 50 under the same assumption failed in its induction
  step, from unreachable states (29 s). A proof would need that assumption
  proved on the code NCO and invariants that bound the tap wait and the
  steering time. The wrap lemma above now proves the assumption of one
  closing a slot, but the two bounds are still missing. The mutant stays
  argued.
* Without the state reads in the marking window (``reads_open`` reduced to
  ``tap_read``), the tap reads still cover it. The state reads end after the
  tap reads only when a fetch holds the state port, and a channel's fetch
  ends at least 10 cycles before its earliest closing. The sequencer alone
  differs 12 cycles after reset, where the port holds back a state read
  until after the last tap grant and a closing of the channel comes.
  ``make guard-mutants-block`` proves on the whole block that this never
  happens (formal/guard_block.sv). The two marks can part only where an unmarked run
  still reads channel state after its last tap grant, in a cycle of a
  closing or an epoch of its channel, and k-induction to depth 20 shows that
  no such cycle is reached. The model leaves free every memory and cell
  output, the command input's outputs, the epoch queue's head, the code
  wrap, the steering outputs and the result space, so it has more behaviour
  than the block. It also leaves ``window_done`` free under a lemma, proved
  first by induction, that a window never ends in a round (512 samples of at
  least 8 cycles against 24 slots of 170 cycles). A cover run reaches a run
  whose state reads outlast its tap reads and a run whose state reads meet a
  closing, so the proof is not empty. The target takes 39 to 47 s, most of
  it in the cover run. ``make guard-mutants-block-bad`` shows the lemma
  refusing samples one in seven cycles and the proof refusing closings from
  slot cycle 10, right after the fetch. Both fail in the induction step, and
  the target takes 7 to 9 s. An induction failure is not a counterexample,
  so the bad case shows that the proofs do not pass whatever the RTL, not
  that they find a fault. ``make checks`` for the stepping and CI run both
  targets.
* Without a command's channel-state write in the busy term, the command
  queue still covers it, because a command holds the head of the queue
  until its last word is granted. ``make guard-mutants`` proves this
  mutant of the command input equal to the stepping's module at its ports
  from reset on (the unit proof of the section Unchanged function of
  release 1.2, with ``BASE_STEPPING_1`` defined), so it cannot change an
  output of the block.
  ``make guard-mutants-bad`` shows the proof refusing ``busy`` without its
  queue term, which differs at ``busy``. CI runs both.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Line
     - Measurement
   * - ``FIGURE engine_latency_cycles N``
     - Worst latency over the measured results of the run. Every run that
       measures a result prints it.
   * - ``FIGURE channels_per_window N``
     - Channels of the workload whose results, at least two each, all matched
       the model. Each result covers every window of its epoch, so every
       such channel was correlated in every window.
   * - ``FIGURE samples_per_cycle N``
     - Channel numbers that a ``CARRIER_RATE`` reaches without a
       ``COMMAND_ERRORS`` increment, divided by six.
   * - ``FIGURE aligned_batch_cycles N``
     - Cycles from the first epoch of window 23 of the workload, in which all
       24 channels wrap, to the last beat of the last of those results.

The latency run prints its aligned batch as a plain line, so the figure stays
the workload's.

.. list-table:: Measured with the sign-off command's bench check
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - Base stepping 1
   * - ``engine_latency_cycles`` (worst of all runs)
     - 176
     - 190
     - 176
   * - ``channels_per_window``
     - 24
     - 24
     - 24
   * - ``samples_per_cycle``
     - 4
     - 4
     - 4
   * - ``aligned_batch_cycles``
     - 4,086
     - 4,100
     - 4,086
   * - Aligned batch of the latency run
     - 4,086
     - 4,107
     - 4,086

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
* Frequency-valid condition 2 (the channel's last result is of the same
  start) is not driven apart from the stored-prompt condition. Every start
  clears the stored prompt, so the first result after 16 starts carries no
  frequency whichever start the engine takes the last result for.
* The start count of a ``START`` applied after a discarded start window is
  not checked. The correlator model counts on from the discarded start,
  while word 0, whose write-back was suppressed, still holds the count
  before it. The ``restart`` case ends before that start's first epoch.
* The receiver's ``res_ready`` bound is driven once, as one stall of 60,000
  cycles. Its longest queue wait is about 59,100 cycles (58,800 in the final
  revision), short of the 64,800 of the specification's derivation, which
  one batch of channels a slot apart does not reach. Every run leaves the
  queue at least 22,800 cycles before its channel's next ``epoch_valid``
  in the case. A stall repeated in every interval of 81,840 cycles is not
  driven.
  Around a ``START`` the base revision has no bound (interface document,
  Results), and no case stalls the base there. The base revision's own cases do not drive the failure beyond
  the bound (mixed sums, or an epoch lost and then delivered twice), because
  the model refuses a case whose closing meets the engine's tap reads. The
  guard cases drive it in the final revision and the stepping, and ``make
  bench-f1-base`` shows it on the base RTL (see Base stepping 1).
* After a ``START``, the headers cannot tell how many epochs of the earlier
  start were lost, so ``guard_window``, which restarts 13 channels in its
  stall, holds ``RESULT_OVERRUNS`` to the headers only before its stall.
* Aligned batches are driven in wrap groups 106 (latency) and 127
  (workload). Groups 107 to 112, for which the specification gives only
  bounds, are not.
* A phase within half a unit below +180 degrees, which rounds to -32768, is
  not driven. ``small_sums`` reaches the negative real axis only.
* Both resets together while beat 3 is on the port, and a sweep of reset
  timing across beat 3, are not driven. The ``resets`` run asserts each
  reset alone at one point of beat 3.
* In ``covariance_limit`` the beam leans on the dead element, so most
  prompts are 0 or 1 unit and clear bit 0 by themselves. Only three results
  there test the limit's own effect on bit 0, and the commanded reset is
  tested in ``restart`` alone.
* A weight normalization outside the single-precision range, which the
  engine writes as 0 or 0x7F7FFFFF, is not driven. By the model an
  ``INITIAL_COVARIANCE`` with exponent field 0 gives the first.
* In the base revision no case drives prompt sums beyond 16 bits, a
  negative shift of the gain or of the weight direction, or a constraint
  below 1, so four branches of the engine's register file and reciprocal
  stay unreached there. The final revision's
  ``small_sums`` reaches them in the same engine RTL.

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

On the base revision's layout the chains hold 1091, 1091 and six times 1090
of the 8,722 scan registers, and every bit arrives as expected.
``scan-shift-bad`` expects chain 3 to be one register longer, and must fail on
chain 3 alone. The cell models have no delays, so the run checks order and
connection. Shift timing is left to sign-off's shift mode, and capture is not
simulated.

``make xcheck`` runs the RTL with a bench of its own, and ``make xcheck
REVISION=final`` runs it with ``FINAL_REVISION`` defined:

* Both resets are high for eight cycles, then low together for 40 ``clk``
  cycles. ``presetn`` rises two ``pclk`` cycles after ``rst_n``.
* ``res_ready`` is held low for 32 cycles after the release, then driven at
  random. Samples are strobed every eight cycles with random data.
* 28 commands are sent: the attitude rows and commit, line of sight, rates,
  covariance reset and start for channels 0 to 3, a ``NOP``, an unknown opcode
  and a ``STOP`` of channel 30, and later a ``STOP`` of channel 1. Eight APB
  transfers include a write to ``ID`` and a read of an unlisted address. The
  run ends 9,000 cycles later, after two sample windows.
* From the fourth cycle of the resets on, ``res_valid`` and ``cmd_ready`` must
  be 0 or 1 at every ``clk`` cycle, and ``apb_pready`` and ``apb_pslverr`` at
  every ``pclk`` cycle. The read of ``ID`` must return the revision's own
  value, 0x41421120 or 0x41422120.

Both revisions pass, with 12,122 ``clk`` and 7,406 ``pclk`` cycles checked.
``scan_out`` is tied low in the RTL and is not checked. No epoch ends in this
run, so the engine and the result path stay idle. ``xcheck-bad`` removes the
reset of ``res_valid`` in a copy of the result output and must fail, which
the low ``res_ready`` after the release makes certain. It fails as it must in
both revisions.

Unchanged function of release 1.2
---------------------------------

Release 1.2 changes two modules: the epoch queue keeps 24 slots, and the ID
register takes its new fields and the stepping ties. ``make
equivalence-release`` checks that every other RTL file is release 1.1's
text (commit ``c14d639``) and that the tie wrapper is read by the ID
register alone. Since base stepping 1, both sides are read as the base and
final revisions read them: without the lines between ``ifdef
BASE_STEPPING_1`` and its ``else`` or ``endif``, and without lines that hold
only a comment (``scripts/without_define.py``). ``release-text-bad`` must see
the comparison refuse a command input changed in the branch that the base
and final read, and it does. Until commit ``4c7ade2`` the comparison read the
files as they stand, so from the stepping's RTL on it failed ``make checks``
for both revisions; the first release run of release 1.3 found it (run
020). It then proves each changed module, in the revision's
parameters, equal at its ports to its release 1.1 text from reset on, for
every input sequence, with a reset free at any later cycle. The release copy
of the ID register reads the new ID word in place of the old one, which is
the only difference allowed. The tie cells count as constants from their
Liberty function.

No constraint on the unreachable states is assumed. The checker found its
own relation between the two queues' registers (416 against 320 in the
base, 417 against 321 in the final), in which the old slots 24 to 31 and
the pointers above 23 never occur, and its certificate was accepted. Both
revisions prove equal. ``equivalence-release-bad`` must see the proof refuse
a queue that never sets channel 5's overrun flag and an ID register that
still reads the release 1.1 word, and it does.

The whole design is equal to release 1.1 by composition: the rest of the RTL
is the same text, and each changed module is equal at its ports. A single
proof of the whole design against release 1.1 was tried and ended without an
answer (after 1,053 and 1,434 s), so that step rests on the argument, not on
one run. The sign-off ``rtl`` proof then holds each routed netlist to its
RTL, 8,626 of 8,626 registers in the base.

Unchanged function of release 1.3
---------------------------------

Release 1.4 changes only the final revision. It adds clock gates in front of
the SRAM port clocks and of rarely loaded register groups, and it sets the
design release field of ``ID`` to 0x14. ``make equivalence-release-1-3
REVISION=final`` reads both sides the way the final revision reads them, with
``FINAL_REVISION`` defined and ``BASE_STEPPING_1`` undefined
(``scripts/without_define.py --defined``). It checks that every RTL file
outside the 20 listed files is release 1.3's text (commit ``a6fd827``), with
whole comment lines ignored. Each changed module is then synthesized alone
and proved equal at its ports to its release 1.3 text from one clock of reset
on, in the final revision's parameters. The proof is also run against the
module's own text.

The release copy is changed in three ways, and nothing else differs:

* it reads design release 0x14, so the ID word is the only difference allowed
* it gets the new ``scan_en`` input, which it does not read
* its ``scan_en`` goes to every module below that now has that input

``scan_en`` is held at 0 in every proof, so scan mode is not compared. The
checker reads each ``sky130_fd_sc_hd__sdlclkp_1`` from its Liberty function,
a latch and an AND gate. It was not told to treat a gate as a load enable.
Modules below a changed one are boxes compared at their pins, and both sides
have the same boxes. Because of this the whole design follows by composition,
as it did for release 1.2. There are two exceptions. The wipe-off and
despread units take their load condition from the correlator, so they are
proved inside it. The accumulators are also proved inside the correlator,
because they read the gated despread sums only while they accumulate. Each
proof has a wall budget (``RELEASE_13_BUDGET``, 600 s by default).

.. list-table::
   :header-rows: 1

   * - Module
     - Against release 1.3
     - Time (s)
   * - ``apb_config``, ``apb_registers``, ``atwater_bf``, ``channel_state``,
       ``command_input``, ``correlator_carrier_nco``, ``correlator_code_jump``,
       ``correlator_code_nco``, ``engine_sequencer``, ``result_output``,
       ``rls_engine``, ``sample_buffer``, ``sample_input``, ``tap_access``
     - equal
     - 1 or less each
   * - ``engine_epoch_queue``
     - equal
     - 24
   * - ``correlator`` (with wipe-off, despread and accumulators)
     - undecided (a difference with four units as boxes, none found and no
       proof with them inside)
     - 242, 775, 1,058
   * - ``sram_256x32``, ``sram_512x32`` (testbench SRAM models in place of the
       macros)
     - open (budget 240 s)
     - 225, 227

Each netlist is equal to its own working text in every module, the
correlator and the wrappers included.

These outcomes come from one run with a 240 s budget, the correlator's from
a run of the same inputs. Its counterexample is 6,550 cycles long and the
checker marks it incomplete. The code NCO, carrier NCO, code generator and
code jump were free boxes, and the checker's diagnosis named the wipe-off
and despread gates, whose hold input (``code_wrap``) is a box output. With
those four units inside the proof, both sides read the same text below the
correlator and no difference was found, but no proof either: the search
ran out at 775 s, and at 1,058 s with the registers that no reset sets
chosen equal after the reset. The correlator is therefore undecided, and so
is the whole design. The SRAM wrappers are not proved. With the macros as
boxes, the gated port clock cannot match the free-running one. With the
cycle models, the 16,384 memory bits without reset gave no answer within
the budget. Run 024 tried all three again with each library clock gate read
as the enable of its flip-flops, the correlator for 3,600 s and the wrappers
for 1,200 s: none was decided (the search's share ran out at 2,294, 1,105 and
1,148 s).

``equivalence-release-1-3-bad`` breaks a copy of the RTL. The code jump's gate
enable drops the load of a start, and the release copy keeps design release
0x12. The check passes only if the proof refuses both modules. It did
(``different step_select[...]`` and ``different response_data[5]``, in 1 s
each), and both netlists stayed equal to their own working text.

Clock gates of release 1.4
--------------------------

Release 1.4 adds 77 clock gates to the final revision, each a
``clock_gate`` with ``scan_en`` on its test enable. The registers behind a
gate load on every edge that it passes, so a wrong enable loses or adds a
load, which the bench sees where the register reaches a port.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Module
     - Gates (instances in the module)
     - Enable
   * - ``sram_256x32`` (x4)
     - ``u_port0_gate``, ``u_port1_gate``
     - the port's select of the same cycle
   * - ``sram_512x32`` (x5)
     - ``u_port0_gate``, ``u_capture_gate``
     - the select; ``read_pending``, a read in the cycle before
   * - ``apb_registers``
     - ``u_forgetting_factor_gate``, ``u_initial_covariance_gate``,
       ``u_covariance_limit_gate``, ``u_lever_arm_0_gate`` to ``_11``
       (one a 16-bit field), ``u_response_data_gate``
     - the synchronized request with its held address (``*_load``)
   * - ``command_input``
     - ``u_queue_0_gate`` to ``_3``, ``u_error_count_gate``,
       ``u_start_mark_gate``, ``u_stop_mark_gate``, ``u_covariance_mark_gate``
     - push into the slot; counted error; any set or clear of the marks
   * - ``result_output``
     - ``u_res_data_gate``
     - ``pop``
   * - ``correlator``
     - ``u_window_gate``, ``u_mode_gate``, ``u_enabled_gate``,
       ``u_started_gate``, ``u_epoch_count_gate``, ``u_record_group_gate``
     - window end; the slot decision; start or stop; start; count write;
       code wrap
   * - ``correlator_carrier_nco``, ``correlator_code_nco``
     - ``u_rate_gate``, ``u_rate_triple_gate``, and in the code NCO
       ``u_wrap_fraction_gate``
     - rate load; triple update; a wrap in the group
   * - ``correlator_code_jump``, ``correlator_wipeoff``,
       ``correlator_despread``
     - ``u_remaining_gate``, ``u_wiped_gate``, ``u_sums_gate``
     - jump load or count; slot cycles 18 to 145; slot cycles 19 to 147
   * - ``engine_epoch_queue``
     - ``u_entry_gate``, ``u_queued_gate``, ``u_overrun_flags_gate``,
       ``u_restart_flags_gate``, ``u_last_start_gate``,
       ``u_overrun_count_gate``
     - push; push or pop; each flag's set and clear terms; delivery; counted
       overrun or loss
   * - ``engine_sequencer``, ``rls_engine``
     - ``u_count_word_gate``, ``u_record_word_gate``,
       ``u_covariance_address_gate``, ``u_stored_gate``,
       ``u_limit_reset_gate``
     - word 10 and word 9 captures; a new port address; start taken or
       delivery; delivery
   * - ``sample_input``
     - ``u_data_q_gate``, ``u_packers_lane0_gate`` to ``_3``,
       ``u_sample_gate``, ``u_window_gate``, ``u_dropped_count_gate``
     - ``smp_valid``; the accepted sample's lane; accept; window end;
       counted drop
   * - ``tap_access``
     - ``u_operand_gate``
     - ``operand_load``

The gates are checked as follows.

* The locked bench passes on the RTL and at gate level (sign-off's
  ``bench`` and ``gatesim``), with the release 1.3 figures (engine latency
  190 cycles, aligned batch 4,100 cycles).
* Coverage keeps its level: lines 99.68% and branches 99.22% (99.66% and
  99.22% in release 1.3). Mutants do not quite: at ``f77b582`` sign-off
  caught 29 of 30 and 17 of 20 with release 1.3's survivors, but from
  ``807301d`` on, which adds the edge after each SRAM access (review P3),
  it catches 28 of 30 and 17 of 20 (run 023, and ``make ci-bench`` with
  the two new cases). The new survivor holds a sample buffer's
  ``port1_selected_last`` at 0 in its gate's enable, which takes out that
  edge. The bench's SRAM cycle model registers the deselect and then does
  nothing with it, and holds no word line, so no port sequence shows the
  mutant with the locked models. It is listed as open.
* Enables broken by hand, one at a time on a copy of the RTL, with the 12
  bench runs: a lever-arm field off by one, a queue slot aimed at the wrong
  entry, the start or covariance-reset take missing from its mark's enable,
  the result data loaded only with ``res_ready``, the despread and wipe-off
  windows a cycle early, late or short, the port register on the registered
  valid, the overrun count without losses and the covariance address loaded
  only on writes were each caught. Two passed the 12 runs, and a unit proof
  against release 1.3 showed each one changing its module's ports, so two
  cases in ``tests/release_1_4`` (an existing kind, added to the
  ``restart`` run's list in ``design_final.json``, since sign-off allows
  12 runs) now catch them:

  * ``stored_load`` without ``start_taken``. A START does not clear the
    stored prompt. The first result after a START cannot show it, since
    the START also resets the covariance, but a result of the old start
    whose header follows the start can: ``restart_stored`` holds
    ``res_ready`` low so that channel 4's second run waits at its header
    push while the START is taken, and expects that header's
    frequency-valid bit at 0. The fault gives 1 and a frequency of 9,159.
  * ``stop_mark_load`` without ``stop_taken``. The stop mark of a stopped
    channel stays set, so every later fetch of the channel is taken as a
    stop again and reads and writes its word 0. ``stop_pending`` places an
    engine word-0 read on the stopped channel's slot cycle 2, where the
    extra access pushes it back a cycle, and a covariance reset marked one
    cycle after the check is then taken one run early. The fault gives
    channel 5's results the wrong frequency-valid bits and beats.

  Each case passes on the RTL and fails on its own fault, and passes on
  the other's.

* ``make scan-shift`` shifts every chain with every gate forced open, and
  ``make equivalence`` proves the placed netlist equal to the RTL with
  ``scan_en`` at 0.
* Sign-off's ``equiv`` and ``rtl`` checks hold the routed netlist to the
  RTL, gates included.

Mutation check
--------------

Sign-off's coverage and mutant checks run the twelve runs on the RTL of each
revision. The figures below are from release 1.2 (run 017), with the epoch
guard and its five cases in the final revision, the 24-slot epoch queue and
the stepping field of ``ID`` in both. The draws differ from release 1.1's
because the RTL changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Lines covered
     - 99.51% (1,836 of 1,845)
     - 99.66% (2,062 of 2,069)
   * - Branches covered
     - 98.77% (967 of 979)
     - 99.22% (1,140 of 1,149)
   * - Mutants caught, all modules
     - 29 of 30
     - 29 of 30
   * - Mutants caught, control logic
     - 17 of 20, one more proved equivalent
     - 17 of 20, one more proved equivalent

The mutants drawn in the epoch queue and in the APB registers are caught in
both revisions. The same four changes survive in both revisions (the base's
draw now holds the fourth, which is why its control figure reads 17 where
release 1.1 had 18). No sequence at the ports can make them change an
output:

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

The lines left uncovered in both revisions are guards that no case reaches:
the saturation of a diagonal entry at 2^30 - 1 and of a gain part at 18 bits,
the two ends of the normalization's exponent range, and one arm of the
correlator's capture of word 0. ``steering`` starts PRNs 9 to 32, so that the
G2 start states of PRNs 25 to 32 are reached as well. Every branch of the
epoch guard is covered except one in the final revision: the saturation of
``RESULT_OVERRUNS`` at 0xFFFF, which needs 65,535 lost epochs, about 200
million cycles of stall with 24 channels. It is not driven. Releases 1.2 to
1.4 also left one branch of the epoch queue uncovered, the start count read
for a run channel of 24 or more. Release 1.5 reads the queue's restarted and
delivered flags for such a channel as 0 without a branch, and the command
input refuses every channel above 23, so the engine never runs one.
