Atwater-BF integration notes
============================

These notes are for the integration of ``atwater_bf`` into the receiver's top
level. The block is a hard macro with its own power grid on met1 to met5,
signal pins on met2 along its south edge and its supply grid on met5. Two
revisions come from one source tree. They have the same outline, pins, macro
placement and power grid. They differ in the result stream's fourth beat and
in the final revision's epoch guard, which makes any ``res_ready`` pattern
safe.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Final
   * - Built by
     - ``make handoff REVISION=base``
     - ``make handoff REVISION=final``
   * - Result beats
     - 3 (header, early and prompt, late and normalization)
     - 4, the fourth holding the discriminators
   * - Header bits 1 and 0
     - always 0
     - discriminator beat follows, frequency valid
   * - ``res_ready`` held low
     - at most 60,000 ``clk`` cycles in any 81,840, at code rates up to
       0.118 chip per sample
     - any pattern; lost epochs flagged (bit 54) and counted
   * - ``ID`` register
     - 0x41421150 (release 1.5)
     - 0x41422150 (release 1.5)
   * - Result FIFO
     - 12 beats
     - 16 beats
   * - Worst engine latency, epoch to last beat, bench
     - 176 cycles
     - 190 cycles
   * - Cells after synthesis, run 025
     - 41,980
     - 45,503
   * - Scan chain lengths, run 025
     - 1,073 (chain 0) and 1,072
     - 1,177 in every chain
   * - Sign-off
     - SIGNOFF PASS, run 025 (30 checks, 4 not applicable)
     - SIGNOFF PASS, run 025 (31 checks, 3 not applicable)

Everything else is the same in both: the ports and their order, every pin
shape, the die and core, the nine SRAMs' places and orientations, the power
grid, the clocks, modes, resets, port budgets and scan ports. The final
revision's layout reads the base revision's frozen floorplan
(``floorplan/atwater_bf_base.def.gz``). Sign-off holds its ports, pins, pin
order and outline to that floorplan, and ``make check-frozen`` holds its
macros and every grid shape to it.

Changes in release 1.5
----------------------

Release 1.5 is a new full mask set of every revision. It mends the engine's
start count, with the ports, pins, outline, macros, grid, constraints and
result format unchanged.

* ``ID`` reads 0x41421150 (base), 0x41422150 (final) and 0x41421151 (base
  stepping 1): design release 0x15.
* The first-epoch flag (header bit 51) and the restart drop (bit 53, no
  count) hold for any number of ``START`` commands between two results of a
  channel. Before, a channel started sixteen times with no result between
  lost bit 51 on its next first epoch, and an epoch queued across sixteen
  starts counted as an overrun in the final revision and the stepping.
* Base stepping 1 is a layout of its own (Changes in base stepping 1).

Changes in release 1.4
----------------------

Release 1.4 is a new full mask set of the final revision alone. It lowers
the final revision's power on the workload from 104.4 mW to 76.6 mW by
clock gating, with the function at the ports unchanged apart from the
``ID`` value. The base revision and base stepping 1 do not change, and their
GDS, netlists and SPEF equal those of release 1.3.

* ``ID`` reads 0x41422140: revision 2, design release 0x14, stepping 0.
* The SRAM clock pins are gated. Each port's clock pin sees a rising and a
  falling edge only in the cycles that select the port and the cycle after
  each, from a
  ``sky130_fd_sc_hd__sdlclkp_1`` placed within 25 um of the pin. The block's
  ports, timing arcs and reset behaviour are unchanged. With ``scan_en`` high
  every gate is open, so in shift the macros are clocked every cycle as
  before.
* 59 rarely loaded register groups (APB configuration, command queue, result
  data, sample packers, NCO rates, epoch queue flags and others) sit behind
  gates of the same kind, 77 new gates in all, 104 in the block.
* The clock tree has larger leaf clusters (40 sinks within 120 um) with a
  bound on the slew at the sinks, which take out a level of the tree.
* Outline, pins, pin order, macro placement, power grid and the spare
  fabric's clusters are those of the base's frozen floorplan, as sign-off's
  ``frozen`` check and ``make check-frozen`` show.
* The timing views in ``views/final`` are renewed from the new layout, one
  corner a session.

