Atwater-BF design review
========================

The plan was checked before design work against the requirements alone. Each
case below was worked through the plan step by step and showed a fault, and
the fixes are in the specification. A second reading of the plan found the
cases S1 to S5, the review of the final revision's plan the cases F1 to
F8, the review of the final revision's epoch guard the cases G1 to G4, the
review of the late changes of release 1.2 the cases L1 to L12, the
review of base stepping 1 the cases S1-1 to S1-8, and the review of release
1.4's power recovery the cases P1 to P3.

The last column names the testbench run (``+test=NAME``) or the flow run that
covers the case. Where it is still open, the row says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The prompt code wraps at sample 200 of a window. With a dump only at the
       window's end, the epoch takes in 312 samples of the next one, and epochs
       fall on window edges. A wrap at sample 508 followed by the window-end dump
       has no register to go to.
     - serious
     - Twelve closing registers are loaded at the wrap. Tap access writes the
       last epoch as running sum plus closing.
     - Bench ``wraps``: wraps at every lane position and in the first and last
       cycle of a window, each epoch checked against the model.
   * - R2
     - A registered ``res_ready`` with ready held high shows beat 0 twice and
       never the last beat.
     - serious
     - ``res_ready`` drives the output register's load enable and the FIFO pop
       directly. It is the one input with no port register.
     - Bench ``result_stream``: ready held high, random, and low for thousands
       of cycles.
   * - R3
     - A start lands between the fetch and the write-back of its channel. The
       write-back puts the old code state over the start, and the engine later
       reports the old epoch under the new PRN. A covariance reset during an
       update is overwritten the same way.
     - serious
     - Start, stop and covariance reset are pending marks, applied by the owner
       at its next fetch or load. A start count travels with each epoch, and a
       stale epoch is dropped and flagged.
     - Bench ``restart``: a start in every cycle from the fetch to the
       write-back, during the closing and during the engine's run, and a
       covariance reset while the engine holds the channel.
   * - R4
     - At five samples a cycle, one 32-bit read gives only four samples, so 30
       channels need 3,840 read cycles and leave 8 for each switch. The plan's
       window arithmetic was off at SPC 3 and 5.
     - serious
     - Switch budget ``floor(4096 / (6 * SPC)) - ceil(512 / SPC)``, which is 56,
       42 and 33. Only SPC 4 is built.
     - Bench ``workload`` prints ``channels_per_window``. SPC 3 and 5 are not
       built and not tested.
   * - R5
     - With the epoch counted after the tap copy, the final revision's result
       leaves 361 cycles after a wrap in the first cycle of a window.
     - serious
     - The epoch is the cycle in which the wrapping sample is processed. The
       closing starts at once and the engine starts at ``epoch_valid``.
     - Bench ``latency``: worst over lane positions and over wraps at the start
       and end of a window.
   * - R6
     - In shift, a 0 of the pattern passes through the reset synchronizer and
       resets every register.
     - serious
     - ``test_mode`` bypasses both reset synchronizers.
     - Scan shift simulation through all eight chains of the routed netlist
       (``make scan-shift``), with patterns through the synchronizers.
   * - R7
     - Chains stitched by placement cross between ``clk`` and ``pclk`` and are
       timed at the nearest edges.
     - serious
     - The APB domain is one contiguous segment of one chain. Its two end links
       have a bounded delay with a written reason.
     - Sign-off timing and the ``constrained`` check in ``func`` on the stitched
       netlist.
   * - R8
     - Counting SRAMs, the final revision reads 43.7%, not near 47%.
     - serious
     - Not changed: counting standard cells alone, a 2:1 core at 43% cannot hold
       the SRAMs with their channels. Both figures are reported at every
       placement.
     - Placement reports both figures, and the floorplan check holds them.
   * - R9
     - A higher level owning met5 would overlap the block's straps.
     - serious
     - Not changed: the block is the top of this project, whose grid the
       requirements put on met5. The feed points are the met5 strap ends on the
       west and east edges.
     - Sign-off ``ir`` with those feed points (0.53% in run 007).
   * - R10
     - A 512-word macro flush with the west core edge puts its port-0 control
       pins on the boundary.
     - serious
     - 60 um channels west and east of every macro. No macro is flush with the
       west or east edge.
     - Global route with no overflow in the channels, and the floorplan check.
   * - R11
     - Row 1 was 398 um high, but ``u_covariance`` is 416.54 um tall. "All R0"
       contradicted its MX.
     - minor
     - Row 1 is 417 um. MX is the one listed exception. Channels are 60 um.
     - Floorplan check of orientation and channels.
   * - R12
     - The stage budget is about 10.1 ns, not 10.5, after scan setup and clock
       OCV.
     - minor
     - Stage budget about 10 ns.
     - Placed timing at the slow corner with scan and OCV.
   * - R13
     - A rate command after the state fetch but before the window takes effect
       a window later than "next window".
     - minor
     - The boundary is the state fetch.
     - Bench ``commands``: a rate command in every cycle around the fetch.
   * - R14
     - A 204-cycle engine run can meet two channel switches on the
       channel-state port, 16 cycles of waiting.
     - minor
     - The engine has second priority with a bounded wait counted in its
       schedule. It buffers its weight writes.
     - Bench ``latency``: latency measured while the correlator switches
       channels during the engine's run.
   * - R15
     - With no signal on an element, the inverse covariance is divided by the
       forgetting factor every epoch and overflows in about a second.
     - minor
     - The specification bounds it and states the engine's action at the bound.
     - Bench ``covariance_limit``: one element held at zero until the bound
       acts.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The engine read the steering vector in its load step, before steering
       had computed it. An idle engine then used the previous epoch's vector
       and a queued one the new vector, so equal inputs gave different weights.
     - serious
     - Steering is started by the engine with a tag of channel, start count and
       epoch count, and holds its result until the weight step takes it. The
       weight step waits for the matching tag, and the wait is counted.
     - Bench ``steering``: a new line of sight and attitude between two epochs,
       checked in the very next result.
   * - S2
     - A start with a new code phase arrives after the fetch of window n and
       before its write-back. Depending on reading, the old phase overwrites
       the start, or the start's reference moves by a window.
     - serious
     - A taken start suppresses the write-back, dump and closing of the window
       in flight. The next fetch loads the start phase at sample 0 of its
       window.
     - Bench ``restart``.
   * - S3
     - Channel c wraps in its last cycle and c+1 in its first. The second
       closing overwrites the closing registers before they are read, and a
       pending dump delays the second closing past the latency bound.
     - serious
     - A channel's first sample is read only after tap access has finished the
       previous channel's closing and dump, within the 42-cycle switch.
     - Bench ``wraps``.
   * - S4
     - Results carried no time reference, so the processor could not tell which
       window a start or an epoch fell in.
     - serious
     - The header carries the window count, the index and the code fraction of
       the wrapping sample. A start's code phase refers to sample 0 of the
       window whose fetch applies it.
     - Bench ``workload`` and ``restart`` compare the header fields with the
       model.
   * - S5
     - A reset of one domain can change an APB request's address or data while
       the other domain captures it.
     - serious
     - Request address, data and direction, and returned read data, are held in
       registers without reset that change only with no handshake outstanding.
     - Bench ``resets``: ``presetn`` during a write that the core is capturing,
       and ``rst_n`` during a read.

