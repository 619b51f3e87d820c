Floorplan and power grid
------------------------

The block is a flat rectangle with every signal pin on its south edge and the
supply fed from its west and east edges. Two rows of SRAMs divide the core into
three bands of standard cells: the pin band along the south edge, the middle
band between the rows, and the narrow strips of the channels. The floorplan
script places every macro and pin by query, so it holds for both revisions.

Outline
~~~~~~~

We count utilization as standard cells (taps, scan, repair buffers and ties
included) plus SRAMs, over the core area, as the placement tools report it.
The nine SRAMs cover 2.186 mm2. At the placement of the full RTL with timing
repair (run 002) the standard cells took 0.576 mm2, so 43% needs a core of

    (0.576 + 2.186) mm2 / 0.43 = 6.42 mm2

The height is fixed by the SRAM grid rule. A macro routes cleanly when its top
edge lies 0.8 um above a multiple of 6.9 um from the die origin, and row 2 is
flush with the north edge, so the core top must meet that rule and also be a
whole number of 2.72 um rows from the origin. Near the plan's height of 1.76 mm
the only such point is 1822.4 um (264 x 6.9 + 0.8, and 670 rows). With the
core starting at 10.88 um the core is 1811.52 um tall, and a width of
3530.04 um (7,674 sites) gives the area.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die
     - 3550.28 x 1833.28 um
   * - Core
     - 3530.04 x 1811.52 um, from (10.12, 10.88) um, 6.395 mm2
   * - Aspect (width over height)
     - 1.95
   * - Utilization, SRAMs counted (run 002, placed)
     - 43.2%
   * - Utilization of the area the SRAMs leave, cells alone (run 002)
     - 13.7%
   * - The same two after routing (run 006)
     - 43.5% and 14.2%

The second figure is what counting standard cells alone gives. It cannot reach
the 43% band on any outline that holds the SRAMs with their channels, so we
report it beside ours at every placement and hold neither revision to it. The
final revision adds about 3,000 cells, which moves our figure to about 44% on
the same outline. The floorplan check accepts 42% to 46% on our count and 10%
to 18% on the other.

Bands and macro rows
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Band, south to north
     - y (um)
     - Height (um)
     - Contents
   * - Pin band
     - 10.88 to 253.56
     - 242.7
     - result FIFO (west), sample input under the sample buffers, command
       input, APB configuration (east)
   * - Row 1
     - 253.56 to 670.10
     - 416.54
     - ``u_sample_buffer_0`` to ``_3``, ``u_covariance`` at the east end
   * - Middle band
     - 670.10 to 1405.86
     - 735.76
     - correlator and tap access (west and centre), RLS engine and steering
       (east), channel state arbiter
   * - Row 2
     - 1405.86 to 1822.40
     - 416.54
     - ``u_tap_early``, ``u_tap_prompt``, ``u_tap_late``, ``u_channel_state``

Both rows share the top edge of their tallest macro, 670.1 um (97 x 6.9 + 0.8)
for row 1 and the core top for row 2, so every SRAM top edge meets the grid
rule. The sample buffers are 19 um shorter than the covariance memory and sit
with their bottom edges at 272.6 um.

.. list-table:: Macro placement (lower left corner)
   :header-rows: 1

   * - Instance
     - Orientation
     - x (um)
     - y (um)
   * - ``u_sample_buffer_0.u_memory.u_macro``
     - R0
     - 250.24
     - 272.60
   * - ``u_sample_buffer_1.u_memory.u_macro``
     - R0
     - 790.28
     - 272.60
   * - ``u_sample_buffer_2.u_memory.u_macro``
     - R0
     - 1330.32
     - 272.60
   * - ``u_sample_buffer_3.u_memory.u_macro``
     - R0
     - 1870.36
     - 272.60
   * - ``u_covariance.u_macro``
     - MX
     - 2737.46
     - 253.56
   * - ``u_tap_early.u_macro``
     - R0
     - 250.24
     - 1405.86
   * - ``u_tap_prompt.u_macro``
     - R0
     - 993.60
     - 1405.86
   * - ``u_tap_late.u_macro``
     - R0
     - 1736.96
     - 1405.86
   * - ``u_channel_state.u_memory.u_macro``
     - R0
     - 2480.32
     - 1405.86

