Run 013: first whole sign-off of the final revision
===================================================

We ran ``make SIGNOFF_FLAGS=--record signoff REVISION=final THREADS=8`` in the
project's own checkout at commit ``451b46d``, from synthesis in an empty
``build/final``. The final revision has the discriminator RTL of ``664f909``
and the testbench of ``ebcb0a9``, and it is laid on the frozen base
floorplan. The run took 24 minutes. The verdict::

    PASS  frozen       4 of 4 items passed
    PASS  rebuilt      6 of 6 items passed
    SIGNOFF PASS atwater_bf-final: 31 passed; not applicable: levels,
            faults, record

``record`` is not applicable because this run wrote the final revision's
first rows into ``runs/signoff.csv``. ``lock`` passed, since the run lay in the
project's folder. The ECO stage found nothing to repair (``cells added 0
resized 0 removed 0``). In ``make checks`` the scan shift passed on all eight
chains (1,192 and 1,193 registers) and the targets passed, but the four-state
run failed, because ``tb/xcheck_tb.sv`` still expected the base revision's
``ID``, and the checks after it did not run. ``make check-frozen`` passed on
the same build (die, nine SRAMs, 72,040 VGND and 71,965 VPWR shapes equal).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 012
     - Final, run 013
   * - Cells after synthesis
     - 42,482
     - 46,367
   * - Registers
     - 8,722
     - 9,540
   * - Standard-cell area, routed (um2)
     - 540,004
     - 589,012
   * - Utilization, SRAMs counted
     - 43.7%
     - 44.4%
   * - Utilization, cells alone over the area the SRAMs leave
     - 14.4%
     - 15.6%
   * - Setup slack, ss, func (ns)
     - +0.929
     - +0.597
   * - Hold slack, ff (ns)
     - +0.093
     - +0.097
   * - Worst slack in shift, ss (ns)
     - +7.086
     - +2.210
   * - Engine latency, bench (cycles)
     - 176
     - 190
   * - Aligned batch, bench (cycles)
     - 4,086
     - 4,100
   * - Power, of it SRAMs (mW)
     - 104.4, 78.0
     - 106.5, 78.0
   * - IR drop, worst rail
     - 0.53% (9.6 mV)
     - 0.53% (9.6 mV)
   * - Coverage, lines and branches
     - 99.1%, 97.7%
     - 99.3%, 98.6%
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - Router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean

The worst setup path of the final is in the correlator, which the final
revision does not change: from ``u_correlator.replay`` to
``u_correlator.u_despread.sums[127]``, 21 cells with the lane adder's full
adders taking 1.14 and 1.01 ns. Placement moved it from the base's layout,
where it had more slack. The worst hold path runs from ``scan_in[0]`` to
``u_covariance.read_data[25]`` at +0.097 ns. The worst path in shift is the
12.218 ns bound on ``rst_n`` through the reset buffer tree (34 cells), which
the final's extra reset registers deepen. No check asked for a repair, so
the ECO stage changed nothing.

The requirements expect the final revision near 47% where the base was set at
43%. Neither of our counts reads that. With the SRAMs counted, the plan's
definition, the figure moves from 43.7% to 44.4%, because the nine SRAMs are
79% of the occupied area. Counting standard cells alone over the area the
SRAMs leave, it moves from 14.4% to 15.6%, a ratio of 1.08, close to the
requirements' 47/43 = 1.09, so the requirements' figure follows the growth of
the standard cells but not either absolute count on this outline.

The mutant survivors are the base's four, whose reasons are in the
verification plan. The power is 2.1 mW above the base's, 1.6 mW of it the
clock tree.

Correction, added with release 1.1
----------------------------------

This record left out the notes that qualify the final revision's PASS. Its
``rtl`` item passed with the note "not a full proof: 20 of 29243 compare
points rest on 20000 random cycles
(u_rls_engine.g_discriminator.u_discriminator.u_code.early_envelope[11],
...early_envelope[12], ...early_envelope[13] and 17 more)", that is, bits 11
to 20 of the code discriminator's two envelope registers were checked by
simulation and not proved. The other notes of the final revision's run were
the usual ones: ``equiv`` and ``rtl`` compared with ``scan_en`` and
``test_mode`` at 0 and without the scan outputs; power and IR drop estimates
on the SRAMs' typical view; SRAM paths timed from a typical view; ``drc`` and
``lvs`` with the SRAMs as black boxes and density not checked; ``crossings``
by structure only, with ``rst_n`` listed and not verified. Release 1.1 makes
the proof full (runs 015 and 016).
