"""Bit-accurate model of the final revision's discriminators.

The discriminators take the combined early, prompt and late of one epoch
(signed 16-bit pairs, as in beats 1 and 2) and the combined prompt of the
channel's previous result, and give the fourth result beat. Every step is
integer arithmetic in the order the RTL computes it.

Main entry points:

    envelope(value) -> int
        Envelope of a combined value, 32 times alpha-max-plus-beta-min.

    code_discriminator(early, late) -> int
        Normalized early-minus-late envelope, signed 16 bits, 2^14 = 1, or
        -32768 when both envelopes are zero.

    phase(value) -> int
        Phase of a combined value by CORDIC, signed 16 bits, turns times 2^16.

    power_field(value) -> int
        Power of a combined value as a 16-bit bfloat16 field, truncated.

    discriminators(early, prompt, late, previous) -> Discriminators
        All four fields, the frequency-valid flag and beat 3. ``previous`` is
        the previous combined prompt, or None when the rules of the
        specification give no previous prompt.

    result_beats(channel, word9, word10, overrun, restart, first, result,
                 previous) -> [beat0, beat1, beat2, beat3]
        The final revision's four beats of an engine.EpochResult.

    prompt_word(result) -> int
        The covariance-memory word that the run writes, {real, imaginary}.
"""

import math
from dataclasses import dataclass

import engine

PHASE_ITERATIONS = 16
ANGLE_BITS = 20                   # CORDIC angle, turns times 2^20
GUARD_BITS = 3
HALF_TURN = 1 << (ANGLE_BITS - 1)
ANGLE_TABLE = [int(math.floor(math.atan(2.0 ** -i) / (2.0 * math.pi) * (1 << ANGLE_BITS) + 0.5))
               for i in range(PHASE_ITERATIONS)]

NO_CODE = -32768
QUOTIENT_BITS = 16
DIVISOR_BITS = 16

# Envelope: max(BIG_0 M + SMALL_0 m, BIG_1 M + SMALL_1 m) of the larger part M
# and the smaller part m, in 1/32 units.
ENVELOPE_SCALE = 32
BIG_0, SMALL_0 = 32, 6
BIG_1, SMALL_1 = 27, 18

PROMPT_BASE = 0x1E0               # covariance word of channel 0, {4'b1111, channel}


def signed16(value):
    return engine.signed(value, 16)


# CODE DISCRIMINATOR

def envelope(value):
    big = max(abs(value[0]), abs(value[1]))
    small = min(abs(value[0]), abs(value[1]))
    return max(BIG_0 * big + SMALL_0 * small, BIG_1 * big + SMALL_1 * small)


def divide(numerator, divisor):
    """floor(numerator 2^15 / divisor) for 0 <= numerator <= divisor, by
    16 restoring steps against twice the divisor, as the RTL does."""
    remainder = numerator
    quotient = 0
    double = divisor << 1
    for _ in range(QUOTIENT_BITS):
        remainder <<= 1
        quotient <<= 1
        if remainder >= double:
            remainder -= double
            quotient |= 1
    return quotient


def code_discriminator(early, late):
    early_envelope = envelope(early)
    late_envelope = envelope(late)
    total = early_envelope + late_envelope
    if total == 0:
        return NO_CODE
    difference = abs(early_envelope - late_envelope)
    shift = max(0, total.bit_length() - DIVISOR_BITS)
    quotient = divide(difference >> shift, total >> shift)
    magnitude = (quotient + 1) >> 1
    return -magnitude if early_envelope < late_envelope else magnitude


# PHASE

def cordic_start(value):
    """Pre-rotation into the right half-plane and normalization."""
    re, im = value
    if re < 0:
        x, y, z = -re, -im, -HALF_TURN
    else:
        x, y, z = re, im, 0
    length = max(x.bit_length(), engine.magnitude_bits(y))
    shift = max(0, 15 - length)
    return (x << shift) << GUARD_BITS, (y << shift) << GUARD_BITS, z


def phase(value):
    x, y, z = cordic_start(value)
    for i in range(PHASE_ITERATIONS):
        if y > 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLE_TABLE[i]
        elif y < 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLE_TABLE[i]
    z &= (1 << ANGLE_BITS) - 1
    return signed16((z + (1 << (ANGLE_BITS - 17))) >> (ANGLE_BITS - 16))


# POWER

def power(value):
    return value[0] * value[0] + value[1] * value[1]


def power_field(value):
    total = power(value)
    if total == 0:
        return 0
    exponent = total.bit_length() - 1
    mantissa = ((total << (31 - exponent)) >> 24) & 0x7F
    return ((exponent + 127) << 7) | mantissa


def power_value(field):
    """The power that a field stands for, for checks in floating point."""
    if field == 0:
        return 0.0
    return (1.0 + (field & 0x7F) / 128.0) * 2.0 ** ((field >> 7) - 127)


# ALL FOUR

@dataclass
class Discriminators:
    code: int
    phase: int
    frequency: int
    power: int
    frequency_valid: bool
    beat: int


def discriminators(early, prompt, late, previous):
    code = code_discriminator(early, late)
    prompt_phase = phase(prompt)
    valid = previous is not None and tuple(prompt) != (0, 0) and tuple(previous) != (0, 0)
    frequency = signed16(prompt_phase - phase(previous)) if valid else 0
    field = power_field(prompt)
    beat = ((code & 0xFFFF) << 48) | ((prompt_phase & 0xFFFF) << 32) \
        | ((frequency & 0xFFFF) << 16) | field
    return Discriminators(code, prompt_phase, frequency, field, valid, beat)


def result_beats(channel, word9, word10, overrun, restart, first, result, previous):
    beats = engine.result_beats(channel, word9, word10, overrun, restart, first, result)
    early, prompt, late = result.combined
    fields = discriminators(early, prompt, late, previous)
    beats[0] |= (1 << 1) | int(fields.frequency_valid)
    beats.append(fields.beat)
    return beats


def prompt_word(result):
    re, im = result.combined[1]
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def prompt_from_word(word):
    return signed16(word >> 16), signed16(word)


# FLOATING VIEWS FOR CHECKS

def code_value(early, late):
    """The code discriminator in double precision, from exact envelopes."""
    early_envelope = abs(complex(*early))
    late_envelope = abs(complex(*late))
    total = early_envelope + late_envelope
    return None if total == 0 else (early_envelope - late_envelope) / total


def phase_value(value):
    """atan2 in turns, from -0.5 to 0.5."""
    return math.atan2(value[1], value[0]) / (2.0 * math.pi)
