Run 021: where the power goes
=============================

Release 1.4 is to recover power in the final revision on the base's frozen
floorplan, pins, macros and grid, with its function unchanged. This run
measures where the power of release 1.3 goes and ranks what can be
recovered. It changes no RTL, constraint or layout.

We built the three levels at ``e02f7e5`` with ``make gds handoff``. Their
GDS and netlists equal release 1.3's by checksum (base ``fd9193d7…`` and
``6b85c87e…``, final ``304ee1ac…`` and ``a6af5fe0…``, stepping ``296fd3b2…``
and ``84ebe9a7…``). We then ran sign-off's power check on the final and the
base, each with its own folder::

    signoff run signoff/atwater_bf_final.toml --only power -j 4 --out build/signoff/power_final
    signoff run signoff/atwater_bf.toml --only power -j 4 --out build/signoff/power_base

Both passed (434 s for the final) and read 104.41 mW and 105.41 mW, the
release 1.3 figures. The final's ``power/instances.tsv`` is byte-identical
to that of release 1.2's sign-off. The tables below come from::

    make power-analysis REVISION=final POWER_SIGNOFF=build/signoff/power_final THREADS=4
    make power-analysis REVISION=base POWER_SIGNOFF=build/signoff/power_base THREADS=4

which run in about four minutes each (scripts in ``power/``). Figures are
from the final unless a line says otherwise.

Conditions
----------

