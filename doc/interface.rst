Atwater-BF interface
====================

Atwater-BF is seen by the rest of the receiver through five port groups on the
south edge: the result stream, the sample input, the command stream, the APB
configuration port and the test port. Every signal port except the clocks, the
resets and ``res_ready`` is registered at the boundary, and in the final
revision ``smp_valid`` also drives a clock gate's enable directly (see
Ports). The core domain runs on ``clk`` and the configuration port on
``pclk``. The two are asynchronous.

Ports
-----

The pins are listed from the west end of the south edge to the east end.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``res_valid``
     - out
     - ``clk``
     - A result beat is on ``res_data``
   * - ``res_data[63:0]``
     - out
     - ``clk``
     - Result beat (see Results)
   * - ``res_ready``
     - in
     - ``clk``
     - The receiver takes the beat in this cycle. Not registered at the port,
       because it drives the output register's load enable directly, and in
       the final revision the enable of the result data register's clock
       gate.
   * - ``smp_data[31:0]``
     - in
     - ``clk``
     - Sample bit planes, bit ``31 - (4 * p + e)`` for element ``e`` and plane ``p``
   * - ``smp_valid``
     - in
     - ``clk``
     - One sample of every element is on ``smp_data``. In the final
       revision it also drives the enable of the clock gate of the sample
       data register (``u_sample_input.data_q``) directly, so that path has
       less of the 5.5 ns budget than a port register.
   * - ``clk``
     - in
     -
     - Core clock, 81.84 MHz. It may stop high while the APB port is idle.
   * - ``rst_n``
     - in
     -
     - Core reset, active low, asserted asynchronously
   * - ``cmd_valid``
     - in
     - ``clk``
     - A command is on ``cmd_data``
   * - ``cmd_data[63:0]``
     - in
     - ``clk``
     - Command (see Commands)
   * - ``cmd_ready``
     - out
     - ``clk``
     - The block can take a command
   * - ``pclk``
     - in
     -
     - APB clock, 10 to 50 MHz, asynchronous to ``clk``. It may stop
       between transfers.
   * - ``presetn``
     - in
     -
     - APB reset, active low, asserted asynchronously
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - ``pclk``
     - APB control
   * - ``apb_paddr[11:0]``
     - in
     - ``pclk``
     - Byte address; bits 1 and 0 are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - Write data
   * - ``apb_prdata[31:0]``
     - out
     - ``pclk``
     - Read data
   * - ``apb_pready``
     - out
     - ``pclk``
     - Transfer complete
   * - ``apb_pslverr``
     - out
     - ``pclk``
     - Transfer refused, with no effect
   * - ``test_mode``
     - in
     -
     - 0 in operation; 1 during scan test
   * - ``scan_en``
     - in
     -
     - 0 in operation; 1 while the chains shift
   * - ``scan_in[7:0]``
     - in
     - ``clk``
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - ``clk``
     - Scan chain outputs

Samples
-------

Each ``smp_valid`` cycle carries one complex sample of each of the four
elements. Bit ``31 - (4 * p + e)`` of ``smp_data`` belongs to element ``e`` and
plane ``p``. Planes 0 to 3 are I bits 3 to 0 and planes 4 to 7 are Q bits 3 to
0. I and Q are 4-bit two's complement numbers.

The block expects one strobe in every eight core cycles (10.23 Msps). A strobe
that comes fewer than eight cycles after the last accepted strobe is dropped and
counted in ``SAMPLE_DROPS``. A strobe in the first cycle after ``rst_n`` is
released is accepted and becomes sample 0 of window 0.

Samples are grouped into windows of 512. The first accepted sample after a core
reset starts window 0, and every window has a 16-bit number that wraps. The
window count and the index of a sample inside its window (0 to 511) are the
block's time reference, and result headers use them.

Commands
--------