The placement follows the data flow:

* The sample buffers sit side by side above the pin band. Port 0 faces the
  packers in the pin band below, and port 1 faces the correlator in the middle
  band above.
* ``u_covariance`` is mirrored (MX) so its port 0 faces north, toward the RLS
  engine in the east of the middle band. It is the only macro that is not R0.
* The tap memories and the channel-state memory form row 2 against the north
  edge, with port 0 facing south into the middle band. Their north faces hold
  only the pins of the unused port 1, which are tied from the channels.
* The tap memories are in the west, above the correlator and tap access, and
  the channel-state memory in the east, between the correlator and the engine
  and steering units that share it.
* A 240 um gap is left west of both rows. The results leave from the west end
  of the south edge, and the engine's result bus runs west along the middle
  band and down this gap to the result FIFO.

Channels and keep-outs
~~~~~~~~~~~~~~~~~~~~~~

The 512-word macros carry port-0 pins on their west face and port-1 pins on
their east face, so every macro keeps a channel of at least 60 um on both
sides, and none is flush with the west or east core edge. Macros are placed on
the site grid, which makes the channels 60.26 um wide. The other gaps are
larger: 387 um between ``u_sample_buffer_3`` and ``u_covariance``, 120 um east
of ``u_covariance`` and 377 um east of ``u_channel_state``.

* Rows are cut 10 um around every macro, so no cell crowds the macro pins.
* Each 60 um channel between two macros of a row carries a soft placement
  blockage. Global placement then leaves the channels for the wires that enter
  the macros, and legalization may still put buffers and ties there.
* Taps (``sky130_fd_sc_hd__tapvpwrvgnd_1``) are placed every 14 um in every
  row piece.

Pins
~~~~

All 268 signal pins are on met2 on the south edge, in the order of the port
table in the interface document, from ``res_valid`` at the west end to
``scan_out[0]`` at the east end. Buses run from their highest bit in the west,
so ``smp_data[31]`` is the westmost sample pin and ``smp_valid`` lies east of
``smp_data[0]``. The pins are spread at an even pitch of 13.07 um between
points 20 um inside the core corners, each on a met2 track.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - x (um)
     - Lies under
   * - Results
     - 66
     - 30 to 880
     - the west gap and ``u_sample_buffer_0``
   * - Samples
     - 33
     - 893 to 1311
     - ``u_sample_buffer_1``
   * - ``clk``, ``rst_n``
     - 2
     - 1324 to 1337
     -
   * - Commands
     - 66
     - 1350 to 2213
     - ``u_sample_buffer_2`` and ``_3``
   * - APB
     - 83
     - 2226 to 3298
     - the east of the pin band, under ``u_covariance``
   * - Test
     - 18
     - 3311 to 3520
     - the east end

The eight scan chains start and end next to the test pins. Each chain takes
one sector of the die as seen from those pins, runs out along one half of it
and returns along the other, so both of its ends lie near the pins.

Power grid
~~~~~~~~~~

The grid has three levels:

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch per net (um)
   * - met1
     - rails along the cell rows
     - 0.48
     - 5.44
   * - met4
     - vertical straps over the standard-cell areas, joined to the rails
     - 1.6
     - 54.28
   * - met5
     - horizontal straps across the whole die, joined to the met4 straps and,
       by via4, to the met4 sides of every SRAM ring
     - 3.2
     - 54.4

Signals use met1 to met4 only. The supply pins are the 4 um ends of the met5
straps on the west and east die edges, 33 straps and 66 pins for each of VPWR
and VGND. The SRAM supplies ``vccd1`` and ``vssd1`` join VPWR and VGND.

The drop limit is 3% of 1.8 V on each rail, 54 mV, with 6 mW in every SRAM.
The SRAMs then draw 54 mW. With its clock tree built (run 005), the logic
drew 68 mW at the typical corner with every net toggling at 0.1 per cycle, so
the block draws about 122 mW. We size the grid for 150 mW, 83 mA per rail,
taken as spread evenly over the core.

Each met5 strap is fed at both ends and loses the most at its middle. With
``N = H / p`` straps of one net over the core height ``H``, each strap of width
``w`` and length ``L`` carries ``I / N`` and drops

    dV = (I / N) x (rho L / w) / 8 = I rho L p / (8 w H)

