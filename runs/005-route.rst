Run 005: routed layout
======================

The whole flow ran from synthesis to GDS in 89 s on 8 threads. It is the
first layout of the full RTL that meets setup and hold at every corner on
extracted wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - TNS (ns)
     - Hold WNS, fast (ns)
   * - Placement (ideal clocks)
     - +1.046
     - 0.000
     - 0.000
   * - Clock tree (estimated wires)
     - +0.743
     - 0.000
     - +0.150
   * - Route (extracted, calibre rules)
     - +0.614
     - 0.000
     - +0.110

The clock tree of ``clk`` has 8,719 sinks, 14 levels and 3.9 to 4.1 ns of
latency, with 208 ps of skew by the tree builder's count. Detailed routing
ended with no violations, and the antenna check found none after 95 diodes and
532 jumpers. Global routing left about 270 gcell edges 287 tracks over their
reduced capacity, all with free tracks.

The floorplan check passes on the routed DEF: utilization 43.6% with the
SRAMs and 14.4% of the free area by cells alone, eight chains of 1,088 or
1,089 registers, and no signal wire above met4.

The static drop, fed at the met5 strap ends with 6 mW in every SRAM and the
logic at a toggle rate of 0.1, is 12.0 mV (0.67%) on VPWR and 11.9 mV (0.66%)
on VGND::

    Net              : VPWR
    Total power      : 1.23e-01 W
    Worstcase IR drop: 1.20e-02 V
    Percentage drop  : 0.67 %

In shift mode, timed by hand on this layout with the shift SDC and the
extracted wires, hold at the fast corner had 0.024 ns in hand and setup at
the slow corner 5.568 ns. The flow itself times only the functional mode.

Not run: sign-off (timing, electrical, DRC, LVS, drop), which needs the
design description that the sign-off configuration names. The drop figures in
the specification are estimates.
