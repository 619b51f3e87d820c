RLS engine
----------

The engine serves one channel at a time. For each epoch it updates the
channel's inverse covariance ``P`` by recursive least squares with the prompt
sums of the four elements as the snapshot, forms minimum-variance weights
toward the steering vector from the updated ``P``, combines the early, prompt
and late sums with them, writes the weights to the channel state and pushes a
result of three beats, or four in the final revision, whose discriminators are
described in the next section.

The datapath does one complex multiply-accumulate a cycle. Its operands are a
32-bit complex value ``A`` and an 18-bit complex value ``B``, and its four real
multipliers take ``A`` times ``B`` in two stages (Booth partial products
compressed to carry-save form, then the carry-propagate add of the real and
the imaginary pair). A 52-bit accumulator adds one product a cycle, and an
output stage rounds, shifts and saturates the accumulator into the register
file. A small unit beside it normalizes the scalars and seeds the reciprocals.
A sequencer runs a fixed program on this datapath, and the clock of the
datapath is gated off while the engine is idle.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``epoch_valid``, ``epoch_channel[4:0]``
     - in
     - A channel's last-epoch sums are written
   * - ``tap_read``, ``tap_address[8:0]``
     - out
     - Read of the three tap memories, held until granted
   * - ``tap_grant``
     - in
     - The read is taken in this cycle
   * - ``tap_read_data[95:0]``
     - in
     - Early, prompt and late words, two cycles after the grant
   * - ``covariance_enable``, ``covariance_write``, ``covariance_address[8:0]``,
       ``covariance_write_data[31:0]``
     - out
     - Port 0 of ``u_covariance``, which only the engine uses
   * - ``covariance_read_data[31:0]``
     - in
     - Read data, two cycles after the access
   * - ``state_request``, ``state_write``, ``state_address[8:0]``,
       ``state_write_data[31:0]``
     - out
     - Channel-state access, held until granted
   * - ``state_grant``
     - in
     - The access is taken in this cycle
   * - ``state_read_data[31:0]``
     - in
     - Shared read data of the channel-state memory
   * - ``steer_request``, ``steer_channel[4:0]``, ``steer_tag[16:0]``
     - out
     - Start of the channel's steering vector
   * - ``steer_valid``, ``steer_vector_tag[16:0]``, ``steer_vector[127:0]``
     - in
     - Vector held by the steering unit
   * - ``steer_taken``
     - out
     - The engine has taken or discarded the vector
   * - ``covariance_reset_pending[31:0]``
     - in
     - Pending covariance resets, one bit a channel
   * - ``covariance_reset_taken``, ``covariance_reset_channel[4:0]``
     - out
     - Clears the channel's pending mark
   * - ``covariance_reset_restore``
     - out
     - Sets the channel's pending mark again (final revision, epoch guard)
   * - ``closing_valid``, ``closing_channel[4:0]``
     - in
     - The correlator's ``close_valid`` and ``close_channel``: a closing is
       writing the channel's epoch (final revision, epoch guard)
   * - ``forgetting_factor[15:0]``, ``initial_covariance[31:0]``,
       ``covariance_limit[31:0]``
     - in
     - Configuration registers
   * - ``result_push``, ``result_beat[63:0]``
     - out
     - One result beat a cycle into the result FIFO
   * - ``result_space[4:0]``
     - in
     - Free beats in the result FIFO
   * - ``overrun_count[15:0]``
     - out
     - ``RESULT_OVERRUNS``, saturating at 0xFFFF

Epoch queue
~~~~~~~~~~~

Every ``epoch_valid`` enters the channel into a queue, and the engine takes
channels in the order in which they entered. The queue has 24 slots, one for
each channel, and holds each channel at most once. When ``epoch_valid``
arrives for a channel that is already queued, the queue is left as it is, the
channel's overrun flag is set and ``overrun_count`` is incremented. The
overrun flag is reported in bit 54 of the channel's next result and cleared
with it. In the final revision a run takes
the flag with its channel, so an overrun that arrives while that run waits at
its output goes to the following result. A channel leaves the queue in the
cycle in which its run starts, so an epoch that arrives during the channel's
own run is queued normally.

A run sends its first reads in the cycle after ``epoch_valid`` when the engine
is idle and its queue empty. Otherwise the next channel leaves the queue in the
cycle after the previous run ends, and its reads follow one cycle later. A run
without waits occupies the engine for 151 cycles in the base revision and 165
in the final one, so 24 epochs that queue at once take 3,624 or 3,960 cycles.
With aligned channels, whose epochs close one slot (170 cycles) apart, a base
run always ends before the next channel's ``epoch_valid``, even with the
8-cycle tap wait of an idle start. A final run with that wait takes 173
cycles, so for wraps in groups 106 to 127 the runs of aligned channels fall 3
cycles a slot behind until their wait drops to 5 cycles. The resulting
figures are in Schedule.

The read and write pointers are 5 bits wide and wrap after slot 23, as they
did when the queue had 32 slots, so slots 24 to 31 were never written. An
occupancy count of 0 to 24 tells a full queue from an empty one: with every
channel queued (all 24 waiting behind a stalled result) both pointers are
equal and the count is 24. A channel number of 24 or more finds no slot and
reads as a slot at its reset value, with its flags clear. The depth follows the channel count, 6 x SPC.

A core reset empties the queue, clears every flag and count and abandons a run
in progress. That run may leave part of its covariance and channel-state words
written, which does no harm, because every channel must be started again after
a core reset and a start also resets the covariance. An ``epoch_valid`` in the
first cycle after the reset is taken as usual.

The run first reads channel-state words 10, 0, 9 and 11. In its start-count
check, the epoch was closed before a restart when a start wrote word 0 after
the closing that wrote word 10 and before the run read word 0. Such a run is
dropped and ends when its reads are complete. It writes nothing, pushes no
result, requests no steering vector and leaves a pending covariance reset
pending. The channel's restart flag is set, reported in bit 53 of its next
result and cleared with it.

