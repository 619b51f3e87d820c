Run 023: power recovery of the final revision
=============================================

Release 1.4 is to bring the final revision's workload power from 104.4 mW
to at most 82.0 mW (sign-off's ``power_mw``, typical corner, with the stated
6 mW in every SRAM) on the base's frozen floorplan, with the function and
every other target as in release 1.3. The base revision and base stepping 1
do not change. This run applies run 021's first three fixes in turn, judges
each at the tree step and with sign-off's power check, and records what each
one gained and cost. The release runs themselves are not part of it.

The fixes, in the order they were built:

#. **SRAM port clocks** (``f77b582`` wrappers). Each used port's clock pin
   has a ``clock_gate`` whose enable is the port's select, and the 512-word
   wrappers' read-data registers load behind a gate only in the cycle after
   a read. Review case P3 then added one edge after each access
   (``807301d``), so the macro registers its deselect before its clock stops.
#. **Rarely loaded registers** (``f77b582`` units). 59 groups behind gates of
   their own, each enabled by the group's load condition (verification plan,
   Clock gates of release 1.4).
#. **The free-running tree** (``dc93ec8`` and later). Larger leaf clusters
   in the final revision alone.

Each build ran ``make final REVISION=final`` in its own clone, then::

    signoff run signoff/atwater_bf_final.toml --only power -j 4 --out build/signoff/power_fixN
    make -o build/final/final/atwater_bf.odb power-analysis REVISION=final POWER_SIGNOFF=build/signoff/power_fixN

and ``power/compare_analysis.py`` wrote the before-and-after tables (per
unit, per class and per clock branch) against run 021's analysis.

Power
-----

.. list-table:: Sign-off's ``power_mw`` on the workload, mW
   :header-rows: 1

   * - Build
     - Total
     - Estimate of run 021
     - Measured saving
   * - Release 1.3 (run 021)
     - 104.41
     -
     -
   * - Fix 1, port gates on the select alone
     - 86.54
     - 18.4
     - 17.87
   * - Fixes 1 and 2
     - 77.08
     - up to 6.9 and 3.2
     - 9.46
   * - Fixes 1 to 3, clusters of 40 within 150 um
     - 75.85
     - not estimated
     - 1.23
   * - With the edge after each access (P3), same tree settings
     - 76.24
     -
     - -0.39 (cost)
   * - Release 1.4 candidate, tree of the section below
     - 76.56 (whole sign-off, below)
     -
     -

Fix 1 took 18.47 mW off the SRAMs' Liberty power (24.01 to 5.53 mW), close
to run 021's 18.45, but the clock class grew by 1.10 mW: the 13 port gates
and 5 capture gates are new branches that the tree balances, and the
free-running tree went from 7.91 to 8.76 mW and from 67.3 to 71.4 mm of
wire. Fix 2 took 6.09 mW off the register clock pins and 3.53 mW off the
tree, since 2,162 registers left the free-running branch. Fix 3 took 1.22 mW
off the tree.

.. list-table:: By unit, mW (Liberty power; the stated 54 mW is in no row)
   :header-rows: 1

   * - Unit
     - Release 1.3
     - Fix 1
     - Fixes 1, 2
     - Fixes 1 to 3
   * - Sample buffers (4 SRAMs)
     - 13.49
     - 5.51
     - 5.52
     - 5.51
   * - Tap access (3 SRAMs)
     - 7.50
     - 1.06
     - 0.91
     - 0.91
   * - Channel state (1 SRAM)
     - 2.46
     - 0.23
     - 0.23
     - 0.24
   * - Covariance SRAM and top level
     - 2.42
     - 0.09
     - 0.09
     - 0.09
   * - Correlator
     - 7.97
     - 7.98
     - 6.95
     - 6.95
   * - RLS engine
     - 3.36
     - 3.37
     - 1.84
     - 1.85
   * - Command input
     - 1.38
     - 1.38
     - 0.30
     - 0.29
   * - APB registers
     - 1.32
     - 1.32
     - 0.19
     - 0.19
   * - Sample input
     - 0.91
     - 0.91
     - 0.12
     - 0.12
   * - Result output, steering
     - 0.50
     - 0.49
     - 0.27
     - 0.26
   * - ``clk`` tree and gates
     - 8.99
     - 10.06
     - 6.53
     - 5.34
   * - ``pclk`` tree
     - 0.11
     - 0.14
     - 0.13
     - 0.10
   * - Total
     - 50.41
     - 32.54
     - 23.08
     - 21.85

