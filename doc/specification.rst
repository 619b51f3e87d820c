Atwater-BF specification
========================

Atwater-BF is the beam-steering correlator and RLS weight engine of a
four-element GPS L1 C/A receiver. It takes 4-bit I/Q samples from four antenna
elements, correlates them for every tracked channel, and at every 1 ms code
epoch forms minimum-variance weights toward each satellite and returns the
combined early, prompt and late correlations to the navigation processor. It is
one flat block, ``atwater_bf``, on sky130hd with nine sky130 SRAM macros. The
final revision also returns four discriminators of each channel. One source
tree builds both revisions: the Verilog define ``FINAL_REVISION`` selects the
final one, and without it the design is the base revision.

The ports, commands, result beats and APB registers are in the Atwater-BF
interface document. This document gives the units, their timing and formats,
the memories, the clocks and modes, and the floorplan.

Sizing
------

The block is sized by ``SAMPLES_PER_CYCLE`` (SPC), built at 4. The number of
channels is ``6 * SPC``, so 24. Samples arrive at 10.23 Msps and ``clk`` runs
at eight times that, so a 512-sample window lasts 4,096 cycles.

We correlate one channel at a time, SPC samples of each element a cycle, so a
channel's window takes ``ceil(512 / SPC)`` cycles. The window is shared out in
fixed channel slots of ``floor(4096 / (6 * SPC))`` cycles, and the rest of each
slot is the switch time.

.. list-table::
   :header-rows: 1

   * - SPC
     - Channels
     - Read cycles
     - Slot
     - Switch time
     - Round
   * - 3
     - 18
     - 171
     - 227
     - 56
     - 4,086
   * - 4
     - 24
     - 128
     - 170
     - 42
     - 4,080
   * - 5
     - 30
     - 103
     - 136
     - 33
     - 4,080

Only SPC 4 is built. SPC 3 needs a realigning register that reads three words
in four cycles, and SPC 5 needs port 0 of the sample buffers as a second read
port. Neither is in the RTL.

Cell count
~~~~~~~~~~

The synthesized base revision at SPC 4 has 42,482 standard cells of
424,491 um2, 8,722 of them flip-flops, beside the nine SRAM macros of
2,185,543 um2. That is 8,482 cells above the planned 34,000 and 57% of the
ceiling of 74,000 in the specification's limits. The engine holds 55% of the
cells, 8,966 of them in its register file, which keeps every operand of a run
(tap sums, covariance, vectors at full accumulator width, gains, weights and
scalars, 1,950 bits). Every other unit together stays 1,600 cells below its
planned figure. The figures per unit below are the flat netlist's cells
grouped by unit, which move a few hundred cells between neighbouring units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned
     - Synthesized
     - Flip-flops
   * - ``rls_engine``
     - 12,500
     - 23,324
     - 3,401
   * - ``correlator``
     - 9,500
     - 9,150
     - 2,266
   * - ``steering``
     - 3,000
     - 2,877
     - 826
   * - ``result_output``
     - 2,000
     - 1,807
     - 846
   * - ``tap_access`` with the tap wrappers
     - 1,200
     - 1,337
     - 168
   * - ``apb_config``
     - 2,000
     - 1,175
     - 384
   * - ``command_input``
     - 900
     - 1,075
     - 401
   * - ``sample_input``
     - 1,200
     - 506
     - 232
   * - ``channel_state``
     - 800
     - 440
     - 34
   * - ``sample_buffer`` (x4)
     - 200
     - 128
     - 128
   * - Other wrappers and top level
     -
     - 663
     - 36
   * - Total
     - 33,300
     - 42,482
     - 8,722

Only the correlator's lanes (wipe-off, lane sums, both NCOs, code generator,
5,516 cells at SPC 4) and the per-channel flags scale with SPC. Scaled from
the SPC-4 units, with the realigning register of SPC 3 and the second read
port of SPC 5 added, SPC 3 comes to about 41,800 cells and SPC 5 to about
45,100, each within about 700 cells (run 011). SPC 3 is nearer 34,000 than SPC
4 by about 700 cells, which is no more than that uncertainty, and SPC 5 is
farther. No accepted SPC comes near 34,000, because the excess over the plan is
in the engine, which does not scale with SPC.