A command is one 64-bit beat, taken in a cycle with ``cmd_valid`` and
``cmd_ready`` both high. ``cmd_ready`` comes from a register and may fall one
cycle after the command queue fills. A beat offered while ``cmd_ready`` is low
is not taken and must be held.

.. list-table:: Command beat
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - opcode
   * - 59:55
     - channel (row for ``ATTITUDE_ROW``)
   * - 54:48
     - zero
   * - 47:0
     - payload

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 8 22 70

   * - Code
     - Name
     - Payload and effect
   * - 0
     - ``NOP``
     - No effect
   * - 1
     - ``START``
     - ``[30:26]`` PRN minus 1, ``[25:16]`` code chip (0 to 1022), ``[15:0]``
       code chip fraction. Marks the channel's start pending (see Ordering).
   * - 2
     - ``STOP``
     - Marks the channel's stop pending.
   * - 3
     - ``CARRIER_RATE``
     - ``[31:0]`` carrier phase step per sample, signed, in turns times 2^32.
   * - 4
     - ``CODE_RATE``
     - ``[31:0]`` code phase step per sample, unsigned, in chips times 2^32
       (0x1999999A is the nominal 0.1 chip).
   * - 5
     - ``LINE_OF_SIGHT``
     - ``[47:32]`` x, ``[31:16]`` y, ``[15:0]`` z of the unit vector to the
       satellite in the navigation frame, signed, 2^-14 units.
   * - 6
     - ``ATTITUDE_ROW``
     - Row ``r`` (channel field, 0 to 2) of the attitude matrix, which takes a
       navigation-frame vector into the body frame. ``[47:32]``, ``[31:16]``
       and ``[15:0]`` are columns 0, 1 and 2, signed, 2^-14 units. Written into
       the shadow copy.
   * - 7
     - ``ATTITUDE_COMMIT``
     - Copies the shadow attitude matrix into the active copy.
   * - 8
     - ``COVARIANCE_RESET``
     - Marks the channel's covariance reset pending.

A command with another opcode, a channel command (opcodes 1 to 5 and 8) with
a channel at or above the number of channels (24), or an ``ATTITUDE_ROW`` with a
row above 2 is taken, has no effect and is counted in ``COMMAND_ERRORS``.
``NOP`` and ``ATTITUDE_COMMIT`` ignore the channel field, and bits 54 to 48 are
ignored by every command.

Results
-------

A result is three beats in order: the header, then the early and prompt
combination, then the late combination. In the final revision a fourth beat
follows with the channel's discriminators. A beat is taken in a cycle with
``res_valid`` and ``res_ready`` both high. Results leave in the order in which
the engine finished them, and a result is never interleaved with another.

The block buffers four results, 12 beats in the base revision and 16 in the
final one, and the engine starts a result only when the buffer has room for
all of its beats. A reader tells the revisions apart by the revision field
of the ``ID`` register (1 or 2, see APB registers) and by header bit 1, which
is set in every result of the final revision.

In the base revision the receiver must hold ``res_ready`` low for at most
60,000 ``clk`` cycles in any interval of 81,840 cycles (one nominal epoch).
The bound is given for code rates up to 0.118 chip per sample (``CODE_RATE``
at most 0x1E353F7C). Within it the engine takes every epoch of a running
channel before that channel's next closing, so every epoch is delivered once
and in order and none is overrun (derived in the specification's Result
back-pressure section). At higher code rates the bound does not ensure this.
A ``START`` brings the channel's next closing much closer, and no bound is
given around it. Any cycle with ``res_ready`` low from 8,000 cycles before a
``START`` until the channel's first result after it may lose an epoch of that
channel or mix two epochs in one result. Beyond the bound a base run
of release 1.2 can start while its channel's next epoch is closing. Its result then either
mixes the sums of two epochs under one header, or carries the newer epoch
while the older one is lost with no overrun flag and no count in
``RESULT_OVERRUNS``, and in both cases the newer epoch is delivered a second
time. This is a known limit of the base revision as laid out in release 1.2.

