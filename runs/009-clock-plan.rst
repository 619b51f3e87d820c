Run 009: clock plan
===================

The tree of run 007 came from the builder's own settings, with buffers
named and skew bounded at 0.15 ns. It met timing, but it clocked the
registers 5.09 ns after the ``clk`` pin at ss, through 13 to 17 levels, and
spread them over 0.69 ns. We read the tree branch by branch and tried the
changes below on one placement, through the clock tree and routing steps.
The old tree rebuilt on that placement gave exactly the sign-off figures of
run 007. Sign-off's timing checks (``--only timing``) were run on the routed
layouts of the old tree, the plan and two of the trials.

The old tree
------------

The deepest branch is that of ``u_rls_engine.u_datapath_clock_gate``, which
clocks 2,815 registers. At the tree step the builder reached the gate at
2.83 ns and its registers at 5.16 ns, and it then delayed every other branch
to the same arrival::

    [INFO CTS-0102]  Path depth 13 - 17
    [INFO CTS-0901]  Latency 4792.7 - 4987.6 ps, skew 194.9 ps, largest slew at a register 158.9 ps, wire 160138 um
    [INFO CTS-0911] The tree is balanced: 387 ps are kept back for what cells, legalizing and routing may add
                    to a tree with skew on purpose (they mostly add less), which takes up the limit of 150 ps.

The 0.15 ns bound left the builder no skew of its own once it had reserved
387 ps for routing. The leaf clusters it chose drove about 12 registers
each. The gated branches arrived within 0.08 ns of each other.

Trials
------

.. list-table:: Tree step (builder's figures) and routed layout (flow's figures)
   :header-rows: 1

   * - Trial
     - Levels
     - Latency (ns)
     - Clock buffers
     - Setup, ss (ns)
     - Hold, ff (ns)
     - Hold buffers
   * - Old tree
     - 13 to 17
     - 4.79 to 4.99
     - 919
     - +0.656
     - +0.119
     - 1,243
   * - Gates at x4, SRAMs one stage early
     - 13 to 17
     - 4.79 to 5.01
     - 919
     - +0.438
     - +0.134
     - 1,679
   * - The same, bound 0.24 ns
     - 13 to 17
     - 4.79 to 5.01
     - 919
     - +0.438
     - +0.134
     - 1,679
   * - The same, bound 0.15 ns, clusters of 20 within 80 um
     - 12 to 15
     - 4.15 to 4.38
     - 1,331
     - +0.884
     - +0.101
     - 1,388
   * - The same, bound 0.24 ns
     - 9 to 13
     - 3.65 to 3.86
     - 1,360
     - +0.507
     - +0.082
     - 1,076
   * - The same, gates as synthesized
     - 9 to 13
     - 3.65 to 3.86
     - 1,360
     - +0.552
     - +0.091
     - 1,110
   * - The same, clusters of 12 within 60 um
     - 10 to 12
     - 4.12 to 4.45
     - 1,761
     - +0.539
     - +0.119
     - 1,337
   * - The same, clusters of 30 within 100 um
     - 11 to 14
     - 4.05 to 4.26
     - 983
     - +0.506
     - +0.111
     - 1,006
   * - The same, clusters of 20 within 120 um
     - 13 to 15
     - 4.33 to 4.50
     - 1,214
     - +0.344
     - +0.122
     - 879
   * - Clusters of 20 within 80 um, bound 0.24 ns, SRAMs balanced
     - 9 to 13
     - 3.65 to 3.86
     - 1,360
     - +0.653
     - +0.079
     - 1,118
   * - The same, bound 0.30 ns
     - 8 to 11
     - 3.36 to 3.62
     - 1,229
     - +0.635
     - +0.119
     - 974
   * - Plan: the same with bound 0.24 ns, wide rule on the root nets only
     - 9 to 13
     - 3.65 to 3.86
     - 1,360
     - +0.723
     - +0.086
     - 1,142

What we learned from them:

* Raising the 23 clock gates to ``sdlclkp_4`` changed nothing that lasted.
  Timing repair after the tree sized 13 of them back to x1, and the tree was
  built to the same depth.
* The skew bound alone changed nothing, and the clusters alone took 0.6 ns
  off the latency. Together they took 1.1 ns and four levels off.
* Clusters of 30 within 100 um left 239 ps of slew at a register at ss, and
  clusters of 20 within 120 um or 12 within 60 um gave a deeper tree.