With ``rho`` = 0.0285 ohm per square for met5, L = 3550 um and H = 1812 um:

.. list-table::
   :header-rows: 1

   * - met5 width, pitch (um)
     - Drop (mV)
     - Share of 1.8 V
   * - 1.6, 54.4
     - 19.8
     - 1.1%
   * - 3.2, 54.4
     - 9.9
     - 0.55%
   * - 3.2, 108.8
     - 19.8
     - 1.1%

The met4 straps collect the current of a 54.28 um column and carry it at most
27 um to the nearest met5 strap, which costs under 10 uV, and the met1 rails
lose under 10 uV between met4 straps, at the 12.7 mA per mm2 that the logic
draws. The met5 span therefore sets the drop. We take 3.2 um at 54.4 um: it
leaves the drop at a fifth of the limit, so the estimate of the logic power may
be off by a factor of five, and met5 carries no signals to give up. At the
feed points each strap end carries 1.3 mA, 0.4 mA per um of width, against the
10.2 mA per um that the technology allows on met5. The met4 straps take 6% of
the met4 tracks over the standard cells.

The layout tool's own analysis of the routed layout (run 006), fed only at
the strap ends, with 6 mW in every SRAM and the logic at a toggle rate of 0.1
(121 mW in all), gives a worst drop of 11.7 mV (0.65%) on VPWR and 11.5 mV
(0.64%) on VGND. Both figures rest on the SRAMs' typical view and on an
assumed activity, so they are estimates. The drop is judged by sign-off's ir
check at the same feed points, which has not been run yet.

Clock tree
~~~~~~~~~~

``clk`` enters at its pin in the middle of the south edge and clocks 8,722
registers and 13 SRAM clock pins (``clk0`` of every SRAM and ``clk1`` of the
four sample buffers). Two thirds of the registers sit behind the 23 clock
gates, which are instances of ``clock_gate`` (``sky130_fd_sc_hd__sdlclkp``).
The APB registers take ``pclk`` or, in test mode, ``clk`` through
``u_apb_clock_mux``, and have a branch of their own behind it.

.. list-table:: Gated branches
   :header-rows: 1

   * - Gate
     - Registers
   * - ``u_rls_engine.u_datapath_clock_gate``
     - 2,815
   * - ``u_correlator.u_accumulators`` (accumulate, close and dump)
     - 3 x 384
   * - ``u_steering.u_datapath_gate``
     - 389
   * - ``u_correlator.u_despread.u_hold_gate``
     - 211
   * - ``u_steering.u_attitude.u_active_gate``
     - 144
   * - ``u_steering.u_vector_gate``
     - 128
   * - ``u_steering.u_attitude`` shadow gates
     - 3 x 48
   * - ``u_result_output`` FIFO entry gates
     - 12 x 64

The RLS datapath branch sets the depth of the tree. Its registers cover the
east of the middle band, and the gate is reached about 1.8 ns after the pin
at ss with its registers 2.1 ns later. Every other branch is balanced to
that arrival.

The tree is built with these settings:

* ``sky130_fd_sc_hd__clkbuf_16`` at the root and clkbuf_4, _8 and _16 in the
  tree.
* Leaf clusters of at most 20 sinks within 80 um. With the builder's own
  clusters, about 12 registers to a leaf buffer, the tree was four levels
  deeper (run 009).
* A skew bound of 0.24 ns. Registers on port paths must lie within 2% of the
  period (0.244 ns) or 300 ps of the mean arrival, and the bound keeps the
  whole tree inside the tighter figure. With 0.15 ns and the same clusters
  the tree was 0.5 ns longer.
* The non-default rule (double width and spacing) on the root nets only. On
  half of the levels it took global routing capacity and gave no shorter
  delay.

The SRAMs stay on the builder's macro tree, balanced to the registers. Their
read data leaves after the falling edge and is captured by the wrapper
registers at the next rising edge, which leaves 3.7 ns of setup at ss in
the flow's timing. The writes into them keep 1.3 ns, and their inputs meet
hold after repair. An offset of the SRAM clock would move slack from the
writes to the reads, which do not need it. Clocking them one stage early
saved 8 of 1,118 hold buffers (run 009). The tree step lists each SRAM clock pin against the register mean in
``cts_sram_clocks.rpt``. In run 009 every pin was within 0.08 ns of it at the
tree step and within 0.27 ns after routing.

