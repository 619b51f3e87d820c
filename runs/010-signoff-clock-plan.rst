Run 010: whole sign-off with the clock plan
===========================================

We ran ``make SIGNOFF_FLAGS=--record signoff`` on a clean checkout of commit
``3e62ae9``, which builds the clock tree from the plan of run 009. Every stage
ran from synthesis. The verdict::

    OPEN  sdc          15 of 23 items passed
    SIGNOFF OPEN atwater_bf (not signed off): 28 passed; open: sdc;
            not applicable: frozen, rebuilt, levels, faults, record

The open items are the same port entries that the locked limits lack. The
recorded figures in ``runs/signoff.csv`` are renewed from this run, and
``make checks`` passed on the same build (every chain flushed, no unknown
control output, every target check).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008 (stock tree)
     - Run 010 (clock plan)
   * - Setup slack, ss, func (ns)
     - +0.618
     - +0.929
   * - Hold slack, worst mode and corner (ns)
     - +0.066
     - +0.093
   * - Setup slack, ss, shift (ns)
     - +6.964
     - +7.086
   * - Mean ``clk`` latency at ss, tt, ff (ns)
     - 5.09, 2.83, 1.88
     - 3.87, 2.15, 1.44
   * - Clock skew (ns)
     - 0.691
     - 0.387
   * - Port skew (ns)
     - 0.365
     - 0.242
   * - Clock slew at typical (ps)
     - 105
     - 103
   * - Power, of it clock (mW)
     - 104.9, 9.8
     - 104.4, 9.3
   * - IR drop, worst rail
     - 0.53%
     - 0.53%
   * - Standard-cell area (um2)
     - 541,467
     - 540,004
   * - Router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean

Power and drop rest on the SRAMs' typical view and their stated 6 mW, and
timing through the SRAMs on the typical view with a 10% derate, so those
figures are estimates.
