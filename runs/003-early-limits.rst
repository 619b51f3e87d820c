Run 003: early sign-off of the constraints
==========================================

Early sign-off read run 002's placed DEF with both SDC files. The constraint
checks ``constrained`` and ``exceptions`` passed, and ``sdc`` failed on ports
that the limits do not cover::

    FAIL  sdc          15 of 23 items passed
      fail input_delay/func: scan_in[0], ...: no [[timing.port]] gives input_ns
      fail driver/func: clk, pclk, presetn and 9 more: driven by
           sky130_fd_sc_hd__buf_2, and no [[timing.port]] gives its driver
      fail input_delay/shift: apb_paddr[10], ...: no [[timing.port]] gives input_ns
      fail driver/shift: apb_paddr[10], ... and 137 more

The limits give port budgets per mode (the functional groups in ``func`` and
``scan_*`` in ``shift``) and nothing for the clocks, resets and test controls.
We first tried SDC files that constrain only the ports of each mode's
entries. That failed the ``constrained`` check instead::

    fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], ...
    fail input_delay/shift: 136 inputs have no set_input_delay: apb_paddr[10], ...
    fail driver/func: clk, pclk, presetn and 9 more: no set_driving_cell

So every port must carry a delay, a driver and a load in every mode, and the
limits must give each of them an entry. The SDC files now constrain every port
in both modes: the functional groups keep their budgets against the shift
clock, the scan ports are timed in ``func`` with no outside delay, and every
input has the ``sky130_fd_sc_hd__buf_2`` driver and every output 20 fF.

A copy of the limits with one more entry, ahead of the others, was tried
outside the repository:

.. code-block:: toml

   [[timing.port]]
   name = "*"
   input_ns = [0.0, 0.0]
   output_ns = [0.0, 0.0]
   driver = "sky130_fd_sc_hd__buf_2"
   load_ff = 20

With it the early run passed ``sdc`` (23 of 23), ``constrained``,
``exceptions`` and the tap rule, and ended SIGNOFF PARTIAL. The locked limits
do not have this entry yet, so ``make early`` fails on ``sdc`` until they do.