In release 1.2 the engine's epoch queue keeps only the 24 slots that the 24
channels use. The 96 flip-flops of slots 24 to 31 (the entries and the queued,
overrun, restart and start count flags) held their reset value, because the
queue's pointers wrap after slot 23, and they were removed from both revisions
because every cell must serve the function. The spare cells of Late changes
are counted apart from the function's cells. This
RTL change after the freeze has this section as its record. The behaviour at
the ports is unchanged apart from the ``ID`` register, and the Atwater-BF
verification document reports the proof. The table above gives the synthesis
of release 1.0, and a synthesis of the release 1.2 RTL (run 017) gives the
base revision 42,082 cells, 8,626 of them flip-flops.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Job
   * - ``sample_input``
     - Port register, regroup of the bit planes into four elements, four packers
       of four samples a word, bank and window counters, drop counter
   * - ``sample_buffer`` (x4)
     - One 256x32 macro per element: port 0 written by the packer, port 1 read by
       the correlator
   * - ``correlator``
     - Channel round, carrier and code NCOs, C/A code generator, wipe-off of four
       samples a cycle for four elements, twelve complex accumulators, closing
       and dump registers, state fetch and write-back
   * - ``tap_access``
     - Read-modify-write of the three tap memories, closing into the last-epoch
       words, engine read port
   * - ``channel_state``
     - Channel-state memory and its arbiter
   * - ``steering``
     - Attitude rotation of the line of sight, lever-arm phase of each element,
       sine and cosine
   * - ``rls_engine``
     - Epoch queue, complex multiply-accumulate datapath, reciprocal, register
       file, sequencer, covariance memory access, result formatting, and in the
       final revision the discriminators (``engine_discriminator``)
   * - ``result_output``
     - Four-result FIFO (12 beats, or 16 in the final revision) and the output
       register of the result stream
   * - ``command_input``
     - Skid buffer, command queue and decoder, pending marks, attitude rows
   * - ``apb_config``
     - APB slave in the ``pclk`` domain, handshake into the core domain,
       configuration and status registers

