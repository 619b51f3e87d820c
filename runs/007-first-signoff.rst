Run 007: first whole sign-off of the base revision
==================================================

We ran ``make gds`` and then the whole sign-off command on a clean checkout of
commit ``6c889f1`` (RTL as frozen), with 8 threads. The flow took about three
minutes and the sign-off 31 minutes, 21 of them in DRC. The verdict was
SIGNOFF FAIL with 27 checks passed::

    FAIL  structure    5 of 6 items passed, 32 s
      fail unread_input: 10 unread inputs not listed under [[allow]] what =
           "unread_input": apb_paddr[0], apb_paddr[1], apb_penable,
           cmd_data[48], cmd_data[49] and 5 more
    FAIL  sdc          15 of 23 items passed, 331 s
      fail driver/func: clk, pclk, presetn and 9 more: driven by
           sky130_fd_sc_hd__buf_2, and no [[timing.port]] gives its driver
      fail input_delay/shift: apb_paddr[10], ...: no [[timing.port]] gives
           input_ns (the SDC has [0, 8] ns against the mean clock arrival)
    ERROR record       0 of 1 items passed, 0 s
      runs/signoff.csv has no row for atwater_bf

Every other check passed: bench, gate-level runs from three random starts and
from all ones, coverage, mutants, equivalence, the RTL comparison,
crossings, slack in both modes at all three corners, clocks, electrical,
placement, macros, grid, routing, antennas, power, IR drop, DRC and LVS.

Causes and fixes:

* The ten unread inputs are ignored by the interface: the APB byte offset,
  ``apb_penable`` (the slave serves a transfer from its setup phase and ends
  it with ``apb_pready``) and command bits 54 to 48. They are listed under
  ``[[allow]]`` with these reasons. A ``--only structure`` run then passed 7
  of 7 items.
* The ``sdc`` items are ports that the locked limits do not cover. The SDC
  constrains them with the specification's driver, load and budgets. They
  stand in ``signoff/pending`` until the limits gain the entries.
* ``record`` needs a run with ``--record``, which the next whole run does.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Flow's own (run 006)
     - Sign-off (run 007)
   * - Setup slack, ss, func (ns)
     - +0.351
     - +0.618
   * - Hold slack, worst mode and corner (ns)
     - +0.120
     - +0.066 (ff, func)
   * - Setup slack, ss, shift (ns)
     - +6.643
     - +6.964
   * - Clock skew, clk (ns)
     -
     - 0.691
   * - Port skew (ns)
     -
     - 0.365
   * - Clock slew at typical (ps)
     -
     - 105
   * - IR drop, worst rail
     - 0.65% (assumed activity)
     - 0.53% (workload activity)
   * - Power (mW)
     - 121 (assumed activity)
     - 104.9, 78.0 of it the SRAMs' stated 6 mW
   * - Utilization, SRAMs counted
     - 43.5%
     - 43.7%
   * - Router violations, DRC
     - 0
     - 0, 0

The power and drop rest on the SRAMs' typical view and on the stated 6 mW
each, and the timing through the SRAMs on the typical view with a 10% derate,
so those figures are estimates. DRC and LVS treat the SRAMs as the kit's black
boxes.

The run table's overflow column counts the gcell edges that global routing
left above their adjusted capacity (229 here, every one with free tracks).
Detailed routing ended with no violations.
