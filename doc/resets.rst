Resets and the APB crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB slave runs on ``pclk`` and the configuration and status registers run
on ``clk``. They exchange one access at a time through a four-phase handshake
of a request level from the slave and an acknowledge level from the registers,
each passed through a two-register ``sync_cell`` in the receiving domain. The
request's direction, word address and write data, and the returned read data,
sit in registers without reset, and each side changes them only while the
other side cannot be capturing them. A reset of one domain therefore never
changes a value that the other domain is in the middle of taking.

Below, ``Tc`` is the ``clk`` period (12.218 ns), ``Tp`` the ``pclk`` period
(20.0 ns at 50 MHz, 100 ns at 10 MHz) and ``D`` the bound on the delay of
every crossing path, which the constraints set to one core period. A change at
the input of a two-register synchronizer shows at its output after at most
three edges of its clock, because the first edge may miss it.

Handshake
^^^^^^^^^

A transfer is taken at the end of its setup phase. The slave decodes the
address there, so a refused transfer (unlisted address, write to a read-only
register, or the core seen in reset) completes in its first access cycle with
``apb_pslverr`` high and never reaches the handshake. A legal transfer goes
through these steps.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - ``pclk`` domain
     - ``clk`` domain
   * - 1
     - At the end of the setup phase, if the handshake is idle (request low,
       synchronized acknowledge low), the payload is loaded from the pins and
       the request rises. Otherwise the transfer waits with ``apb_pready`` low
       and launches at the first edge at which the handshake is idle.
     -
   * - 2
     -
     - The request is seen two or three ``clk`` edges later.
   * - 3
     -
     - At the next edge the write is applied or the read value is loaded into
       the read data register, and the acknowledge rises.
   * - 4
     - The acknowledge is seen two or three ``pclk`` edges later. At the next
       edge the read data is loaded into ``apb_prdata``, ``apb_pready`` rises
       for one cycle with ``apb_pslverr`` low, and the request falls.
     -
   * - 5
     -
     - The request's fall is seen and the acknowledge falls.
   * - 6
     - The acknowledge's fall is seen, and the handshake is idle again.
     -

``apb_pready`` is high in the fifth to eighth access cycle with ``pclk`` at
50 MHz, depending on the phase of the clocks and on the crossing delays. A
slower ``pclk`` takes fewer cycles, down to the fourth. A transfer that
follows at once waits with ``apb_pready`` low for step 6 of the one before,
which ends at most seven ``pclk`` cycles after that transfer completed. The payload is loaded only
in step 1, when no request is pending and the core has dropped its acknowledge,
and the read data register is loaded only in step 3, when the slave has no
acknowledge to capture.

A request ends at step 4 even when ``apb_psel`` has gone, and also when the
slave sees the core in reset, so the handshake always returns to idle.

Reset of one domain
^^^^^^^^^^^^^^^^^^^

The logic behind a reset is out of reset from the second edge of its own clock
after the pin rises. Both clocks must run while either reset is asserted.
Outside a reset, ``pclk`` may stop between transfers and ``clk`` while the APB
port is idle. Each side of the handshake acts only on the other's level
through a two-register synchronizer, so a stopped clock delays the handshake
and loses nothing. A transfer begun while ``clk`` is stopped waits with
``apb_pready`` low until ``clk`` runs again. ``clk`` must stop high, because a
macro clock stopped low right after an access keeps the word line of its last
address on (Power and clock gating).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Unit
     - ``rst_n`` alone
     - ``presetn`` alone
   * - ``sample_input``, ``correlator``, ``tap_access``, ``channel_state``,
       ``steering``, ``rls_engine``
     - Cleared at once. Every channel is disabled, the epoch queue is empty and
       the status counters are 0. The memories keep their contents.
     - No effect.
   * - ``command_input``
     - Port register, queue, pending marks and ``COMMAND_ERRORS`` cleared.
       Commands taken but not yet applied are lost. ``cmd_ready`` is low.
     - No effect.
   * - ``result_output``
     - FIFO emptied and ``res_valid`` low. Beats not yet taken are lost,
       including the rest of a result whose first beats were taken.
     - No effect.
   * - ``apb_config``, core side
     - Configuration registers back to their reset values. The request
       synchronizer and the acknowledge are cleared. The read data register
       keeps its value.
     - Runs on. A request that it has seen is served with the held payload,
       so a captured write completes and stays.
   * - ``apb_config``, ``pclk`` side
     - Runs on. It sees the core in reset ``D + 3 Tp`` after assertion at the
       latest and then refuses every access in its first access cycle.
     - Cleared at once. The transfer in flight is abandoned. ``apb_prdata``
       returns to 0 and the payload keeps its value.