The builder balances the gated branches against the free ones. At the tree
step of run 009 the mean arrival of every gated group lay between 3.94 and
4.04 ns, against 3.96 ns for all registers. No branch is delayed on purpose.
The worst setup paths run from the RLS control registers into the datapath
branch with 0.7 ns to spare, and the worst hold paths are the scan links
between FIFO entries, which repair covers.

.. list-table:: Tree figures, run 009
   :header-rows: 1

   * - Figure
     - Value
   * - Levels, root to register
     - 9 to 13
   * - Clock buffers
     - 1,360
   * - Mean ``clk`` latency at ss, tt, ff, by sign-off (ns)
     - 3.871, 2.155, 1.439
   * - Clock skew, the sign-off command's ``clock_skew_ns`` (ns)
     - 0.387
   * - Port skew, the sign-off command's ``port_skew_ns`` (ns)
     - 0.242
   * - Clock slew at typical, by sign-off (ps)
     - 103
   * - Clock power at typical, activity 0.1 (mW)
     - 9.5

The final revision's tree is built with the same settings on the frozen
floorplan. It clocks 9,540 registers. Its result FIFO has 16 entry gates of
64 registers (1,024), so there are 27 clock gates, and most of the discriminator's
registers sit behind the RLS datapath gate, the branch that already set the
depth of the tree.

.. list-table:: Tree figures of both revisions, by sign-off
   :header-rows: 1

   * - Figure
     - Base, run 012
     - Final, run 013
     - Final with the epoch guard, run 015
   * - Clock gates
     - 23
     - 27
     - 27
   * - Clock buffers
     - 1,361
     - 1,460
     - not counted
   * - Mean ``clk`` latency at ss, tt, ff (ns)
     - 3.871, 2.155, 1.439
     - 4.349, 2.418, 1.614
     - 4.172, 2.311, 1.532
   * - Clock skew, the sign-off command's ``clock_skew_ns`` (ns)
     - 0.387
     - 0.360
     - 0.372
   * - Spread of ``clk`` insertion delay over all clock sinks at ss,
       ``make check-targets`` (ns)
     - 0.77
     - 0.83
     - 0.79
   * - Port skew, the sign-off command's ``port_skew_ns`` (ns)
     - 0.242
     - 0.224
     - 0.206
   * - Clock slew at typical (ps)
     - 103
     - 99
     - 122
   * - Clock power on the workload, typical (mW)
     - 9.3
     - 10.9
     - 9.1

Release 1.4 gates the final revision's SRAM port clocks and 59 rarely
loaded register groups (Power and clock gating), which gives the tree 104
gates, and builds it with larger leaf clusters. The depth of the old tree
came from two things. The RLS datapath branch is reached about 1.8 ns after
the pin and its 2,815 registers 2.1 ns later, and the builder balances every
other branch to that arrival, so the free-running registers get the same
insertion delay through more levels. And leaf clusters of 20 sinks within
80 um gave about 8.6 sinks a leaf buffer, joined in twos to fours up to the
root across a 3.5 mm die. Larger clusters take out leaf buffers and a level,
but their edges are slower, so the tree also gets a bound of 0.25 ns on the
slew at the sinks (at ss, aimed at four fifths of it).

.. list-table:: Final revision's tree settings, run 023
   :header-rows: 1

   * - Figure
     - 20 within 80 um
     - 40 within 150 um
     - 40 within 150 um, slew bound
     - 40 within 120 um, slew bound (release 1.4)
   * - Leaf buffers, tree step
     - 1,295
     - 622
     - 671
     - 847
   * - Latency at the tree step, ss (ns)
     - 4.11 to 4.59
     - 3.43 to 3.75
     - 3.87 to 4.20
     - 3.56 to 3.86
   * - Clock slew at tt, sign-off (ps, at most 150)
     - not run
     - 161 (fails)
     - 133
     - 130
   * - Port skew, sign-off (ns)
     - not run
     - 0.248
     - 0.515 (fails)
     - 0.246
   * - Setup slack at ss, sign-off (ns)
     - not run
     - +0.748
     - +0.899
     - +0.982
   * - Power on the workload, sign-off (mW)
     - 77.08
     - 76.24
     - 76.38
     - 76.56

