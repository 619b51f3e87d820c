Run 019: base stepping 1, a metal-only ECO with the epoch guard
===============================================================

Stepping 1 of the base revision (``base_s1``) puts the guard of the
specification's Epoch guard of base stepping 1 section into release 1.2's
routed base layout, from spare cells only. This record covers the size of
the change before layout, the layout trials that set the guard's form, and
the sign-off runs on the stepping. The RTL is at ``d161340`` and later
commits (see below), the layout tables at ``c317ed4`` and later.

Size before layout
------------------

The guard was synthesized twice: whole, with the stepping's RTL (42,062
cells and 8,628 registers against the base's 42,073 and 8,626 in the first
form), and as the patch of ``eco/base_s1_patch.v`` between named nets of the
base netlist, from the spare kinds alone. The patch that was laid out has 84
logic cells (7 of them buffers that the patch instantiates) and 3
registers; matching to spares added 14 buffers for nets longer than 250 um,
so 101 spares are used.

.. list-table::
   :header-rows: 1

   * - Kind
     - Patch
     - Used
     - Clusters within 150, 250, 400 um
   * - ``nor2``, ``nand2``
     - 25, 18
     - 25, 18
     - 18, 35, 62 each
   * - ``buf``
     - 7 (instances in the patch)
     - 21
     - 18, 35, 62
   * - ``mux2``, ``inv``, ``a21oi``, ``o21ai``, ``xor2``
     - 10, 9, 9, 4, 2
     - the same
     - 18, 35, 62 each
   * - ``sdfrtp`` (with reset)
     - 3 registers
     - 3
     - 18, 35, 62
   * - ``sdfxtp``, ``delay``
     - none
     - none
     - 

The distances are from the centres of the epoch queue (1,619, 777 um, 320
cells), the sequencer (1,785, 936 um, 170 cells) and the overrun counter
(2,179, 785 um, 16 registers). Every kind fits within 250 um of them; the
used spares stand in 26 clusters, 23 of them in the dense middle band, one
in a macro channel and two in the pin band beside the command input's
queue counter. 142 function cells change an input (147 pins: 143 patch
outputs, 3 scan links, 1 stepping tie). The longest new connection is the
loss cycle's select net, 678 um of routed wire, and the new nets have 17.5 mm
of wire in all. The fabric holds the change, so the stepping is metal-only.

Layout trials
-------------

Each trial ran ``flow/stepping.tcl`` on the base layout and timed it at the
slow corner with the flow's own extraction, which reads 0.24 ns worse than
sign-off on the base (flow +0.639, sign-off +0.876).

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Form of the guard
     - Worst setup (ns)
     - Cause and next step
   * - Loss cycle as logic of 11 registers, into the queue's inputs
     - -6.746
     - ``proceed`` to ``count[4]``: 9 ns of spare gates ahead of the queue's
       own 7.4 ns of logic behind ``epoch_channel``. The queue's inputs
       must be steered from a register.
   * - ``lost_ready`` register, with the command marks and ``epoch_valid``
     - -2.857
     - The command input's ``state_request`` still passed three gates to the
       multiplexers' select.
   * - Loss cycle chosen a cycle ahead from next-state nets
     - -0.555
     - ``lost_ready``'s D took the command strobes' next states, which arrive
       at 12.5 ns from a ``nor4_1``.
   * - Command input's busy state (queue count and ``state_request``)
     - +0.198
     - Sign-off's electrical check failed 10 slew and 1 capacitance pins on
       the spare register's output.
   * - Buffered select, end through the restart drop's pin, matched spares,
       long nets buffered
     - +0.594
     - No slew, capacitance or fanout miss. 20 unchanged nets had been moved
       by the router, a clock trunk among them.
   * - Held wires (60 nets), spliced back from the base DEF
     - +0.616
     - No unchanged net moved; 190 nets routed again.

The worst path of the last layout is ``u_rls_engine.u_datapath.
control_output[7]`` to ``u_rls_engine.u_register_file.scale_mantissa[2]``,
a base path; the worst path through the patch is ``lost_ready`` through a
queue channel buffer to ``u_rls_engine.u_epoch_queue.count[5]``. Hold is
+0.111 ns, on the APB read path as in the base. No hold repair was needed,
so no delay spare is used, and the router's antenna cure put 9 jumpers (a
layer change) on new nets and no diode.

Sign-off runs
-------------

Partial runs, each with its own ``--out``:

* ``--only logic,timing`` on the ``lost_ready`` layout with command marks:
  ``equiv``, ``rtl``, ``frozen`` and ``structure`` passed; ``electrical``
  failed on the spare register's output (above).
* ``--only logic,timing,layout`` on the layout of ``25c0b66``: everything
  passed but ``equiv`` and ``rtl``, which found ``u_rls_engine.u_sequencer.
  running`` with another next state than the RTL. The RTL had let the loss
  cycle clear ``running`` as well as ``busy``, in states that cannot occur,
  while the ECO's pin reaches only ``busy``'s logic. The RTL now clears
  ``running`` as before (``c317ed4``). Figures of that run: setup +0.876 ns
  (a base path), hold +0.116 ns, 105.4 mW, drop 0.54%, port skew 0.249 ns,
  clock skew 0.432 ns; frozen: 0 cells added, moved, removed or resized, 210
  nets rerouted (20 of them unchanged nets moved by the router).