The engine tells starts apart by the order of the writes to channel state,
not by the 4-bit start count, so the check and the first-epoch flag hold for
any number of starts between two results. The correlator signals each start's
write of word 0 and each closing's write of word 10. The channel-state port
serves one access a cycle, so every such write falls strictly before or after
a read of the run. The epoch queue keeps two flags for each channel, both
clear after a core reset:

* Restarted is set by a start's write of word 0 and cleared by a closing's
  write of word 10. The run samples it in the cycle in which its read of
  word 10 is granted, and sets its own copy if a start of the channel is
  written before its read of word 0 is granted. The copy decides the check.
* Delivered is set when a result of the channel is delivered and cleared by a
  start's write of word 0. A run that sees a start of its channel written
  after its read of word 0 delivers a result of the old start and leaves the
  flag clear. The run samples the flag in the cycle in which its read of word
  0 is granted.

The first-epoch flag (bit 51) is set when the epoch count in word 10 is 0 and
the sampled delivered flag is clear, that is, when no result of the epoch's
start has been delivered. The epoch count alone cannot tell the first epoch
from the 256th.

Stored state
~~~~~~~~~~~~

The inverse covariance is held as an integer matrix ``M`` and a positive
scale ``Q``, with ``P = M / Q`` in units of tap sums to the power -2. ``M`` is
Hermitian, and its upper triangle is stored in the channel's 16 words of
``u_covariance``. The scale needs a word of its own, and it is kept in
channel-state word 11, which no other unit uses. The final revision also keeps
each channel's last combined prompt in ``u_covariance``, in word ``{4'b1111,
channel}`` (see Discriminators).

.. list-table:: Covariance words of one channel
   :header-rows: 1

   * - Word
     - Entry
     - Word
     - Entry
   * - 0
     - ``M00``
     - 8, 9
     - ``M12`` real, imaginary
   * - 1, 2
     - ``M01`` real, imaginary
     - 10, 11
     - ``M13`` real, imaginary
   * - 3, 4
     - ``M02`` real, imaginary
     - 12
     - ``M22``
   * - 5, 6
     - ``M03`` real, imaginary
     - 13, 14
     - ``M23`` real, imaginary
   * - 7
     - ``M11``
     - 15
     - ``M33``

Every word is a 32-bit two's complement integer. A diagonal word lies between
1 and 2^30 - 1, and after every update the matrix is shifted left so that its
largest diagonal word lies between 2^29 and 2^30 - 1.

Channel-state word 11 holds the scale as a 9-bit two's complement exponent
``F`` in bits 31 to 23 and a fraction ``f`` in bits 22 to 0, so that ``Q =
(2^23 + f) 2^(F - 23)``. The mantissa ``Qm = 2^23 + f`` always has its top
bit set.

A covariance reset sets ``M`` to 2^29 times the identity and ``Q`` to 2^29
times the initial covariance, so that ``P`` is the identity divided by the
initial covariance. The engine applies a reset when it finds the channel's
``covariance_reset_pending`` bit set at its start-count check, which comes in
the cycle after word 0 is read in (cycle 5 without waits), and clears the bit
with ``covariance_reset_taken`` in that cycle. It then ignores the stored words
and word 11 for that run. A mark set one cycle later stays pending for the next
run.

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Register
     - Reset
     - Format
   * - ``FORGETTING_FACTOR``
     - 0xFD71 (0.99)
     - ``lambda``, unsigned, 2^-16 units. A value below 0x8000 is used as
       0x8000.
   * - ``INITIAL_COVARIANCE``
     - 0x47800000 (65536.0)
     - IEEE single precision. Bit 31 is stored and read back, and the
       engine ignores it. Exponent ``E`` in bits 30 to 23,
       fraction ``f`` in bits 22 to 0, value ``(1 + f 2^-23) 2^(E - 127)``
       for every ``E`` including 0 and 255. The diagonal of the initial
       covariance, in tap sums squared.
   * - ``COVARIANCE_LIMIT``
     - 0x3F800000 (1.0)
     - Same format. The smallest covariance scale, in tap sums squared. Its
       reciprocal bounds ``P``.

The engine reads these registers while a run uses them, so a write during a
run can reach part of that run.

With the reset values a channel starts from ``P = I / 65536`` (an element
noise of 256 tap units), and its covariance is reset when ``P`` has grown about
65,536 times beyond that.

Arithmetic
~~~~~~~~~~

Every step is integer arithmetic, and the reference model follows it bit for
bit. Here ``>>`` is an arithmetic right shift (floor division by a power of
two), ``<<`` a left shift, ``round(v, k)`` is ``floor(v / 2^k + 1/2)``,
``sat_n`` clamps to the range of an ``n``-bit two's complement number, and
``bits(v)`` is the bit length of ``v`` for ``v >= 0`` and of ``-v - 1`` for
``v < 0``. A complex value ``z`` has parts ``zr`` and ``zi``, and ``z*`` is its
conjugate. ``norm(v)`` of a positive integer is the pair ``(m, e)`` with ``m =
v >> (b - 24)`` if ``b >= 24`` and ``m = v << (24 - b)`` otherwise, and ``e =
b - 24``, where ``b`` is the bit length of ``v``. So ``m`` lies in 2^23 to
2^24 - 1 and ``v`` is about ``m 2^e``.

.. list-table:: Inputs
   :header-rows: 1
   :widths: 22 48 30

   * - Quantity
     - Source
     - Format
   * - Early, prompt, late ``E``, ``X``, ``L``
     - Low 24 bits of tap words ``8 + 2e`` (real) and ``9 + 2e`` (imaginary)
       of element ``e``
     - signed 24 bits, tap sums
   * - Steering vector ``a``
     - ``steer_vector``, from the Steering section
     - signed 16 bits, 2^14 = 1
   * - ``lambda``
     - ``FORGETTING_FACTOR``, at least 0x8000
     - unsigned 16 bits, 2^-16
   * - ``M``, ``F``, ``Qm``
     - Stored state, or the reset state
     -