The first column is the gated netlist before review case P3 added an edge
after each SRAM access, and the others are after it. The SRAM port gates
stand within 25 um of their clock pins (``cts_sram_clocks.rpt``), and the
builder balances the gated pins against the registers that drive and
capture the macros. The base revision and its stepping keep their tree.
Run 023 gives the tree by branch, with insertion delay and skew at ss and
ff from ``make power-analysis``.

The two skew rows measure different things. The sign-off command's
``clock_skew_ns`` is the figure of its ``clocks`` check, and its help gives
the name and no formula. ``make check-targets`` reads
``report_clock_latency -clock clk`` on the routed slow-corner SPEF and
reports the latest minus the earliest insertion delay over every clock sink
that the report lists, which is the wider figure. The 0.77 and 0.83 ns of
the base and final columns are what ``make check-targets`` printed on the
builds of release 1.0 (run 014). Neither figure has a bound in the specification.

Late changes
------------

Release 1.2 prepares both revisions for a next stepping that changes only the
metal layers. Three changes serve that: a fabric of spare cells placed with
the logic, a stepping field in the ``ID`` register that a metal change can
set (see APB registers in the Atwater-BF interface document), and an epoch
queue of 24 slots (see Cell count). The outline, pins, macros
and power grid stay as frozen.

Layers
~~~~~~

A metal-only change leaves every base layer of the GDS as it was and may
change the layers from mcon upward. The layer and datatype numbers below are
those of the kit's KLayout layer properties for sky130A.

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS layer/datatype
     - Class
   * - nwell (dnwell under the SRAMs)
     - 64/20 (64/18)
     - base
   * - diff, tap
     - 65/20, 65/44
     - base
   * - poly
     - 66/20
     - base
   * - nsdm, psdm, hvtp (implants)
     - 93/44, 94/20, 78/44
     - base
   * - npc
     - 95/20
     - base
   * - licon1
     - 66/44
     - base
   * - li1
     - 67/20
     - base
   * - mcon
     - 67/44
     - metal
   * - met1, via
     - 68/20, 68/44
     - metal
   * - met2, via2
     - 69/20, 69/44
     - metal
   * - met3, via3
     - 70/20, 70/44
     - metal
   * - met4, via4
     - 71/20, 71/44
     - metal
   * - met5
     - 72/20
     - metal

The pin and label datatypes of a layer (li1 pin 67/16, for example) belong
to its class. A change is shown to be metal-only when a KLayout XOR of the
base layers between the new GDS and the old one is empty. Layer number 67
holds both li1 and mcon, so the XOR must select layers by number and
datatype. A selection by number alone would report every contact that the
change moved as a base-layer difference.

Cell mix
~~~~~~~~

A cluster holds one cell of each kind below, in two adjacent rows of about
26 um. Its instances are named ``spare_NNN_KIND`` with the cluster number and
the kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Use in a fix
   * - ``tie``
     - ``sky130_fd_sc_hd__conb_1``
     - Tie high and low. Its low output holds every input of the cluster.
   * - ``inv``
     - ``sky130_fd_sc_hd__inv_2``
     - Inverter
   * - ``nand2``
     - ``sky130_fd_sc_hd__nand2_2``
     - 2-input NAND
   * - ``nor2``
     - ``sky130_fd_sc_hd__nor2_2``
     - 2-input NOR
   * - ``a21oi``
     - ``sky130_fd_sc_hd__a21oi_2``
     - AND-OR-invert, one more term into a condition
   * - ``o21ai``
     - ``sky130_fd_sc_hd__o21ai_2``
     - OR-AND-invert
   * - ``mux2``
     - ``sky130_fd_sc_hd__mux2_2``
     - 2:1 multiplexer
   * - ``xor2``
     - ``sky130_fd_sc_hd__xor2_2``
     - XOR for a comparison bit
   * - ``sdfrtp``
     - ``sky130_fd_sc_hd__sdfrtp_1``
     - Scan flip-flop with asynchronous reset, as the design's reset registers
   * - ``sdfxtp``
     - ``sky130_fd_sc_hd__sdfxtp_1``
     - Scan flip-flop without reset, as most of the design's registers
   * - ``buf``
     - ``sky130_fd_sc_hd__buf_4``
     - Buffer for a longer connection
   * - ``delay``
     - ``sky130_fd_sc_hd__dlygate4sd3_1``
     - Delay buffer for a hold fix, the cell that hold repair uses

