Ingress interface
=================

Channel samples enter as an AXI4-Stream of VITA-49 payload on ``clk_pkt``. Every beat carries two complex samples of
one channel, and the first beat of a packet carries the stream ID and the timestamp of the packet's first sample.
The ingress matches the stream ID against the eight programmed IDs, gives every sample its absolute index and writes
it into its channel's alignment buffer. How the core reads the buffers is specified in :doc:`alignment`.

Ports
-----

==============  =========  =====  ==================================================================
Port            Direction  Width  Content
==============  =========  =====  ==================================================================
ing_tdata       in         64     two channel samples, the lower index in [31:0]
ing_tkeep       in         8      8'hFF, or 8'h0F on a beat with one sample
ing_tuser       in         128    stream ID and timestamp, read on a packet's first beat only
ing_tlast       in         1      last beat of a packet
ing_tvalid      in         1      beat valid
ing_tready      out        1      beat accepted when high with ``ing_tvalid``
==============  =========  =====  ==================================================================

Every input is registered at the port. ``ing_tready`` is driven from a register and gated by the packet domain's
synchronized reset. A beat is transferred on every rising edge of ``clk_pkt`` at which ``ing_tvalid`` and
``ing_tready`` are both high. ``ing_tready`` does not wait for ``ing_tvalid``.

``ing_tready`` is low while any of these holds, and high otherwise:

* the packet domain is in reset,
* the core domain is in reset, because the read logic behind the port is in reset,
* the packet domain's copy of the configuration has not yet arrived after a reset of the packet or ring domain.

It falls as soon as ``rst_pkt_n`` or ``rst_core_n`` falls, before any clock edge, and the ingress takes exactly the
beats that the port accepts. A beat offered when ``rst_pkt_n`` falls is therefore not taken, and it is discarded and
counted after the reset with the rest of its packet. A beat offered when ``rst_core_n`` falls waits at the port. After ``rst_core_n`` rises it rises at the third rising edge of ``clk_pkt``, two for the
reset synchronizer and one for the port register, or at the fourth when the synchronizer resolves late. After
``rst_pkt_n`` rises it rises at the first edge after the packet configuration has arrived. A beat offered in the
first cycle after a reset ends is therefore not accepted. ENABLE does not affect ``ing_tready``. While ENABLE is 0,
beats are accepted and ignored without a count.

Beat format
-----------

==================  =================================================================================
Field               Content
==================  =================================================================================
ing_tdata[15:0]     I of the first sample, Q1.15 two's complement
ing_tdata[31:16]    Q of the first sample
ing_tdata[47:32]    I of the second sample, absolute index one above the first
ing_tdata[63:48]    Q of the second sample
ing_tkeep[4]        1 when the beat holds two samples, 0 when it holds the first only
ing_tuser[31:0]     stream ID (first beat of a packet)
ing_tuser[63:32]    integer seconds of the packet's first sample (first beat)
ing_tuser[127:64]   sample count of the packet's first sample within that second, below 140,625,000
==================  =================================================================================

The other bits of ``ing_tkeep`` are not used. Bits [127:104] of ``ing_tuser`` are ignored, and ``ing_tuser`` is
ignored on every beat after the first. A beat that holds one sample is normally the packet's last, and a beat after it
in the same packet continues at the next index.

A packet is every beat from a first beat to the next beat with ``ing_tlast`` high, and may be one beat long. The
absolute index of its first sample is seconds x 140,625,000 + count, kept to 40 bits. Every further sample of the
packet takes the next index.

Stream match
------------

The stream ID of a first beat is compared with STREAM_ID[c] of every channel enabled in CHANNEL_ENABLE. The packet
belongs to the lowest such channel whose ID matches. A packet whose ID matches no enabled channel is ignored whole and
counted once in UNKNOWN_STREAM.

What is written, dropped and counted
------------------------------------

Each sample of a matched packet has one outcome. The rules for the packet's first index against the channel's newest
index, for the write window and for segments are given in :doc:`alignment`.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Condition
     - Outcome
     - Counted in
   * - First beat after a packet domain reset, up to and including the next ``ing_tlast``
     - discarded
     - DISCARDED_AFTER_RESET, one a beat
   * - ENABLE is 0 when a beat is accepted
     - ignored, with every later beat of its packet
     - none
   * - Stream ID matches no enabled channel
     - packet ignored
     - UNKNOWN_STREAM, one a packet
   * - First index at or below the channel's newest, by at most 511
     - packet dropped
     - DROPPED_PACKETS[c], one a packet
   * - Timeline running and index below R, or at or below the old newest index after a backward jump
     - sample refused
     - LATE[c], one a sample
   * - Timeline running and index above R + 510
     - sample refused
     - EARLY[c], one a sample
   * - Any other sample
     - written at position index modulo 512
     - none

R is the core's read position as the ingress sees it. While the timeline is stopped no sample is refused as late or
early. A sample that is written reaches its macro eight ``clk_pkt`` edges after the beat is accepted.

The discard after a packet domain reset applies after every such reset, the first one at power-up included, because
the ingress cannot tell whether the classifier stopped in the middle of a packet. Packets that begin after that
``ing_tlast`` are taken normally.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Two enabled channels programmed with the same stream ID
     - The lower channel takes every packet of that ID. The higher channel receives nothing, so it holds the start
       like any enabled channel without traffic, and it is read as zeros while the timeline runs.
   * - Two packets of one channel with the same first index
     - The second is dropped and counted in DROPPED_PACKETS.
   * - Two packets of one channel in reversed order
     - The later index is written first, the earlier packet is dropped and its samples are read as zeros.
   * - A sample whose position holds an unread sample of the same channel
     - Cannot occur while the timeline runs, because the window ends at R + 510. While the timeline is stopped the
       later sample overwrites the earlier, and the read side reads neither if it lies more than 510 below the
       newest index.
   * - A write to the word being read on the core side
     - While the timeline runs only R + 2 (bit 1 of R clear) or R + 510 (bit 1 set) can be written into R's word.
       The read side reads every word three times and votes, so R is read as written. R + 511 and R + 512 lie
       outside the window.
   * - A backward jump of a channel whose old segment the core still reads
     - Samples at or below the old newest index are refused while the timeline runs, so the old segment is read
       unchanged.
   * - Headers of two channels that both meet the start rule
     - Beats are taken in bus order, so the first of them starts the timeline and the other is an ordinary header.
   * - A header on a channel whose previous message to the core is still in flight
     - The new event is folded into the channel's next message. A second hole before the first is sent opens a new
       segment instead, counted in SEGMENT_RESTARTS.
   * - A beat offered while ``ing_tready`` is low
     - Not accepted. ``ing_tvalid`` and the beat must hold until it is.
   * - A reset of the core domain in the middle of a packet
     - ``ing_tready`` falls and the rest of the packet waits at the port. When it rises the packet continues
       normally, and its channel opens a new segment at the first sample that falls in the window.

Resets
------

A reset of the packet domain clears the ingress, its segments and its counters, and the core ends every channel's
segment while it lasts. A reset of the core domain leaves the ingress running with ``ing_tready`` low, and every
channel opens a new segment once the core is back. The resets of single domains are listed with the other ports in
the reset table of this document.
