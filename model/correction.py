"""Bit-exact model of the correction and phase-continuity loop.

The model follows farrow, nco, rotator, edge_detector and loop_filter sample by sample. Frame g of channel c is
rotated by the phase accumulated from the errors of frames up to g - 3 and delayed by the delay accumulated from
the errors of frames up to g - 4, which is the latency of the loop as built.
"""

import numpy as np

CHANNELS = 8
HISTORY = 6
ACCUMULATOR_WIDTH = 28
ERROR_LIMIT = 16383
PHASE_LATENCY = 3
DELAY_LATENCY = 4
GAIN_SHIFT = 8

# neighbour of each steered channel
NEIGHBOUR = {1: 0, 2: 1, 3: 2, 7: 0, 6: 7, 5: 6, 4: 5}
STEERED_IS_UPPER = {1: True, 2: True, 3: True, 7: False, 6: False, 5: False, 4: False}

RESET_CONFIG = {
    "nco_enable": 0,
    "phase_loop": 0,
    "delay_loop": 0,
    "channel_enable": 0xFF,
    "phase_gain_p": 0x0A0D,
    "phase_gain_i": 0x0000,
    "delay_gain_p": 0x090F,
    "delay_gain_i": 0x0000,
    "delay_nominal": [0x8000] * CHANNELS,
    "phase_offset": [0] * CHANNELS,
}

RECIPROCAL = [int(np.floor(2.0 ** 20 / (16.5 + index) + 0.5)) for index in range(16)]


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def clamp(value, limit):
    return max(-limit, min(limit, value))


def sine_table():
    """Table words {sine, cosine} of (pi/2)(k/256), unsigned, 1.0 = 65536, saturated at 65535."""
    words = []
    for index in range(256):
        angle = np.pi / 2 * index / 256
        sine = min(int(np.floor(65536 * np.sin(angle) + 0.5)), 65535)
        cosine = min(int(np.floor(65536 * np.cos(angle) + 0.5)), 65535)
        words.append(sine << 16 | cosine)
    return words


def gain_term(error, code):
    mantissa = code & 15
    shift = (code >> 8) & 15
    return ((error * mantissa) << shift) >> GAIN_SHIFT


def delay_word(nominal, accumulator):
    raw = nominal + (accumulator >> 16)
    delay = max(0x4000, min(0xFFFF, raw))
    return delay, delay != raw


def farrow(taps, delay):
    """Cubic Lagrange Farrow; taps holds six (i, q) pairs, newest first; delay is u2.14 in [1, 4).

    Only the top ten bits of the fraction are used for mu.
    """
    window = (delay >> 14) - 1
    mu = delay & 0x3FF0
    mu_sixth = (mu * 43691 + 16384) >> 15
    result = []
    for part in (0, 1):
        a, b, c, e = (taps[window + n][part] for n in range(4))
        n3 = -a + 3 * b - 3 * c + e
        m2 = 3 * (a - 2 * b + c)
        n1 = -2 * a - 3 * b + 6 * c - e
        h2 = m2 + ((mu * n3 + 8192) >> 14)
        h1 = n1 + ((mu * h2 + 8192) >> 14)
        result.append(saturate(b + ((mu_sixth * h1 + 65536) >> 17), 16))
    return result


def phasor(theta, offset, table, nco_enable):
    if not nco_enable:
        return 65536, 0
    index = (((theta >> 16) + offset + 32) & 0xFFFF) >> 6
    word = table[index & 255]
    sine = word >> 16
    cosine = word & 0xFFFF
    return [(cosine, sine), (-sine, cosine), (-cosine, -sine), (sine, -cosine)][index >> 8]


def rotate(sample, rotation):
    real = sample[0] * rotation[0] - sample[1] * rotation[1]
    imaginary = sample[0] * rotation[1] + sample[1] * rotation[0]
    return saturate((real + 32768) >> 16, 16), saturate((imaginary + 32768) >> 16, 16)


