===================================
Recombiner ports and registers
===================================

The recombiner has four interfaces: the ingress stream on ``clk_pkt``, the egress stream on ``clk_core``, the
register ring on ``clk_ring`` and the test port on ``clk_shift``. Configuration is written over the ring and held in
the ring domain, which copies it to the core and packet domains and copies their status and counters back. Each
clock domain has its own reset, and a reset of one domain leaves the others running.

Ports
=====

===============  =========  =====  ============  ====================================================
Port             Direction  Width  Clock         Content
===============  =========  =====  ============  ====================================================
clk_core         in         1                    core clock, 1.125 GHz, through OCC A
clk_pkt          in         1                    packet clock, 781.25 MHz, through OCC B
clk_ring         in         1                    ring clock, 100 MHz
clk_shift        in         1                    test clock, 100 MHz
rst_core_n       in         1      asynchronous  core domain reset, active low
rst_pkt_n        in         1      asynchronous  packet domain reset, active low
rst_ring_n       in         1      asynchronous  ring domain reset, active low
ing_tdata        in         64     clk_pkt       two channel samples, older in [31:0]
ing_tkeep        in         8      clk_pkt       8'hFF, or 8'h0F on a last beat with one sample
ing_tuser        in         128    clk_pkt       stream ID and timestamps on a packet's first beat
ing_tlast        in         1      clk_pkt       last beat of a packet
ing_tvalid       in         1      clk_pkt       beat valid
ing_tready       out        1      clk_pkt       beat accepted when high with ing_tvalid
egr_tdata        out        64     clk_core      two wideband samples, older in [31:0]
egr_tuser        out        96     clk_core      timestamp on a block's first beat
egr_tlast        out        1      clk_core      last beat of a block
egr_tvalid       out        1      clk_core      beat valid
egr_tready       in         1      clk_core      beat accepted when high with egr_tvalid
ring_in_data     in         16     clk_ring      ring word
ring_in_frame    in         1      clk_ring      word is a frame header
ring_in_valid    in         1      clk_ring      word valid
ring_node_id     in         7      static        strap, upper bits of the block's four node IDs
ring_out_data    out        16     clk_ring      ring word
ring_out_frame   out        1      clk_ring      word is a frame header
ring_out_valid   out        1      clk_ring      word valid
test_mode        in         1      static        test mode, 0 in functional operation
scan_en          in         1      clk_shift     scan shift
scan_in          in         64     clk_shift     scan chain inputs, [63] is the clock-control chain
scan_out         out        64     clk_shift     scan chain outputs, [63] is the clock-control chain
===============  =========  =====  ============  ====================================================

The ring inputs are registered at the port and the ring outputs are driven from registers, ``ring_out_valid``
through the reset gate given below. ``ring_node_id`` must not change while ``rst_ring_n`` is high.

Clocks and resets
=================

Each reset is asserted asynchronously and released through a synchronizer in its own domain, so the domain leaves
reset on the second rising edge of its clock after the reset pin rises, or on the third when the synchronizer
resolves late. At power-up every reset must be held low for
at least two cycles of ``clk_ring`` with every clock running. The test clock and the OCCs are described in
:doc:`test_modes`.

The handshake output of each domain is driven from a register and gated by the domain's synchronized reset, so it
is low from the moment the domain's reset pin falls, before any clock edge.

==============  ======  =========================================================================================
Output          Domain  Low from
==============  ======  =========================================================================================
ing_tready      packet  the fall of ``rst_pkt_n`` or of ``rst_core_n``
egr_tvalid      core    the fall of ``rst_core_n``
ring_out_valid  ring    the fall of ``rst_ring_n``
==============  ======  =========================================================================================

The other outputs take their reset values at a clock edge. After power-up each OCC may hold back the first two
edges of its clock, because its mode synchronizer has no reset, so until the third edge of ``clk_pkt`` or
``clk_core`` the other outputs of that domain may still show their power-up values.

