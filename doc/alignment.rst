Alignment
=========

The alignment units turn eight channel streams that arrive with up to 3.6 us of relative skew into one timeline on
which every channel is read at the same absolute sample index. The ingress (``ingress``, on ``clk_pkt``) gives every
sample its absolute index and writes it into its channel's buffer. The buffer (``align_buffer``) holds 512 samples
a channel in two two-clock macros. The read side (``align_read``, on ``clk_core``) keeps one read position R for all
channels, reads one channel a cycle in channel order 0 to 7, and replaces every sample that its channel has not
delivered with zero. The read address never moves with the correction loop, which takes the fractional and integer
delay in the Farrow.

What the ingress port accepts, drops and counts is specified in the ingress section of :doc:`interface`. The register
view of the counters and of START_MARGIN is in the same document.

Absolute index and buffer position
----------------------------------

The absolute index of a packet's first sample is seconds x 140,625,000 + count, taken from ``ing_tuser`` and kept
to 40 bits. Later samples of the packet follow at one index each. Every comparison between two indices is made on
their 40-bit difference taken as a signed number, so the wrap of the index after 7,818 s is not seen.

The buffer position of index x is x modulo 512. Each channel has two macros, bank 0 for even indices and bank 1 for
odd ones, and each 64-bit word holds two samples of one parity.

=========  ==============  =============================
Field      Index bits      Use
=========  ==============  =============================
bank       x[0]            macro of the channel pair
word       x[8:2]          macro address
half       x[1]            [31:0] when 0, [63:32] when 1
=========  ==============  =============================

A beat's two samples always have different parities, so a beat writes one half word in each bank at most. The write
mask selects the half, and the other half of the word keeps its content.

Segments, holes and drops
-------------------------

The ingress follows each channel's stream as a segment, a run of indices from its first sample to the newest sample
written, with up to four holes inside. A channel needs a new segment after every reset of either domain and after
every enable, and it opens one at the first sample that it accepts after that. For every later packet the ingress
compares the first index h with the channel's newest written index n.

=================================  ==================================================  ===========================
Header index                       Outcome                                             Counted in
=================================  ==================================================  ===========================
h = n + 1                          written as a continuation of the segment
n + 1 < h <= n + 512               written, and n + 1 to h - 1 become a hole           HOLES[c] (core)
h > n + 512                        new segment opened at h                             SEGMENT_RESTARTS[c] (core)
n - 511 <= h <= n                  whole packet dropped, nothing written               DROPPED_PACKETS[c]
h < n - 511                        new segment opened at the first sample written      SEGMENT_RESTARTS[c] (core)
                                   from the packet on
=================================  ==================================================  ===========================

A duplicated or reordered packet therefore falls in the drop row, and a lost packet leaves a hole. Inside a packet
the samples follow one another, so a hole can only start at a packet boundary or after samples refused by the write
window below. A segment always opens at the first sample that is written after the event that asked for it, so a
header whose own samples are refused opens the segment at a later sample of the packet or of a later packet.
While a channel waits for that sample, its headers are not compared with n, so none of its packets is dropped.
Their samples meet the write window, and after a backward jump while the timeline runs those at or below the old
newest index are refused as late.

While the timeline runs, every sample is checked against the write window R to R + 510, with R as the ingress sees
it. A sample below R is refused and counted in LATE[c], and one above R + 510 is refused and counted in EARLY[c].
The next sample written after a refused run starts the hole that covers it, or a new segment when the run is longer
than 511 samples. While the timeline is stopped there is no window.

The limit R + 510 keeps R + 511 and R + 512 out of the buffer while R is read, because R + 512 is R's own position.
One other index can still reach R's word while R is read: R + 2 when bit 1 of R is clear, and R + 510 when it is
set. While the timeline runs each index of a channel is written at most once, and the read side outvotes that one
write, as described under the read timeline.

After a backward jump (h < n - 511) while the timeline runs, every sample of the channel at or below the old
segment's newest index n is refused and counted in LATE[c], because the read side still reads the old segment from
the same words until the new segment's message arrives. The rule ends when the timeline stops, and by then R has
passed n in any case, since n was at most R + 510 when it was written.

