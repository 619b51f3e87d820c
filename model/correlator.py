"""Bit-accurate model of the sample input, the correlator and tap access.

The model works one window at a time and gives every value that the RTL writes
or hands on, with the cycle of each epoch. It uses integers only.

Samples
    ``samples`` is an integer array of shape ``(N, 4, 2)``: accepted sample
    ``n``, element ``e``, then I and Q, each from -8 to 7. Accepted sample
    ``512 w + i`` is sample ``i`` of window ``w``. ``pin_word(samples[n])``
    gives the ``smp_data`` word of one sample, ``element_samples(word)`` the
    inverse, and ``accept_strobes(cycles)`` applies the drop rule to the pin
    cycles of a strobe train.

Commands
    Every command names the window ``window`` at whose fetch it applies and a
    channel.

    * ``Start(window, channel, prn, chip, fraction, seen_cycle=None)``: with
      ``seen_cycle`` None the start is pending at the fetch of ``window``.
      Otherwise its mark first becomes visible in slot cycle ``seen_cycle``
      (2 to 169) of the channel's slot in ``window``, which discards that
      window as the hazard rules say, and the start applies at the fetch of
      ``window + 1``.
    * ``Stop(window, channel)``: pending at the fetch of ``window``.
    * ``CarrierRate(window, channel, rate)`` and ``CodeRate(window, channel,
      rate)``: word 2 or word 4 holds ``rate`` from the fetch of ``window``
      on. A channel needs both before its start.

Results
    ``run(samples, commands, windows)`` returns a ``Run`` with a list
    ``windows``, one dict per window, each mapping every busy channel to a
    ``Slot``. A ``Slot`` has:

    * ``mode``: 'start', 'run' or 'stop'
    * ``closing``: the 24 closing sums (sum ``8t + 2e + c``) or None, with
      ``close_restart``
    * ``record``: the ``Epoch`` of that closing, or None
    * ``last_epoch``: 3 lists (early, prompt, late) of 8 unsigned 32-bit tap
      words after the closing (words 8 to 15), or None
    * ``dump``: the 24 dump sums or None, with ``dump_restart``
    * ``running``: 3 lists of 8 tap words after the dump (words 0 to 7), or
      None
    * ``writes``: the channel-state words written, as a dict of word to value
    * ``start_word0`` and ``start_count``: word 0 as the start writes it, and
      the channel's start count, for a 'start' slot (None otherwise)
    * ``discarded``: the dump and write-back were suppressed

    An ``Epoch`` has ``window_count``, ``index``, ``fraction`` (16 bits),
    ``epoch_count``, ``start_count``, ``cycle`` (the epoch, counted from the
    ``window_done`` cycle of its window) and ``valid_cycle`` (the
    ``epoch_valid`` cycle, counted the same way), and ``words`` gives
    channel-state words 9 and 10.

Start counts
    A channel's start count is the number of starts since reset, without
    bound, so that two counts are equal exactly when they are of the same
    start. Words 0 and 10 hold its low four bits.

Sums are signed Python integers; tap words are unsigned 32-bit integers.
"""

from dataclasses import dataclass, field

import numpy as np

CHANNELS = 24
SLOT_CYCLES = 170
WINDOW_SAMPLES = 512
CODE_LENGTH = 1023
ELEMENTS = 4
LANES = 4
MASK32 = 0xFFFFFFFF

# Slot cycles of the schedule
FIRST_ACCUMULATE = 20
LAST_WATCHED = 148
ROUND_OFFSET = 1
CLOSING_TO_EPOCH_VALID = 17
RESTART_CLOSING_TO_EPOCH_VALID = 10

# Carrier replica at the centre of each octant
COSINE = (2, 1, -1, -2, -2, -1, 1, 2)
SINE = (1, 2, 2, 1, -1, -2, -2, -1)

# G2 phase-selector taps of PRN 1 to 32
G2_TAPS = (
    (2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9),
    (3, 10), (2, 3), (3, 4), (5, 6), (6, 7), (7, 8), (8, 9), (9, 10),
    (1, 4), (2, 5), (3, 6), (4, 7), (5, 8), (6, 9), (1, 3), (4, 6),
    (5, 7), (6, 8), (7, 9), (8, 10), (1, 6), (2, 7), (3, 8), (4, 9),
)


# CODE GENERATOR

def g1_step(state):
    """One step of G1; bit m is stage m + 1."""
    feedback = ((state >> 2) ^ (state >> 9)) & 1
    return ((state << 1) & 0x3FF) | feedback