.. include:: interface_ingress.rst

.. include:: interface_egress.rst

Register ring
=============

The ring carries 16-bit words. A frame is a header word, with ``ring_in_frame`` high, followed by one data word,
which is the next word with ``ring_in_valid`` high. Words with ``ring_in_valid`` low are ignored and may stand
anywhere, also between a header and its data word.

======  =======  ==============================================================
Bits    Field    Content
======  =======  ==============================================================
[15]    write    1 for a write, 0 for a read
[14:6]  node     node ID, answered by the block for {ring_node_id, n} with n =
                 0 to 3
[5:0]   address  register address within node n
======  =======  ==============================================================

Every word leaves on ``ring_out_*`` exactly two ``clk_ring`` cycles after it entered, with its valid and frame bits
unchanged. A frame addressed to another node passes unchanged. In a frame addressed to the block, a write passes its
data word unchanged and writes the register, and a read replaces the data word with the register's value. A header
that is followed by another header before any data word makes no access.

Registers
---------

Node 0 (offset n = 0) holds control, the table access and the block's status.

=======  =====================  =======  ======  ================================================
Address  Name                   Access   Reset   Content
=======  =====================  =======  ======  ================================================
0x00     IDENT                  RO       0x5242  block identifier
0x01     VERSION                RO       0x0001  register map version
0x02     CONTROL                RW       0x0000  [0] ENABLE, [1] NCO_ENABLE, [2] PHASE_LOOP, [3]
                                                 DELAY_LOOP
0x03     CHANNEL_ENABLE         RW       0x00FF  [7:0] one bit for each channel
0x04     BLOCK_BEATS            RW       0x0040  [7:0] beats in an egress block, 0 means 256
0x05     START_MARGIN           RW       0x0002  [3:0] start margin in samples
0x08     PHASE_GAIN_P           RW       0x0A0D  phase loop proportional gain
0x09     PHASE_GAIN_I           RW       0x0000  phase loop integral gain
0x0A     DELAY_GAIN_P           RW       0x090F  delay loop proportional gain
0x0B     DELAY_GAIN_I           RW       0x0000  delay loop integral gain
0x10     TABLE_ADDRESS          RW       0x0000  [7:0] table word for the next access; a write
                                                 also starts a read of that word
0x11     TABLE_WRITE_HIGH       WO               [31:16] of the next table word written; reads 0
0x12     TABLE_WRITE_LOW        WO               [15:0] of the table word; a write writes the
                                                 word at TABLE_ADDRESS, then TABLE_ADDRESS
                                                 increments; reads 0
0x13     TABLE_READ_HIGH        RO       0x0000  [31:16] of the word read by the last
                                                 TABLE_ADDRESS write
0x14     TABLE_READ_LOW         RO       0x0000  [15:0] of that word
0x15     TABLE_STATUS           RO, W1C  0x0000  [0] BUSY, [1] REFUSED (sticky, cleared by
                                                 writing 1)
0x18     STATUS                 RO               [0] TIMELINE_RUNNING, [1] CORE_IN_RESET, [2]
                                                 PACKET_IN_RESET, [3] CONFIG_BUSY
0x19     EGRESS_OVERFLOWS       RO       0x0000  egress overflow events (core)
0x1A     UNKNOWN_STREAM         RO       0x0000  packets with an unmatched stream ID (packet)
0x1B     DISCARDED_AFTER_RESET  RO       0x0000  beats discarded after a packet domain reset
                                                 (packet)
0x1C     TIMELINE_STARTS        RO       0x0000  timeline starts (core)
0x1D     DELAY_SATURATED        RO       0x0000  [7:0] sticky, one bit for each channel (core)
=======  =====================  =======  ======  ================================================

The encoding of the four gains is given in :doc:`correction`. Node 1 holds the channels' settings and loop
read-backs, for c = 0 to 7.

