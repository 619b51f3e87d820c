"""Top-level reference model of Atwater-BF.

The model makes the samples of a scenario and runs the unit models of the
correlator (with sample input and tap access), steering and the RLS engine on
them, with the timing that decides which values meet, so that it gives every
result beat that the block must return and the cycle of each epoch.

Scenario
    ``Scenario(satellites, jammer, lever_arms, attitude, noise_sigma, seed,
    dead_elements, attitude_changes).generate(n)`` gives ``n`` samples of the
    four elements as an integer array of shape ``(n, 4, 2)`` (I and Q, -8 to
    7). ``Satellite`` holds a PRN, its code phase at sample 0, Doppler and
    direction; ``Jammer`` a continuous-wave or narrowband interferer.
    ``pack_samples`` gives the ``smp_data`` words.

Commands and registers
    ``command_beat`` and the ``*_beat`` helpers encode commands as the
    interface document lays them out. ``RESET_VALUES`` and ``WRITABLE`` give
    the APB registers' reset values and writable bits, and
    ``reset_values(revision)`` the reset values of one revision (``ID``
    differs).

Timing
    ``Timeline(origin, offset)`` maps samples, windows, slots and epochs of one
    core-reset segment to pin cycles, where ``origin`` is the first cycle in
    which ``rst_n`` is high at the pin and sample ``n`` is strobed in cycle
    ``origin + offset + 8 n``.

Chain
    ``Chain(samples, timeline, windows, revision=BASE)`` takes timed commands
    (``command(cycle, beat)``), APB writes (``apb_write``) and stretches of
    ``res_ready`` low or random (``stall``), and ``run()`` returns a list of
    ``Result``: channel, the three beats, the epoch, ``epoch_valid``, engine
    start, start-count check and end cycles, window count and index, and
    whether the result was free of contention. ``overruns`` and
    ``command_errors`` give the expected counters, and ``overruns_at(cycle)``
    the overrun count that ``RESULT_OVERRUNS`` reads after a cycle. With ``revision=FINAL``
    every result has the final revision's four beats, with its timing and its
    16-beat result FIFO, and ``Result.discriminators`` holds the fields of
    beat 3; with ``BASE`` the chain is the base revision's, and with
    ``BASE_S1`` that of stepping 1 of the base revision, which adds its epoch
    guard. A case that puts a request where the documents leave the outcome
    open raises ``CaseError``.
"""

import bisect
import math
from dataclasses import dataclass

import numpy as np

import correlator
import discriminator
import engine
import steering

BASE = "base"
FINAL = "final"
BASE_S1 = "base_s1"
REVISIONS = (BASE, FINAL, BASE_S1)

SAMPLE_RATE = 10.23e6
CHIP_RATE = 1.023e6
L1_FREQUENCY = 1575.42e6
CODE_LENGTH = 1023
WINDOW_SAMPLES = 512
CYCLES_PER_SAMPLE = 8
WINDOW_CYCLES = WINDOW_SAMPLES * CYCLES_PER_SAMPLE
ELEMENTS = 4

# G2 output taps of each PRN, 1 to 32
G2_TAPS = (
    (2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9),
    (3, 10), (2, 3), (3, 4), (5, 6), (6, 7), (7, 8), (8, 9), (9, 10),
    (1, 4), (2, 5), (3, 6), (4, 7), (5, 8), (6, 9), (1, 3), (4, 6),
    (5, 7), (6, 8), (7, 9), (8, 10), (1, 6), (2, 7), (3, 8), (4, 9),
)


# C/A CODE

def ca_code(prn):
    """Chips 0 to 1022 of a PRN as 0 and 1."""
    g1 = [1] * 10
    g2 = [1] * 10
    first, second = G2_TAPS[prn - 1]
    chips = np.zeros(CODE_LENGTH, dtype=np.int8)
    for index in range(CODE_LENGTH):
        chips[index] = g1[9] ^ g2[first - 1] ^ g2[second - 1]
        g1_feedback = g1[2] ^ g1[9]
        g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [g1_feedback] + g1[:9]
        g2 = [g2_feedback] + g2[:9]
    return chips


# GEOMETRY

def direction(azimuth_deg, elevation_deg):
    """Unit vector (east, north, up) towards a source."""
    azimuth = math.radians(azimuth_deg)
    elevation = math.radians(elevation_deg)
    return np.array([
        math.cos(elevation) * math.sin(azimuth),
        math.cos(elevation) * math.cos(azimuth),
        math.sin(elevation),
    ])


def attitude_matrix(yaw_deg, pitch_deg=0.0, roll_deg=0.0):
    """Matrix that takes a navigation-frame vector into the body frame."""
    yaw = math.radians(yaw_deg)
    pitch = math.radians(pitch_deg)
    roll = math.radians(roll_deg)
    rz = np.array([[math.cos(yaw), math.sin(yaw), 0.0],
                   [-math.sin(yaw), math.cos(yaw), 0.0],
                   [0.0, 0.0, 1.0]])
    ry = np.array([[math.cos(pitch), 0.0, -math.sin(pitch)],
                   [0.0, 1.0, 0.0],
                   [math.sin(pitch), 0.0, math.cos(pitch)]])
    rx = np.array([[1.0, 0.0, 0.0],
                   [0.0, math.cos(roll), math.sin(roll)],
                   [0.0, -math.sin(roll), math.cos(roll)]])
    return rx @ ry @ rz


def quantize_unit(value, fraction_bits=14):
    """Signed 16-bit fixed point, clipped."""
    scaled = int(round(value * (1 << fraction_bits)))
    return max(-32768, min(32767, scaled))


# Square array of half-wavelength spacing, in L1 wavelengths (body frame)
DEFAULT_LEVER_ARMS = np.array([
    [0.25, 0.25, 0.0],
    [-0.25, 0.25, 0.0],
    [-0.25, -0.25, 0.0],
    [0.25, -0.25, 0.0],
])


def lever_arm_fields(lever_arms):
    """LEVER_ARM register values, element-major, in wavelengths times 2^11."""
    fields = []
    for element in range(ELEMENTS):
        for component in range(3):
            fields.append(quantize_unit(lever_arms[element][component], 11) & 0xFFFF)
    return fields