def g2_step(state):
    feedback = ((state >> 1) ^ (state >> 2) ^ (state >> 5) ^ (state >> 7)
                ^ (state >> 8) ^ (state >> 9)) & 1
    return ((state << 1) & 0x3FF) | feedback


def g2_initial(prn):
    """Delayed G2 register of chip 0: stage 10 holds the first G2 output."""
    first, second = G2_TAPS[prn - 1]
    state = 0x3FF
    outputs = []
    for _ in range(10):
        outputs.append(((state >> (first - 1)) ^ (state >> (second - 1))) & 1)
        state = g2_step(state)
    value = 0
    for stage in range(10):
        value |= outputs[9 - stage] << stage
    return value


def _state_tables():
    g1 = np.zeros(CODE_LENGTH, dtype=np.int64)
    g2 = np.zeros((33, CODE_LENGTH), dtype=np.int64)
    state = 0x3FF
    for chip in range(CODE_LENGTH):
        g1[chip] = state
        state = g1_step(state)
    for prn in range(1, 33):
        state = g2_initial(prn)
        for chip in range(CODE_LENGTH):
            g2[prn, chip] = state
            state = g2_step(state)
    return g1, g2


G1_STATES, G2_STATES = _state_tables()


def code_bits(prn):
    """Chip values 0 and 1 of a PRN, chips 0 to 1022."""
    return (((G1_STATES >> 9) ^ (G2_STATES[prn] >> 9)) & 1).astype(np.int64)


CODE_BITS = {prn: code_bits(prn) for prn in range(1, 33)}


# SAMPLE INPUT

def element_samples(word):
    """The four (I, Q) pairs of one ``smp_data`` word."""
    pairs = []
    for element in range(ELEMENTS):
        planes = [(word >> (31 - (4 * plane + element))) & 1 for plane in range(8)]
        in_phase = (planes[0] << 3) | (planes[1] << 2) | (planes[2] << 1) | planes[3]
        quadrature = (planes[4] << 3) | (planes[5] << 2) | (planes[6] << 1) | planes[7]
        pairs.append((_signed(in_phase, 4), _signed(quadrature, 4)))
    return pairs


def pin_word(sample):
    """The ``smp_data`` word of one sample, given as 4 (I, Q) pairs."""
    word = 0
    for element in range(ELEMENTS):
        in_phase = int(sample[element][0]) & 0xF
        quadrature = int(sample[element][1]) & 0xF
        for plane in range(4):
            word |= ((in_phase >> (3 - plane)) & 1) << (31 - (4 * plane + element))
            word |= ((quadrature >> (3 - plane)) & 1) << (31 - (4 * (plane + 4) + element))
    return word


def accept_strobes(cycles):
    """Drop rule on strobe pin cycles.

    Returns the accepted pin cycles, the number dropped, and the cycles of
    ``window_done`` (two after the strobe that completes each window).
    """
    accepted = []
    dropped = 0
    for cycle in sorted(cycles):
        if accepted and cycle - accepted[-1] < 8:
            dropped += 1
        else:
            accepted.append(cycle)
    done = [accepted[n] + 2 for n in range(WINDOW_SAMPLES - 1, len(accepted), WINDOW_SAMPLES)]
    return accepted, min(dropped, 0xFFFF), done


def buffer_word(samples, window, word_index, element):
    """Sample buffer word ``{bank, word_index}`` of one element in a window."""
    value = 0
    for byte in range(4):
        in_phase, quadrature = samples[WINDOW_SAMPLES * window + 4 * word_index + byte][element]
        value |= (((int(in_phase) & 0xF) << 4) | (int(quadrature) & 0xF)) << (8 * byte)
    return value


# COMMANDS

@dataclass
class Start:
    window: int
    channel: int
    prn: int
    chip: int
    fraction: int
    seen_cycle: int = None


@dataclass
class Stop:
    window: int
    channel: int


@dataclass
class CarrierRate:
    window: int
    channel: int
    rate: int


@dataclass
class CodeRate:
    window: int
    channel: int
    rate: int


# RESULTS

@dataclass
class Epoch:
    window_count: int
    index: int
    fraction: int
    epoch_count: int
    start_count: int
    cycle: int
    valid_cycle: int

    @property
    def words(self):
        word9 = (self.window_count << 16) | self.index
        word10 = (self.fraction << 16) | (self.epoch_count << 8) | (self.start_count & 0xF)
        return word9, word10


