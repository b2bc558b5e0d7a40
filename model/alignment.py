#!/usr/bin/env python3
"""Ingress, alignment buffer and alignment read of the wideband recombiner.

The model is kept at register level in both clock domains, so that the read
stream it returns is the one that rtl/ingress.sv, rtl/align_buffer.sv and
rtl/align_read.sv give for the same stimulus and clock edges. Every crossing
is modelled as the RTL builds it: a two-flop synchronizer takes the other
domain's register value as it stands at the sampling edge.

Timing dependence. On silicon a synchronizer may resolve one edge later than
here, so an outcome that hinges on a crossing can move by one edge of the
receiving clock. The outcomes that can move are the ones decided close to a
boundary: a sample written shortly before the read of its index (value or
zero fill), a sample within one index of the write window's edges (late or
early), a start decided on a header close to another channel's header, and
anything close to a reset or a configuration change. Stimulus that keeps
clear of these is timing-free:

* no sample is written within 18 core cycles before the read of its index,
  which a START_MARGIN of 2 keeps for the slowest channel while its headers
  arrive no later against their index than the trigger header plus the
  spare start margin,
* every sample of every channel is either at least 2 indices inside the
  window (position to position + 510) when it arrives or at least 2 outside,
* two channels' headers that could trigger the start are at least 24 core
  cycles apart,
* no hole message meets the freeing of a hole slot of its channel within 4
  core cycles,
* resets and configuration changes are at least 40 core cycles from the
  nearest beat, and the clock edges of the two domains never coincide.

The buffer's triple read is not modelled: a read takes the sample as the
memory holds it at the first of the three reads, which is what the vote
returns while no write of the sample's own index falls among them.

Within that rule the bench can compare every read_* output of every cycle
with the model.

Call run() with:

    beats        list of dicts, in bus order: cycle (clk_pkt edge from which
                 ing_tvalid is high with this beat), tdata, tkeep, tuser, tlast
    config       dict: stream_id (8 ints), channel_enable (8 bits as int),
                 start_margin (samples), enable (bool)
    events       list of (time_ps, name, value) changing a level at the units'
                 ports, resets as they leave their synchronizers: enable,
                 core_reset_n, packet_reset_n, packet_in_reset_core,
                 core_in_reset_packet, core_config_valid, packet_config_valid
    core_cycles  length of the run in clk_core cycles

and optionally core_period_ps, packet_period_ps, core_phase_ps and
packet_phase_ps (edge n of a clock lies at phase + n * period).

It returns a dict with:

    starts    list of dicts: edge (core edge of read_first), seconds, count,
              index (absolute index of the first frame), frames (list of
              frames, each 8 tuples (i, q, filled))
    reads     every read_* output as (core_edge, channel, index, i, q,
              filled, first)
    accepted  clk_pkt edge at which each beat was taken
    counters  align_core_status_t and align_packet_status_t field values
    model     the simulation state at the end of the run
"""

import sys

import numpy as np

CHANNELS = 8
SAMPLES_PER_SECOND = 140625000
INDEX_BITS = 40
INDEX_MASK = (1 << INDEX_BITS) - 1
WINDOW_AHEAD = 510
JUMP_LIMIT = 511
LAG_SLACK = 9
LAG_MASK = 0xFFFFFF
LAG_SIGN = 0x800000
SKEW_ROOM = 25300
HOLE_SLOTS = 4
VOTE_CYCLES = 4
LINK_HOLD = 4
BUFFER_WORDS = 128
COUNTER_MAX = 0xFFFF

CORE_PERIOD_PS = 888.889
PACKET_PERIOD_PS = 1280.0

KIND_NEWEST = 0
KIND_OPEN = 1
KIND_GAP = 2


def signed(value):
    value &= INDEX_MASK
    if value >> (INDEX_BITS - 1):
        return value - (1 << INDEX_BITS)
    return value


def gray(value):
    return value ^ (value >> 1)


def from_gray(code):
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value


def saturating(count, step):
    return min(COUNTER_MAX, count + step)


def sample_fields(word):
    i = word & 0xFFFF
    q = (word >> 16) & 0xFFFF
    return i - 0x10000 if i & 0x8000 else i, q - 0x10000 if q & 0x8000 else q


class Message:
    __slots__ = ("kind", "first", "length", "newest", "epoch")

    def __init__(self, kind=KIND_NEWEST, first=0, length=0, newest=0, epoch=0):
        self.kind = kind
        self.first = first
        self.length = length
        self.newest = newest
        self.epoch = epoch

    def copy(self):
        return Message(self.kind, self.first, self.length, self.newest, self.epoch)


def merge(pending, valid, event):
    """Fold one ingress event into a channel's unsent message."""
    kind, first, length, newest = event
    if kind == KIND_NEWEST:
        if valid:
            message = pending.copy()
            message.newest = newest
            return message
        return Message(KIND_NEWEST, 0, 0, newest)
    if kind == KIND_GAP and valid and pending.kind != KIND_NEWEST:
        # a second unsent hole restarts the segment at the later packet
        return Message(KIND_OPEN, first, 0, newest)
    return Message(kind, first, length, newest)