# SCENARIO

class Satellite:
    """One L1 C/A signal: PRN, code phase at sample 0, Doppler, direction."""

    def __init__(self, prn, code_phase, doppler_hz, azimuth_deg, elevation_deg,
                 cn0_dbhz=52.0, carrier_phase=0.0):
        self.prn = prn
        self.code_phase = code_phase % CODE_LENGTH
        self.doppler_hz = doppler_hz
        self.line_of_sight = direction(azimuth_deg, elevation_deg)
        self.cn0_dbhz = cn0_dbhz
        self.carrier_phase = carrier_phase
        self.chips = ca_code(prn)

    @property
    def code_rate(self):
        """Chips per sample."""
        return CHIP_RATE * (1.0 + self.doppler_hz / L1_FREQUENCY) / SAMPLE_RATE

    def code_phase_at(self, sample):
        return (self.code_phase + self.code_rate * sample) % CODE_LENGTH

    def carrier_turns_at(self, sample):
        return self.carrier_phase + self.doppler_hz * sample / SAMPLE_RATE


class Jammer:
    """A continuous-wave or narrowband jammer from one direction."""

    def __init__(self, azimuth_deg, elevation_deg, offset_hz, power_db,
                 bandwidth_hz=0.0):
        self.line_of_sight = direction(azimuth_deg, elevation_deg)
        self.offset_hz = offset_hz
        self.power_db = power_db
        self.bandwidth_hz = bandwidth_hz


class Scenario:
    """Signals, jammer, noise and array geometry, sampled at the element outputs.

    ``noise_sigma`` is the standard deviation of each of I and Q in ADC steps.
    Satellite and jammer powers are relative to the noise power of one element.
    """

    def __init__(self, satellites, jammer=None, lever_arms=DEFAULT_LEVER_ARMS,
                 attitude=None, noise_sigma=1.4, seed=1, dead_elements=(),
                 attitude_changes=()):
        self.satellites = list(satellites)
        self.jammer = jammer
        self.lever_arms = np.asarray(lever_arms, dtype=float)
        self.attitude = np.eye(3) if attitude is None else np.asarray(attitude)
        self.noise_sigma = noise_sigma
        self.seed = seed
        self.dead_elements = tuple(dead_elements)
        # (first sample, attitude matrix) pairs for a vehicle that turns
        self.attitude_changes = sorted(attitude_changes, key=lambda change: change[0])

    def attitude_at(self, sample):
        attitude = self.attitude
        for first_sample, matrix in self.attitude_changes:
            if sample >= first_sample:
                attitude = matrix
        return attitude

    def element_phases(self, line_of_sight, attitude):
        """Carrier phase in turns of each element for a source direction."""
        body = attitude @ line_of_sight
        return self.lever_arms @ body

    def _segments(self, samples):
        """Sample ranges of constant attitude."""
        bounds = [0] + [first for first, _ in self.attitude_changes if 0 < first < samples]
        bounds.append(samples)
        for start, stop in zip(bounds[:-1], bounds[1:]):
            if stop > start:
                yield start, stop, self.attitude_at(start)

    def generate(self, samples):
        """Quantized samples, an int array of shape (samples, 4, 2) for I and Q."""
        rng = np.random.default_rng(self.seed)
        index = np.arange(samples)
        noise_power = 2.0 * self.noise_sigma ** 2
        field = np.zeros((samples, ELEMENTS), dtype=complex)

        for satellite in self.satellites:
            amplitude = math.sqrt(noise_power * 10.0 ** (satellite.cn0_dbhz / 10.0) / SAMPLE_RATE)
            code_phase = satellite.code_phase + satellite.code_rate * index
            chips = satellite.chips[np.floor(code_phase).astype(np.int64) % CODE_LENGTH]
            baseband = amplitude * (1.0 - 2.0 * chips) * np.exp(
                2j * np.pi * satellite.carrier_turns_at(index))
            for start, stop, attitude in self._segments(samples):
                phases = self.element_phases(satellite.line_of_sight, attitude)
                field[start:stop] += baseband[start:stop, None] * np.exp(2j * np.pi * phases)[None, :]

        if self.jammer is not None:
            amplitude = math.sqrt(noise_power * 10.0 ** (self.jammer.power_db / 10.0))
            tone = np.exp(2j * np.pi * (self.jammer.offset_hz * index / SAMPLE_RATE
                                        + rng.uniform()))
            if self.jammer.bandwidth_hz > 0.0:
                # First-order low-pass filtered complex noise as the modulation
                pole = math.exp(-2.0 * math.pi * self.jammer.bandwidth_hz / SAMPLE_RATE)
                drive = rng.normal(size=samples) + 1j * rng.normal(size=samples)
                envelope = np.empty(samples, dtype=complex)
                state = 0.0 + 0.0j
                gain = math.sqrt((1.0 - pole * pole) / 2.0)
                for position in range(samples):
                    state = pole * state + gain * drive[position]
                    envelope[position] = state
                tone = tone * envelope
            jam = amplitude * tone
            for start, stop, attitude in self._segments(samples):
                phases = self.element_phases(self.jammer.line_of_sight, attitude)
                field[start:stop] += jam[start:stop, None] * np.exp(2j * np.pi * phases)[None, :]

        field += self.noise_sigma * (rng.normal(size=field.shape) + 1j * rng.normal(size=field.shape))
        for element in self.dead_elements:
            field[:, element] = 0.0

        quantized = np.empty((samples, ELEMENTS, 2), dtype=np.int64)
        quantized[:, :, 0] = np.clip(np.floor(field.real + 0.5), -8, 7)
        quantized[:, :, 1] = np.clip(np.floor(field.imag + 0.5), -8, 7)
        return quantized


# SAMPLE PORT

