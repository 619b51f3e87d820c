Run 002: timing repair at placement
===================================

Run 001 left 1.9 ns of setup to recover on paths that synthesis had met. We
added ``repair_timing -setup`` after ``repair_design`` in the placement step,
and tried synthesis with and without the enable flip-flop
(``sky130_fd_sc_hd__edfxtp_1``). All four builds used the same RTL and the
same floorplan, at the slow corner with OCV and uncertainty, ideal clocks.

.. list-table::
   :header-rows: 1

   * - Enable flip-flop
     - Synthesis cells
     - WNS before repair (ns)
     - TNS before repair (ns)
     - WNS after repair (ns)
     - Cell area after repair (um2)
   * - allowed (run 001)
     - 38,250
     - -1.913
     - -337.1
     - +0.802
     - 582,066
   * - barred
     - 42,334
     - -2.461
     - -952.7
     - +1.046
     - 575,677

Barring the enable flip-flop makes the unrepaired placement worse, because
the enable becomes a mux in front of each register. After repair it is the
better netlist: 0.24 ns more slack and 1% less cell area, since the scan twin
of the enable flip-flop is both slow and large. We keep it barred and keep
the repair in the placement step, which took 4 s.

With the repair the placement closes setup with 1.046 ns in hand::

    setup_wns_ns 1.046
    setup_tns_ns 0.000
    hold_wns_ns 0.000

The repair rebuilt some cones of logic. The equivalence job still proves the
placed netlist equal to the RTL, in 27 s. Utilization is 43.2% with the SRAMs
and 13.7% of the free area by cells alone.
