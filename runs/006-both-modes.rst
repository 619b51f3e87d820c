Run 006: both modes in the flow
===============================

Sign-off's timing and electrical checks were run on a routed layout of the
run 005 flow, with a copy of the limits that holds the port entry of run 003. Three
faults showed that the flow's own timing had not seen::

    fail hold/shift/ff_n40C_1v95: -0.022494 ns (at least 0), apb_pwdata[16] to
         u_apb_config.u_apb_slave.request_data[16]$_DFFE_PP_/D; 7 of 17849 endpoints miss
    fail port_buffers: 45 ports meet logic with no buffer or pad between:
         apb_paddr[10], apb_paddr[11], apb_paddr[2], ...
    fail input_delay/func: scan_in[0], ...: [0, 0] ns against the mean clock
         arrival at ss_100C_1v60 (max above 0)

The flow timed only the functional mode, so the APB inputs, which the shift
mode times against ``clk``, got no hold repair. We now read both SDC files in
every layout step, each as a mode, and give the shift mode a slow and a fast
scene, so every repair sees both. Every port gets a buffer, and the scan
ports get a nominal 2 ns budget in the functional mode in place of none.

The next check showed 273 pins over the 1.5 ns slew limit at the slow corner,
most of them scan enable pins of registers behind the ``scan_en`` tree
(2.466 ns at ``rebuffer3949/A``). ``scan_en`` is a constant in both modes, so
the timer gave its nets no slew and the repairs left them alone. The repairs
now run with ``scan_en`` free and the reports with the constraints as written.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Run 005
     - Run 006
   * - Setup slack, slow (ns)
     - +0.724
     - +0.760
   * - Hold slack, all modes and corners (ns)
     - -0.022 (shift, fast)
     - +0.122
   * - Ports without a buffer
     - 45
     - 0
   * - Pins over the slew limit, slow corner
     - 109
     - 109

The 109 pins that remain are the address and mask pins of the nine SRAMs,
whose Liberty limit of 0.04 ns no cell meets. They are held to the SDC's
1.5 ns once listed as macro pins in the sign-off configuration; the worst is
0.851 ns.

The flow's own figures for run 006: setup +0.351 ns and hold +0.120 ns in the
functional mode, +6.643 ns and +0.120 ns in the shift mode. Detailed routing
ended with no violations, and the drop estimate is 0.65% on VPWR and 0.64% on
VGND.

Sign-off's placement, grid, routing and antenna checks also passed on this
layout, and so did DRC (21 minutes, density not checked) and LVS (11
minutes), both with the SRAMs as black boxes. The antenna check read the
kit's SRAM LEFs, which give the SRAM inputs no gate area, so those inputs
were not judged. Function, logic, power and drop were not run.