Review of the final revision
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The receiver holds ``res_ready`` low for about 1.1 ms. A queued
       channel's run then starts within about 25 cycles of that channel's
       next wrap. It reads a mixed snapshot under the older header, or the
       newer epoch with the older one lost, with no overrun flag, and the
       newer epoch is delivered a second time.
     - serious
     - Final revision: the epoch guard (specification, Epoch guard) marks a
       run whose channel raises ``close_valid`` or ``epoch_valid`` while the
       run reads, or ``epoch_valid`` in its take cycle, and drops it where its
       program would start. The lost epoch sets the overrun flag and counts
       once, a covariance reset that the run took stays pending, and the
       newer epoch is delivered once. Base revision: no change, because its
       netlist is signed off. The interface document keeps the bound of
       60,000 cycles low in any 81,840 as a limit of the base revision, and
       the failure beyond it stays a known limit there.
     - Bench ``result_stream`` in both revisions: ``res_ready`` low for
       60,000 cycles from window 63, with all 24 channels tracking, every
       epoch delivered once with no overrun. Final revision: the ``guard_*``
       runs listed in the verification plan.
   * - F2
     - All 24 channels wrap in group 106. Each final run waits 8 cycles for
       its tap reads and takes 173 cycles, more than a slot, so the latency
       rises to 197 cycles and the last result leaves 4,107 cycles after the
       first epoch, not 4,100. The 8-cycle wait occurs in groups 106 to 127,
       not in the last 15. The stated maxima of all waits added up to 227
       cycles.
     - minor
     - Figures and group range corrected, with a table of the aligned case by
       wrap group. The load step waits for the later of its tap and state
       reads, steering and the channel-state writes add nothing, so a run
       that starts with the engine idle is within 176 cycles (base) or 190
       (final) of its epoch.
     - Bench ``latency``: all 24 channels started again to wrap in group 106
       of window 26, each result at exactly 190, 193, 196 and then 197 cycles
       (176 in the base revision) and the last 4,107 cycles (4,086) after
       channel 0's epoch. Unit bench ``engine_tb``: 163 cycles from
       ``epoch_valid``.
   * - F3
     - ``START`` in 16 consecutive windows with no result. The first result
       after them carries the start count of the last delivered result, with
       the stored flag set and no overrun, so header bit 0 is set and the
       frequency comes from an unrelated prompt.
     - minor
     - In the final revision the stored flag is cleared when the correlator
       takes a start of the channel, and a run that sees a start does not set
       it. The first result after any start has bit 0 clear.
     - Bench ``resets``: channels 0 and 1 brought back to their kept start
       counts by 16 starts, their next results with bit 0 clear. Bench
       ``restart``: first results after restarts with and without a stored
       prompt, bit 0 clear. Unit bench ``engine_tb``: starts between runs and
       around a run's header.
   * - F4
     - ``COVARIANCE_RESET`` at epoch k. A jammer dominates the prompt of run k
       while the previous prompt is the nulled beam, and bit 0 is set. After
       the covariance limit, bit 52 marks run k - 1 and run k starts from the
       reset state with no mark.
     - minor
     - Bit 0 is cleared in the run that applies a covariance reset and in the
       channel's run after a result that reached the limit. The limit flag is
       a register for each channel in ``rls_engine``, with no memory word.
     - Bench ``restart``: channels 20 and 21 apply a commanded reset with a
       stored prompt, bit 0 clear and frequency 0, while 22 and 23, whose
       marks come after the check, keep theirs. Bench ``covariance_limit``:
       channels 0, 12 and 18 in the epoch after the limit, bit 0 clear with
       both prompts nonzero. Unit bench ``engine_tb``.
   * - F5
     - The engine section gave steering 59 cycles and the vector by cycle 65,
       the steering section 71 cycles, which puts the vector at cycle 77.
     - minor
     - The bound is stated once, as 71, in the Steering section. The engine
       section shows that the weight step never waits for the vector, also
       when the engine's first reads wait.
     - Bench ``latency``: every result of an idle engine at exactly 168 or
       176 cycles (182 or 190 in the final revision), which leaves no cycle
       for a wait on the vector. In the final revision's aligned batch the
       state reads of channels 2 and 3 also wait, 4 and 1 cycles, and their
       results are still at exactly 196 and 197. Unit bench ``engine_tb``:
       random steering waits.
   * - F6
     - The channel-state word table listed word 11 as unused, and the
       Memories table left out the covariance scale that the engine keeps
       there.
     - minor
     - Word 11 is listed as the scale, written by the engine.
     - Unit bench ``engine_tb``: word 11 checked after each channel's runs.
       At the ports, every later epoch of a channel without a covariance
       reset (``workload``, ``covariance_limit``) depends on the word that the
       run before wrote, through its prior term and normalization.
   * - F7
     - A channel wraps in group 0 and its weight writes meet the next
       channel's fetch reads. Whether these writes stall the program was not
       stated, so the capture and push cycles could not be predicted.
     - minor
     - Stated from the RTL: the writes are posted, the program never waits
       for them, and only the run's end waits for their grants, which come by
       cycle 147. The model grants them the same way.
     - Bench ``latency``: channels 0, 2, 4 and 6 wrap in group 0 (lanes 0 to
       3) while the next channel fetches, each result at exactly 182 cycles
       (168 in the base revision). Unit bench ``engine_tb``: random
       channel-state grants.
   * - F8
     - The floorplan's clock-tree section gives only the base revision's
       figures. The final revision has 16 FIFO entry gates (27 in all), 1,024
       FIFO registers and the discriminator registers on the engine's branch.
     - minor
     - The floorplan's clock-tree section gives both revisions' figures from
       their sign-off runs: 27 gates and 1,460 clock buffers in the final.
     - Sign-off runs 013 and 014, ``clocks`` of the final revision.

