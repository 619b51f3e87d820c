Correlator
----------

The correlator serves the channels in a fixed round, one channel at a time. A
round starts in the cycle after every ``window_done`` pulse and works on the
window that has just been completed, which lies in bank ``window_bank`` of the
sample buffers. The round has 24 slots of 170 cycles, and slot ``c`` serves
channel ``c``, so a round takes 4,080 cycles of the 4,096 in a window. A
channel that is not enabled and has no pending start or stop leaves its slot
idle: no memory is accessed and the datapath clocks are stopped.

In a busy slot the correlator fetches the channel's state, reads the 128 words
of the window from all four sample buffers (one address a cycle), wipes off
carrier and code for four samples of each element in every cycle, and adds them
into twelve complex accumulators (early, prompt and late for each element).
When the prompt code wraps inside the window, the old epoch moves into the
closing registers in the cycle that processes the wrapping sample. At the end of
the window the accumulators move into the dump registers and the new phases are
written back. Tap access adds each closing and dump into the tap memories
while the correlator goes on, and has finished both before the next channel
reads its first samples.

Only ``SAMPLES_PER_CYCLE = 4`` is built. Every number below is for that size.

Round and slot timing
~~~~~~~~~~~~~~~~~~~~~

Let ``W`` be the cycle in which ``window_done`` is high. Slot cycle ``k`` of
slot ``c`` (``k`` from 0 to 169) is cycle ``W + 1 + 170c + k``. A
``window_done`` always restarts the round at slot 0, cycle 0. Because accepted
strobes are at least eight cycles apart, two ``window_done`` pulses are at least
4,096 cycles apart, so a round is never cut short.

Sample group ``j`` (``j`` from 0 to 127) holds samples ``4j`` to ``4j + 3`` of
the window, one per lane, in buffer word ``{bank, j}``. Lane ``l`` of group
``j`` is sample ``i = 4j + l``. Every group passes the same pipeline:

.. list-table:: Slot schedule of a running channel
   :header-rows: 1
   :widths: 18 82

   * - Slot cycle
     - Work
   * - 0
     - Mode decision from the enable flags and the pending marks
   * - 1
     - ``start_taken`` or ``stop_taken`` pulses, first state read
   * - 1 to 7
     - State reads (see State fetch)
   * - 4 to 16
     - Code jump, start mode only
   * - 9
     - Word 0 written with the new start count, start mode only
   * - ``16 + j``
     - Sample read of group ``j`` (cycles 16 to 143)
   * - ``17 + j``
     - Carrier NCO gives the lane phases, code NCO gives the lane offsets of
       group ``j``
   * - ``18 + j``
     - Wipe-off of group ``j``, code chips and wrap detection
   * - ``19 + j``
     - Code multiply and lane sums (in the wrapping group, of the lanes before
       the wrap only)
   * - ``20 + j``
     - Accumulate group ``j``. This is the cycle in which samples ``4j`` to
       ``4j + 3`` are processed (cycles 20 to 147).
   * - ``21 + j``, ``22 + j``
     - Epoch record written to words 9 and 10, if group ``j`` closed an epoch
   * - 147, 148
     - Lane sums and accumulate of the held part of the wrapping group; the
       dump registers are loaded at the end of 148
   * - 149
     - Write-back check
   * - 150
     - ``dump_valid`` rises, unless the window is discarded
   * - 150 to 153
     - Write-back of words 1, 3, 5 and 0

So sample ``i`` of channel ``c`` is processed in cycle

``W + 21 + 170c + floor(i / 4)``

and, since ``window_done`` follows the strobe that completed the window by two
cycles (see Sample input timing), in cycle ``s + 23 + 170c + floor(i / 4)``,
where ``s`` is the cycle in which that strobe was on the ``smp_valid`` pin. A
channel's epoch is the cycle in which its wrapping sample is processed.

State fetch
~~~~~~~~~~~