The tie cell keeps one free site on each side, as the ties of the logic do,
for the npc.2 rule beside some cells.

Count and spread
~~~~~~~~~~~~~~~~

The fabric has 169 clusters, 2,028 cells, which is about 4% by count of the
placed standard cells without taps and fill. A fix of the next stepping is
expected to need a handful of gates and flip-flops in one unit. A cluster
within reach of every unit gives it that without long wires. The clusters
cover about 0.024 mm2, under 0.4% of the core.

The clusters stand on horizontal lines, and alternate lines of a band are
staggered by half their pitch. The correlator and the engine fill the middle
band between x = 950 and 2650 um, and that part gets a dense grid. The rest
of the standard-cell area gets a sparse one.

.. list-table::
   :header-rows: 1

   * - Band
     - Lines, y (um)
     - x pitch (um)
     - Clusters
     - Cells
   * - Middle band, x 950 to 2650 um (correlator, RLS engine, steering)
     - 730 to 1330, every 120
     - 100
     - 102
     - 1,224
   * - Middle band, west and east of that
     - 790, 1030, 1270
     - 240
     - 22
     - 264
   * - Pin band (result FIFO, sample input, command input, APB)
     - 70, 190
     - 240
     - 29
     - 348
   * - Gaps of row 1 (west, between ``u_sample_buffer_3`` and
       ``u_covariance``, east of ``u_covariance``)
     - 350, 550
     - 240
     - 5
     - 60
   * - Gaps of row 2 (west, east of ``u_channel_state``)
     - 1500, 1700
     - 240
     - 5
     - 60
   * - Channels between macros, one halfway up each
     - 471, 1614
     - one a channel
     - 6
     - 72

No cluster stands in the 10 um halos around the macros. A site on a line that
falls on a halo, a blockage or a tap slides at most 20 um east, and is
dropped when no room is found there. The channels carry soft placement
blockages, so global placement leaves them to the wires, but legalization
puts buffers and ties there, so each channel gets one cluster at its west
side, halfway up.

The fabric check measures the straight distance from the centre of every
function cell (taps, fill and spares aside) to the nearest cluster centre
and holds it to a bound for each band: 150 um in the pin band, 190 um in the
middle band and 250 um in the macro rows, their gaps and channels. The
largest distances in the routed layouts of run 017 are 136, 171 and 231 um.
The farthest cells are ties of the SRAMs' unused pins in the channels and
cells just under row 2. In the dense part of the middle band no function
cell is farther than about 100 um from a cluster.

The engine's registers lie between x = 1,520 and 2,590 um (5th and 95th
percentile in the final revision), inside the dense part. A dense part taken
on to x = 2,800 um put clusters among the engine's multiplier and lost about
0.1 to 0.25 ns of setup slack on its paths in both revisions (run 017), so
the dense part ends at 2,650 um.

Tie-offs and exclusions
~~~~~~~~~~~~~~~~~~~~~~~

Every input of every spare cell is tied to its cluster's tie low output (net
``spare_NNN_low``). Every output is left open, and so is the tie cell's high
output. The flip-flops are tied the same way, on clock, data, scan input,
scan enable and reset (``CLK``, ``D``, ``SCD``, ``SCE``, ``RESET_B``). As a
result:

* the spare flip-flops are off the clock tree, since their clock pins sit on
  the tie net and never on ``clk``;
* they are outside the scan chains, because scan insertion converts the
  design's own flip-flops to scan flip-flops before the spares are placed, and
  the stitch after global placement links only the registers that it
  converted, never a cell named ``spare_*``;
* the ``sdfrtp`` is held in reset with Q at 0, and the ``sdfxtp`` powers up
  unknown and never changes, since its clock never rises.