class PacketDomain:
    def __init__(self):
        self.reset()
        self.counters_clear()
        self.sender_toggle = [0] * CHANNELS
        self.sender_data = [Message() for _ in range(CHANNELS)]
        self.start_toggle = 0
        self.start_data = (0, 0, 0, 0, 0)
        self.write_bus = None
        self.write_local = None

    def reset(self):
        self.ready = 0
        self.s0 = None
        self.s1 = None
        self.s2 = None
        self.s3 = None
        self.s4 = None
        self.s6 = None
        self.discarding = 1
        self.skipping = 0
        self.in_packet = 0
        self.packet_channel = 0
        self.packet_known = 0
        self.next_index = 0
        self.packet_dropped = 0
        self.packet_time = 0
        self.header_lag = [0] * CHANNELS
        self.header_peak = [0] * CHANNELS
        self.earliest_lag = 0
        self.earliest_valid = 0
        self.top_lag = 0
        self.top_valid = 0
        self.slack_units = 0
        self.slack_valid = 0
        self.spare = 0
        self.start_stage = None
        self.written = None
        self.enable_q = 0
        self.link_reset()
        self.gray_sync = [0, 0]
        self.running_sync = [0, 0, 0]
        self.waiting_sync = [0, 0]
        self.epoch_sync = [0, 0]
        self.position = 0
        self.running_seen = 0
        self.waiting_seen = 0
        self.epoch_seen = 0
        self.epoch_last = 0

    def link_reset(self):
        self.needs_open = [1] * CHANNELS
        self.newest = [0] * CHANNELS
        self.pending = [Message() for _ in range(CHANNELS)]
        self.pending_valid = [0] * CHANNELS
        self.busy = [0] * CHANNELS
        self.ack_sync = [[0, 0] for _ in range(CHANNELS)]
        self.ack_last = [0] * CHANNELS
        self.segment_first = [0] * CHANNELS
        self.segment_loaded = 0
        self.start_sent = 0
        self.header_count = [0] * CHANNELS
        self.floor_valid = [0] * CHANNELS
        self.floor_index = [0] * CHANNELS

    def counters_clear(self):
        self.unknown_stream = 0
        self.discarded_after_reset = 0
        self.late = [0] * CHANNELS
        self.early = [0] * CHANNELS
        self.dropped_packets = [0] * CHANNELS


class CoreDomain:
    def __init__(self):
        self.request_sync = [[0, 0] for _ in range(CHANNELS)]
        self.request_last = [0] * CHANNELS
        self.ack = [0] * CHANNELS
        self.start_sync = [0, 0]
        self.start_last = 0
        self.position = 0
        self.gray = 0
        self.reset()
        self.counters_clear()
        self.read_local = None
        self.read_word = None
        self.read_picked = None
        self.read_selected = None

    def reset(self):
        self.enable_q = 0
        self.epoch = 0
        self.waiting = 0
        self.running = 0
        self.armed = 0
        self.delay = 0
        self.slot = 0
        self.first_pending = 0
        self.start_time = (0, 0)
        self.timeline = (0, 0)
        self.link_hold = 0
        self.link_reset()
        self.seg_open = [0] * CHANNELS
        self.seg_start = [0] * CHANNELS
        self.newest = [0] * CHANNELS
        self.hole_valid = [[0] * HOLE_SLOTS for _ in range(CHANNELS)]
        self.hole_low = [[0] * HOLE_SLOTS for _ in range(CHANNELS)]
        self.hole_length = [[0] * HOLE_SLOTS for _ in range(CHANNELS)]
        self.changed = [0] * CHANNELS
        self.f1 = None
        self.f2 = None
        self.f3 = None
        self.f4 = None
        self.vote = [None] * VOTE_CYCLES
        self.output = None

    def link_reset(self):
        self.message = [None] * CHANNELS
        self.start_message = None

    def counters_clear(self):
        self.timeline_starts = 0
        self.zero_filled = [0] * CHANNELS
        self.holes = [0] * CHANNELS
        self.segment_restarts = [0] * CHANNELS