* A bound of 0.30 ns gave a shorter tree and fewer hold buffers, but its
  sign-off port skew was 0.298 ns, 2 ps inside the 300 ps that sign-off
  allows, and its clock slew at typical rose to 125 ps. The bound stays at
  0.24 ns, 2% of the period.
* Clocking the SRAMs one stage early, by removing the last buffer of each
  pin's macro branch, moved them 0.32 ns ahead. That added 0.30 ns to the
  SRAM read paths, which had 3.77 ns, took 0.29 ns from the writes into them,
  which had 1.14 ns, and saved 8 hold buffers of 1,118. The SRAMs stay
  balanced to the registers.
* The non-default rule on half of the levels, which the builder applies by
  default, left 278 gcell edges over capacity after global routing. With the
  rule on the root nets only there were 150, at the same latency.
* The flow's setup figure moved by up to 0.2 ns between trials whose trees
  differed only a little, because repair then takes other paths, and for the
  plan it lay 0.21 ns under sign-off's. We judged the trees on latency,
  spread, hold buffers and sign-off's figures.

Result
------

.. list-table:: Sign-off timing, functional mode
   :header-rows: 1

   * - Figure
     - Run 007 tree
     - Plan
     - Plan with the rule on half the levels
     - Plan with bound 0.30 ns
   * - Mean ``clk`` latency, ss (ns)
     - 5.092
     - 3.871
     - 3.874
     - 3.637
   * - Mean ``clk`` latency, ff (ns)
     - 1.879
     - 1.439
     - 1.442
     - 1.353
   * - Clock skew (ns)
     - 0.691
     - 0.387
     - 0.397
     - 0.444
   * - Port skew (ns)
     - 0.365
     - 0.242
     - 0.250
     - 0.298
   * - Clock slew at typical (ps)
     - 105
     - 103
     - 105
     - 125
   * - Setup slack, ss (ns)
     - +0.618
     - +0.929
     - +0.903
     - +0.743
   * - Hold slack, ff (ns)
     - +0.066
     - +0.093
     - +0.086
     - +0.122

Sign-off's timing group passed the same items on all four layouts
(parasitics, electrical, corners, slack, constrained, clocks and
exceptions). Its sdc item stays open on the port entries that the locked
limits lack, as in run 007::

    old tree  figures: period_ns=12.218 setup_slack_ns=0.61823 hold_slack_ns=0.066475
    plan      figures: period_ns=12.218 setup_slack_ns=0.92861 hold_slack_ns=0.092663

The plan was run twice more through make, from synthesis in new build
folders, and gave the same routed DEF both times. Its port skew is inside 2% of the period (0.244 ns) as well as
the 300 ps bound. The shift mode kept its margins (+7.086 ns setup at ss,
+0.093 ns hold at ff). The run table gives the plan's sign-off slack, and
its overflow counts the edges over capacity in the congestion report of the
first global route.

.. list-table:: Flow figures of the routed layout
   :header-rows: 1

   * - Figure
     - Run 007 tree
     - Plan
   * - Register arrival spread at ss, SRAMs included (ns)
     - 0.652
     - 0.414
   * - Standard deviation of register arrival at ss (ns)
     - 0.161
     - 0.069
   * - SRAM clock pins against the register mean at ss (ns)
     - -0.34 to +0.04
     - -0.27 to +0.02
   * - Worst SRAM read path, setup (ns)
     - +3.56
     - +3.68
   * - Worst write into an SRAM, setup (ns)
     - +0.97
     - +1.31
   * - Worst input of an SRAM, hold, after repair (ns)
     - +0.16
     - +0.13
   * - Hold buffers, tree and routing steps
     - 1,243
     - 1,142
   * - Clock power at typical, activity 0.1 (mW)
     - 10.2
     - 9.5
   * - Gcell edges over capacity after global routing
     - 221
     - 150
   * - Router violations
     - 0
     - 0

The worst setup paths of the plan run from the RLS control registers, on
the free tree, to the accumulators and covariance registers behind the
datapath gate (+0.72 ns in the flow). The worst hold paths are the scan links
between result FIFO entries, on different gates (+0.09 ns). Neither needs
skew on purpose, so no branch is delayed after the tree.

Not checked
-----------

Only sign-off's timing group was run on these layouts. DRC, LVS, antennas,
drop and the gate-level runs were not repeated, and the whole sign-off of the
plan is for the next whole run. The paths into and out of the SRAMs rest on
their typical view with a 10% derate, so those figures are estimates.
