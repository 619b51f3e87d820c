Discriminators
--------------

The final revision adds four discriminators of each channel to every result,
in a fourth beat. They are computed from the combined early ``E``, prompt
``P`` and late ``L`` of the epoch, the same signed 16-bit values that beats 1
and 2 carry, and from the combined prompt ``P'`` of the channel's previous
result:

* the code discriminator, the normalized early-minus-late envelope
  ``(|E| - |L|) / (|E| + |L|)``;
* the carrier phase, the angle of ``P``;
* the frequency, the change of that angle since ``P'``;
* the prompt power ``|P|^2``.

The unit ``engine_discriminator`` sits inside ``rls_engine`` and runs on the
engine's gated datapath clock. It takes ``E``, ``P`` and ``L`` from the
datapath's output stage as the combine step produces them, so its work
overlaps the end of the combine and the output step. It has a vectoring
CORDIC for both angles, an envelope unit with a divider for the code
discriminator, and a small formatter for the power. The power itself is one
complex product on the engine's multipliers, issued two cycles after the
combine frees them. ``P'`` is kept in the covariance memory, whose port only
the engine uses, so the discriminators add no access to a shared port and no
wait.

The base revision has none of this logic. Both revisions are built from one
source tree, and the ``ID`` register and bit 1 of the result header tell them
apart (see the interface document).

Fields
~~~~~~

Beat 3 holds the four fields, each 16 bits, and bits 1 and 0 of the header
carry two flags of the final revision.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Format
   * - Beat 3, 63:48
     - Code discriminator ``D``
     - Signed, 2^-14 units (Q1.14), from -16384 to 16384, positive when the
       early envelope is the larger. -32768 (0x8000) when ``|E| + |L|`` is 0.
   * - Beat 3, 47:32
     - Carrier phase ``phi``
     - Signed, turns times 2^16, from -32768 (-180 degrees) to 32767. One
       unit is 0.0055 degrees.
   * - Beat 3, 31:16
     - Frequency ``f``
     - Signed, turns per epoch times 2^16, from -32768 to 32767. With the
       nominal 1 ms epoch one unit is 1000 / 65536 Hz (0.0153 Hz) and the
       range is -500 to +500 Hz. 0 when header bit 0 is clear.
   * - Beat 3, 15:0
     - Prompt power ``p``
     - bfloat16 (sign, 8-bit biased exponent, 7-bit fraction, the upper half
       of an IEEE single), rounded toward zero, in tap sums squared. 0 only
       when ``P`` is 0.
   * - Header, 1
     - Discriminator beat
     - 1 in every result of the final revision, 0 in the base revision
   * - Header, 0
     - Frequency valid
     - The frequency field is the change of phase since the previous
       result's prompt

Arithmetic
~~~~~~~~~~

Every step is integer arithmetic, and the reference model
(``model/discriminator.py``) follows it bit for bit. The notation is that of
the RLS engine section. A combined value ``z`` has parts ``zr`` and ``zi``.

Envelope
   ``M = max(|zr|, |zi|)``, ``m = min(|zr|, |zi|)`` and ``env(z) = max(32 M +
   6 m, 27 M + 18 m)``. This is 32 times a two-segment alpha-max-plus-beta-min
   estimate of ``|z|``, exact in integers, and below 2^21. ``|-32768|`` is
   32768.

Code discriminator
   ``A = env(E)``, ``B = env(L)`` and ``S = A + B``. If ``S`` is 0, ``D =
   -32768``. Otherwise ``k = max(0, bitlength(S) - 16)``, ``s = S >> k``,
   ``n = |A - B| >> k`` and ``q = floor(2^15 n / s)``, which lies from 0 to
   2^15 because ``n <= s``. The magnitude is ``r = (q + 1) >> 1``, so the
   quotient is rounded half away from zero, and ``D = r`` if ``A >= B``,
   otherwise ``-r``. The divider finds ``q`` by 16 restoring steps against
   ``2 s``, starting from the remainder ``n``.

