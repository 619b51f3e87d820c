Run 011: sizing of the base revision
====================================

We synthesized the base revision at SPC 4 (commit ``b9610b3``, the RTL of run
010) with the project's synthesis settings, and then in two hierarchical
builds, to find where its cells are and what SPC 3 and SPC 5 would give. The
flat netlist has 42,482 standard cells, 8,722 of them flip-flops, and the nine
SRAM macros. The standard cells take 424,491 um2, of which the flip-flops take
182,703 um2, and the macros 2,185,543 um2. This is the count that the README
gives for run 010. It lies 8,482 cells (25%) above the plan's 34,000 and uses
57% of the specification's ceiling of 74,000.

Hierarchical builds
-------------------

Both hierarchical builds run a copy of the synthesis script, kept in the build
folder, that keeps every module of the RTL and writes the netlist with its
hierarchy.

* The kept build closes every border. Only constants and unread outputs cross
  a port, so each unit is built on its own. It has 42,943 standard cells of
  431,304 um2.
* The grouped build optimizes across the borders as the flat build does, and
  then groups the cells back into the modules. It gives the flat netlist,
  42,482 cells of 424,491 um2, so its unit figures add up to the flat count.

The per-unit sum of the kept build is therefore 461 cells (1.1%) and 6,813 um2
(1.6%) above the flat count. The flip-flops are the same 8,722 in every build,
because the synthesis script keeps every register of the RTL, and only their
drive strengths differ (140 um2). The rest of the difference is combinational:

.. list-table:: Standard cells by kind, flat and kept builds
   :header-rows: 1

   * - Kind
     - Flat
     - Kept
     - Difference
     - Area difference (um2)
   * - Buffers and inverters
     - 2,637
     - 3,421
     - +784
     - +3,425
   * - Other gates
     - 27,285
     - 26,891
     - -394
     - +2,352
   * - XOR and XNOR
     - 1,800
     - 1,866
     - +66
     - +593
   * - Adder cells (full, half, majority)
     - 2,038
     - 2,043
     - +5
     - +303
   * - Flip-flops
     - 8,722
     - 8,722
     - 0
     - +140

We take most of the 784 added buffers and inverters to sit at the ports. A
kept border stops an inverter from merging into the gate on its other side, and
it gives a net that is read in several units a buffer tree in each. We did not
check this cell by cell, nor why the other gates come out fewer but larger. By
unit the kept build is larger mostly in the engine
(+861 cells against the grouped build) and the correlator (+468), and smaller
at the top level (-601) and in the result output (-332), where the grouped
build places the buffers of nets that run between units. The grouped build also
moves cells over a border when it groups them (the three tap wrappers receive
about 200 cells each, which the kept build has in tap access), so a comparison of single units
between the two builds holds only to a few hundred cells.

The first kept build read the functional constraints as they are. Their
crossing exceptions name five groups of registers by flat path
(``u_apb_config.u_apb_slave.request*``), which match nothing once the
hierarchy is kept. The APB crossings were then timed as single-cycle paths and
missed the clock by about 2.5 ns, and that build came out at 43,263 cells, 781
above the flat count, with the APB port 681 cells larger than in the builds
above. Those read a copy of the constraints in the build folder in which the
five names are written by hierarchical path
(``u_apb_config/u_apb_slave/request*``).

Units
-----

Cells and areas are standard cells. The macros are left out: four of
190,712 um2 in the sample buffers, and five of 284,538 um2 in the tap, channel
state and covariance wrappers. The planned cells are the plan's unit table.