A transfer in flight when ``rst_n`` is asserted completes with
``apb_pslverr`` high once the slave sees the core in reset. The one exception
is a transfer whose acknowledge had already left the core. It can complete
normally, and its write, which did reach the configuration, is then cleared by
the reset.

Minimum lengths
^^^^^^^^^^^^^^^

Here ``L`` is the time for which a reset pin is low. ``rst_n`` must stay low
until the slave has seen the core in reset and its dropped request has reached
the core. Otherwise the released core could see a
stale request and apply a write after its own reset.

* The core reset state reaches the slave's synchronizer within ``D`` and shows
  within ``3 Tp`` more.
* At the next ``pclk`` edge the request falls, which reaches the core within
  ``D``. The request is low at the core by ``2 D + 4 Tp``, 104.4 ns at
  50 MHz.
* The request synchronizer is released with the core and first samples at the
  third ``clk`` edge after ``rst_n`` rises, no sooner than ``L + 2 Tc``.

So ``L + 2 Tc`` must exceed ``2 D + 4 Tp``, which with ``D = Tc`` gives ``L``
above ``4 Tp`` (80 ns at 50 MHz, 400 ns at 10 MHz). We add 5.5 ns for the
registers' own delays, which at 50 MHz makes the length seven whole ``clk``
cycles.

``presetn`` must stay low until the core has dropped its acknowledge and that
fall has reached the slave. Otherwise the slave, whose acknowledge synchronizer
is cleared by the reset, could take the old acknowledge for a new request.

* The request's fall reaches the core within ``D`` and shows within ``3 Tc``
  more. Any request the core saw before is served by then.
* The acknowledge falls at the next ``clk`` edge and reaches the slave's
  synchronizer by ``2 D + 4 Tc`` = 73.3 ns.
* That synchronizer first samples at the third ``pclk`` edge after
  ``presetn`` rises, no sooner than ``L + 2 Tp``.

So ``L`` must exceed ``6 Tc - 2 Tp``, 33.3 ns at 50 MHz and less for a
slower ``pclk``, which we round up to two ``pclk`` cycles. That length also
gives the slave's synchronizer of the core reset state, which ``presetn``
never clears, two ``pclk`` edges to hold a known value after power-up.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - ``pclk`` at 50 MHz
     - ``pclk`` from 10 to 50 MHz
   * - ``rst_n``
     - ``4 Tp + 5.5 ns``
     - 85.5 ns, or 7 ``clk`` cycles
     - 5 ``pclk`` cycles
   * - ``presetn``
     - ``2 Tp``
     - 40.0 ns, or 4 ``clk`` cycles
     - 2 ``pclk`` cycles

A length counted in cycles of one clock must reach the number given for it.
When both resets are asserted together, each must meet its own minimum.

First cycle after a reset
^^^^^^^^^^^^^^^^^^^^^^^^^

* After ``rst_n``, an APB access whose setup phase begins in the first core
  cycle after release is refused in its first access cycle with
  ``apb_pslverr`` high and no effect, because the slave still sees the core in
  reset. The slave sees the release two or three ``pclk`` edges (plus ``D``)
  after it happens, so an access that begins more than ``D + 3 Tp`` after
  release (72.2 ns at 50 MHz) is served. One that begins in between is either
  refused or served, whole.
* After ``presetn``, an access whose setup phase is the first cycle after
  release is served normally, with its usual wait states.
* After ``rst_n``, ``cmd_ready`` is low in the first cycle and a command
  offered there waits. ``res_valid`` stays low until the engine pushes a
  result.

Crossings
^^^^^^^^^