Review of the epoch guard
-------------------------

The epoch guard of the final revision, the fix of F1, was checked against
the requirements and the specification with the change, case by case: the
edge cycles of the window for an ordinary and a restart closing, two
channels closing in one stall, two closings of one channel in one stall,
``START`` and ``COVARIANCE_RESET`` during the stall, both resets during a
stall and during the fourth beat of a flagged result, a late steering vector,
the schedule, and the fourth beat after a lost epoch. No case found a result
that reads two epochs or an epoch delivered twice.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - A run of channel A waits at its output with the FIFO full. A's next
       epoch queues A again, and the one after finds A queued and sets the
       overrun flag. The waiting result then takes bit 54, although its own
       epoch was whole, and the next result (two epochs on) has bit 54
       clear and a valid frequency across two epochs.
     - serious
     - In the final revision a run takes the overrun flag with its channel
       and clears it there. A run that ends without a result gives it back,
       so an overrun during a run goes to the channel's next result. The
       model already took the flag at the take, so no bench case had met
       the difference.
     - Bench ``guard_stall``: ``res_ready`` low for 100,000 cycles with all
       24 channels tracking, against the model.
   * - G2
     - The guard's inputs and the hand-back of a covariance reset appeared in
       no port table, so a unit bench of the engine written from the tables
       could not drive a closing or see the hand-back.
     - minor
     - ``closing_valid``, ``closing_channel`` and
       ``covariance_reset_restore`` are in the engine's port table, and the
       pending marks in the unit interfaces and the Resets section.
     - Bench ``guard_resets``: ``COVARIANCE_RESET`` between a marked run's
       check and its decision.
   * - G3
     - A pre-restart epoch whose run takes its channel one cycle before the
       restart wrap reads the old word 10 and is dropped for the restart
       (bit 53, no count), against the sentence that every epoch not
       delivered sets bit 54 and counts once. The first row of the order
       table was also wrong for a restart closing.
     - wording
     - The sentence excepts restart drops, and the first row points to the
       ``START`` row.
     - Bench ``guard_window``: takes in each cycle around a restart closing.
   * - G4
     - The guard section gave the aligned batch as 4,100 cycles (the
       Schedule table gives up to 4,107) and said that a run's reads end
       about 77,000 cycles before the next closing, which is false after a
       ``START``.
     - wording
     - Figures corrected: at most 572 + 32 cycles after ``epoch_valid``
       against a closing at least 3,953 cycles later.
     - Bench ``latency``: 4,107 cycles.