.. list-table:: Kept build by unit, with the grouped build's cells
   :header-rows: 1
   :widths: 30 10 10 12 10 14 14

   * - Unit
     - Plan
     - Cells
     - Area (um2)
     - Flip-flops
     - Flip-flop area (um2)
     - Grouped build
   * - ``u_sample_input``
     - 1,200
     - 506
     - 7,094
     - 232
     - 5,015
     - 506
   * - ``u_sample_buffer_0`` to ``_3``, each
     - 50
     - 34
     - 648
     - 32
     - 641
     - 32
   * - ``u_correlator``
     - 9,500
     - 9,618
     - 102,570
     - 2,266
     - 46,139
     - 9,150
   * - ``u_correlator.u_wipeoff``
     -
     - 986
     - 9,950
     - 196
     - 3,924
     - 991
   * - ``u_correlator.u_despread``
     -
     - 2,575
     - 27,841
     - 403
     - 8,114
     - 2,468
   * - ``u_correlator.u_accumulators``
     -
     - 2,821
     - 36,219
     - 1,152
     - 23,062
     - 2,808
   * - ``u_correlator.u_carrier_nco``
     -
     - 656
     - 5,981
     - 108
     - 2,167
     - 610
   * - ``u_correlator.u_code_nco``
     -
     - 1,174
     - 10,933
     - 233
     - 4,673
     - 1,053
   * - ``u_correlator.u_code_generator``
     -
     - 426
     - 2,948
     - 20
     - 400
     - 394
   * - ``u_correlator.u_code_jump``
     -
     - 69
     - 574
     - 10
     - 250
     - 61
   * - ``u_correlator``, own cells
     -
     - 911
     - 8,125
     - 144
     - 3,548
     - 765
   * - ``u_tap_access``
     - 1,200
     - 1,374
     - 10,110
     - 72
     - 1,577
     - 697
   * - ``u_channel_state`` (with its SRAM wrapper)
     - 800
     - 173
     - 1,687
     - 34
     - 765
     - 440
   * - ``u_steering``
     - 3,000
     - 2,882
     - 33,211
     - 826
     - 18,112
     - 2,877
   * - ``u_rls_engine``
     - 12,500
     - 24,185
     - 218,759
     - 3,401
     - 70,729
     - 23,324
   * - ``u_rls_engine.u_register_file``
     -
     - 9,761
     - 93,774
     - 1,950
     - 39,059
     - 8,966
   * - ``u_rls_engine.u_datapath``
     -
     - 10,544
     - 89,224
     - 758
     - 15,733
     - 10,768
   * - ``u_rls_engine.u_datapath.u_multiplier_rr``, ``_ii``, ``_ri``, ``_ir``
     -
     - 6,231
     - 54,183
     - 400
     - 8,008
     - 5,461
   * - ``u_rls_engine.u_reciprocal``
     -
     - 1,393
     - 10,000
     - 107
     - 2,168
     - 1,326
   * - ``u_rls_engine.u_epoch_queue``
     -
     - 1,531
     - 16,481
     - 416
     - 9,609
     - 1,188
   * - ``u_rls_engine.u_sequencer``
     -
     - 744
     - 7,564
     - 170
     - 4,160
     - 544
   * - ``u_rls_engine``, own cells and clock gate
     -
     - 212
     - 1,717
     - 0
     - 0
     - 532
   * - ``u_result_output``
     - 2,000
     - 1,475
     - 22,243
     - 846
     - 17,329
     - 1,807
   * - ``u_command_input``
     - 900
     - 1,308
     - 15,083
     - 401
     - 8,610
     - 1,075
   * - ``u_apb_config``
     - 2,000
     - 1,120
     - 15,029
     - 384
     - 9,306
     - 1,175
   * - ``u_tap_early``, ``u_tap_prompt``, ``u_tap_late``, ``u_covariance``, each
     -
     - 34
     - 648 to 669
     - 32
     - 641 to 662
     - 196 to 228, and 34
   * - ``u_core_reset``, ``u_apb_reset``, each
     -
     - 3
     - 61
     - 2
     - 50
     - 2
   * - ``u_apb_clock_mux``
     -
     - 1
     - 11
     - 0
     - 0
     - 1
   * - Top level
     -
     - 23
     - 164
     - 0
     - 0
     - 624
   * - Total
     - 33,300
     - 42,943
     - 431,304
     - 8,722
     - 182,843
     - 42,482

The datapath row includes its four multipliers, which are 1,527 to 1,579 cells
each. ``runs/sizing.csv`` holds every row at full precision, with the steering
and APB sub-units. It is written by ``scripts/unit_sizes.py`` from the kept,
grouped and flat netlists and the Liberty files, and these are its last lines::

    total,atwater_bf,42943,431303.7,8722,182842.9,9,2185542.6,42482,424490.9
    flat netlist,atwater_bf,42482,424490.9,8722,182702.7,9,2185542.6,42482,424490.9