def pack_samples(samples):
    """smp_data words of a whole stream, vectorized."""
    words = np.zeros(len(samples), dtype=np.uint64)
    for element in range(ELEMENTS):
        in_phase = samples[:, element, 0].astype(np.int64) & 0xF
        quadrature = samples[:, element, 1].astype(np.int64) & 0xF
        for plane in range(8):
            if plane < 4:
                bits = (in_phase >> (3 - plane)) & 1
            else:
                bits = (quadrature >> (7 - plane)) & 1
            words |= bits.astype(np.uint64) << np.uint64(31 - (4 * plane + element))
    return words.astype(np.uint32)


# COMMAND BEATS

NOP = 0
START = 1
STOP = 2
CARRIER_RATE = 3
CODE_RATE = 4
LINE_OF_SIGHT = 5
ATTITUDE_ROW = 6
ATTITUDE_COMMIT = 7
COVARIANCE_RESET = 8

CHANNELS = 24


def command_beat(opcode, channel=0, payload=0):
    return ((opcode & 0xF) << 60) | ((channel & 0x1F) << 55) | (payload & ((1 << 48) - 1))


def start_beat(channel, prn, chip, fraction):
    payload = ((prn - 1) << 26) | ((chip & 0x3FF) << 16) | (fraction & 0xFFFF)
    return command_beat(START, channel, payload)


def carrier_rate_beat(channel, rate):
    return command_beat(CARRIER_RATE, channel, rate & 0xFFFFFFFF)


def code_rate_beat(channel, rate):
    return command_beat(CODE_RATE, channel, rate & 0xFFFFFFFF)


def line_of_sight_beat(channel, vector):
    x, y, z = (value & 0xFFFF for value in vector)
    return command_beat(LINE_OF_SIGHT, channel, (x << 32) | (y << 16) | z)


def attitude_row_beat(row, values):
    a, b, c = (value & 0xFFFF for value in values)
    return command_beat(ATTITUDE_ROW, row, (a << 32) | (b << 16) | c)


def decode_command(beat):
    opcode = (beat >> 60) & 0xF
    channel = (beat >> 55) & 0x1F
    payload = beat & ((1 << 48) - 1)
    return opcode, channel, payload


def command_is_error(beat):
    opcode, channel, _ = decode_command(beat)
    if opcode > COVARIANCE_RESET:
        return True
    if opcode == ATTITUDE_ROW:
        return channel > 2
    if opcode in (START, STOP, CARRIER_RATE, CODE_RATE, LINE_OF_SIGHT, COVARIANCE_RESET):
        return channel >= CHANNELS
    return False


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def carrier_rate_word(doppler_hz):
    """CARRIER_RATE payload of a Doppler offset."""
    return int(round(doppler_hz / SAMPLE_RATE * 2.0 ** 32)) & 0xFFFFFFFF


def code_rate_word(doppler_hz):
    """CODE_RATE payload with the code Doppler of a carrier Doppler."""
    rate = CHIP_RATE * (1.0 + doppler_hz / L1_FREQUENCY) / SAMPLE_RATE
    return int(round(rate * 2.0 ** 32)) & 0xFFFFFFFF


def start_phase(satellite, sample):
    """START chip and 16-bit fraction of a satellite's code phase at a sample."""
    phase = satellite.code_phase_at(sample)
    chip = int(math.floor(phase)) % CODE_LENGTH
    fraction = int(math.floor((phase - math.floor(phase)) * 65536.0)) & 0xFFFF
    return chip, fraction


# APB REGISTERS

ID = 0x000
SAMPLE_DROPS = 0x004
RESULT_OVERRUNS = 0x008
COMMAND_ERRORS = 0x00C
WINDOW_COUNT = 0x010
FORGETTING_FACTOR = 0x020
INITIAL_COVARIANCE = 0x024
COVARIANCE_LIMIT = 0x028
# ID fields: block code [31:16], revision [15:12], design release [11:4],
# stepping [3:0]
ID_VALUE = 0x41421150
ID_VALUE_FINAL = 0x41422150
ID_VALUE_BASE_S1 = 0x41421151


def lever_arm_address(element, component):
    return 0x040 + 4 * (3 * element + component)


RESET_VALUES = {
    ID: ID_VALUE,
    SAMPLE_DROPS: 0,
    RESULT_OVERRUNS: 0,
    COMMAND_ERRORS: 0,
    WINDOW_COUNT: 0,
    FORGETTING_FACTOR: 0xFD71,
    INITIAL_COVARIANCE: 0x47800000,
    COVARIANCE_LIMIT: 0x3F800000,
}
for _element in range(ELEMENTS):
    for _component in range(3):
        RESET_VALUES[lever_arm_address(_element, _component)] = 0


def id_value(revision=BASE):
    return {FINAL: ID_VALUE_FINAL, BASE_S1: ID_VALUE_BASE_S1}.get(revision, ID_VALUE)


def reset_values(revision=BASE):
    values = dict(RESET_VALUES)
    values[ID] = id_value(revision)
    return values


WRITABLE = {FORGETTING_FACTOR: 0xFFFF, INITIAL_COVARIANCE: 0xFFFFFFFF, COVARIANCE_LIMIT: 0xFFFFFFFF}
for _element in range(ELEMENTS):
    for _component in range(3):
        WRITABLE[lever_arm_address(_element, _component)] = 0xFFFF


# TIMING

SLOT_CYCLES = 170
STROBE_TO_WINDOW_DONE = 2
FIRST_ACCUMULATE = 20
WRITE_BACK_CYCLES = (150, 151, 152, 153)

# Engine run, counted from its first reads (the cycle after epoch_valid when
# the engine is idle). A run occupies the engine from the cycle in which its
# channel leaves the queue, the cycle before its first reads, for
# ENGINE_RUN_CYCLES cycles.
ENGINE_CHECK_AFTER_WORD0 = 3
ENGINE_STEERING_REQUEST = 5
ENGINE_LOAD_READS = 8             # the program waits for the later of the last tap and state reads
ENGINE_DROP_CYCLES = 20           # a dropped run ends when its covariance reads are in
ENGINE_COVARIANCE_LOADS = 19      # 16 covariance reads from the second cycle and their two-cycle pipe
ENGINE_WORD11_WRITE = 74
ENGINE_WEIGHT_WRITE = 136         # first request of the four weight writes
ENGINE_HEADER_PUSH = 146
ENGINE_RUN_CYCLES = 151
# The final revision pushes four beats, the header 13 cycles later
ENGINE_HEADER_PUSH_FINAL = 159
ENGINE_RUN_CYCLES_FINAL = 165
CLOSING_TO_EPOCH_VALID = 17
ENGINE_CHECK_AFTER_EPOCH = CLOSING_TO_EPOCH_VALID + 2 + ENGINE_CHECK_AFTER_WORD0
STEERING_LATENCY = 37
RESULT_FIFO_BEATS = 12
RESULT_FIFO_BEATS_FINAL = 16

