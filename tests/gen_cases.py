#!/usr/bin/env python3
"""Generates the recombiner testbench's cases into tests/cases/<run>/.

Each run gets its ingress beats, the expected egress beats, the register script and
the egr_tready pattern as plain hex files that tb/recombiner_tb.sv reads with
$readmemh. The expected beats and counters come from model/recombiner.py.

    python3 tests/gen_cases.py            every run, four at a time
    python3 tests/gen_cases.py workload   some runs
"""

import multiprocessing
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import recombiner  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")

CHANNELS = 8
SAMPLES_PER_SECOND = 140625000
CORE_PERIOD = 0.8889
PKT_PERIOD = 1.28
RING_PERIOD = 10.0
SAMPLE_PERIOD = 8 / 1.125
NODE_STRAP = 0x15
STREAM_IDS = [0x4E000100 + 0x11 * channel for channel in range(CHANNELS)]
FOREIGN_STREAM = 0x4E0001FF

# script steps, as tb/recombiner_tb.sv decodes them
OP_END = 0x00
OP_WAIT_UNTIL = 0x01
OP_RESET = 0x02
OP_WRITE = 0x03
OP_READ = 0x04
OP_WAIT_EGRESS = 0x05
OP_MEASURE = 0x06
OP_READY_PATTERN = 0x07
OP_WAIT_RING = 0x08
OP_RING_RESULT = 0x09
OP_RELEASE_AFTER_EDGE = 0x0A
OP_NOTE = 0x0B
OP_CHAIN_LOAD = 0x0C
OP_CAPTURE = 0x0D
OP_RESET_PULSE = 0x0E
OP_EGRESS_IDLE = 0x0F

POSTED = 1
NO_ANSWER = 2
RANGE = 4
GAP = 8
ALONE = 16
RISING = 32
CORE, PACKET, RING = 0, 1, 2

# register addresses by node offset
IDENT, VERSION, CONTROL, CHANNEL_ENABLE, BLOCK_BEATS, START_MARGIN = 0x00, 0x01, 0x02, 0x03, 0x04, 0x05
PHASE_GAIN_P, PHASE_GAIN_I, DELAY_GAIN_P, DELAY_GAIN_I = 0x08, 0x09, 0x0A, 0x0B
TABLE_ADDRESS, TABLE_WRITE_HIGH, TABLE_WRITE_LOW, TABLE_READ_HIGH, TABLE_READ_LOW = 0x10, 0x11, 0x12, 0x13, 0x14
TABLE_STATUS, STATUS, EGRESS_OVERFLOWS, UNKNOWN_STREAM = 0x15, 0x18, 0x19, 0x1A
DISCARDED_AFTER_RESET, TIMELINE_STARTS, DELAY_SATURATED = 0x1B, 0x1C, 0x1D
STREAM_ID, DELAY_NOMINAL, PHASE_OFFSET, PHASE_READ, DELAY_READ = 0x00, 0x10, 0x18, 0x20, 0x28
LATE, EARLY, ZERO_FILLED, DROPPED_PACKETS, HOLES, SEGMENT_RESTARTS = 0x00, 0x08, 0x10, 0x18, 0x20, 0x28

ENABLE, NCO_ENABLE, PHASE_LOOP, DELAY_LOOP = 1, 2, 4, 8


def pkt_edge(cycle):
    return (cycle + 0.5) * PKT_PERIOD


def ring_edge(cycle):
    return (cycle + 0.5) * RING_PERIOD


def pkt_cycle_after(time_ns):
    return int(np.ceil(time_ns / PKT_PERIOD - 0.5))


# channel signals

def lowpass(taps, cutoff, beta=8.0):
    position = np.arange(taps) - (taps - 1) / 2
    shaped = 2 * cutoff * np.sinc(2 * cutoff * position) * np.kaiser(taps, beta)
    return shaped / shaped.sum()


def analysis(wideband, first_wideband):
    """Eight channel streams from a wideband signal at four times the channel rate.

    Channel c is mixed down by c/8 of the wideband rate, referred to the absolute wideband
    index, filtered to half the channel spacing and decimated by four, as the synthesis bank
    expects its input."""
    taps = lowpass(64, 1 / 16)
    index = first_wideband + np.arange(len(wideband))
    channels = []
    for channel in range(CHANNELS):
        mixed = wideband * np.exp(-2j * np.pi * channel * (index % 8) / 8)
        filtered = np.convolve(mixed, taps)[: len(wideband)]
        channels.append(filtered[::4])
    return np.array(channels)


def quantize(values):
    scaled = np.round(np.asarray(values) * 32768)
    i = np.clip(scaled.real, -32768, 32767).astype(np.int64)
    q = np.clip(scaled.imag, -32768, 32767).astype(np.int64)
    return np.stack([i, q], axis=-1)


def tones(first_index, count, frequencies, amplitudes, noise, seed):
    """Channel streams (8, count, 2) for the absolute indices first_index .. first_index + count - 1,
    from wideband tones (Hz) and a little white noise."""
    rng = np.random.default_rng(seed)
    first_wideband = 4 * first_index - 64
    length = 4 * count + 64
    time = (first_wideband + np.arange(length)) / (4 * SAMPLES_PER_SECOND)
    wideband = np.zeros(length, dtype=complex)
    for frequency, amplitude in zip(frequencies, amplitudes):
        start = rng.uniform(0, 2 * np.pi)
        wideband += amplitude * np.exp(1j * (2 * np.pi * frequency * time + start))
    wideband += noise * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    channels = analysis(wideband, first_wideband)[:, 16:16 + count]
    return quantize(channels)


def mixed_signal(first_index, count, seed):
    """A tone in every channel off its centre, tones on the band edges that steered pairs share, and noise."""
    spacing = SAMPLES_PER_SECOND / 2
    frequencies = []
    amplitudes = []
    for channel in range(CHANNELS):
        centre = channel * spacing if channel < 4 else (channel - 8) * spacing
        frequencies.append(centre + (channel - 3.5) * 1.9e6)
        amplitudes.append(0.05 + 0.01 * channel)
    for edge in (0.5, 1.5, 2.5, -0.5, -1.5, -2.5, -3.5):
        frequencies.append(edge * spacing + 0.7e6)
        amplitudes.append(0.04)
    return tones(first_index, count, frequencies, amplitudes, 0.004, seed)


# packets and the ingress bus

class Packet:
    def __init__(self, channel, first, length, ready_ns, stream=None):
        self.channel = channel
        self.first = first
        self.length = length
        self.ready_ns = ready_ns
        self.stream = STREAM_IDS[channel] if stream is None else stream
        self.cycle = None


def packets_for(channel, first_index, last_index, lengths, delay_ns, origin_index, stream=None):
    """Packets of one channel covering first_index .. last_index - 1. lengths repeats. A packet is ready when its
    last sample has been produced (sample origin_index at time 0) plus the channel's delay."""
    result = []
    index = first_index
    number = 0
    while index < last_index:
        length = min(lengths[number % len(lengths)], last_index - index)
        ready = (index + length - origin_index) * SAMPLE_PERIOD + delay_ns
        result.append(Packet(channel, index, length, ready, stream))
        index += length
        number += 1
    return result


def schedule(packets, start_cycle=0, quiet=(), exempt=()):
    """Places the packets on the bus in order of readiness, one beat a clk_pkt cycle, each packet's beats back to
    back. quiet lists (first, last) clk_pkt cycles in which no packet may start or continue, except the packets that
    exempt lists as (channel, first index)."""
    ordered = sorted(packets, key=lambda packet: (packet.ready_ns, packet.channel))
    cycle = start_cycle
    for packet in ordered:
        cycle = max(cycle, pkt_cycle_after(packet.ready_ns))
        beats = (packet.length + 1) // 2
        windows = () if (packet.channel, packet.first) in exempt else quiet
        moved = True
        while moved:
            moved = False
            for first, last in windows:
                if cycle <= last and cycle + beats > first:
                    cycle = last + 1
                    moved = True
        packet.cycle = cycle
        cycle += beats
    return ordered