Review of the late changes
--------------------------

The spare-cell fabric, the stepping field of ``ID`` and the 24-slot epoch
queue of release 1.2 were checked against the requirements and the changed
specification alone, case by case: a spare flip-flop during scan shift and
from X, a tied input left open by the router, a spare cell that repair
moves or removes, a stepping bit folded by synthesis and in the RTL proof, a
fix that needs a flip-flop beside the engine's register file, a hold fix
from spare buffers, and power and IR drop with the fabric in place. The
tied-open input (caught by LVS, and harmless with every output open) and the
fabric's power (2,028 tied cells against a grid sized for 150 mW) showed no
fault.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - All 24 channels queue behind a stalled result. The engine section gave
       5-bit pointers that wrap after slot 23 and no empty rule, so equal
       pointers would read as empty and the engine would stall for good.
     - wording
     - The queue has always told full from empty by an occupancy count of 0
       to 24, and its pointers wrapped after slot 23 before the change too.
       The engine section now states the count and the depth (6 x SPC).
     - Bench ``guard_stall`` (final): 100,000 cycles low with 24 channels,
       every channel delivers again, against the model.
   * - L2
     - The distance bound of each band was left as a name, so the fabric
       check and the reach of a fix were undefined.
     - moderate
     - The bounds (150, 190 and 250 um by band) are stated from the routed
       layouts of both revisions (Late changes, Count and spread), and the
       fabric check holds both to them.
     - ``make check-spares``, run 017.
   * - L3
     - The engine was read as lying east of x = 2650 um, over the covariance
       memory, where the grid is sparse.
     - moderate
     - The placed engine's registers lie between x = 1,520 and 2,590 um
       (5th and 95th percentile, final revision), inside the dense part,
       which ends at 2,650 um. Taking it to 2,800 um was tried and cost the
       engine's multiplier paths setup slack (run 017).
     - ``make check-spares`` (dense bound), run 017.
   * - L4
     - A metal stepping moves a stepping bit in the netlist only, so the RTL
       proof and the testbench's ``ID`` would fail on the stepping.
     - moderate
     - A stepping is an ECO whose RTL and model change (``STEPPING`` and
       the ``ID`` values) is proved and simulated with the stepping (Late
       changes, A metal-only fix). Base stepping 1 builds it under a define
       (see S1-7).
     - Closed by base stepping 1: sign-off ``rtl`` and ``equiv`` of
       ``atwater_bf-base-s1`` against the stepping's RTL, bench
       ``registers`` reads 0x41421121.
   * - L5
     - The text said the spares are added after scan insertion, while they
       are placed before the stitch, so a stitcher of every scan flip-flop
       would take spares whose clock never rises.
     - moderate
     - The stitch links only the flip-flops that scan insertion converted,
       never a ``spare_*`` cell, and the Test section says so.
     - ``make scan-shift`` (chain lengths) and ``make check-spares`` (scan
       record), run 017.
   * - L6
     - A spare flip-flop's clock is on a tie, so its data, scan and reset
       pins could count as unconstrained endpoints in CI.
     - moderate
     - The timer propagates the tie's constant, so the spares carry no check
       and no endpoint. The specification says how they are timed.
     - Placement's constraint check (empty) in CI, sign-off ``constrained``,
       run 017.
   * - L7
     - One tie cell holds 27 inputs and its net is dont_touch, so a fanout
       limit below 27 would leave violations that nothing may repair.
     - none
     - No fault. Sign-off's ``electrical`` check holds fanout to Liberty's
       and the constraints' limits and passed with the fabric in place.
     - Sign-off ``electrical``, run 017.
   * - L8
     - A fix flip-flop was to take the nearest leaf of the clock tree and
       could stay out of the chains.
     - moderate
     - It takes a leaf of the same branch as its registers, within the
       tree's sink count, and joins the nearest chain link by metal.
     - Closed by base stepping 1: three spare flip-flops on sequencer
       leaves with the core reset, in chains 3, 4 and 5 (``make scan-shift
       REVISION=base_s1``, sign-off ``clocks``).
   * - L9
     - The record said that slots 24 to 31 held their reset value, while
       circular pointers would have written them.
     - none
     - The pointers wrap after slot 23, so slots 24 to 31 were never
       written. The Cell count section gives that reason.
     - Proof of the unchanged base (verification plan).
   * - L10
     - The design release field "counts mask sets" but read 0x12, so the
       next value was undefined.
     - minor
     - The field is the release number in BCD (0x13 for a release 1.3).
     - Bench ``registers``.
   * - L11
     - The four stepping tie cells were in no check, so a flow that merged
       or replaced one would lose the metal stepping unseen.
     - minor
     - The fabric check confirms each stepping cell, with one output loaded
       and the other open.
     - ``make check-spares``, run 017.
   * - L12
     - The queue's 96 flip-flops go because every cell must serve the
       function, while 2,028 spare cells are added.
     - moderate
     - The fabric is this release's purpose and serves no function until a
       metal fix uses it. The Cell count section counts it apart from the
       function's cells, and the specification's cell ceiling is held by
       the synthesized netlist, which has no spares.
     - Sign-off ``size``, run 017.