# Command input, counted from the cycle in which a command is taken at the pins
COMMAND_QUEUE_DELAY = 2
COMMAND_MARK_DELAY = 4
COMMAND_WRITE_DELAY = 3
COMMAND_ATTITUDE_DELAY = 3

# An APB write is in the core's register by this many core cycles after the
# bench starts it.
APB_WRITE_SETTLE = 120


class Timeline:
    """Cycles of one core-reset segment at the pins.

    ``origin`` is the first cycle after rst_n is released and sample ``n`` of
    the segment is strobed in cycle ``origin + offset + 8 n``.
    """

    def __init__(self, origin=0, offset=0):
        self.origin = origin
        self.offset = offset

    def strobe(self, sample):
        return self.origin + self.offset + CYCLES_PER_SAMPLE * sample

    def window_done(self, window):
        return self.strobe(WINDOW_SAMPLES * window + WINDOW_SAMPLES - 1) + STROBE_TO_WINDOW_DONE

    def slot(self, window, channel, slot_cycle):
        return self.window_done(window) + 1 + SLOT_CYCLES * channel + slot_cycle

    def epoch(self, window, channel, index):
        return self.slot(window, channel, FIRST_ACCUMULATE + index // 4)

    def first_window_at(self, channel, slot_cycle, cycle):
        """First window whose slot cycle ``slot_cycle`` of ``channel`` is at or after ``cycle``."""
        window = max(0, (cycle - self.slot(0, channel, slot_cycle)) // WINDOW_CYCLES)
        while window > 0 and self.slot(window - 1, channel, slot_cycle) >= cycle:
            window -= 1
        while self.slot(window, channel, slot_cycle) < cycle:
            window += 1
        return window


# TOP-LEVEL CHAIN

class CaseError(Exception):
    """A case puts a request where the documents leave its outcome open."""


def grant_cycles(used, first, count):
    """Grants of ``count`` reads requested one after another from ``first`` on a
    port whose cycles in ``used`` are taken by others."""
    grants = []
    cycle = first
    for _ in range(count):
        while cycle in used:
            cycle += 1
        grants.append(cycle)
        cycle += 1
    return grants


def steering_times(port_used, start, check):
    """Steering request, the grants of its two line-of-sight reads, and the
    first cycle with the vector valid, for a run with reads from ``start``."""
    request = start + ENGINE_STEERING_REQUEST + (check - (start + 4))
    read7, read8 = grant_cycles(port_used, request + 1, 2)
    return request, read7, read8, request + STEERING_LATENCY + (read8 - (request + 2))


def guard_marks(own_valid, take, last_load, written, closing_valid):
    """The final revision's epoch guard: whether a closing of the run's channel,
    raising close_valid from ``written`` to its epoch_valid in
    ``closing_valid``, marks a run that took its channel in ``take`` for the
    epoch of ``own_valid`` and had its last read granted in ``last_load``."""
    return closing_valid > own_valid and (closing_valid == take
                                          or (written <= last_load and closing_valid >= take + 1))


@dataclass
class Result:
    channel: int
    beats: list
    epoch_cycle: int
    valid_cycle: int
    start_cycle: int
    check_cycle: int
    end_cycle: int
    window: int
    index: int
    measured: bool = False
    waited: int = 0
    discriminators: object = None
    header_cycle: int = None


@dataclass
class EngineRun:
    channel: int
    valid_cycle: int
    start_cycle: int
    check_cycle: int
    end_cycle: int
    dropped: bool
    result: object = None
    port_cycles: tuple = ()


# Stands in the epoch list for the loss cycle of a run that the guard of
# base stepping 1 dropped
LOSS = "loss"


class _History:
    """Values of one memory word over time; a read sees writes of earlier cycles."""

    def __init__(self, initial=0):
        self.changes = [(-(1 << 62), initial)]

    def write(self, cycle, value):
        self.changes.append((cycle, value))
        self.changes.sort(key=lambda change: change[0])

    def read(self, cycle):
        value = self.changes[0][1]
        for when, written in self.changes:
            if when < cycle:
                value = written
            else:
                break
        return value


class Chain:
    """Sample input, correlator, tap access, steering and engine over one core-reset segment.

    Cycles are pin cycles of the bench. Samples of the segment start at sample
    0 of window 0.
    """

    def __init__(self, samples, timeline, windows, reset_values=None, revision=BASE):
        if revision not in REVISIONS:
            raise ValueError("revision must be one of %s" % ", ".join(REVISIONS))
        self.revision = revision
        self.final = revision == FINAL
        self.stepping = revision == BASE_S1
        self.beats = 4 if self.final else 3
        self.fifo_beats = RESULT_FIFO_BEATS_FINAL if self.final else RESULT_FIFO_BEATS
        self.header_push = ENGINE_HEADER_PUSH_FINAL if self.final else ENGINE_HEADER_PUSH
        self.run_cycles = ENGINE_RUN_CYCLES_FINAL if self.final else ENGINE_RUN_CYCLES
        self.samples = np.asarray(samples)
        self.timeline = timeline
        self.windows = windows
        self.commands = []
        self.apb_writes = []
        self.stalls = []
        self.ready_changes = []
        self.beats_in_fifo = []
        self.registers = dict(RESET_VALUES)
        self.registers[ID] = id_value(revision)
        if reset_values:
            self.registers.update(reset_values)
        self.command_errors = 0
        self.overruns = 0
        self.runs = []
        self.results = []

    # SCRIPT
    def command(self, cycle, beat):
        self.commands.append((cycle, beat))

    def apb_write(self, cycle, address, value):
        self.apb_writes.append((cycle, address, value))

    def stall(self, first, last, percent=0):
        """Cycles in which res_ready is low (percent 0) or random."""
        self.stalls.append((first, last))
        self.ready_changes.append((first, last, percent))

    # CONFIGURATION OVER TIME
    def register_at(self, address, cycle):
        value = self.registers[address]
        for when, written_address, written in sorted(self.apb_writes):
            if written_address == address and when + APB_WRITE_SETTLE <= cycle:
                value = written & WRITABLE.get(address, 0)
        return value

    def _register_quiet(self, first, last):
        for when, _, _ in self.apb_writes:
            if when <= last and when + APB_WRITE_SETTLE >= first:
                raise CaseError("APB write at cycle %d meets an engine run (%d to %d)" % (when, first, last))

    def lever_arms_at(self, cycle):
        arms = []
        for element in range(ELEMENTS):
            arms.append([signed16(self.register_at(lever_arm_address(element, component), cycle))
                         for component in range(3)])
        return arms

    # CORRELATOR PORT USE
    def _correlator_port_cycles(self, run):
        used = set()
        tap = []
        timeline = self.timeline
        for window, slots in enumerate(run.windows):
            for channel, slot in slots.items():
                def at(slot_cycle):
                    return timeline.slot(window, channel, slot_cycle)
                if slot.mode == 'start':
                    used.add(at(1))
                    if window_started_before(run, window, channel):
                        used.add(at(2))
                    used.update((at(6), at(7)))
                elif slot.mode == 'run':
                    used.update(at(k) for k in range(2, 8))
                elif slot.mode == 'stop':
                    used.update((at(2), at(153)))
                if slot.record is not None:
                    accumulate = FIRST_ACCUMULATE + slot.record.index // 4
                    used.update((at(accumulate + 1), at(accumulate + 2)))
                if slot.mode in ('start', 'run') and not slot.discarded:
                    used.update(at(k) for k in WRITE_BACK_CYCLES)
                # Tap access sequences of this slot
                if slot.record is not None:
                    accumulate = FIRST_ACCUMULATE + slot.record.index // 4
                    tap.append((at(accumulate + 1), 'close', slot.close_restart))
                if slot.dump is not None:
                    replace = slot.dump_restart or slot.record is not None
                    tap.append((at(150), 'dump', replace))
        tap_used = set()
        free_from = -(1 << 62)
        for raised, kind, no_reads in sorted(tap, key=lambda item: item[0]):
            begin = max(raised, free_from)
            if no_reads:
                tap_used.update(range(begin + 1, begin + 9))
                free_from = begin + 9
            else:
                tap_used.update(range(begin, begin + 16))
                free_from = begin + 16
        return used, tap_used

    # RESULT FIFO
    # Beats leave one a cycle while res_ready is high. In a random stretch the
    # model spaces them by the mean gap, which only moves timing that the
    # cases keep away from anything that depends on it.
    def _ready_gap(self, cycle):
        for first, last, percent in self.ready_changes:
            if first <= cycle <= last:
                if percent == 0:
                    return None, last + 1
                return max(1, int(round(100.0 / percent))), None
        return 1, None

    def _depart(self, earliest):
        cycle = earliest
        while True:
            gap, resume = self._ready_gap(cycle)
            if gap is None:
                cycle = resume
                continue
            return cycle + gap - 1

    def _push_slot(self, header):
        """Cycle in which the header can be pushed, and the beats' departures."""
        while True:
            waiting = sum(1 for arrival, departure in self.beats_in_fifo if arrival <= header <= departure)
            if waiting <= self.fifo_beats - self.beats:
                break
            header = min(departure for arrival, departure in self.beats_in_fifo if departure >= header) + 1
        for beat in range(self.beats):
            arrival = header + beat
            previous = self.beats_in_fifo[-1][1] if self.beats_in_fifo else -(1 << 62)
            departure = self._depart(max(arrival + 1, previous + 1))
            self.beats_in_fifo.append((arrival, departure))
        return header

    def _grant(self, used, cycle):
        while cycle in used:
            cycle += 1
        return cycle

    # COMMANDS TO THE CORRELATOR
    def _correlator_commands(self, previous_run, port_used):
        timeline = self.timeline
        commands = []
        self.marks = []
        self.state_writes = []
        self.attitude_events = []
        self.command_errors = 0
        busy_until = -(1 << 62)
        spans = []
        for cycle, beat in sorted(self.commands, key=lambda item: item[0]):
            opcode, channel, payload = decode_command(beat)
            spans.append((cycle, cycle + COMMAND_QUEUE_DELAY + (opcode == ATTITUDE_ROW)))
            if command_is_error(beat):
                self.command_errors += 1
                continue
            mark = cycle + COMMAND_MARK_DELAY
            if opcode in (STOP, COVARIANCE_RESET):
                self.marks.append((mark, opcode, channel, payload))
            elif opcode == START:
                # The start word is written first, and the marks follow its grant
                request = cycle + COMMAND_WRITE_DELAY
                if request <= busy_until:
                    raise CaseError("command at cycle %d is queued behind a waiting write" % cycle)
                granted = self._grant(port_used, request)
                self.state_writes.append((granted, channel, 6, payload & 0x7FFFFFFF))
                busy_until = granted
                spans[-1] = (cycle, granted)
                self.marks.append((granted + 1, START, channel, payload))
                self.marks.append((granted + 1, COVARIANCE_RESET, channel, 0))
            elif opcode in (CARRIER_RATE, CODE_RATE, LINE_OF_SIGHT):
                request = cycle + COMMAND_WRITE_DELAY
                if request <= busy_until:
                    raise CaseError("command at cycle %d is queued behind a waiting write" % cycle)
                words = []
                if opcode == CARRIER_RATE:
                    words = [(2, payload & 0xFFFFFFFF)]
                elif opcode == CODE_RATE:
                    words = [(4, payload & 0xFFFFFFFF)]
                else:
                    x = (payload >> 32) & 0xFFFF
                    y = (payload >> 16) & 0xFFFF
                    z = payload & 0xFFFF
                    words = [(7, (x << 16) | y), (8, z << 16)]
                for word, value in words:
                    granted = self._grant(port_used, request)
                    self.state_writes.append((granted, channel, word, value))
                    request = granted + 1
                busy_until = request - 1
                spans[-1] = (cycle, busy_until)
            elif opcode in (ATTITUDE_ROW, ATTITUDE_COMMIT):
                self.attitude_events.append((cycle + COMMAND_ATTITUDE_DELAY, opcode, channel, payload))

        # The command input is busy while a command waits in its queue, which
        # it enters in the second cycle after the beat is taken, and until a
        # command's last channel-state word is granted
        self.command_busy = set()
        last = -(1 << 62)
        for cycle, end in spans:
            head = max(cycle + COMMAND_QUEUE_DELAY, last + 1)
            last = max(end, head)
            self.command_busy.update(range(cycle + COMMAND_QUEUE_DELAY, last + 1))

        # Rates apply from the first fetch whose read follows the write
        for granted, channel, word, value in self.state_writes:
            if word == 2:
                window = timeline.first_window_at(channel, 6, granted + 1)
                commands.append(correlator.CarrierRate(window, channel, value))
            elif word == 4:
                window = timeline.first_window_at(channel, 7, granted + 1)
                commands.append(correlator.CodeRate(window, channel, value))

        # Starts and stops apply at the first fetch at or after their mark
        for mark, opcode, channel, payload in sorted(self.marks, key=lambda item: item[0]):
            if opcode == COVARIANCE_RESET:
                continue
            window = timeline.first_window_at(channel, 0, mark)
            previous = window - 1
            if opcode == START:
                prn = ((payload >> 26) & 0x1F) + 1
                chip = (payload >> 16) & 0x3FF
                fraction = payload & 0xFFFF
                seen = mark - timeline.slot(previous, channel, 0) if previous >= 0 else None
                busy = (previous_run is not None and previous >= 0 and previous < len(previous_run.windows)
                        and previous_run.windows[previous].get(channel) is not None
                        and previous_run.windows[previous][channel].mode in ('start', 'run'))
                if busy and seen is not None and seen <= SLOT_CYCLES - 1:
                    commands.append(correlator.Start(previous, channel, prn, chip, fraction, max(2, seen)))
                else:
                    commands.append(correlator.Start(window, channel, prn, chip, fraction))
            else:
                commands.append(correlator.Stop(window, channel))
        commands.sort(key=lambda command: command.window)
        return commands

    # RUN
    def run(self):
        """Command writes wait for the correlator, the engine and steering, and
        those in turn depend on the commands, so the chain is run until the
        port use repeats."""
        port_used = set()
        engine_used = set()
        previous_run = None
        for _ in range(8):
            commands = self._correlator_commands(previous_run, port_used | engine_used)
            run = correlator.run(self.samples, commands, self.windows)
            new_used, tap_used = self._correlator_port_cycles(run)
            self._engine(run, new_used, tap_used)
            new_engine_used = set()
            for engine_run in self.runs:
                new_engine_used.update(engine_run.port_cycles)
            if new_used == port_used and new_engine_used == engine_used and previous_run is not None:
                break
            port_used = new_used
            engine_used = new_engine_used
            previous_run = run
        else:
            raise CaseError("command timing did not settle")
        self.correlator_run = run
        self.port_used = port_used
        self.tap_used = tap_used
        return self.results

    def overruns_at(self, cycle):
        """RESULT_OVERRUNS after the counts of cycles up to and including cycle."""
        return min(0xFFFF, sum(1 for counted in self.overrun_cycles if counted <= cycle))

    # ENGINE, STEERING AND RESULTS
    def _engine(self, run, port_used, tap_used):
        timeline = self.timeline

        # Epochs and the channel-state words written by the correlator
        epochs = []
        words = {(channel, word): _History() for channel in range(32) for word in (7, 8, 9, 10)}

        # Start counts of words 0 and 10, kept without bound where the words
        # hold their low four bits
        start_counts = {(channel, word): _History() for channel in range(32) for word in (0, 10)}
        closings = {channel: [] for channel in range(32)}
        for window, slots in enumerate(run.windows):
            done = timeline.window_done(window)
            for channel, slot in slots.items():
                if slot.record is not None:
                    record = slot.record
                    accumulate = FIRST_ACCUMULATE + record.index // 4
                    word9, word10 = record.words
                    words[(channel, 9)].write(timeline.slot(window, channel, accumulate + 1), word9)
                    words[(channel, 10)].write(timeline.slot(window, channel, accumulate + 2), word10)
                    start_counts[(channel, 10)].write(timeline.slot(window, channel, accumulate + 2),
                                                      record.start_count)
                    valid = done + record.valid_cycle
                    epochs.append((valid, channel, done + record.cycle, window, record))
                    closings[channel].append((timeline.slot(window, channel, accumulate + 1), valid,
                                              slot.last_epoch))
                if slot.start_count is not None:
                    start_counts[(channel, 0)].write(timeline.slot(window, channel, 9), slot.start_count)
        for granted, channel, word, value in self.state_writes:
            if word in (7, 8):
                words[(channel, word)].write(granted, value)
        epochs.sort(key=lambda epoch: epoch[0])
        self._epochs = epochs
        self.start_counts = start_counts

        # A marked run of base stepping 1 ends in a cycle with no epoch_valid
        self.epoch_valid_cycles = {epoch[0] for epoch in epochs}

        # Starts taken by the correlator, at slot cycle 1 of the fetch that applies them
        starts_taken = {channel: [] for channel in range(32)}
        for window, slots in enumerate(run.windows):
            for channel, slot in slots.items():
                if slot.mode == 'start':
                    starts_taken[channel].append(timeline.slot(window, channel, 1))

        # Pending covariance resets and attitude commands, in time order
        reset_marks = sorted((mark, channel) for mark, opcode, channel, _ in self.marks
                             if opcode == COVARIANCE_RESET)
        self.reset_marks = reset_marks
        attitude_events = sorted(self.attitude_events, key=lambda event: event[0])
        identity = [[16384, 0, 0], [0, 16384, 0], [0, 0, 16384]]
        computations = []

        def active_attitude(accepted):
            shadow = [row[:] for row in identity]
            active = [row[:] for row in identity]
            commits = []
            for when, opcode, row, payload in attitude_events:
                if opcode == ATTITUDE_COMMIT:
                    copy = when
                    for first, last in computations:
                        if first < when <= last:
                            copy = last + 1
                    commits.append(copy)
            for copy in sorted(commits):
                if copy > accepted:
                    break
                shadow = [row[:] for row in identity]
                for when, opcode, row, payload in attitude_events:
                    if opcode == ATTITUDE_ROW and when < copy:
                        shadow[row] = [signed16(payload >> 32), signed16(payload >> 16), signed16(payload)]
                active = [row[:] for row in shadow]
            return active

        def pending_reset(channel, cycle, cleared):
            last_clear = cleared.get(channel, -(1 << 62))
            return any(last_clear < mark <= cycle and marked == channel for mark, marked in reset_marks)

        def stalled(first, last):
            return any(first <= stall_last and stall_first <= last for stall_first, stall_last in self.stalls)

        # Queue and runs
        queue = []
        overrun = [False] * 32
        restart = [False] * 32
        last_start_count = [None] * 32
        cleared = {}
        covariance = {}
        idle_from = -(1 << 62)
        previous_end = -(1 << 62)
        position = 0
        self.runs = []
        self.results = []
        self.overruns = 0
        self.overrun_cycles = []
        self.flag_cycles = []
        self.beats_in_fifo = []
        epoch_info = {}
        # Final revision: the combined prompt of each channel's last delivered
        # result, the header cycle of the result that set the channel's stored
        # flag, and whether that result reached the covariance limit
        self.stored_prompts = {}
        self.stored_since = {}
        self.limit_reset = set()
        self.starts_taken = starts_taken
        while position < len(epochs) or queue:
            next_valid = epochs[position][0] if position < len(epochs) else None
            if queue:
                queued_channel, queued_valid = queue[0]
                start = max(idle_from + 1, queued_valid + 1)
                # The channel leaves the queue in the cycle before its reads,
                # ahead of an epoch_valid in that cycle
                if next_valid is None or start - 1 <= next_valid:
                    queue.pop(0)
                    end = self._one_run(queued_channel, queued_valid, start, words, closings, epoch_info,
                                        port_used, tap_used, overrun, restart, last_start_count, cleared,
                                        covariance, pending_reset, active_attitude, computations,
                                        previous_end, stalled)
                    previous_end = end
                    idle_from = end + 1
                    continue
            valid, channel, epoch_cycle, window, record = epochs[position]
            position += 1
            if record is LOSS:
                # The lost epoch enters the queue as an epoch of its channel.
                # Its own epoch_valid, kept in the third field, names it.
                if any(queued == channel for queued, _ in queue):
                    self.overruns += 1
                    self.overrun_cycles.append(valid)
                    self.flag_cycles.append((valid, channel))
                else:
                    queue.append((channel, valid))
                    epoch_info[(channel, valid)] = epoch_info[(channel, epoch_cycle)]
                continue
            epoch_info[(channel, valid)] = (epoch_cycle, window, record)
            if any(queued == channel for queued, _ in queue):
                overrun[channel] = True
                self.overruns += 1
                self.overrun_cycles.append(valid)
                self.flag_cycles.append((valid, channel))
                for index, (queued, queued_valid) in enumerate(queue):
                    if queued == channel:
                        epoch_info[(channel, queued_valid)] = (epoch_cycle, window, record)
            else:
                queue.append((channel, valid))
        if self.stepping:
            self._base_flags()

    def _base_flags(self):
        """Bit 54 of each result of base stepping 1, by the base revision's rule:
        a result carries every overrun of its channel flagged after the
        channel's previous header and before its own is pushed."""
        previous = {}
        for result in self.results:
            since = previous.get(result.channel, -(1 << 62))
            flagged = [cycle for cycle, channel in self.flag_cycles
                       if channel == result.channel and since <= cycle <= result.header_cycle]
            if since in flagged or result.header_cycle in flagged:
                raise CaseError("overrun of channel %d flagged in the cycle of a header push" % result.channel)
            result.beats[0] = (result.beats[0] & ~(1 << 54)) | (int(bool(flagged)) << 54)
            previous[result.channel] = result.header_cycle

    def _one_run(self, channel, valid, start, words, closings, epoch_info, port_used, tap_used,
                 overrun, restart, last_start_count, cleared, covariance, pending_reset,
                 active_attitude, computations, previous_end, stalled):
        timeline = self.timeline
        epoch_cycle, window, record = epoch_info[(channel, valid)]

        # Load: channel-state reads of words 10, 0, 9 and 11 and the tap
        # reads, each waiting for its port
        grants = grant_cycles(port_used, start, 4)
        check = grants[1] + ENGINE_CHECK_AFTER_WORD0
        word10 = words[(channel, 10)].read(grants[0])
        word9 = words[(channel, 9)].read(grants[2])
        start_count = self.start_counts[(channel, 10)].read(grants[0])
        tap_grants = grant_cycles(tap_used, start, 8)
        last_load = max(grants[-1], tap_grants[-1])
        delay = max(0, last_load - (start + ENGINE_LOAD_READS - 1))

        # A start written to word 0 after the closing whose word 10 the run
        # read drops it. The counts are compared without bound, so sixteen
        # starts do not bring the old epoch back.
        if start_count != self.start_counts[(channel, 0)].read(grants[1]):
            restart[channel] = True
            end = max(start + ENGINE_DROP_CYCLES - 1, last_load + 3)
            self.runs.append(EngineRun(channel, valid, start, check, end, True, None, tuple(grants)))
            return end

        # Epoch guard: a closing of the channel that raises close_valid or
        # epoch_valid while the run still reads, or an epoch_valid in the take
        # cycle, marks the run. The final revision drops it three cycles after
        # its last grant, and the run still takes its steering vector.
        guarded = self.final or self.stepping
        marked = guarded and any(guard_marks(valid, start - 1, last_load, written, closing_valid)
                                 for written, closing_valid, _ in closings[channel])
        if marked and self.stepping:
            return self._lost_run(channel, valid, start, check, grants, last_load, port_used, cleared,
                                  pending_reset, computations)
        if marked:
            decision = last_load + 3
            overrun[channel] = True
            self.overruns += 1
            self.overrun_cycles.append(decision)
            request, read7, read8, vector_valid = steering_times(port_used, start, check)
            computations.append((request + 1, vector_valid - 1))
            end = max(decision + 1, vector_valid, start + ENGINE_DROP_CYCLES - 1)
            self.runs.append(EngineRun(channel, valid, start, check, end, True, None,
                                       tuple(grants + [read7, read8])))
            return end

        # Tap words of the last closing written before the reads
        taps = None
        for written, closing_valid, last_epoch in closings[channel]:
            if closing_valid <= tap_grants[0]:
                taps = last_epoch
            elif written <= tap_grants[-1]:
                raise CaseError("closing of channel %d at cycle %d meets the engine's tap reads" % (channel, written))
        if taps is None:
            raise CaseError("engine run of channel %d at cycle %d finds no closing" % (channel, start))

        # Covariance reset at the start-count check
        fresh = channel in self.limit_reset
        if pending_reset(channel, check, cleared):
            cleared[channel] = check
            state, word11 = None, None
            fresh = True
        else:
            state, word11 = covariance.get(channel, (None, None))

        # Steering from the line of sight and the active attitude
        request, read7, read8, vector_valid = steering_times(port_used, start, check)
        line_of_sight = (signed16(words[(channel, 7)].read(read7) >> 16),
                         signed16(words[(channel, 7)].read(read7)),
                         signed16(words[(channel, 8)].read(read8) >> 16))
        attitude = active_attitude(request)
        computations.append((request + 1, vector_valid - 1))
        vector = steering.steering_vector(line_of_sight, attitude, self.lever_arms_at(request + 14))

        # Channel-state writes are posted: the program goes on while they wait,
        # and only the run's end waits for their grants
        writes = [self._grant(port_used, start + ENGINE_WORD11_WRITE + delay)]
        request = start + ENGINE_WEIGHT_WRITE + delay
        for _ in range(4):
            writes.append(self._grant(port_used, request))
            request = writes[-1] + 1

        header = self._push_slot(start + self.header_push + delay)
        end = max(header + self.run_cycles - 2 - self.header_push, writes[-1] + 1)
        self._register_quiet(start, end)
        result = engine.run_epoch(taps[0], taps[1], taps[2], state, word11, vector,
                                  self.register_at(FORGETTING_FACTOR, start),
                                  self.register_at(INITIAL_COVARIANCE, start),
                                  self.register_at(COVARIANCE_LIMIT, start))
        covariance[channel] = (result.covariance, result.word11)
        first = engine.first_epoch(word10, start_count, last_start_count[channel])
        fields = None
        if self.final:
            # The stored flag is set by a header when no start of the channel
            # was taken during its run, and cleared by the next start taken
            taken = self.starts_taken[channel]
            since = self.stored_since.get(channel)
            stored = since is not None and not any(since < cycle < header for cycle in taken)
            previous = None
            if stored and last_start_count[channel] == start_count and not overrun[channel] and not fresh:
                previous = self.stored_prompts[channel]
            beats = discriminator.result_beats(channel, word9, word10, overrun[channel], restart[channel],
                                               first, result, previous)
            early, prompt, late = result.combined
            fields = discriminator.discriminators(early, prompt, late, previous)
            self.stored_prompts[channel] = prompt
            if any(start - 1 <= cycle <= header for cycle in taken):
                self.stored_since.pop(channel, None)
            else:
                self.stored_since[channel] = header
            if result.limit:
                self.limit_reset.add(channel)
            else:
                self.limit_reset.discard(channel)
        else:
            beats = engine.result_beats(channel, word9, word10, overrun[channel], restart[channel], first, result)
        overrun[channel] = False
        restart[channel] = False
        last_start_count[channel] = start_count

        # Timed only when the engine was idle from five cycles before epoch_valid
        measured = start == valid + 1 and previous_end + 1 < valid - 4 and not stalled(epoch_cycle - 300, end + 40)
        self.results.append(Result(channel, beats, epoch_cycle, valid, start, check, end,
                                   (word9 >> 16) & 0xFFFF, word9 & 0x1FF, measured, delay, fields, header))
        self.runs.append(EngineRun(channel, valid, start, check, end, False, self.results[-1],
                                   tuple(grants + [read7, read8] + writes)))
        return end

    def _lost_run(self, channel, valid, start, check, grants, last_load, port_used, cleared, pending_reset,
                  computations):
        """A run of base stepping 1 that its guard marked. It never starts its
        program. Its loss cycle is the first after its loads and steering
        vector are in that has no epoch_valid and follows a cycle in which the
        command input is not busy. A covariance reset taken at its check is
        given back in that cycle."""
        request, read7, read8, vector_valid = steering_times(port_used, start, check)
        computations.append((request + 1, vector_valid - 1))
        loss = max(last_load + 3, start + ENGINE_COVARIANCE_LOADS, vector_valid) + 1
        while loss in self.epoch_valid_cycles or loss - 1 in self.command_busy:
            loss += 1
        if pending_reset(channel, check, cleared):
            cleared[channel] = check
            self.reset_marks.append((loss, channel))
        bisect.insort(self._epochs, (loss, channel, valid, None, LOSS), key=lambda epoch: epoch[0])
        self.runs.append(EngineRun(channel, valid, start, check, loss, True, None,
                                   tuple(grants + [read7, read8])))
        return loss


def window_started_before(run, window, channel):
    return any(channel in run.windows[earlier] and run.windows[earlier][channel].mode == 'start'
               for earlier in range(window))