Every crossing gets ``set_max_delay`` of one core period (12.218 ns) with
``set_false_path -hold``. One period is enough because every crossing value
is either synchronized or held stable for at least two edges of the receiving
clock before it is used.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Crossing
     - From
     - To
   * - APB request
     - ``request`` of ``u_apb_slave`` (``pclk``)
     - first stage of ``u_request_sync`` (``clk``)
   * - Request payload
     - ``request_write``, ``request_address``, ``request_data`` of
       ``u_apb_slave`` (``pclk``)
     - configuration registers and read data register of ``u_apb_registers``
       (``clk``)
   * - Acknowledge
     - ``acknowledge`` of ``u_apb_registers`` (``clk``)
     - first stage of ``u_acknowledge_sync`` (``pclk``)
   * - Read data
     - ``response_data`` of ``u_apb_registers`` (``clk``)
     - ``apb_prdata`` of ``u_apb_slave`` (``pclk``)
   * - Core reset state
     - output of ``u_core_reset`` (``clk``)
     - first stage of ``u_core_state_sync`` (``pclk``)
   * - ``rst_n`` release
     - ``rst_n`` pin
     - clear of ``u_core_reset``
   * - ``presetn`` release
     - ``presetn`` pin
     - clear of ``u_apb_reset``
   * - Scan link into the APB segment
     - last ``clk`` register before the segment
     - first ``pclk`` register of the segment
   * - Scan link out of the APB segment
     - last ``pclk`` register of the segment
     - next ``clk`` register of the chain

The scan links carry data only while ``scan_en`` is high, and in ``shift``
both ends run on ``clk``. The reset bypass of ``reset_sync`` has its own entry
in ``shift``, where the pins reach the clears directly and are held inactive.

Command input
~~~~~~~~~~~~~

``cmd_valid`` and ``cmd_data`` are registered at the port, and a taken beat
is written into a queue of four commands at the end of the next cycle.
``cmd_ready`` is a register. It is high in cycle ``t + 1`` when the queue,
counted after cycle ``t``, plus one beat if ``cmd_ready`` was high in cycle
``t``, holds at most three commands. So the queue never overflows, and while
commands leave as fast as they arrive one command is taken every cycle.
``cmd_ready`` is low while ``rst_n`` is low and in the first cycle after it
ends.

Commands are applied one at a time in the order they were taken. A command
that writes channel state holds the head of the queue until its last word is
granted. An ``ATTITUDE_ROW`` holds it for two cycles, and every other command
leaves the queue in the cycle it reaches the head. Counted from the cycle in
which a beat is taken at the pins, with the queue empty:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Effect
   * - ``CARRIER_RATE``, ``CODE_RATE``
     - Write of word 2 or 4 requested from cycle 3
   * - ``LINE_OF_SIGHT``
     - Write of word 7 (``{x, y}``) requested from cycle 3, then word 8
       (``{z, 16'b0}``) from the cycle after its grant
   * - ``START``
     - Write of word 6 (payload bits 31 to 0) requested from cycle 3. The start
       and covariance-reset marks are set, and the stop mark cleared, in the
       cycle after the grant. So a start is never applied before its word is
       in memory.
   * - ``STOP``
     - Stop mark set and start mark cleared in cycle 4
   * - ``COVARIANCE_RESET``
     - Covariance-reset mark set in cycle 4
   * - ``ATTITUDE_ROW``, ``ATTITUDE_COMMIT``
     - ``attitude_write`` or ``attitude_commit`` high in cycle 3

A mark is cleared by ``start_taken``, ``stop_taken`` (with
``taken_channel``) or ``covariance_reset_taken`` (with
``covariance_reset_channel``). In the final revision
``covariance_reset_restore`` (with ``covariance_reset_channel``) sets a
covariance-reset mark again, for a run that the epoch guard drops after it
took the mark. When a command and a take meet on one mark in
the same cycle, the command wins and the mark ends set or cleared as the
command says, because the taker acted on the mark as it stood before.

The channel field is checked only for commands addressed to a channel or a row.
``NOP`` and ``ATTITUDE_COMMIT`` ignore it, and bits 54 to 48 are ignored for
every command. ``COMMAND_ERRORS`` counts a command when it leaves the queue.

Result output
~~~~~~~~~~~~~

The result FIFO holds 12 beats in the base revision and 16 in the final one
(parameter ``DEPTH``), four results either way. The engine pushes at most one
beat a cycle, and ``result_space`` is the number of free FIFO beats, not
counting the output register. The output register loads from the FIFO in
every cycle in which ``res_ready`` is high or ``res_valid`` is low, so a beat
pushed in cycle ``t`` is on the port from cycle ``t + 2`` at the earliest, and
with ``res_ready`` held high one beat leaves every cycle. A beat on the port
stays until it is taken.

Each FIFO entry has its own clock gate, opened only in the cycle in which the
entry is written. This removes the load multiplexers of the 768 storage
registers (1,024 in the final revision) and stops their clock while no result
is written.
