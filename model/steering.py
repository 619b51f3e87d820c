"""Bit-accurate model of the Atwater-BF steering computation.

All values are Python integers in the formats of the specification's Steering
section:

    steering_vector(line_of_sight, attitude, lever_arms) -> list of 4 (re, im)
        line_of_sight  (x, y, z), signed 16 bits, 2^-14 units, navigation frame
        attitude       3x3 rows of signed 16 bits, 2^-14, the active copy
        lever_arms     4 rows of (x, y, z), signed 16 bits, 2^-11 wavelengths
        result         four (real, imaginary) pairs, signed 16 bits, 2^14 = 1

The steps are also exposed for a testbench that checks them one by one:

    rotate(line_of_sight, attitude) -> (u0, u1, u2)
    phase(lever_arm, body)          -> p, 18-bit phase in turns times 2^18
    sine(w)                         -> F(w) for a 16-bit offset w
    element(p)                      -> (re, im)
    pack_vector(vector)             -> 128-bit integer as on the vector port
    unpack_vector(value)            -> list of 4 (re, im)
    to_int16(value)                 -> signed reading of a 16-bit field

Run as a script it prints the error of the model against double precision.
"""

import argparse
import math
import random

SINE_TABLE = [math.floor(16384 * math.sin(math.pi * k / 256) + 0.5) for k in range(129)]
SINE_DIFFERENCE = [SINE_TABLE[k + 1] - SINE_TABLE[k] for k in range(128)]


def to_int16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate16(value):
    return max(-32768, min(32767, value))


def rotate(line_of_sight, attitude):
    body = []
    for row in attitude:
        total = sum(row[c] * line_of_sight[c] for c in range(3))
        body.append(saturate16((total + (1 << 13)) >> 14))
    return tuple(body)


def phase(lever_arm, body):
    total = sum(lever_arm[k] * body[k] for k in range(3))
    return (total >> 7) & 0x3FFFF


def sine(w):
    k = w >> 9
    r = w & 0x1FF
    return (1024 * SINE_TABLE[k] + SINE_DIFFERENCE[k] * (2 * r + 1) + 512) >> 10


def element(p):
    quadrant = p >> 16
    offset = p & 0xFFFF
    s = sine(offset)
    c = sine(0xFFFF - offset)
    if quadrant == 0:
        return (c, s)
    if quadrant == 1:
        return (-s, c)
    if quadrant == 2:
        return (-c, -s)
    return (s, -c)


def steering_vector(line_of_sight, attitude, lever_arms):
    body = rotate(line_of_sight, attitude)
    return [element(phase(arm, body)) for arm in lever_arms]


def pack_vector(vector):
    value = 0
    for e, (re, im) in enumerate(vector):
        value |= ((re & 0xFFFF) << 16 | (im & 0xFFFF)) << (32 * e)
    return value


def unpack_vector(value):
    vector = []
    for e in range(4):
        word = (value >> (32 * e)) & 0xFFFFFFFF
        vector.append((to_int16(word >> 16), to_int16(word)))
    return vector


# ACCURACY AGAINST DOUBLE PRECISION

def quantize(value, bits):
    return saturate16(math.floor(value * (1 << bits) + 0.5))


def random_rotation(rng):
    q = [rng.gauss(0, 1) for _ in range(4)]
    n = math.sqrt(sum(v * v for v in q))
    w, x, y, z = (v / n for v in q)
    return [
        [1 - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)],
        [2 * (x * y + w * z), 1 - 2 * (x * x + z * z), 2 * (y * z - w * x)],
        [2 * (x * z - w * y), 2 * (y * z + w * x), 1 - 2 * (x * x + y * y)],
    ]


def random_unit(rng):
    v = [rng.gauss(0, 1) for _ in range(3)]
    n = math.sqrt(sum(c * c for c in v))
    return [c / n for c in v]


def accuracy(trials, arm_limit, seed):
    rng = random.Random(seed)
    worst_vector = 0.0
    worst_phase = 0.0
    worst_sine = 0.0
    square_sum = 0.0
    count = 0
    for _ in range(trials):
        los = [quantize(c, 14) for c in random_unit(rng)]
        att = [[quantize(c, 14) for c in row] for row in random_rotation(rng)]
        arms = [[quantize(rng.uniform(-arm_limit, arm_limit), 11) for _ in range(3)] for _ in range(4)]
        vector = steering_vector(los, att, arms)
        body = [sum(att[r][c] * los[c] for c in range(3)) / 2.0 ** 28 for r in range(3)]
        for arm, (re, im) in zip(arms, vector):
            turns = sum(arm[k] * body[k] for k in range(3)) / 2.0 ** 11
            exact = 16384 * complex(math.cos(2 * math.pi * turns), math.sin(2 * math.pi * turns))
            error = abs(complex(re, im) - exact)
            worst_vector = max(worst_vector, error)
            square_sum += error * error
            count += 1
            angle = math.atan2(im, re) - 2 * math.pi * turns
            angle = math.degrees(math.remainder(angle, 2 * math.pi))
            worst_phase = max(worst_phase, abs(angle))
    for w in range(1 << 16):
        exact = 16384 * math.sin(math.pi * (w + 0.5) / 2 ** 17)
        worst_sine = max(worst_sine, abs(sine(w) - exact))
    return worst_vector, math.sqrt(square_sum / count), worst_phase, worst_sine


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--trials", type=int, default=100000)
    parser.add_argument("--arm-limit", type=float, default=1.0, help="lever-arm component bound, wavelengths")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    worst, rms, phase_error, sine_error = accuracy(args.trials, args.arm_limit, args.seed)
    print(f"trials {args.trials}, lever arms within +/-{args.arm_limit} wavelengths, seed {args.seed}")
    print(f"vector error, worst {worst:.2f} steps, rms {rms:.2f} steps (amplitude 16384)")
    print(f"phase error, worst {phase_error:.4f} degrees")
    print(f"sine table against exact sine at the same phase, worst {sine_error:.3f} steps")


if __name__ == "__main__":
    main()
