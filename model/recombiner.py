"""The recombiner from ingress beats to egress beats, as the three unit models chain.

alignment.py gives the read stream of each timeline start, correction.py corrects it and synthesis.py turns it
into wideband samples and egress beats.
"""

import numpy as np

import alignment
import correction
import synthesis

CHANNELS = 8
# cycle at which the first corrected sample of a timeline enters the synthesis model; only differences count
START_CYCLE = 64


def wideband_samples(corrected, start_count, taps, start_cycle=START_CYCLE):
    """Polyphase output of one timeline as (cycle, i, q, first, last), from corrected frames (F, 8, 2), by way of the
    synthesis model's cycle-by-cycle stream."""
    frames = corrected.shape[0]
    cycles = start_cycle + CHANNELS * frames + 64
    valid = np.zeros(cycles, dtype=bool)
    channel = np.zeros(cycles, dtype=np.int64)
    first = np.zeros(cycles, dtype=bool)
    sample_i = np.zeros(cycles, dtype=np.int64)
    sample_q = np.zeros(cycles, dtype=np.int64)
    span = slice(start_cycle, start_cycle + CHANNELS * frames)
    valid[span] = True
    channel[span] = np.tile(np.arange(CHANNELS), frames)
    first[start_cycle] = True
    sample_i[span] = corrected[:, :, 0].reshape(-1)
    sample_q[span] = corrected[:, :, 1].reshape(-1)
    timeline_count = np.full(cycles, int(start_count), dtype=np.int64)
    return synthesis.wideband_stream(valid, channel, first, sample_i, sample_q, timeline_count, taps)


def first_valid_cycle(samples):
    """Cycle in which egr_tvalid first rises for these samples with the FIFO empty: the beat of the first two samples
    reaches the FIFO BEAT_DELAY cycles after its second sample and leaves through the output register two cycles
    later."""
    return samples[1][0] + synthesis.BEAT_DELAY + 2


def egress_beats(samples, start_seconds, start_count, block_beats, ready=None, start_cycle=START_CYCLE):
    """Egress beats (tdata, tuser, tlast) and the overflow count of one timeline.

    ready: None for egr_tready held high, else a sequence of tready values for the cycles after the first cycle in
    which egr_tvalid is high (that cycle itself takes the first beat). Returns (beats, overflows)."""
    if not samples:
        return [], 0
    first = first_valid_cycle(samples)
    tail = 0 if ready is None else len(ready)
    cycles = samples[-1][0] + synthesis.BEAT_DELAY + 4 * (synthesis.FIFO_DEPTH + 4) + tail + 16
    tready = np.ones(cycles, dtype=bool)
    if ready is not None:
        tready[first + 1:first + 1 + len(ready)] = np.asarray(ready, dtype=bool)
    starts = {start_cycle: (int(start_seconds), int(start_count))}
    beats, overflows = synthesis.egress(samples, starts, block_beats, tready, cycles)
    return beats, overflows


def timeline_beats(frames, start_seconds, start_count, config, table=None, taps=synthesis.TAPS_DEFAULT,
                   ready=None):
    """Corrects one timeline's frames (F, 8, 3) and packs its wideband output.

    Returns a dict with beats, overflows and the correction model's result (for read-back of phase and delay)."""
    frames = np.asarray(frames, dtype=np.int64)
    result = correction.correct(frames, config, table, start_count)
    samples = wideband_samples(result["corrected"], start_count, taps)
    block_beats = int(config.get("block_beats", 64))
    beats, overflows = egress_beats(samples, start_seconds, start_count, block_beats, ready)
    return {"beats": beats, "overflows": overflows, "correction": result}


# alignment, with the bench's clock edges

CORE_PHASE_PS = 444.45
PACKET_PHASE_PS = 640.0
CORE_PERIOD_PS = 888.9
PACKET_PERIOD_PS = 1280.0