* ``--only logic`` on the held layout (``c317ed4``): ``size``,
  ``structure``, ``crossings``, ``equiv``, ``rtl`` and ``frozen`` passed.
  ``rtl`` left no compare point to random runs, and both proofs paired the
  three spare flip-flops with the RTL's ``marked``, ``take_epoch`` and
  ``lost_ready`` with no map given.

``make checks REVISION=base_s1`` first failed twice: the four-state bench
expected the base ``ID`` word, and the floorplan check read the three
chained spares as -3 registers outside the chains (fixed in ``3b12ae3``).
A release run of the three levels was started from a clean clone of
``df15611`` and stopped for those fixes. ``signoff run --release --record``
is refused (a release compares with the record, which a run of its own
must write), so the stepping first needs a whole run with ``--record``.

Whole run at ``5413a8e``
------------------------

From a clean clone of ``5413a8e`` with an empty ``HOME``, ``make gds
handoff REVISION=base_s1`` and then ``signoff run
signoff/atwater_bf_base_s1.toml --record`` (52 minutes) ended SIGNOFF FAIL
with 28 checks passed and three errors, all of one cause: ``size``,
``equiv`` and ``gatesim``'s synthesis item found no
``build/base_s1/synth/atwater_bf.v``, because the stepping's ``gds`` builds
the ECO and not the synthesized stepping netlist that ``files.synth`` names.
``make signoff`` now builds it first (``SIGNOFF_INPUTS.base_s1``); ``equiv``
had passed on it in the partial runs. ``make checks REVISION=base_s1`` passed
beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 018
     - Base stepping 1, this run
   * - Setup slack, func, slow corner
     - +0.876 ns
     - +0.881 ns
   * - Hold slack (fast corner)
     - +0.116 ns
     - +0.116 ns
   * - Worst shift-mode slack (slow corner)
     - +5.468 ns
     - +5.459 ns
   * - Power (workload, typical)
     - 105.4 mW
     - 105.4 mW
   * - Static drop
     - 0.54%
     - 0.54%
   * - Port skew, clock skew
     - 0.244, 0.424 ns
     - 0.248, 0.431 ns
   * - Frozen: cells added, moved; nets rerouted
     - 
     - 0, 0; 190
   * - Engine latency, aligned batch (bench)
     - 176, 4,086 cycles
     - 176, 4,086 cycles

Its ``--record`` figures were not committed, since the run did not pass.

Whole run at ``11e0604``
------------------------

From a clean clone of ``11e0604`` with an empty ``HOME``, ``make signoff
REVISION=base_s1 SIGNOFF_FLAGS=--record THREADS=8`` built the base and the
stepping, the synthesized stepping netlist and the views, and ran the whole
sign-off and then ``make checks`` (72 minutes, 56 of them in ``drc``)::

    SIGNOFF PASS atwater_bf-base-s1: 31 passed; not applicable: levels, faults, record

``make checks REVISION=base_s1`` exited 0, with each check's bad case
refused. The 18 figures went into ``runs/signoff.csv`` (``04e0d74``). The
figures equal those of the run at ``5413a8e`` above. The worst path of each
kind, as the ``slack`` check gives it, against release 1.2's base (run
018):

.. code-block:: text

   base, run 018
   setup/func/ss_100C_1v60     0.87575 ns, res_ready to u_result_output.res_data[57]$_DFFE_PP0P_/D
   hold/func/ff_n40C_1v95      0.11566 ns, u_correlator.u_despread.sums[32]$_DFF_P_/Q to u_correlator.u_accumulators.dump_sums[182]$_DFF_P_/SCD
   recovery/shift/ss_100C_1v60 5.4676 ns,  rst_n to u_rls_engine.u_datapath.control_accumulate[9]$_DFF_PP0_/RESET_B

   base stepping 1, this run
   setup/func/ss_100C_1v60     0.88072 ns, res_ready to u_result_output.res_data[57]$_DFFE_PP0P_/D
   hold/func/ff_n40C_1v95      0.1157 ns,  u_correlator.u_despread.sums[32]$_DFF_P_/Q to u_correlator.u_accumulators.dump_sums[182]$_DFF_P_/SCD
   recovery/shift/ss_100C_1v60 5.4589 ns,  rst_n to u_rls_engine.u_datapath.control_accumulate[9]$_DFF_PP0_/RESET_B

All three worst paths are the base's own: the setup path is the input
budget of ``res_ready``, 5 ps better than in the base, and the shift-mode
recovery path lost 9 ps. We did not trace which rerouted nets moved them. Other figures of this run against run 018:

* Power 105.4 mW (105.4), static drop 0.54% on VPWR and 0.49% on VGND, at
  ``u_sample_buffer_2`` (0.54%).
* Port skew 0.248 ns (0.244), clock skew 0.431 ns (0.424).
* Worst clock slew 137 ps on ``spare_078_sdfrtp/CLK``, one of the three
  spare flip-flops on their clock leaves (100 ps in the base, limit 150 ps).
* Wire 3,003,339 um (2,979,824), vias 484,124 (482,706); 0 router
  violations, 0 DRC violations.
* Frozen: base layers, ports, pins, pin order and outline 0 changes; 0
  cells added, removed, resized or moved; 190 nets rerouted.
* 8,629 registers after synthesis (8,626 in the base) and 42,062 cells
  (42,073).

Not yet run at this point: the release run of the three levels from one
clean checkout (run 020).
