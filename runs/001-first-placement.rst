Run 001: first placement
========================

The first placement of the full RTL, with scan inserted and stitched, was
timed at the slow corner with 5% OCV and 0.37 ns of setup uncertainty, on
estimated wires and ideal clocks. The step then ended with ``repair_design``
and had no timing repair.

Setup missed by 1.9 ns, with 337 ns of total negative slack::

    worst slack max -1.913
    Startpoint: u_rls_engine.u_sequencer.pc[0]$_DFFE_PP0P_
    Endpoint: u_rls_engine.u_datapath.operand_a_im[19]$_DFFE_PP_
      1.03    8.92 ^ _58972_/Y (sky130_fd_sc_hd__a221oi_1)
      0.97   12.55 v _59465_/X (sky130_fd_sc_hd__a211o_1)
      1.13   13.68 ^ _59466_/Y (sky130_fd_sc_hd__a21oi_1)

The failing paths are in the RLS engine, from the sequencer and the reciprocal
into the datapath operands and the register file. Synthesis had met them on
its own estimate. The loss is in drive strength, not in depth: size 1 cells
on wires several hundred microns long, each taking about 1 ns. Enable
flip-flops (``sky130_fd_sc_hd__edfxtp_1``) also become
``sky130_fd_sc_hd__sedfxtp_1``, whose clock-to-output is 1.0 ns at the slow
corner, and one of them started the worst path of an earlier RTL drop.

Two changes followed, and run 002 measures them: setup repair at the end of
the placement step, and the enable flip-flop barred in synthesis.

Not checked here: hold (met at 0.000 ns with ideal clocks), and anything
after placement.
