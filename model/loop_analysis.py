#!/usr/bin/env python3
"""Margins and settling of the phase and delay loops for the reset gains.

The detector gains are measured on the bit-exact model with a test signal, the open-loop responses are
evaluated from them, and the bit-exact model is then run with phase and delay offsets on every steered channel.
"""

import numpy as np

import correction

PROTOTYPE_TAPS = 33
SETTLE_FRAMES = 64000
TAIL_FRAMES = 16000
AVERAGE_FRAMES = 1024
CHECKPOINTS = (2000, 4000, 8000, 16000, 32000, 48000)


def analysis_bank(frames, rng, shifts=(0,) * 8, level=0.15):
    """Channel signals of a 2x-oversampled analysis bank fed with complex white noise.

    shifts delays the wideband input of each channel by whole wideband samples (a quarter of a channel sample).
    Channel sample r stands for wideband sample 4r plus a multiple of 8, so aligned channels have no phase
    offset at their shared edges.
    """
    length = frames * 4 + PROTOTYPE_TAPS + 16
    wideband = (rng.standard_normal(length) + 1j * rng.standard_normal(length)) * level
    position = np.arange(PROTOTYPE_TAPS) - (PROTOTYPE_TAPS - 1) / 2
    prototype = np.sinc(position / 8) / 8 * np.hanning(PROTOTYPE_TAPS + 2)[1:-1]
    channels = np.zeros((frames, 8), complex)
    for channel in range(8):
        shifted = np.roll(wideband, shifts[channel])
        mixed = shifted * np.exp(-2j * np.pi * channel * np.arange(length) / 8)
        filtered = np.convolve(mixed, prototype)
        channels[:, channel] = filtered[PROTOTYPE_TAPS + 7: PROTOTYPE_TAPS + 7 + 4 * frames: 4]
    return channels


def quantize(channels):
    frames = np.zeros(channels.shape + (3,), dtype=np.int64)
    frames[..., 0] = np.clip(np.round(channels.real * 32768), -32768, 32767)
    frames[..., 1] = np.clip(np.round(channels.imag * 32768), -32768, 32767)
    return frames


def gain_value(code):
    return (code & 15) * 2.0 ** ((code >> 8) & 15) / 2 ** correction.GAIN_SHIFT


def detector_gains(rng, frames=3000, phase_step=0.1, delay_step=0x0400):
    """Mean error per radian and per sample of offset, over every steered channel, loops open."""
    channels = analysis_bank(frames, rng)
    settings = {"nco_enable": 1}
    phase_slopes = []
    delay_slopes = []
    for steered in correction.NEIGHBOUR:
        results = []
        for sign in (1, -1):
            rotated = channels.copy()
            rotated[:, steered] *= np.exp(1j * sign * phase_step)
            results.append(correction.correct(quantize(rotated), settings)["phase_error"][100:, steered].mean())
        phase_slopes.append(-(results[0] - results[1]) / (2 * phase_step) / 16384)
        results = []
        for sign in (1, -1):
            nominal = [0x8000] * 8
            nominal[steered] += sign * delay_step
            run = correction.correct(quantize(channels), dict(settings, delay_nominal=nominal))
            results.append(run["delay_error"][100:, steered].mean())
        delay_slopes.append(-(results[0] - results[1]) / (2 * delay_step / 16384) / 16384)
    return float(np.mean(phase_slopes)), float(np.mean(delay_slopes))


def open_loop(frequency, detector, proportional, integral, latency):
    z = np.exp(1j * frequency)
    correlator = (1 / 32) / (1 - (31 / 32) / z)
    controller = proportional + integral / (1 - 1 / z)
    accumulator = z ** -latency / (1 - 1 / z)
    return detector * correlator * controller * accumulator


def margins(detector, proportional, integral, latency):
    frequency = np.logspace(-6, np.log10(np.pi), 200000)
    response = open_loop(frequency, detector, proportional, integral, latency)
    magnitude = np.abs(response)
    phase = np.unwrap(np.angle(response))
    phase -= 2 * np.pi * np.round((phase[0] + np.pi) / (2 * np.pi))
    crossing = np.argmax(magnitude < 1)
    phase_margin = 180 + np.degrees(phase[crossing])
    below = np.nonzero(phase < -np.pi)[0]
    below = below[below > crossing]
    gain_margin = -20 * np.log10(magnitude[below[0]]) if below.size else np.inf
    return frequency[crossing], phase_margin, gain_margin