Phase
   ``phi = cordic(P)``, where ``cordic(z)`` is:

   1. Pre-rotation. If ``zr < 0``, ``(x, y) = (-zr, -zi)`` and ``a = -2^19``,
      otherwise ``(x, y) = (zr, zi)`` and ``a = 0``.
   2. Normalization. ``b = max(bitlength(x), bits(y))`` and ``c = max(0, 15 -
      b)``. Then ``x = x 2^(c + 3)`` and ``y = y 2^(c + 3)``, so the larger
      part has 15 significant bits (16 for 32768) and three guard bits below
      them.
   3. Sixteen iterations, ``i`` from 0 to 15, each from the ``x``, ``y`` and
      ``a`` of the one before. If ``y > 0``: ``x + (y >> i)``, ``y - (x >>
      i)``, ``a + T_i``. If ``y < 0``: ``x - (y >> i)``, ``y + (x >> i)``,
      ``a - T_i``. If ``y = 0`` nothing changes.
   4. ``a`` is taken modulo 2^20, and the result is ``round(a, 4)`` modulo
      2^16 as a signed 16-bit number.

   ``T_i = round(2^20 atan(2^-i) / (2 pi))``, that is 131072, 77376, 40884,
   20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10 and 5. ``x``
   stays below 2^20 and ``|y|`` below 2^20, so both fit 21-bit registers.