Review of base stepping 1
-------------------------

A reviewer with no part in the plan was given the requirements, the
specification's Epoch guard sections, the Late changes section, the
interface's Results and APB registers sections and the stepping's plan, and
worked the listed cases. The closing in each cycle of a run's reads, the
clock leaf and its skew, the chain link through a new register, a hold or
antenna fix without new cells, the reset release in both modes, the ``ID``
values and a moved fill cell against the XOR showed no fault. These did.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1-1
     - A run waits at its output under a long stall while a later epoch of
       its channel is lost. Its result leaves with bit 54 set, one ahead of
       the gap, and the result after the gap without it.
     - moderate
     - Not changed: the stepping keeps the base rule for the flag, because
       moving it to the take would change all 24 flag registers. The
       specification and the interface state the rule and tell software to
       find the gap from the epoch count.
     - Bench ``guard_twice`` and ``result_stream`` (base_s1), which expect
       the flag ahead of the gap.
   * - S1-2
     - The plan said an epoch closed before a ``START`` is always dropped for
       the restart, but one still queued at the restart closing, taken at
       its ``epoch_valid`` or read after word 10 counts as an overrun.
     - minor
     - The restart rule is restated in the specification and the interface
       as the final revision has it.
     - Bench ``guard_start`` (base_s1).
   * - S1-3
     - The interface gave the stepping only the base bound and its known
       limit, and bit 54 and the ``ID`` row named no stepping.
     - moderate
     - The interface's Results section, bit 54 and the ``ID`` row describe
       base stepping 1.
     - Bench ``registers`` and the guard cases (base_s1).
   * - S1-4
     - The spare flip-flops that hold ``marked`` and ``take_epoch`` have
       spare names, so a proof matching registers by name finds no partner.
     - moderate
     - Sign-off's register proofs pair renamed registers by their function.
       They matched all three spares to the RTL's guard registers with no
       map given.
     - Sign-off ``equiv`` and ``rtl`` of ``atwater_bf-base-s1``.
   * - S1-5
     - The fabric check would fail every used spare for leaving its tie net.
     - minor
     - The check reads the stepping's assignment and holds each used spare
       to its listed nets.
     - ``make check-spares`` and ``check-spares-bad`` (base_s1).
   * - S1-6
     - The chains that take the new registers grow by one, and shift tests
       built from release 1.2's chain lengths would be a cycle off.
     - minor
     - The three registers go into three different chains, and the shift
       check traces the chains again in the stepping's netlist.
     - ``make scan-shift REVISION=base_s1``.
   * - S1-7
     - The guard is added to the RTL under a define, where the Late changes
       section planned a patch in ``eco/`` applied to a copy.
     - minor
     - Kept: the guard touches four modules, and a define lets make build
       the stepping like a revision. Base and final read release 1.2's text
       between the ``ifdef`` lines and synthesize to the same bytes.
     - ``make equivalence-signed-off`` and ``equivalence-release`` (base).
   * - S1-8
     - The XOR compares with a base that make rebuilds, not with the
       delivered release 1.2 GDS.
     - moderate
     - ``make check-base-release`` holds the rebuilt base GDS, netlist and
       SPEF to release 1.2's checksums of run 018, so the reference is the
       delivered layout.
     - ``make checks REVISION=base_s1``.