=========  =================  ======  ======  ===================================================
Address    Name               Access  Reset   Content
=========  =================  ======  ======  ===================================================
0x00 + 2c  STREAM_ID_HIGH[c]  RW      0x0000  [31:16] of channel c's stream ID
0x01 + 2c  STREAM_ID_LOW[c]   RW      0x0000  [15:0] of channel c's stream ID
0x10 + c   DELAY_NOMINAL[c]   RW      0x8000  nominal delay, unsigned, 2 integer and 14 fraction
                                              bits, in samples
0x18 + c   PHASE_OFFSET[c]    RW      0x0000  phase offset in turns, 16 bits
0x20 + c   PHASE_READ[c]      RO      0x0000  loop phase correction in turns (core)
0x28 + c   DELAY_READ[c]      RO      0x0000  current delay, format of DELAY_NOMINAL (core)
=========  =================  ======  ======  ===================================================

Node 2 holds the channels' counters, for c = 0 to 7.

=========  ===================  ======  ======  ==================================================
Address    Name                 Access  Reset   Content
=========  ===================  ======  ======  ==================================================
0x00 + c   LATE[c]              RO      0x0000  samples rejected as late (packet)
0x08 + c   EARLY[c]             RO      0x0000  samples rejected as early (packet)
0x10 + c   ZERO_FILLED[c]       RO      0x0000  samples read as zero (core)
0x18 + c   DROPPED_PACKETS[c]   RO      0x0000  packets whose first index lies at or below the
                                                newest, by at most 511 (packet)
0x20 + c   HOLES[c]             RO      0x0000  holes opened in the channel's segment (core)
0x28 + c   SEGMENT_RESTARTS[c]  RO      0x0000  segment restarts (core)
=========  ===================  ======  ======  ==================================================

Addresses not listed, and every address of node 3, read 0 and ignore writes. Bits outside a register's fields are
ignored on write and read 0, except in the four gain registers, which read bits [15:12] and [7:4] back as written.
Each counter is 16 bits, stops at 0xFFFF, and is cleared by its own domain's reset and at each rise of ENABLE as that
domain sees it. The domain is given in parentheses above. The STATUS bits have no reset value of their own, because
they follow the domains.

Two-word values
---------------

A two-word value is written high word first. The high word (STREAM_ID_HIGH[c] or TABLE_WRITE_HIGH) is held in a
staging register that all two-word values share, and the write of the low word takes effect at once with the staged
high word, so the new value is used whole. The staging register keeps its content, and ring reset clears it.

Reading a high word (STREAM_ID_HIGH[c] or TABLE_READ_HIGH) latches the low word of the same value, and the next read
of that low word returns the latched half. Any write frame addressed to the block drops the latch, whatever its node
and address, and so does a read of another high word.

Configuration copies
--------------------

The core domain uses CONTROL, CHANNEL_ENABLE, BLOCK_BEATS, START_MARGIN, the gains, DELAY_NOMINAL and PHASE_OFFSET.
The packet domain uses ENABLE, CHANNEL_ENABLE and STREAM_ID. After a write to any of them, the ring domain sends the
whole set to the domain that uses it, and the destination loads the set on one clock edge. A write takes effect in
a running destination within 5 ring cycles of the cycle in which its data word enters the block. The core copy also
waits while a table access is under way. CONFIG_BUSY is 1 from the write until both copies hold every value written.

A destination clears its copy to zero in its own reset, which disables its part of the datapath. When it leaves
reset the ring domain sends the set again. The packet domain keeps ``ing_tready`` low until its copy has arrived.

Status copies
-------------

The status and counters of the core and packet domains reach their registers through a copy in the ring domain,
which is refreshed one 16-bit word at a time, in turn. With both clocks running, a value read over the ring is at
most 2 us older than its source, and two registers may come from different moments. CORE_IN_RESET and
PACKET_IN_RESET follow their domain's synchronized reset within 3 ring cycles, so a reset shorter than that may
not be seen there.