def beats_of(packets, samples, sample_origin):
    """Ingress beats (cycle, tdata, tkeep, tuser, tlast) of the scheduled packets. samples is (8, N, 2) for the
    absolute indices sample_origin .. sample_origin + N - 1."""
    beats = []
    for packet in packets:
        seconds, count = divmod(packet.first, SAMPLES_PER_SECOND)
        number = (packet.length + 1) // 2
        for beat in range(number):
            words = []
            for half in range(2):
                position = 2 * beat + half
                if position < packet.length:
                    i, q = samples[packet.channel, packet.first + position - sample_origin]
                    words.append(((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF))
            data = words[0] | ((words[1] << 32) if len(words) == 2 else 0)
            keep = 0xFF if len(words) == 2 else 0x0F
            user = (count << 64) | (seconds << 32) | packet.stream if beat == 0 else 0
            beats.append((packet.cycle + beat, data, keep, user, beat == number - 1))
    return beats


def skew_samples(packets, origin_index, after_ns, skip=()):
    """Skew with packet bursts included: the spread, over every channel and sample index delivered after after_ns,
    of the time from a sample's production (sample origin_index at time 0) to the clk_pkt edge of its beat. skip
    lists (first, last) times whose arrivals do not count, because no timeline runs then."""
    lags = []
    for packet in packets:
        if packet.stream != STREAM_IDS[packet.channel]:
            continue
        for position in range(packet.length):
            arrival = pkt_edge(packet.cycle + position // 2)
            if arrival >= after_ns and not any(first <= arrival <= last for first, last in skip):
                lags.append(arrival - (packet.first + position - origin_index) * SAMPLE_PERIOD)
    return (max(lags) - min(lags)) / SAMPLE_PERIOD


# one run of the bench

class Case:
    def __init__(self, name, limit_us):
        self.name = name
        self.limit_ns = int(limit_us * 1000)
        self.steps = []
        self.beats = []
        self.phases = []
        self.ready = []
        self.notes = []
        self.clock_ns = 0.0

    # upper bounds of a step's duration, to keep the script ahead of its strict waits
    RING_BLOCKING_NS = 120.0
    RING_POSTED_NS = 25.0

    def step(self, op, flags=0, field=0, x=0, y=0, z=0):
        self.steps.append((op, flags, field, x, y, z))
        if op in (OP_WRITE, OP_READ):
            self.clock_ns += self.RING_POSTED_NS if flags & POSTED else self.RING_BLOCKING_NS
        elif op in (OP_RING_RESULT, OP_RELEASE_AFTER_EDGE):
            self.clock_ns += self.RING_BLOCKING_NS
        elif op == OP_WAIT_RING:
            self.clock_ns += x * RING_PERIOD

    def wait_until(self, time_ns, strict=True):
        if strict and self.clock_ns > time_ns:
            raise RuntimeError(f"{self.name}: the script reaches {time_ns:.0f} ns only at {self.clock_ns:.0f} ns")
        self.clock_ns = max(self.clock_ns, time_ns)
        self.step(OP_WAIT_UNTIL, 1 if strict else 0, x=int(round(time_ns * 1000)))

    def reset(self, domain, level):
        self.step(OP_RESET, domain, x=level)

    def release_after_edge(self, domain):
        self.step(OP_RELEASE_AFTER_EDGE, domain)

    def reset_pulse(self, domain, after_ps, width_ps):
        """A reset pulse of width_ps, after_ps after the next rising edge of the domain's clock."""
        self.step(OP_RESET_PULSE, domain, x=after_ps, y=width_ps)
        self.clock_ns += RING_PERIOD

    def egress_mark(self):
        self.step(OP_EGRESS_IDLE, 0)

    def egress_idle(self):
        """No egress beat since the mark."""
        self.step(OP_EGRESS_IDLE, 1)

    def write(self, node, address, value, flags=0):
        self.step(OP_WRITE, flags, (node << 6) | address, x=value & 0xFFFF)

    def read(self, node, address, expected, mask=0xFFFF, flags=0):
        self.step(OP_READ, flags, (node << 6) | address, x=expected & 0xFFFF, y=mask)

    def read_range(self, node, address, low, high, flags=0):
        self.step(OP_READ, RANGE | flags, (node << 6) | address, x=low, y=high)

    def read_rising(self, node, address, low, high):
        """A read of a counter in a series, within the range and at or above the series' last read."""
        self.read_range(node, address, low, high, RISING | POSTED)

    def read_foreign(self, node_id, address, data):
        """A frame for another node passes the block unchanged."""
        self.step(OP_READ, 0, 0x8000 | (node_id << 6) | address, x=data, y=0xFFFF, z=data)

    def write_wide(self, node, address, value):
        self.write(node, address, value >> 16)
        self.write(node, address + 1, value)

    def read_wide(self, node, address, value):
        self.read(node, address, value >> 16)
        self.read(node, address + 1, value)

    def wait_egress(self, count, by_ns):
        """Waits for count egress beats, which the model places before by_ns."""
        self.step(OP_WAIT_EGRESS, x=count)
        self.clock_ns = max(self.clock_ns, by_ns)

    def wait_ring(self, cycles):
        self.step(OP_WAIT_RING, x=cycles)

    def ring_result(self):
        self.step(OP_RING_RESULT)

    def measure(self, cycles):
        self.step(OP_MEASURE, x=cycles)
        self.clock_ns += (cycles + 2) * CORE_PERIOD

    def ready_pattern(self, runs):
        self.ready = list(runs)
        self.step(OP_READY_PATTERN)

    def note(self):
        self.step(OP_NOTE)

    def chain_load(self, first, counts):
        """Shifts first and then counts through the clock-control chain in test mode, checking that first returns."""
        self.step(OP_CHAIN_LOAD, x=first, y=counts)
        self.clock_ns += 160.0

    def capture(self, captures, pulses):
        """Captures in test mode with the counts in the chain, each moving pulses beats out of a full egress FIFO."""
        self.step(OP_CAPTURE, x=captures, y=pulses)

    def end(self):
        self.step(OP_END)

    def phase(self, alternatives, minimum=None):
        """Expected beats from one timeline or stretch of them: alternatives lists the streams that the timing of
        the crossings allows, and minimum is how many beats must arrive before a reset may cut the stream."""
        self.phases.append((alternatives, minimum))

    def groups(self):
        """The phases as groups of alternative segments, with the beats that all alternatives share split off."""
        groups = []
        for alternatives, minimum in self.phases:
            unique = []
            for stream in alternatives:
                if stream not in unique:
                    unique.append(stream)
            shortest = min(len(stream) for stream in unique)
            prefix = 0
            while prefix < shortest and all(stream[prefix] == unique[0][prefix] for stream in unique):
                prefix += 1
            if minimum is not None:
                prefix = min(prefix, minimum)
            suffix = 0
            if minimum is None and len(set(len(stream) for stream in unique)) == 1:
                while (suffix < shortest - prefix
                       and all(stream[-1 - suffix] == unique[0][-1 - suffix] for stream in unique)):
                    suffix += 1
            if prefix > 0 and len(unique) > 1:
                groups.append([(unique[0][:prefix], prefix)])
            else:
                prefix = 0
            middle = []
            for stream in unique:
                part = stream[prefix:len(stream) - suffix]
                least = len(part) if minimum is None else max(0, minimum - prefix)
                middle.append((part, min(least, len(part))))
            groups.append(middle)
            if suffix > 0:
                groups.append([(unique[0][len(unique[0]) - suffix:], suffix)])
        return groups

    def save(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        header = "// generated by tests/gen_cases.py\n"

        with open(os.path.join(folder, "ingress.hex"), "w") as handle:
            handle.write(header)
            for cycle, data, keep, user, last in self.beats:
                word = (cycle << 208) | (int(last) << 200) | (keep << 192) | (user << 64) | data
                handle.write(f"{word:060x}\n")

        expected = []
        segments = []
        groups = []
        for group in self.groups():
            groups.append((len(segments), len(group)))
            for stream, minimum in group:
                segments.append((len(expected), len(stream), minimum))
                expected.extend(stream)
        with open(os.path.join(folder, "egress.hex"), "w") as handle:
            handle.write(header)
            for data, user, last in expected:
                handle.write(f"{(int(last) << 160) | (user << 64) | data:044x}\n")
        with open(os.path.join(folder, "segments.hex"), "w") as handle:
            handle.write(header)
            for first, length, minimum in segments:
                handle.write(f"{(first << 64) | (length << 32) | minimum:024x}\n")
        with open(os.path.join(folder, "groups.hex"), "w") as handle:
            handle.write(header)
            for first, count in groups:
                handle.write(f"{(first << 32) | count:016x}\n")
        with open(os.path.join(folder, "tready.hex"), "w") as handle:
            handle.write(header)
            for value, length in self.ready:
                handle.write(f"{(int(value) << 32) | length:010x}\n")
        with open(os.path.join(folder, "script.hex"), "w") as handle:
            handle.write(header)
            for op, flags, field, x, y, z in self.steps:
                word = (op << 120) | (flags << 112) | (field << 96) | (x << 64) | (y << 32) | z
                handle.write(f"{word:032x}\n")
        sizes = [len(self.beats), len(expected), len(segments), len(groups), len(self.steps), len(self.ready),
                 self.limit_ns, 0]
        with open(os.path.join(folder, "sizes.hex"), "w") as handle:
            handle.write(header)
            for value in sizes:
                handle.write(f"{value:08x}\n")
        with open(os.path.join(folder, "notes.txt"), "w") as handle:
            for line in self.notes:
                handle.write(line + "\n")
        print(f"{self.name}: {len(self.beats)} ingress beats, {len(expected)} expected beats in {len(groups)} groups,"
              f" {len(self.steps)} script steps")


# registers and the model's view of them

def reset_config():
    """Register reset values. Those of the correction settings are the correction model's."""
    loop = recombiner.correction.RESET_CONFIG
    return {
        "stream_id": [0] * CHANNELS,
        "channel_enable": 0xFF,
        "start_margin": 2,
        "enable": False,
        "block_beats": 64,
        "nco_enable": 0,
        "phase_loop": 0,
        "delay_loop": 0,
        "delay_nominal": list(loop["delay_nominal"]),
        "phase_offset": [0] * CHANNELS,
        "phase_gain_p": loop["phase_gain_p"],
        "phase_gain_i": loop["phase_gain_i"],
        "delay_gain_p": loop["delay_gain_p"],
        "delay_gain_i": loop["delay_gain_i"],
    }


def program(case, config):
    """Writes every register that differs from its reset value, without waiting for each answer."""
    default = reset_config()
    for channel in range(CHANNELS):
        if config["stream_id"][channel] != default["stream_id"][channel]:
            case.write(1, STREAM_ID + 2 * channel, config["stream_id"][channel] >> 16, POSTED)
            case.write(1, STREAM_ID + 2 * channel + 1, config["stream_id"][channel], POSTED)
    if config["channel_enable"] != default["channel_enable"]:
        case.write(0, CHANNEL_ENABLE, config["channel_enable"], POSTED)
    if config["block_beats"] != default["block_beats"]:
        case.write(0, BLOCK_BEATS, config["block_beats"] & 0xFF, POSTED)
    if config["start_margin"] != default["start_margin"]:
        case.write(0, START_MARGIN, config["start_margin"], POSTED)
    for channel in range(CHANNELS):
        if config["delay_nominal"][channel] != default["delay_nominal"][channel]:
            case.write(1, DELAY_NOMINAL + channel, config["delay_nominal"][channel], POSTED)
        if config["phase_offset"][channel] != default["phase_offset"][channel]:
            case.write(1, PHASE_OFFSET + channel, config["phase_offset"][channel], POSTED)
    for name, address in (("phase_gain_p", PHASE_GAIN_P), ("phase_gain_i", PHASE_GAIN_I),
                          ("delay_gain_p", DELAY_GAIN_P), ("delay_gain_i", DELAY_GAIN_I)):
        if config[name] != default[name]:
            case.write(0, address, config[name], POSTED)
    case.ring_result()


def control_word(config):
    return ((ENABLE if config["enable"] else 0) | (NCO_ENABLE if config["nco_enable"] else 0)
            | (PHASE_LOOP if config["phase_loop"] else 0) | (DELAY_LOOP if config["delay_loop"] else 0))


class Timing:
    """Port-level actions of a run and the internal levels that the alignment model takes from them.

    A crossing's delay is not fixed by the specification, so each level change gets a window. The model runs once
    at each of a few points of the windows (all early, all late and between), and the bench accepts any of the
    outcomes."""

    # ring write seen by the core and packet domains, from the step that starts it: four or five ring edges until
    # the data word enters, then at most 5 ring cycles
    CONFIG_WINDOW = (40.0, 105.0)
    # replay of the configuration after a core or packet reset, counted from the domain's release
    REPLAY_WINDOW = (10.0, 150.0)
    # a reset seen by the other fast domain through its synchronizer
    RESET_SEEN_WINDOW = (0.5, 4.5)
    POINTS = tuple(np.linspace(0.0, 1.0, 9))
    # closer than a frame of 8 core cycles over the configuration window, for changes that act on one frame
    FRAME_POINTS = tuple(np.linspace(0.0, 1.0, 17))

    def __init__(self):
        self.changes = []

    def level(self, name, value, time_ns, window=(0.0, 0.0)):
        self.changes.append((name, value, time_ns + window[0], time_ns + window[1]))

    def events(self, point):
        return [(int(round((early + point * (late - early)) * 1000)), name, value)
                for name, value, early, late in self.changes]


def release_time(port_ns, period):
    """The logic behind a reset synchronizer leaves reset after the second edge following the port's release."""
    edge = int(np.floor(port_ns / period - 0.5)) + 1
    return (edge + 1.5) * period + 0.05


def initial_reset(case, timing, release_ns=100.0):
    case.wait_until(release_ns)
    case.reset(RING, 1)
    case.reset(PACKET, 1)
    case.reset(CORE, 1)
    timing.level("core_reset_n", 0, 0.0)
    timing.level("packet_reset_n", 0, 0.0)
    timing.level("core_config_valid", 0, 0.0)
    timing.level("packet_config_valid", 0, 0.0)
    timing.level("core_reset_n", 1, release_time(release_ns, CORE_PERIOD))
    timing.level("packet_reset_n", 1, release_time(release_ns, PKT_PERIOD))
    timing.level("core_config_valid", 1, release_ns, Timing.REPLAY_WINDOW)
    timing.level("packet_config_valid", 1, release_ns, Timing.REPLAY_WINDOW)


def configure(case, timing, config, at_ns):
    """A write of CONTROL at a set time; its ENABLE reaches both fast domains within the configuration window."""
    case.wait_until(at_ns)
    case.write(0, CONTROL, control_word(config))
    timing.level("enable", int(config["enable"]), at_ns, Timing.CONFIG_WINDOW)


def quiet_around(times_ns, before_ns=10.0, after_ns=150.0):
    """clk_pkt cycles to keep free of beats around each listed change."""
    return [(pkt_cycle_after(time - before_ns), pkt_cycle_after(time + after_ns)) for time in times_ns]


def counter_reads(case, counters, overflows, node0=True):
    """Ring reads of every counter, each exact or within the range that the alternatives give."""
    def expect(node, address, values):
        low, high = min(values), max(values)
        if low == high:
            case.read(node, address, low, flags=POSTED)
        else:
            case.read_range(node, address, low, high, POSTED)

    if node0:
        expect(0, EGRESS_OVERFLOWS, overflows)
        expect(0, UNKNOWN_STREAM, [c["unknown_stream"] for c in counters])
        expect(0, DISCARDED_AFTER_RESET, [c["discarded_after_reset"] for c in counters])
        expect(0, TIMELINE_STARTS, [c["timeline_starts"] for c in counters])
    for name, base in (("late", LATE), ("early", EARLY), ("zero_filled", ZERO_FILLED),
                       ("dropped_packets", DROPPED_PACKETS), ("holes", HOLES), ("segment_restarts", SEGMENT_RESTARTS)):
        for channel in range(CHANNELS):
            expect(2, base + channel, [c[name][channel] for c in counters])


def traffic(origin_index, start_ns, end_ns, delays_ns, lengths, quiet=(), seed=1, placement_only=False, phases=None,
            faults=None, exempt=(), signal=None):
    """Packets of every channel that become ready between start_ns and end_ns, placed on the bus, and their beats.

    Sample origin_index is produced at time 0. phases moves each channel's packet boundaries by that many samples,
    and faults edits the list before it is placed."""
    first = origin_index + int(start_ns / SAMPLE_PERIOD) - 600
    last = origin_index + int(end_ns / SAMPLE_PERIOD) + 8
    if phases is not None:
        first -= max(phases)
    signal = mixed_signal if signal is None else signal
    samples = None if placement_only else signal(first, last - first, seed)
    packets = []
    for channel in range(CHANNELS):
        shift = 0 if phases is None else phases[channel]
        for packet in packets_for(channel, first + shift, last, lengths[channel], delays_ns[channel], origin_index):
            if start_ns <= packet.ready_ns <= end_ns:
                packets.append(packet)
    if faults is not None:
        packets = faults(packets)
    ordered = schedule(packets, pkt_cycle_after(start_ns), quiet, exempt)
    if placement_only:
        return ordered, []
    return ordered, beats_of(ordered, samples, first)


def simulate(beats, config, timing, end_ns, table=None, ready=None):
    """The model at each point of the timing windows."""
    cycles = int(end_ns / CORE_PERIOD)
    return [recombiner.chain(beats, config, timing.events(point), cycles, table, ready=ready)
            for point in Timing.POINTS]


def timeline_phases(case, results, running=True, cut=None, config=None):
    """Expected beats of each timeline as one phase. The last timeline is still running when the model stops, so
    its final beats are left out, unless running is False. cut maps a timeline number to the core edge of a reset
    that ends it. A timeline that ENABLE stops may end after any frame count that the timing windows give, and
    with config each of those counts becomes an alternative."""
    counts = set(len(result["timelines"]) for result in results)
    if len(counts) != 1:
        raise RuntimeError(f"{case.name}: the timing windows give {sorted(counts)} timelines")
    total = counts.pop()
    for number in range(total):
        alternatives = []
        minimum = None
        last = number == total - 1
        for result in results:
            timeline = result["timelines"][number]
            beats = timeline["beats"]
            if running and last:
                beats = beats[:-8]
            if cut is not None and number in cut:
                # beats of frames read well before the reset must come out
                frames = (cut[number] - 400 - timeline["edge"]) // CHANNELS
                least = max(0, 2 * frames - 40)
                minimum = least if minimum is None else min(minimum, least)
            alternatives.append(beats)
        stopped = config is not None and not (running and last) and (cut is None or number not in cut)
        if stopped:
            lengths = [len(result["timelines"][number]["frames"]) for result in results]
            longest = max(range(len(results)), key=lambda k: lengths[k])
            timeline = results[longest]["timelines"][number]
            alternatives = [recombiner.stopped_beats(timeline, count, config)
                            for count in range(min(lengths), max(lengths) + 1)]
        case.phase(alternatives, minimum)
        case.notes.append(f"timeline {number}: {len(alternatives[0])} beats, start "
                          f"{results[0]['timelines'][number]['seconds']} s "
                          f"{results[0]['timelines'][number]['count']}, "
                          f"{len(set(map(tuple, alternatives)))} outcomes")


# runs

def base_config(**changes):
    """The registers of most runs: every stream ID and a nominal delay of 2.0 samples, where the Farrow is a plain
    delay."""
    config = reset_config()
    config["stream_id"] = list(STREAM_IDS)
    config["delay_nominal"] = [0x8000] * CHANNELS
    config.update(changes)
    return config


def workload():
    """Eight channels at the channel rate with 64-sample packets, channel delays 300 ns to 1.14 us apart, a second
    boundary inside the measured window, and throughput measured over 576 frames of steady output."""
    case = Case("workload", limit_us=40)
    timing = Timing()
    config = base_config(enable=True)
    origin = 1200 * SAMPLES_PER_SECOND + SAMPLES_PER_SECOND - 900
    enable_ns = 1000.0
    read_ns = 8500.0
    end_ns = 11000.0

    initial_reset(case, timing)
    program(case, config)
    configure(case, timing, config, enable_ns)
    delays = [300.0 + 120.0 * channel for channel in range(CHANNELS)]
    packets, case.beats = traffic(origin, 400.0, end_ns, delays, [[64]] * CHANNELS,
                                  quiet_around([enable_ns]))

    case.wait_egress(150, 4200.0)
    case.measure(4608)
    results = simulate(case.beats, config, timing, read_ns + 1200.0)
    case.wait_until(read_ns)
    case.read(0, STATUS, 0x0001, 0x0007)
    counter_reads(case, [result["counters"] for result in results],
                  [result["timelines"][-1]["overflows"] for result in results])
    case.ring_result()
    timeline_phases(case, results)
    case.end()
    return case


# order of the channels from fastest to slowest in the skew runs
SKEW_ORDER = [2, 6, 0, 3, 7, 1, 4, 5]


def staggered_phases(length, delays, order=SKEW_ORDER):
    """Packet boundaries that place the channels' packets evenly over the packet period whatever their delays, so
    that no packet waits for another on the bus and every channel arrives at a steady pace."""
    phases = [0] * CHANNELS
    for rank, channel in enumerate(order):
        phases[channel] = int(round(rank * length / CHANNELS - delays[channel] / SAMPLE_PERIOD)) % length
    return phases


def skewed_delays(spread_ns, base_ns=300.0, order=SKEW_ORDER):
    delays = [0.0] * CHANNELS
    for rank, channel in enumerate(order):
        delays[channel] = base_ns + spread_ns * rank / (CHANNELS - 1)
    return delays


def spread_for(target_samples, placement, origin, after_ns, skip=()):
    """The largest delay spread whose bus schedule, from placement(spread), keeps the skew within the target."""
    low, high = 0.0, target_samples * SAMPLE_PERIOD
    for _ in range(24):
        middle = (low + high) / 2
        if skew_samples(placement(middle), origin, after_ns, skip) <= target_samples:
            low = middle
        else:
            high = middle
    return low


def skew_run(name, skew_us, starts, waits=(), rotate=False, gaps=()):
    """Eight channels with the longest packets (256 samples) at the stated skew, bursts included. The datapath is
    enabled starts times, each time at another point of the packet cycle, and disabled again after its output has
    been compared. The counters of each timeline are read while it is stopped.

    With rotate, the order of the channels moves on by one channel at each stop, so that each channel in turn is the
    slowest. In each timeline the slowest channel's headers well after the start are then held back by waits (ns) in
    turn, as a bus wait would, and the skew, which counts them, is still held to the target.

    gaps lists ENABLE gaps in clk_ring cycles, taken in one more timeline after the others with traffic of its own.
    CONTROL is written 0 and then 1, so that ENABLE rises inside a packet, and the counters of the timeline after
    each gap are read while it runs."""
    case = Case(name, limit_us=12 + 13 * starts)
    timing = Timing()
    config = base_config(enable=True, block_beats=0 if starts > 1 else 32)
    stopped = dict(config, enable=False)
    origin = 77 * SAMPLES_PER_SECOND + 5000
    length = 256
    target = skew_us * 1000 / SAMPLE_PERIOD
    settle_ns = skew_us * 1000 + 2 * length * SAMPLE_PERIOD + 1800.0
    cycle_ns = settle_ns + 3800.0 + 0.37 * length * SAMPLE_PERIOD
    enables = [1000.0 + number * cycle_ns for number in range(starts)]
    stops = [time + settle_ns for time in enables]
    end_ns = stops[-1] + 3800.0
    quiet = quiet_around(enables)
    skip = [(stop_ns, enable_ns + 1200.0) for stop_ns, enable_ns in zip([0.0] + stops, enables)]
    orders = [[(channel + number * rotate) % CHANNELS for channel in SKEW_ORDER] for number in range(starts)]
    bounds = [400.0] + [stop_ns + 300.0 for stop_ns in stops[:-1]] + [end_ns]

    # Each order's packets fill its own stretch of time. A channel whose delay grows at a change pauses, and one
    # whose delay shrinks skips the indices that it has already sent, while the datapath is stopped.
    def placement(spread):
        if not rotate:
            delays = skewed_delays(spread)
            return traffic(origin, 400.0, end_ns, delays, [[length]] * CHANNELS, quiet, placement_only=True,
                           phases=staggered_phases(length, delays))[0]
        packets = []
        sent = [None] * CHANNELS
        for order, low_ns, high_ns, enable_ns, stop_ns in zip(orders, bounds, bounds[1:], enables, stops):
            delays = skewed_delays(spread, order=order)
            phases = staggered_phases(length, delays, order)
            waiting = list(waits)

            # the slowest channel's headers take an index of 2 modulo 4, which shares its buffer word with the
            # index two below, so that a held header lands in that word while it is read
            for _ in range(4):
                stretch, _ = traffic(origin, low_ns, high_ns, delays, [[length]] * CHANNELS, quiet,
                                     placement_only=True, phases=phases)
                step = (2 - min(p.first for p in stretch if p.channel == order[-1])) % 4
                if step == 0:
                    break
                phases[order[-1]] = (phases[order[-1]] + step) % length

            for packet in sorted(stretch, key=lambda p: p.first):
                if sent[packet.channel] is None or packet.first > sent[packet.channel]:
                    packets.append(packet)
                    sent[packet.channel] = packet.first + packet.length - 1
                    if (waiting and packet.channel == order[-1]
                            and enable_ns + 5000.0 < packet.ready_ns < stop_ns - 200.0):
                        packet.ready_ns += waiting.pop(0)
        return schedule(packets, pkt_cycle_after(400.0), quiet)

    spread = spread_for(target, placement, origin, 1600.0, skip)
    if rotate:
        packets = placement(spread)
        first = min(packet.first for packet in packets)
        last = max(packet.first + packet.length for packet in packets)
        case.beats = beats_of(packets, mixed_signal(first, last - first, 1), first)
    else:
        delays = skewed_delays(spread)
        packets, case.beats = traffic(origin, 400.0, end_ns, delays, [[length]] * CHANNELS, quiet,
                                      phases=staggered_phases(length, delays))
    skew = skew_samples(packets, origin, 1600.0, skip)
    case.notes.append(f"delay spread {spread:.1f} ns, skew {skew:.2f} samples ({skew * SAMPLE_PERIOD / 1000:.3f} us)"
                      f" against {target:.2f}, counted while a timeline can run")

    # the buffer must hold the skew, so every counter but TIMELINE_STARTS is held to zero whatever the model
    # gives. The egress beats still follow the model, zero fill included.
    expected = {"unknown_stream": 0, "discarded_after_reset": 0, "timeline_starts": 1, "late": [0] * CHANNELS,
                "early": [0] * CHANNELS, "zero_filled": [0] * CHANNELS, "dropped_packets": [0] * CHANNELS,
                "holes": [0] * CHANNELS, "segment_restarts": [0] * CHANNELS}
    initial_reset(case, timing)
    program(case, config)
    for enable_ns, stop_ns in zip(enables, stops):
        configure(case, timing, config, enable_ns)
        configure(case, timing, stopped, stop_ns)
        case.wait_until(stop_ns + 2200.0)
        counter_reads(case, [expected], [0])
        case.ring_result()

    # ENABLE gaps on a busy bus, with the same delays. A packet whose first beats are ignored while ENABLE is 0
    # must be ignored whole, so the timeline after each gap also holds every counter at zero.
    if gaps:
        enable_ns = end_ns + 800.0
        delays = skewed_delays(spread)
        extra, _ = traffic(origin, end_ns + 300.0, enable_ns + (settle_ns + 3000.0) * (len(gaps) + 1), delays,
                           [[length]] * CHANNELS, quiet_around([enable_ns]), placement_only=True,
                           phases=staggered_phases(length, delays))
        configure(case, timing, config, enable_ns)
        time_ns = enable_ns + settle_ns
        for cycles in gaps:
            rise_ns = inside_packet(extra, time_ns + cycles * RING_PERIOD, Timing.CONFIG_WINDOW)
            configure(case, timing, stopped, rise_ns - cycles * RING_PERIOD)
            configure(case, timing, config, rise_ns)
            case.notes.append(f"ENABLE gap of {cycles} ring cycles, rise written at {rise_ns:.0f} ns")
            case.wait_until(rise_ns + settle_ns)
            counter_reads(case, [expected], [0])
            case.ring_result()
            time_ns = case.clock_ns + 300.0
        configure(case, timing, stopped, time_ns)
        end_ns = time_ns + 3800.0
        extra = [packet for packet in extra if packet.ready_ns <= end_ns]
        first = min(packet.first for packet in extra)
        last = max(packet.first + packet.length for packet in extra)
        if extra[0].cycle <= case.beats[-1][0]:
            raise RuntimeError(f"{name}: the gap traffic overlaps the traffic before it")
        case.beats += beats_of(extra, mixed_signal(first, last - first, 2), first)
        case.limit_ns = int(end_ns + 8000.0)
    results = simulate(case.beats, config, timing, end_ns - 1500.0)

    for number, timeline in enumerate(results[0]["timelines"]):
        filled = int(timeline["frames"][:, :, 2].sum())
        if filled:
            message = f"the model zero fills {filled} reads in timeline {number} at {skew:.2f} samples of skew"
            print(f"{name}: {message}")
            case.notes.append(message)
    timeline_phases(case, results, running=False, config=config)
    case.end()
    return case


def skew_2us():
    return skew_run("skew_2us", 2.0, starts=5, gaps=(40, 100, 200))


def skew_3p6us():
    return skew_run("skew_3p6us", 3.6, starts=8, waits=(7.5, 6.0), rotate=True)


def moderate_delays():
    """Channel delays 0.3 to 1.0 us apart in a mixed order, for the runs that are not about skew."""
    return [300.0 + 100.0 * rank for rank in (3, 6, 0, 5, 2, 7, 4, 1)]


def start_run(case, timing, config, enable_ns=1000.0, release_ns=100.0):
    initial_reset(case, timing, release_ns)
    program(case, config)
    configure(case, timing, config, enable_ns)


def reset_core():
    """Two core resets in the middle of packets, with each packet's next beat offered through the reset. The first
    lasts 800 ns and falls 0.3 ns after a clk_pkt edge, with egr_tready high in the first cycle after it. The second
    lasts 100 ns and falls 0.18 ns before an edge, while the timeline still waits to start again. The outputs of the
    timelines before the first reset and after the second are compared. The run begins in test mode with every reset
    asserted, loading the clock-control chain with a count of 2 for OCC A and 0 for OCC B, and ends with three
    captures that must each move exactly two beats out of the egress FIFO."""
    case = Case("reset_core", limit_us=40)
    timing = Timing()
    config = base_config(enable=True)
    origin = 300 * SAMPLES_PER_SECOND + 70000
    read_ns = 15400.0
    end_ns = 17000.0

    # Each reset falls between two edges of a packet's beats, and the rest of that packet waits at the port. The bus
    # is otherwise quiet until well after ing_tready can have risen again.
    quiet = quiet_around([1000.0], 40.0, 150.0)
    exempt = []
    resets = []
    for near_ns, beat, phase_ns, length_ns in ((4600.0, 10, 0.3, 800.0), (9600.0, 20, 1.1, 100.0)):
        packets, _ = traffic(origin, 400.0, end_ns, moderate_delays(), [[64]] * CHANNELS, quiet, placement_only=True,
                             exempt=exempt)
        packet = [packet for packet in packets if pkt_edge(packet.cycle) > near_ns][0]
        fall_ns = pkt_edge(packet.cycle + beat) + phase_ns
        resets.append((fall_ns, fall_ns + length_ns, packet.cycle))
        quiet = quiet + [(packet.cycle + beat + 1, pkt_cycle_after(fall_ns + length_ns + 300.0))]
        exempt = exempt + [(packet.channel, packet.first)]
        case.notes.append(f"core reset from {fall_ns:.2f} ns for {length_ns:.0f} ns, packet of channel "
                          f"{packet.channel} at index {packet.first} cut after {beat + 1} beats")

    case.chain_load(0b1001, 0b1000)
    start_run(case, timing, config, release_ns=250.0)
    packets, case.beats = traffic(origin, 400.0, end_ns, moderate_delays(), [[64]] * CHANNELS, quiet, exempt=exempt)
    if [packet.cycle for packet in packets if (packet.channel, packet.first) in exempt] != [r[2] for r in resets]:
        raise RuntimeError("reset_core: a cut packet moved on the bus")

    cut = {}
    for number, (reset_ns, release_ns, _) in enumerate(resets):
        case.wait_until(reset_ns)
        case.reset(CORE, 0)
        timing.level("core_reset_n", 0, reset_ns)
        timing.level("core_config_valid", 0, reset_ns)
        timing.level("core_in_reset_packet", 1, reset_ns)
        cut[number] = int(np.ceil(reset_ns / CORE_PERIOD - 0.5))

        # in reset: status shows it and a table access is refused
        if number == 0:
            case.wait_until(reset_ns + 60.0)
            case.read(0, STATUS, 0x0002, 0x0002)
            case.write(0, TABLE_ADDRESS, 0x0011)
            case.read(0, TABLE_STATUS, 0x0002, 0x0003)
            case.write(0, TABLE_STATUS, 0x0002)
            case.read(0, TABLE_STATUS, 0x0000, 0x0002)

        case.wait_until(release_ns - 2.0)
        case.release_after_edge(CORE)
        released = release_time(release_ns, CORE_PERIOD)
        timing.level("core_reset_n", 1, released)
        timing.level("core_in_reset_packet", 0, released, Timing.RESET_SEEN_WINDOW)
        timing.level("core_config_valid", 1, released, Timing.REPLAY_WINDOW)
        case.note()

    results = simulate(case.beats, config, timing, read_ns + 1200.0)
    case.wait_until(read_ns)
    case.read(0, STATUS, 0x0001, 0x0007)
    counter_reads(case, [result["counters"] for result in results],
                  [result["timelines"][-1]["overflows"] for result in results])
    case.ring_result()
    timeline_phases(case, results, cut=cut)
    case.capture(3, 2)
    case.end()
    return case


def reset_packet():
    """A packet domain reset asserted in the middle of a packet, with the packet's next beat offered through the
    reset and in the first clk_pkt cycle after it. Later, with the bus quiet and the epoch of the last start, a reset
    pulse of 250 ps, 40 ps after a clk_pkt edge, must neither start the timeline nor send a beat."""
    case = Case("reset_packet", limit_us=40)
    timing = Timing()
    config = base_config(enable=True)
    origin = 301 * SAMPLES_PER_SECOND + 123456
    read_ns = 9800.0
    end_ns = 12000.0

    # the reset lands just after the edge that takes beat 10 of a packet. The rest of that packet waits at the port
    # through the reset, and the bus is otherwise quiet until well after ing_tready can have risen, so that which
    # samples come late does not hang on the replay's exact time.
    start_run(case, timing, config)
    first_quiet = quiet_around([1000.0], 40.0, 150.0)
    packets, _ = traffic(origin, 400.0, end_ns, moderate_delays(), [[64]] * CHANNELS, first_quiet,
                         placement_only=True)
    middle = [packet for packet in packets if pkt_edge(packet.cycle) > 4600.0][0]
    reset_ns = pkt_edge(middle.cycle + 10) + 0.3
    release_ns = reset_ns + 240.0
    quiet = first_quiet + [(middle.cycle + 11, pkt_cycle_after(release_ns + 300.0))]
    packets, case.beats = traffic(origin, 400.0, end_ns, moderate_delays(), [[64]] * CHANNELS, quiet,
                                  exempt=[(middle.channel, middle.first)])
    case.notes.append(f"packet of channel {middle.channel} at index {middle.first} cut after 11 beats")

    case.wait_until(reset_ns)
    case.reset(PACKET, 0)
    timing.level("packet_reset_n", 0, reset_ns)
    timing.level("packet_config_valid", 0, reset_ns)
    timing.level("packet_in_reset_core", 1, reset_ns, Timing.RESET_SEEN_WINDOW)
    case.wait_until(reset_ns + 60.0)
    case.read(0, STATUS, 0x0004, 0x0004)

    case.wait_until(release_ns - 2.0)
    case.release_after_edge(PACKET)
    released = release_time(release_ns, PKT_PERIOD)
    timing.level("packet_reset_n", 1, released)
    timing.level("packet_in_reset_core", 0, released, Timing.RESET_SEEN_WINDOW)
    timing.level("packet_config_valid", 1, released, Timing.REPLAY_WINDOW)
    case.note()

    results = simulate(case.beats, config, timing, read_ns + 1200.0)
    case.wait_until(read_ns)
    case.read(0, STATUS, 0x0001, 0x0007)
    counter_reads(case, [result["counters"] for result in results],
                  [result["timelines"][-1]["overflows"] for result in results])
    case.ring_result()
    timeline_phases(case, results)

    # A new start toggles the start request to 1, and two rises of ENABLE without traffic bring the epoch back to
    # that start's. A reset pulse of 250 ps then returns the ingress' requests to zero only after the core's own view
    # of the reset has ended. The core must take no start from it and send no beat.
    stopped = dict(config, enable=False)
    configure(case, timing, stopped, end_ns + 400.0)
    again_ns = end_ns + 1000.0
    packets, beats = traffic(origin, end_ns + 600.0, again_ns + 2000.0, moderate_delays(), [[64]] * CHANNELS,
                             quiet_around([again_ns], 40.0, 150.0))
    case.beats += beats
    configure(case, timing, config, again_ns)
    for number, time_ns in enumerate(again_ns + 2800.0 + 1000.0 * step for step in range(4)):
        configure(case, timing, config if number % 2 else stopped, time_ns)
    pulse_cycle = pkt_cycle_after(again_ns + 7000.0)
    fall_ns = pkt_edge(pulse_cycle) + 0.040
    rise_ns = fall_ns + 0.250
    case.wait_until(pkt_edge(pulse_cycle) - 0.3)
    case.egress_mark()
    case.reset_pulse(PACKET, 40, 250)
    timing.level("packet_reset_n", 0, fall_ns)
    timing.level("packet_config_valid", 0, fall_ns)
    timing.level("packet_in_reset_core", 1, fall_ns)
    timing.level("packet_reset_n", 1, release_time(rise_ns, PKT_PERIOD))
    timing.level("packet_in_reset_core", 0, release_time(rise_ns, CORE_PERIOD))
    timing.level("packet_config_valid", 1, release_time(rise_ns, PKT_PERIOD), Timing.REPLAY_WINDOW)
    check_ns = fall_ns + 2500.0
    cycles = int((check_ns + 500.0) / CORE_PERIOD)
    counters = [recombiner.align(case.beats, config, timing.events(point), cycles)["counters"]
                for point in Timing.POINTS]
    case.wait_until(check_ns)
    case.egress_idle()
    case.read(0, STATUS, 0x0000, 0x0001)
    counter_reads(case, counters, [0])
    case.ring_result()
    case.notes.append(f"packet domain reset from {fall_ns:.3f} to {rise_ns:.3f} ns, "
                      f"{max(counter['timeline_starts'] for counter in counters)} starts after it")
    case.limit_ns = int(check_ns + 6000.0)
    case.end()
    return case


def reset_ring():
    """A ring reset in the middle of traffic. The frame sent in the first clk_ring cycle after it is lost, the
    registers read their reset values, ENABLE falls, and the block is programmed and enabled again."""
    case = Case("reset_ring", limit_us=40)
    timing = Timing()
    # the core keeps its reset values, because the reset set reaches the core in the same edge as ENABLE and the
    # frames still in the pipeline would take them
    config = reset_config()
    config.update(stream_id=list(STREAM_IDS), enable=True)
    origin = 302 * SAMPLES_PER_SECOND + 99
    reset_ns = 4605.0
    release_ns = reset_ns + 100.0
    again_ns = release_ns + 2200.0
    read_ns = 12000.0
    end_ns = 14400.0

    start_run(case, timing, config)
    packets, case.beats = traffic(origin, 400.0, end_ns, moderate_delays(), [[64]] * CHANNELS,
                                  quiet_around([1000.0], 40.0, 150.0))

    # the frame is queued so that the ring master sends its header on the edge after which the reset is released,
    # and the block samples it on the first edge out of reset. The reset values reach both fast domains within
    # 5 ring cycles of the ring domain leaving reset.
    case.wait_until(reset_ns)
    case.reset(RING, 0)
    push_edge = ring_edge(int(np.ceil((release_ns - 23.0) / RING_PERIOD - 0.5)))
    case.wait_until(push_edge - 13.0)
    case.read(0, IDENT, 0x5242, 0xFFFF, POSTED | NO_ANSWER)
    case.release_after_edge(RING)
    case.ring_result()
    released = push_edge + RING_PERIOD + 0.01
    timing.level("enable", 0, released, (15.0, 75.0))

    # reset values, then the programming again
    case.read(0, IDENT, 0x5242)
    case.read(0, VERSION, 0x0001)
    case.read(0, CONTROL, 0x0000)
    case.read(0, CHANNEL_ENABLE, 0x00FF)
    case.read(0, BLOCK_BEATS, 0x0040)
    case.read(0, START_MARGIN, 0x0002)
    case.read(1, STREAM_ID + 6, 0x0000)
    case.read(1, STREAM_ID + 7, 0x0000)
    case.read(1, DELAY_NOMINAL + 3, reset_config()["delay_nominal"][3])
    program(case, config)
    configure(case, timing, config, again_ns)

    results = simulate(case.beats, config, timing, read_ns + 1200.0)
    case.wait_until(read_ns)
    case.read(0, STATUS, 0x0001, 0x0007)
    counter_reads(case, [result["counters"] for result in results],
                  [result["timelines"][-1]["overflows"] for result in results])
    case.ring_result()
    timeline_phases(case, results, config=config)
    case.end()
    return case


def packet_faults():
    """Lost, repeated, swapped and stale packets, packets of an unknown stream and packets of odd length, spread over
    the channels so that every row of the segment rules is taken. Channel 1 loses two packets with a packet of one
    beat between them, and channel 2 carries 16-sample packets and loses every other one of six, so that all four
    hole slots fill and holes both inside and across a 512-sample boundary are read. At later boundaries a hole across
    the boundary is read in each of the four hole slots. Late in the run channel 6 sends 8-sample packets that
    arrive as R reaches their first samples, so that its refusals as late hinge on when the ingress sees R."""
    case = Case("packet_faults", limit_us=40)
    timing = Timing()
    config = base_config(enable=True, block_beats=16)
    origin = 303 * SAMPLES_PER_SECOND + 4242
    read_ns = 19000.0
    end_ns = 21600.0
    lost = {}
    read_start = None

    def faults(packets):
        lost.clear()
        by_channel = {channel: sorted((p for p in packets if p.channel == channel), key=lambda p: p.first)
                      for channel in range(CHANNELS)}

        def after(channel, time_ns):
            return [n for n, p in enumerate(by_channel[channel]) if p.ready_ns > time_ns][0]

        drop = set()
        for channel, time_ns, numbers in ((3, 3600.0, [0]), (5, 3800.0, [0, 2]), (6, 4000.0, [0, 1, 2]),
                                          (4, 3500.0, [0, 2, 4, 6, 8]), (0, 3300.0, list(range(9))),
                                          (2, 6500.0, [0, 2, 4, 6, 8, 10])):
            first = after(channel, time_ns)
            for number in numbers:
                packet = by_channel[channel][first + number]
                drop.add(id(packet))
                lost.setdefault(channel, []).append((packet.first, packet.length))

        # two holes with a packet of one beat between them, so that the second gap follows the first closely
        first = after(1, 5200.0)
        first += by_channel[1][first].length != 62
        for number in (0, 2):
            packet = by_channel[1][first + number]
            drop.add(id(packet))
            lost.setdefault(1, []).append((packet.first, packet.length))

        # Channels lose the packet that spans a 512-sample boundary, each behind as many other lost packets as its
        # hole slot number, so that a hole across the boundary is read in every slot. The read side splits its hole
        # compare at that boundary. Channel 2 takes the boundary after its five-hole restart has cleared.
        for channel, slot, time_ns in ((5, 0, 7000.0), (3, 1, 7000.0), (1, 2, 7000.0), (2, 3, 10500.0)):
            spanning = [n for n, p in enumerate(by_channel[channel])
                        if p.ready_ns > time_ns and p.first // 512 != (p.first + p.length - 1) // 512][0]
            for number in range(spanning - 2 * slot, spanning + 1, 2):
                packet = by_channel[channel][number]
                drop.add(id(packet))
                lost.setdefault(channel, []).append((packet.first, packet.length))

        # a repeat, a swap and a stale packet from long ago
        repeat = by_channel[1][after(1, 4200.0)]
        extra = [Packet(1, repeat.first, repeat.length, repeat.ready_ns + 40.0)]
        swap = after(2, 4400.0)
        early_packet, late_packet = by_channel[2][swap], by_channel[2][swap + 1]
        early_packet.ready_ns, late_packet.ready_ns = late_packet.ready_ns, early_packet.ready_ns - 1.0
        stale = by_channel[7][after(7, 6000.0)]
        extra.append(Packet(7, stale.first - 700, 64, stale.ready_ns - 30.0))

        # packets of a stream that no channel holds
        for time_ns in (3300.0, 4900.0, 6100.0):
            extra.append(Packet(0, origin + int(time_ns / SAMPLE_PERIOD), 32, time_ns, FOREIGN_STREAM))

        # Channel 6's packets from 11.5 us on are replaced by 8-sample packets that become ready as R reaches their
        # first index, offset by a lag that rises from -2 samples by 0.3 samples a packet and starts again after 14
        # packets, six times over. The lag's fraction then takes ten phases of R's step, 0.8 clk_core cycles apart,
        # and bus waits add up to a 64-sample packet, so the first beats of these packets meet the window's lower
        # limit at every clk_pkt edge of R's step. The lag then steps down to -12 samples and stays there, so that
        # the counters are still for the 2 us that their copy may lag before they are read.
        if read_start is not None:
            edge, index = read_start
            late = [p for p in by_channel[6] if p.ready_ns > 11500.0]
            drop.update(id(p) for p in late)
            first = late[0].first
            for number in range((late[-1].first + late[-1].length - first) // 8):
                if number < 6 * 14:
                    lag = -2.0 + 0.3 * (number % 14)
                else:
                    lag = max(-12.0, -2.0 - 5.0 * (number - 6 * 14 + 1))
                reach = edge - 9 + CHANNELS * (first + 8 * number - index + lag)
                extra.append(Packet(6, first + 8 * number, 8, CORE_PERIOD * (reach + 0.5)))
        return [p for p in packets if id(p) not in drop] + extra

    start_run(case, timing, config)
    lengths = [[64]] * CHANNELS
    lengths[1] = [62, 2]
    lengths[2] = [16]
    lengths[3] = [61, 67]
    lengths[5] = [63, 65]
    lengths[7] = [62, 66]
    packets, case.beats = traffic(origin, 400.0, end_ns, moderate_delays(), lengths,
                                  quiet_around([1000.0], 40.0, 150.0), faults=faults)

    # the late packets of channel 6 follow the read position of the timeline that this traffic starts
    opening = recombiner.align(case.beats, config, timing.events(0.0), int(6000.0 / CORE_PERIOD))["starts"][0]
    read_start = (opening["edge"], opening["index"])
    packets, case.beats = traffic(origin, 400.0, end_ns, moderate_delays(), lengths,
                                  quiet_around([1000.0], 40.0, 150.0), faults=faults)
    results = simulate(case.beats, config, timing, read_ns + 1200.0)

    # zero fill must cover each lost packet of channels 3 and 5 exactly, so their ZERO_FILLED is held to the lost
    # samples whatever the model gives.
    timeline = results[0]["timelines"][-1]
    counters = [dict(result["counters"], zero_filled=list(result["counters"]["zero_filled"])) for result in results]
    for channel in (3, 5):
        filled = set(int(timeline["index"]) + int(n) for n in np.nonzero(timeline["frames"][:, channel, 2])[0])
        wanted = set(first + k for first, length in lost[channel] for k in range(length))
        for counter in counters:
            counter["zero_filled"][channel] = len(wanted)
        if filled != wanted:
            extra = sorted(index - int(timeline["index"]) for index in filled - wanted)
            message = (f"channel {channel}: the model zero fills {len(filled)} indices, the lost packets hold "
                       f"{len(wanted)}, also frames {extra}")
            print(f"packet_faults: {message}")
            case.notes.append(message)

    case.wait_until(read_ns)
    case.read(0, STATUS, 0x0001, 0x0007)
    counter_reads(case, counters, [result["timelines"][-1]["overflows"] for result in results])
    case.ring_result()
    timeline_phases(case, results)
    case.end()
    return case


def edge_tone_signal(first_index, count, seed):
    """A strong tone just above the band edge that channels 0 and 1 share, over weak tones in the other channels."""
    spacing = SAMPLES_PER_SECOND / 2
    frequencies = [0.5 * spacing + 0.4e6]
    amplitudes = [0.45]
    for channel in range(2, CHANNELS):
        centre = channel * spacing if channel < 4 else (channel - 8) * spacing
        frequencies.append(centre + 3.1e6)
        amplitudes.append(0.03)
    return tones(first_index, count, frequencies, amplitudes, 0.002, seed)


def early_edge_signal(first_index, count, seed, from_index, lead=2):
    """The mixed signal, except that from from_index on channels 0 and 1 carry only a broadband signal on the band
    edge that they share, with channel 1 lead samples earlier than channel 0. The shared signal is first-order
    lowpass noise (pole 0.5). The tones of the mixed signal would leave the detector's delay error near zero at
    offsets of a sample or more."""
    channels = mixed_signal(first_index, count, seed)
    rng = np.random.default_rng(seed + 1000)

    # drive power 0.75, so that the noise behind the pole has unit power
    drive = (rng.standard_normal(count + lead + 64) + 1j * rng.standard_normal(count + lead + 64)) * np.sqrt(0.375)
    shared = np.zeros(count + lead + 64, dtype=complex)
    for n in range(1, len(shared)):
        shared[n] = 0.5 * shared[n - 1] + drive[n]
    shared = 0.25 * shared[64:]

    # channel 0 holds the edge at a quarter of the channel rate above its centre, channel 1 a quarter below
    quarter = np.array([1, 1j, -1, -1j])
    index = first_index + np.arange(count)
    later = index >= from_index
    channels[0, later] = quantize(shared[:count] * quarter[index % 4])[later]
    channels[1, later] = quantize(shared[lead:lead + count] * quarter[-index % 4])[later]
    return channels


def stepped_streams(case, base, alternatives):
    """Phases for one running timeline whose alternatives differ from the base stream only inside one region each.
    alternatives lists, for each uncertain change in time order, the streams that its timing allows."""
    regions = []
    for streams in alternatives:
        low, high = len(base), 0
        for stream in streams:
            if len(stream) != len(base):
                raise RuntimeError(f"{case.name}: an alternative changes the number of beats")
            differ = [n for n in range(len(base)) if stream[n] != base[n]]
            if differ:
                low, high = min(low, differ[0]), max(high, differ[-1] + 1)
        if high > low:
            regions.append((low, high, streams))
    position = 0
    for low, high, streams in regions:
        if low < position:
            raise RuntimeError(f"{case.name}: the regions of two changes overlap")
        if low > position:
            case.phase([base[position:low]])
        case.phase([stream[low:high] for stream in streams])
        position = high
    case.phase([base[position:len(base) - 8]])
    case.notes.append(f"{len(regions)} changes whose timing the bench resolves, regions "
                      + ", ".join(f"{low}-{high} ({len(set(map(tuple, (x[low:high] for x in streams))))} outcomes)"
                                  for low, high, streams in regions))


def delay_ramp():
    """DELAY_NOMINAL of channel 1 stepped from 1.96875 to 2.03125 samples in eight writes, across the integer
    boundary at 2, with a strong tone on the band edge that channels 0 and 1 share. Loops are off."""
    case = Case("delay_ramp", limit_us=40)
    timing = Timing()
    config = base_config(enable=True)
    origin = 304 * SAMPLES_PER_SECOND + 31337
    read_ns = 9200.0
    end_ns = 11500.0
    first = origin - 2000
    samples = edge_tone_signal(first, int(end_ns / SAMPLE_PERIOD) + 2100, 5)

    values = [0x7E00 + 0x80 * step for step in range(9)]
    config["delay_nominal"] = list(config["delay_nominal"])
    config["delay_nominal"][1] = values[0]
    writes = [4000.0 + 400.0 * step for step in range(1, 9)]

    start_run(case, timing, config)
    packets, _ = traffic(origin, 400.0, end_ns, moderate_delays(), [[64]] * CHANNELS,
                         quiet_around([1000.0], 40.0, 150.0), placement_only=True)
    case.beats = beats_of(packets, samples, first)
    for time_ns, value in zip(writes, values[1:]):
        case.wait_until(time_ns)
        case.write(1, DELAY_NOMINAL + 1, value)

    cycles = int((read_ns + 1200.0) / CORE_PERIOD)
    aligned = recombiner.align(case.beats, config, timing.events(0.5), cycles)

    def edges(step, point):
        changes = []
        for number, (time_ns, value) in enumerate(zip(writes, values[1:])):
            share = point if number == step else 0.5
            early, late = Timing.CONFIG_WINDOW
            edge = int(np.ceil((time_ns + early + share * (late - early)) / CORE_PERIOD - 0.5))
            changes.append((edge, 1, value))
        return changes

    def stream(step, point):
        result = recombiner.chain(case.beats, config, (), cycles, nominal_changes=edges(step, point),
                                  aligned=aligned)
        return result["timelines"][-1]["beats"]

    base = stream(-1, 0.5)
    alternatives = [[stream(step, point) for point in Timing.FRAME_POINTS] for step in range(len(writes))]
    stepped_streams(case, base, alternatives)

    case.wait_until(read_ns)
    case.read(0, STATUS, 0x0001, 0x0007)
    case.read(1, DELAY_READ + 1, values[-1])
    case.read(1, DELAY_READ + 0, config["delay_nominal"][0])
    case.read(1, DELAY_NOMINAL + 1, values[-1])
    case.read(0, DELAY_SATURATED, 0x0000)
    counter_reads(case, [aligned["counters"]], [0])
    case.ring_result()
    case.end()
    return case


def ready_pattern(seed):
    """egr_tready, cycle by cycle from the first beat on: stalls shorter than the FIFO, a run at exactly the beat
    rate, stalls that cut a block, one that drops whole blocks, and a random stretch slightly above the beat rate."""
    rng = np.random.default_rng(seed)
    ready = [1] * 300
    ready += [0, 0, 0, 1] * 60
    for stall in (10, 30, 45, 57):
        ready += [0] * stall + [1] * 150
    ready += [0] * 80 + [1] * 250
    ready += [0] * 700 + [1] * 400
    ready += [int(value) for value in rng.random(900) < 0.3]
    ready += [0] * 64 + [1] * 40 + [0] * 64 + [1] * 300
    return ready


def run_lengths(values):
    runs = []
    for value in values:
        if runs and runs[-1][0] == value:
            runs[-1][1] += 1
        else:
            runs.append([value, 1])
    return [(value, length) for value, length in runs]


def backpressure():
    """egr_tready held low past the 16-beat FIFO in several ways while the stream runs at full rate. The block is
    then disabled and enabled again, which must clear EGRESS_OVERFLOWS, and the new timeline is compared."""
    case = Case("backpressure", limit_us=40)
    timing = Timing()
    config = base_config(enable=True, block_beats=24)
    stopped = dict(config, enable=False)
    origin = 305 * SAMPLES_PER_SECOND + 777
    read_ns = 9800.0
    off_ns = 11600.0
    on_ns = 13100.0
    again_ns = 19100.0
    end_ns = again_ns + 2400.0
    ready = ready_pattern(11)

    start_run(case, timing, config)
    case.ready_pattern(run_lengths(ready))
    packets, case.beats = traffic(origin, 400.0, end_ns, moderate_delays(), [[64]] * CHANNELS,
                                  quiet_around([1000.0, off_ns, on_ns], 40.0, 150.0))
    results = simulate(case.beats, config, timing, read_ns + 1200.0, ready=ready)
    overflows = [result["timelines"][-1]["overflows"] for result in results]
    case.notes.append(f"{sum(1 - value for value in ready)} stalled cycles in {len(ready)}, overflows {overflows}")
    if min(overflows) < 3:
        raise RuntimeError("backpressure: the pattern should overflow the FIFO several times")

    case.wait_until(read_ns)
    case.read(0, STATUS, 0x0001, 0x0007)
    counter_reads(case, [result["counters"] for result in results], overflows)
    case.ring_result()

    # disable and enable again, with every counter read once the new timeline runs
    configure(case, timing, stopped, off_ns)
    configure(case, timing, config, on_ns)
    case.wait_until(again_ns)
    case.read(0, STATUS, 0x0001, 0x0007)
    stalled = simulate(case.beats, config, timing, again_ns + 1200.0, ready=ready)
    plain = simulate(case.beats, config, timing, again_ns + 1200.0)
    counter_reads(case, [result["counters"] for result in plain], [0])
    case.ring_result()

    # The sink plays the ready pattern once, so the model's stalls belong to the first timeline alone. Its end
    # depends on when ENABLE falls, and those alternatives are formed without stalls. Past the last drop both
    # streams carry the same beats, so each alternative takes the stalled stream up to there.
    counts = [len(result["timelines"][0]["frames"]) for result in plain]
    longest = max(range(len(plain)), key=lambda k: counts[k])
    stalled_beats = stalled[longest]["timelines"][0]["beats"]
    plain_beats = plain[longest]["timelines"][0]["beats"]
    shared = 0
    while shared < len(stalled_beats) and stalled_beats[-1 - shared] == plain_beats[-1 - shared]:
        shared += 1
    dropped = len(plain_beats) - len(stalled_beats)
    joint = len(stalled_beats) - shared
    alternatives = []
    for count in range(min(counts), max(counts) + 1):
        tail = recombiner.stopped_beats(plain[longest]["timelines"][0], count, config)
        if len(tail) < joint + dropped + 16:
            raise RuntimeError("backpressure: the first timeline stops before its stalls are over")
        alternatives.append(stalled_beats[:joint] + tail[joint + dropped:])
    case.phase(alternatives)
    case.notes.append(f"timeline 0: {len(alternatives[0])} beats, {dropped} dropped, stopped after {min(counts)} to "
                      f"{max(counts)} frames")
    timeline_phases(case, [{"timelines": result["timelines"][1:]} for result in plain])
    case.notes[-1] = case.notes[-1].replace("timeline 0", "timeline 1", 1)
    case.end()
    return case


def inside_packet(packets, near_ns, window, margin_ns=12.0):
    """A time near near_ns whose window lies inside the beats of one packet, margin_ns from either end, so that a
    level change within the window lands in the middle of that packet."""
    spans = [(pkt_edge(packet.cycle) + margin_ns, pkt_edge(packet.cycle + (packet.length + 1) // 2 - 1) - margin_ns)
             for packet in packets]
    time_ns = near_ns
    while not any(low <= time_ns + window[0] and time_ns + window[1] <= high for low, high in spans):
        time_ns += 5.0
    return time_ns


def clear_of(packets, channel, near_ns, window=(0.0, 130.0)):
    """A time near near_ns at which no header of the channel reaches the port within the window after it, so that
    the two fast domains, which take a register write at different moments, see the same packets."""
    headers = [pkt_edge(packet.cycle) for packet in packets if packet.channel == channel]
    time_ns = near_ns
    while any(time_ns + window[0] - 20.0 <= header <= time_ns + window[1] + 20.0 for header in headers):
        time_ns += 5.0
    return time_ns


def channel_toggle():
    """Channel 4 disabled in mid-stream and enabled again 2 us later, with the other channels running on."""
    case = Case("channel_toggle", limit_us=40)
    timing = Timing()
    config = base_config(enable=True)
    origin = 306 * SAMPLES_PER_SECOND + 1306
    read_ns = 10400.0
    end_ns = 12800.0

    start_run(case, timing, config)
    packets, case.beats = traffic(origin, 400.0, end_ns, moderate_delays(), [[64]] * CHANNELS,
                                  quiet_around([1000.0], 40.0, 150.0))
    off_ns = clear_of(packets, 4, 4400.0)
    on_ns = clear_of(packets, 4, 6400.0)
    case.notes.append(f"channel 4 off at {off_ns:.0f} ns and on at {on_ns:.0f} ns")
    case.wait_until(off_ns)
    case.write(0, CHANNEL_ENABLE, 0xEF)
    case.wait_until(on_ns)
    case.write(0, CHANNEL_ENABLE, 0xFF)

    cycles = int((read_ns + 1200.0) / CORE_PERIOD)
    changes = [(off_ns, 0xEF), (on_ns, 0xFF)]

    def run(step, point):
        events = list(timing.events(0.5))
        early, late = Timing.CONFIG_WINDOW
        for number, (time_ns, value) in enumerate(changes):
            share = point if number == step else 0.5
            events.append((int(round((time_ns + early + share * (late - early)) * 1000)), "channel_enable", value))
        return recombiner.chain(case.beats, config, events, cycles)

    base = run(-1, 0.5)
    results = [base]
    alternatives = []
    for step in range(len(changes)):
        streams = []
        for point in Timing.FRAME_POINTS:
            result = run(step, point)
            results.append(result)
            streams.append(result["timelines"][-1]["beats"])
        alternatives.append(streams)
    stepped_streams(case, base["timelines"][-1]["beats"], alternatives)

    case.wait_until(read_ns)
    case.read(0, STATUS, 0x0001, 0x0007)
    case.read(0, CHANNEL_ENABLE, 0x00FF)
    counter_reads(case, [result["counters"] for result in results],
                  [result["timelines"][-1]["overflows"] for result in results])
    case.ring_result()
    case.end()
    return case


def start_rule():
    """The start rule over the present segments of the enabled channels. Channels 0 to 2 are enabled with channel 2
    2000 samples ahead of the others, so the start waits for it, until CHANNEL_ENABLE drops channel 2 and the run
    starts within a packet. Then, with channels 0 and 1 and 16-sample packets, channel 1 jumps 700 samples ahead for
    two packets and returns, two segment restarts, before channel 0 begins. The start comes at channel 0's second
    header. Last, channel 2 is enabled without traffic, which holds the start, until CHANNEL_ENABLE drops it 2 us
    after the segments of channels 0 and 1 have opened. The spare margin is then cut by no segment."""
    case = Case("start_rule", limit_us=32)
    timing = Timing()
    config = base_config(enable=True, channel_enable=0x07, block_beats=16)
    stopped = dict(config, enable=False)
    origin = 308 * SAMPLES_PER_SECOND + 60000
    ahead = 2000
    jump = 700
    delays = {0: 400.0, 1: 300.0, 2: 350.0 - ahead * SAMPLE_PERIOD}
    first_enable_ns = 1000.0
    first_stop_ns = 4400.0
    second_enable_ns = 8600.0
    second_stop_ns = 11200.0
    third_enable_ns = 15400.0
    third_stop_ns = 19400.0
    first = origin + int(200.0 / SAMPLE_PERIOD) - 600
    last = origin + int(second_stop_ns / SAMPLE_PERIOD) + ahead + jump + 64

    def channel_packets(channel, shift, low_ns, high_ns, length):
        packets = packets_for(channel, first + shift, last, [length], delays[channel], origin)
        return [packet for packet in packets if low_ns <= packet.ready_ns <= high_ns]

    # channel 2 leads by 2000 samples while the timeline waits
    packets = []
    for channel in (0, 1, 2):
        packets += channel_packets(channel, ahead if channel == 2 else 0, 400.0, first_stop_ns, 64)

    # channel 1 from index x on, with x + 48 and x + 64 sent in their slots 700 samples ahead, and channel 0 from
    # x + 96 on
    later = channel_packets(1, 0, second_enable_ns + 300.0, second_stop_ns, 16)
    x = later[0].first
    for packet in later:
        if packet.first in (x + 48, x + 64):
            packet.first += jump
    packets += later
    packets += [packet for packet in channel_packets(0, 0, second_enable_ns, second_stop_ns, 16)
                if packet.first >= x + 96]
    for channel in (0, 1):
        packets += channel_packets(channel, 0, third_enable_ns - 400.0, third_stop_ns, 64)

    ordered = schedule(packets, pkt_cycle_after(400.0),
                       quiet_around([first_enable_ns, second_enable_ns, third_enable_ns]))
    case.beats = beats_of(ordered, mixed_signal(first, last - first, 3), first)
    case.notes.append(f"second timeline: channel 1 from index {x}, jump of {jump} samples, channel 0 from {x + 96}")

    # channel 2 is dropped while no header of channel 0 arrives, so every alternative starts on the same header
    drop_ns = clear_of(ordered, 0, 2600.0)
    case.notes.append(f"CHANNEL_ENABLE 0x03 at {drop_ns:.0f} ns")

    start_run(case, timing, config, first_enable_ns)
    case.wait_until(drop_ns)
    case.write(0, CHANNEL_ENABLE, 0x03)
    timing.level("channel_enable", 0x03, drop_ns, Timing.CONFIG_WINDOW)
    configure(case, timing, stopped, first_stop_ns)
    first_results = simulate(case.beats, config, timing, first_stop_ns + 1200.0)
    case.wait_until(first_stop_ns + 2200.0)
    case.read(0, STATUS, 0x0000, 0x0001)
    counter_reads(case, [result["counters"] for result in first_results], [0])
    case.ring_result()

    configure(case, timing, config, second_enable_ns)
    configure(case, timing, stopped, second_stop_ns)
    second_results = simulate(case.beats, config, timing, second_stop_ns + 1200.0)
    case.wait_until(second_stop_ns + 2200.0)
    case.read(0, STATUS, 0x0000, 0x0001)
    counter_reads(case, [result["counters"] for result in second_results], [0])
    case.ring_result()

    # With the skew of two channels E is over 200 samples, and the segments lie more than 255 below the header
    case.wait_until(third_enable_ns - 400.0)
    case.write(0, CHANNEL_ENABLE, 0x07)
    timing.level("channel_enable", 0x07, third_enable_ns - 400.0, Timing.CONFIG_WINDOW)
    configure(case, timing, config, third_enable_ns)
    third_drop_ns = clear_of(ordered, 0, third_enable_ns + 2100.0)
    case.notes.append(f"CHANNEL_ENABLE 0x03 at {third_drop_ns:.0f} ns")
    case.wait_until(third_drop_ns)
    case.write(0, CHANNEL_ENABLE, 0x03)
    timing.level("channel_enable", 0x03, third_drop_ns, Timing.CONFIG_WINDOW)
    configure(case, timing, stopped, third_stop_ns)
    results = simulate(case.beats, config, timing, third_stop_ns + 1200.0)
    case.wait_until(third_stop_ns + 2200.0)
    case.read(0, STATUS, 0x0000, 0x0001)
    counter_reads(case, [result["counters"] for result in results], [0])
    case.ring_result()
    timeline_phases(case, results, running=False, config=config)
    case.end()
    return case


TABLE_CHECKS = (0, 1, 2, 63, 64, 127, 128, 129, 191, 200, 254, 255)
SERIES_CHANNEL = 2


def registers_table():
    """The register map over the ring: reset values, read-back, read-only and unused addresses, other nodes' frames,
    frames with an idle word between header and data, two-word values, the table load with read-back and both
    refusals. The datapath then runs with the NCO, both loops and phase offsets on the loaded table.

    It is disabled and enabled again with the largest delay gain and a phase gain high enough to keep the band edge of
    channels 0 and 1 within the detector's range while the delay moves. Channel 1 now arrives two samples ahead of
    channel 0 on that edge, and its delay accumulator reaches its positive limit about 2 us after the start. Once the
    traffic has ended, a zero-fill counter is read back to back while it counts."""
    case = Case("registers_table", limit_us=100)
    timing = Timing()
    table = recombiner.correction.sine_table()
    config = base_config(enable=True, nco_enable=1, phase_loop=1, delay_loop=1, block_beats=48)
    config["phase_offset"] = [0, 0, 0, 0x2000, 0, 0, 0xE000, 0]
    config["delay_nominal"] = [0x8000, 0x8000, 0x8400, 0x8000, 0x8000, 0x7C00, 0x8000, 0x8000]
    origin = 307 * SAMPLES_PER_SECOND + 2024
    initial_reset(case, timing)

    # reset values
    default = reset_config()
    case.wait_until(400.0)
    for node, address, value in ((0, IDENT, 0x5242), (0, VERSION, 0x0001), (0, CONTROL, 0), (0, CHANNEL_ENABLE, 0xFF),
                                 (0, BLOCK_BEATS, 0x40), (0, START_MARGIN, 2),
                                 (0, PHASE_GAIN_P, default["phase_gain_p"]), (0, PHASE_GAIN_I, default["phase_gain_i"]),
                                 (0, DELAY_GAIN_P, default["delay_gain_p"]), (0, DELAY_GAIN_I, default["delay_gain_i"]),
                                 (0, TABLE_ADDRESS, 0), (0, TABLE_WRITE_HIGH, 0), (0, TABLE_WRITE_LOW, 0),
                                 (0, TABLE_READ_HIGH, 0), (0, TABLE_READ_LOW, 0), (0, TABLE_STATUS, 0),
                                 (0, EGRESS_OVERFLOWS, 0), (0, UNKNOWN_STREAM, 0), (0, DISCARDED_AFTER_RESET, 0),
                                 (0, TIMELINE_STARTS, 0), (0, DELAY_SATURATED, 0),
                                 (1, STREAM_ID, 0), (1, STREAM_ID + 15, 0),
                                 (1, DELAY_NOMINAL, default["delay_nominal"][0]),
                                 (1, DELAY_NOMINAL + 7, default["delay_nominal"][7]), (1, PHASE_OFFSET + 4, 0),
                                 (2, LATE, 0), (2, EARLY + 3, 0), (2, ZERO_FILLED + 7, 0), (2, DROPPED_PACKETS, 0),
                                 (2, HOLES + 5, 0), (2, SEGMENT_RESTARTS + 7, 0)):
        case.read(node, address, value, flags=GAP if address & 1 else 0)
    case.read(0, STATUS, 0x0000, 0x0007)

    # unused addresses, node 3 and another node's frames
    for node, address in ((0, 0x06), (0, 0x07), (0, 0x0C), (0, 0x16), (0, 0x1E), (0, 0x3F), (1, 0x30), (1, 0x3F),
                          (2, 0x30), (3, 0x00), (3, 0x15), (3, 0x3F)):
        case.read(node, address, 0)
    case.write(3, 0x02, 0x1234)
    case.read(3, 0x02, 0)
    case.read_foreign((NODE_STRAP << 2) ^ 0x104, 0x12, 0x7E57)
    case.read_foreign((NODE_STRAP << 2) + 4, CONTROL, 0x0BAD)

    # every read-write register takes its own value, all are read back, and all return to their reset values
    writable = [(0, CONTROL, 0x000E, 0), (0, CHANNEL_ENABLE, 0x5A, 0xFF), (0, BLOCK_BEATS, 0xA5, 0x40),
                (0, START_MARGIN, 0x5, 0x2), (0, PHASE_GAIN_P, 0x0C0A, default["phase_gain_p"]),
                (0, PHASE_GAIN_I, 0x1D2C, default["phase_gain_i"]), (0, DELAY_GAIN_P, 0x3E4B, default["delay_gain_p"]),
                (0, DELAY_GAIN_I, 0x0B03, default["delay_gain_i"])]
    for channel in range(CHANNELS):
        writable.append((1, DELAY_NOMINAL + channel, 0x1234 + 0x2111 * channel, default["delay_nominal"][channel]))
        writable.append((1, PHASE_OFFSET + channel, 0xBE07 ^ (0x1230 * channel), 0))
    for number, (node, address, value, before) in enumerate(writable):
        case.write(node, address, value, GAP if number % 3 == 0 else POSTED)
    for node, address, value, before in writable:
        case.read(node, address, value, flags=POSTED)
    for node, address, value, before in writable:
        case.write(node, address, before, POSTED)
    for node, address, value, before in writable:
        case.read(node, address, before, flags=POSTED)
    case.ring_result()
    case.write(0, IDENT, 0x1111)
    case.read(0, IDENT, 0x5242)
    case.write(2, LATE + 1, 0x2222)
    case.read(2, LATE + 1, 0)

    # a header followed by another header makes no access, and both headers pass unchanged
    case.write(0, DELAY_GAIN_P, 0x0707, ALONE | POSTED)
    case.read(0, DELAY_GAIN_P, default["delay_gain_p"])
    case.read(0, PHASE_GAIN_I, 0x0000, flags=ALONE | POSTED)
    case.write(0, START_MARGIN, 0x3)
    case.read(0, START_MARGIN, 0x3)
    case.write(1, PHASE_OFFSET + 6, 0x4321, ALONE | POSTED)
    case.write(1, PHASE_OFFSET + 6, 0x0000, ALONE | POSTED)
    case.read(1, PHASE_OFFSET + 6, 0x0000)
    case.write(0, START_MARGIN, 0x2)
    case.read(0, START_MARGIN, 0x2)

    # two-word values share one staging register
    case.write_wide(1, STREAM_ID + 4, 0x12345678)
    case.read_wide(1, STREAM_ID + 4, 0x12345678)
    case.write(1, STREAM_ID + 8, 0xAAAA)
    case.write(1, STREAM_ID + 11, 0xBBBB)
    case.read_wide(1, STREAM_ID + 10, 0xAAAABBBB)
    case.read_wide(1, STREAM_ID + 8, 0x00000000)

    # table load, each write of the low word after BUSY has fallen, and the first after the copies of the
    # configuration have gone
    program(case, config)
    case.wait_ring(40)
    case.read(0, STATUS, 0x0000, 0x0008)
    case.write(0, TABLE_ADDRESS, 0)
    case.wait_ring(10)
    for word in table:
        case.write(0, TABLE_WRITE_HIGH, word >> 16, POSTED)
        case.write(0, TABLE_WRITE_LOW, word & 0xFFFF, POSTED)
        case.wait_ring(9)
    case.ring_result()
    case.read(0, TABLE_STATUS, 0x0000)
    case.read(0, TABLE_ADDRESS, 0x0000)
    for index in TABLE_CHECKS:
        case.write(0, TABLE_ADDRESS, index)
        case.wait_ring(10)
        case.read(0, TABLE_STATUS, 0x0000, 0x0001)
        case.read_wide(0, TABLE_READ_HIGH, table[index])

    # an access while BUSY is refused, though the address is taken
    case.write(0, TABLE_ADDRESS, 5, POSTED)
    case.write(0, TABLE_ADDRESS, 6, POSTED)
    case.wait_ring(12)
    case.ring_result()
    case.read(0, TABLE_STATUS, 0x0002, 0x0003)
    case.read(0, TABLE_ADDRESS, 6)
    case.read_wide(0, TABLE_READ_HIGH, table[5])
    case.write(0, TABLE_STATUS, 0x0002)
    case.read(0, TABLE_STATUS, 0x0000, 0x0003)

    # and every access while NCO_ENABLE is 1
    case.write(0, CONTROL, NCO_ENABLE)
    case.wait_ring(10)
    case.write(0, TABLE_WRITE_HIGH, 0xDEAD)
    case.write(0, TABLE_WRITE_LOW, 0xBEEF)
    case.wait_ring(10)
    case.read(0, TABLE_STATUS, 0x0002, 0x0003)
    case.write(0, TABLE_STATUS, 0x0002)
    case.write(0, CONTROL, 0)
    case.wait_ring(10)
    case.write(0, TABLE_ADDRESS, 6)
    case.wait_ring(10)
    case.read_wide(0, TABLE_READ_HIGH, table[6])
    case.read(0, TABLE_STATUS, 0x0000, 0x0003)

    # the datapath on the loaded table
    enable_ns = float(np.ceil((case.clock_ns + 500.0) / 100.0) * 100.0)
    read_ns = enable_ns + 9000.0
    off_ns = read_ns + 2600.0
    on_ns = off_ns + 1500.0
    end_ns = on_ns + 7000.0
    switch = origin + int((off_ns + 300.0) / SAMPLE_PERIOD)
    configure(case, timing, config, enable_ns)
    packets, case.beats = traffic(origin, enable_ns - 600.0, end_ns, moderate_delays(), [[64]] * CHANNELS,
                                  quiet_around([enable_ns, off_ns, on_ns], 40.0, 150.0), seed=7,
                                  signal=lambda first, count, seed: early_edge_signal(first, count, seed, switch))
    results = simulate(case.beats, config, timing, read_ns + 1200.0, table=table)

    # read-backs of the loops over the two microseconds that a status copy may lag
    low_edge = int((read_ns - 2300.0) / CORE_PERIOD)
    high_edge = int((read_ns + 1100.0) / CORE_PERIOD)
    phases = [[] for _ in range(CHANNELS)]
    delays = [[] for _ in range(CHANNELS)]
    for result in results:
        timeline = result["timelines"][-1]
        first = max(0, (low_edge - timeline["edge"]) // CHANNELS)
        last = max(first + 1, (high_edge - timeline["edge"]) // CHANNELS)
        for channel in range(CHANNELS):
            phases[channel].extend(int(value) >> 16 for value in timeline["correction"]["phase"][first:last, channel])
            delays[channel].extend(int(value) for value in timeline["correction"]["delay"][first:last, channel])
    case.wait_until(read_ns)
    case.read(0, STATUS, 0x0001, 0x0007)

    # DELAY_SATURATED is sticky, so a bit is known when it is the same at the oldest copy the read can return and at
    # the end of the model run, and the same in every timing alternative
    finals = []
    known = 0xFF
    for result in results:
        timeline = result["timelines"][-1]
        first = max(0, (low_edge - timeline["edge"]) // CHANNELS)
        early = 0
        if first > 0:
            early = recombiner.correction.correct(timeline["frames"][:first], config, table,
                                                  timeline["count"])["delay_saturated"]
        final = timeline["correction"]["delay_saturated"]
        known &= ~(early ^ final)
        finals.append(final)
    for final in finals:
        known &= ~(final ^ finals[0])
    case.read(0, DELAY_SATURATED, finals[0] & known, 0xFF00 | known)
    case.notes.append(f"DELAY_SATURATED {finals[0]:02x}, known bits {known & 0xFF:02x}")
    for channel in range(CHANNELS):
        for base, values in ((PHASE_READ, phases[channel]), (DELAY_READ, delays[channel])):
            low, high = min(values), max(values)
            if high - low < 0x8000:
                case.read_range(1, base + channel, low, high, POSTED)
        case.notes.append(f"channel {channel}: PHASE_READ {min(phases[channel]):04x} to {max(phases[channel]):04x},"
                          f" DELAY_READ {min(delays[channel]):04x} to {max(delays[channel]):04x}")
    counter_reads(case, [result["counters"] for result in results],
                  [result["timelines"][-1]["overflows"] for result in results])
    case.ring_result()

    # the delay accumulator's limit, in a timeline of its own
    limited = dict(config, phase_gain_p=0x0E0F, delay_gain_p=0x0F0F)
    configure(case, timing, dict(config, enable=False), off_ns)
    case.write(0, PHASE_GAIN_P, limited["phase_gain_p"])
    case.write(0, DELAY_GAIN_P, limited["delay_gain_p"])
    configure(case, timing, limited, on_ns)
    results = simulate(case.beats, config, timing, end_ns - 1000.0, table=table)
    cycles = int((end_ns - 1000.0) / CORE_PERIOD)
    both = []
    for result in results:
        second = recombiner.chain(case.beats, limited, (), cycles, table, aligned=result["aligned"])
        both.append({"timelines": [result["timelines"][0], second["timelines"][1]]})
    timeline_phases(case, both, config=config)

    # Once the traffic has ended every channel is read as zeros, so ZERO_FILLED counts every frame. It is read back
    # to back, each read at or above the one before and never above the count when its answer leaves the block.
    series_ns = ring_edge(int(np.ceil((end_ns + 2500.0) / RING_PERIOD))) - 2.0
    series = [series_ns + 2.0 + 2 * RING_PERIOD * number for number in range(250)]
    cycles = int((series[-1] + 2000.0) / CORE_PERIOD)
    filled = []
    for point in Timing.POINTS:
        aligned = recombiner.align(case.beats, config, timing.events(point), cycles)
        after = aligned["starts"][-1]["edge"]
        filled.append(sorted(edge for edge, channel, _, _, _, flag, _ in aligned["reads"]
                             if channel == SERIES_CHANNEL and flag and edge > after))

    def count(time_ns, pick):
        edge = int(np.floor(time_ns / CORE_PERIOD - 0.5))
        return pick(int(np.searchsorted(edges, edge, side="right")) for edges in filled)

    case.wait_until(series_ns)
    for time_ns in series:
        case.read_rising(2, ZERO_FILLED + SERIES_CHANNEL, count(time_ns - 2300.0, min), count(time_ns + 100.0, max))
    case.ring_result()
    case.notes.append(f"ZERO_FILLED[{SERIES_CHANNEL}] read {len(series)} times from {series[0]:.0f} ns, "
                      f"{count(series[0], min)} to {count(series[-1], max)}")
    case.end()
    return case


RUNS = {
    "workload": workload,
    "skew_2us": skew_2us,
    "skew_3p6us": skew_3p6us,
    "reset_core": reset_core,
    "reset_packet": reset_packet,
    "reset_ring": reset_ring,
    "packet_faults": packet_faults,
    "delay_ramp": delay_ramp,
    "backpressure": backpressure,
    "channel_toggle": channel_toggle,
    "start_rule": start_rule,
    "registers_table": registers_table,
}


def generate(name):
    RUNS[name]().save()


def main(arguments):
    names = arguments or list(RUNS)
    unknown = [name for name in names if name not in RUNS]
    if unknown:
        print(f"unknown runs {unknown}, known are {list(RUNS)}")
        return 2
    with multiprocessing.Pool(min(4, len(names))) as pool:
        pool.map(generate, names)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