Sign-off's check runs the ``workload`` case on the routed netlist in
``func`` at the typical corner (tt, 1.80 V, 25 C), with ``clk`` at
12.218 ns and ``pclk`` at 20 ns, parasitics extracted at that corner and
activity from a run without cell delays. Our own count of the same case on
the RTL in the simulator gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Workload
     - Per 1 ms epoch
     - Sustained tracking, per 1 ms
   * - ``clk`` cycles after the core reset
     - 184,712 (2.257 ms)
     - 81,846
     - 81,846
   * - Windows, samples
     - 45, 23,040
     - 19.9, 10,209
     - 20.0, 10,230
   * - Epochs closed, engine runs, results
     - 72 each
     - 31.9
     - 24
   * - Commands
     - 132
     - 58.5
     - not set by the specification
   * - Correlator busy (a channel's slot in progress)
     - 93.0%
     -
     - 99.6%
   * - Engine busy (the sequencer's ``busy``)
     - 6.5%, 167 cycles a run
     -
     - 4.9%
   * - Steering busy (state not idle)
     - 1.5%, 39 cycles a run
     -
     - 1.1%

24 channels are tracked from the first full round at cycle 12,289 (6.7% of
the run) to the end. The workload is therefore close to sustained tracking
for the correlator and the sample buffers, which run about 7% below it
because of the start-up. It holds three epochs per channel (a part and two
whole) in 2.26 ms, so the engine, the steering unit and the result port run
about a third above sustained tracking, and its commands are the start-up
commands and 32 channel-number probes, not a tracking loop. Together these
are a few tenths of a milliwatt either way (the engine and steering draw
3.5 mW in all), so we left the workload as it is.

Power by unit and by class
--------------------------

Every instance of ``power/instances.tsv`` is given to a unit: named
registers and macros by their top-level instance, unnamed logic and repair
buffers to the unit that takes the largest share of their output (42,761
cells, 4.23 mW; 1,297 of them feed more than one unit), clock-tree cells and
gates to their clock. The rows add up to sign-off's figure exactly. SRAM is
the macros' Liberty power, included in the total. The stated 6 mW of each
SRAM (54 mW) is added by sign-off and is not in these rows.

.. list-table:: mW, final (base in the last column)
   :header-rows: 1

   * - Unit
     - Internal
     - Switching
     - Leakage
     - Total
     - of it SRAM
     - Base total
   * - Sample buffers (4 SRAMs)
     - 13.063
     - 0.390
     - 0.038
     - 13.491
     - 12.614
     - 13.442
   * - Correlator
     - 5.626
     - 2.348
     - 0.000
     - 7.974
     -
     - 7.966
   * - Tap access (3 SRAMs)
     - 7.368
     - 0.080
     - 0.053
     - 7.501
     - 6.836
     - 7.500
   * - Channel state (1 SRAM)
     - 2.386
     - 0.052
     - 0.018
     - 2.456
     - 2.278
     - 2.441
   * - RLS engine
     - 2.908
     - 0.452
     - 0.000
     - 3.360
     -
     - 2.967
   * - Covariance SRAM and top level
     - 2.380
     - 0.024
     - 0.018
     - 2.421
     - 2.278
     - 2.411
   * - Command input, APB registers, sample input
     - 3.522
     - 0.085
     - 0.000
     - 3.607
     -
     - 3.594
   * - Result output, steering
     - 0.431
     - 0.073
     - 0.000
     - 0.504
     -
     - 0.465
   * - Clock ``clk`` tree and gates
     - 3.465
     - 5.521
     - 0.000
     - 8.986
     -
     - 10.501
   * - Clock ``pclk`` tree
     - 0.048
     - 0.062
     - 0.000
     - 0.110
     -
     - 0.122
   * - Total (sign-off, less 54 mW stated)
     - 41.197
     - 9.086
     - 0.127
     - 50.410
     - 24.006
     - 51.409

.. list-table:: By cell class, mW (the class is read from Liberty)
   :header-rows: 1

   * - Class
     - Final
     - Sign-off's figure
     - Base
   * - Sequential (flip-flops; 11.74 mW of it at their clock pins)
     - 13.081
     - 13.081
     - 12.699
   * - Combinational
     - 4.228
     - 4.228
     - 4.082
   * - Clock (tree buffers, inverters, gates)
     - 9.096
     - 9.096
     - 10.624
   * - Macros, Liberty
     - 24.006
     - 78.006 with 54 stated
     - 24.004

Leakage is 0.127 mW, all but 0.2 uW of it in the SRAMs, and internal power
is 82% of the total. Most of the 50.4 mW is clocking: the SRAM clock pins
draw 23.86 mW, the register clock pins 11.74 mW and the clock tree 9.10 mW,
44.7 mW together.

SRAMs
-----

Each SRAM Liberty (the kit's file, and sign-off's run-time copy, which
differs only in the ``dout`` timing type) gives each clock pin one
``internal_power`` group per ``when`` condition, every one with the same
``rise_power`` and ``fall_power``: 13.8084 pJ on ``clk0`` and ``clk1`` of the
32x512 and 9.5895 pJ on those of the 32x256. The conditions cover every
state of ``csb`` and ``web``, so in this view a deselected port costs what
an access costs, and only a stopped clock saves. The clock pins toggle
163.69 million times a second (both edges at 81.84 MHz), which gives
2.2603 mW for a 32x512 (its ``clk1`` is tied low in ``sram_512x32``) and
3.1395 mW for a 32x256 (both ports clocked). With leakage (17.7 and 9.5 uW)
these equal every macro's row of ``instances.tsv`` within 0.1%.

.. list-table:: Cycles of each port on the workload (184,712 in all)
   :header-rows: 1

   * - Port
     - Read, used
     - Read, unused
     - Write
     - Deselected
     - Clock stopped
   * - Sample buffer (each of 4), port 0
     - 0
     - 0
     - 5,760
     - 178,952
     - 0
   * - Sample buffer (each of 4), port 1
     - 129,311
     - 4
     - 0
     - 55,397
     - 0
   * - Tap memory (each of 3), port 0
     - 8,464
     - 0
     - 8,656
     - 167,592
     - 0
   * - Channel state, port 0
     - 6,402
     - 24
     - 4,712
     - 173,574
     - 0
   * - Covariance, port 0
     - 816
     - 384
     - 1,224
     - 182,288
     - 0
   * - Port 1 of the five 32x512
     - 0
     - 0
     - 0
     - 0
     - 184,712

A read is used when its consumer takes the word (the correlator's
accumulate stage, the tap read-modify-write or the engine's capture, the
requester's capture strobe, the engine's covariance capture or the
discriminator's stored prompt). The unused reads are the 24 first runs after
a start, which begin from a reset covariance, and four sample reads cut by
the end of the run. The ``csb`` transitions of all 18 select pins in our
count equal those of sign-off's activity.

If each port's clock ran only in the cycles that select it, the Liberty
power of the SRAMs would fall by 18.45 mW of 24.01 (``sram_gating.csv``):
2.05 mW for each tap memory, 2.12 for the channel state, 2.23 for the
covariance and 1.99 for each sample buffer (1.52 on its write port, 0.47 on
its read port, which is selected 70% of the time). The stated 6 mW per SRAM
is a fixed part of the figure and is left out of every saving here.

A stopped macro clock asks this of timing (``make power-analysis`` writes
``sram_timing_slow.csv`` and ``_fast.csv`` from the routed final):

* The macro clock pins sit at the leaves of the ``clk`` tree, 3.78 to
  3.98 ns after the port at ss and 1.39 to 1.45 ns at ff. A gate in front of
  each pin adds its own delay, which the tree builder must balance against
  the capture registers.
* The half-cycle reads (``dout`` after the falling edge, captured at the
  next rising edge) have 3.76 ns of setup slack at worst (channel state), so
  the gate's delay on the falling edge costs little.
* The select, address and data pins move from the free-running clock to
  the gated one. Setup into them gains the gate's delay (worst today
  +0.88 ns into the early tap memory at ss), and hold loses it (worst today
  +0.14 ns into sample buffer 3 at ff, +0.32 to +0.44 ns into the tap
  memories).
* The gate's enable is the port select one cycle early in the same path,
  so the tap memories' select paths, the tightest, set the enable's timing.

Clock
-----

.. list-table:: Branches of ``clk`` and ``pclk``
   :header-rows: 1

   * - Branch
     - Enable duty
     - Tree cells
     - Levels
     - Wire, mm
     - Registers
     - Tree, mW
     - Share of clock power
   * - ``clk``, free-running
     -
     - 619
     - 7 to 15
     - 67.3
     - 2,848 and 13 SRAM pins
     - 7.913
     - 87.0%
   * - ``pclk``
     -
     - 10
     - 3
     - 1.3
     - 79
     - 0.110
     - 1.2%
   * - Correlator accumulator gate
     - 0.705
     - 57
     - 12
     - 7.9
     - 384
     - 0.588
     - 6.5%
   * - Engine datapath gate
     - 0.066
     - 299
     - 13
     - 44.9
     - 3,328
     - 0.412
     - 4.5%
   * - Steering datapath gate
     - 0.016
     - 33
     - 13
     - 5.7
     - 389
     - 0.013
     - 0.2%
   * - 24 other gates (correlator close, dump and hold, steering vector and
       four attitude gates, 16 result slots)
     - 0.000 to 0.006
     - 9 to 52 each
     - 12 to 13
     -
     - 64 to 384 each
     - under 0.01 each
     - 0.6% together

Every gate's enable duty in our count equals the rate of its gated clock
in sign-off's activity over that of ``clk``. Per unit, the registers behind
a gate are: steering 97.5%, result output 92.9%, engine 86.0%, correlator
60.2%, and none in the sample input, sample buffers, tap access, channel
state, command input, APB registers and top level. The base's free-running
tree is larger (648 cells, 9.41 mW against 7.91 mW), which outweighs the
final's larger engine and gives the base its extra 1.0 mW.

On the free-running ``clk`` 223 register groups (2,065 bits) change in
under 5% of the cycles. Their clock pins draw 7.38 mW (7.55 mW with the
``pclk`` groups). A change duty is a lower bound of the load duty.

.. list-table:: Largest rarely changing groups on ``clk``
   :header-rows: 1

   * - Group
     - Bits
     - Change duty
     - Clock pins, mW
   * - ``u_apb_config.u_apb_registers.lever_arm_fields``
     - 192
     - 0.0000
     - 0.741
   * - ``u_sample_input.packers``
     - 128
     - 0.016
     - 0.416
   * - ``u_result_output.res_data``
     - 64
     - 0.001
     - 0.247
   * - ``u_command_input.queue_0`` to ``queue_3`` and ``input_entry``
     - 5 x 57
     - 0.0004
     - 0.185 each
   * - ``u_tap_access.operand``
     - 48
     - 0.024
     - 0.156
   * - ``initial_covariance``, ``covariance_limit``
     - 32 each
     - 0.0000
     - 0.12 each
   * - SRAM read-data registers of the taps, channel state and covariance
     - 32 each
     - 0.002 to 0.024
     - 0.104 each

By unit (both clocks), the rarely changing groups' clock pins draw 1.98 mW in the engine
(outside its gated datapath), 1.38 mW in the command input, 1.32 mW in the
APB registers, 1.08 mW in the correlator, 0.64 mW in the sample input and
0.55 mW in tap access.

Idle toggling
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Input toggles in idle cycles
     - Estimated cost, mW
   * - Engine multipliers, between runs
     - 0 of 529,954 (the datapath clock is gated)
     - 0
   * - Engine reciprocal
     - 97.8% (its input is the accumulator, re-normalized on every
       accumulate, and used only at two steps)
     - 0.11
   * - Correlator accumulators, despread, wipe-off, between channels
     - 3.1%, 1.0%, 0.1%
     - 0.05
   * - Steering multiplier and sine index, between epochs
     - 5.2%, 2.5%
     - 0.001

The cost is the unit's combinational power times the stage's share of the
unit's input toggles times the idle share, so it is rough.

Candidate fixes
---------------

None is applied here. Savings are from these tables (``candidates.csv``),
against 104.4 mW.

.. list-table::
   :header-rows: 1
   :widths: 4 22 10 30 34

   * - Rank
     - Fix
     - Saving
     - Change
     - Risk, and how the bench would see a fault
   * - 1
     - Gate each SRAM port's clock with its select (13 gates, in the two
       wrappers)
     - 18.4 mW (17.7%)
     - RTL of ``sram_256x32`` and ``sram_512x32``; the clock tree balances
       the gated pins
     - Hold into the macro pins (+0.14 ns worst at ff today) shrinks by the
       gate delay, so hold repair near the sample buffers; the enable takes
       the select path's timing (+0.88 ns at ss into the early taps); the
       gate's test enable on ``scan_en`` keeps shift as it is. No change to
       the 220-cycle bound, the floorplan or the spares. A missed edge loses
       a read or write, which every case's beats and gate-level runs show.
       The saving exists only as far as the Liberty's deselect-blind energy
       is true of the macro.
   * - 2
     - Put the rarely changing groups on ``clk`` behind clock gates
     - up to 6.9 mW at the clock pins and about 3.2 mW of leaf buffers
     - Synthesis settings for groups that have a load enable (clock gate
       inference with the kit's gate and ``scan_en`` on its test pin); RTL
       enables for those that load every cycle (the SRAM read-data
       registers)
     - Each gate's enable must arrive before the rising edge, on paths with
       +0.85 ns of setup slack at worst; extra tree levels; every inferred
       gate needs ``scan_en`` on its test pin or the chains stop shifting
       (``make scan-shift`` sees it); sign-off's ``rtl`` proof must follow
       the gated registers. A wrong enable loses a load, which the
       ``registers``, ``commands`` and workload cases see.
   * - 3
     - Rebuild the free-running ``clk`` tree after fix 2 with fewer levels
     - not estimated from these figures (tree 7.9 mW, 7 to 15 levels)
     - Clock tree settings
     - Skew and hold at every register; the timing checks see it, the bench
       cannot.
   * - 4
     - Hold the reciprocal's input when the engine does not use it, and the
       correlator's datapath between channels
     - 0.17 mW
     - RTL of the engine and correlator
     - Adds an enable in the engine's datapath; a wrong hold gives wrong
       weights, which every beat comparison shows.

What the figures rest on, and what they leave out:

* The typical corner, the SRAMs' typical Liberty and the stated 6 mW, so
  all are estimates. The Liberty charges an SRAM the same whatever its
  selects say. If the real macro draws less when deselected, fix 1 saves
  less.
* Activity from a run without cell delays: glitches are not counted.
* The savings leave out the enable logic of new gates and the tree below
  them, and fix 2 uses the change duty, so it is an upper bound.
* The workload's shares, which differ from sustained tracking by a few
  percent in the correlator and a third in the engine and steering unit.
* Base stepping 1 was not analysed. It is taped out and does not change.

Check of the scripts
--------------------

Each table script was run once on a bad input and stopped with one line:
a sign-off power table with a renamed column, an entry that is not a
number, a cell raised by 1 mW (the rows no longer add up), a figure missing
from ``report.json``, an empty clock-trace folder, a cut activity line, an
SRAM Liberty with 10% more clock energy, a monitor printout with a line
removed or given twice, and a candidate table without its duty column.