class Alignment:
    def __init__(self, beats, config, core_period_ps, packet_period_ps):
        self.beats = beats
        self.beat_next = 0
        self.accepted = []
        self.stream_id = list(config["stream_id"])
        self.channel_enable = config.get("channel_enable", 0xFF)
        self.start_margin = config.get("start_margin", 2)
        self.levels = {
            "enable": int(config.get("enable", True)),
            "core_reset_n": 1,
            "packet_reset_n": 1,
            "packet_in_reset_core": 0,
            "core_in_reset_packet": 0,
            "core_config_valid": 1,
            "packet_config_valid": 1,
        }
        self.packet = PacketDomain()
        self.core = CoreDomain()
        self.memory = [[[[None, None] for _ in range(BUFFER_WORDS)] for _ in range(2)]
                       for _ in range(CHANNELS)]
        self.reads = []
        self.start_records = []
        self.packet_edge_count = 0
        self.core_edge_count = 0

    # packet domain, one clk_pkt edge

    def packet_edge(self):
        p = self.packet
        c = self.core
        lv = self.levels
        edge = self.packet_edge_count
        self.packet_edge_count += 1

        # macro write from the per-channel registers, then those registers
        if p.write_local is not None:
            for channel, bank, address, half, word in p.write_local:
                self.memory[channel][bank][address][half] = word
        p.write_local = p.write_bus

        # offered beat
        offered = None
        if self.beat_next < len(self.beats) and self.beats[self.beat_next]["cycle"] <= edge:
            offered = self.beats[self.beat_next]
        taken = offered is not None and p.ready and lv["packet_reset_n"] and not lv["core_in_reset_packet"]
        if taken:
            self.accepted.append(edge)
            self.beat_next += 1

        if not lv["packet_reset_n"]:
            syncs = ([c.gray, p.gray_sync[0]], [c.running, p.running_sync[0], p.running_sync[1]],
                     [c.waiting, p.waiting_sync[0]], [c.epoch, p.epoch_sync[0]],
                     [[c.ack[k], p.ack_sync[k][0]] for k in range(CHANNELS)])
            p.reset()
            p.counters_clear()
            p.gray_sync, p.running_sync, p.waiting_sync, p.epoch_sync, p.ack_sync = syncs
            p.write_bus = None
            p.sender_toggle = [0] * CHANNELS
            p.sender_data = [Message() for _ in range(CHANNELS)]
            p.start_toggle = 0
            p.start_data = (0, 0, 0, 0, 0)
            return

        enable = int(lv["enable"] and lv["packet_config_valid"])
        core_in_reset = lv["core_in_reset_packet"]
        link_down = core_in_reset

        # counters clear on enable rise
        clear = enable and not p.enable_q

        # synchronizers from the core domain
        gray_sync = [c.gray, p.gray_sync[0]]
        running_sync = [c.running, p.running_sync[0], p.running_sync[1]]
        waiting_sync = [c.waiting, p.waiting_sync[0]]
        epoch_sync = [c.epoch, p.epoch_sync[0]]
        position = from_gray(p.gray_sync[1]) & INDEX_MASK
        running_seen = p.running_sync[2]
        waiting_seen = p.waiting_sync[1]
        epoch_seen = p.epoch_sync[1]
        epoch_change = epoch_seen != p.epoch_last

        ack_sync = [[c.ack[k], p.ack_sync[k][0]] for k in range(CHANNELS)]

        ready = int(not core_in_reset and lv["packet_config_valid"])

        # port registers
        s0 = None
        if taken:
            s0 = (offered["tdata"], offered["tkeep"], offered["tuser"], offered["tlast"])

        # stage 1: discard, stream match, partial products
        discarding = p.discarding
        skipping = p.skipping
        in_packet = p.in_packet
        discarded = p.discarded_after_reset
        s1 = None
        if p.s0 is not None:
            data, keep, user, last = p.s0
            header = not p.in_packet
            in_packet = int(not last)
            # a packet with a beat ignored while ENABLE is 0 is ignored up to its last beat
            skipping = int((p.skipping or not enable) and not last)
            if p.discarding:
                discarded = saturating(discarded, 1)
                if last:
                    discarding = 0
            elif enable and not p.skipping:
                identifier = user & 0xFFFFFFFF
                seconds = (user >> 32) & 0xFFFFFFFF
                count = (user >> 64) & INDEX_MASK
                match = [int((self.channel_enable >> k) & 1 and identifier == self.stream_id[k])
                         for k in range(CHANNELS)]
                products = [((seconds >> (8 * k)) & 0xFF) * SAMPLES_PER_SECOND for k in range(4)]
                samples = 2 if (keep >> 4) & 1 else 1
                s1 = (header, match, products, count, seconds, data, samples)

        # stage 2: channel, pair sums
        s2 = None
        packet_channel = p.packet_channel
        packet_known = p.packet_known
        unknown = p.unknown_stream
        if p.s1 is not None:
            header, match, products, count, seconds, data, samples = p.s1
            if header:
                known = int(any(match))
                channel = match.index(1) if known else 0
                packet_channel = channel
                packet_known = known
                if not known:
                    unknown = saturating(unknown, 1)
            else:
                known = p.packet_known
                channel = p.packet_channel
            if known:
                sum_a = (products[0] + (products[1] << 8)) & INDEX_MASK
                sum_b = ((products[2] << 16) + (products[3] << 24) + count) & INDEX_MASK
                s2 = (header, channel, sum_a, sum_b, seconds, count & 0xFFFFFFF, data, samples)

        # stage 3: absolute index of the header
        s3 = None
        if p.s2 is not None:
            header, channel, sum_a, sum_b, seconds, count, data, samples = p.s2
            s3 = (header, channel, (sum_a + sum_b) & INDEX_MASK, seconds, count, data, samples)

        # stage 4: index of the beat's first sample
        s4 = None
        next_index = p.next_index
        if p.s3 is not None:
            header, channel, first, seconds, count, data, samples = p.s3
            index = first if header else p.next_index
            next_index = (index + samples) & INDEX_MASK
            # lag of the header, 9 x cycle - 50 x index, one sample lasting 50/9 cycles
            lag = (9 * p.packet_time - 50 * first) & 0xFFFFFF
            s4 = (header, channel, index, seconds, count, data, samples, lag)

        # stage 6: decisions from the comparisons registered last edge
        needs_open = list(p.needs_open)
        newest = list(p.newest)
        late = list(p.late)
        early = list(p.early)
        dropped = list(p.dropped_packets)
        segment_first = list(p.segment_first)
        start_sent = p.start_sent
        earliest_lag = p.earliest_lag
        earliest_valid = p.earliest_valid
        top_lag = p.top_lag
        top_valid = p.top_valid
        start_stage = None
        written = None
        if p.written is not None:
            # lowest lag of any sample written in the epoch, a cycle after the write
            if not p.earliest_valid or (p.written - p.earliest_lag) & LAG_SIGN:
                earliest_lag = p.written
                earliest_valid = 1
        header_lag = list(p.header_lag)
        header_peak = list(p.header_peak)
        header_count = list(p.header_count)
        floor_valid = list(p.floor_valid)
        floor_index = list(p.floor_index)
        # enabled channels with a present segment, for the start rule and the cut of the spare margin
        present = [k for k in range(CHANNELS) if (self.channel_enable >> k) & 1 and not p.needs_open[k]]
        write_bus = None
        event = None
        event_channel = None
        start = None
        take_any = False
        last_taken = 0
        segment_loaded = 0
        if p.s6 is not None:
            q = p.s6
            channel = q["channel"]
            index = q["index"]
            take0 = not q["drop"] and not q["late0"] and not q["early0"]
            take1 = q["two"] and not q["drop"] and not q["late1"] and not q["early1"]
            take_any = take0 or take1
            if not q["drop"]:
                late[channel] = saturating(late[channel], int(q["late0"]) + int(q["two"] and q["late1"]))
                early[channel] = saturating(early[channel], int(q["early0"]) + int(q["two"] and q["early1"]))
            elif q["header"]:
                dropped[channel] = saturating(dropped[channel], 1)
            first = index if take0 else (index + 1) & INDEX_MASK
            last_taken = (index + 1) & INDEX_MASK if take1 else index
            writes = []
            if take0:
                writes.append((index, q["data"] & 0xFFFFFFFF))
            if take1:
                writes.append(((index + 1) & INDEX_MASK, (q["data"] >> 32) & 0xFFFFFFFF))
            if writes:
                write_bus = [(channel, x & 1, (x >> 2) & (BUFFER_WORDS - 1), (x >> 1) & 1, word)
                             for x, word in writes]
            side = 0 if take0 else 1
            if q["opening"]:
                kind = KIND_OPEN
            elif q["gap_zero"][side]:
                kind = KIND_NEWEST
            elif q["gap_range"][side]:
                kind = KIND_GAP
            else:
                kind = KIND_OPEN
            if q["live"]:
                if take_any:
                    event = (kind, first, q["gap_length"][side], last_taken)
                    event_channel = channel
                    newest[channel] = last_taken
                    needs_open[channel] = 0
                    # a second unsent hole is sent as a new segment, so it opens one here too
                    folded = (kind == KIND_GAP and p.pending_valid[channel] and p.busy[channel]
                              and p.pending[channel].kind != KIND_NEWEST)
                    if kind == KIND_OPEN or folded:
                        segment_first[channel] = first
                        segment_loaded = 1
                else:
                    needs_open[channel] = int(q["opening"])
                if take_any and not epoch_change and not link_down:
                    written = (9 * (p.packet_time - 2) - 50 * last_taken) & LAG_MASK
                if q["header"] and take0:
                    # highest lag of any header written in the epoch
                    if not p.top_valid or not (q["lag"] - p.top_lag) & LAG_SIGN:
                        top_lag = q["lag"]
                        top_valid = 1
                    # larger lag of the channel's last two written headers
                    later = (q["lag"] - p.header_lag[channel]) & 0x800000 == 0
                    if p.header_count[channel] == 0 or later:
                        header_peak[channel] = q["lag"]
                    else:
                        header_peak[channel] = p.header_lag[channel]
                    header_lag[channel] = q["lag"]
                    header_count[channel] = min(2, p.header_count[channel] + 1)
                floor_valid[channel] = int(q["floor_valid"])
                floor_index[channel] = q["floor"]
                # the decision could not see a first index loaded in the cycle before
                if q["start_ready"] and take0 and not p.segment_loaded:
                    room = min([min(255, max(0, signed(q["preset"] - p.segment_first[k]))) for k in present]
                               or [255])
                    start = (q["preset"], channel, q["start_seconds"], q["start_count"], p.epoch_last,
                             min(p.spare, room))
                    start_stage = start
                    start_sent = 1

        # stage 5: comparisons against the channel state and the window
        packet_dropped = p.packet_dropped
        s6 = None
        if p.s4 is not None:
            header, channel, index, seconds, count, data, samples, lag = p.s4
            forward = p.s6 is not None and p.s6["live"] and p.s6["channel"] == channel
            channel_newest = last_taken if (forward and take_any) else p.newest[channel]
            if forward:
                channel_needs = int(not take_any and p.s6["opening"])
            else:
                channel_needs = p.needs_open[channel]
            behind = signed(index - channel_newest)
            opening = channel_needs
            backward = False
            if header:
                drop = 0
                if not channel_needs:
                    if -JUMP_LIMIT <= behind <= 0:
                        drop = 1
                    elif behind < -JUMP_LIMIT or behind > JUMP_LIMIT + 1:
                        opening = 1
                        backward = behind < 0
            else:
                drop = p.packet_dropped
            # after a backward restart the old segment's newest index is a floor
            if forward:
                floor_seen_valid = p.running_seen and p.s6["floor_valid"]
                floor_seen = p.s6["floor"]
            else:
                floor_seen_valid = p.running_seen and p.floor_valid[channel]
                floor_seen = p.floor_index[channel]
            if backward and p.running_seen:
                floor_seen_valid = True
                floor_seen = channel_newest
            floor_distance = signed(floor_seen - index)
            below0 = bool(floor_seen_valid) and floor_distance >= 0
            below1 = bool(floor_seen_valid) and floor_distance > 0
            packet_dropped = drop
            ahead = signed(index - p.position)
            gaps = (behind - 1, behind)
            others = all(
                ((self.channel_enable >> k) & 1) == 0
                or (not p.needs_open[k] and signed(p.newest[k] - index) >= 0)
                for k in range(CHANNELS) if k != channel)
            margin = max(1, self.start_margin) - int(channel != 0)
            preset = (index - margin) & INDEX_MASK
            # a channel is slower when its header for this index is still due
            slower = [(lag + LAG_SLACK - p.header_peak[k]) & 0x800000 != 0 for k in range(CHANNELS)]
            settled = [p.header_count[k] != 0 if k == channel else p.header_count[k] == 2
                       for k in range(CHANNELS)]
            lags = all(
                ((self.channel_enable >> k) & 1) == 0 or (settled[k] and not slower[k])
                for k in range(CHANNELS))
            above = all(signed(preset - p.segment_first[k]) >= 0 for k in present)
            start_ready = (header and not opening and others and lags and bool(present) and above
                           and p.waiting_seen
                           and not p.running_seen and not p.start_sent and start is None
                           and not (p.s6 is not None and p.s6["live"] and p.s6["opening"])
                           and p.epoch_seen == p.epoch_last)
            if count >= margin:
                start_seconds, start_count = seconds, count - margin
            else:
                start_seconds = (seconds - 1) & 0xFFFFFFFF
                start_count = count - margin + SAMPLES_PER_SECOND
            s6 = {
                "live": not epoch_change and not link_down,
                "header": header, "channel": channel, "index": index, "data": data,
                "two": samples == 2, "drop": drop, "opening": opening,
                "late0": (p.running_seen and ahead < 0) or below0,
                "late1": (p.running_seen and ahead < -1) or below1,
                "early0": p.running_seen and ahead > WINDOW_AHEAD and not below0,
                "early1": p.running_seen and ahead > WINDOW_AHEAD - 1 and not below1,
                "floor_valid": floor_seen_valid, "floor": floor_seen,
                "gap_zero": [g == 0 for g in gaps],
                "gap_range": [0 <= g <= JUMP_LIMIT for g in gaps],
                "gap_length": [g & 0x1FF for g in gaps],
                "start_ready": start_ready, "preset": preset,
                "start_seconds": start_seconds, "start_count": start_count,
                "lag": lag,
            }

        # messages to the core: load a free sender, then fold in the event
        sender_toggle = list(p.sender_toggle)
        sender_data = list(p.sender_data)
        busy = list(p.busy)
        ack_last = list(p.ack_last)
        pending = list(p.pending)
        pending_valid = list(p.pending_valid)
        for k in range(CHANNELS):
            if p.ack_sync[k][1] != p.ack_last[k]:
                busy[k] = 0
                ack_last[k] = p.ack_sync[k][1]
            load = not p.busy[k] and p.pending_valid[k]
            if load:
                message = p.pending[k].copy()
                message.epoch = p.epoch_last
                sender_data[k] = message
                sender_toggle[k] ^= 1
                busy[k] = 1
            valid = p.pending_valid[k] and not load
            if event is not None and k == event_channel:
                pending[k] = merge(p.pending[k], valid, event)
                pending_valid[k] = 1
            elif load:
                pending_valid[k] = 0

        # spare start margin: half the window that the skew seen in the epoch leaves unused
        slack_units = (SKEW_ROOM - p.top_lag + p.earliest_lag) & LAG_MASK
        slack_valid = int(p.top_valid and p.earliest_valid)
        spare = 0
        if p.slack_valid and not p.slack_units & LAG_SIGN:
            spare = ((p.slack_units & 0x7FFF) * 41) >> 12

        # the start leaves a cycle after the decision, moved back by the spare margin
        start_toggle = p.start_toggle
        start_data = p.start_data
        if p.start_stage is not None:
            preset, channel, seconds, count, epoch, extra = p.start_stage
            if count >= extra:
                count -= extra
            else:
                seconds = (seconds - 1) & 0xFFFFFFFF
                count = count - extra + SAMPLES_PER_SECOND
            start_toggle ^= 1
            start_data = ((preset - extra) & INDEX_MASK, channel, seconds, count, epoch)

        epoch_last = p.epoch_last
        if epoch_change or link_down:
            needs_open = [1] * CHANNELS
            pending_valid = [0] * CHANNELS
            start_sent = 0
            earliest_valid = 0
            top_valid = 0
            header_count = [0] * CHANNELS
            floor_valid = [0] * CHANNELS
            epoch_last = epoch_seen
        if link_down:
            busy = [0] * CHANNELS
            ack_last = list(p.sender_toggle)
            sender_toggle = list(p.sender_toggle)
            sender_data = list(p.sender_data)

        # commit
        p.ready = ready
        p.s0, p.s1, p.s2, p.s3, p.s4 = s0, s1, s2, s3, s4
        p.s6 = s6
        p.discarding = discarding
        p.skipping = skipping
        p.in_packet = in_packet
        p.packet_channel = packet_channel
        p.packet_known = packet_known
        p.next_index = next_index
        p.packet_dropped = packet_dropped
        p.needs_open = needs_open
        p.newest = newest
        p.segment_first = segment_first
        p.segment_loaded = segment_loaded
        p.start_sent = start_sent
        p.earliest_lag = earliest_lag
        p.earliest_valid = earliest_valid
        p.top_lag = top_lag
        p.top_valid = top_valid
        p.slack_units = slack_units
        p.slack_valid = slack_valid
        p.spare = spare
        p.start_stage = start_stage
        p.written = written
        p.header_lag = header_lag
        p.header_peak = header_peak
        p.header_count = header_count
        p.floor_valid = floor_valid if p.running_seen else [0] * CHANNELS
        p.floor_index = floor_index
        p.packet_time = (p.packet_time + 1) & 0xFFFFFF
        p.epoch_last = epoch_last
        p.write_bus = write_bus
        p.sender_toggle = sender_toggle
        p.sender_data = sender_data
        p.busy = busy
        p.ack_last = ack_last
        p.ack_sync = ack_sync
        p.pending = pending
        p.pending_valid = pending_valid
        p.start_toggle = start_toggle
        p.start_data = start_data
        p.gray_sync = gray_sync
        p.running_sync = running_sync
        p.waiting_sync = waiting_sync
        p.epoch_sync = epoch_sync
        p.position = position
        p.running_seen = running_seen
        p.waiting_seen = waiting_seen
        p.epoch_seen = epoch_seen
        p.enable_q = enable
        p.unknown_stream = unknown
        p.discarded_after_reset = discarded
        p.late = late
        p.early = early
        p.dropped_packets = dropped
        if clear:
            p.counters_clear()

    # core domain, one clk_core edge

    def core_edge(self):
        p = self.packet
        c = self.core
        lv = self.levels
        edge = self.core_edge_count
        self.core_edge_count += 1

        # macro read port: address from the per-channel registers
        read_word = None
        if c.read_local is not None:
            channel, bank, address, half = c.read_local
            read_word = (channel, self.memory[channel][bank][address][half])

        # receivers
        request_sync = [[p.sender_toggle[k], c.request_sync[k][0]] for k in range(CHANNELS)]
        request_last = list(c.request_last)
        ack = list(c.ack)
        message = [None] * CHANNELS
        for k in range(CHANNELS):
            if c.request_sync[k][1] != c.request_last[k]:
                message[k] = p.sender_data[k].copy()
            request_last[k] = c.request_sync[k][1]
            ack[k] = c.request_sync[k][1]
        start_sync = [p.start_toggle, c.start_sync[0]]
        start_message = None
        if c.start_sync[1] != c.start_last:
            start_message = p.start_data
        start_last = c.start_sync[1]

        c.request_sync = request_sync
        c.request_last = request_last
        c.ack = ack
        c.start_sync = start_sync
        c.start_last = start_last

        if not lv["core_reset_n"]:
            c.reset()
            c.counters_clear()
            c.read_local = None
            c.read_word = None
            c.read_picked = None
            c.read_selected = None
            return

        enable = int(lv["enable"] and lv["core_config_valid"])
        rise = enable and not c.enable_q
        packet_down = lv["packet_in_reset_core"]
        # the ingress' requests return to zero in its reset and still pass the synchronizers after it
        masked = packet_down or c.link_hold > 0

        # output stage, after the buffer's repeated reads and vote
        output = None
        zero_filled = list(c.zero_filled)
        timeline = c.timeline
        if c.vote[-1] is not None:
            (channel, index, filled, first, enabled), word = c.vote[-1]
            if filled:
                i, q = 0, 0
            else:
                if word is None:
                    raise RuntimeError("read of a word never written, channel %d" % channel)
                i, q = sample_fields(word)
            if filled and enabled:
                zero_filled[channel] = saturating(zero_filled[channel], 1)
            if first:
                timeline = c.start_time
                self.start_records.append((edge, timeline[0], timeline[1], index))
            output = (channel, index, i, q, int(filled), int(first))
            self.reads.append((edge,) + output)

        # read data path: macro output, per-channel register, channel mux
        read_selected = c.read_picked
        read_picked = c.read_word
        read_word = read_word[1] if read_word is not None else None

        # zero-fill flags
        f4 = None
        hole_valid = [list(v) for v in c.hole_valid]
        changed = list(c.changed)
        if c.f3 is not None:
            channel, index, readable, passed, first, enabled = c.f3
            f4 = (channel, index, not readable, first, enabled)
            if not c.changed[channel]:
                for k in range(HOLE_SLOTS):
                    if passed[k]:
                        hole_valid[channel][k] = 0
        f3 = None
        if c.f2 is not None:
            (channel, index, first, enabled, seg_open, after_start, before_newest, inside,
             in_hole, passed) = c.f2
            readable = enabled and seg_open and after_start and before_newest and inside and not any(in_hole)
            f3 = (channel, index, readable, passed, first, enabled)
        f2 = None
        if c.f1 is not None:
            channel, position, first, enabled, seg_open, start, newest, holes = c.f1
            after_start = signed(position - start) >= 0
            ahead = signed(newest - position)
            in_hole = []
            passed = []
            for valid, low, length in holes:
                distance = signed(position - low)
                in_hole.append(valid and 0 <= distance < length)
                passed.append(valid and distance >= length)
            f2 = (channel, position, first, enabled, seg_open, after_start, ahead >= 0,
                  ahead <= WINDOW_AHEAD, in_hole, passed)
        f1 = None
        read_local = None
        if c.running:
            channel = c.slot
            enabled = (self.channel_enable >> channel) & 1
            holes = [(c.hole_valid[channel][k], c.hole_low[channel][k], c.hole_length[channel][k])
                     for k in range(HOLE_SLOTS)]
            f1 = (channel, c.position, c.first_pending and channel == 0, enabled,
                  c.seg_open[channel], c.seg_start[channel], c.newest[channel], holes)
            changed[channel] = 0
            position = c.position
            read_local = (channel, position & 1, (position >> 2) & (BUFFER_WORDS - 1), (position >> 1) & 1)

        # segment state from the received messages
        seg_open = list(c.seg_open)
        seg_start = list(c.seg_start)
        newest = list(c.newest)
        hole_low = [list(v) for v in c.hole_low]
        hole_length = [list(v) for v in c.hole_length]
        holes = list(c.holes)
        restarts = list(c.segment_restarts)
        for k in range(CHANNELS):
            m = c.message[k]
            if m is None or m.epoch != c.epoch or not enable:
                continue
            if m.kind == KIND_OPEN:
                if c.seg_open[k]:
                    restarts[k] = saturating(restarts[k], 1)
                seg_open[k] = 1
                seg_start[k] = m.first
                newest[k] = m.newest
                hole_valid[k] = [0] * HOLE_SLOTS
                changed[k] = 1
            elif c.seg_open[k]:
                newest[k] = m.newest
                if m.kind == KIND_GAP:
                    free = [s for s in range(HOLE_SLOTS) if not c.hole_valid[k][s]]
                    if free:
                        s = free[0]
                        hole_valid[k][s] = 1
                        hole_low[k][s] = (m.first - m.length) & INDEX_MASK
                        hole_length[k][s] = m.length
                        holes[k] = saturating(holes[k], 1)
                    else:
                        seg_start[k] = m.first
                        hole_valid[k] = [0] * HOLE_SLOTS
                        restarts[k] = saturating(restarts[k], 1)
                        changed[k] = 1

        # timeline
        epoch = c.epoch
        waiting = c.waiting
        running = c.running
        armed = c.armed
        delay = c.delay
        slot = c.slot
        position = c.position
        first_pending = c.first_pending
        start_time = c.start_time
        starts = c.timeline_starts
        if c.running:
            slot = (c.slot + 1) % CHANNELS
            if c.slot == CHANNELS - 1:
                position = (c.position + 1) & INDEX_MASK
                first_pending = 0
        if c.armed:
            if c.delay == 0:
                armed = 0
                running = 1
                slot = 0
                first_pending = 1
            else:
                delay = c.delay - 1
        sm = c.start_message
        if sm is not None and c.waiting and enable and sm[4] == c.epoch:
            first, channel, seconds, count, _ = sm
            delay = (CHANNELS - channel) % CHANNELS
            position = first
            start_time = (seconds, count)
            armed = 1
            waiting = 0
            starts = saturating(starts, 1)
        if rise:
            epoch ^= 1
            waiting = 1
            seg_open = [0] * CHANNELS
        if not enable:
            waiting = 0
            running = 0
            armed = 0
            slot = 0
            first_pending = 0
        if packet_down:
            seg_open = [0] * CHANNELS

        # commit
        c.output = output
        c.timeline = timeline
        c.zero_filled = zero_filled
        c.vote = [(c.f4, c.read_selected) if c.f4 is not None else None] + c.vote[:-1]
        c.read_selected = read_selected
        c.read_picked = read_picked
        c.read_word = read_word
        c.read_local = read_local
        c.f4, c.f3, c.f2, c.f1 = f4, f3, f2, f1
        c.hole_valid = hole_valid
        c.hole_low = hole_low
        c.hole_length = hole_length
        c.changed = changed
        c.seg_open = seg_open
        c.seg_start = seg_start
        c.newest = newest
        c.holes = holes
        c.segment_restarts = restarts
        c.epoch = epoch
        c.waiting = waiting
        c.running = running
        c.armed = armed
        c.delay = delay
        c.slot = slot
        c.position = position
        c.gray = gray(position)
        c.first_pending = first_pending
        c.start_time = start_time
        c.timeline_starts = starts
        c.enable_q = enable
        c.link_hold = LINK_HOLD if packet_down else max(0, c.link_hold - 1)
        if masked:
            c.link_reset()
        else:
            c.message = message
            c.start_message = start_message
        if rise:
            c.counters_clear()
            c.timeline_starts = 0

    def counters(self):
        p = self.packet
        c = self.core
        return {
            "timeline_running": c.running,
            "timeline_starts": c.timeline_starts,
            "zero_filled": list(c.zero_filled),
            "holes": list(c.holes),
            "segment_restarts": list(c.segment_restarts),
            "unknown_stream": p.unknown_stream,
            "discarded_after_reset": p.discarded_after_reset,
            "late": list(p.late),
            "early": list(p.early),
            "dropped_packets": list(p.dropped_packets),
        }