The power figures rest on the SRAMs' typical Liberty view, which charges a
clock edge the same energy whether the port is selected or not. The macro
already gates its own array with the registered select, so the real saving
at the SRAM clock pins is smaller than the 18.2 mW that the view gives: a
characterization of the kit's netlist without its bank puts it at 3.4 mW
or more (5.9 mW or more when the inputs toggle), and the block's own saving
on the workload at 13.1 mW or more of the 27.9 mW between the sign-off
figures (the design review, case P1; run 024). The same view overcharges
the edges that release 1.4 still passes, so its 76.6 mW is an upper figure
on that count.

Changes in base stepping 1
--------------------------

Stepping 1 of the base revision (release 1.3) adds the epoch guard to the
base revision. Releases 1.3 and 1.4 laid it in the metal layers alone on
release 1.2's base layout. Release 1.5 renews the base layers of every
revision, and lays the stepping out from its RTL with the base revision's
scripts, on the base floorplan. Integration sees these changes:

* ``ID`` reads 0x41421151. Revision (1) and design release (0x15) are the
  base revision's, and the stepping field reads 1. The result format stays
  three beats.
* The ``res_ready`` bound of the base revision (60,000 low cycles in any
  81,840) is lifted for the stepping. Any pattern is accepted, with the
  final revision's guarantees and the base revision's rule for which result
  carries the overrun flag (interface document, Results).
* Layout. The stepping is a full layout of its own in release 1.5, so it
  does not share base layers with the base revision. Sign-off's frozen
  check of ``atwater_bf-base-s1`` holds its ports, pins, pin order and
  outline to the base floorplan, and ``make check-frozen`` its macros and
  grid. Its spare fabric is unused.
* Abstract and pins. ``views/base_s1/atwater_bf.lef`` has the same 270 pins
  with the same shapes, and the same supply ports, as the base revision's.
* Timing views. ``views/base_s1`` holds the stepping's own three views,
  written one corner a session as for the other revisions. Both modes'
  constraints are the base revision's.

Changes in release 1.2
----------------------

Release 1.2 prepares both revisions for a stepping that changes only the
metal layers. The function at the ports is unchanged apart from the ``ID``
value. The outline, ports, pin shapes and order, SRAM placement and power
grid are those of releases 1.0 and 1.1.

* ``ID`` fields. ``[31:16]`` block (0x4142), ``[15:12]`` revision (1 base, 2
  final), ``[11:4]`` design release in BCD (0x12), ``[3:0]`` stepping (0).
  Release 1.2 reads 0x41421120 (base) and 0x41422120 (final). Releases 1.0
  and 1.1 read 0x41420001 and 0x41420002, and software tells those apart by
  ``[15:12]`` = 0. Each stepping bit comes from its own tie cell
  (``u_apb_config.u_apb_registers.u_stepping_0`` to ``_3``), so a metal-only
  stepping moves a bit from the tie's low output to its high one and reads,
  for example, 0x41421121.
* Spare fabric. 169 clusters of 12 spare cells (2,028 cells, about 4% of the
  placed cells) stand in both revisions at the same places: dense (100 um
  pitch) over the correlator and the engine in the middle band, sparse
  (240 um) in the pin band and the gaps of the macro rows, and one cluster in
  each channel between SRAMs (``doc/atwater_bf_spares.png``). A cluster holds
  a tie cell, an inverter, NAND2, NOR2, AOI21, OAI21, a 2:1 multiplexer, an
  XOR2, two scan flip-flops (with and without reset), a buffer and a delay
  buffer, with every input on the tie's low output and every output open.
  The spare flip-flops are off the clock tree and outside the scan chains.
  A metal-only fix cuts the inputs it uses from the tie net and routes in
  met1 to met4, and leaves the base layers (up to li1) untouched. The
  specification's Late changes section gives the layers, cells, grid and
  distance bounds.
* Epoch queue. The 96 unused flip-flops of the epoch queue are removed. The
  base revision's function is shown unchanged at its ports (the
  verification plan).
* Views. The abstract's size, pins and supply ports are the same as release
  1.1's; only the pins' antenna figures changed. The timing views, netlist,
  SPEF and GDS are new. The GDS is now reproducible: two builds of one
  commit give the same bytes, since the merge writes no date stamps.

Changes in release 1.1
----------------------

Release 1.1 changes the final revision's function. The base revision is
unchanged: its netlist is proved equal to the one of release 1.0, and its
views are the same.