Reciprocal
   ``recip(m)`` of a mantissa ``m`` from 2^23 to 2^24 - 1 approximates 2^40 /
   ``m``. The seed is ``y0 = T[(m >> 17) - 64] << 9`` from a table of 64
   entries ``T[i] = floor(2^14 / (64.5 + i) + 1/2)`` (254 down to 129). Two
   Newton steps follow, each ``e = sat_32(round(2^41 - m y, 10))`` and then
   ``y = min(round(e y, 30), 2^17 - 1)``, and the result is the second ``y``.

The update runs these steps in order.

1. Snapshot. ``s = max(0, B - 15)``, where ``B`` is the largest ``bits()`` of
   the eight parts of ``X``, and ``x_j = X_j >> s`` for each part, so every
   part of ``x`` fits 16 bits.
2. Forgetting. ``p = Qm lambda``. If ``p >= 2^39``, ``Qm' = p >> 16`` and
   ``F' = F``. Otherwise ``Qm' = p >> 15`` and ``F' = F - 1``.
3. Gain. ``u_i = sum over j of M_ij x_j``, exactly, with ``M_ji = M_ij*``
   below the diagonal. ``t = B - 31``, where ``B`` is the largest ``bits()``
   of the eight parts of ``u``, and ``g_i = u_i >> t`` (``u_i << -t`` when
   ``t`` is negative), so the largest part of ``g`` lies between 2^30 and
   2^31 in magnitude.
4. Quadratic form. ``c = sum over j of (xr_j gr_j + xi_j gi_j)``.
5. Denominator. The prior term is ``(Qm', eq)`` with ``eq = F' - 23 - 2s``.
   If ``c <= 0``, ``(Dm, eD) = (Qm', eq)``. Otherwise ``(cm, ce) = norm(c)``,
   ``ec = ce + t``, ``em = max(ec, eq)`` and ``d = (cm >> (em - ec)) + (Qm' >>
   (em - eq))``. If ``d >= 2^24``, ``(Dm, eD) = (d >> 1, em + 1)``, otherwise
   ``(d, em)``.
6. Reciprocal. ``r = recip(Dm)``.
7. Gain vector. ``k = min(63, max(0, 24 + eD - 2t))`` and each part of ``h_i``
   is ``round(gr_i r, k)`` or ``round(gi_i r, k)`` clamped to the range
   -(2^17 - 1) to 2^17 - 1, so that its conjugate also fits 18 bits. The parts
   stay below about 2^16.
8. Rank-one update. For each diagonal entry, ``M'_ii = min(2^30 - 1, max(1,
   round(2^16 M_ii - Re(g_i h_i*), 16)))``. For each entry above the
   diagonal, ``M'_ij = sat_32(round(2^17 M_ij - g_i h_j* - (g_j h_i*)*,
   17))``, part by part. Both halves of the outer product are taken, so the
   rounding of ``h`` stays Hermitian. Without that, a jammer 40 dB above the
   noise drives the weights far off within a few hundred epochs.