Stepping 1 of the base revision (``ID`` 0x41421151) lifts this bound and
accepts any ``res_ready`` pattern, in the three-beat format. Its epoch guard
(the specification's Epoch guard of base stepping 1 section) gives the
final revision's guarantees: no result reads the sums of two epochs, no
covariance update is built from them, every epoch of a running channel is
delivered at most once, and an epoch that is not delivered counts once in
``RESULT_OVERRUNS`` and sets the overrun flag (bit 54) of a result of its
channel. The flag follows the base revision's rule: the result that leaves
next after the loss carries it. If a result was already waiting at the
engine's output while the loss happened, that result carries the flag, one
ahead of the gap, and the gap shows in the epoch count of the next result.
An epoch closed before a restart is dropped for the restart (bit 53, no
count) only if its run read word 10 before the restart closing wrote it;
otherwise it counts as an overrun.

The final revision accepts any ``res_ready`` pattern. No result reads the sums
of two epochs, no covariance update is built from them, and every epoch of a
running channel is delivered at most once. An epoch that is not delivered
sets the overrun flag (bit 54) of the channel's next result and counts once
in ``RESULT_OVERRUNS``, unless it was closed before a restart and is dropped
for that restart, which sets the restart flag (bit 53) instead. The same bounds, at code rates up to
0.118 chip per sample, then tell when no epoch is lost. The
engine detects a closing of the run's channel during the run's reads and
drops that run (the specification's Epoch guard section).

.. list-table:: Beat 0, header
   :header-rows: 1

   * - Bits
     - Field
   * - 63:59
     - channel
   * - 58:55
     - start count of the channel, modulo 16
   * - 54
     - overrun: an epoch of this channel was overwritten before the engine read it,
       or, in the final revision and base stepping 1, closed again while the
       engine read it (in the base revision and its stepping, the result that
       leaves next after the loss carries it)
   * - 53
     - restart: an epoch from before a restart was dropped since the last result
   * - 52
     - covariance limit: the inverse covariance reached its bound and was reset
   * - 51
     - first epoch after the start, which began at the start's code phase,
       for any number of ``START`` commands since the channel's last result
   * - 50:43
     - epoch count since the start, modulo 256 (the first epoch is 0)
   * - 42:27
     - window count of the wrapping sample
   * - 26:18
     - index of the wrapping sample in its window
   * - 17:2
     - code chip fraction of the wrapping sample, 16 most significant bits
   * - 1
     - discriminator beat: 1 in the final revision, whose beat 3 follows; 0 in
       the base revision
   * - 0
     - frequency valid (final revision): beat 3 carries the change of phase
       since the channel's previous result; 0 in the base revision

.. list-table:: Beats 1 to 3
   :header-rows: 1

   * - Beat
     - 63:48
     - 47:32
     - 31:16
     - 15:0
   * - 1
     - early, real
     - early, imaginary
     - prompt, real
     - prompt, imaginary
   * - 2
     - late, real
     - late, imaginary
     - weight normalization
     -
   * - 3 (final revision)
     - code discriminator
     - carrier phase
     - frequency
     - prompt power

The combined values and the normalization are defined in the specification's
RLS engine section, and the discriminators in its Discriminators section.

.. list-table:: Beat 3 fields
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Format and special values
   * - code discriminator
     - ``(|E| - |L|) / (|E| + |L|)`` with envelopes estimated by
       alpha-max-plus-beta-min, signed, 2^-14 units, -16384 to 16384.
       -32768 when early and late are both 0.
   * - carrier phase
     - Angle of the combined prompt, signed, turns times 2^16. -180 degrees
       reads as -32768. 0 when the prompt is 0.
   * - frequency
     - Change of the prompt's phase since the channel's previous result,
       signed, turns per epoch times 2^16, wrapping at half a turn. 0 when
       header bit 0 is clear, which is the case for the first result after a
       start is taken (whatever its start count), the first after ``rst_n``,
       a result with the overrun flag, the result of a run that applies a
       covariance reset, the result after one that reached the covariance
       limit, and a result whose prompt or previous prompt is 0.
   * - prompt power
     - ``Pr^2 + Pi^2`` of the combined prompt as bfloat16 (the upper 16 bits
       of an IEEE single, rounded toward zero), in tap sums squared. 0 only
       when the prompt is 0.

APB registers
-------------

Every register is 32 bits wide, and unused bits read as 0. An access to an
address that is not listed, or a write to a read-only register, completes with
``apb_pslverr`` high and has no effect. Counters saturate at 0xFFFF and are not
cleared by a read. The configuration registers live in the core domain, so a
core reset returns them to their reset values and an APB reset does not.

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x41421150 (base), 0x41422150 (final), 0x41421151 (base stepping 1)
     - ``[31:16]`` block, 0x4142. ``[15:12]`` revision, 1 for the base
       revision and 2 for the final one. ``[11:4]`` design release of
       the full mask set, as major and minor digits in BCD (0x15 for
       release 1.5). Release 1.5 is a new full mask set of every revision,
       whose first-epoch flag and restart drop hold for any number of
       ``START`` commands between two results. Base stepping 1 keeps the
       base revision's revision and design release fields.
       Earlier layouts read 0x41421120 (base of releases 1.2 to 1.4),
       0x41421121 (base stepping 1 of releases 1.3 and 1.4), 0x41422120
       (final of releases 1.2 and 1.3) and 0x41422140 (final of release
       1.4). ``[3:0]`` stepping, 0 as laid out and 1 in
       stepping 1 of the base revision. Releases 1.0 and 1.1 read
       0x41420001 (base) and 0x41420002
       (final), with the revision in ``[15:0]``, so ``[15:12]`` = 0 marks
       those layouts.
   * - 0x004
     - ``SAMPLE_DROPS``
     - RO
     - 0
     - ``[15:0]`` dropped sample strobes
   * - 0x008
     - ``RESULT_OVERRUNS``
     - RO
     - 0
     - ``[15:0]`` epochs lost, as flagged by header bit 54
   * - 0x00C
     - ``COMMAND_ERRORS``
     - RO
     - 0
     - ``[15:0]`` commands taken with no effect
   * - 0x010
     - ``WINDOW_COUNT``
     - RO
     - 0
     - ``[15:0]`` number of the last completed window
   * - 0x020
     - ``FORGETTING_FACTOR``
     - RW
     - 0xFD71
     - ``[15:0]`` forgetting factor, unsigned, 2^-16 units (0.99)
   * - 0x024
     - ``INITIAL_COVARIANCE``
     - RW
     - see the engine section
     - Value loaded into the inverse covariance by a covariance reset. All
       32 bits are stored and read back, and the engine ignores bit 31.
   * - 0x028
     - ``COVARIANCE_LIMIT``
     - RW
     - see the engine section
     - Bound of the inverse covariance. All 32 bits are stored and read
       back, and the engine ignores bit 31.
   * - 0x040 + 4 * (3 * e + k)
     - ``LEVER_ARM``
     - RW
     - 0
     - ``[15:0]`` component ``k`` (x, y, z) of element ``e``'s position in the
       body frame, signed, in L1 wavelengths times 2^-11

A stepping that changes only the metal layers changes only the stepping
field of ``ID``. Each of its four bits is taken from a tie cell, and the new
stepping moves a bit from the cell's low output to its high one. Stepping 1
of the base revision reads 0x41421151. It was made as such a stepping, and
release 1.5 lays it out from its RTL on new base layers, with the same
fields. Software that knows the base revision reads the same revision and
format from the stepping, and tells the stepping's guard from the stepping
field.

Ordering
--------

Where two requests can meet on one address or resource, the outcome is fixed
as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Rate or line-of-sight command against the correlator's use of the channel
     - The command writes the channel-state memory at once, at the lowest
       priority. It takes effect in the first window whose state fetch for the
       channel begins after the write. The correlator writes back only phase and
       code-state words, so it never overwrites a rate or a line of sight.
   * - ``START`` against a running channel
     - The start's mark is set once its start word is written, at least four
       cycles after the command is taken (see the specification's Command input
       section). A window of the channel that has been fetched but not written
       back when the mark is set is discarded: its write-back, its dump and any
       closing after the mark are suppressed. A closing raised before the mark
       is still delivered, with the old start count. The next fetch loads the start's code phase at sample 0
       of its window, clears the carrier phase, increments the start count,
       restarts the epoch count and replaces the tap sums.
   * - ``START`` and ``STOP`` for one channel before its next fetch
     - The later command wins. Each clears the other's pending mark.
   * - ``STOP``
     - Applied at the channel's next fetch. The channel then produces no more
       closings. A result already in the engine's queue is still delivered.
   * - ``COVARIANCE_RESET`` against the engine's run of that channel
     - Pending until the engine next loads the channel, which then starts from
       the initial covariance. A run in progress is not disturbed. A ``START``
       also requests a covariance reset. In the final revision a run that the
       epoch guard drops gives the reset back, so it stays pending.
   * - ``ATTITUDE_ROW`` and ``ATTITUDE_COMMIT`` against a steering computation
     - A commit applies to every steering computation that starts after it and
       never to one in progress. A commit during a computation is held and
       takes effect when the computation ends, with the shadow copy as it is
       then, so rows written while the commit is held are included.
   * - ``LINE_OF_SIGHT`` against a steering computation of that channel
     - The computation uses either the whole old or the whole new line of
       sight, never half of each.
   * - Epochs of several channels
     - The engine takes channels in the order in which their epochs became
       ready. A channel whose previous epoch was not yet taken keeps its place,
       its sums are overwritten, and its next result is flagged as overrun.
       With ``res_ready`` within the bound of Results this does not happen to
       a running channel.
   * - ``res_ready`` low beyond the bound of Results (base revision)
     - A run that starts within about 25 cycles of its channel's next epoch
       gives a result with mixed sums, or loses the older epoch without an
       overrun flag, and the newer epoch is delivered twice. Known limit of
       the base revision.
   * - A closing of a channel during its run's reads (final revision)
     - The run is dropped. It writes nothing and pushes no result, and a
       covariance reset that it took stays pending. The lost epoch sets the
       overrun flag of the channel's next result and counts once in
       ``RESULT_OVERRUNS``. The newer epoch queues the channel again and is
       delivered once. The outcome of each order is tabled in the
       specification's Epoch guard section.
   * - ``START`` against the engine's run of that channel (final revision)
     - A start taken by the correlator before the run's header is pushed
       clears the channel's stored prompt, so that result and the first
       result of the new start have header bit 0 clear.
   * - Two sample strobes closer than eight cycles
     - The second is dropped and counted. The window is not shifted.
   * - Result FIFO full
     - The engine does not start the output of a result until the FIFO has
       room for all of its beats.
   * - Sample strobe in the first cycle after ``rst_n`` ends
     - Accepted as sample 0 of window 0.
   * - Command in the first cycle after ``rst_n`` ends
     - ``cmd_ready`` is low in that cycle, so the command waits. It is high from
       the second cycle after release.
   * - APB access while the core domain is in reset
     - Completes in its access cycle with ``apb_pslverr`` high and no effect.
   * - APB access in the first cycle after ``presetn`` ends
     - Served normally.
   * - ``rst_n`` during an APB transfer
     - The transfer completes with ``apb_pslverr`` high, unless the core's
       acknowledge had already left the core domain, in which case it completes
       normally. Either way the core reset then clears the configuration.
   * - ``presetn`` during an APB transfer
     - The transfer is abandoned. The core finishes any write that it has
       already captured, with the captured address and data, and the
       configuration keeps that value.