def run(beats, config, events=(), core_cycles=10000, core_period_ps=CORE_PERIOD_PS,
        packet_period_ps=PACKET_PERIOD_PS, core_phase_ps=0.0, packet_phase_ps=317.0):
    model = Alignment(beats, config, core_period_ps, packet_period_ps)
    pending = sorted(events, key=lambda event: event[0])
    event_next = 0
    end_ps = core_phase_ps + core_cycles * core_period_ps
    while True:
        core_time = core_phase_ps + model.core_edge_count * core_period_ps
        packet_time = packet_phase_ps + model.packet_edge_count * packet_period_ps
        now = min(core_time, packet_time)
        if now > end_ps:
            break
        while event_next < len(pending) and pending[event_next][0] <= now:
            _, name, value = pending[event_next]
            model.levels[name] = int(value)
            event_next += 1
        if core_time == packet_time:
            raise ValueError("clock edges coincide at %.1f ps" % now)
        if core_time < packet_time:
            model.core_edge()
        else:
            model.packet_edge()

    starts = []
    records = iter(model.start_records)
    for edge, channel, index, i, q, filled, first in model.reads:
        if first:
            _, seconds, count, _ = next(records)
            starts.append({"edge": edge, "seconds": seconds, "count": count, "index": index,
                           "frames": [], "frame": []})
        if not starts:
            continue
        frame = starts[-1]["frame"]
        frame.append((i, q, filled))
        if channel == CHANNELS - 1:
            starts[-1]["frames"].append(frame)
            starts[-1]["frame"] = []
    for start in starts:
        del start["frame"]
    return {"starts": starts, "reads": model.reads, "accepted": model.accepted,
            "counters": model.counters(), "model": model}