def align(beats, config, events, core_cycles):
    """Runs the alignment model on the bench's edges.

    beats: (cycle, tdata, tkeep, tuser, tlast) in bus order. events: (time_ps, name, value), where name is one of
    the alignment model's levels or channel_enable (the CHANNEL_ENABLE register as both domains see it). ENABLE
    starts at its reset value, 0, and only events raise it."""
    offered = [{"cycle": cycle, "tdata": data, "tkeep": keep, "tuser": user, "tlast": int(last)}
               for cycle, data, keep, user, last in beats]
    settings = {
        "stream_id": list(config["stream_id"]),
        "channel_enable": int(config.get("channel_enable", 0xFF)),
        "start_margin": int(config.get("start_margin", 2)),
        "enable": False,
    }
    levels = [event for event in events if event[1] != "channel_enable"]
    changes = sorted(event for event in events if event[1] == "channel_enable")
    if not changes:
        result = alignment.run(offered, settings, levels, core_cycles, CORE_PERIOD_PS, PACKET_PERIOD_PS,
                               CORE_PHASE_PS, PACKET_PHASE_PS)
        return {"starts": result["starts"], "accepted": result["accepted"], "counters": result["counters"],
                "reads": result["reads"]}

    # The alignment model takes CHANNEL_ENABLE as a setting, so its run is repeated here with the register
    # changed between edges.
    model = alignment.Alignment(offered, settings, CORE_PERIOD_PS, PACKET_PERIOD_PS)
    pending = sorted(levels + changes, key=lambda event: event[0])
    event_next = 0
    end_ps = CORE_PHASE_PS + core_cycles * CORE_PERIOD_PS
    while True:
        core_time = CORE_PHASE_PS + model.core_edge_count * CORE_PERIOD_PS
        packet_time = PACKET_PHASE_PS + model.packet_edge_count * PACKET_PERIOD_PS
        now = min(core_time, packet_time)
        if now > end_ps:
            break
        while event_next < len(pending) and pending[event_next][0] <= now:
            _, name, value = pending[event_next]
            if name == "channel_enable":
                model.channel_enable = int(value)
            else:
                model.levels[name] = int(value)
            event_next += 1
        if core_time < packet_time:
            model.core_edge()
        else:
            model.packet_edge()

    starts = []
    records = iter(model.start_records)
    for edge, channel, index, i, q, filled, first in model.reads:
        if first:
            _, seconds, count, _ = next(records)
            starts.append({"edge": edge, "seconds": seconds, "count": count, "index": index, "frames": [],
                           "frame": []})
        if not starts:
            continue
        frame = starts[-1]["frame"]
        frame.append((i, q, filled))
        if channel == CHANNELS - 1:
            starts[-1]["frames"].append(frame)
            starts[-1]["frame"] = []
    for start in starts:
        del start["frame"]
    return {"starts": starts, "accepted": model.accepted, "counters": model.counters(), "reads": model.reads}


def chain(beats, config, events, core_cycles, table=None, taps=synthesis.TAPS_DEFAULT, ready=None,
          nominal_changes=(), aligned=None):
    """Egress beats of every timeline that the stimulus starts.

    config: the registers as one dict (alignment, correction and block_beats keys). nominal_changes lists
    (core edge, channel, value) for DELAY_NOMINAL writes that reach the Farrow at that edge.
    Returns a dict: timelines (each with edge, seconds, count, frames, beats, overflows, correction), counters
    and accepted (clk_pkt edge of every ingress beat taken). aligned may hold the result of align() for the same
    stimulus, to correct it again with other settings."""
    if aligned is None:
        aligned = align(beats, config, events, core_cycles)
    timelines = []
    for start in aligned["starts"]:
        frames = np.asarray(start["frames"], dtype=np.int64).reshape(-1, CHANNELS, 3)
        if frames.shape[0] < 2:
            continue
        settings = dict(config)
        if nominal_changes:
            nominal = np.tile(np.asarray(config.get("delay_nominal", correction.RESET_CONFIG["delay_nominal"]),
                                         dtype=np.int64), (frames.shape[0], 1))
            for edge, channel, value in sorted(nominal_changes):
                frame = max(0, -(-(edge - start["edge"]) // CHANNELS))
                nominal[frame:, channel] = value
            settings["delay_nominal"] = nominal
        result = timeline_beats(frames, start["seconds"], start["count"], settings, table, taps, ready)
        result.update({"edge": start["edge"], "seconds": start["seconds"], "count": start["count"],
                       "index": start["index"], "frames": frames})
        timelines.append(result)
    return {"timelines": timelines, "counters": aligned["counters"], "accepted": aligned["accepted"],
            "aligned": aligned}


def stopped_beats(timeline, frame_count, config, taps=synthesis.TAPS_DEFAULT):
    """Egress beats of a timeline that stops after frame_count of its frames. The correction and the synthesis
    filter are causal, so the corrected frames of the longer run serve."""
    corrected = timeline["correction"]["corrected"][:frame_count]
    samples = wideband_samples(corrected, timeline["count"], taps)
    beats, _ = egress_beats(samples, timeline["seconds"], timeline["count"], int(config.get("block_beats", 64)))
    return beats
