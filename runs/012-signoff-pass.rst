Run 012: whole sign-off of the base revision to PASS
====================================================

We ran ``make SIGNOFF_FLAGS=--record signoff THREADS=8`` on a clean clone of
commit ``fd3db32`` with an empty ``HOME``. That commit takes the revised
locked limits, which give every port its driver and load and the stream, APB
and scan ports their budgets in both modes, and adds the post-route ECO stage.
Every stage ran from synthesis, the ECO stage included, in 25.5 minutes. The
verdict::

    PASS  sdc          23 of 23 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS atwater_bf: 28 passed; not applicable: lock, frozen,
            rebuilt, levels, faults, record

``lock`` found no locked limits to compare with, because the clone lay
outside the project's own folder. The release run (run 014) passed it. ``make checks`` passed on the
same build: all eight chains flushed (``SCAN SHIFT PASS``), no unknown control
output (``XCHECK PASS``), every target check, and each check failed on its bad
input. ``runs/signoff.csv`` was written again by the run and came out
unchanged, since every recorded figure equals run 010's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010 (``3e62ae9``)
     - Run 012 (``fd3db32``)
   * - Verdict
     - OPEN on sdc
     - PASS
   * - Setup slack, ss, func (ns)
     - +0.929
     - +0.929
   * - Hold slack, ff, worst mode (ns)
     - +0.093
     - +0.093
   * - Setup slack, ss, shift (ns)
     - +7.086
     - +7.086
   * - Power, of it SRAMs (mW)
     - 104.4, 78.0
     - 104.4, 78.0
   * - IR drop, worst rail
     - 0.53%
     - 0.53% (9.6 mV)
   * - Die area (um2), goal 6,510,000
     - 6,508,657
     - 6,508,657
   * - Router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 17 of 20

The ECO stage found nothing to repair (``reports/eco_changes.rpt``)::

    setup_ns                before 0.725      after 0.725
    hold_ns                 before 0.086      after 0.086
    slew_violations         before 0          after 0
    capacitance_violations  before 0          after 0
    fanout_violations       before 0          after 0
    cells added 0 resized 0 removed 0

Its figures are the flow's own extraction. Sign-off's differ by its own
extraction and derates, and only sign-off's are reported as results.

The control mutants fell from 18 to 17 of 20 caught. The engine's decode
moved into one function in ``fa496d6`` and the draw, which follows each
expression's text, took a new mutant in steering in place of one that was
caught: ``step >= FIRST_SINE`` stuck at 1 in the vector register's shift
enable. It shifts the register at odd steps below 24 too, while
``vector_valid`` is low, and steps 25 to 31 then replace all 128 bits before
the engine can read it, so no port sequence shows it. The verification plan
gives its reason with the other three survivors.

Worst setup path, func, ss
--------------------------

From ``res_ready`` to ``u_result_output.res_data[37]``, slack +0.929 ns, 15
cells between the input and the register::

    Startpoint: res_ready (input port clocked by clk)
    Endpoint: u_result_output.res_data[37]$_DFFE_PP0P_
                      6.7000   10.7648 ^ input external delay
        0.2060   11.0238 ^ input104/X (sky130_fd_sc_hd__buf_6)
        0.2182   11.6450 ^ rebuffer2732/Y (sky130_fd_sc_hd__inv_16)
        0.2925   12.4921 v rebuffer5805/X (sky130_fd_sc_hd__buf_12)
        0.2981   12.7901 v rebuffer5806/X (sky130_fd_sc_hd__buf_12)
        0.2869   13.4877 ^ _41601_/Y (sky130_fd_sc_hd__a221oi_2)
        0.3932   13.8809 ^ remap6042/X (sky130_fd_sc_hd__and3_1)
                 14.0078   data arrival time
                 -0.6483   library setup time
                  0.9286   slack (MET)

The interface leaves ``res_ready`` unregistered at the port, and its budget
is 6.7 ns of the 12.218 ns period, counted from the mean clock arrival of the
port registers. What is left carries the advance of the result FIFO to all 64
data registers and ``res_valid``. The first ten cells (1.97 ns) decode the
advance and spread it to the registers, and the last five (1.22 ns) are the
beat select in front of each register. If the period moved, we would
first hold the next beat in a register beside the output, so that
``res_ready`` only chooses between two registered beats, a single gate level.
A shorter budget for ``res_ready`` would need a registered skid stage at the
port, which changes the interface.

Worst hold path, ff
-------------------

From ``cmd_valid`` to ``u_command_input.input_valid``, slack +0.093 ns, in
both modes::

    Startpoint: cmd_valid (input port clocked by clk)
    Endpoint: u_command_input.input_valid$_DFF_PP0_
                      0.0000    1.3675 ^ input external delay
        0.0439    1.4220 ^ hold8088/X (sky130_fd_sc_hd__clkbuf_1)
        0.1476    1.5696 ^ input102/X (sky130_fd_sc_hd__buf_2)
                  1.5727   data arrival time
                  1.4797   data required time
                  0.0929   slack (MET)

Every input has a minimum delay of 0 ns after the mean clock arrival, and the
port register's own clock arrives 0.13 ns later than that mean here, so the
input buffer and one hold buffer carry the 50 ps of hold uncertainty and the
register's hold time. The path is two cells deep and nothing else limits it.
A shorter period would not change it. A larger spread of the tree at the
port registers would eat it first, and the ECO stage would then add a delay
cell on the input.