* Epoch guard. A run whose channel closes while the run reads its epoch is
  dropped (the specification's Epoch guard section). No result mixes two
  epochs and no epoch is delivered twice, whatever ``res_ready`` does. The
  60,000-cycle bound on ``res_ready`` low is now a limit of the base
  revision only.
* Header bit 54 (overrun) is also set on the result after an epoch that the
  guard dropped, and a run takes the flag when it takes its channel, so an
  overrun that arrives while a result waits in the engine goes to the
  channel's next result. ``RESULT_OVERRUNS`` counts the dropped epochs too,
  one each. The bit layout, the registers and the ``ID`` value (0x41420002)
  are unchanged, so software cannot tell release 1.0's final revision from
  release 1.1's by a register. Release 1.0's final revision was not taped
  out.
* Ordering: the interface document's rows for ``res_ready`` beyond the
  bound, a closing during a run's reads and ``COVARIANCE_RESET`` against a
  run describe the final revision's outcome.
* Layout: the final revision was laid out again on the same frozen
  floorplan. Ports, pin shapes, pin order, outline, SRAMs and grid are
  unchanged. The abstract differs from release 1.0's only in the pins'
  antenna figures (gate and partial metal areas), which follow the new
  cells and wires behind the pins. The timing views, netlist, SPEF and GDS
  are new.

Views
-----

``make handoff REVISION=NAME`` writes the views into
``build/NAME/handoff``. The abstract, the timing views and the constraints of
each revision are committed in ``views/NAME`` and compared with a fresh build
by sign-off. The GDS, netlist and SPEF are not committed; their checksums
for the release are in the release record.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``atwater_bf.gds``
     - Merged with the sky130_fd_sc_hd cells and the SRAM macros' GDS
   * - Abstract
     - ``atwater_bf.lef``
     - 268 signal pins on met2, and each met5 strap of VPWR and VGND as a
       port of its supply pin. Obstructions cover met1 to met4 over the whole
       block. met5 has none.
   * - Timing
     - ``atwater_bf_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ss 1.60 V 100 C, tt 1.80 V 25 C, ff 1.95 V -40 C, each written in a
       session of its own from the functional SDC without driving cells
   * - Netlist
     - ``atwater_bf.v``
     - Routed netlist with scan, clock tree and repair cells
   * - Parasitics
     - ``atwater_bf.slow.spef``, ``.typical.spef``, ``.fast.spef``
     - sky130A's max, nominal and min extraction rules
   * - Constraints
     - ``atwater_bf_func.sdc``, ``atwater_bf_shift.sdc``
     - The block's own constraints by mode

Outline and pins
----------------

The die is 3550.28 x 1833.28 um (6,508,657 um2) with the core at (10.12,
10.88) um, 3530.04 x 1811.52 um. All 268 signal pins are 0.28 x 2.0 um
rectangles on met2 at the south edge (centers at y = 1.0 um), at a pitch of
about 13.07 um snapped to the met2 tracks, in this order from the west:
results, samples (interleaved by element and bit), ``clk`` and ``rst_n``,
commands, APB, test. No signal or clock wire of the block is above met4.

The supply grid's 33 VPWR and 33 VGND straps on met5 are 3.2 um wide and
cross the whole die. VPWR straps are centered 65.28 um and VGND straps 38.08
um above the south edge, at a pitch of 54.4 um. The abstract gives every
strap as a port.

The full pin table, with each pin's layer, center and size, is generated from
the committed abstract by ``make pin-table``. It is the same for both
revisions.

.. csv-table:: Pins
   :file: atwater_bf_pins.csv
   :header-rows: 1

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Modes
   * - Core
     - ``clk``
     - 12.218 ns (81.84 MHz)
     - ``func``
   * - APB, asynchronous to ``clk``
     - ``pclk``
     - 20 to 100 ns (50 to 10 MHz), timed at 20 ns
     - ``func``
   * - Scan shift
     - ``clk``
     - 40 ns (25 MHz)
     - ``shift``

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1,
the APB domain runs on ``clk``, and ``rst_n`` and ``presetn`` are held high.
Setup uncertainty is 0.37 ns and hold uncertainty 50 ps in every mode.

``rst_n`` must stay low for at least five ``pclk`` cycles and ``presetn`` for
at least two, with both clocks running. With ``pclk`` at 50 MHz, 85.5 ns
(seven ``clk`` cycles) is enough for ``rst_n`` and 40 ns for ``presetn``.
Either reset may come alone. The outcome of each reset during traffic is in
the interface document's Ordering table and the specification's Resets
section. Outside a reset ``pclk`` may stop between transfers, and ``clk`` may
stop high while the APB port is idle.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, as the
interface document's Ports table gives them. Every input is assumed to be
driven by ``sky130_fd_sc_hd__buf_2`` and every output to load 20 fF, and
every port has a buffer inside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func``
     - ``shift``
   * - ``res_*``, in and out
     - 6.7 ns
     - 6.7 ns
   * - ``smp_*``, in
     - 5.5 ns
     - 5.5 ns
   * - ``cmd_*``, in and out
     - 6.1 ns
     - 6.1 ns
   * - ``apb_*``, in and out
     - 8.0 ns
     - 8.0 ns
   * - ``scan_in*``, ``scan_out*``
     - 2.0 ns
     - 10.0 ns

The mean ``clk`` arrival at the port registers, as the sign-off command
gives it (run 025):

.. list-table::
   :header-rows: 1

   * - Corner
     - Base
     - Final
     - Base stepping 1
   * - ss, 1.60 V, 100 C
     - 4.12 ns
     - 4.17 ns
     - 4.31 ns
   * - tt, 1.80 V, 25 C
     - 2.30 ns
     - 2.32 ns
     - 2.38 ns
   * - ff, 1.95 V, -40 C
     - 1.54 ns
     - 1.55 ns
     - 1.58 ns

The port registers lie within 0.192 ns (base), 0.190 ns (final) and
0.256 ns (base stepping 1) of that mean at ss, by the sign-off command's
``port_skew_ns`` (run 025). The timing views give the ``clk`` insertion
delay of each corner as clock tree path arcs.

``res_ready`` drives the output register's load enable directly and has only
its 6.7 ns budget. In the final revision it also drives the enable of the
result data register's clock gate, and ``smp_valid`` drives the enable of the
sample data register's clock gate directly, so these paths have less of
their budgets than a port register. Every other input goes to a port
register.

With the base revision the receiver must keep ``res_ready`` low for at most
60,000 ``clk`` cycles in any 81,840, a bound given for code rates up to 0.118
chip per sample (``CODE_RATE`` at most 0x1E353F7C, the interface document's
Results section). The final revision and base stepping 1 accept any
pattern, and the same bound at the same code rates then tells when no epoch
is lost.

Scan
----

There are eight chains, from ``scan_in[i]`` to ``scan_out[i]``, all on
``clk`` with ``scan_en`` as the shift enable. The SRAMs are not in the
chains. The chain lengths of the base and final revisions, from the routed
netlists (``make scan-shift``), are in the Revisions table. Base stepping 1
has chains of 1,073 (chains 0 to 3) and 1,072 registers (run 025).

Power
-----

The supplies are fed at both ends of every met5 strap, on the west and east
die edges, where sign-off's drop analysis places its 66 sources per rail.
With 6 mW in every SRAM (54 mW for the nine), as the specification states:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 025
     - Final, run 025
   * - Power on the sustained workload, tt
     - 103.9 mW, 78.0 of it the SRAMs
     - 76.9 mW, 59.8 of it the SRAMs
   * - Static drop, worse rail
     - 0.53% (9.6 mV)
     - 0.41% (7.3 mV)

The top level's grid may therefore take up to 2.47% of 1.8 V before the
3% that the specification allows for the two levels together. These figures
rest on the SRAMs' typical view and the stated 6 mW, and are estimates.

Cautions
--------

* The SDC files source the sign-off command's helper (``/opt/signoff/sdc.tcl``)
  for ``at_mean_arrival``. A top level that reads them needs that file or its
  own definition.
* The timing views leave out exceptions with ``-to`` or ``-through``, so the
  crossing bounds inside the block are not in them. The views are therefore
  tighter than the block on those paths.
* The GDS keeps pin shapes on the flow's pin datatype only. A top level whose
  router or DRC expects the drawing datatype must copy them.
* The SRAMs have only a typical timing view. Paths through them are timed
  with a 10% derate at every corner and are estimates.
