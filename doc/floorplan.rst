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

The two skew rows measure different things. The sign-off command's
``clock_skew_ns`` is the figure of its ``clocks`` check, and its help gives
the name and no formula. ``make check-targets`` reads
``report_clock_latency -clock clk`` on the routed slow-corner SPEF and
reports the latest minus the earliest insertion delay over every clock sink
that the report lists, which is the wider figure. The 0.77 and 0.83 ns of
the base and final columns are what ``make check-targets`` printed on the
builds of release 1.0 (run 014). Neither figure has a bound in the specification.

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
