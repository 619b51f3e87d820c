Run 015: the final revision with the epoch guard
================================================

The final revision gained the epoch guard of review finding F1 (RTL
``145ada4`` and ``2b76daf``) and a new form of the code discriminator's
envelope (``e33850f``), which makes the ``rtl`` proof full. We laid it out
again on the frozen floorplan and ran ``make signoff REVISION=final
SIGNOFF_FLAGS=--record THREADS=8`` in the project's checkout at ``c331890``.
The base revision's netlist stayed byte-identical (``c0ed228e``), so it was
not laid out again here. The run took 32 minutes, of which DRC took 31::

    PASS  rtl          6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  rebuilt      6 of 6 items passed
    SIGNOFF PASS atwater_bf-final: 31 passed; not applicable: levels, faults, record

``record`` is not applicable because the run wrote the new figures into
``runs/signoff.csv``. ``make checks`` then passed: scan shift through all
eight chains (seven of 1,193 and one of 1,192 registers), the four-state run,
the targets, and the frozen floorplan comparison with its two bad inputs
refused. The ECO stage found nothing to repair (``cells added 0 resized 0
removed 0``).

Layout on the first try
-----------------------

The guard adds three registers and about 220 cells, and it lies off the
engine's datapath. A partial run of ``slack,electrical,clocks`` on the first
layout with the guard read setup +0.893 ns and hold +0.110 ns, and the layout
with the new envelope form read +0.918 and +0.090 ns. Nothing in the flow was
changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Final, run 014 (release 1.0)
     - Final, run 015
   * - Cells after synthesis
     - 46,367
     - 46,904
   * - Registers
     - 9,540
     - 9,543
   * - Standard-cell area, routed (um2)
     - 589,012
     - 588,965
   * - Setup slack, ss, func (ns)
     - +0.597
     - +0.918
   * - Hold slack, ff (ns)
     - +0.097
     - +0.090
   * - Worst setup slack in shift, ss (ns)
     - +2.210
     - +6.026
   * - Power, typical workload (mW)
     - 106.5
     - 104.7
   * - IR drop per rail
     - 0.53%
     - 0.53%
   * - Coverage, lines and branches
     - 99.7%, 99.4%
     - 99.66%, 99.30%
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

Hold is 7 ps below release 1.0's. The worst hold path is a scan connection
in the sample input, at ff in ``func``::

    Startpoint: u_sample_input.packers[74]$_DFFE_PP_ (clk)
    Endpoint:   u_sample_input.packers[72]$_DFFE_PP_/SCD
    1.4332 ^ u_sample_input.packers[74]$_DFFE_PP_/CLK (clkbuf_leaf_17_clk)
    1.6097 ^ u_sample_input.packers[72]$_DFFE_PP_/CLK (clkbuf_leaf_288_clk)
    0.0897   slack (MET)

Its capture clock comes 0.176 ns after its launch clock through another
leaf of the tree. The flow repairs hold below 0.05 ns, so it left the path as
it was. We did not add a margin for 7 ps that no limit asks for.

The cells per unit against release 1.0 are in ``runs/sizing_final.csv``,
written by ``scripts/sizing_delta.py`` from two ``make sizing`` tables (the
release 1.0 one built in a checkout of ``ee0cd46``). The units that changed
grew by: epoch queue +153 cells and one register, sequencer +34 cells and two
registers, command input +36 cells, discriminator +77 cells (the envelope
form). Units whose RTL did not change moved by up to 90 cells either way,
which is synthesis choosing differently once the timing picture changed. The
total of the kept-hierarchy build grew by 145 cells, and the flat netlist by
537.

Equivalence proof
-----------------

Release 1.0's ``rtl`` item passed with the note "not a full proof: 20 of
29243 compare points rest on 20000 random cycles", on bits 11 to 20 of the
code discriminator's ``early_envelope`` and ``late_envelope``. The check's
solver works with a limit of 3,000 conflicts a question, and its log showed
all 20 questions undecided at that limit. Synthesis had rebuilt
``max(32 M + 6 m, 27 M + 18 m)`` from two sums and a comparator into
repacked adders and a comparator of ``M + M/4 - 3 m``, so no internal node
matched the RTL's. The RTL now forms ``32 M + 6 m`` plus the excess
``12 m - 5 M`` where it is positive, both built on ``3 m``. The values, the
registers and the latency are the same: a miter of the old and the new
stage with free registers is unsatisfiable, and the module's own
equivalence run proves the new netlist equal to the old RTL. In run 015 the
item reads "9543 of 9543 registers' next states proved equal to the RTL",
with no note of a partial proof.

Notes that qualify the PASS
---------------------------

The run's notes, as the report gives them:

* ``equiv`` and ``rtl``: compared only with ``scan_en`` = 0 and
  ``test_mode`` = 0; the outputs ``scan_out[0]`` to ``scan_out[7]`` not
  compared.
* ``slack``: paths that touch the SRAMs are estimates, because their timing
  views are typical only.
* ``power`` and ``ir``: the SRAMs' power is what Liberty and the stated 6 mW
  give, so power and drop are estimates; activity from a run without cell
  delays, so glitch power is left out; static drop with ideal supplies at
  the 66 points of each rail.
* ``drc`` and ``lvs``: the SRAMs are black boxes; density was not checked.
* ``crossings``: structure only, ``rst_n`` listed with a reason and not
  verified, mode ``shift`` not searched.
* ``routing``: the router's checker skips some LEF58_ENCLOSURE rules, and
  nets with a non-default rule were held to the LEF's spacing.
* ``coverage``: 2 points in constant functions are not counted; ``mutants``:
  four survivors, each explained in the verification plan.