The read side keeps four holes a channel. A hole slot is freed at the fourth ``clk_core`` edge after the start of
the channel's slot in the first frame whose index lies above the hole's last index, unless a message changed the
channel's segment since that slot. A fifth hole opens a new segment at the sample after it, because the read side
cannot mark the fifth gap. The ingress sends each hole to the read side before any index beyond it, and when a
second hole arises on a channel before the first has been sent, it opens a new segment at the later packet instead.

Read timeline
-------------

While the timeline runs, a frame of eight cycles reads index R of channel 0 to channel 7, one channel a cycle, and R
increases by one at the start of the next frame. A sample is read from the buffer when all of the following hold,
and is replaced by zero with ``read_filled`` high otherwise:

* the channel is enabled in CHANNEL_ENABLE,
* its segment is open,
* R is at or above the segment's first index,
* R is at or below the newest index written, as the read side knows it,
* the newest index is at most R + 510, so the sample has not been overwritten,
* R lies in none of the channel's holes.

Every zero fill of an enabled channel is counted in ZERO_FILLED[c]. A disabled channel reads as zero with
``read_filled`` high and is not counted.

A write into the other half of a word spoils a read of that word when the write edge and the read edge lie less than
one ``clk_core`` period apart, in either order, because the macro's views say nothing of a row that both ports use.
The macro model then returns an unknown word. While R is read, one index can still be written into R's word (R + 2
or R + 510), and only once. A sample that the read side knows as written reached its macro at least 3.5 ``clk_core``
cycles before the first read. Every word is therefore read three times, at the second, fourth and sixth ``clk_core``
edges after the start of channel c's slot, and R's half is taken as the bitwise majority of the three copies. One
write can spoil only one of them.

``model/alignment.py`` takes the sample as the macro holds it at the first of the three reads. The RTL gives the
same value whenever no write of the sample's own index falls within the three reads, which the timing-free
conditions below ensure.

The read of index R leaves ``align_read`` nine ``clk_core`` cycles after R is presented to the buffer. Its stages
are the per-channel read registers next to the channel's two macros, the macro reads, a per-channel register that
selects bank and half and keeps the vote, a register that selects the channel, and the output register with zero
fill. The zero-fill decision runs in step in four registered stages (state, comparisons, decision, alignment), and
its result then waits four cycles for the vote.

The state stage takes the channel's segment state through an AND-OR select on a one-hot channel pick, which is
decoded from the next slot one cycle early, so that no slot register drives the state of all eight channels. A
hole is kept as its end (the first index after it) and its length, as the message carries them, so that no
subtraction lies between the message register and the hole slot. R lies in the hole when R minus the end is
between minus the length and -1, and R has passed the hole when that difference is at least 0 and below 2^39
minus the length. This is exactly the outcome of the comparison with the hole's lowest index.