The timer sees the tie cell's constant on every spare input, the clock pins
included, so a spare flip-flop has no clock and no timing check, and the
placement's check of the constraints finds no unconstrained endpoint among
the spares. This is safe in scan shift and in the four-state run. No spare moves while
the chains shift, and no function cell reads a spare output, so the unknown
Q of an ``sdfxtp`` reaches no control output.

Placement
~~~~~~~~~

The clusters are placed as fixed cells before global placement, from the
spare table, ``floorplan/spare_cells.csv``. ``scripts/spare_fabric.py``
writes the table from the base floorplan (``make spare-table``), and it is
committed with it. The final revision places the same table on its frozen
floorplan, so both revisions have their spares in the same places.

Every spare cell and every tie net is marked dont_touch. Resizing, buffering,
hold repair, filler insertion and the ECO stage therefore leave them as
placed. Later scripts find them by the name pattern ``spare_*``.

The fabric check confirms on the routed design:

* the number of clusters and the mix of each one;
* every spare cell at its place in the table;
* every input on its cluster's tie net;
* the distance bound of each band;
* that no function cell drives or reads a spare cell.

A metal-only fix
~~~~~~~~~~~~~~~~

A fix takes the cells it needs from the cluster nearest the logic that it
changes. The used inputs are cut from the tie net in mcon and met1, and the
new connections are routed in met1 to met4. No base layer is touched, which
the base-layer XOR above confirms.

A spare flip-flop takes its clock from a leaf net of the same branch as the
registers that it works with (behind the same clock gate, if any), and the
fix keeps that leaf within the tree's sink count and reach. An ``sdfrtp``
takes its reset from the reset net of its domain. The flip-flop joins a scan
chain by a metal change of the chain link nearest to it (the link's wire is
cut and routed through the new register's scan input and output, with its
scan enable on ``scan_en``), so every register stays in a chain.

A new stepping number is set the same way. Each bit of the ``ID`` stepping
field comes from its own tie cell (``u_apb_config.u_apb_registers.u_stepping_0``
to ``_3``, ``sky130_fd_sc_hd__conb_1``), whose high and low outputs are li1
shapes inside the cell, so moving a bit from the low output to the high one
changes only mcon and met1. The tie cells sit in the wrapper
``stepping_tie``, and synthesis and layout keep these four cells and their
nets (dont_touch), so no constant is folded into the read logic. The fabric
check also confirms each of them, with one output loaded and the other open.

A metal-only stepping is an ECO on the routed database. Its RTL change is
built from the same sources under a define, so the stepping's netlist is
proved against its own RTL and its testbench reads the new ``ID`` (base
stepping 1 below).

Base stepping 1
~~~~~~~~~~~~~~~

Stepping 1 of the base revision (``make ... REVISION=base_s1``) brings the
epoch guard of the specification's Epoch guard of base stepping 1 section to
the base revision. The guard touches the sequencer, the epoch queue's
inputs, the command input and the ``ID`` register, and it stands in the RTL
between ``ifdef BASE_STEPPING_1`` lines.

Release 1.5 renews the base layers of every revision for the start-count
mend, so we lay the stepping out from its RTL with the base revision's
scripts and settings, on the base floorplan. Sign-off's frozen check holds it
to the base revision's ports, pin shapes, pin order and outline, and ``make
check-frozen`` to the frozen floorplan's macros and grid. Its spare fabric
stays unused, as in the other revisions.

Releases 1.3 and 1.4 laid the stepping in the metal layers alone, on release
1.2's routed base layout, from spare cells. That patch and its scripts no
longer build anything and run at commit ``c95a36c``. Laid on release 1.5's
routed base with tables made again, the patch routed without violations but
missed setup at the slow corner in each of eleven trials, by 0.551 ns with
release 1.3's rules and by 0.003 ns at best, on the steering unit's enable
and the epoch queue's count (run 025). The rest of this section
describes the patch as those releases built it.

The change was made in these steps, each a committed file:

* ``eco/base_s1_patch.v`` is the guard as logic between named nets of the
  base netlist: registers' outputs, two registers' next-state nets and the
  sequencer's inverted ``steer_taken``. Its outputs replace nets at listed
  pins. ``make eco-table`` synthesizes it from the spare kinds alone, timed
  by ``eco/base_s1_patch.sdc``.