def quarter_turn(value, turns):
    a, b = value
    return [(a, b), (-b, a), (-a, -b), (b, -a)][turns & 3]


def extract(real, imaginary, difference, sign):
    """Phase and delay errors, s1.14, from the correlator sums; sign is +1 where the steered channel is the upper."""
    if real <= 0 or not (real - imaginary > 0 and real + imaginary > 0):
        phase_error = ERROR_LIMIT if imaginary > 0 else (-ERROR_LIMIT if imaginary < 0 else 0)
        return sign * phase_error, 0
    shift = 26 - (real.bit_length() - 1)
    reciprocal = RECIPROCAL[((real << shift) >> 22) & 15]
    phase_error = clamp(((wrap(imaginary << shift, ACCUMULATOR_WIDTH) >> 11) * sign * reciprocal) >> 17, ERROR_LIMIT)
    if real - difference > 0 and real + difference > 0:
        delay_error = clamp(((wrap(difference << shift, ACCUMULATOR_WIDTH) >> 11) * -sign * reciprocal) >> 17,
                            ERROR_LIMIT)
    else:
        delay_error = -sign * (ERROR_LIMIT if difference >= 0 else -ERROR_LIMIT)
    return phase_error, delay_error


def correct(frames, config=None, table=None, start_count=0):
    """Correct the frames read from one timeline start.

    frames: integer array (F, 8, 3) of (i, q, filled) per frame and channel, frame 0 carrying read_first.
    config: dict with the keys of RESET_CONFIG (core_config_t fields); missing keys take the reset values.
        delay_nominal may be a list of 8 words or an (F, 8) array for a schedule by frame.
    table: 256 table words, default sine_table().
    start_count: timeline_count of frame 0, whose two low bits give each frame's quarter-rate mixing phase.
    Returns a dict: corrected (F, 8, 2), window_filled (F, 8), phase and delay in use (F, 8), phase_error and
    delay_error after the sign of each pair (F, 8, zero where frozen), steering (F, 8, 1 where the loop updated),
    delay_saturated (8 bits, sticky).
    """
    settings = dict(RESET_CONFIG)
    settings.update(config or {})
    table = sine_table() if table is None else list(table)
    frames = np.asarray(frames, dtype=np.int64)
    count = frames.shape[0]
    nominal = np.asarray(settings["delay_nominal"], dtype=np.int64)
    if nominal.ndim == 1:
        nominal = np.tile(nominal, (count, 1))
    enabled = [(settings["channel_enable"] >> channel) & 1 for channel in range(CHANNELS)]
    phase_active = bool(settings["phase_loop"]) and bool(settings["nco_enable"])
    delay_active = bool(settings["delay_loop"])

    corrected = np.zeros((count, CHANNELS, 2), dtype=np.int64)
    window_filled = np.zeros((count, CHANNELS), dtype=np.int64)
    phase_used = np.zeros((count, CHANNELS), dtype=np.int64)
    delay_used = np.zeros((count, CHANNELS), dtype=np.int64)
    phase_errors = np.zeros((count, CHANNELS), dtype=np.int64)
    delay_errors = np.zeros((count, CHANNELS), dtype=np.int64)
    steering = np.zeros((count, CHANNELS), dtype=np.int64)
    saturated = 0

    theta = [0] * CHANNELS
    delay_accumulator = [0] * CHANNELS
    phase_integrator = [0] * CHANNELS
    delay_integrator = [0] * CHANNELS
    correlator = [[0, 0, 0] for _ in range(CHANNELS)]
    phase_steps = {}
    delay_steps = {}

    for frame in range(count):
        for channel in range(CHANNELS):

            # accumulators, cleared by the first frame
            step = phase_steps.get((frame - PHASE_LATENCY, channel))
            if frame == 0 or not phase_active:
                theta[channel] = 0
            elif step is not None:
                theta[channel] = (theta[channel] + step) & 0xFFFFFFFF
            step = delay_steps.get((frame - DELAY_LATENCY, channel))
            if frame == 0 or not delay_active:
                delay_accumulator[channel] = 0
            elif step is not None:
                delay_accumulator[channel] = saturate(delay_accumulator[channel] + step, 32)

            # fractional delay
            delay, clipped = delay_word(int(nominal[frame, channel]), delay_accumulator[channel])
            saturated |= int(clipped) << channel
            window = (delay >> 14) - 1
            taps = []
            filled = 0
            for tap in range(HISTORY):
                source = frame - tap
                if source >= 0:
                    taps.append((int(frames[source, channel, 0]), int(frames[source, channel, 1])))
                    if window <= tap < window + 4:
                        filled |= int(frames[source, channel, 2])
                else:
                    taps.append((0, 0))
                    if window <= tap < window + 4:
                        filled = 1
            sample = farrow(taps, delay)

            # rotation
            rotation = phasor(theta[channel], int(settings["phase_offset"][channel]), table,
                              settings["nco_enable"])
            corrected[frame, channel] = rotate(sample, rotation)
            window_filled[frame, channel] = filled
            phase_used[frame, channel] = theta[channel]
            delay_used[frame, channel] = delay

        # edge detector and loop filter for every steered channel
        for steered, neighbour in NEIGHBOUR.items():
            upper_steered = STEERED_IS_UPPER[steered]
            lower, upper = (neighbour, steered) if upper_steered else (steered, neighbour)
            if frame == 0:
                correlator[steered] = [0, 0, 0]
                phase_integrator[steered] = 0
                delay_integrator[steered] = 0
                continue
            usable = True
            values = {}
            for age in (0, 1):
                for channel in (lower, upper):
                    row = frame - age
                    usable &= bool(enabled[channel]) and not window_filled[row, channel]
                    reduced = (int(corrected[row, channel, 0]) >> 6, int(corrected[row, channel, 1]) >> 6)
                    turns = -(start_count + row) if channel == lower else start_count + row
                    values[(age, channel)] = quarter_turn(reduced, turns)
            a0, b0 = values[(0, lower)]
            c0, d0 = values[(0, upper)]
            a1, b1 = values[(1, lower)]
            c1, d1 = values[(1, upper)]
            products = (a0 * c0 + b0 * d0, b0 * c0 - a0 * d0, (a1 * c0 + b1 * d0) - (a0 * c1 + b0 * d1))

            if not usable:
                if not phase_active:
                    phase_integrator[steered] = 0
                if not delay_active:
                    delay_integrator[steered] = 0
                continue
            sums = correlator[steered]
            for n in range(3):
                sums[n] = wrap(sums[n] - (sums[n] >> 5) + (products[n] >> 2), ACCUMULATOR_WIDTH)
            phase_error, delay_error = extract(*sums, 1 if upper_steered else -1)
            phase_errors[frame, steered] = phase_error
            delay_errors[frame, steered] = delay_error
            steering[frame, steered] = 1

            if phase_active:
                phase_integrator[steered] = wrap(phase_integrator[steered]
                                                 + gain_term(phase_error, settings["phase_gain_i"]), 32)
                phase_steps[(frame, steered)] = wrap(gain_term(phase_error, settings["phase_gain_p"])
                                                     + phase_integrator[steered], 32)
            else:
                phase_integrator[steered] = 0
            if delay_active:
                delay_integrator[steered] = saturate(delay_integrator[steered]
                                                     + gain_term(delay_error, settings["delay_gain_i"]), 32)
                delay_steps[(frame, steered)] = saturate(gain_term(delay_error, settings["delay_gain_p"])
                                                         + delay_integrator[steered], 32)
            else:
                delay_integrator[steered] = 0

    return {
        "corrected": corrected,
        "window_filled": window_filled,
        "phase": phase_used,
        "delay": delay_used,
        "phase_error": phase_errors,
        "delay_error": delay_errors,
        "steering": steering,
        "delay_saturated": saturated,
    }