No borrow runs through all 40 bits in one cycle. The comparison stage subtracts only the low nine bits and compares
the upper bits 38 to 9 (less than, equal, and equal to the position's upper bits plus one), and the decision stage
joins them. Bit 39 of a difference follows from the two sign bits and the borrow out of bit 38, and bits 38 to 9 of
the difference are all ones or all zeros exactly when the upper parts differ by the low borrow less one or by the
borrow. The outcome is that of the signed 40-bit difference for every pair of indices. The increment of R is also
split, at bit 20, over two cycles, which the eight cycles between advances allow.

==================  =========  ========  ===============================================================
Port                Direction  Width     Content
==================  =========  ========  ===============================================================
read_valid          out        1         high every cycle while the timeline runs
read_channel        out        3         channel of the sample, 0 to 7 in order
read_sample         out        32        sample_t, {Q, I}, zero when filled
read_filled         out        1         the sample was replaced by zero
read_first          out        1         channel 0 of the first frame after a timeline start
timeline_seconds    out        32        seconds of the frame marked by read_first
timeline_count      out        32        sample count of that frame within its second
==================  =========  ========  ===============================================================

``timeline_seconds`` and ``timeline_count`` change in the cycle of ``read_first`` and hold until the next one.

Start rule
----------

When the timeline is stopped and enabled, the read side waits for a start from the ingress. The ingress sends one
start for each enable, at the first header of a packet on channel c with index h, arriving at ``clk_pkt`` cycle t,
for which every condition below holds:

* every enabled channel has an open segment, and the header opens none,
* the newest written index of every other enabled channel is at or above h,
* every enabled channel has a header history, which is two headers for the other channels and one for channel c,
  the trigger being its second,
* no enabled channel, channel c included, lags the header by more than one ``clk_pkt`` cycle. The lag of channel X
  is the larger of 9 x t_X - 50 x h_X over its last two headers in the history (index h_X at cycle t_X), and the
  header's own is 9 x t - 50 x h, one sample lasting 50/9 ``clk_pkt`` cycles. Channel X lags the header by more
  than one cycle when its lag exceeds the header's by more than 9,
* h - START_MARGIN, plus 1 when c is not 0, is at or above the latest first index of the enabled channels' present
  segments,
* the header sample is written.

A header enters its channel's history when its first sample is written in the current epoch. Dropped headers,
headers whose first sample is refused and headers of an earlier epoch do not enter it, while headers that open a
hole or a segment do. The cycle t_X is the ``clk_pkt`` edge at which the header beat was accepted at the port, and a
header accepted in the ``clk_pkt`` cycle directly before the trigger is not yet in the history. Each lag is kept to
24 bits and compared on its 24-bit difference, which is exact while two lags differ by less than 2^23 / 9
``clk_pkt`` cycles (about 1.19 ms).

The latest first index is taken over the segments as the ingress opened them, a segment opened by a second unsent
hole included, and no header starts the timeline in the ``clk_pkt`` cycle after a segment opens, because its
decision was taken before the new first index was known. A restart at a fifth hole is made by
the read side, which the ingress does not see, so it does not count. After such a restart before the start, the
channel reads zeros, counted in ZERO_FILLED[c], until R reaches its restarted segment.

The lag stays constant along a channel's schedule, so the lag condition picks the channel whose headers arrive
latest against their indices. The second condition alone is not enough, because with long packets a channel can
hold index h in a packet that began long before, while its next header is due after the trigger channel's. Taking
the larger lag of two headers keeps an early header (for example the later of two swapped packets) from making a
slow channel look fast, and lets a one-off late header age out, so the start cannot be held for good. The slack of
one cycle covers the rounding of arrivals to ``clk_pkt`` edges. A channel without traffic holds the start through
the second condition.

The start presets R to h - START_MARGIN - E, using the START_MARGIN that the ingress applied to the conditions and
the spare margin E below. The ingress takes a new START_MARGIN once two successive synchronized samples agree, and
the preset travels in the start bundle, so the core never combines it with its own copy. The read side places the
first frame so that channel c reads the preset index one cycle after the start has arrived. When c is not 0 that
index has already passed for channel 0, so the first frame reads index h - START_MARGIN - E + 1, and
``timeline_count`` is one higher. Channels c to 7 of the preset index are not read, and ``read_valid`` rises with
channel 0 of the first frame, marked by ``read_first``. TIMELINE_STARTS counts starts.

The spare margin gives the slowest channel room for headers that arrive later against their index than any header
seen before the start, for example behind another channel's packet on the bus. It is half the part of the window
that the skew seen so far leaves unused, and it is 0 at the full skew of the specification. The ingress keeps two
lags for the epoch, on the same scale as the header lags (9 x t - 50 x x for index x written from a beat accepted at
``clk_pkt`` cycle t):

* the top lag, the largest lag of a header whose first sample was written,
* the bottom lag, the smallest lag of any sample written.

From these it forms U = 25,300 - (top - bottom), the unused part of 506 samples in lag units of 1/50 sample, and
E = floor(41 x U / 4096) when U is at least 0 and both lags exist, and 0 otherwise. U and E are registered one after
the other, and the bottom lag takes a written sample a cycle after its write, so a sample or header written within
three ``clk_pkt`` cycles before the trigger's decision does not count yet. E is cut to the distance from
h - START_MARGIN, plus 1 when c is not 0, down to the latest first index (0 when that distance is negative), so the
first frame read is never below the latest first index. The start bundle leaves one ``clk_pkt`` cycle after the
decision, with the preset and its time already moved back by E. All lags are 24 bits wide and compared on their
24-bit difference, as above.

R then trails the trigger channel's header by START_MARGIN + E samples, one fewer when c is not 0, plus the
crossing. Every other channel delivers its headers earlier against R, by the lag condition, and no enabled channel
is read before the first sample of its segment as the ingress opened it.

Enable, disable and resets
--------------------------

At every rise of ENABLE, as seen in the core domain, the read side starts a new epoch and drops every segment. The
ingress sees the new epoch through a synchronizer, marks every channel as needing a new segment and clears its
unsent messages. Messages and starts carry their epoch, and the read side ignores those of an old one. The timeline
then starts again by the start rule. When ENABLE falls the timeline stops at once. Reads already issued to the
buffer still leave with ``read_valid`` high, so ``read_valid`` falls nine cycles later and the last frame can end
before channel 7. A start that arrives while ENABLE is 0 is ignored and not counted, and the next rise of ENABLE
waits for a start of its own epoch.

A change of CHANNEL_ENABLE neither drops nor opens a segment. While a channel is disabled the ingress counts its
packets in UNKNOWN_STREAM, it reads as zero without a count, and the start rule ignores it. When it is enabled
again its next packet is judged against its newest index like any other, so a jump of more than 511 samples is
counted in SEGMENT_RESTARTS[c]. A channel that has had no segment in the epoch opens one without a count.

A core reset clears the read side, and ``read_valid`` falls at the first ``clk_core`` edge of the reset. While the
core domain is in reset the ingress holds ``ing_tready`` low, because the read logic behind the port is in reset,
and it treats every channel as needing a new segment. After the reset the core configuration is sent again, its
ENABLE rises, and the timeline starts as after an enable.

A packet domain reset clears the ingress. While the packet domain is in reset the read side ends every channel's
segment, so the running timeline reads zeros. After the reset the ingress keeps ``ing_tready`` low until the packet
configuration has arrived, discards beats up to and including the next ``ing_tlast``, and opens new segments at
the following packets that fall in the window. Samples that were in the buffer before the reset are not read again,
so an early channel loses up to its lead on the slowest channel.

The position R keeps its value through a core reset, so that the ingress never sees a position of zero while it
still sees the timeline running.

Crossings
---------

==================  =========  ======================================  ==========================================
Signal              Direction  Scheme                                  Latency
==================  =========  ======================================  ==========================================
R                   to pkt     40-bit Gray count, two flops and a      3 to 4 ``clk_pkt`` edges to the window
                               binary register
timeline running    to pkt     three flops and a register              one edge more than R
waiting, epoch      to pkt     two flops each, levels                  2 to 3 ``clk_pkt`` edges
START_MARGIN        to pkt     two flops, taken when two samples       4 to 5 ``clk_pkt`` edges, changes only
                               agree                                   while the timeline is stopped
segment messages    to core    92-bit bundle a channel, toggle         4 to 5 ``clk_core`` edges when idle, one
                               request, acknowledge                    round trip more when busy
start               to core    104-bit bundle, toggle request          4 to 5 ``clk_core`` edges, once an epoch
==================  =========  ======================================  ==========================================

R changes by one at a time while the timeline runs, so its Gray count is exact after the synchronizer. A preset
changes many bits at once, but it happens while the running flag is low, and the running flag rises at least one
``clk_core`` cycle after the preset and passes one register stage more than R, so R is settled when the flag is
seen. A segment message holds the channel's newest index, and, when it opens a segment or reports a hole, the
first index after the hole and the hole's length. The ingress folds later events into one unsent message while the
previous one is in flight. Every bundle is held stable from its request until its acknowledge, and the constraints
bound each bundle's delay to one destination period. A destination loads a bundle on the third of its own edges
after the request arrives, so the bundle has settled at least one destination period earlier. Each bit of the Gray
bus of R and the start request is bounded to 0.3 ns from its launching flop to its first synchronizer flop, because
both paths enter the budget below. The bound is below one ``clk_core`` period, so no two bits of the Gray count
change within one ``clk_pkt`` capture.

While the core domain is in reset the receivers copy each request into its acknowledge, and the ingress takes its own
requests as acknowledged. While the packet domain is in reset the ingress' requests return to zero and the
receivers again follow them. The ingress clears its requests at the first ``clk_pkt`` edge of its reset, up to
1.28 ns after ``rst_pkt_n`` falls, and a short pulse can end before that return has passed the synchronizer, so the
receivers stay masked for four ``clk_core`` cycles after the read side sees the packet domain leave reset. That
covers the latest return, which reaches the receivers 3.95 ns after the fall, while the mask lasts at least 4.44 ns.
Neither side then sees a transfer that the other did not make, provided the read side
sees the packet domain leave reset before the ingress sends its first message. The ingress sends its first
message at least 11 ``clk_pkt`` edges (14 ns) after its own domain leaves reset, and the read side sees the release
at most 2.7 ns after ``rst_pkt_n`` rises, so that holds. The configuration replay adds nothing to this margin,
because the ring domain sends the packet copy throughout the reset, and the copy can load at the first ``clk_pkt``
edge after the release.

Budget of the alignment margin
------------------------------

Skew S is the largest time, in samples, by which a sample is written on one channel ahead of the slowest channel's
schedule for the same index, measured at the block's port with bursts and bus waits included. The slowest channel's
schedule is the write of its latest header, the one with the larger lag of the two in its history at the start,
plus 8 core cycles for each index after it. Packet bursts therefore count in S: the last sample of a 64-sample packet
arrives 31 beats after its header (5.6 samples of time) but is due 63 samples after it, which adds 57.4 samples to
the header-to-header offset.

Let D be the time from the write of the slowest channel's header sample to its read at the macro. The start path
gives

    D = 4.56 + phi + d_start + 8 x (START_MARGIN + E) core cycles,

with phi from 0 to 1 cycle for the phase of the two clocks and d_start the wire delay of the start request. The
start leaves the ingress one ``clk_pkt`` edge (1.44 core cycles) before the write, and the preset index is read at
the macro seven ``clk_core`` edges later (two synchronizer flops, detection, preset, first read slot, read register,
macro). A first synchronizer flop that resolves late does so only when the request arrived at its edge, so late
resolution and the worst phase do not add.

A sample of the early channel is accepted only up to R + 510, with R sampled 6 ``clk_pkt`` edges (8.64 core
cycles) before the write, plus the wire delay d_gray of the Gray bus. R advances at the start of each frame, and channel c
reads at the macro c + 2 cycles later, so the slowest channel's slot c_B widens the window for it. No sample is lost
when

    8 x S + D <= 8 x 510 - 8.64 - d_gray + 2 + c_B.

The wire delays d_gray and d_start are counted from the launching flop's clock pin to the first synchronizer flop,
clock-to-output included, which is what the constraints bound.

=======================================  ===============  ==============================================
Item                                     Core cycles      Note
=======================================  ===============  ==============================================
Window, 510 samples                      4,080
R sampled before the write               -8.64            two flops, binary register, two decision
                                                          stages, write register
Gray bus of R, at most 0.3 ns            -0.34            bound of each bit
Macro read after the frame starts        +2               read register, macro
Start path, worst phase                  -5.56
Start request, at most 0.3 ns            -0.34            bound
START_MARGIN = 2                         -16
Spare margin E                           0                0 at this skew, -8 x E in general
Slowest channel in slot 0                0                worst order, up to +7 in slot 7
Left for skew                            4,051.1          506.39 samples, 3.601 us
Skew of the specification, 3.6 us        4,050            506.25 samples
=======================================  ===============  ==============================================

With START_MARGIN = 2 and E = 0 the buffer absorbs 506.39 samples in the worst channel order and 507.27 samples
when the slowest channel reads last in the frame, against the specification's 506.25. Each further sample of
START_MARGIN or E costs one sample of skew, so START_MARGIN = 3 absorbs 505.39 samples and misses the specification
in the worst order. START_MARGIN = 1 gains a sample but leaves D at 12.56 cycles, which is enough only while the
slowest channel's message bundle is idle at its headers. A START_MARGIN of 0 acts as 1.

The two 0.3 ns bounds are needed. Bounded only to one destination period (1280 ps for the Gray bus, 888.9 ps for the
start request), the two wires would take 2.44 cycles and leave 506.17 samples, short of the specification.

The late side of the budget is set by the newest-index crossing. The read side must know a header's newest index
one cycle before it reads the macro, which is about 4 cycles after the write when the channel's message bundle is
idle and about 15 when a message is still in flight at the header. START_MARGIN = 2 gives D of at least
20.5 + 8 x E cycles. The lag slack of the start rule lets the slowest channel's headers arrive up to one ``clk_pkt``
cycle (1.44 core cycles) later than the trigger, which leaves 19.1 + 8 x E cycles, about 4.1 + 8 x E more than the
busy crossing needs.

A header of the slowest channel that arrives later against its index than the later of the two headers in its
history therefore loses no sample while the delay stays within E + 0.5 samples. A header that arrives d samples
later than that comes d samples closer to R, and its first samples are refused as late or written after their read,
so they read as zeros and count in ZERO_FILLED[c]. E is taken from the early side. With the skew seen at the start
at S samples, E is about (506 - S) / 2, and the window then absorbs 506.39 - E samples in the worst order, so the
skew may grow after the start by about E beyond the skew seen before it is refused as early. At the specification's
full skew E is 0, and the 3.6 us then assumes, as without E, that no header of the slowest channel arrives more than
0.5 samples later than its history. Packet lengths that alternate between two values, and a bus wait that also hit
one of the two headers before the start, are within that at any skew, and a later bus wait is absorbed up to E.
Raising START_MARGIN by d, rounded up, adds d samples on the late side at the cost of d samples of skew.

Worked case
~~~~~~~~~~~

Take 64-sample packets on all eight channels. The slowest channel keeps its schedule, the channels between lead it
by 8 to 48 samples, and the channel at the other end of the frame leads it by 448.85 samples header to header, with
its packets offset by half a packet so that its bursts do not wait behind the slowest channel's. The earliest
channel's skew is 448.85 + 57.4 = 506.25 samples.

Under the rule of holding R until every channel's newest index reaches R plus the longest packet plus the margin, R
trails the slowest channel's header by at least 66 samples. The earliest channel then needs a window of 506 + 66 =
572 samples, and its samples arrive beyond R + 510 for as long as the skew lasts, so it is refused as early and read
as zeros.

Under the start rule above, the start comes on a header of the slowest channel, E is 0 at this skew, R trails the
header by D of about 21 cycles, and the earliest channel needs 506.25 + 2.7 samples, within the window. The model
(``model/alignment.py``, function ``skew_case``, without wire delays) gives these outcomes for 40 packets a channel,
about 2,450 frames, counting the earliest channel's refusals and zero fills:

==========================  ===========  ===============  ===========  =============
Case                        Skew         START_MARGIN     EARLY        ZERO_FILLED
==========================  ===========  ===============  ===========  =============
slowest 0, earliest 7       505.4        2                0            0
slowest 0, earliest 7       506.25       2                0            0
slowest 0, earliest 7       506.5        2                6            6
slowest 0, earliest 7       506.75       2                31           2,052
slowest 0, earliest 7       507.0        2                31           2,052
slowest 7, earliest 0       506.25       2                0            0
slowest 7, earliest 0       507.25       2                0            0
slowest 7, earliest 0       507.5        2                27           1,924
slowest 7, earliest 0       507.75       2                31           2,051
==========================  ===========  ===============  ===========  =============

The other channels have no refusal and no zero fill in any of these runs, apart from the frames after their last
packet. The limits found, between 506.25 and 506.5 samples in slot 0 and between 507.25 and 507.5 in slot 7, agree
with the budget without wire delays (506.48 and 507.35).

Once the window is exceeded the early channel leaves one refused sample a packet as a hole. Holes then outnumber the
four slots before R passes them, so the segment restarts and most of the channel is read as zeros.

Counters
--------

Every counter is 16 bits wide, saturates at 0xFFFF, and is cleared by its own domain's reset and on every rise of
ENABLE as seen in that domain.

=======================  ========  ===============================================================
Counter                  Domain    Counts
=======================  ========  ===============================================================
TIMELINE_STARTS          core      starts of the timeline
ZERO_FILLED[c]           core      samples of an enabled channel read as zero
HOLES[c]                 core      holes recorded in one of the four slots
SEGMENT_RESTARTS[c]      core      segments opened while one was open (jump, fifth hole, folded hole)
UNKNOWN_STREAM           packet    packets whose stream ID matches no enabled channel
DISCARDED_AFTER_RESET    packet    beats discarded after a packet domain reset
LATE[c]                  packet    samples refused below R, or at or below the old newest index
                                   after a backward jump
EARLY[c]                 packet    samples refused above R + 510
DROPPED_PACKETS[c]       packet    packets whose first index lies at or below the newest, by at most
                                   511
=======================  ========  ===============================================================

A segment opened at an enable or after a reset is not a restart. The samples of a dropped packet are not counted in
LATE or EARLY.

Model and outcomes that depend on timing
----------------------------------------

``model/alignment.py`` describes the three units at register level in both clock domains and gives, for a stimulus
with its clock edges, every ``read_*`` output, the start times and the counters. A synchronizer on silicon can
resolve one edge later than in simulation, so an outcome decided within a crossing's uncertainty of a limit can
change. A stimulus is free of such outcomes when:

* no sample is written within 18 core cycles before the read of its index. START_MARGIN = 2 keeps this for the
  slowest channel while its headers arrive no later against their index than the trigger header plus E samples.
  The lag slack of the start rule lets them arrive up to 1.44 cycles later, which still leaves 19.1 cycles,
* every sample is at least 2 indices inside or outside the window when it arrives,
* two headers that could trigger the start are at least 24 core cycles apart,
* no hole message reaches the read side within 4 core cycles of the freeing of a hole slot on the same channel,
  because that decides whether a hole is the fifth,
* resets and configuration changes (CHANNEL_ENABLE included) are at least 40 core cycles away from the nearest
  beat, and the clock edges of the two domains never coincide.

Cases that break one of these are marked timing-dependent below. The bench still compares them with the model,
whose synchronizers resolve as the RTL's do in simulation, but only the outcome stated for them is required of
silicon.

Tests
-----

Each case below names its stimulus. In every one the bench compares each ``read_*`` output and the counters with
the model. Unless marked timing-dependent, the expected outcome is also exactly the model's.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Case
     - Stimulus
     - Expected
   * - R1
     - Eight channels with 64-sample packets and again with 256-sample packets. The slowest channel keeps its
       schedule, the others lead it by up to 2 us (281.25 samples of skew) in one run and 3.6 us (506.25 samples)
       in another, counted with bursts as above. The slowest channel reads last in the frame (channel 7).
       ENABLE is raised before the first packet.
     - One start. No LATE, EARLY or ZERO_FILLED after the first frame until the stream ends.
   * - R3
     - The 3.6 us run of R1 with 64-sample packets and 506.25 samples of skew, with the slowest channel reading
       first in the frame (channel 0) and the earliest last (channel 7), so the window is at its narrowest. A second
       run uses 256-sample packets with the slowest channel in slot 7.
     - No refusal and no zero fill in either run.
   * - R6
     - The R1 stream at 3.6 us with a core reset of 100 ns in the middle of traffic. A second run raises ENABLE
       in the middle of the stream, 3 us after the first packets. Timing-dependent (reset near beats).
     - ``read_valid`` falls in the reset, and the timeline starts again by the start rule after it. The first
       frame after each start carries ``read_first`` and its time.
   * - R7
     - The R1 stream at 2 us with a packet domain reset asserted in the middle of a packet and released with a
       beat offered in the first ``clk_pkt`` cycle after the reset ends. Timing-dependent (reset near beats).
     - ``ing_tready`` stays low until the packet configuration has arrived. The rest of the interrupted packet is
       discarded and counted, segments reopen at the following packets, and zero fill covers the gap.
   * - R8
     - The R1 stream at 2 us with one packet lost on channel 3, two non-adjacent packets lost on channel 5, three
       adjacent packets lost on channel 6, a packet repeated on channel 1, two packets swapped on channel 2, and one
       packet of an unknown stream ID. A second run uses 16-sample packets, with channel 0 leading by 300 samples
       and losing five packets one packet apart.
     - Zero fill exactly over each lost packet, HOLES and DROPPED_PACKETS as in the table of outcomes above, and
       UNKNOWN_STREAM 1. In the second run four holes are kept, and the fifth restarts channel 0's segment, so
       channel 0 reads zeros from R up to the packet after the fifth hole.
   * - R9
     - The R1 stream at 2 us in which the slowest channel's second and third packets are swapped, so that the
       later one arrives in the earlier one's slot just before the start.
     - The start waits for the slowest channel's next header. Only the late packet is dropped, and no channel has
       a refusal or zero fill after the first frame.
   * - R10
     - Channel 6 leads the slowest channel by 447 samples header to header. Its thirteenth packet follows the
       twelfth directly on the bus, with every index 520 lower (a backward jump just over 511 samples) and sample
       values that differ from the earlier ones, and its later packets keep that offset.
     - Every sample of channel 6 from the jump on is refused as late, and the old segment is read unchanged up to
       its newest index and as zeros after it. No read returns a sample of the new packets.
   * - R11
     - The R1 stream at 2 us in which every packet is sent once its last sample exists, and the slowest channel
       alternates packets of 65 and 63 samples, so its headers alternate by two samples of lag.
     - The start comes on the header of a 65-sample packet, and the slowest channel has no refusal and no zero
       fill after the first frame.
   * - A2
     - The R1 stream at 2 us with lengths of 63 and 65 samples on the slowest channel, in which two of its
       headers after the start wait behind other packets on the bus and arrive 3.2 and 3.7 samples later against
       their index than any header before the start (bench run ``packet_faults``).
     - E covers the delay, so the slowest channel has no refusal, and its zero fill covers exactly its lost packets.
   * - S3
     - The R1 stream at 2 us with START_MARGIN 1 and 2, in which the slowest channel sends packets of 63 and 65
       samples, and other channels packets of random length from 17 to 97 samples, with lost packets. Headers then
       write R + 2 into R's word while R is read, 11 to 17 core cycles before the read of R + 2.
       Timing-dependent (writes within 18 cycles of their read).
     - Every sample read equals the one written or is a counted zero fill, with memories and flops started from
       random values. No read returns an unknown value.
   * - W1
     - The R8 stream in which channel 6, from 11.5 us on, sends 8-sample packets that become ready as R reaches
       their first index, offset by a lag that rises from -2 samples in steps of 0.3 samples and starts again
       every 14 packets. Bus waits add up to 5.8 samples, so the first beats meet the lower limit of the write
       window at every ``clk_pkt`` edge of R's step (bench run ``packet_faults``). Timing-dependent (samples within
       one index of the window).
     - A sample 2 or more indices below R when it arrives is refused and counted in LATE[6], and one 2 or more
       inside the window is written. In simulation LATE, HOLES and ZERO_FILLED of channel 6 and every egress beat
       equal the model's, which takes R to the window in 3 to 4 ``clk_pkt`` edges, as the crossing table gives.

Macro instances
---------------

The 16 macros are instances of ``sram_2c_128x64`` in ``align_buffer``, named ``u_bank0_ch0`` to ``u_bank0_ch7``
for even indices and ``u_bank1_ch0`` to ``u_bank1_ch7`` for odd ones. The per-channel write and read registers are
arrays indexed by channel (``bank_write``, ``bank_write_address``, ``bank_write_data``, ``bank_write_mask``,
``bank_read``, ``bank_read_address``, ``picked``, ``second``), so each channel's registers can be placed between its
two macros.
