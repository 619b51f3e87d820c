"""Bit-accurate model of the Atwater-BF RLS engine arithmetic.

Every step is integer arithmetic in the formats of the specification's RLS
engine section, in the order the engine computes it, so the results match the
RTL bit for bit.

Main entry points:

    initial_state(initial_covariance) -> (covariance, word11)
        The stored state after a covariance reset: 16 covariance words and
        channel-state word 11, all as unsigned 32-bit integers.

    run_epoch(early, prompt, late, covariance, word11, steering,
              forgetting_factor, initial_covariance, covariance_limit)
        -> EpochResult
        early, prompt, late  8 integers each, in tap word order (word 8 + 2e + c:
                             element e, component c = 0 real, 1 imaginary),
                             of which the low 24 bits are used, as two's
                             complement
        covariance, word11   the stored state (16 words and word 11), or None
                             for both to start from initial_state()
        steering             4 (real, imaginary) pairs, signed 16 bits
        forgetting_factor    FORGETTING_FACTOR, 16 bits
        initial_covariance   INITIAL_COVARIANCE, 32 bits
        covariance_limit     COVARIANCE_LIMIT, 32 bits

    EpochResult fields:
        covariance     16 words to write back (unsigned 32-bit)
        word11         channel-state word 11 to write back
        weights        4 words for channel-state words 12 to 15
        combined       3 (real, imaginary) pairs for early, prompt, late,
                       signed 16 bits
        normalization  32-bit weight normalization of beat 2
        limit          True when the covariance limit was reached
        trace          dictionary of intermediate values, for debugging

    header_beat(channel, word9, word10, overrun, restart, limit, first) -> int
    result_beats(channel, word9, word10, overrun, restart, first, result)
        -> [beat0, beat1, beat2], 64-bit integers as pushed to the result FIFO

    first_epoch(word10, start_count, last_start_count) -> bool
        The header's first-epoch rule. start_count is the epoch's start count
        counted without bound, of which word 10 holds the low four bits, and
        last_start_count that of the channel's last delivered result (None
        after reset).

    to_float(word) / from_float(value)
        IEEE single-precision reading and encoding of the configuration
        registers and of the normalization field.

    covariance_value(covariance, word11), weight_value(word)
        The stored inverse covariance as complex rows in tap units^-2, and a
        weight word as a complex number, for comparisons in floating point.
"""

import struct
from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF

# Covariance word map: (row, column, part), part 0 real, 1 imaginary
COVARIANCE_WORDS = [
    (0, 0, 0), (0, 1, 0), (0, 1, 1), (0, 2, 0), (0, 2, 1), (0, 3, 0), (0, 3, 1),
    (1, 1, 0), (1, 2, 0), (1, 2, 1), (1, 3, 0), (1, 3, 1),
    (2, 2, 0), (2, 3, 0), (2, 3, 1),
    (3, 3, 0),
]
DIAGONAL_WORDS = [0, 7, 12, 15]
UPPER_ENTRIES = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]

TAP_BITS = 24
DIAGONAL_RESET = 1 << 29
DIAGONAL_MAX = (1 << 30) - 1

