Steering
--------

The steering unit computes the steering vector of one channel for the engine.
It reads the channel's line of sight from the channel-state memory, rotates it
from the navigation frame into the body frame with the active attitude matrix,
and forms the phase of each element from its lever arm. The vector holds the
cosine and sine of each phase. The engine starts it at a channel's epoch and
takes the vector in its weight step.

The unit has one multiply-accumulate datapath with a 16 by 16-bit signed
multiplier in two stages, a quarter-wave sine table, and the two copies of the
attitude matrix. It computes one vector at a time, and its datapath clock is
gated off while it is idle.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Function
   * - ``request``
     - in
     - One-cycle start pulse from the engine
   * - ``request_channel[4:0]``
     - in
     - Channel whose line of sight is read
   * - ``request_tag[16:0]``
     - in
     - ``{channel, start count, epoch count}``, returned with the vector
   * - ``state_request``, ``state_address[8:0]``
     - out
     - Read request on the channel-state port, held until granted
   * - ``state_grant``
     - in
     - The read is taken in this cycle
   * - ``state_read_data[31:0]``
     - in
     - Shared read data of the channel-state memory
   * - ``attitude_write``, ``attitude_row[1:0]``, ``attitude_data[47:0]``
     - in
     - One row of the shadow matrix, columns 0, 1 and 2 in bits 47:32, 31:16
       and 15:0
   * - ``attitude_commit``
     - in
     - Copy the shadow matrix into the active one
   * - ``lever_arms[191:0]``
     - in
     - Component ``k`` of element ``e`` in bits ``16(3e + k) + 15`` to
       ``16(3e + k)``
   * - ``vector_valid``
     - out
     - A vector is held on ``vector`` and ``vector_tag``
   * - ``vector_tag[16:0]``, ``vector[127:0]``
     - out
     - Tag of the request and the vector, element ``e`` real in bits
       ``32e + 31`` to ``32e + 16`` and imaginary in ``32e + 15`` to ``32e``
   * - ``vector_taken``
     - in
     - The engine has taken the vector

Operation
~~~~~~~~~

A request is accepted in a cycle in which the unit is idle and either holds no
vector or sees ``vector_taken`` in the same cycle. A request in any other cycle
is ignored, and the engine must not send one. The accepted channel and tag are
registered.

From the next cycle the unit reads word 7 (x and y) and then word 8 (z) of the
channel, each request held until its grant. Each word is registered in the
cycle it appears on ``state_read_data``, two cycles after its grant. The
computation starts in the cycle after word 8 is registered and runs a fixed
schedule of 29 products: nine for the rotation, twelve for the phases and eight
for the sine and cosine interpolation. When the last element is written,
``vector_valid`` rises and stays high, with the tag and the vector unchanged,
until the cycle in which ``vector_taken`` is high. ``vector_taken`` while
``vector_valid`` is low has no effect.

The lever arms are read while the phase products are issued. They are
installation constants, and an APB write to them during a computation may
reach some elements of that vector and not others.

A ``LINE_OF_SIGHT`` command writes words 7 and 8 in two separate grants at the
lowest priority. The arbiter keeps the two pairs apart (see Channel-state
port), so a computation uses either the whole old or the whole new line of
sight.

Arithmetic
~~~~~~~~~~

Every step is exact integer arithmetic, and the reference model follows it bit
for bit. Here ``>>`` is an arithmetic shift (floor division by a power of two)
and ``sat16`` clamps to the range -32768 to 32767.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Quantity
     - Definition
     - Format
   * - Line of sight ``l``
     - ``l0 = word7[31:16]``, ``l1 = word7[15:0]``, ``l2 = word8[31:16]``
     - signed 16 bits, 2^-14
   * - Attitude ``A``
     - Active copy, ``A[r][c]`` row ``r``, column ``c``
     - signed 16 bits, 2^-14
   * - Body-frame line of sight ``u``
     - ``u[r] = sat16((A[r][0] l0 + A[r][1] l1 + A[r][2] l2 + 2^13) >> 14)``
     - signed 16 bits, 2^-14
   * - Lever arm ``b``
     - ``b[e][k]``, from ``lever_arms``
     - signed 16 bits, 2^-11 wavelengths
   * - Phase sum ``s``
     - ``s[e] = b[e][0] u[0] + b[e][1] u[1] + b[e][2] u[2]``
     - signed, 2^-25 wavelengths
   * - Phase ``p``
     - ``p[e] = (s[e] >> 7) mod 2^18``, the fraction truncated to 18 bits
     - unsigned 18 bits, turns times 2^18
   * - Quadrant and offset
     - ``q = p >> 16``, ``w = p mod 2^16``
     - 2 bits, 16 bits
   * - Sine and cosine of the offset
     - ``S = F(w)``, ``C = F(65535 - w)``
     - 0 to 16384
   * - Vector element ``a[e]``
     - ``q`` = 0: ``(C, S)``; 1: ``(-S, C)``; 2: ``(-C, -S)``; 3: ``(S, -C)``
     - signed 16 bits, real and imaginary

The rotation rounds half up and saturates, which matters only for a matrix or
line of sight far from unit length. The phase sum is kept modulo 2^33 in the
accumulator, which leaves its fractional bits exact for any inputs, so the
phase never saturates. Truncating the phase and then evaluating at the middle
of its 2^-18-turn step gives a phase error within half a step with no bias.

Sine and cosine
~~~~~~~~~~~~~~~

``F`` is a quarter-wave sine table with linear interpolation. The table has 128
entries ``T[k] = floor(16384 sin(pi k / 256) + 1/2)`` for ``k`` from 0 to 127,
with ``T[128] = 16384``, and the differences ``D[k] = T[k + 1] - T[k]`` (1 to
201). With ``k = w >> 9`` and ``r = w mod 2^9``,