Sine table
----------

The NCO's table holds 256 words of {sine, cosine} of (pi/2)(k/256), sine in [31:16] and cosine in [15:0], in the
format given in :doc:`correction`. It is loaded and read back over the ring while NCO_ENABLE is 0. Its contents are
kept through every reset.

To load it, TABLE_ADDRESS is written with the first word's index, then each word is written as TABLE_WRITE_HIGH
followed by TABLE_WRITE_LOW. To read a word back, TABLE_ADDRESS is written with its index, and TABLE_READ_HIGH and
TABLE_READ_LOW are read once BUSY is 0. A write of TABLE_ADDRESS and a write of TABLE_WRITE_LOW are the two
accesses. BUSY is 1 from the ring cycle after an access until it is complete, at most 8 ring cycles with the core
running and no configuration update under way. The next access must wait until BUSY is 0, or it is refused.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - rst_core_n
     - egr_tvalid and ing_tready low from the fall of rst_core_n, so a beat offered then waits at the port. Registers keep their values. CORE_IN_RESET reads 1. Table accesses are refused, and one already accepted is held. The core counters are cleared and read 0 once the copy is refreshed.
     - The core copy of the configuration is sent again, with CONFIG_BUSY 1 until it has arrived. It arrives, and with it the rise of ENABLE that starts the new epoch, within 5 ring cycles after rst_core_n rises (3 to 32 ns), or, when a table access is held through the reset, after that access has been performed (59 to 70 ns in a simulation of the ring node). A held table access is performed. The core asks for new segments at the next packet headers, so the timeline starts again.
   * - rst_pkt_n
     - ing_tready low from the fall of rst_pkt_n, so a beat offered then waits and is discarded after the reset. Registers keep their values. PACKET_IN_RESET reads 1. The packet counters are cleared. The core ends every channel's segment.
     - The packet copy of the configuration is sent again. ing_tready stays low until it has arrived, and the ingress then discards beats up to and including the next ing_tlast, counting them in DISCARDED_AFTER_RESET.
   * - rst_ring_n
     - ring_out_valid low from the fall of rst_ring_n and ring_out_frame from the first clk_ring edge of the reset, and words entering the ring port are lost. An accepted table access that has not yet been passed to the core is dropped. Every register returns to its reset value. The core and packet domains may take the reset values during the reset.
     - The reset values reach both domains within 5 ring cycles, so ENABLE is 0 and the datapath stops. Counters in the core and packet domains are not cleared, and their registers read 0 until the copy is refreshed.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Table access while NCO_ENABLE is 1
     - Refused. REFUSED is set, the table is not accessed and TABLE_ADDRESS does not increment. A refused
       TABLE_ADDRESS write still sets TABLE_ADDRESS.
   * - Table access while CORE_IN_RESET is 1
     - Refused, as above.
   * - Table access while BUSY is 1
     - Refused, as above.
   * - NCO_ENABLE set while an accepted access waits for a configuration update
     - The access is dropped and REFUSED is set.
   * - NCO_ENABLE set while a table access is under way
     - The access completes, and the core receives the new CONTROL after it.
   * - Core reset while a table access is under way
     - The access is held and performed after the reset. A write that the core had already made may be made again with the same word.
   * - Ring reset while a table access is under way
     - The access may or may not be made. BUSY falls once the core has finished it, and TABLE_READ reads 0.
   * - Configuration write while a copy is on its way, or during a replay
     - The write is sent in the next copy. The destination ends with every value written.
   * - Two writes faster than a copy
     - The destination may skip the set between them and never sees a set that mixes parts of one write.
   * - High word of one two-word value, then the low word of another
     - The second value takes the staged high word.
   * - Low word read without a latch for it
     - The present value of the low word is returned.
   * - Read of a counter while its word is refreshed
     - Either the old or the new value is returned.
   * - Write to a read-only or unused address
     - Ignored. The data word passes unchanged.