@dataclass
class Slot:
    mode: str
    closing: list = None
    close_restart: bool = False
    record: Epoch = None
    last_epoch: list = None
    dump: list = None
    dump_restart: bool = False
    running: list = None
    writes: dict = field(default_factory=dict)
    start_word0: int = None
    start_count: int = None
    discarded: bool = False


@dataclass
class Run:
    windows: list


@dataclass
class _Channel:
    enabled: bool = False
    started: bool = False
    prn: int = 1
    start_count: int = 0
    epoch_count: int = 0
    carrier_phase: int = 0
    code_fraction: int = 0
    chip: int = 0
    new_chip: int = 0
    carrier_rate: int = 0
    code_rate: int = 0
    running: list = field(default_factory=lambda: [[0] * 8 for _ in range(3)])
    last: list = field(default_factory=lambda: [[0] * 8 for _ in range(3)])


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _word0(enabled, channel):
    return ((int(enabled) << 31) | ((channel.prn - 1) << 26)
            | ((channel.start_count & 0xF) << 22) | (channel.epoch_count << 14))


# CORRELATOR

def _correlate(samples, window, channel):
    """Sums of one window of one channel, split at the wrap."""
    index = np.arange(WINDOW_SAMPLES + 1, dtype=np.int64)
    phase = (channel.carrier_phase + index * (channel.carrier_rate & MASK32)) & MASK32
    octant = (phase[:WINDOW_SAMPLES] >> 29).astype(np.int64)
    cosine = np.array(COSINE, dtype=np.int64)[octant]
    sine = np.array(SINE, dtype=np.int64)[octant]

    total = channel.code_fraction + index * channel.code_rate
    offset = total >> 32
    fraction = total & MASK32
    half = fraction >> 31
    prompt = (channel.chip + offset) % CODE_LENGTH
    early = (channel.chip + offset + half) % CODE_LENGTH
    late = (channel.chip + offset - 1 + half) % CODE_LENGTH
    bits = CODE_BITS[channel.prn]

    # Wrap: prompt chip 0 on a new chip
    new_chip = np.empty(WINDOW_SAMPLES + 1, dtype=np.int64)
    new_chip[0] = channel.new_chip
    new_chip[1:] = offset[1:] != offset[:-1]
    wraps = np.nonzero((prompt[:WINDOW_SAMPLES] == 0) & (new_chip[:WINDOW_SAMPLES] == 1))[0]
    wrap = int(wraps[0]) if len(wraps) else None

    block = samples[WINDOW_SAMPLES * window:WINDOW_SAMPLES * (window + 1)].astype(np.int64)
    in_phase = block[:, :, 0]
    quadrature = block[:, :, 1]
    real = in_phase * cosine[:, None] + quadrature * sine[:, None]
    imaginary = quadrature * cosine[:, None] - in_phase * sine[:, None]

    before = np.zeros(24, dtype=np.int64)
    after = np.zeros(24, dtype=np.int64)
    split = WINDOW_SAMPLES if wrap is None else wrap
    for tap, chips in enumerate((early, prompt, late)):
        sign = 1 - 2 * bits[chips[:WINDOW_SAMPLES]]
        for element in range(ELEMENTS):
            for component, values in enumerate((real, imaginary)):
                product = sign * values[:, element]
                before[8 * tap + 2 * element + component] = product[:split].sum()
                after[8 * tap + 2 * element + component] = product[split:].sum()

    state = {
        'carrier_phase': int(phase[WINDOW_SAMPLES]),
        'code_fraction': int(fraction[WINDOW_SAMPLES]),
        'chip': int(prompt[WINDOW_SAMPLES]),
        'new_chip': int(new_chip[WINDOW_SAMPLES]),
    }
    wrap_fraction = None if wrap is None else int(fraction[wrap]) >> 16
    return before.tolist(), after.tolist(), wrap, wrap_fraction, state


def _to_taps(sums):
    return [[sums[8 * tap + word] & MASK32 for word in range(8)] for tap in range(3)]


def _add_taps(running, sums):
    return [[(running[tap][word] + sums[8 * tap + word]) & MASK32 for word in range(8)]
            for tap in range(3)]