``F(w) = (1024 T[k] + D[k] (2r + 1) + 512) >> 10``

which is the table interpolated at ``(w + 1/2) / 512``, rounded half up, so
``F(w)`` approximates ``16384 sin(pi (w + 1/2) / 2^17)``. The argument
``65535 - w`` is the complementary angle, so ``C`` is the cosine of the same
offset and the table is stored once. The vector therefore approximates
``16384 exp(j 2 pi (p + 1/2) / 2^18)``, with an amplitude of exactly 2^14 and
no gain correction. The interpolation error is at most 0.31 of an output step,
and every value lies in 0 to 16384, so the negated parts fit in 16 bits.

The product ``D[k] (2r + 1)`` runs on the same multiplier as the rest, with
``1024 T[k] + 512`` preloaded into the accumulator.

Schedule and latency
~~~~~~~~~~~~~~~~~~~~

The multiplier takes a product each cycle. Its operands are registered in the
issue cycle, the partial products are compressed to carry-save form in the
next, and the carry-propagate add into the accumulator follows in the third.
The first product of each sum adds the preload (``2^13`` for the rotation, 0
for a phase, ``1024 T[k] + 512`` for the interpolation) instead of the
accumulator. A sum is read from the accumulator in the cycle after its last
add.

With both reads granted at once, the counted cycles from the request are:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Work
   * - 0
     - Request accepted, channel and tag registered
   * - 1, 2
     - Reads of words 7 and 8 granted
   * - 3, 4
     - Words 7 and 8 registered from ``state_read_data``
   * - 5 to 13
     - Rotation products, row by row (``u[0]`` read in cycle 10, ``u[1]`` in
       13, ``u[2]`` in 16)
   * - 14 to 25
     - Phase products, element by element (``p[e]`` read in cycle ``19 + 3e``)
   * - 25 to 32
     - Table reads, sine then cosine of each element
   * - 26 to 33
     - Interpolation products
   * - 30, 32, 34, 36
     - Elements 0 to 3 written to ``vector``
   * - 37
     - ``vector_valid`` high

Every cycle in which a read waits for its grant adds one cycle, so the latency
from the request to ``vector_valid`` is ``37 + n`` cycles for ``n`` waiting
cycles. The correlator and the engine must never hold the channel-state port
for more than 11 consecutive cycles. Each read then waits at most 11 cycles
behind them. The first read can also wait for a line-of-sight pair of the
command input that has already written word 7, which needs at most 12 more
cycles to write word 8. The latency is therefore at most 71 cycles. The RLS
engine section's Waits shows that its weight step never waits for the vector.

Attitude matrix
~~~~~~~~~~~~~~~

The unit keeps a shadow and an active copy of the matrix, nine signed 16-bit
entries each. ``ATTITUDE_ROW`` writes one row of the shadow copy, and
``ATTITUDE_COMMIT`` copies the whole shadow copy into the active one at the end
of the cycle. A core reset sets both copies to the identity matrix (16384 on
the diagonal, 0 elsewhere).

The active copy is frozen while a computation runs, from the cycle after its
request is accepted to the cycle before ``vector_valid`` rises. A commit in
that interval is held and copied at the end of the cycle in which
``vector_valid`` rises, so it applies to every computation accepted after the
commit and never to one in progress. A commit
in the cycle in which a request is accepted applies to that request. The copy
takes the shadow copy as it stands when the copy is made, so a row written
while a commit is held is copied with it, and a row written in the cycle of the
copy stays in the shadow copy only.

Accuracy
~~~~~~~~

We compared the model with double precision on the same integer inputs, for
100,000 random line-of-sight vectors and rotation matrices quantized to
2^-14 and four lever arms with components within one wavelength
(``python3 model/steering.py``, seed 1):

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Vector error, worst
     - 8.27 steps of 16384
   * - Vector error, rms
     - 1.89 steps
   * - Phase error, worst
     - 0.029 degrees
   * - ``F`` against the exact sine at the same phase, worst
     - 1.09 steps

The rounding of ``u`` to 2^-14 dominates, because its error is multiplied by
the lever arm. It is of the same size as the quantization of the commanded line
of sight. With components within four wavelengths the worst phase error is 0.11
degrees.

Channel-state port
~~~~~~~~~~~~~~~~~~

``channel_state`` holds the channel-state memory (``u_memory``, an
``sram_512x32``) and its arbiter. It grants the port in the same cycle as the
request, in a fixed priority:

.. list-table::
   :header-rows: 1
   :widths: 12 24 14 50

   * - Priority
     - Requester
     - Access
     - Grant
   * - 1
     - Correlator
     - read, write
     - Always served, no grant signal
   * - 2
     - Engine
     - read, write
     - When the correlator does not request
   * - 3
     - Steering
     - read
     - When neither of the above requests
   * - 4
     - Command input
     - write
     - When no other unit requests

A requester holds its request, write flag, address and write data until it
sees its grant. The granted access drives the macro's inputs in the granted
cycle, so the read data of a read granted in cycle ``t`` is on the shared
``read_data`` in cycle ``t + 2`` and only then. Every requester takes read data
by counting from its own grant. A write and a later read of the same word
return the written value whenever the read is granted in a later cycle. Every
requester keeps its request low while the core reset is asserted, so the
memory is idle during a reset.

The line of sight is the one pair of words that two requesters share, so the
arbiter holds two flags. Once steering is granted word 7 of any channel, the
command input is not granted until steering has read word 8. Once the command
input is granted word 7, steering is not granted, and the command input ranks
above steering, until it has written word 8. Both flags are cleared by a core
reset.
