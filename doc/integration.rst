Atwater-BF integration notes
============================

These notes are for the integration of ``atwater_bf`` into the receiver's top
level. The block is a hard macro with its own power grid on met1 to met5,
signal pins on met2 along its south edge and supply pins at the ends of its
met5 straps. ``make handoff`` writes every view into ``build/handoff``.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff``
     - Notes
   * - Layout
     - ``atwater_bf.gds``
     - Merged with the sky130_fd_sc_hd cells and the SRAM macros' GDS
   * - Abstract
     - ``atwater_bf.lef``
     - 270 pins: 268 signals and the two supplies
   * - Timing
     - ``atwater_bf_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - One session a corner, from the functional SDC without driving cells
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

The die is 3550.28 x 1833.28 um with the core at (10.12, 10.88) um. All 268
signal pins are on met2 on the south edge at a pitch of 13.07 um, in the order
of the interface document's port table from the west: results, samples,
``clk`` and ``rst_n``, commands, APB, test. No signal or clock wire of the
block is above met4.

The supply pins are the 4 um ends of the 33 met5 straps of each rail on the
west and east die edges. VPWR straps start 65.28 um and VGND straps 38.08 um
above the south edge, at a pitch of 54.4 um, 3.2 um wide. The top level's
grid should join every strap end, as sign-off's drop analysis assumes.

Clocks and ports
----------------

* ``clk`` is 81.84 MHz (12.218 ns) in operation and 25 MHz in scan shift.
  ``pclk`` is 50 MHz and asynchronous to ``clk``. In test mode the APB domain
  runs on ``clk``.
* Port budgets are given in the interface document's Ports table and count
  from the mean clock arrival at the block's registers. The routed block's
  mean ``clk`` arrival is 3.87 ns at ss, 2.15 ns at tt and 1.44 ns at ff
  (run 010), and the registers at ports lie within 0.242 ns of it.
* Inputs are assumed to be driven by ``sky130_fd_sc_hd__buf_2`` and outputs
  to load 20 fF. Every port has a buffer inside the block.
* ``res_ready`` drives the output register's load enable directly and has
  only its 6.7 ns budget. Every other input goes to a port register.

Resets
------

``rst_n`` must stay low for at least 85.5 ns (seven ``clk`` or five ``pclk``
cycles) and ``presetn`` for at least 40 ns, with both clocks running. Either
reset may come alone. The outcome of each reset during traffic is in the
interface document's Ordering table and the specification's Resets section.

Test
----

``test_mode`` and ``scan_en`` are 0 in operation. For scan shift both are 1,
``rst_n`` and ``presetn`` are held high, and ``clk`` runs at 25 MHz. There are
eight chains from ``scan_in[i]`` to ``scan_out[i]``, of 1,090 and 1,091
registers (run 010 netlist, ``make scan-shift``). The SRAMs are not in the
chains.

Power
-----

The block drew 104.4 mW on the sustained workload at the typical corner,
78.0 mW of it the nine SRAMs at the specified 6 mW each (run 010). Its static
drop from the met5 strap ends is 0.53% of 1.8 V on the worse rail, so the top
level's grid may take up to 2.47% before the 3% that the specification allows
for the two levels together. These figures rest on the SRAMs' typical view and
are estimates.

Cautions
--------

* The SDC files source the sign-off command's helper (``/opt/signoff/sdc.tcl``)
  for ``at_mean_arrival``. A top level that reads them needs that file or its
  own definition.
* ``write_timing_model`` leaves out exceptions with ``-to`` or ``-through``, so
  the crossing bounds inside the block are not in the Liberty views. The views
  are therefore tighter than the block on those paths.
* The GDS keeps pin shapes on the flow's pin datatype only. A top level whose
  router or DRC expects the drawing datatype must copy them.
* The SRAMs have only a typical timing view. Paths through them are timed
  with a 10% derate at every corner and are estimates.