def _serve(samples, window, number, channel, mode, seen):
    """One busy slot: closing, dump, tap words and write-back."""
    slot = Slot(mode)
    restart = mode == 'start'
    if restart:
        slot.start_word0 = _word0(True, channel)
        slot.start_count = channel.start_count

    before, after, wrap, wrap_fraction, state = _correlate(samples, window, channel)

    # Closing
    closed = False
    if wrap is not None:
        accumulate = FIRST_ACCUMULATE + wrap // LANES
        if seen is None or seen > accumulate - 1:
            closed = True
            cycle = ROUND_OFFSET + SLOT_CYCLES * number + accumulate
            delay = RESTART_CLOSING_TO_EPOCH_VALID if restart else CLOSING_TO_EPOCH_VALID
            slot.closing = before
            slot.close_restart = restart
            slot.record = Epoch(window & 0xFFFF, wrap, wrap_fraction,
                                channel.epoch_count, channel.start_count,
                                cycle, cycle + delay)
            word9, word10 = slot.record.words
            slot.writes[9] = word9
            slot.writes[10] = word10
            channel.epoch_count = (channel.epoch_count + 1) & 0xFF
            if restart:
                channel.last = _to_taps(before)
            else:
                channel.last = _add_taps(channel.running, before)
            slot.last_epoch = [list(tap) for tap in channel.last]

    # Dump and write-back
    if seen is not None and seen <= LAST_WATCHED:
        slot.discarded = True
    else:
        dump = after if wrap is not None else before
        slot.dump = dump
        slot.dump_restart = restart
        if restart or closed:
            channel.running = _to_taps(dump)
        else:
            channel.running = _add_taps(channel.running, dump)
        slot.running = [list(tap) for tap in channel.running]
        channel.carrier_phase = state['carrier_phase']
        channel.code_fraction = state['code_fraction']
        channel.chip = state['chip']
        channel.new_chip = state['new_chip']
        slot.writes[1] = channel.carrier_phase
        slot.writes[3] = channel.code_fraction
        slot.writes[5] = ((channel.new_chip << 30) | (channel.chip << 20)
                          | (int(G1_STATES[channel.chip]) << 10)
                          | int(G2_STATES[channel.prn, channel.chip]))
        slot.writes[0] = _word0(True, channel)
    return slot


def run(samples, commands, windows):
    """Run ``windows`` windows of every channel; see the module docstring."""
    samples = np.asarray(samples)
    channels = [_Channel() for _ in range(CHANNELS)]
    pending_start = {}
    pending_stop = set()
    late_start = {}
    results = []

    for window in range(windows):
        window_result = {}

        # Commands that apply at this window's fetch
        for command in commands:
            if command.window != window:
                continue
            channel = channels[command.channel]
            if isinstance(command, CarrierRate):
                channel.carrier_rate = command.rate & MASK32
            elif isinstance(command, CodeRate):
                channel.code_rate = command.rate & MASK32
            elif isinstance(command, Stop):
                pending_stop.add(command.channel)
                pending_start.pop(command.channel, None)
            elif isinstance(command, Start):
                if command.seen_cycle is None:
                    pending_start[command.channel] = command
                    pending_stop.discard(command.channel)
                else:
                    late_start[command.channel] = command

        for number in range(CHANNELS):
            channel = channels[number]

            # Fetch
            if number in pending_start:
                start = pending_start.pop(number)
                mode = 'start'
                channel.start_count = (channel.start_count if channel.started else 0) + 1
                channel.enabled = True
                channel.started = True
                channel.prn = start.prn
                channel.epoch_count = 0
                channel.carrier_phase = 0
                channel.code_fraction = (start.fraction & 0xFFFF) << 16
                channel.chip = 0 if start.chip == 1023 else start.chip
                channel.new_chip = 0
            elif number in pending_stop:
                pending_stop.discard(number)
                mode = 'stop'
                channel.enabled = False
                if channel.started:
                    window_result[number] = Slot('stop', writes={0: _word0(False, channel)})
            elif channel.enabled:
                mode = 'run'
            else:
                mode = 'idle'
            busy = mode in ('start', 'run')

            if busy:
                seen = late_start[number].seen_cycle if number in late_start else None
                window_result[number] = _serve(samples, window, number, channel, mode, seen)

            if number in late_start:
                start = late_start.pop(number)
                pending_start[number] = Start(window + 1, number, start.prn, start.chip, start.fraction)
                pending_stop.discard(number)

        results.append(window_result)
    return Run(results)


def state_words(prn, chip, fraction, new_chip=0):
    """Channel-state words 3 and 5 that put a running channel at a code phase."""
    word5 = (new_chip << 30) | (chip << 20) | (int(G1_STATES[chip]) << 10) | int(G2_STATES[prn, chip])
    return fraction & MASK32, word5
