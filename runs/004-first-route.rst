Run 004: first route
====================

The first run through clock tree and routing routed with no violations and no
antenna faults, but missed setup after extraction at the slow corner::

    setup_wns_ns -0.106
    setup_tns_ns -0.353
    hold_wns_ns 0.053
    The worst path runs from u_apb_config.u_apb_registers.lever_arm_fields[125]
    to scan_out[2], with slack -0.283.

Every failing end was a scan output. The functional SDC gave the scan ports
the shift budget of 10 ns against the 12.218 ns core clock, which leaves under
2 ns from the last register of a chain to its pin, after the clock tree's
latency is allowed for. In the functional mode the tester holds
``scan_in`` and ignores ``scan_out``, so we now time the scan ports there with
no delay outside the block. The shift mode keeps the 10 ns budget against its
40 ns clock.

.. list-table::
   :header-rows: 1

   * - Functional scan port budget
     - Setup WNS after route (ns)
     - TNS (ns)
     - Hold WNS, fast corner (ns)
   * - 10 ns
     - -0.106
     - -0.353
     - 0.053
   * - 0 ns (same RTL)
     - +0.275
     - 0.000
     - 0.128

Global routing left 167 gcell edges 175 tracks over their reduced capacity,
all with free tracks, around the RLS engine. Detailed routing ended with no
violations.