.. list-table:: By class, mW
   :header-rows: 1

   * - Class
     - Release 1.3
     - Fix 1
     - Fixes 1, 2
     - Fixes 1 to 3
   * - Macros, Liberty
     - 24.006
     - 5.531
     - 5.531
     - 5.530
   * - Sequential (of it at the register clock pins)
     - 13.081 (11.74)
     - 12.544 (11.25)
     - 6.458 (5.13)
     - 6.469 (5.13)
   * - Clock (tree buffers, inverters, gates)
     - 9.096
     - 10.192
     - 6.666
     - 5.443
   * - Combinational
     - 4.228
     - 4.272
     - 4.426
     - 4.405

.. list-table:: ``clk`` branches
   :header-rows: 1

   * - Build
     - Free-running branch
     - Gates
   * - Release 1.3
     - 619 cells, 7 to 15 levels, 2,848 registers and 13 SRAM pins, 7.91 mW
     - 27
   * - Fix 1
     - 522 cells, 11 to 13 levels, 2,693 registers, 8.76 mW
     - 45
   * - Fixes 1 and 2
     - 259 cells, 11 to 13 levels, 686 registers, 4.49 mW
     - 104
   * - Fixes 1 to 3
     - 200 cells, 10 to 12 levels, 686 registers, 3.71 mW
     - 104

