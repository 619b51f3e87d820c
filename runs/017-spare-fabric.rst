Run 017: spare fabric, stepping field and the 24-slot queue
===========================================================

Release 1.2 adds the spare-cell fabric and the stepping field of ``ID`` to
both revisions and removes the epoch queue's unused slots (RTL ``073816b``,
synthesis script ``b126849``, fabric ``92a4ac5``). This record covers the
probe, the choice of the grid, the layouts of both revisions and their
partial sign-off runs with ``--record``. The release run is run 018.

Probe
-----

Before the whole fabric, four clusters (one in the pin band, two in the
middle band, one in a gap of row 2, 48 cells) went into the base revision's
layout, placed as fixed cells before global placement. Sign-off ran on it
three times, each with its own ``--out``::

    --only logic    PASS size, structure, equiv, crossings, rtl (5 passed)
    --only gatesim  PASS gatesim 24 of 24 items
    --only layout   PASS grid, placement, macros, antenna, power, routing, ir

A first layout with the whole fabric (205 clusters) gave the same, apart
from ``gatesim``, whose ``registers`` and ``resets`` runs still expected the
old ``ID`` value before the cases were regenerated (``APB read of 0x000 at
cycle 30: 0x41421120, expected 0x41420001``). Its timing group passed
whole: ``constrained`` found no unconstrained endpoint among the 410 spare
flip-flops, whose clock pins sit on a tie, and ``electrical`` accepted the
tie nets of 27 loads. No check mishandled an unconnected spare cell, so no
'tool:' row was needed.

Grid
----

The picture of the first fabric showed the logic packed into the middle band
between x = 1,000 and 2,600 um, and nearly none elsewhere, while that fabric
was uniform. The grid was therefore split into a dense part (100 um pitch,
six lines 120 um apart) over the correlator and the engine, and a sparse
one (240 um) elsewhere, and a cluster went into each channel, where
legalization puts buffers and ties (a buffer there was 279 um from the
nearest cluster before). That gave 169 clusters.

The review (finding L3) read the engine as lying east of x = 2,650 um. A
layout with the dense part taken to 2,800 um (175 clusters) lost slack on
the engine's multiplier paths in both revisions, by the flow's own timing
after routing::

    base   0.639 ns (dense to 2,650)  ->  0.371 ns (dense to 2,800)
           u_rls_engine.u_datapath.u_multiplier_ri.carry[0] -> product_im[49]
    final  0.645 ns                   ->  0.521 ns
           u_rls_engine.u_datapath.operand_b_im[13] -> u_multiplier_ri.sum[25]

The engine's registers lie between x = 1,520 and 2,590 um (5th and 95th
percentile, final revision), so the dense part stays at 2,650 um.

Layouts and sign-off
--------------------

Both revisions were laid out with ``make gds THREADS=8`` from the committed
table (the same layouts came from 6 threads). The ECO stage found nothing
to repair in either (``cells added 0 resized 0 removed 0``). Partial runs
``--only project,function,logic,layout,timing --record`` passed every check
they ran and wrote the new figures into ``runs/signoff.csv``; DRC and LVS
ran separately on the final revision (below) and run in full in run 018.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 016
     - Base, run 017
     - Final, run 016
     - Final, run 017
   * - Cells after synthesis
     - 42,482
     - 42,073
     - 46,904
     - 46,114
   * - Placed cells (sign-off's count, taps aside)
     -
     - 51,464
     -
     - 55,923
   * - Standard-cell area (um2)
     - 540,004
     - 560,673
     - 588,965
     - 607,299
   * - Utilization, SRAMs counted
     - 43.7%
     - 44.0%
     - 44.4%
     - 44.7%
   * - Setup slack, ss, func (ns)
     - +0.929
     - +0.876
     - +0.918
     - +0.846
   * - Hold slack, ff (ns)
     - +0.093
     - +0.116
     - +0.090
     - +0.061
   * - Worst slack in shift, ss (ns)
     - +7.086
     - +5.468
     - +6.026
     - +4.098
   * - Power, typical workload (mW)
     - 104.4
     - 105.4
     - 104.7
     - 104.4
   * - IR drop per rail
     - 0.53%
     - 0.54%
     - 0.53%
     - 0.53%

Setup and shift margins of release 1.1 are not kept in either revision, nor
hold in the final one. These are the report lines that set them::

    base   setup/func/ss_100C_1v60     0.87575 ns, res_ready to u_result_output.res_data[57]$_DFFE_PP0P_/D
    base   recovery/shift/ss_100C_1v60 5.4676 ns, rst_n to u_rls_engine.u_datapath.control_accumulate[9]$_DFF_PP0_/RESET_B
    final  setup/func/ss_100C_1v60     0.84609 ns, u_correlator.replay$_DFF_PP0_/Q to u_correlator.u_despread.sums[143]$_DFF_P_/D
    final  hold/func/ff_n40C_1v95      0.060842 ns, scan_in[5] to u_rls_engine.u_sequencer.covariance_address_port[7]$_DFF_PP0_/SCD
    final  recovery/shift/ss_100C_1v60 4.0975 ns, rst_n to u_result_output.res_data[29]$_DFFE_PP0P_/RESET_B

The base's setup path is a port path within its 6.7 ns budget, 53 ps below
release 1.1's worst setup slack, and the final's is in the correlator, 72 ps
below. The shift figures are the reset tree in shift mode, where
``test_mode`` takes ``rst_n`` past the synchronizer, against a 40 ns period
(1.6 and 1.9 ns below release 1.1). The final's hold path runs from a scan
input port to the first register of chain 5 and keeps 61 ps beyond the
50 ps of hold uncertainty, 29 ps less than release 1.1. Every check passes;
nothing was repaired by hand, since the fabric's fixed cells move the logic
around them and these margins follow the placement.

Cost of the fabric
------------------

The fabric is 2,028 cells, 4.1% of the 49,383 function cells that the
fabric check counts in the base layout (taps and fill aside). Its area is
23,700 um2 (169 clusters of 140 um2), 0.37% of the core, and utilization
with the SRAMs rose from 43.7% to 44.0% in the base (the queue's 96
flip-flops went the other way). With every input held, the spares draw no
switching power; their leakage at the typical corner is 10 nW
(``report_power -instances spare_*``), against 0.22 uW for all standard
cells. The sign-off power of the workload moved from 104.4 to 105.4 mW in
the base, most of it outside the fabric (its cells carry no activity).

Fabric check
------------

``make check-spares`` passed on both layouts::

    PASS  none of 338 spare flip-flops is among the 8626 scan registers, SCD and SCE tied low
    PASS  distance pin band: largest 135.8 um (output168 at (2905.59, 12.24)), bound 150 um
    PASS  distance middle band: largest 168.1 um, bound 190 um
    PASS  distance macro rows: largest 230.6 um (u_covariance.u_macro_270 at (3431.37, 572.56)), bound 250 um
    PASS  stepping bit 0 from LO (1 load)

``make check-spares-bad`` refused its three copies::

    moved:     FAIL  spare_100_inv is at (1979.38, 971.04) FS, the table places it at (1978.92, 971.04) FS
    connected: FAIL  net _00001_ joins spare_100_buf X to the function (u_channel_state.u_memory.u_macro dout0[0], ...)
    missing:   FAIL  spare_100_mux2 (sky130_fd_sc_hd__mux2_2) is in the table but not in the layout

A copy with a stepping tie's high output also connected was refused too
(``drives logic from HI and LO, expected exactly one output``).

Not run here
------------

DRC and LVS of the base revision, and ``make checks`` for both, ran only in
run 018.