* ``scripts/eco_ports.py`` finds the patch's nets and pins in the routed
  base netlist (``eco/base_s1_ports.csv``), and ``scripts/eco_assign.py``
  matches each patch cell to a spare of its kind at the least total
  distance, buffers patch nets longer than 250 um with a spare buffer, and
  gives each of the three guard registers a clock leaf of the sequencer,
  the core reset and a scan chain link (``eco/base_s1_assignment.csv``,
  ``eco/base_s1_rewires.csv``).
* ``flow/stepping.tcl`` applies the tables to the base revision's routed
  database, which the base flow rebuilds from the same sources as release
  1.2 (checked by checksum). It moves the pins, cuts the used spares' inputs
  from their tie nets, and routes only the nets whose pins changed, in met1
  to met4. The router moves wires of other nets to make way, dont_touch or
  not, so ``make eco-held`` runs trials until it moves none, each moved net
  becoming special wiring in the next trial (``eco/base_s1_held.txt``). The
  held nets then take back their base wires in the DEF
  (``scripts/splice_held.py``), and ``flow/stepping_final.tcl`` reads the
  result, extracts it and times it.

No cell was added, moved, resized or removed, fill included. The stepping
used 101 spares in 26 clusters:

.. list-table::
   :header-rows: 1

   * - Kind
     - Used
     - In the fabric
   * - ``nor2``
     - 25
     - 169
   * - ``buf``
     - 21
     - 169
   * - ``nand2``
     - 18
     - 169
   * - ``mux2``
     - 10
     - 169
   * - ``inv``, ``a21oi``
     - 9 each
     - 169 each
   * - ``o21ai``
     - 4
     - 169
   * - ``sdfrtp``
     - 3
     - 169
   * - ``xor2``
     - 2
     - 169
   * - ``tie``, ``sdfxtp``, ``delay``
     - none
     - 169 each

The three registers (``marked``, ``take_epoch``, ``lost_ready``) are
``sdfrtp`` spares on the leaf of the sequencer's registers nearest to each,
with the core reset net of those registers, and each sits in a chain link of
a register on its leaf, in chains 3, 4 and 5, which grow from 1,078 to 1,079
registers. The ``ID`` stepping moves one load from the low to the high
output of ``u_stepping_0``. 142 function cells change an input, and 190 nets
are routed again. No hold repair and no antenna repair was needed beyond the
router's layer changes (jumpers) on 9 nets; the delay spares stay unused.

The base-layer XOR (``make xor-base-layers``, ``scripts/xor_base_layers.py``)
compares the base layers of the table above, each by layer and datatype,
merged and flat, between the base revision's GDS and the stepping's.
Compared shape by shape, a selection by number alone would report every new
contact, since layer 67 holds both li1 and mcon. Merged, the new contacts lie
inside li1 and do not show. ``make xor-base-layers-bad`` shows it failing on a
copy with one flip-flop moved a site, and sign-off's frozen check keeps the
base layers, ports, pins, pin order and outline of the base layout as well.

Frozen floorplan
----------------

The final revision keeps the base revision's outline, pins, macro placement
and power grid exactly. We write them once from the base floorplan with
``make frozen-floorplan`` (``flow/freeze.tcl`` drops the standard cells and
writes the rest as DEF), and commit the compressed result as
``floorplan/atwater_bf_base.def.gz``. It holds the die and core, the rows and
tracks, all 400 pin shapes (268 signal pins and the 132 met5 supply pin ends),
the nine SRAM origins and orientations, the six soft blockages of the macro
channels and every shape of the VPWR and VGND grid. The file is generated and
must not be edited by hand. It is compressed without a time stamp, so an
unchanged base floorplan writes the same bytes.

The final revision's floorplan step (``flow/floorplan_frozen.tcl``) reads the
file instead of building a floorplan, then places the taps as the base does
and connects the supplies. Placement, clock tree, routing and the ECO stage
then run as for the base.

``make check-frozen`` compares a revision's routed layout with the reference:
the die, each SRAM's origin and orientation, the grid's via definitions and
every special-wire shape of both supplies, shape for shape. ``make
check-frozen-bad`` shows it failing on a copy of the layout with the covariance
SRAM moved one site east and on one with a VPWR met5 strap moved one track
north. Sign-off's own frozen check holds ports, pins, pin order and outline of
the final revision to the same reference.