The wrappers ``sram_256x32``, ``sram_512x32``, ``clock_gate``, ``sync_cell``,
``clock_mux`` and ``reset_sync`` hold every macro, kit cell and synchronizer.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``u_sample_buffer_0`` to ``_3``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - Two windows of one element, four samples a word
   * - ``u_tap_early``, ``u_tap_prompt``, ``u_tap_late``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - Running and last-epoch sums of one tap
   * - ``u_channel_state``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - NCOs, code state, start word, line of sight, epoch record, covariance
       scale, weights
   * - ``u_covariance``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - Inverse covariance of each channel, and in the final revision the last
       combined prompt of each channel in word ``{4'b1111, channel}``

Every wrapper registers read data at the rising edge after the macro drives it,
with nothing in front of the register. A read requested in cycle ``t`` is
therefore available to logic in cycle ``t + 2``. Port 1 of the 512-word macros
is tied off. Every 512-word memory is addressed as ``{channel[4:0],
word[3:0]}``.

Sample buffer word ``{bank, index[8:2]}`` holds samples ``index`` to ``index +
3`` of one element, sample ``index + k`` in bits ``8k + 7`` to ``8k``, each as
``{I[3:0], Q[3:0]}``.

.. list-table:: Tap memory words of one channel (one memory for each tap)
   :header-rows: 1

   * - Word
     - Contents
   * - ``2e``, ``2e + 1``
     - Running sum of element ``e``, real and imaginary, 32-bit two's complement
   * - ``8 + 2e``, ``9 + 2e``
     - Sum of element ``e`` over the last completed epoch, real and imaginary

.. list-table:: Channel-state words of one channel
   :header-rows: 1
   :widths: 8 62 30

   * - Word
     - Contents
     - Written by
   * - 0
     - ``[31]`` enabled, ``[30:26]`` PRN minus 1, ``[25:22]`` start count,
       ``[21:14]`` epoch count
     - correlator
   * - 1
     - Carrier phase, turns times 2^32
     - correlator
   * - 2
     - Carrier rate, signed, turns per sample times 2^32
     - commands
   * - 3
     - Code chip fraction, times 2^32
     - correlator
   * - 4
     - Code rate, chips per sample times 2^32
     - commands
   * - 5
     - ``[30]`` new-chip flag, ``[29:20]`` code chip, ``[19:10]`` G1 state,
       ``[9:0]`` G2 state
     - correlator
   * - 6
     - Start word: ``[30:26]`` PRN minus 1, ``[25:16]`` chip, ``[15:0]`` fraction
     - commands
   * - 7
     - Line of sight ``[31:16]`` x, ``[15:0]`` y
     - commands
   * - 8
     - Line of sight ``[31:16]`` z
     - commands
   * - 9
     - Epoch record: ``[31:16]`` window count and ``[8:0]`` index of the
       wrapping sample
     - correlator
   * - 10
     - Epoch record: ``[31:16]`` code fraction of the wrapping sample,
       ``[15:8]`` epoch count, ``[3:0]`` start count
     - correlator
   * - 11
     - Scale of the inverse covariance: ``[31:23]`` exponent, ``[22:0]``
       fraction (see RLS engine, Stored state)
     - engine
   * - 12 to 15
     - Weight of element ``e`` (word ``12 + e``): ``[31:16]`` real,
       ``[15:0]`` imaginary
     - engine

No word of a channel is read before a ``START`` of that channel has been
applied, except the rates and the line of sight, which the processor writes
before it starts the channel.

Unit interfaces
---------------

The top level connects the units as follows. Every interface is in ``clk``
except the APB port of ``apb_config``.

Channel-state port
   ``channel_state`` serves four requesters in a fixed priority: the correlator,
   the engine, steering, the command input. A requester holds ``request``,
   ``write``, ``address`` and write data until it sees ``grant`` in the same
   cycle. The correlator has no grant and is always served. Read data is on the
   shared ``read_data`` two cycles after the granted cycle.

Sample buffers
   The sample input writes all four buffers at one address in one cycle. The
   correlator reads all four at one address, with data two cycles later.

Correlator to tap access
   A closing (``close_valid``, held) carries the channel, a restart flag and 24
   sums of 16 bits, sum ``8t + 2e + c`` for tap ``t`` (early, prompt, late),
   element ``e`` and component ``c`` (real, imaginary), at bits
   ``16i + 15`` to ``16i``. ``close_done`` is a one-cycle pulse once the sums
   have been read from the closing registers. A dump (``dump_valid``) carries
   the same fields for the window's running sums, acknowledged by
   ``dump_done``. The correlator's fixed slot schedule leaves tap access time
   to finish a closing and a dump before the next channel can close, so there
   is no busy signal between them.

Tap access to the engine
   ``epoch_valid`` pulses with the channel once the last-epoch words of a
   closing are written. The engine reads the tap memories at one address in
   all three, at second priority: it holds ``tap_read`` and ``tap_address``
   until ``tap_grant``, and the three words arrive two cycles later on the tap
   memories' read bus (early in bits 31 to 0, prompt 63 to 32, late 95 to 64).

Engine to steering
   The engine raises ``steer_request`` for one cycle with the channel and a
   17-bit tag ``{channel, start count, epoch count}``. Steering reads the line
   of sight, computes the steering vector and holds ``vector_valid`` with the
   tag and the vector until ``vector_taken``. Element ``e`` of the vector is at
   bits ``32e + 31`` to ``32e + 16`` (real) and ``32e + 15`` to ``32e``
   (imaginary). Steering accepts a request only when it holds no vector.

Pending marks
   ``command_input`` holds a start, a stop and a covariance-reset mark for each
   channel. The correlator clears a start or stop mark with ``start_taken`` or
   ``stop_taken`` and the channel, and the engine a covariance-reset mark with
   ``covariance_reset_taken``. In the final revision the engine sets that mark
   again with ``covariance_reset_restore`` when the epoch guard drops a run
   that took it.

Engine to result output
   The engine pushes one beat a cycle with ``result_push``. ``result_space`` is
   the number of free beats, and the engine pushes a result only when all its
   beats fit.

Configuration
   ``apb_config`` drives the lever arms (12 fields of 16 bits, field ``3e + k``
   at bits ``16(3e + k) + 15`` to ``16(3e + k)``), the forgetting factor, the
   initial covariance and the covariance limit from core-domain registers, and
   reads the status counters.

Sample input
------------

The port register takes ``smp_valid`` every cycle, and ``smp_data`` every
cycle in the base revision and in strobe cycles in the final revision. A strobe is
accepted when at least eight cycles have passed since the last accepted strobe,
or when it is the first since reset. The accepted sample's four elements are
regrouped from the bit planes and shifted into four packers. At every fourth
sample the packers write one word into each buffer. After the 512th sample of a
window, ``window_done`` pulses with the bank that was filled and the window's
number, and the bank toggles. Window 0 goes into bank 0.

.. include:: correlator.rst

Tap access
----------

Tap access serves one closing or dump at a time, in the order the correlator
raised them, and a closing before a dump that is raised in the same cycle. For
each of the eight words of a channel it reads the running word of all three
taps, then in the read's third cycle writes:

* for a closing, ``last = running + closing`` (``closing`` alone after a
  restart) into word ``8 + i``;
* for a dump, ``running = running + dump`` (``dump`` alone after a restart, or
  when a closing of the same channel came first in this window) into word
  ``i``.

A closing followed by the dump of the same window therefore takes 8 reads and
16 writes on each tap memory. When the last-epoch words of a closing are
written, ``epoch_valid`` pulses for the engine. The engine's reads wait for free
cycles, and tap access leaves the port free whenever it has no work.

.. include:: steering.rst

.. include:: engine.rst

.. include:: discriminators.rst

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mode
   * - ``clk``
     - ``clk``
     - 12.218 ns (81.84 MHz, rounded down)
     - func
   * - ``pclk``
     - ``pclk``
     - 20.0 to 100 ns (50 to 10 MHz), asynchronous to ``clk``, timed at
       20.0 ns
     - func
   * - ``clk``
     - ``clk``
     - 40.0 ns (25 MHz scan shift)
     - shift

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1, and
``clock_mux`` clocks the APB domain from ``clk``, so every register shifts on
one clock and no lockup latch is needed. While ``test_mode`` is 1 the reset
synchronizers are bypassed, so ``rst_n`` and ``presetn`` reach the registers
straight from their pins and are held inactive during shift.

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through a two-register synchronizer in its
own domain.

A core reset clears every channel (all disabled, no pending marks), the epoch
queue, the result FIFO, the command queue and the configuration registers.
While the core domain is in reset, ``cmd_ready`` and ``res_valid`` are low and
an APB access completes with ``apb_pslverr`` high and no effect.

An APB reset clears the APB slave and its handshake state. The core runs on,
keeps its configuration and finishes any request that it had captured.

.. include:: resets.rst

Test
----

Every register of the function is a scan register in eight chains, stitched
by placement after global placement, with ``scan_en`` buffered as a tree. The
APB domain's registers form one contiguous segment of one chain, so only the
two links at its ends cross domains in ``func``. No chain ends on a
synchronizer's first stage. The spare flip-flops of Late changes are in no
chain. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` behind ``clock_gate``,
with ``scan_en`` on the test enable. The SRAMs are not in the chains.

Power and clock gating
----------------------

The power figure is sign-off's: the routed netlist on the ``workload`` run at
the typical corner, with 6 mW in every SRAM as the requirements state. Release
1.3 reads 104.4 mW in the final revision, and most of what is not the
stated SRAM power is clocking (run 021). Release 1.4 lowers the final
revision's figure to at most 82.0 mW with the function unchanged. The base
revision and base stepping 1 keep their clocking.

Every clock gate is a ``clock_gate`` (``sky130_fd_sc_hd__sdlclkp``, a latch
open while the clock is low and an AND gate) with ``scan_en`` on its test
enable, so that every register and every SRAM clock pin runs while
``scan_en`` is 1. A gate's enable is a named signal that is valid before the
rising edge of the cycle whose edge it passes. The gate is the load
condition of the registers behind it: they load on every edge that it passes,
and hold in every other cycle.

In the final revision:

* **SRAM port clocks.** Each wrapper gates each used port's clock pin with
  the port's select of the same cycle (``port0_enable``, ``port1_enable`` or
  ``enable``) or of the cycle before: the macro sees a rising edge in a
  cycle that reads or writes it and in the cycle after, and the falling
  edges that follow. The macro's word line and write enable are its
  registered select ANDed with the inverted clock, so a clock stopped low
  after an access would hold the word line of the last address on. The
  extra edge registers the deselect first. Port 1 of the 512-word
  macros stays tied off. In the 512-word wrappers the read-data register
  loads only in the cycle after a read (a one-bit ``read_pending`` register
  on the free-running clock), behind a gate with that enable, so a read
  requested in cycle ``t`` is still available in cycle ``t + 2`` and held
  until the port's next read. The sample buffers' read port is selected in
  about 70% of the cycles, so its read-data register stays on ``clk``. The
  flow places each port gate beside its macro's clock
  pin, and the clock tree balances it against the registers that drive and
  capture the macro.
* **Rarely loaded registers on ``clk``.** A group of registers that loads in
  few cycles is clocked through a gate whose enable is the group's load
  condition, named ``*_load`` in its unit: the APB configuration fields and
  the read response on the core side, the command queue entries and the
  per-channel marks, the result data register, the sample packers (one gate
  for each byte lane), the tap operand, the NCO rates, the epoch queue and
  the discriminator's per-channel flags, and the like. A group that loads in
  most cycles stays on its parent clock. So does a group of fewer than about
  eight registers: one gate draws about 2.2 uW and a register's clock pin
  about 3.9 uW, so even one rarely loaded register would pay for its gate,
  but each gate is a branch of its own that the tree must balance, with its
  enable timed against an early clock pin. Run 021 counts 186 such groups
  (513 registers, at most 1.86 mW at their clock pins), which are the main
  power left to recover. The verification plan lists each gate, its enable
  and its group.
* **Clock tree.** The free-running tree is built with fewer levels from a
  plan of sink groups and buffers (Floorplan and power grid, Clock tree).

Gates change neither the clocks nor the modes of Clocks, resets and modes:
``clk`` and ``pclk`` are the only clocks, every gated clock is propagated
through its gate, and sign-off times each gate's enable against the gate's
clock pin.

.. include:: floorplan.rst

RTL freeze
----------

The base revision's RTL is frozen at commit ``d91033d``. The whole sign-off
runs on the routed base (runs 007, 008 and 010) asked for no further RTL
change: their failures were ignored inputs to be listed, port entries missing
from the locked limits, and figures not yet recorded. From here on an RTL change needs a
reason from a report, a review or a failing test.

Since the freeze the base revision's RTL changed only in form: the engine's
codes moved into one include and the two covariance products into one
decode function (commit ``fa496d6``), and its synthesized netlist stayed
byte-identical. The final revision's RTL adds the discriminators under the
``FINAL_REVISION`` define, with the changes that the review of its plan asked
for (findings F3 and F4), and leaves the base revision's netlist unchanged,
which ``make equivalence-signed-off`` proves against run 012.

Release 1.2 makes two RTL changes, in both revisions, and no others. The
epoch queue loses its unused slots (Cell count), and the ``ID`` register
gets the design release and stepping fields, the stepping from four tie
cells (Late changes). The queue change is made because every cell must serve
the function, and the stepping field lets a stepping that changes only the
metal layers report itself. Those two sections are this release's record of
the reasons.

Release 1.5 changes the RTL of every revision for failing tests, in seven
files: the engine's start-count check, first-epoch flag and the final
revision's frequency-valid condition 2 follow the order of the writes to
channel state (Epoch queue), the correlator signals those writes, and the
``ID`` register reads design release 0x15. ``make release-text-1-4`` holds
every other RTL file to release 1.4's text, and ``make
equivalence-signed-off`` holds the base revision's netlist to release
1.5's.

At freeze, 43% utilization on the measured area gives this outline, derived in
the Floorplan and power grid section:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die
     - 3550.28 x 1833.28 um, 6,508,657 um2
   * - Core
     - 3530.04 x 1811.52 um, 6,394,738 um2
   * - Aspect, width over height
     - 1.94 (die), 1.95 (core)
   * - Utilization, SRAMs counted (run 010)
     - 43.7%
