"""Error of the discriminator model against double precision.

The envelope is swept over angle at full scale and over every value with
parts up to 64. The code discriminator, phase, frequency and power run on
random combined values over the whole 16-bit range, on small values, and on
a tracking case in which early, prompt and late share the carrier phase and
carry independent noise. Errors are in units of the field's least significant
bit unless said otherwise.
"""

import argparse
import math
import random

import discriminator


def angle_error(value, reference):
    """Difference of two phases in 2^-16 turns, wrapped into half a turn."""
    return (value - reference + 32768.0) % 65536.0 - 32768.0


def envelope_errors(full_scale=32767, steps=200000, small=64):
    """Smallest and largest relative error of the envelope."""
    lowest = highest = 0.0
    for step in range(steps + 1):
        angle = 0.5 * math.pi * step / steps
        value = (int(round(full_scale * math.cos(angle))), int(round(full_scale * math.sin(angle))))
        exact = abs(complex(*value))
        error = discriminator.envelope(value) / discriminator.ENVELOPE_SCALE / exact - 1.0
        lowest = min(lowest, error)
        highest = max(highest, error)
    for re in range(-small, small + 1):
        for im in range(-small, small + 1):
            if (re, im) == (0, 0):
                continue
            exact = abs(complex(re, im))
            error = discriminator.envelope((re, im)) / discriminator.ENVELOPE_SCALE / exact - 1.0
            lowest = min(lowest, error)
            highest = max(highest, error)
    return lowest, highest


def code_bound(lowest, highest):
    """Largest error of (E - L) / (E + L) when each envelope is off by a
    relative error between lowest and highest: with r the largest ratio of
    two such errors, 2 (sqrt(r) - 1) / (sqrt(r) + 1)."""
    ratio = math.sqrt((1.0 + highest) / (1.0 + lowest))
    return 2.0 * (ratio - 1.0) / (ratio + 1.0)


def random_value(generator, full_scale):
    return (generator.randint(-full_scale - 1, full_scale), generator.randint(-full_scale - 1, full_scale))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=200000)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    # ENVELOPE
    lowest, highest = envelope_errors()
    bound = code_bound(lowest, highest)
    print("envelope relative error %+.3f%% to %+.3f%%" % (100 * lowest, 100 * highest))
    print("code discriminator bound from the envelope %.4f (%.0f lsb)" % (bound, bound * 16384))

    # RANDOM VALUES
    code_worst = phase_worst = frequency_worst = power_worst = 0.0
    for _ in range(arguments.count):
        scale = generator.choice([32767, 4095, 255, 15])
        early = random_value(generator, scale)
        prompt = random_value(generator, scale)
        late = random_value(generator, scale)
        previous = random_value(generator, generator.choice([32767, 4095, 255, 15]))
        fields = discriminator.discriminators(early, prompt, late, previous)
        exact = discriminator.code_value(early, late)
        if exact is not None:
            code_worst = max(code_worst, abs(fields.code / 16384.0 - exact))
        if prompt != (0, 0):
            phase_worst = max(phase_worst, abs(angle_error(
                fields.phase, 65536.0 * discriminator.phase_value(prompt))))
            power = discriminator.power(prompt)
            power_worst = max(power_worst, 1.0 - discriminator.power_value(fields.power) / power)
        if fields.frequency_valid:
            turn = complex(*prompt) * complex(*previous).conjugate()
            reference = 65536.0 * math.atan2(turn.imag, turn.real) / (2.0 * math.pi)
            frequency_worst = max(frequency_worst, abs(angle_error(fields.frequency, reference)))

    # SMALL VALUES
    small_worst = 0.0
    for re in range(-48, 49):
        for im in range(-48, 49):
            if (re, im) == (0, 0):
                continue
            small_worst = max(small_worst, abs(angle_error(
                discriminator.phase((re, im)), 65536.0 * discriminator.phase_value((re, im)))))

    print("code discriminator error, random values, worst %.4f (%.0f lsb)" % (code_worst, code_worst * 16384))
    print("phase error, random values, worst %.2f lsb" % phase_worst)
    print("phase error, parts up to 48, worst %.2f lsb" % small_worst)
    print("frequency error, random values, worst %.2f lsb" % frequency_worst)
    print("power error, random values, worst %.3f%% low" % (100 * power_worst))

    # TRACKING CASE
    # Early and late half a chip either side of the prompt, a code offset of
    # up to a quarter chip, and noise of 400 on each part of each tap.
    tracking_worst = 0.0
    tracking_sum = 0.0
    for _ in range(arguments.count // 4):
        amplitude = generator.uniform(1000.0, 8000.0)
        offset = generator.uniform(-0.25, 0.25)
        carrier = generator.uniform(-math.pi, math.pi)
        values = []
        for delay in (-0.5, 0.0, 0.5):
            gain = max(0.0, 1.0 - abs(offset - delay))
            z = amplitude * gain * complex(math.cos(carrier), math.sin(carrier))
            z += complex(generator.gauss(0.0, 400.0), generator.gauss(0.0, 400.0))
            values.append((int(round(z.real)), int(round(z.imag))))
        exact = discriminator.code_value(values[0], values[2])
        error = abs(discriminator.code_discriminator(values[0], values[2]) / 16384.0 - exact)
        tracking_worst = max(tracking_worst, error)
        tracking_sum += error * error
    tracking_rms = math.sqrt(tracking_sum / (arguments.count // 4))
    print("code discriminator error, tracking, rms %.5f (%.1f lsb), worst %.4f (%.0f lsb)"
          % (tracking_rms, tracking_rms * 16384, tracking_worst, tracking_worst * 16384))


if __name__ == "__main__":
    main()