What the table shows:

* The engine holds 23,324 of the 42,482 cells (55%), against 12,500 in the
  plan. Every other unit together holds 19,158, against the plan's 20,800, so
  the whole excess over 34,000 is in the engine. Its register file (8,966) and
  its datapath (10,768, of which 5,461 in the four multipliers) each come near
  the plan's figure for the whole engine.
* Flip-flops are 20.5% of the cells and 43% of the standard-cell area. The
  largest groups are the register file (1,950), the correlator's accumulators
  with their closing and dump registers (1,152) and the result FIFO (846).
* The epoch queue keeps 32 channel slots (``SLOTS`` in
  ``rtl/engine_epoch_queue.v``) for 24 channels. The entries, flags and start
  counts of slots 24 to 31 are 96 flip-flops that are never written, or never
  change after reset, and synthesis keeps them as it keeps the registers of
  the RTL one for one. This run changes no RTL, so they stay.
* A sample buffer wrapper is 34 cells: the 32 read-capture registers of port 1
  and two inverters. The port-0 read capture is removed because nothing reads
  it.

Register file
-------------

The register file holds every operand of one run, so that the datapath reads
its operands in the cycle it issues them, and the memories are read only in
the load step. The covariance entries are read by the gain step, again by the
rank-one update, and once more by the weight step while the updated matrix is
written back. The combine step reads the tap sums some 130 cycles after they
were loaded. Its registers, from ``rtl/engine_register_file.v`` and its users
``rls_engine``, ``engine_datapath``, ``engine_sequencer`` and
``engine_reciprocal``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 16 14

   * - Entry
     - Registers
     - Words x bits
     - Bits
   * - Early tap sums ``E``, four elements, real and imaginary
     - ``early``
     - 8 x 24
     - 192
   * - Prompt tap sums ``X``, also the snapshot
     - ``prompt``
     - 8 x 24
     - 192
   * - Late tap sums ``L``
     - ``late``
     - 8 x 24
     - 192
   * - Snapshot shift ``s``
     - ``snapshot_shift``
     - 4
     - 4
   * - Covariance ``M``, four diagonal and six complex entries
     - ``covariance``
     - 16 x 32
     - 512
   * - Scale ``Qm`` and ``F`` (exponent kept at 10 bits during a run)
     - ``scale_mantissa``, ``scale_exponent``
     - 24 + 10
     - 34
   * - Exponent of the prior term ``eq``
     - ``prior_exponent_held``
     - 10
     - 10
   * - Vector ``u`` of the gain step, then ``v`` of the weight step, exact
     - ``vector_re``, ``vector_im``
     - 8 x 51
     - 408
   * - Bit length of the vector's parts, and the shift ``t`` or ``t2``
     - ``vector_bits``, ``vector_shift``
     - 50 + 7
     - 57
   * - Gain vector ``h``, then the weights ``w``
     - ``gain_re``, ``gain_im``
     - 8 x 18
     - 144
   * - Combined early, prompt and late
     - ``combined``
     - 3 x 32
     - 96
   * - Reciprocal estimate ``y``
     - ``estimate``
     - 18
     - 18
   * - Output shifts ``k`` and ``kw``
     - ``gain_shift``, ``weight_shift_held``
     - 6 + 6
     - 12
   * - Weight normalization
     - ``normalization``
     - 32
     - 32
   * - Renormalization shift ``n`` and stored exponent ``F''``
     - ``renormalize_shift``, ``stored_exponent``
     - 5 + 9
     - 14
   * - Covariance limit reached
     - ``limit``
     - 1
     - 1
   * - Write-back word
     - ``writeback_data``
     - 32
     - 32
   * - Total
     -
     -
     - 1,950

Synthesis finds exactly these 1,950 flip-flops. The tap sums are 576 bits
(30%), the covariance 512 (26%), and the vectors with their bit length and
shift 465 (24%). The vectors hold the sums at the accumulator's full 51 bits,
because the shift is set by the largest of the eight parts and is known only
after the last part is in. The gains and weights share 144 bits, the combined
values take 96, and the scalars, shifts and write-back word 157.