The release 1.4 candidate (whole sign-off below, ``make power-analysis``
on its folder, compared with run 021's by ``power/compare_analysis.py``)
reads 22.56 mW besides the stated 54 mW: macros 5.83, sequential 6.49 (5.18
at the register clock pins), clock 6.01 and combinational 4.22. The edge
after each SRAM access (P3) costs 0.30 mW in the macros' Liberty power, and
the tree of the next section 0.32 mW against clusters of 40 within 150 um
with no slew bound. By unit: sample buffers 5.76, correlator 6.76, RLS
engine 1.84, tap access 0.95, channel state 0.27, command input 0.29, APB
registers 0.18, sample input 0.11, result output 0.14, ``clk`` tree and
gates 5.90 mW. The free-running branch keeps 205 cells, 9 to 11 levels,
699 registers and 4.06 mW.

What the new gates cost (``gate_costs.csv`` of the release 1.4 candidate):

* The 13 port gates draw 0.043 mW in all, and their enable logic
  (``selected_last`` included) 1.3 uW. Their pins would draw 23.86 mW
  free-running and draw 5.69 mW gated, a saving of 18.15 mW.
* The 64 register gates (the five capture gates among them) draw
  0.154 mW, their enable logic 0.005 mW and the buffers below them
  0.57 mW. Their registers draw 0.95 mW at the clock pins, against 7.57 mW
  and 4.00 mW of leaf buffers free-running, a saving of 9.89 mW.
* ``u_correlator.u_despread.u_sums_gate`` (192 registers, enabled 70.5%
  of the cycles) costs 0.71 mW with its subtree and saves 0.27 mW net,
  less than most. A queue slot gate costs 2.3 uW and saves 0.29 mW, and
  ``u_tap_early.u_port0_gate`` (enabled 9.9% of the cycles) costs
  0.23 mW and saves 2.04 mW.

What is left: 132 rarely changing groups (337 registers) stay on ``clk``,
at most 0.94 mW at their clock pins, and operand isolation is still
estimated at about 0.1 mW.

The SRAM figures are the Liberty's, which charges a deselected edge what an
access costs. The macro gates its own array with the registered select
(review P1), so the macro's own saving is smaller. A characterization from
the kit's SPICE netlist was tried: ngspice had not finished reading the
32x256 netlist after 30 minutes, with or without initial conditions, so no
measured figure exists (``power/sram_spice_energy.py`` writes the decks and
refuses an unsettled measurement, seen on a synthetic waveform only).

Clock tree
----------

We judged the tree settings at the tree step and by sign-off's ``clocks``,
``slack`` and ``power`` checks, each build in its own clone (figures in the
floorplan document, Clock tree). Clusters of 40 within 150 um took out half
the leaf buffers, but 217 register clock pins read up to 161 ps of slew at
tt, over sign-off's 150 ps (the first whole run below). A bound of 0.25 ns
on the sink slew brought it to 133 ps, and then ``u_sample_input.valid_q``
(a port register) was clocked 0.515 ns before the port registers' mean, over
sign-off's bound::

    fail port_skew/func/ss_100C_1v60/clk: 0.51495 ns (at most 0.5),
      u_sample_input.valid_q$_DFF_PP0_/CLK at 3.662, mean 4.177

Clusters of 32 within 120 um passed at 77.52 mW with +0.56 ns of setup,
36 within 130 um with the bound at 76.82 mW and +0.72 ns, and 40 within
120 um with the bound at 76.56 mW and +0.98 ns, 130 ps of slew and
0.246 ns of port skew. We took the last. A ``-max_skew`` of 0.20 in place
of 0.24 built the same tree.

The old tree's depth came from the RLS datapath branch, which the builder
balances every other branch to, and from leaf clusters of about 8.6 sinks.
On the release 1.4 layout the tree step reads 847 leaf buffers, 9 to 11
levels and 3.56 to 3.86 ns of latency at ss (release 1.3's final: 7 to 15
levels, 3.8 to 4.0 ns at the SRAM pins). ``make power-analysis`` gives
insertion delay and skew per branch at ss and ff in ``clock_latency.csv``;
on it the ``clk`` sinks span 3.67 to 4.09 ns at ss (0.42 ns) and 1.34 to 1.49 ns at ff (0.14 ns).


Timing and the other targets
----------------------------

One whole sign-off of the final revision, ``make signoff REVISION=final
SIGNOFF_FLAGS=--record`` in the working tree at ``594b0a1``, ended::

    SIGNOFF PASS atwater_bf-final: 31 passed; not applicable: levels, faults, record

and ``make checks`` passed after it. A first whole run at ``2ca1063``, on
the clusters of 40 within 150 um without the slew bound, failed only in
``clocks`` (the slew above), with 30 checks passed, DRC and LVS among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 020)
     - Release 1.4 candidate
   * - Power on the workload, mW (goal at most 82.0)
     - 104.41
     - 76.56
   * - Workload energy, nJ
     - not recorded
     - 172,824
   * - Setup slack at ss, ns (at least +0.40)
     - +0.846
     - +0.982
   * - Hold slack, worst corner, ns
     - +0.061
     - +0.102
   * - Scan shift, worst setup or recovery slack, ns
     - +4.098
     - +3.200
   * - Static drop, worse rail
     - 0.53%
     - 0.40% (7.3 mV)
   * - Clock slew at tt, ps (at most 150)
     - not in run 020's record (122 in run 015)
     - 130
   * - Port skew, ns
     - 0.149
     - 0.246
   * - Cells after synthesis, registers
     - 46,114, 9,447
     - 45,505, 9,465
   * - Utilization, SRAMs counted
     - 44.7%
     - 44.6%
   * - Engine latency, aligned batch (cycles)
     - 190, 4,100
     - 190, 4,100
   * - Coverage, lines and branches
     - 99.66%, 99.22%
     - 99.68%, 99.22%
   * - Mutants caught, all and control
     - 29 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - DRC, router violations, LVS, antennas
     - 0, 0, clean, 0
     - 0, 0, clean, 0