# stimulus helpers

def sample_word(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def packet_beats(stream_id, index, samples, cycle, value=None):
    """Beats of one packet whose first sample has absolute index `index`."""
    seconds, count = divmod(index, SAMPLES_PER_SECOND)
    if value is None:
        value = test_value
    beats = []
    for start in range(0, samples, 2):
        words = [sample_word(*value(stream_id, index + start + k)) for k in range(min(2, samples - start))]
        data = words[0] | ((words[1] << 32) if len(words) > 1 else 0)
        beats.append({
            "cycle": cycle,
            "tdata": data,
            "tkeep": 0xFF if len(words) > 1 else 0x0F,
            "tuser": (count << 64) | (seconds << 32) | stream_id if start == 0 else 0,
            "tlast": int(start + 2 >= samples),
        })
    return beats


def test_value(stream_id, index):
    i = ((index * 37 + stream_id * 11) % 65521) - 32760
    q = ((index * 53 + stream_id * 7) % 65519) - 32759
    return i, q


def schedule(lead, first_index, packet_samples, packets, phase=None):
    """Packets of every channel on one bus in arrival order.

    A channel's packet with first index x is due `lead[c]` samples of time
    ahead of core cycle 8 * (x - first_index); a packet that finds the bus
    busy follows the one before it."""
    arrivals = []
    phase = phase or [0] * CHANNELS
    for channel in range(CHANNELS):
        for n in range(packets):
            index = first_index + phase[channel] + n * packet_samples
            due = (index - first_index - lead[channel]) * 8 * CORE_PERIOD_PS / PACKET_PERIOD_PS
            arrivals.append((due, channel, index))
    arrivals.sort()
    offset = -arrivals[0][0] + 20
    beats = []
    bus = 0
    for due, channel, index in arrivals:
        cycle = max(int(np.ceil(due + offset)), bus)
        packet = packet_beats(0x100 + channel, index, packet_samples, cycle)
        for k, beat in enumerate(packet):
            beat["cycle"] = cycle + k
        beats.extend(packet)
        bus = cycle + len(packet)
    return beats


def expected_value(channel, index):
    return test_value(0x100 + channel, index)


def wrong_values(result):
    """Reads that are neither zero fill nor the channel's test value."""
    wrong = 0
    for _, channel, index, i, q, filled, _ in result["reads"]:
        if not filled and (i, q) != expected_value(channel, index):
            wrong += 1
    return wrong


def skew_case(lead_samples, packet_samples=64, margin=2, packets=40, slowest=7):
    """The slowest channel (7 or 0) keeps its nominal schedule, the channels
    between lead it by 8 samples each step, and the channel at the other end
    leads by `lead_samples` with its packets shifted by half a packet, so
    that its bursts never wait behind the slowest channel's on the bus."""
    step = [CHANNELS - 1 - k if slowest == CHANNELS - 1 else k for k in range(CHANNELS)]
    lead = [8.0 * n for n in step]
    early = 0 if slowest == CHANNELS - 1 else CHANNELS - 1
    lead[early] = lead_samples
    phase = [0] * CHANNELS
    phase[early] = packet_samples // 2
    base = 5 * SAMPLES_PER_SECOND + 1000
    beats = schedule(lead, base, packet_samples, packets, phase)
    config = {"stream_id": [0x100 + k for k in range(CHANNELS)], "channel_enable": 0xFF,
              "start_margin": margin, "enable": True}
    cycles = int(beats[-1]["cycle"] * PACKET_PERIOD_PS / CORE_PERIOD_PS) + 600
    return run(beats, config, core_cycles=cycles)


def summary(result):
    counters = result["counters"]
    starts = result["starts"]
    filled = [0] * CHANNELS
    frames = 0
    for start in starts:
        for frame in start["frames"]:
            frames += 1
            for k, (_, _, flag) in enumerate(frame):
                filled[k] += flag
    return {"starts": len(starts), "frames": frames, "filled": filled,
            "late": counters["late"], "early": counters["early"],
            "zero_filled": counters["zero_filled"], "wrong": wrong_values(result)}


def main(arguments):
    if arguments and arguments[0] == "skew":
        slowest = int(arguments[1]) if len(arguments) > 1 else 7
        margin = int(arguments[2]) if len(arguments) > 2 else 2
        for lead in [float(x) for x in arguments[3:]] or (0.0, 256.0, 448.0, 448.6, 449.0):
            result = skew_case(lead, margin=margin, slowest=slowest)
            print(lead, summary(result))
        return 0
    print(__doc__)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