The correlator keeps two flags for each channel in registers, ``enabled`` and
``started`` (the channel's word 0 has been written since reset). A core reset
clears both. In slot cycle 0 the mode of the slot is chosen:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition in cycle 0
     - Mode
   * - ``start_pending[c]``
     - Start: the channel is restarted from its start word. ``enabled`` and
       ``started`` are set.
   * - ``stop_pending[c]``, no start
     - Stop: ``enabled`` is cleared. Word 0 is rewritten with bit 31 clear if
       ``started`` is set. The slot is otherwise idle.
   * - ``enabled[c]``, no mark
     - Run: the channel continues from its written-back state.
   * - Otherwise
     - Idle.

``start_taken`` or ``stop_taken`` is high in cycle 1 with ``taken_channel =
c``, and the pending mark must be clear from cycle 2 on, unless a new command
has set it again. The correlator reads the channel-state words below. A word is
only read in the modes listed, so no word is read before a ``START`` has written
it.

.. list-table:: State reads (data two cycles later)
   :header-rows: 1

   * - Slot cycle
     - Word
     - Modes
     - Taken into
   * - 1
     - 6, start word
     - start
     - PRN, chip and fraction of the start
   * - 2
     - 0
     - start, run, stop, if ``started``
     - PRN (run), start count, epoch count
   * - 3
     - 5
     - run
     - Chip, G1 and G2 states, new-chip flag
   * - 4
     - 3
     - run
     - Code fraction
   * - 5
     - 1
     - run
     - Carrier phase
   * - 6
     - 2
     - run, start
     - Carrier rate
   * - 7
     - 4
     - run, start
     - Code rate

In start mode the PRN comes from the start word, the start count becomes the
old count plus 1 modulo 16 (1 if ``started`` was clear), the epoch count
becomes 0, the carrier phase becomes 0, the code fraction becomes ``{fraction,
16'h0000}``, the new-chip flag is 0 and the code state is found by the jump
below. A start chip of 1023 is taken as 0. Rates are always those in words 2
and 4 at the fetch, so a rate command takes effect in the first window whose
cycle 6 (carrier) or cycle 7 (code) read follows its write.

Carrier NCO and wipe-off
~~~~~~~~~~~~~~~~~~~~~~~~

The carrier phase ``phi`` is an unsigned 32-bit number of turns times 2^32 and
the rate ``r`` is a signed 32-bit step per sample in the same unit. Both wrap
modulo 2^32. The phase of lane ``l`` of group ``j`` is ``phi0 + (4j + l) r``,
where ``phi0`` is the phase of sample 0 from word 1 (0 after a start). Its top
three bits ``q`` select the carrier replica from this table, whose values sit
at the centres of the eight octants:

.. list-table:: Carrier table
   :header-rows: 1

   * - ``q``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``C`` (cosine)
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - ``S`` (sine)
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

The wipe-off multiplies the sample ``I + jQ`` by the conjugate of the replica,
``C - jS``, which stands for ``exp(-j 2 pi phase)``:

* real part ``x = I C + Q S``
* imaginary part ``y = Q C - I S``

With ``I`` and ``Q`` from -8 to 7, ``x`` and ``y`` lie in -24 to 24.

Code NCO and generator
~~~~~~~~~~~~~~~~~~~~~~

The code phase of a sample is a chip number from 0 to 1022 and a 32-bit
fraction. The rate ``rc`` is unsigned, in chips per sample times 2^32, so the
chip advances by at most one from one sample to the next. Let ``n0`` and ``f``
be the chip and fraction of lane 0 of group ``j``. For lane ``l``,
``f + l rc`` is a 34-bit sum whose top two bits are the lane's offset ``o``
(0 to 3) and whose low 32 bits are its fraction ``g``. The lane's prompt chip is
``(n0 + o) mod 1023``. Early and late are the chips at half a chip either side:

* prompt ``n0 + o``
* early ``n0 + o + g[31]``, the chip at phase + 0.5
* late ``n0 + o - 1 + g[31]``, the chip at phase - 0.5

all modulo 1023. After the group, ``f + 4 rc`` gives the next group's fraction
in its low 32 bits and the chip advance ``d`` (0 to 4) in its top bits, and
``n0`` becomes ``(n0 + d) mod 1023``.

The C/A code is ``G1 xor G2i``, where G1 is the register with feedback from
stages 3 and 10, G2 the register with feedback from stages 2, 3, 6, 8, 9 and 10,
and G2i the xor of the two G2 stages that the PRN's phase-selector taps name.
We do not use a phase selector at run time. Instead the G2 register holds
the G2 sequence already delayed for the PRN, so both registers give their code
bit on stage 10 and shift from stage 1 towards stage 10. Chip value 0 is +1 and
chip value 1 is -1.

In word 5, bit ``10 + m`` is G1 stage ``m + 1`` and bit ``m`` is G2 stage
``m + 1`` (``m`` from 0 to 9), so bit 19 is G1 stage 10. The registers stored
are those that give the stored chip on stage 10. At chip 0, G1 is all ones and
G2 holds the PRN's first ten G2 outputs, the first on stage 10. These initial
G2 values follow from the standard phase-selector taps:

.. list-table:: G2 phase-selector taps and initial G2 (bits 9 to 0 of word 5)
   :header-rows: 1

   * - PRN
     - Taps
     - G2
     - PRN
     - Taps
     - G2
   * - 1
     - 2, 6
     - 0x0DF
     - 17
     - 1, 4
     - 0x191
   * - 2
     - 3, 7
     - 0x06F
     - 18
     - 2, 5
     - 0x0C8
   * - 3
     - 4, 8
     - 0x037
     - 19
     - 3, 6
     - 0x064
   * - 4
     - 5, 9
     - 0x01B
     - 20
     - 4, 7
     - 0x032
   * - 5
     - 1, 9
     - 0x1A4
     - 21
     - 5, 8
     - 0x019
   * - 6
     - 2, 10
     - 0x0D2
     - 22
     - 6, 9
     - 0x00C
   * - 7
     - 1, 8
     - 0x1A6
     - 23
     - 1, 3
     - 0x1CC
   * - 8
     - 2, 9
     - 0x0D3
     - 24
     - 4, 6
     - 0x039
   * - 9
     - 3, 10
     - 0x069
     - 25
     - 5, 7
     - 0x01C
   * - 10
     - 2, 3
     - 0x0BB
     - 26
     - 6, 8
     - 0x00E
   * - 11
     - 3, 4
     - 0x05D
     - 27
     - 7, 9
     - 0x007
   * - 12
     - 5, 6
     - 0x017
     - 28
     - 8, 10
     - 0x003
   * - 13
     - 6, 7
     - 0x00B
     - 29
     - 1, 6
     - 0x1A8
   * - 14
     - 7, 8
     - 0x005
     - 30
     - 2, 7
     - 0x0D4
   * - 15
     - 8, 9
     - 0x002
     - 31
     - 3, 8
     - 0x06A
   * - 16
     - 9, 10
     - 0x001
     - 32
     - 4, 9
     - 0x035

The first ten chips of PRN 1 come out as 1440 octal, as in the GPS interface
specification.

During a run the generator holds the registers of chip ``n0 - 1``, so stages 10
down to 5 give the six chips ``n0 - 1`` to ``n0 + 4`` that the group's early,
prompt and late chips are taken from. It advances by ``d`` steps after each
group. On a fetch in run mode it loads word 5 and steps it back by one chip. At
write-back it stores the registers stepped forward by one chip, which are those
of the stored chip.

Word 5 bit 30 is the new-chip flag. It is 1 when sample 0 of the next window
begins a new chip, that is, when the last sample of this window had a different
prompt chip. It is needed to find a wrap on sample 0 without knowing the rate
that was in force before the fetch. A start clears it.

Code jump
~~~~~~~~~

In start mode the generator is loaded in cycle 3 with G1 all ones and G2 from
the table, which are the registers of chip 0, and must be moved to chip ``n0 -
1`` for the start chip ``n0``. The count ``(n0 - 1) mod 1023`` is taken in
cycle 3 and the generator steps from cycle 4 on, one jump a cycle:

* 256 chips while 256 or more remain, at most 3 times
* then 64 chips while 64 or more remain, at most 3 times
* then 16 chips while 16 or more remain, at most 3 times
* then 4 chips while 4 or more remain, at most 3 times
* then the remaining 1 to 3 chips in one step

Each jump is a constant GF(2) matrix power of the register's step matrix. At
most 13 jumps are needed (1022 needs exactly 13), so the generator is ready at
the end of cycle 16 and the code NCO starts group 0 in cycle 17.

Epoch wrap
~~~~~~~~~~

A sample wraps when its prompt chip is 0 and the sample before it had chip
1022. In group ``j``:

* lane 0 wraps when ``n0 = 0`` and the group's new-chip flag is 1
* lane ``l`` from 1 to 3 wraps when ``n0 + o = 1023`` and its offset differs
  from that of lane ``l - 1``

The new-chip flag of the next group is 1 when ``d`` differs from lane 3's
offset. Since the rate is below one chip per sample, at most one sample wraps in
a window. Lane 0 of the first group after a start never wraps, because a start
clears the new-chip flag. Lanes 1 to 3 of that group can wrap (start chip 1022
with fraction 0xCCCD wraps on lane 2 at 0.1 chip a sample).

The wrapping sample starts the new epoch. Lanes before it are added to the old
epoch, which moves into the closing registers in the accumulate cycle of the
group. The wrapping lane and those after it belong to the new epoch.

Accumulators, closing and dump
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each tap (early, prompt, late), element and component, the group adds the
code-signed lane values. With ``v`` the wiped-off value of a lane and ``b`` its
chip, the lane contributes ``v`` when ``b = 0`` and ``-v`` when ``b = 1``. Let
``low`` be the sum over the lanes before the wrapping lane (all four lanes
without a wrap) and ``high`` the sum over the rest. In the accumulate cycle,
with ``a`` the accumulator (taken as 0 in group 0):

* without a wrap, ``a = a + low``
* with a wrap, ``closing = a + low`` and ``a = 0``

The wrapping group is held, and its ``high`` part is summed in slot cycle 147
and added to ``a`` in cycle 148, after group 127. This saves a second set of
lane sums. In cycle 148 the dump registers take the new value of ``a``, which
is the sum over the samples from the wrap (or from sample 0) to sample 511.

Accumulators, closing and dump registers are 16-bit two's complement. A lane
value lies within -24 to 24, and a window has 512 samples, so no sum exceeds
12,288 in magnitude and none can overflow. The 24 sums of each set go to tap
access on ``close_sums`` and ``dump_sums`` as sum ``8t + 2e + c`` (tap ``t``:
0 early, 1 prompt, 2 late; element ``e``; component ``c``: 0 real, 1 imaginary).

``close_valid`` rises in the cycle after the accumulate cycle of the wrap and
``dump_valid`` in slot cycle 150. Each is held until ``close_done`` or
``dump_done``. ``close_restart`` and ``dump_restart`` are 1 for the window whose
fetch applied a start, so tap access replaces its running sums.

Write-back and epoch record
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At a closing, the epoch record goes into words 9 and 10 in the two cycles after
the accumulate cycle, and the epoch count is then incremented modulo 256. The
first epoch after a start has count 0.

.. list-table:: Words written by the correlator
   :header-rows: 1
   :widths: 12 18 70

   * - Word
     - Slot cycle
     - Contents
   * - 9
     - wrap + 1
     - ``[31:16]`` number of the window being processed (``window_count`` at
       its ``window_done``), ``[8:0]`` index ``i`` of the wrapping sample
   * - 10
     - wrap + 2
     - ``[31:16]`` bits 31 to 16 of the wrapping sample's code fraction
       ``g``, ``[15:8]`` epoch count of the closed epoch, ``[3:0]`` start count
   * - 1
     - 150
     - Carrier phase of sample 0 of the next window
   * - 3
     - 151
     - Code fraction of sample 0 of the next window
   * - 5
     - 152
     - ``[30]`` new-chip flag, ``[29:20]`` chip and ``[19:0]`` G1 and G2 of
       sample 0 of the next window
   * - 0
     - 153
     - ``[31]`` 1, ``[30:26]`` PRN minus 1, ``[25:22]`` start count,
       ``[21:14]`` epoch count. In stop mode bit 31 is 0 and the other fields
       are those read in cycle 2.

Unused bits are written as 0. The correlator never writes a rate, the start
word or the line of sight.

Hazards
~~~~~~~

A ``START`` that becomes pending for a channel after its fetch discards the
window being processed. The correlator watches ``start_pending[c]`` from slot
cycle 2 to cycle 148:

* a closing is suppressed if the mark was high in any cycle from 2 up to the
  cycle before its accumulate cycle; its record words and count increment are
  suppressed with it
* the dump and the write-back are suppressed if the mark was high in any cycle
  from 2 to 148

A closing that was raised before the mark appeared is delivered, because it
completed an epoch of the old start and its record carries the old start count.
A start writes word 0 with its new start count in slot cycle 9, before the
first sample, so the engine's start-count check accepts an epoch closed in the
start window itself, and a start whose own window is later discarded still
counts: the next start counts on from it.
It cannot wait for the write-back, which would add up to 128 cycles to the
engine latency. The next fetch takes the start as described in State fetch, so
the start state applies to sample 0 of that window, and both its closing and
its dump carry the restart flag.

The closing registers are shared by all channels. Tap access must have read a
closing before the next one is loaded. Within one window there is at most one
closing and it comes before the dump. The worst case across channels is a wrap
in the last group of channel ``c``, in slot cycle 147:

* ``close_valid`` in cycle 148, closing sequence 148 to 163
* dump sequence 164 to 172 (writes only, since a closing came first)
* tap access idle from cycle 173, which is cycle 3 of slot ``c + 1``

A dump without a closing runs from cycle 150 to 165, and a closing in an
earlier group ends earlier, so this case is the longest. The first sample read
of channel ``c + 1`` is in its slot cycle 16, 13 cycles after tap access has
become idle, and its first possible closing is loaded at the end of its cycle
20, 17 cycles after. The switch time of 42 cycles therefore holds the closing
and the dump of the previous channel, and no interlock is needed.

Sample input timing
~~~~~~~~~~~~~~~~~~~

``smp_valid`` is registered in every cycle, and ``smp_data`` in every cycle
of the base revision and in strobe cycles of the final revision, whose data
register loads behind a clock gate that ``smp_valid`` enables. A strobe on the
pin in cycle ``s`` is seen by the accept logic in cycle ``s + 1``. It is
accepted if no strobe was accepted in the seven cycles before it, and otherwise
dropped and counted in ``dropped_count``, which saturates at 0xFFFF. The first
strobe after reset, including one in the first cycle after the reset is
released, is accepted as sample 0 of window 0.

Element ``e`` of an accepted sample is ``I[3 - p] = smp_data[31 - (4p + e)]``
for planes ``p`` from 0 to 3 and ``Q[7 - p] = smp_data[31 - (4p + e)]`` for
planes 4 to 7, stored as the byte ``{I, Q}``. Sample ``i`` of a window goes into
byte ``i mod 4`` of its element's packer. When byte 3 has been written, the
packers are written in cycle ``s + 2`` to address ``{bank, i[8:2]}`` of all four
buffers, element ``e`` into buffer ``e``. After sample 511, ``window_done`` is
high in cycle ``s + 2`` together with that write, with ``window_bank`` equal to
the bank just filled and ``window_count`` equal to the window's number. Window
``n`` goes into bank ``n mod 2``. ``window_count`` holds the number of the last
completed window until the next ``window_done``, and is 0 after reset.

Tap access timing
~~~~~~~~~~~~~~~~~

Tap access starts a sequence in the first cycle ``T`` in which it is idle and
``close_valid`` or ``dump_valid`` is high, taking a closing first. The running
words are read and written back in pairs, four cycles a pair, with the write in
the read's third cycle. For a sequence with reads, and ``p`` from 0 to 3:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Port
   * - ``T + 4p``
     - read running word ``2p``
   * - ``T + 4p + 1``
     - read running word ``2p + 1``
   * - ``T + 4p + 2``
     - write word ``2p`` (``8 + 2p`` for a closing)
   * - ``T + 4p + 3``
     - write word ``2p + 1`` (``9 + 2p`` for a closing)

A sequence that needs no reads (a restart closing, or a dump that replaces the
running sums) writes word ``m`` (``8 + m`` for a closing) in cycle ``T + 1 +
m`` for ``m`` from 0 to 7 and leaves the port free in cycle ``T``. A dump
replaces the running sums when ``dump_restart`` is set or when the sequence
before it was a closing of the same channel. The sums are sign-extended to 32
bits and added modulo 2^32.

``close_done`` or ``dump_done`` is high in the sequence's last write cycle
(``T + 15``, or ``T + 8`` without reads), and the next sequence can start in
the cycle after. ``epoch_valid`` pulses with ``epoch_channel`` in the cycle
after the last write of a closing. Since tap access is always idle when a
closing is raised, ``epoch_valid`` comes exactly 17 cycles after the epoch, or
10 cycles after a restart closing.

The engine gets ``tap_grant`` in every cycle in which it holds ``tap_read`` and
tap access does not use the port, and its three words are on the read bus two
cycles after the grant.
