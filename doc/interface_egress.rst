Egress interface
================

The wideband stream leaves the block as an AXI4-Stream on ``clk_core``. Every beat carries two complex wideband
samples at 562.5 MS/s, so a running timeline delivers one beat every four core cycles. The stream is cut into blocks
of BLOCK_BEATS beats, and the first beat of every block carries the timestamp of its first sample. The egress never
stalls the core. When the receiver holds ``egr_tready`` low for too long, whole blocks or the ends of blocks are
dropped and counted, and the timestamps of later blocks show the gap.

Ports
-----

==============  =========  =====  ==================================================================
Port            Direction  Width  Content
==============  =========  =====  ==================================================================
egr_tdata       out        64     two wideband samples, older in [31:0]
egr_tuser       out        96     timestamp on the first beat of a block, zero on every other beat
egr_tlast       out        1      last beat of a block
egr_tvalid      out        1      beat valid
egr_tready      in         1      beat accepted when high with ``egr_tvalid``
==============  =========  =====  ==================================================================

Every output is driven from a register, and ``egr_tvalid`` is also gated by the core domain's synchronized reset. A
beat is transferred in each cycle in which ``egr_tvalid`` and ``egr_tready`` are both high. While ``egr_tvalid`` is
high and ``egr_tready`` is low, the beat and ``egr_tvalid`` hold. There is no ``egr_tkeep``, because every beat
holds two samples.

Beat format
-----------

=================  ==========================================================================
Field              Content
=================  ==========================================================================
egr_tdata[15:0]    I of the older sample, Q1.15 two's complement
egr_tdata[31:16]   Q of the older sample
egr_tdata[47:32]   I of the newer sample
egr_tdata[63:48]   Q of the newer sample
egr_tuser[31:0]    integer seconds of the block's first sample
egr_tuser[95:32]   wideband sample count of the block's first sample within that second
=================  ==========================================================================

The sample count runs from 0 to 562,499,999 and then returns to 0 with the seconds incremented, so bits [95:62] are
always zero. Within a run the count of every sample is even on the older half of a beat. ``egr_tuser`` is zero on
every beat that does not start a block.

Timestamps
----------

The first sample of a run is stamped with the time of the run's first frame: the seconds as given with the timeline
start and the count 4 x the channel sample count. Every later beat of the run is stamped 2 samples after the one
before it, whether or not that beat was delivered. A sample stamped t carries channel content from
t - (TAPS - 1) / 2 - 4 x D wideband samples, with D the channel's delay in channel samples. At 24 taps and the reset
DELAY_NOMINAL that is t - 19.5 samples.

Blocks
------

A block begins with the first beat of a run and with the beat after every ``egr_tlast``. BLOCK_BEATS (register
0x04, 0 means 256) is taken when a block begins, so a change takes effect at the next block. The last beat of a block
carries ``egr_tlast`` in these cases:

* it is the block's beat number BLOCK_BEATS,
* it holds the last sample of a run, which ends the run's last block early,
* the block is cut by an overflow, described below.

A run ends when the timeline stops, when a new run starts, or at a core reset. The last complete frame of the run
is delivered and its second beat carries ``egr_tlast``. A frame that the run leaves incomplete is not delivered.
After a core reset no beat of the old run is delivered.

Latency
-------

With the FIFO empty and ``egr_tready`` high, the first beat of a run is valid 34 core cycles after the cycle in which
the rotator presents channel 0 of the run's first frame with ``corrected_first``. Each frame gives its two beats 34
and 38 cycles after its channel 0. Above 32 taps both figures are one cycle later.

Backpressure and overflow
-------------------------

The egress holds up to 16 beats, counting the one in the output register. Occupancy below is that number in the
cycle in which a beat is formed, two cycles before the beat can enter the output register, so a beat that leaves the
port in that cycle still counts. One place is kept free so that a block can always be ended with ``egr_tlast``. A
beat is handled by the first rule that applies:

=====  ===========================================================  ============================================
Rule   Condition                                                    Outcome
=====  ===========================================================  ============================================
1      the block is being discarded and the beat does not start a   beat discarded
       block
2      occupancy below 15, or 15 and the beat ends its block, and   beat stored
       for a block's first beat one of 4 block headers is free
3      occupancy 15 and the beat neither starts nor ends its block  beat stored with ``egr_tlast``, the rest of
                                                                    the block discarded, one overflow counted
4      any other case                                               beat discarded, the rest of the block
                                                                    discarded, one overflow counted
=====  ===========================================================  ============================================

A block that starts while the FIFO is full is therefore dropped whole, and every beat of it still advances the
timestamp. A block is counted at most once. The block headers (timestamps) of blocks waiting in the FIFO are limited
to 4, which matters only for BLOCK_BEATS of 1 to 4. A header is taken when its block's first beat is stored and
freed when that beat enters the output register.

For example, if ``egr_tready`` goes low while the FIFO is empty, in the middle of a block of 64 beats, the first 15
beats are stored, the 16th is stored with ``egr_tlast`` and one overflow is counted. Every later block that begins
while 16 beats wait is dropped and counted once. When ``egr_tready`` returns, the 16 beats leave in order and the next
delivered block carries its own timestamp.

The count of overflows is EGRESS_OVERFLOWS (register 0x19, 16 bits, saturating). It is cleared by a core reset and
when CONTROL.ENABLE rises.

Reset
-----

``egr_tvalid`` is low from the moment ``rst_core_n`` falls, and ``egr_tlast``, ``egr_tdata`` and ``egr_tuser`` are
low from the first clock edge of the reset that reaches the egress. The beats held at the reset are lost. The first
beat after a reset starts a block and belongs to the next run.
