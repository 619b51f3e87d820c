Run 008: whole sign-off, open on the limits only
================================================

We ran ``make SIGNOFF_FLAGS=--record signoff`` on a clean checkout of commit
``a9a7d9b``, which adds the ``[[allow]]`` entries for the ignored inputs and
the pending rows for the ``sdc`` items of run 007. The layout is run 007's:
synthesis ran again because the tool layer changed, gave the same netlist, and
no later stage was redone. The verdict::

    OPEN  sdc          15 of 23 items passed, 336 s
    SIGNOFF OPEN atwater_bf (not signed off): 28 passed; open: sdc;
            not applicable: frozen, rebuilt, levels, faults, record

Every check but ``sdc`` passed, ``structure`` now with its ten listed inputs.
The recorded figures are in ``runs/signoff.csv``. The figures equal run 007's
(setup +0.618 ns, hold +0.066 ns, drop 0.53%, 104.9 mW).

The project's own checks then passed on the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, eight chains of the routed netlist
     - every bit out after its chain's length (1,090 or 1,091)
   * - Scan shift with one chain's length off by one
     - fails, as it must
   * - Four-state run from X
     - no unknown on ``res_valid``, ``cmd_ready``, ``apb_pready``,
       ``apb_pslverr``
   * - Four-state run with one reset removed
     - fails, as it must
   * - Targets that sign-off does not measure
     - utilization 43.7% and 14.5%, pins, chains, all pass; ``clk`` insertion
       4.44 to 5.55 ns and spread 1.12 ns at ss, reported only

The spread of 1.12 ns is the latest minus the earliest register arrival on the
slow SPEF, with the SRAM clock pins counted. Sign-off's own ``clock_skew_ns``
is 0.69 ns.

Still open: the ``sdc`` items, until the locked limits gain entries for the
clocks, resets and test controls, the scan ports in ``func`` and the functional
ports in ``shift``.
