"""Fixed-point error of the engine model against double precision on a jammed scenario.

Four elements on a square of half-wavelength sides see a weak satellite and a
strong wideband jammer from another direction, with independent noise on every
element. Each epoch gives early, prompt and late tap sums, which run through the
bit-accurate model and through a double-precision RLS with the same forgetting
factor and initial covariance. The weights of both are compared by the
signal-to-interference-plus-noise ratio that they give on the known scenario.
"""

import argparse
import math

import numpy as np

import engine

ELEMENT_POSITIONS = np.array([[0.0, 0.0], [0.5, 0.0], [0.0, 0.5], [0.5, 0.5]])


def response(azimuth_deg, elevation_deg):
    azimuth = math.radians(azimuth_deg)
    elevation = math.radians(elevation_deg)
    direction = np.array([math.cos(elevation) * math.sin(azimuth),
                          math.cos(elevation) * math.cos(azimuth)])
    return np.exp(2j * math.pi * ELEMENT_POSITIONS @ direction)


def quantize_steering(vector):
    return [(int(math.floor(16384 * z.real + 0.5)), int(math.floor(16384 * z.imag + 0.5)))
            for z in vector]


def tap_words(values):
    words = []
    for z in values:
        words.append(int(round(z.real)) & 0xFFFFFFFF)
        words.append(int(round(z.imag)) & 0xFFFFFFFF)
    return words


def tap_complex(words):
    return np.array([complex(engine.signed(words[2 * e], 32), engine.signed(words[2 * e + 1], 32))
                     for e in range(4)])


def sinr(weights, satellite, satellite_power, interference):
    signal = satellite_power * abs(np.vdot(weights, satellite)) ** 2
    noise = np.real(np.vdot(weights, interference @ weights))
    return 10 * math.log10(signal / noise)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--epochs", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jammer-db", type=float, default=40.0,
                        help="jammer to noise ratio per element after correlation")
    parser.add_argument("--settle", type=int, default=100,
                        help="epochs left out of the statistics")
    arguments = parser.parse_args()

    generator = np.random.default_rng(arguments.seed)
    noise_sigma = 400.0
    satellite_amplitude = 3000.0
    jammer_sigma = noise_sigma * 10 ** (arguments.jammer_db / 20)
    satellite = response(30.0, 50.0)
    jammer = response(200.0, 10.0)
    steering = quantize_steering(satellite)
    steering_float = np.array([complex(re, im) for re, im in steering]) / 16384.0

    forgetting_factor = 0xFD71
    initial_covariance = engine.from_float(65536.0)
    covariance_limit = engine.from_float(1.0)
    lam = forgetting_factor / 65536.0
    inverse = np.eye(4) / 65536.0

    # per-component noise and jammer power on each tap sum
    interference = 2 * noise_sigma ** 2 * np.eye(4) \
        + 2 * jammer_sigma ** 2 * np.outer(jammer, jammer.conj())
    satellite_power = satellite_amplitude ** 2

    optimum = np.linalg.solve(interference, satellite)
    optimum_sinr = sinr(optimum, satellite, satellite_power, interference)

    covariance, word11 = None, None
    losses, model_losses, weight_errors, output_errors, normalization_errors = [], [], [], [], []
    unrounded_losses = []
    limits = 0
    for epoch in range(arguments.epochs):
        taps = []
        for tap_gain in (0.5, 1.0, 0.5):
            phase = generator.uniform(0, 2 * math.pi)
            noise = noise_sigma * (generator.standard_normal(4) + 1j * generator.standard_normal(4))
            jam = jammer_sigma * (generator.standard_normal() + 1j * generator.standard_normal())
            value = tap_gain * satellite_amplitude * np.exp(1j * phase) * satellite + jam * jammer + noise
            taps.append(tap_words(value))

        result = engine.run_epoch(taps[0], taps[1], taps[2], covariance, word11, steering,
                                  forgetting_factor, initial_covariance, covariance_limit)
        covariance, word11 = result.covariance, result.word11
        limits += result.limit

        # double precision on the same integer tap sums
        x = tap_complex(taps[1])
        gain = inverse @ x
        denominator = lam + np.real(np.vdot(x, gain))
        inverse = (inverse - np.outer(gain, gain.conj()) / denominator) / lam
        inverse = (inverse + inverse.conj().T) / 2
        reference = inverse @ steering_float / np.real(np.vdot(steering_float, inverse @ steering_float))
        reference_normalization = 1.0 / np.real(np.vdot(steering_float, inverse @ steering_float))

        weights = np.array([engine.weight_value(word) for word in result.weights])
        if epoch < arguments.settle:
            continue
        reference_sinr = sinr(reference, satellite, satellite_power, interference)
        model_sinr = sinr(weights, satellite, satellite_power, interference)
        losses.append(reference_sinr - model_sinr)
        direction = np.array([complex(re, im) for re, im in result.trace["weighted"]])
        unrounded = direction / np.real(np.vdot(steering_float, direction))
        unrounded_losses.append(reference_sinr - sinr(unrounded, satellite, satellite_power, interference))
        model_losses.append(optimum_sinr - model_sinr)
        weight_errors.append(np.linalg.norm(weights - reference) / np.linalg.norm(reference))
        normalization_errors.append(abs(engine.to_float(result.normalization) / reference_normalization - 1))
        for tap_index, words in enumerate(taps):
            exact = np.vdot(reference, tap_complex(words))
            fixed = complex(*result.combined[tap_index])
            output_errors.append(abs(fixed - exact))

    output_noise = math.sqrt(np.real(np.vdot(reference, interference @ reference)))
    print("scenario: jammer %.1f dB above noise, %d epochs, statistics after epoch %d, seed %d"
          % (arguments.jammer_db, arguments.epochs, arguments.settle, arguments.seed))
    print("optimum SINR %.2f dB" % optimum_sinr)
    print("SINR loss, fixed against double: mean %.4f dB, worst %.4f dB"
          % (np.mean(losses), np.max(losses)))
    print("SINR loss, fixed before weight rounding against double: mean %.4f dB, worst %.4f dB"
          % (np.mean(unrounded_losses), np.max(unrounded_losses)))
    print("SINR loss, fixed against optimum: mean %.3f dB, worst %.3f dB"
          % (np.mean(model_losses), np.max(model_losses)))
    print("weight error, relative: rms %.2e, worst %.2e"
          % (math.sqrt(np.mean(np.square(weight_errors))), np.max(weight_errors)))
    print("combined output error: rms %.3f, worst %.3f tap units (output noise %.1f)"
          % (math.sqrt(np.mean(np.square(output_errors))), np.max(output_errors), output_noise))
    print("normalization error, relative: worst %.2e" % np.max(normalization_errors))
    print("covariance limit reached: %d times" % limits)


if __name__ == "__main__":
    main()