At the SRAM pins (``sram_timing_slow.csv`` and ``_fast.csv`` of the
candidate, run 021's in brackets): hold into sample buffer 3's port 0 at ff
is +0.151 ns (+0.141), the worst of all macro inputs; setup into the tap
memories at ss is +1.07 to +1.19 ns (+0.88 worst), and the half-cycle reads
keep +4.02 ns at worst (+3.76), into the channel state's capture register.
The gated clock pins arrive 3.41 to 3.63 ns after the port at ss and 1.24
to 1.32 ns at ff (3.78 to 3.98 and 1.39 to 1.45).

The hold buffers did spread over the south strip. Of the candidate's 1,056
hold cells (names ``hold*`` in the routed DEF), 321 stand below
y = 300 um, against 103 of 1,137 in the base revision's routed layout. By
the nets they drive, most sit on scan links (``Q`` to ``SCD``) between the
sample packers' registers and between the command queue entries, which now
sit on gated branches, and on the ``D`` pins of the command input's entry
and the APB request data. Routing and DRC are clean, and we did not move
them: a chain order that keeps the links inside one branch is open.

Margins lost against release 1.3:

* Scan shift, 0.90 ns: the worst path is the reset tree's recovery check
  from ``rst_n`` to ``u_sample_input.window_done`` (3.200 ns), the same
  kind of path as in release 1.3. The tree now reaches the registers earlier
  (mean latency 3.77 ns at ss, 4.35 ns in release 1.3's final), which the
  reset path loses.
* Port skew rises from 0.149 to 0.246 ns, within sign-off's bound, from the
  larger leaf clusters.
* Mutants: one more survives of the 30 drawn over all modules (survivor
  29, ``port1_selected_last`` stuck at 0 in a sample buffer's gate enable).
  It takes out the edge after each access that review P3 added. The
  bench's SRAM cycle model does not hold a word line, so no port sequence
  shows it with the locked models. It is listed as open.

The worst setup path moved from the RLS datapath to
``u_correlator.replay`` into ``u_correlator.u_despread.sums[95]``
(+0.982 ns), behind the new sums gate. The worst hold path is
``u_apb_reset.u_sync.stage2`` into ``u_apb_slave.apb_pslverr`` (+0.138 ns
at ff in func), and the worst of all modes +0.102 ns.


Function
--------

* The locked bench passes on the RTL after each change (the 12 runs of
  ``design_final.json``), and sign-off's ``bench``, ``gatesim``,
  ``coverage`` and ``mutants`` pass (figures above).
* Two enable faults made by hand passed the 12 runs (a stored prompt not
  cleared by a START, a stop mark left standing). The cases
  ``restart_stored`` and ``stop_pending`` in ``tests/release_1_4``, now in
  the ``restart`` run, catch each (``4e66214``; verification plan, Clock
  gates of release 1.4). Sign-off's bench, coverage and mutants passed with
  them (``make ci-bench``).
* ``make equivalence`` proves the placed netlist equal to the RTL, and
  sign-off's ``equiv`` and ``rtl`` pass.
* ``make equivalence-release-1-3`` proves 15 of the 18 changed modules
  equal at their ports to release 1.3's text from reset, the ``ID`` word
  aside. The correlator is undecided. With its code and carrier NCOs, code
  generator and code jump as boxes the checker found a difference at
  ``dump_sums[0]`` (6,550 frames, a witness it marks incomplete), and its
  diagnosis pointed at the wipe-off and despread gates, whose hold input
  comes from a box output. With those four units inside, no difference was
  found, and no proof either: the search ran out at 775 s, and at 1,058 s
  with registers that no reset sets chosen equal after the reset. The SRAM
  wrappers, proved with the bench's cycle models, gave no answer within
  240 s. So the whole design is not proved equal to release 1.3.
* ``make checks REVISION=final`` passed every target but the old
  ``equivalence-release`` against release 1.1, which the final revision no
  longer meets by design (its text changed). That target now holds the base
  alone, where it passes, and the final's checks run the release 1.3 proof's
  bad case.

Base and stepping
-----------------

After the RTL, flow and Makefile changes we built the base (``make gds
handoff REVISION=base``) and the stepping (``make gds REVISION=base_s1``)
in ``main`` at ``a93636d``. The base's GDS, netlist and SPEF pass ``sha256sum -c
runs/release_1_2_base.sha256``, and the stepping's GDS and netlist read
``296fd3b2…`` and ``84ebe9a7…``, run 020's. Only synthesis and the tree step
ran again in the base, on changed text, and gave the same bytes, so the
later stages were not redone. ``make -k checks REVISION=base`` passed,
``equivalence-release`` among them. ``make -k checks REVISION=base_s1`` passed too.

CI passed on a clean clone of ``6be94b1`` with an empty ``HOME`` in
1,215 s, beside those checks.

Not done
--------

* The release runs of the three levels.
* A characterization of the SRAM clock energy (review P1).
* The correlator's and the wrappers' proofs against release 1.3.
* Sign-off's mutant draw leaves one more survivor than in release 1.3
  (above).
* Base stepping 1 and the base revision were not analysed for power; their
  layouts are release 1.3's.