Frequency
   ``f = (cordic(P) - cordic(P')) mod 2^16``, as a signed 16-bit number, when
   the frequency is valid, and 0 otherwise. This is the angle of ``P P'*``,
   so a phase step of more than half a turn in one epoch wraps.

Power
   ``w = Pr^2 + Pi^2``, exactly, from 0 to 2^31. The field is 0 if ``w`` is
   0. Otherwise, with ``e = bitlength(w) - 1``, it is ``(e + 127) << 7`` with
   the seven bits of ``w`` below its leading one in bits 6 to 0.

The rounding of the phase and the frequency, and the result of both for a
value on the negative real axis, follow from these steps. No field saturates.
``E``, ``P`` and ``L`` are themselves saturated to 16 bits by the combine
step, and the discriminators are computed from the saturated values.

Previous prompt
~~~~~~~~~~~~~~~

``P'`` is the combined prompt of the channel's last delivered result, kept as
``{Pr[15:0], Pi[15:0]}`` in covariance-memory word ``{4'b1111, channel}``
(word 480 plus the channel). The map ``{channel, word}`` leaves the words of
channels 24 to 31 unused at 24 channels, and words 480 to 511 stay unused up
to 30 channels, so the word is free at every size from SPC 3 to 5.

* Every run that passes the start-count check writes its combined prompt to
  the word (in cycle 146 without waits), including runs that apply a
  covariance reset or reach the covariance limit. A dropped run writes
  nothing.
* A run reads the word in cycle 20 only when the channel's stored flag is
  set, so no word is read before the engine has written it. Without a read,
  ``P'`` is taken as 0.

The engine keeps two flags for each channel, in registers of ``rls_engine``
(24 flip-flops each, and one more that marks a start taken during the run).
They run on the ungated clock, because a start can be taken while the engine
is idle. No memory word is used for them.

* The stored flag is set when the channel's header is pushed, unless a start
  of the channel was taken during that run. It is cleared in the cycle in
  which the correlator takes a start of the channel (``start_taken`` with
  ``taken_channel``), and by ``rst_n``.
* The limit flag is set when the channel's header is pushed with bit 52 set,
  and cleared by the channel's next header. The run after a limit therefore
  knows that it starts from the reset covariance. ``rst_n`` clears it.

The frequency is valid, and header bit 0 is set, when all of these hold in
the cycle in which the header is pushed:

1. the channel's stored flag is set;
2. the channel's last delivered result is of this epoch's start, as the
   engine's delivered flag tells for the first-epoch flag (Epoch queue);
3. the overrun flag of this result (header bit 54) is clear;
4. the run does not start from the reset covariance, that is, it applies no
   covariance reset (commanded, or requested by a ``START``), and the
   channel's last result did not reach the covariance limit;
5. neither ``P`` nor ``P'`` is 0.

The first three say that ``P'`` belongs to the epoch just before this one, and
the fourth that both prompts come from the same beam. After a reset a jammer
can dominate ``P`` while ``P'`` is the nulled beam of the epoch before. What
the events around a channel do:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Effect on the previous prompt
   * - ``START`` (also a restart)
     - The stored flag is cleared when the correlator takes the start, and a
       run in progress then does not set it. The first result after the
       start has no valid frequency, whatever its start count, and so has a
       result of the old start whose header follows the start.
   * - ``STOP``
     - None. A later start clears the stored flag.
   * - Dropped epoch (restart)
     - None. The dropped run neither reads nor writes the word.
   * - Epoch lost to a closing during the run's reads (epoch guard)
     - None. The dropped run neither reads nor writes the word. The channel's
       next result carries the overrun flag, so it has no valid frequency,
       and its prompt is stored and used by the result after it.
   * - ``COVARIANCE_RESET``
     - The run that applies it has no valid frequency. Its prompt is stored
       and used by the next result.
   * - Covariance limit
     - The result that reaches it is valid as usual, because its weights
       still come from the updated covariance. The next result, whose run
       starts from the reset state, has no valid frequency.
   * - Overrun
     - The result with the overrun flag has no valid frequency. Its prompt is
       stored and used by the next result.
   * - ``rst_n``
     - Every flag is cleared. The words keep their values but are not read
       again until written.

Special cases
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - First result after a start is taken, or after ``rst_n``
     - Frequency 0, header bit 0 clear. The other fields are computed as
       usual.
   * - Run that applies a covariance reset, and the run after a result that
       reached the covariance limit
     - Frequency 0, header bit 0 clear
   * - ``|E| + |L| = 0`` (``E`` and ``L`` both 0)
     - Code discriminator -32768 (0x8000)
   * - ``|E|`` or ``|L|`` is 0 alone
     - Code discriminator -16384 or 16384
   * - ``P = 0``
     - Phase 0, power 0, frequency 0 and header bit 0 clear
   * - ``P' = 0``
     - Frequency 0 and header bit 0 clear
   * - ``P`` on the negative real axis (``Pr < 0``, ``Pi = 0``)
     - Phase -32768. A phase within half a unit below +180 degrees also
       rounds to -32768.
   * - Frequency beyond half a turn per epoch
     - Wraps modulo one turn. A step of exactly half a turn reads as -32768.
   * - ``E``, ``P`` or ``L`` saturated
     - Fields from the saturated values. ``|E|`` or ``|L|`` of -32768 counts
       as 32768, and the power of (-32768, -32768) is 2^31 (0x4F00).

Schedule and resources
~~~~~~~~~~~~~~~~~~~~~~

The cycles below count from ``epoch_valid`` with no wait, as in the RLS engine
section's Schedule. A wait in the load step moves every cycle from 20 on, a
wait for the steering vector every cycle from 140 on, and a wait for FIFO
space only the pushes. Channel-state writes are posted and move nothing.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Cycles
     - Resource
     - Work
   * - 20, 22
     - Covariance port
     - Read of the prompt word in 20 when the stored flag is set, ``P'`` in
       22
   * - 23 to 40
     - CORDIC
     - ``cordic(P')``: start in 23, iterations in 24 to 39, rounding in 40
   * - 140
     - Datapath output
     - ``E`` taken as the combine writes it
   * - 141, 142
     - Envelope unit
     - ``env(E)``: magnitudes, larger and smaller part, then the two segments
   * - 144
     - Datapath output
     - ``P`` taken
   * - 145 to 162
     - CORDIC
     - ``cordic(P)``: start in 145, iterations in 146 to 161, rounding and
       the frequency in 162
   * - 146
     - Multipliers
     - ``P P*`` issued, the datapath's only product after the combine
   * - 146
     - Covariance port
     - ``P`` written to the prompt word
   * - 148
     - Datapath output
     - ``L`` taken
   * - 149, 150
     - Envelope unit
     - ``env(L)``
   * - 150, 151
     - Datapath output, formatter
     - ``w`` taken from the accumulator in 150, power field in 151
   * - 151 to 161
     - Divider
     - ``S`` and ``|A - B|`` in 151, the shift by ``k`` in 152, two quotient
       steps a cycle in 153 to 160, rounding and sign in 161
   * - 160 to 163
     - Result FIFO
     - Header, beats 1, 2 and 3

A value taken in cycle ``t`` is on the datapath's output stage in ``t`` and is
copied into a plain register at its end. The unit copies every output of that
stage in every cycle and decodes the copy in the next cycle, because the
output stage holds the engine's longest paths and can take only one more pin
a bit.

The CORDIC on ``P`` is the longest chain, so the fourth beat is pushed 14
cycles after the base revision's last beat. The datapath issues no product of
the program after cycle 144 and the covariance port has no access between
cycles 91 and 145, and the power product and the prompt write take one of
those free cycles each.

The envelope division does not use the Newton reciprocal. ``S`` is ready only
in cycle 151, and the reciprocal's normalize and seed stages with even one
Newton step (two dependent products) and the final product would give the
quotient in cycle 167, after the CORDIC. A divider of its own, two 18-bit
restoring steps a cycle, ends in cycle 161.

Accuracy
~~~~~~~~

We compared the model with double precision on the same 16-bit combined
values (``python3 model/discriminator_accuracy.py``, seed 1, 200,000 random
sets at full scale and at 12, 8 and 4 bits, every value with parts up to 48,
and 50,000 tracking sets):

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Result
   * - Envelope, relative error over 200,001 angles at full scale and every
       value with parts up to 64
     - -0.563% to +1.743%
   * - Code discriminator, bound from that error
     - 0.0115 (188 units)
   * - Code discriminator, worst random set
     - 0.0115 (188 units)
   * - Code discriminator, tracking sets, rms and worst
     - 0.0038 (62 units) and 0.0114 (186 units)
   * - Phase, worst error, random sets and small values
     - 1.04 and 0.94 units
   * - Frequency, worst error against the angle of ``P P'*``
     - 1.65 units
   * - Power, worst error
     - 0.78% low

The envelope errors of ``E`` and ``L`` cancel when both have the same phase,
so the code discriminator's error comes only from the difference of their
phases. The bound is ``2 (sqrt(r) - 1) / (sqrt(r) + 1)`` with ``r =
1.01743 / 0.99437``, the largest ratio of two envelopes' relative scale, and
the random sets reach it. In the tracking sets early, prompt and late share
the carrier phase, the code is offset by up to a quarter chip with the early
and late half a chip either side, the amplitude is 1,000 to 8,000 and each
part carries noise of 400.

Size and timing
~~~~~~~~~~~~~~~

These are synthesis estimates at the slow corner, before layout. The whole
block was synthesized in both configurations with the project's synthesis
script, the final one with ``FINAL_REVISION`` defined, and the units alone
with only their clock constrained, at the same 12.218 ns.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Base
     - Final
   * - Cells, whole block
     - 42,491
     - 46,376
   * - Registers, whole block
     - 8,722
     - 9,540
   * - Estimated slack at 12.218 ns, after the estimated repair
     - +0.24 ns
     - +0.28 ns
   * - ``engine_discriminator`` alone (CORDIC 1,073, code discriminator 1,566)
     -
     - 3,446
   * - ``result_output`` alone
     - 1,320
     - 1,801

The difference of 3,885 cells is the discriminator unit, the larger FIFO, the
power product's operand multiplexers, the write-data multiplexer of the
covariance port, the fourth beat's selection and the channel flags (49
registers in ``rls_engine``), less what the flat synthesis shares across the
unit borders. The whole block's count moves by a few hundred cells between
syntheses of nearly the same RTL, as the synthesis chooses other adder
structures in the engine, and the slack of the engine's unchanged paths moves
by about 0.1 ns with it.

Unit testbenches
~~~~~~~~~~~~~~~~

Two testbenches check the RTL against the model before the top-level
testbench does. ``discriminator_tb`` in ``tests/unit/discriminator`` drives
``engine_discriminator`` alone, and the engine testbench ``engine_tb`` in
``tests/unit/engine`` runs ``rls_engine`` in the final revision when its
parameter ``FINAL`` is 1. Each has a file list for the simulator
(``files.f``) and takes its case file with ``+cases=PATH``. The case files
are written from the model into the build folder:

.. code-block:: sh

   mkdir -p build/unit_discriminator
   python3 tests/unit/discriminator/make_cases.py --output build/unit_discriminator/cases.txt
   python3 tests/unit/discriminator/make_engine_cases.py --output build/unit_discriminator/engine_cases.txt

``discriminator_tb`` gives the unit the datapath's answer to the power
product, keeps its own copy of the prompt words, drives the stored flag and
the reset-covariance input as the engine would, and adds random steering and
FIFO waits, while other products pass the output stage beside the combine. It
covers the values of the Special cases table, phase steps of exactly half a
turn, each of the five conditions of a valid frequency, a start and a reset
between two runs of a channel, tracking values and random values of 16, 12,
8, 4 and 1 bits. The engine testbench runs its usual program with four beats
a result, the latency of 163 cycles from ``epoch_valid``, and the stored
prompt words read back from the covariance memory. It then checks the channel
flags: a start between two runs whose epochs carry the same start count,
starts during a run well before its header, one cycle before it, in the
header's cycle and two cycles after it, a commanded covariance reset, and runs
up to and after the covariance limit. Both print ``PASS``, and both fail on
the wrong expected beat that ``--corrupt N`` of either script writes into
result ``N``.