Power recovery of release 1.4
-----------------------------

A reviewer with no part in the plan was given the requirements, the
specification with its Power and clock gating section, and run 021, and
worked the listed cases through the plan, using the RTL drafts and the kit's SRAM and clock gate views only as evidence. A port
selected in the first cycle after ``rst_n`` ends is clocked, because every
select comes from registers on the core reset and the latch takes it in that
cycle's low phase. After ``scan_en`` falls the latch takes the select in the
next low phase, and the gated clock cannot glitch because it is low
whenever the latch is open. A read followed by a cycle with the port's clock
stopped keeps ``dout`` through the capture edge, and ``read_pending`` opens
the 512-word capture gate for exactly that edge. The tap read-modify-write
back to back, an engine read in the next free cycle, and a channel-state
write right after a read or a read right after a write of the same address
see the same edges and captures as before. The APB groups' enable is the
synchronized request ANDed with a payload that settled at least one core
period earlier and cannot glitch while ``serve`` is low, and the payload's
maximum delay to ``clk`` covers the gate's enable pin. ``rst_n`` asserted in
the low phase removes the next edge with the select, asserted in the high
phase it lets the access finish at the falling edge, and ``presetn`` reaches
no core gate (an assertion inside an edge's setup window upsets the select
and address pins of the base revision too). Scan shift forces every latch
open, so every macro and register is clocked as in release 1.3, and capture
follows the functional enables, which the chains control. The port gate's
enable loses 0.56 to 0.70 ns against the select pin at ss (gate delay 0.42
to 0.56 ns into 13 fF, latch setup about 0.24 ns against the macro's
0.103 ns), less than the worst input slack of 0.88 ns into the tap
memories. Left unbalanced, the gate's 0.12 ns at ff would still leave
sample buffer 3's port 0 at about +0.02 ns of hold, and the half-cycle
reads keep 3.76 ns of setup at ss. The result data gate, enabled from the
``res_ready`` pin, keeps about 3.9 ns of the budget after the 6.7 ns input
delay, the latch's setup and one tree level. The 18 gates and five
``read_pending`` registers of the wrappers draw about 0.06 mW, against
0.52 mW saved at the five 512-word read-data registers.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The SRAM Liberty gives every clock edge 13.8084 pJ (32x512) or
       9.5895 pJ (32x256) whatever ``csb`` and ``web`` are, so stopping the
       deselected cycles takes 18.45 mW off sign-off's figure, 82% of the
       22.4 mW that the release is to recover. The macro already gates its
       own array. In the kit's netlist, ``control_logic_rw`` and
       ``control_logic_r`` AND the clock with the registered chip select
       before the word-line, sense, write and precharge enables. A
       deselected edge therefore moves only the clock buffer and the
       port's input flip-flops, 47 on port 0 of a 32x512 (7 row, 2 column,
       32 data, 4 mask, 2 control), 46 on port 0 and 9 on port 1 of a
       32x256. With the clock energy of ``sky130_fd_sc_hd__dfxtp_1`` at tt
       as a stand-in (0.046 pJ a cycle), port 0 of a 32x512 draws about
       2.2 pJ a deselected cycle against 27.6 pJ in the Liberty. Summed
       over the 13 ports at their deselected shares, with 1 pJ added for
       each clock buffer and its wire, the chip saves about 2.3 mW, so
       82.0 mW would be met in sign-off's figure while the chip gains
       about an eighth of what the figure shows.
     - serious
     - The goal stays sign-off's figure on the kit's view, as release
       1.3's figure was. ngspice did not finish reading the whole macro
       netlist in 30 minutes, nor a copy without the bit cells (7,000
       devices) in 19, so ``power/sram_spice_energy.py --without-bank``
       measures a copy whose bank is empty: the control logic and the
       input flip-flops, about 1,500 devices. Its check that no enable
       into the bank moves passes in every deselected state and refuses
       a read. A deselected edge with the inputs held draws 4.56 pJ
       (port 0 of a 32x256), 2.09 pJ (its port 1) and 4.72 pJ (port 0 of
       a 32x512), against 19.2 and 27.6 pJ in the Liberty; with every
       address and data bit toggling 7.22, 2.60 and 7.47 pJ, and 8.07,
       3.43 and 8.30 pJ with the bank's decoders kept (about 5,400
       devices), still without the column circuits, so a lower bound. On
       the cycles that release 1.4 stops, the macros save at least 3.4 mW
       with the inputs held and 5.9 mW with them toggling
       (``power/sram_deselect_saving.py``), where sign-off's figure takes
       18.2 mW. The stand-in estimate above (2.3 mW) was low by about
       half. The chip's saving on the workload is therefore at least
       13.1 mW (9.7 mW of register gates and tree, net, and 3.4 mW in the
       macros), against the 27.9 mW between the two sign-off figures.
       Sign-off charges the edges that release 1.4 still passes at the
       Liberty's energy too, so the measured energies lower both
       releases' figures and release 1.4's stays under 76.6 mW.
     - Open: sign-off's figure keeps the Liberty's SRAM saving, and the
       column circuits' part of a toggling deselected edge is not measured.
       Run 024 gives the measurement.
   * - P2
     - The plan keeps groups of fewer than about eight registers on ``clk``
       because their gate would draw more than it saves. Run 021's figures
       say otherwise. A gate draws 2.21 uW, and the rarely enabled gates of
       release 1.3 read 0.0022 to 0.0026 mW each with their branches, while
       a register's clock pin draws 3.86 uW (0.0193 mW for a 5-bit group,
       0.0309 mW for an 8-bit one). ``u_tap_access.epoch_channel`` or
       ``u_rls_engine.u_sequencer.channel`` (5 bits, changing in at most
       0.04% of the cycles) would save about 17 uW each behind a gate. The
       186 groups under eight bits hold 513 bits and up to 1.86 mW at
       their clock pins, which the rule leaves out unexamined.
     - minor
     - The specification now gives the reason for keeping the small groups
       (each gate is a branch of the tree, with its enable timed against
       an early clock pin) and what they would save at most (186 groups,
       513 registers, 1.86 mW).
     - Specification, Power and clock gating; run 023.
   * - P3
     - A port's clock gated by its select alone stops low right after each
       access. In the kit's netlist the control logic makes the word line
       enable from the inverted clock ANDed with the chip select that the
       macro registered (``control_logic_rw``: ``wl_en`` from
       ``clk_bar`` and ``cs``; ``w_en`` and ``s_en`` the same way), so from
       the falling edge of an access until the port's next selected cycle
       the word line of the last address, and after a write its write
       drivers, stay on. On the workload a sample buffer's write port would
       stay so for about 31 cycles after each write, and the covariance
       memory for up to thousands of cycles. The Liberty and the model do
       not describe this state.
     - moderate
     - The gate's enable is the select of the cycle or of the cycle before
       (a one-bit ``selected_last`` register for each port), so the macro
       gets one more edge after each access, registers the deselect and
       stops idle. The Liberty view then charges the extra edges, which the
       power figure includes.
     - Bench, all 12 runs, on the RTL and at gate level (sign-off's
       ``bench`` and ``gatesim``); run 023 gives the power with the extra
       edges. The macro's state with a stopped clock was found by reading
       its netlist, not by simulating it.
