#!/usr/bin/env python3
"""Tone check of the synthesis model against a plain FFT of its output.

Each channel carries one tone at its own offset. The wideband output must
show it at channel x 70.3125 MHz + offset, at the prototype's gain for that
offset, with every other FFT bin far below it. Exits 1 on a wrong result.
"""

import sys

import numpy as np

import synthesis

POINTS = 4096
FRAMES = POINTS // synthesis.INTERPOLATION
AMPLITUDE = 0.5
# eight tones together stay below full scale at the output
JOINT_AMPLITUDE = 0.1
OFFSET_BINS = (-200, -130, -60, 10, 80, 150, 220, -170)
GAIN_TOLERANCE_DB = 0.05
SPUR_FLOOR_DB = -45.0


def tone_frames(channel_offsets, frames, amplitude):
    """Frames (frames x 8) with a tone in each channel named in channel_offsets."""
    frames_i = np.zeros((frames, synthesis.CHANNELS), dtype=np.int64)
    frames_q = np.zeros((frames, synthesis.CHANNELS), dtype=np.int64)
    index = np.arange(frames)
    for channel, bins in channel_offsets.items():
        # a bin of the 4096-point output FFT is four bins of the 1024-frame input
        phase = 2 * np.pi * bins * synthesis.INTERPOLATION * index / POINTS
        frames_i[:, channel] = np.round(amplitude * 32768 * np.cos(phase))
        frames_q[:, channel] = np.round(amplitude * 32768 * np.sin(phase))
    return frames_i, frames_q


def spectrum(taps, channel_offsets, amplitude):
    warm = taps // synthesis.INTERPOLATION
    frames_i, frames_q = tone_frames(channel_offsets, FRAMES + warm, amplitude)
    out_i, out_q = synthesis.synthesize(frames_i, frames_q, taps)
    steady = slice(warm * synthesis.INTERPOLATION, warm * synthesis.INTERPOLATION + POINTS)
    samples = (out_i[steady] + 1j * out_q[steady]) / 32768
    return np.fft.fft(samples) / POINTS


def expected_bin(channel, bins):
    return (channel * POINTS // synthesis.CHANNELS + bins) % POINTS


def check(taps):
    failures = []
    for channel, bins in enumerate(OFFSET_BINS):
        levels = np.abs(spectrum(taps, {channel: bins}, AMPLITUDE))
        target = expected_bin(channel, bins)
        offset_hz = bins * synthesis.WIDEBAND_RATE / POINTS
        gain = AMPLITUDE * synthesis.amplitude(taps, [offset_hz])[0]
        error_db = 20 * np.log10(levels[target] / gain)
        others = np.delete(levels, target)
        spur_db = 20 * np.log10(others.max() / levels[target])
        tone_mhz = (channel * synthesis.CHANNEL_SPACING + offset_hz) / 1e6
        print(f"taps {taps} channel {channel} tone {tone_mhz:9.4f} MHz"
              f" gain error {error_db:+.3f} dB worst other bin {spur_db:6.1f} dB")
        if abs(error_db) > GAIN_TOLERANCE_DB:
            failures.append(f"taps {taps} channel {channel}: gain error {error_db:+.3f} dB")
        if spur_db > SPUR_FLOOR_DB:
            failures.append(f"taps {taps} channel {channel}: other bin at {spur_db:.1f} dB")

    levels = np.abs(spectrum(taps, dict(enumerate(OFFSET_BINS)), JOINT_AMPLITUDE))
    targets = [expected_bin(channel, bins) for channel, bins in enumerate(OFFSET_BINS)]
    others = np.delete(levels, targets)
    spur_db = 20 * np.log10(others.max() / levels[targets].min())
    print(f"taps {taps} all channels worst other bin {spur_db:6.1f} dB")
    if spur_db > SPUR_FLOOR_DB:
        failures.append(f"taps {taps} all channels: other bin at {spur_db:.1f} dB")
    return failures


def main():
    failures = []
    for taps in (24, 32, 48):
        failures += check(taps)
    for failure in failures:
        print("FAIL", failure)
    print("PASS" if not failures else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