def moving_average(values, length=AVERAGE_FRAMES):
    kernel = np.ones(length) / length
    return np.convolve(values, kernel, mode="valid")


def settling(rng, config):
    """Run the bit-exact model with offsets on every steered channel.

    Returns one row per steered channel: the delay that removes the offset, the final delay (mean over the last
    TAIL_FRAMES), the jitter of delay and phase (standard deviations there), and the distance of the moving average
    from the final value at each checkpoint.
    """
    shifts = (0, 1, -1, 2, -1, 1, -2, -1)
    rotations = rng.uniform(-np.pi / 2, np.pi / 2, 8)
    channels = analysis_bank(SETTLE_FRAMES, rng, shifts=shifts) * np.exp(1j * rotations)
    result = correction.correct(quantize(channels), config)
    phase = result["phase"].astype(np.float64) / 2 ** 32 * 360
    delay = result["delay"].astype(np.float64) / 16384
    tail = slice(SETTLE_FRAMES - TAIL_FRAMES, SETTLE_FRAMES)
    rows = []
    for steered in sorted(correction.NEIGHBOUR):
        rotation = np.exp(1j * np.radians(phase[:, steered]))
        final_rotation = rotation[tail].mean()
        phase_offset = np.degrees(np.angle(rotation * np.conj(final_rotation)))
        delay_offset = delay[:, steered] - delay[tail, steered].mean()
        row = {"channel": steered, "expected": 2 - shifts[steered] / 4, "delay": delay[tail, steered].mean(),
               "delay_jitter": delay_offset[tail].std(), "phase_jitter": phase_offset[tail].std()}
        for name, offset in (("delay", delay_offset), ("phase", phase_offset)):
            average = moving_average(offset)
            row[name + "_checkpoints"] = [abs(average[frame - AVERAGE_FRAMES]) for frame in CHECKPOINTS]
        rows.append(row)
    return rows


def main():
    rng = np.random.default_rng(2026)
    config = dict(correction.RESET_CONFIG, nco_enable=1, phase_loop=1, delay_loop=1)
    phase_detector, delay_detector = detector_gains(rng)
    print("detector gain: phase %.3f per radian, delay %.3f per sample" % (phase_detector, delay_detector))

    phase_proportional = gain_value(config["phase_gain_p"]) * 2 ** 14 / 2 ** 32 * 2 * np.pi
    phase_integral = gain_value(config["phase_gain_i"]) * 2 ** 14 / 2 ** 32 * 2 * np.pi
    delay_proportional = gain_value(config["delay_gain_p"]) * 2 ** 14 / 2 ** 30
    delay_integral = gain_value(config["delay_gain_i"]) * 2 ** 14 / 2 ** 30
    print()
    print("loop   gain codes        Kp         Ki         latency  crossover        phase margin  gain margin")
    for name, detector, proportional, integral, latency, codes in (
            ("phase", phase_detector, phase_proportional, phase_integral, correction.PHASE_LATENCY,
             (config["phase_gain_p"], config["phase_gain_i"])),
            ("delay", delay_detector, delay_proportional, delay_integral, correction.DELAY_LATENCY,
             (config["delay_gain_p"], config["delay_gain_i"]))):
        crossover, phase_margin, gain_margin = margins(detector, proportional, integral, latency)
        print("%-6s 0x%04x 0x%04x  %9.3e  %9.3e  %d samples  %.2e rad/sample  %5.1f deg      %5.1f dB" %
              (name, codes[0], codes[1], proportional, integral, latency, crossover, phase_margin, gain_margin))

    print()
    print("settling from phase offsets of up to 90 degrees and delay offsets of up to half a sample, %d frames"
          % SETTLE_FRAMES)
    rows = settling(rng, config)
    print("channel  delay to remove offset  final delay  delay jitter  phase jitter")
    for row in rows:
        print("%7d  %22.4f  %11.4f  %12.4f  %8.2f deg" %
              (row["channel"], row["expected"], row["delay"], row["delay_jitter"], row["phase_jitter"]))
    print()
    print("distance of the %d-frame average from the final value" % AVERAGE_FRAMES)
    print("channel  " + "  ".join("%14s" % ("frame %d" % frame) for frame in CHECKPOINTS))
    for row in rows:
        print("%7d  " % row["channel"] + "  ".join("%6.3f %5.1f deg" % pair for pair in
                                                  zip(row["delay_checkpoints"], row["phase_checkpoints"])))


if __name__ == "__main__":
    main()