9. Renormalization. ``n = 30 - bitlength(max of M'_ii)``, from 0 to 29. The
   stored state is ``M'' = M' << n`` (low 32 bits of each part), ``F'' = F' +
   n`` (low 9 bits, two's complement) and ``Qm'' = Qm'``.
10. Limit. The limit is reached when ``(F'' - 29, Qm'')`` is below ``(E_L -
    127, 2^23 + f_L)`` in the order of exponent first, then mantissa, where
    ``E_L`` and ``f_L`` are the fields of ``COVARIANCE_LIMIT``. This is the
    test ``Q'' 2^-29 < limit``, which holds the largest diagonal entry of
    ``P`` below about twice the limit's reciprocal. When the limit is
    reached, the reset state is written back in place of ``M''`` and ``F''``,
    and bit 52 of the result is set.

The weight steps use the updated matrix ``M'`` before renormalization, which
gives the same weights as ``M''``. They use it also when the limit is reached,
so the reset takes effect from the channel's next epoch.

11. Weight direction. ``v_i = sum over j of M'_ij a_j``, exactly.
    ``t2 = B - 31`` from the eight parts of ``v`` as in step 3, and ``z_i =
    v_i >> t2``.
12. Constraint. ``q = sum over j of (ar_j zr_j + ai_j zi_j)``, taken as 1 if
    it is below 1, and ``(qm, eq2) = norm(q)``.
13. Reciprocal. ``rq = recip(qm)``.
14. Weights. ``kw = max(0, 13 + eq2)`` and ``w_i = sat_16(round(zr_i rq,
    kw))``, ``sat_16(round(zi_i rq, kw))``.
15. Normalization. ``p2 = Qm' rq`` and ``e2 = F' - t2 - eq2``. If ``p2 >=
    2^40``, the mantissa is ``p2 >> 17`` and the exponent ``e2 + 5``,
    otherwise ``p2 >> 16`` and ``e2 + 4``. With ``b`` the exponent plus 127,
    the field is 0 if ``b < 1``, 0x7F7FFFFF if ``b > 254``, and otherwise
    ``b`` in bits 30 to 23 with the mantissa's low 23 bits below.
16. Combine. For each tap ``Y`` of ``E``, ``X`` and ``L``, ``yr = sum of
    (wr_j Yr_j + wi_j Yi_j)`` and ``yi = sum of (wr_j Yi_j - wi_j Yr_j)``,
    and the result is ``sat_16(round(yr, 13))``, ``sat_16(round(yi, 13))``.

Every sum above is exact. The largest intermediate value is below 2^50, so the
accumulator never wraps. The tap sums keep only their low 24 bits because the
correlator's sums stay below 2^18 in magnitude, so no legal sum is changed.

.. list-table:: Formats of the results
   :header-rows: 1
   :widths: 24 76

   * - Quantity
     - Meaning
   * - Weights ``w``
     - signed 16 bits, 2^-13 units (Q2.13). ``w = P a' / (a'^H P a')`` with
       ``a' = a / 2^14``, so ``w^H a' = 1`` and the weights pass the satellite
       at unit gain. Uniform weights are about 0.25 (2048).
   * - Combined ``y``
     - signed 16 bits, tap-sum units. ``y = w^H Y``, the early, prompt or late
       sum of the beam.
   * - Weight normalization
     - IEEE single precision, ``1 / (a'^H P a')`` in tap sums squared. This
       is the output power of the beam's interference and noise, divided by
       ``1 - lambda`` once the covariance has settled.

A weight saturates only when the steering direction is close to a null of
``P``. A combined value saturates beyond 32,767 tap units. A tracked satellite
stays well below that, but a jammer can reach it in the first epochs after a
covariance reset, before the beam has formed its null.

Results
~~~~~~~

The weights go to channel-state words 12 to 15 (element ``e`` in word ``12 +
e``, real part in bits 31 to 16 and imaginary part in bits 15 to 0), and the
stored scale to word 11, in the same run. The result has three beats, or four
in the final revision, in the layout of the interface document's Results
section.

.. list-table:: Header fields
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Source
   * - 63:59
     - Channel of the run
   * - 58:55
     - Word 10 bits 3 to 0
   * - 54, 53
     - The channel's overrun and restart flags, cleared by this result. In
       the final revision the run takes the overrun flag when it takes its
       channel from the queue, so an overrun during the run goes to the
       channel's next result, and a run that ends without a result gives the
       flag back
   * - 52
     - Covariance limit reached in this run
   * - 51
     - First-epoch flag (see Epoch queue)
   * - 50:43
     - Word 10 bits 15 to 8
   * - 42:27
     - Word 9 bits 31 to 16
   * - 26:18
     - Word 9 bits 8 to 0
   * - 17:2
     - Word 10 bits 31 to 16

Beat 1 holds the early and prompt combinations and beat 2 the late combination,
real part above imaginary part, with the weight normalization in bits 31 to 0
of beat 2.

Schedule
~~~~~~~~

The sequencer decodes one step of its program a cycle, and the step issues in
the next cycle. From the issue the datapath takes a cycle each for the
multiply, the pair add, the accumulate and the output, so a sum of ``n``
products issued from cycle ``c`` is in the register file at the end of cycle
``c + n + 3``. A product that depends on it issues in cycle ``c + n + 4``. The
two Newton steps of each reciprocal take their operands straight from the
output stage, which saves a cycle in each of their four dependent products.

The counted cycles below are from the cycle of ``epoch_valid`` (cycle 0), with
the engine idle and no access waiting. Products are given by their issue
cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Step
     - Cycles
     - Work
   * - Load
     - 1 to 17
     - Tap reads of words 8 to 15 in 1 to 8, channel-state reads of words 10,
       0, 9 and 11 in 1 to 4, covariance reads in 2 to 17, start-count check
       and covariance reset in 5, steering request in 6, snapshot shift in 11
   * - Forgetting
     - 12
     - One product, ``Qm lambda``
   * - Gain
     - 13 to 28
     - 16 products, four rows of four, the last row in the register file at
       the end of 32
   * - Quadratic form
     - 33 to 36
     - Four products
   * - Denominator
     - 40 to 42
     - Normalize, add the prior term, normalize and seed
   * - Reciprocal
     - 43 to 59
     - Newton products in 43, 47, 51 and 55, ``r`` ready after 59
   * - Gain vector
     - 60 to 63
     - Four products
   * - Rank-one update
     - 65 to 80
     - Four diagonal entries of one product, then six entries of two
   * - Renormalization and limit
     - 74
     - From the four diagonal entries
   * - Write-back
     - 75 to 90
     - 16 covariance writes, and word 11 to the channel state in 75
   * - Weight direction
     - 81 to 96
     - 16 products
   * - Constraint
     - 101 to 110
     - Four products, then normalize and seed in 108 to 110
   * - Reciprocal
     - 111 to 127
     - Newton products in 111, 115, 119 and 123
   * - Weights and normalization
     - 128 to 132
     - Five products, weights ready after 135
   * - Combine
     - 133 to 144
     - Three sums of four products, the late sum ready after 148
   * - Output
     - 137 to 149
     - Weights to words 12 to 15 in 137 to 140, beats pushed in 147, 148 and
       149

So the last beat is pushed 149 cycles after ``epoch_valid``, and the weights
are written by cycle 140. Tap access raises ``epoch_valid`` 17 cycles after the
correlator's epoch (Tap access timing in the Correlator section), so the base
revision pushes its last beat 166 cycles after the epoch. The result FIFO's own
two cycles to the pins come on top of that.

The final revision runs the same program up to the combine and adds the steps
below, whose resources are listed in the Discriminators section. Its output
step waits for the fourth beat.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Step
     - Cycles
     - Work
   * - Prompt read
     - 20, 22
     - Covariance read of the stored prompt in 20, when the channel has one,
       and ``P'`` in 22
   * - Previous phase
     - 23 to 40
     - CORDIC on ``P'``, beside the gain and update steps
   * - Envelopes
     - 141 to 150
     - ``env(E)`` in 141 and 142, ``env(L)`` in 149 and 150
   * - Power
     - 146 to 151
     - One product ``P P*`` issued in 146, formatted in 151
   * - Prompt write
     - 146
     - ``P`` to the prompt word
   * - Phase and frequency
     - 145 to 162
     - CORDIC on ``P``, the frequency in 162
   * - Code discriminator
     - 151 to 161
     - Sum and difference, shift, eight cycles of division, rounding
   * - Output
     - 137 to 163
     - Weights to words 12 to 15 in 137 to 140, beats pushed in 160, 161,
       162 and 163

The final revision therefore pushes its last beat 163 cycles after
``epoch_valid`` and 180 cycles after the epoch, 14 cycles later than the base.
It adds no access to a shared port and so no wait. With the result FIFO's two
cycles to the pins, a run without waits gives 168 cycles in the base revision
and 182 in the final one. The worst wait of a run that starts with the engine
idle is 8 cycles (see Waits), which gives the 176 cycles that the testbench
measured for the base revision (``FIGURE engine_latency_cycles``) and 190 for
the final revision, 30 cycles inside the specification's 220-cycle bound.

With all 24 channels aligned the base revision's last result leaves 4,086
cycles after the first channel's epoch, as measured. In the final revision the
figures depend on the group in which the channels wrap, because from group 106
on the runs take 173 cycles and fall behind the slots (see Epoch queue):

.. list-table::
   :header-rows: 1

   * - Wrap group
     - Latency of each result to the pins
     - Last result after the first epoch
   * - 0 to 105
     - 182
     - 4,092
   * - 106
     - 190, 193, 196, then 197 from channel 3 on
     - 4,107
   * - 107 to 112
     - 190 for channel 0, then at most 196 (group 107) down to 191 (group 112)
     - 4,106 down to 4,101
   * - 113 to 127
     - 190
     - 4,100

A simulation of the group-106 case on the final revision's RTL gave exactly
that row. Every figure stays inside the 220-cycle bound and the 8,184 cycles
of the navigation filter's window.

Waits
~~~~~

The engine has second priority on the channel-state and tap ports. A wait of
the load step moves every later step of the program, a wait for the steering
vector every step from the weight direction on, and a wait for FIFO space only
the pushes and the end of the run. Channel-state writes never stall the
program.

* Tap reads. Tap access uses the port for at most 16 consecutive cycles (a
  sequence with reads). A run that starts with the engine idle reads right
  after its own closing and can meet only the dump of the same window, which
  writes in eight consecutive cycles from slot cycle 151, or from the cycle
  after the closing ends when that is later. Its reads then wait 8 cycles when
  the wrap falls in groups 106 to 127 of the window (22 groups), and not at all
  in groups 0 to 105. A queued run can meet another channel's closing followed
  by the dump of that channel (16 cycles, one free cycle, then 8), so its reads
  wait at most 24 cycles.
* Channel-state reads. The correlator holds the port for at most seven
  consecutive cycles, so the four reads (words 10, 0, 9 and 11) wait at most 7
  cycles. The program starts only when the eighth tap word is in, which is
  four cycles after the fourth state word without waits, so a wait of the
  state reads moves the program only by what exceeds 4 cycles.
* Steering. The weight-direction step waits until ``steer_valid`` has been high
  for a cycle with a tag equal to ``{channel, word 10 bits 3 to 0, word 10 bits
  15 to 8}``. While it waits, a vector with another tag is discarded with
  ``steer_taken``. The request goes out in cycle 6, so with the Steering
  section's bound the vector is valid by cycle 77, and the step, decoded in
  cycle 80 and issued in 81, finds it. A wait of the reads of words 10 and 0
  moves the request by its whole length and the step only by what exceeds 4
  cycles, so up to 2 cycles of it leave the step in time. A longer wait comes
  only from the correlator's fetch reads or its write-back, after which the
  correlator leaves the port free for at least 12 cycles, so steering's reads
  then wait only for a line-of-sight pair and the vector comes within 37 + 12
  cycles of the request. The step therefore never waits for steering. The
  vector is taken in cycle 105, after the last product that reads it.
* Channel-state writes. Word 11 is requested in cycle 75 and words 12 to 15
  from cycle 137. The writes are posted: the program goes on while they wait,
  and only the end of the run waits for their grants. Each group waits at most
  7 cycles, so the last write is granted by cycle 147, before the run ends (in
  cycle 150 in the base revision and 164 in the final one). A write wait
  therefore moves no capture, push or end. The correlator and the engine
  together never hold the port for more than the 11 consecutive cycles that
  steering allows.
* Result FIFO. The header is pushed only when ``result_space`` was at least 3
  (4 in the final revision) in the cycle before, and the beats then go in
  consecutive cycles.

The run ends in the cycle after its last beat is pushed, once its channel-state
writes are granted.

The load step waits for the later of its tap and state reads, so in one run
these waits do not add. For a run that starts with the engine idle the load
waits at most 8 cycles (the tap wait, against at most 3 from the state reads),
steering and the writes add nothing, and the latency to the pins is at most 176
cycles in the base revision and 190 in the final one. A queued run waits in
addition for the runs ahead of it, which is contention and outside the
220-cycle bound, and its own load waits at most 24 cycles.

Result back-pressure
~~~~~~~~~~~~~~~~~~~~

A run waits at its output step until the result FIFO has room, so a receiver
that holds ``res_ready`` low stops the engine, and the epoch queue then holds
its channels. A queued channel's sums and its epoch record (channel-state
words 9 and 10) stay in the memories only until that channel's next closing.
The next closing raises ``close_valid`` in the cycle after its wrap, writes
word 9 in that cycle and word 10 in the next, writes the tap words while
``close_valid`` is high, and ends with ``epoch_valid`` one cycle after its
last write: 17 cycles after the wrap, or 10 after a restart closing, which
only writes.

In the base revision nothing guards a run against that closing, so the
interface document limits ``res_ready`` low to 60,000 cycles in any interval
of 81,840 cycles (one nominal epoch), at code rates up to 0.118 chip per
sample. In the final revision the epoch guard below makes every ``res_ready``
pattern safe, and the same bound and code rates tell only when no epoch is
lost. We derive the bound here.

* A run leaves the queue after at most 24 other runs, the one in progress and
  at most 23 queued, since each channel is queued once. Without back-pressure
  a run takes at most 165 + 24 = 189 cycles from one take to the next, and a
  released FIFO lets the engine push about 5 cycles after ``res_ready`` rises.
  We count 200 cycles a run.
* Each cycle with ``res_ready`` low delays the engine by at most one cycle.
* A queued run therefore leaves the queue at most 24 x 200 + 60,000 = 64,800
  cycles after its ``epoch_valid``, and its last tap read is granted at most 32
  cycles later (8 reads and the 24-cycle wait).
* The correlator processes the wrapping sample ``i`` of a window ``8 (511 - i)
  + floor(i / 4)`` cycles plus a constant after its strobe, a spread of 3,961
  cycles over the window. Two epochs of a running channel ``N`` samples apart
  are therefore processed at least ``8 N - 3,961`` cycles apart, which is
  77,879 cycles for the nominal 10,230 samples, not 81,840. The next closing
  writes the epoch record one cycle after its epoch, so at least 77,879 - 17 +
  1 = 77,863 cycles after the previous ``epoch_valid``.

So within the bound every run has read its epoch about 13,000 cycles before
the channel's next closing. The margin stays positive while two epochs are at
least 8,602 samples apart (``8 N - 3,961 - 16 > 64,832``), which holds at code
rates up to 0.118 chip per sample (``CODE_RATE`` at most 0x1E353F7C). No
``epoch_valid`` of a running channel then meets that channel in the queue, so
no overrun occurs. At higher code rates the bound does not ensure this.

A ``START`` shortens the interval. The epoch closed before the start's mark is
delivered, and the start's first closing can come one window later, 3,953
cycles after that epoch's ``epoch_valid``. Without back-pressure a queued run
leaves the queue at most 572 cycles after its ``epoch_valid``: 189 - 170 = 19
cycles for each of at most 23 runs ahead, whose epochs came at least a slot
apart, and 135 cycles for one shift of the wrap group. After a stall up to
23 base runs can wait ahead of it, and at 151 cycles and a load wait of up to
24 each they can take 23 x 175 = 4,025 cycles, more than that margin. Even a
stall that has ended before the ``START`` can therefore leave too little of
it, and we derive no stall bound for this case. In the base revision any
stall from 8,000 cycles before a ``START`` until the channel's first result
after it may lose or mix an epoch.

Without the guard (base revision) a run that leaves the queue in the cycles
around its channel's next closing, from 7 cycles before the wrap to 17 cycles
after it (after a restart closing, from the wrap to 10 cycles after it), fails
in one of two ways. If its reads straddle the closing, the result mixes the
tap words of two epochs under one header and its rank-one update is written
to the covariance memory. If it reads the newer epoch whole, the older epoch
is lost without an overrun flag and without a count in ``RESULT_OVERRUNS``.
In both cases the channel has left the queue by the newer ``epoch_valid``,
which queues it again without an overrun, and a second run delivers the newer
epoch once more. This is a known limit of the base revision. When the run
leaves the queue later than that, the channel is still queued at the newer
``epoch_valid``, and the overrun is flagged as the interface document's
Ordering table says.

Epoch guard (final revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision's sequencer marks a run whose channel closes while the run
reads its epoch. The run is marked when either of these holds:

* In the cycle in which the run takes its channel from the queue,
  ``epoch_valid`` names the same channel. The queue then takes the channel
  back in, as it always has. A run that starts with the queue empty takes its
  own ``epoch_valid`` in that cycle, and this is not a mark.
* In a cycle in which the run still requests a channel-state or tap read,
  from the cycle after the take up to and including the cycle in which its
  last read is granted, ``close_valid`` with ``close_channel`` or
  ``epoch_valid`` with ``epoch_channel`` names the run's channel.

A read sees the writes of earlier cycles. A closing that writes a word before
the run's last read has ``close_valid`` high in a cycle of the second kind,
and a closing whose ``epoch_valid`` comes after the take queues the channel
again, so the run can neither mix two epochs nor deliver the newer one
twice without being marked. A closing whose first write falls in the cycle
of the run's last grant also marks it, one cycle more than is needed.

The decision is made in the cycle in which the run's last load word has been
captured, three cycles after the last read grant, which is the cycle in which
the program starts. An unmarked run starts its program in that cycle as
before, so a run whose channel does not close during its reads loses no
cycle. Without back-pressure no run is ever marked: its reads end at most
572 + 32 cycles after its ``epoch_valid``, and the channel's next closing
comes at least 3,953 cycles after it (after a ``START``), or 77,863 otherwise. A marked run is dropped in that cycle:

* It writes nothing to the covariance memory or the channel state, pushes no
  result, and neither reads nor writes the stored prompt.
* The channel's overrun flag is set for bit 54 of its next result, and
  ``RESULT_OVERRUNS`` counts one, in the decision cycle.
* A covariance reset that the run took at its start-count check is given back
  to the pending marks in the decision cycle, so the next run of the channel
  applies it. A mark set by a command meanwhile stays set.
* The steering vector that the run requested is still taken. The run ends in
  the first cycle in which ``steer_valid`` is high, about 70 cycles after its
  start, and the next run takes its channel in the cycle after.

The start-count check comes first: a run whose epoch was closed before a
restart is dropped for the restart, as in the base revision, whether it is
marked or not.

A marked run's epoch is lost, and the newer epoch, which queued the channel
again, is delivered once by the channel's next run, with the overrun flag set.
Its fourth beat then has no valid frequency (the Discriminators section), and
its first-epoch flag stays clear if the lost epoch was the first of a start.
Each order of a closing against a run of its channel, with the wrap of the
newer epoch in cycle ``W``, its ``epoch_valid`` in cycle ``V`` (``W + 17``, or
``W + 10`` after a restart closing, when the tap port is free), the run's take
in cycle ``T`` and its last read granted in cycle ``G``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Order
     - Outcome (final revision)
   * - ``G <= W``: the reads end before the closing writes (an ordinary
       closing; before a restart closing see the ``START`` row)
     - The run delivers the older epoch. The newer ``epoch_valid`` queues the
       channel again, and the next run delivers the newer epoch. No overrun.
   * - ``G >= W + 1`` and ``T <= V - 1``
     - The run is marked and dropped. The older epoch is lost, flagged and
       counted once. The newer epoch is queued by its ``epoch_valid`` and
       delivered once, with the overrun flag.
   * - ``T = V``: the newer ``epoch_valid`` in the take cycle
     - Marked in the take cycle and dropped, with the same outcome.
   * - ``T >= V + 1``: the channel is still queued at the newer
       ``epoch_valid``
     - The queue flags and counts the overrun at ``epoch_valid``. The run
       reads the newer epoch whole and delivers it with the overrun flag.
   * - Two closings of a queued channel during one stall
     - Each ``epoch_valid`` that finds the channel queued counts one overrun,
       and the run delivers the newest epoch. A closing during that run's
       reads drops it, and counts one more.
   * - An older epoch from before a ``START``, the restart closing during the
       run's reads
     - If the run read word 10 before the restart closing wrote it, the
       start-count check drops it for the restart (bit 53, no count). Otherwise it is marked and counted as an overrun. The first
       result of the start is delivered once either way.
   * - ``COVARIANCE_RESET`` or ``START`` during the stall
     - The reset stays pending until an unmarked run of the channel starts
       its program, and that run starts from the initial covariance. A marked
       run that took the reset at its check gives it back.
   * - ``rst_n`` during the stall or during a marked run
     - The queue, the flags, ``RESULT_OVERRUNS`` and the run are cleared as
       after any core reset, and the channel must be started again.
   * - ``presetn`` during the stall
     - No effect on the engine. ``RESULT_OVERRUNS`` is read again once the APB
       domain is out of reset.

The guard costs one flag and its gating in the sequencer, a compare of
``close_channel`` and ``epoch_channel`` with the run's channel, and the
hand-back of the covariance reset. The schedule above is unchanged: engine
latency at most 190 cycles with the engine idle, and at most 4,107 cycles
from the first to the last epoch of an aligned batch in the final revision,
against the limits of 220 and 8,184.

Epoch guard of base stepping 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stepping 1 of the base revision (``base_s1``, ``ID`` 0x41421151) adds an
epoch guard to the base revision. It was made for the metal layers alone,
from the spare cells of the Late changes section (floorplan document), and
release 1.5 lays it out from its RTL on the base floorplan (floorplan
document, Base stepping 1). It gives the base revision, in its three-beat
format, the guarantees of the final revision's guard:

* no result and no covariance update is built from the sums of two epochs;
* no epoch of a running channel is delivered twice;
* every lost epoch sets the overrun flag (bit 54) of a result of its channel
  and counts once in ``RESULT_OVERRUNS`` (which result carries the flag is
  the base revision's rule, see difference 2);
* the restart rule holds: the start-count check comes first, so a run that
  read word 10 before the restart closing wrote it is dropped for the
  restart (bit 53, no count); an older epoch that is still queued at the
  restart closing's ``epoch_valid``, taken in that cycle or read after word
  10 was written is lost to the newer epoch and counts as an overrun, as in
  the final revision; and a covariance reset that a dropped run took is
  applied by the channel's next run that starts its program.

The guard is built from 3 registers and a few dozen gates, because it was
made for spare cells. It is leaner than the final revision's where the same
guarantees hold, and differs from it in the three ways listed below.

Marks. A run is marked for the same closings as in the final revision (Epoch
guard, final revision), and the marks are made from registers only:

* A take that pops the queue in a cycle with ``epoch_valid`` high sets the
  register ``take_epoch`` for the next cycle. In that cycle the run's channel
  is loaded, and ``epoch_channel`` still names the epoch of the take cycle,
  since it changes only when the next closing ends, at least 10 cycles later.
  ``take_epoch`` with ``epoch_channel`` equal to the run's channel is the
  final revision's take mark (``T = V``), seen one cycle later. A take from
  an empty queue takes the epoch itself and pops nothing, so it never marks.
* In every cycle in which the run still requests a channel-state or tap read,
  ``close_valid`` with ``close_channel``, or ``epoch_valid`` with
  ``epoch_channel``, naming the run's channel marks it, as in the final
  revision.

The register ``marked`` holds the mark while the engine is busy and clears
when it is not, so a new run starts unmarked.

Differences from the final revision's guard:

1. No discard state. A marked run never starts its program, so it writes
   nothing to the covariance memory or the channel state and pushes no
   result. It stays in its load step until its loads are in (8 tap words, 4
   channel-state words, 16 covariance requests and an empty read pipe) and its
   steering vector has come. It ends in the next cycle that has no
   ``epoch_valid`` and follows a cycle in which the command input was not
   busy (no command in its queue and no channel-state write of a command),
   since only such a command can set a mark in the next cycle. The register
   ``lost_ready`` holds that choice, made one cycle ahead from
   ``epoch_valid``'s next value, so that the loss cycle's signal comes
   straight from a register: it steers the queue's inputs, whose own logic is
   long. In the loss cycle the run takes the steering vector, as the final
   revision's discard does, and the engine is free in the next cycle. The
   final revision drops the run where its program would start and waits for
   the vector in a discard state; the stepping waits in the load step, which
   needs no state of its own beyond ``lost_ready``.
2. Flag and count through the queue. In the loss cycle the lost epoch enters
   the epoch queue as an epoch of the run's channel, in place of the absent
   ``epoch_valid``. The queue then does what it does for any epoch: if the
   channel is queued (the newer epoch's ``epoch_valid`` came during the run),
   it is an overrun, which sets the channel's overrun flag and counts one in
   ``RESULT_OVERRUNS``; if it is not queued (the newer closing is still
   writing), the channel is queued. In the second case the newer
   ``epoch_valid`` later finds the channel queued and counts the overrun,
   unless the engine takes the channel first. A run that takes it first
   reads while the newer closing writes, or meets its ``epoch_valid`` during
   its reads or at its take, so it is marked in turn, and its loss cycle
   finds the channel queued by that ``epoch_valid`` and counts. Either way
   the lost epoch counts once, and the newer epoch is delivered once, by a
   run that takes the channel after the newer ``epoch_valid``. The overrun
   flag keeps the base revision's rule: the header reads the channel's flag
   when it is pushed, and that delivery clears it. A result that waits at
   the engine's output step while a later epoch of its channel is lost
   therefore leaves with the flag set, one result ahead of the gap, and the
   result after the gap leaves without it. Software finds the gap from the
   epoch count in the header, which every result carries. The final
   revision instead moves the flag from the queue to the run at the take, so
   its flag always stands on the result after the gap. The stepping keeps
   the base rule because moving the flag changes the set and clear of all
   24 flag registers, and the flag and count stay right in every order.
3. Reset given back through the command input. A covariance reset that the
   run took at its start-count check is given back in the loss cycle by the
   command input's strobe path, as a ``COVARIANCE_RESET`` strobe of the run's
   channel, which is why the loss cycle waits until the command input is
   not busy. The final revision gives it back by a term of its own in each
   channel's mark.

The start-count check comes first, as in the base revision: a run whose
epoch was closed before a restart is dropped for the restart (bit 53, no
count) whether it is marked or not, and its steering vector was never
requested.

Each order of a closing against a run of its channel, with the same names as
in the final revision's table (``W`` the newer epoch's wrap, ``V`` its
``epoch_valid``, ``T`` the run's take, ``G`` its last read grant, ``L`` the
loss cycle):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Order
     - Outcome (base stepping 1)
   * - ``G <= W``
     - The run delivers the older epoch, and the next run the newer one. No
       overrun.
   * - ``G >= W + 1`` and ``T <= V - 1``
     - Marked. In the loss cycle the channel is queued (by ``V``), so the
       lost epoch counts one overrun and sets the flag. The newer epoch is
       delivered once, with the flag.
   * - ``T = V``
     - Marked one cycle after the take (``take_epoch``). The queue took the
       channel back in at ``V``, so the loss cycle counts one overrun. The
       newer epoch is delivered once, with the flag.
   * - ``T >= V + 1``
     - As in the base revision: the queue counts and flags the overrun at
       ``V``, and the run delivers the newer epoch with the flag.
   * - An older epoch from before a ``START``, the restart closing during the
       run's reads
     - If the run read word 10 before the restart closing wrote it, it is
       dropped for the restart (bit 53, no count). Otherwise it is marked
       and counted as an overrun. The first result of the start is
       delivered once either way.
   * - ``COVARIANCE_RESET`` or ``START`` during the stall
     - The reset stays pending until an unmarked run of the channel starts
       its program. A marked run that took the reset gives it back in its
       loss cycle.
   * - ``rst_n`` during the stall or during a marked run
     - The queue, the flags, ``RESULT_OVERRUNS``, the guard's registers and
       the run are cleared as after any core reset.

``L`` is never ``V``, since the loss cycle has no ``epoch_valid``. ``V``
always comes before ``L``: the newer closing's first write is at the latest
in cycle ``G``, so ``V <= G + 16``, while the steering vector, and with it
``L``, comes about 70 cycles after ``T``. The path in which the loss cycle
queues the channel is kept for safety and is not reached. An unmarked
run takes exactly the cycles of the base revision, so engine latency (at most
176 cycles with the engine idle) and the aligned batch are unchanged.
A marked run holds the engine until its steering vector comes, about 70
cycles after its take, as in the final revision, and longer only while
commands keep the command input busy.

The guard's gates and connections in the metal-only patch of releases 1.3
and 1.4 are listed, spare by spare, in that patch's assignment table
(``eco/base_s1_assignment.csv``), with its size and the cluster of each cell
in the stepping's run record (run 019).

Accuracy
~~~~~~~~

We compared the model with a double-precision RLS and minimum-variance
beamformer fed with the same integer tap sums, on four elements at the corners
of a half-wavelength square. A satellite 14.5 dB above the noise of one
element (amplitude 3,000, noise 400 per part) arrives from azimuth 30 degrees
and elevation 50 degrees, and a wideband jammer 40 dB above the noise from
azimuth 200 degrees and elevation 10 degrees, with the reset configuration
(``python3 model/engine_accuracy.py``, seed 1, 400 epochs, statistics from
epoch 100):

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - SINR loss of the fixed-point weights against double precision, mean
     - 0.024 dB
   * - Same, worst epoch
     - 0.31 dB
   * - Weight error relative to the double-precision weights, rms
     - 0.72%
   * - Combined output error, rms
     - 25.5 tap units, against 548 of output noise
   * - Weight normalization error, worst
     - 0.26%

The weights taken before their rounding to 16 bits give nearly the same loss
(mean 0.025 dB, worst 0.27 dB), so the error comes from the recursion and not
from the weight format. With the jammer 50 dB above the noise
(``--jammer-db 50``) the worst epoch loses 0.96 dB and the mean stays within
0.5 dB of double precision. Both the fixed-point and the double-precision beams
lose about 4.8 dB against the optimum beamformer of the known covariance,
mostly because the forgetting factor averages about 100 snapshots, and these
contain the satellite.