The flip-flops are 20% of the register file's cells and 42% of its area. The
other 7,800 cells are logic, and the RTL gives it these jobs:

* Every bit except the 54 that load in every cycle (prior exponent, both
  output shifts, write-back word) holds its value between loads. The enable
  flip-flops are barred in synthesis, so such a bit needs a select in front of
  it. In the kept build 1,179 of the module's flip-flops take their input from
  a gate that also reads their own output, 1,143 of them an AND-OR gate
  (``a22o_1``). We did not trace how the others hold.
* Every covariance word takes one of four values: the memory, the reset value,
  or the output stage's real or imaginary part.
* Operand A chooses among eight sources of 64 bits, among them a 10:1 choice of
  the covariance entries and the vector parts through two 82-bit arithmetic
  shifters. The preload has its own 10:1 choice of the entries. Operand B
  chooses among six 18-bit sources, the snapshot through two 24-bit shifters.
* The write-back word is a 16:1 choice of 32 bits through a 32-bit left
  shifter, and bit-length encoders cover 23, 50 and 30 bits.

We did not measure how the 7,800 cells divide among these.

SPC 3 and SPC 5
---------------

The RTL has only SPC 4, with four lanes written into the correlator's
sub-units, so the other sizes are estimated from the SPC-4 units. Reading the
RTL, three kinds of logic depend on SPC:

* Logic that scales with the lanes: the wipe-off (every lane and element), the
  lane sums of the despreader (each of the 24 sums adds SPC terms, and the held
  group keeps one lane word per lane), the carrier NCO (a phase adder and an
  octant register for every lane after lane 0), the code NCO (a phase adder,
  the chip choices, the wrap test and 23 register bits per lane) and the code
  generator (one single-chip step and one window bit per lane).
* Logic that scales with the channels (``6 * SPC``): the correlator's enabled
  and started flags, the command input's three pending marks, and the update
  of the epoch queue's flags. The queue's 32 slots are fixed.
* Logic that SPC 3 or SPC 5 adds, which SPC 4 does not have.

The rest does not scale. The accumulators with their closing and dump
registers stay 24 sums of 16 bits, since a window still holds 512 samples of at
most 24. The lane sums keep 8 bits, which hold 5 x 24. The sample input and
its packers stay as they are, because a buffer word holds four samples at
every SPC. Tap access, channel state, steering, the engine and the result,
command and APB paths have nothing per lane or per channel, beyond the epoch
queue's flags.

We estimated as follows:

* Each lane unit's cells in the grouped build were split into a fixed part and
  a part per lane. The flip-flops split exactly by the RTL. The logic was split
  by counting the operators that repeat per lane against the fixed ones, with a
  32-bit adder at about 80 cells (the carrier NCO's 502 logic cells hold five
  adders and about 110 cells of load selection). In the despreader each added
  lane costs one term and one adder in each of the 24 sums, at 12.3 cells each
  (2,065 logic cells over 24 x (4 + 3)).
* SPC 5 needs a five-times rate multiple in both NCOs (a register and an adder
  each) and a fourth step-select bit in the code generator.
* The channel part was measured. We built the grouped variant again with
  ``CHANNELS`` set to 18 and to 30 at synthesis, with the RTL unchanged. The
  units with per-channel logic moved by -162 and +107 cells, and we took
  -135 and +135. The whole design moved by -321 and +677 cells. The rest of
  that is scatter between synthesis runs: the register file, which has nothing
  per channel, moved by -172 and +172.
* The added logic was estimated from its structure, at 2 cells for a register
  bit that holds its value, 1 for a 2:1 choice and 3 for a 4:1 choice, as the
  kit's gates build them.

SPC 3 needs a realigning register that reads three words in four cycles. For
each element it keeps the last word read without its byte 0, which is never
needed again (24 bits), and each of the 24 output bits is a 4:1 choice by the
group's phase. With the read enable for three cycles in four and a word
counter this is about 4 x (48 + 72) + 30 = 510 cells, taken as 500.