SEED_TABLE = [((1 << 16) + 129 + 2 * i) // (258 + 4 * i) for i in range(64)]


# INTEGER FUNCTIONS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return max(low, min(high, value))


def saturate_signed(value, bits):
    return saturate(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def round_shift(value, shift):
    """floor(value / 2^shift + 1/2), as the accumulator output stage rounds."""
    return (((value << 1) >> shift) + 1) >> 1


def magnitude_bits(value):
    """Bits of value without its sign: bit length of value or of ~value."""
    return (value if value >= 0 else ~value).bit_length()


def normalize24(value):
    """A positive integer as (mantissa in [2^23, 2^24), exponent), truncated."""
    bits = value.bit_length()
    if bits >= 24:
        return value >> (bits - 24), bits - 24
    return value << (24 - bits), bits - 24


def to_float(word):
    return struct.unpack("<f", struct.pack("<I", word & MASK32))[0]


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def register_fields(word):
    """Unbiased exponent and 24-bit mantissa of INITIAL_COVARIANCE or COVARIANCE_LIMIT."""
    return ((word >> 23) & 0xFF) - 127, (1 << 23) | (word & 0x7FFFFF)


# STORED STATE

def pack_word11(exponent, mantissa):
    return ((exponent & 0x1FF) << 23) | (mantissa & 0x7FFFFF)


def unpack_word11(word):
    return signed(word >> 23, 9), (1 << 23) | (word & 0x7FFFFF)


def initial_state(initial_covariance):
    exponent, mantissa = register_fields(initial_covariance)
    covariance = [0] * 16
    for word in DIAGONAL_WORDS:
        covariance[word] = DIAGONAL_RESET
    return covariance, pack_word11(exponent + 29, mantissa)


def unpack_covariance(words):
    """Words to a 4x4 Hermitian matrix of complex integer pairs (re, im)."""
    matrix = [[(0, 0)] * 4 for _ in range(4)]
    values = [signed(word, 32) for word in words]
    for index, (row, column, part) in enumerate(COVARIANCE_WORDS):
        real, imaginary = matrix[row][column]
        if part == 0:
            real = values[index]
        else:
            imaginary = values[index]
        matrix[row][column] = (real, imaginary)
    for row, column in UPPER_ENTRIES:
        real, imaginary = matrix[row][column]
        matrix[column][row] = (real, -imaginary)
    return matrix


def pack_covariance(matrix):
    words = []
    for row, column, part in COVARIANCE_WORDS:
        words.append(matrix[row][column][part] & MASK32)
    return words


# DATAPATH STEPS

def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[1] * b[0] + a[0] * b[1])


def conjugate(a):
    return (a[0], -a[1])


def matrix_vector(matrix, vector):
    result = []
    for row in range(4):
        real = imaginary = 0
        for column in range(4):
            product = complex_multiply(matrix[row][column], vector[column])
            real += product[0]
            imaginary += product[1]
        result.append((real, imaginary))
    return result


def block_shift(vector):
    """Common shift t that puts the largest component in [2^30, 2^31)."""
    bits = max(magnitude_bits(part) for value in vector for part in value)
    return bits - 31


def apply_shift(value, shift):
    return value >> shift if shift >= 0 else value << -shift


def real_inner(left, right):
    """Re(left^H right)."""
    return sum(l[0] * r[0] + l[1] * r[1] for l, r in zip(left, right))


def reciprocal(mantissa):
    """About 2^40 / mantissa for a mantissa in [2^23, 2^24), 17 bits."""
    index = (mantissa >> 17) & 0x3F
    estimate = SEED_TABLE[index] << 9
    steps = [estimate]
    for _ in range(2):
        error = (1 << 41) - mantissa * estimate
        error = saturate_signed(round_shift(error, 10), 32)
        estimate = saturate(round_shift(error * estimate, 30), 0, (1 << 17) - 1)
        steps.append(estimate)
    return estimate, steps


@dataclass
class EpochResult:
    covariance: list
    word11: int
    weights: list
    combined: list
    normalization: int
    limit: bool
    trace: dict = field(default_factory=dict)


def _pairs(words):
    values = [signed(word, TAP_BITS) for word in words]
    return [(values[2 * element], values[2 * element + 1]) for element in range(4)]


def run_epoch(early, prompt, late, covariance, word11, steering,
              forgetting_factor, initial_covariance, covariance_limit):
    trace = {}
    if covariance is None:
        covariance, word11 = initial_state(initial_covariance)
    matrix = unpack_covariance(covariance)
    scale_exponent, scale_mantissa = unpack_word11(word11)
    early, prompt, late = _pairs(early), _pairs(prompt), _pairs(late)
    steering = [(signed(re, 16), signed(im, 16)) for re, im in steering]

    # PROMPT NORMALIZATION
    bits = max(magnitude_bits(part) for value in prompt for part in value)
    prompt_shift = max(0, bits - 15)
    snapshot = [(re >> prompt_shift, im >> prompt_shift) for re, im in prompt]
    trace["prompt_shift"] = prompt_shift
    trace["snapshot"] = snapshot

    # FORGETTING
    forgetting = forgetting_factor & 0xFFFF
    if forgetting < 0x8000:
        forgetting = 0x8000
    product = scale_mantissa * forgetting
    if product >> 39:
        scale_mantissa, scale_exponent = product >> 16, scale_exponent
    else:
        scale_mantissa, scale_exponent = product >> 15, scale_exponent - 1
    trace["scale"] = (scale_mantissa, scale_exponent)

    # GAIN
    gain = matrix_vector(matrix, snapshot)
    gain_shift = block_shift(gain)
    gain_scaled = [(apply_shift(re, gain_shift), apply_shift(im, gain_shift)) for re, im in gain]
    trace["gain"] = gain
    trace["gain_shift"] = gain_shift

    # QUADRATIC FORM AND DENOMINATOR
    quadratic = real_inner(snapshot, gain_scaled)
    prior_exponent = scale_exponent - 23 - 2 * prompt_shift
    if quadratic > 0:
        quadratic_mantissa, quadratic_exponent = normalize24(quadratic)
        quadratic_exponent += gain_shift
        exponent = max(quadratic_exponent, prior_exponent)
        total = (quadratic_mantissa >> min(exponent - quadratic_exponent, 63)) \
            + (scale_mantissa >> min(exponent - prior_exponent, 63))
        if total >> 24:
            denominator, denominator_exponent = total >> 1, exponent + 1
        else:
            denominator, denominator_exponent = total, exponent
    else:
        denominator, denominator_exponent = scale_mantissa, prior_exponent
    gain_reciprocal, steps = reciprocal(denominator)
    trace["quadratic"] = quadratic
    trace["denominator"] = (denominator, denominator_exponent)
    trace["gain_reciprocal"] = steps

    # GAIN VECTOR
    shift = saturate(24 + denominator_exponent - 2 * gain_shift, 0, 63)
    limit18 = (1 << 17) - 1
    gain_vector = [(saturate(round_shift(re * gain_reciprocal, shift), -limit18, limit18),
                    saturate(round_shift(im * gain_reciprocal, shift), -limit18, limit18))
                   for re, im in gain_scaled]
    trace["gain_vector_shift"] = shift
    trace["gain_vector"] = gain_vector

    # RANK-ONE UPDATE
    updated = [[None] * 4 for _ in range(4)]
    for row in range(4):
        product = complex_multiply(gain_scaled[row], conjugate(gain_vector[row]))
        value = round_shift((matrix[row][row][0] << 16) - product[0], 16)
        updated[row][row] = (saturate(value, 1, DIAGONAL_MAX), 0)
    for row, column in UPPER_ENTRIES:
        product = complex_multiply(gain_scaled[row], conjugate(gain_vector[column]))
        mirror = conjugate(complex_multiply(gain_scaled[column], conjugate(gain_vector[row])))
        real = round_shift((matrix[row][column][0] << 17) - product[0] - mirror[0], 17)
        imaginary = round_shift((matrix[row][column][1] << 17) - product[1] - mirror[1], 17)
        entry = (saturate_signed(real, 32), saturate_signed(imaginary, 32))
        updated[row][column] = entry
        updated[column][row] = conjugate(entry)
    trace["updated"] = [row[:] for row in updated]

    # RENORMALIZATION AND LIMIT
    largest = max(updated[row][row][0] for row in range(4))
    renormalize = 30 - largest.bit_length()
    stored_exponent = signed(scale_exponent + renormalize, 9)
    limit_exponent, limit_mantissa = register_fields(covariance_limit)
    limit = (stored_exponent - 29 < limit_exponent) or \
        (stored_exponent - 29 == limit_exponent and scale_mantissa < limit_mantissa)
    trace["renormalize"] = renormalize
    if limit:
        new_covariance, new_word11 = initial_state(initial_covariance)
    else:
        stored = [[(signed(re << renormalize, 32), signed(im << renormalize, 32))
                   for re, im in row] for row in updated]
        new_covariance = pack_covariance(stored)
        new_word11 = pack_word11(stored_exponent, scale_mantissa)

    # WEIGHT STEP
    weighted = matrix_vector(updated, steering)
    weight_shift = block_shift(weighted)
    weighted_scaled = [(apply_shift(re, weight_shift), apply_shift(im, weight_shift))
                       for re, im in weighted]
    constraint = real_inner(steering, weighted_scaled)
    if constraint < 1:
        constraint = 1
    constraint_mantissa, constraint_exponent = normalize24(constraint)
    weight_reciprocal, steps = reciprocal(constraint_mantissa)
    shift = max(0, 13 + constraint_exponent)
    weights = [(saturate_signed(round_shift(re * weight_reciprocal, shift), 16),
                saturate_signed(round_shift(im * weight_reciprocal, shift), 16))
               for re, im in weighted_scaled]
    trace["weighted"] = weighted
    trace["weight_shift"] = weight_shift
    trace["constraint"] = constraint
    trace["weight_reciprocal"] = steps
    trace["weights"] = weights

    # NORMALIZATION
    product = scale_mantissa * weight_reciprocal
    exponent = scale_exponent - weight_shift - constraint_exponent
    if product >> 40:
        mantissa, exponent = product >> 17, exponent + 5
    else:
        mantissa, exponent = product >> 16, exponent + 4
    biased = exponent + 127
    if biased < 1:
        normalization = 0
    elif biased > 254:
        normalization = 0x7F7FFFFF
    else:
        normalization = (biased << 23) | (mantissa & 0x7FFFFF)

    # COMBINE
    combined = []
    for tap in (early, prompt, late):
        real = sum(w[0] * x[0] + w[1] * x[1] for w, x in zip(weights, tap))
        imaginary = sum(w[0] * x[1] - w[1] * x[0] for w, x in zip(weights, tap))
        combined.append((saturate_signed(round_shift(real, 13), 16),
                         saturate_signed(round_shift(imaginary, 13), 16)))

    weight_words = [((re & 0xFFFF) << 16) | (im & 0xFFFF) for re, im in weights]
    return EpochResult(new_covariance, new_word11, weight_words, combined,
                       normalization, limit, trace)


# RESULT BEATS

def first_epoch(word10, start_count, last_start_count):
    return ((word10 >> 8) & 0xFF) == 0 and start_count != last_start_count


def header_beat(channel, word9, word10, overrun, restart, limit, first):
    beat = (channel & 0x1F) << 59
    beat |= (word10 & 0xF) << 55
    beat |= int(bool(overrun)) << 54
    beat |= int(bool(restart)) << 53
    beat |= int(bool(limit)) << 52
    beat |= int(bool(first)) << 51
    beat |= ((word10 >> 8) & 0xFF) << 43
    beat |= ((word9 >> 16) & 0xFFFF) << 27
    beat |= (word9 & 0x1FF) << 18
    beat |= ((word10 >> 16) & 0xFFFF) << 2
    return beat


def result_beats(channel, word9, word10, overrun, restart, first, result):
    (early_re, early_im), (prompt_re, prompt_im), (late_re, late_im) = result.combined
    beat1 = ((early_re & 0xFFFF) << 48) | ((early_im & 0xFFFF) << 32) \
        | ((prompt_re & 0xFFFF) << 16) | (prompt_im & 0xFFFF)
    beat2 = ((late_re & 0xFFFF) << 48) | ((late_im & 0xFFFF) << 32) | result.normalization
    return [header_beat(channel, word9, word10, overrun, restart, result.limit, first),
            beat1, beat2]


# FLOATING VIEWS FOR CHECKS

def covariance_value(covariance, word11):
    """The inverse covariance P as a list of complex rows, in tap units^-2."""
    exponent, mantissa = unpack_word11(word11)
    scale = mantissa * 2.0 ** (exponent - 23)
    matrix = unpack_covariance(covariance)
    return [[complex(re, im) / scale for re, im in row] for row in matrix]


def weight_value(word):
    return complex(signed(word >> 16, 16), signed(word, 16)) / 8192.0