SPC 5 reads five samples a cycle, which span two words. Port 1 reads one word
every cycle, and a carry register keeps the last word read, so port 0 is needed
only in the cycles in which a group needs two new words (one in four). The
packer's word then waits at most three cycles in its register, well inside the
eight cycles before the next sample changes it. This takes the port-0 read
capture (4 x 32 flip-flops, in the wrapper already but unread at SPC 4), the
carry registers with the choice of their source (4 x 64), a 4:1 choice for each
of the 40 output bits of an element (4 x 120), and the second address and the
port-0 choice between packer and correlator (about 70), about 930 cells, taken
as 950.

Both need about 110 cells more. The last group of a window holds two samples
(512 = 3 x 170 + 2 = 5 x 102 + 2), so its other lanes are masked and both NCOs
take a last step of two samples. The index of the wrapping sample becomes
``group * SPC + lane``, no longer a concatenation of bits.

.. list-table:: Estimated standard cells
   :header-rows: 1
   :widths: 40 15 15 15

   * - Part
     - SPC 3
     - SPC 4 (grouped build)
     - SPC 5
   * - Wipe-off
     - 743
     - 991
     - 1,239
   * - Despreader
     - 1,826
     - 2,468
     - 3,110
   * - Carrier NCO
     - 529
     - 610
     - 833
   * - Code NCO
     - 895
     - 1,053
     - 1,359
   * - Code generator
     - 378
     - 394
     - 430
   * - Channels, 18, 24 and 30
     - -135
     - 0
     - +135
   * - Realigning register, second read port
     - +500
     -
     - +950
   * - Last group, sample index
     - +110
     -
     - +110
   * - Rest of the block
     - 36,966
     - 36,966
     - 36,966
   * - Total
     - about 41,800
     - 42,482
     - about 45,100
   * - Above 34,000
     - about 7,800
     - 8,482
     - about 11,100

SPC 3 comes nearer 34,000 than SPC 4, by about 700 cells of the 8,482 by which
SPC 4 misses it. SPC 5 comes out about 2,650 cells farther away than SPC 4.
No accepted SPC comes near 34,000, because the lane logic is 5,516 cells at
SPC 4 (13% of the block) and the excess over the plan lies in the engine, which
SPC does not change. SPC 3 would also cut the channels from 24 to 18. This run
changes neither SPC nor the RTL.

Caveats:

* These are estimates, and no SPC-3 or SPC-5 design was synthesized.
* The split of the lane logic may be off by 20% of the change (about 230 cells
  at SPC 3 and 290 at SPC 5), and the added logic by 30% (180 and 320).
* A synthesis of a changed design moves by up to about 600 cells where nothing
  of its size changed (the 30-channel build above). Together these give about
  plus or minus 700 cells, so the 700 cells between SPC 3 and SPC 4 are no
  larger than the uncertainty.
* The SPC-5 choice sits between the read capture and the wipe-off register. We
  assumed that it fits the cycle with the wipe-off, without a pipeline stage,
  which would add 160 flip-flops.

Commands
--------

::

    make synth THREADS=4
    make sizing THREADS=4

``make sizing`` runs the kept and the grouped builds into ``build/base/sizing``
with the synthesis settings of the ``synth`` target and a copy of the
functional constraints whose register names carry hierarchy separators, and
then writes the table with ``scripts/unit_sizes.py``. ``runs/sizing.csv`` is
that generated table, and a second run wrote the same bytes. The two builds
for 18 and 30 channels read the same settings with ``CHANNELS`` overridden
and are not part of the target. Each synthesis took 6 to 11 s.

The script counts a cell as a flip-flop when its Liberty cell has an ``ff``
group, and as a macro when it has a ``memory`` group. It stops on a cell that
is neither a module of the netlist nor in a Liberty file. Run without the two
SRAM Liberty files it stopped on ``sky130_sram_1kbyte_1rw1r_32x256_8``, as it
must.

Not checked
-----------

* The builds for 18 and 30 channels ran from a copy of the synthesis script
  outside the repository.
* The timing of the hierarchical builds was not used, and they were not placed.
* Sign-off was not run, since the design did not change.
