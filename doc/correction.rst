Correction and phase-continuity loop
====================================

Every channel sample is first delayed by a cubic Lagrange Farrow interpolator and then rotated by a phasor from a
per-channel NCO. The edge detector compares each steered channel with its neighbour at the band edge they share, and
the loop filter turns the phase and delay errors into steps for the NCO and the Farrow. Channel 0 is the reference
and is never steered. The unit is the module ``correction``, which joins ``farrow``, ``nco``, ``rotator``,
``edge_detector`` and ``loop_filter``. ``model/correction.py`` is bit-exact to it, and ``model/loop_analysis.py``
gives the loop margins and settling figures quoted below.

The datapath is time-multiplexed like the rest of the core. One channel sample enters every cycle in channel order,
and every per-channel state is an 8-deep ring that rotates once a cycle, so each recurrence closes in one cycle and
meets its own channel again eight cycles later.

Ports
-----

==================  =========  ================================  ==================================================
Port                Direction  Type                              Meaning
==================  =========  ================================  ==================================================
clk                 in         logic                             ``clk_core``
reset_n             in         logic                             synchronized core reset, used synchronously
config_core         in         core_config_t                     configuration in the core domain
read_valid          in         logic                             read stream from ``align_read``
read_channel        in         logic [2:0]
read_sample         in         sample_t
read_filled         in         logic                             sample is zero fill
read_first          in         logic                             channel 0 of the first frame after a timeline start
timeline_count      in         logic [31:0]                      sample count of the frame marked by read_first
corrected_valid     out        logic                             read stream, 16 cycles later
corrected_channel   out        logic [2:0]
corrected_sample    out        sample_t                          Q1.15, rounded and saturated
corrected_first     out        logic
table_request       in         logic                             one-cycle request from the ring crossing
table_write         in         logic
table_address       in         logic [7:0]
table_write_data    in         logic [31:0]
table_done          out        logic                             one-cycle answer to every request
table_read_data     out        logic [31:0]                      word read by the last read request
status              out        correction_status_t               delay_saturated, phase_readback, delay_readback
==================  =========  ================================  ==================================================

The latency from ``read_*`` to ``corrected_*`` is fixed at 16 cycles (13 in the Farrow, 3 in the rotator), whatever
the configuration. Only bits 1 and 0 of ``timeline_count`` are used. Because a second holds 140,625,000 channel
samples, a multiple of 4, they are the absolute sample index modulo 4 of the frame marked by ``read_first``.

Number formats
--------------

==================  ========================  ==============================================================
Quantity            Format                    Notes
==================  ========================  ==============================================================
Samples             Q1.15, two's complement   in and out
Delay               unsigned u2.14, samples   DELAY_NOMINAL, DELAY_READ and the word used by the Farrow
Delay accumulator   signed, LSB 2^-30 sample  32 bits, saturating, so at most 2 samples either way
Phase accumulator   unsigned, LSB 2^-32 turn  32 bits, wrapping, with PHASE_READ taken from bits 31 to 16
Phase offset        unsigned, LSB 2^-16 turn  PHASE_OFFSET
Loop errors         signed s1.14              16384 stands for 1, limited to plus or minus 16383
Table word          two unsigned 16-bit       sine in [31:16] and cosine in [15:0], 1.0 is 65536
==================  ========================  ==============================================================

Farrow
------

Each channel keeps its six newest samples. Because the channels are interleaved, the history is one shift register
of 42 stages behind the input register, and the taps of the sample in the selection stage lie 8 stages apart. The
centre tap is needed again by the last stage of the interpolator. It is then read a second time from the history,
six stages further along and with the same window, instead of being carried through the pipeline. The delay word D
of a sample is the channel's DELAY_NOMINAL plus the top 16 bits of its delay accumulator. D is held to the range 1.0
to 65535/16384 samples. A value outside that range is replaced by the nearer end and sets the channel's bit in
DELAY_SATURATED, which stays set until the core reset or the next rise of ENABLE. DELAY_READ holds the delay word of
the channel's latest frame read while the timeline runs, whether the channel is enabled or not.

The integer part of D chooses the window and the fraction is mu. With k = floor(D) - 1 (0, 1 or 2) the window is
x[n-k] to x[n-k-3], called A, B, C and E from the newest, and the output is the cubic through them evaluated mu of a
sample after B. Only the top ten bits of the fraction are used for mu. Both come from the same word for the same
sample, so a delay that crosses an integer moves the window and mu together, and the output passes from mu near 1
on one window to mu near 0 on the next without a step. No sample is dropped or repeated, because the read address
never moves.

The cubic is evaluated in Farrow form by Horner's rule, in integers and with the rounding below, where m is mu in
units of 2^-10 and every shift is arithmetic.

.. math::

   N_3 = -A + 3B - 3C + E, \quad M_2 = 3(A - 2B + C), \quad N_1 = -2A - 3B + 6C - E

   h_2 = M_2 + \lfloor (m N_3 + 2^9) / 2^{10} \rfloor, \quad h_1 = N_1 + \lfloor (m h_2 + 2^9) / 2^{10} \rfloor

   v = \lfloor (43691 m + 2^{10}) / 2^{11} \rfloor, \quad
   y = \mathrm{sat}_{16}\left(B + \lfloor (v h_1 + 2^{16}) / 2^{17} \rfloor\right)

v is mu/6 with 17 fraction bits. At D = 2.0 (mu = 0) the output is exactly x[n-2], so the reset value of
DELAY_NOMINAL makes the Farrow a plain delay of two samples.

The Farrow has 13 stages. They hold the read sample, the accumulator ring, the delay word with the window decoded to
one-hot selects, the four taps, N3, M2 and N1 as carry-save pairs, the same after their carry-propagate adds, two
stages for each product of the Horner chain, and the saturated output. Each product is a radix-4 Booth
``multiplier`` with mu (or v) as the coded operand. Its first stage reduces the rows, the addend (M2, N1 or B, each
with its rounding constant) and the ones of the negative rows to a registered sum word and carry word, so its second
stage is a single carry-propagate add. The last product's add is 37 bits wide and does not meet the clock period
together with the saturation, so its sum is registered and saturated in the next stage.

The interpolation error is that of the cubic itself. For a tone of amplitude 0.6 the model gives the largest error
below, over delays of 1.875 to 2.125 samples (the worst case there is mu = 0.125 or 0.875).

=======================================  ===================  ==============
Tone (cycles a sample)                   Largest error (LSB)  Below the tone
=======================================  ===================  ==============
0.05                                     2.5                  78 dB
0.15                                     139                  43 dB
0.23                                     690                  29 dB
=======================================  ===================  ==============

A tap older than the timeline start reads as zero fill. A sample whose window holds any zero-filled tap, whether
from the read stream or from before the start, is marked filled, and the loop ignores it. After a timeline start the
first sample that the loop uses at the nominal delay of 2.0 is therefore in frame 5.

NCO and table
-------------

The NCO adds each phase step from the loop filter to its channel's phase accumulator. The rotation angle is the
accumulator's top 16 bits plus PHASE_OFFSET, rounded to 10 bits (bits 15 to 6 after adding 32). The top two of those
bits are the quadrant q and the lower eight the table index i. PHASE_READ holds the top 16 bits of the channel's
accumulator, without the offset, as of its latest valid sample.

The table macro (``fakeram7_256x32`` behind ``sram_1p_256x32``) holds sin and cos of (pi/2)(i/256) for i = 0 to 255,
each round(65536 x value), with cos(0) held as 65535. With s and c the table's sine and cosine, the phasor is

=========  ===============  ==================
Quadrant   Real part        Imaginary part
=========  ===============  ==================
0          c                s
1          -s               c
2          -c               -s
3          s                -c
=========  ===============  ==================

While NCO_ENABLE is 0 the phasor is exactly 1 (65536 and 0), so the rotator passes every sample unchanged, and the
phase accumulators are held at zero. The table is written and read only then. A request on ``table_*`` waits for
the macro's address register to be free, is applied to the macro and is answered by ``table_done`` four cycles after
the request at the earliest. ``table_read_data`` holds the word of the last read request. A request that arrives while
NCO_ENABLE is 1 is not applied to the macro but is still answered. The macro is never reset and keeps its contents
through every reset.

Rotator
-------

With the sample (a, b) and the phasor (p, r), the rotator computes a p - b r and a r + b p, adds 2^15, shifts right
by 16 and saturates each part to 16 bits. The NCO also supplies -r, so each part is the sum of two products. Each
product is formed by a ``multiplier`` with the sample as its Booth-coded operand, and leaves as a registered sum word
and carry word. The second stage reduces the four words of each part to two, cuts them at bit 16 and keeps only the
carry (0 to 2) of the low halves with the rounding constant. The third stage adds the high halves and that carry and
saturates. The result is the same as that of the single sum.

Edge detector
-------------

Each steered channel is compared with one neighbour, so that every steered channel reaches channel 0 through exactly
one shared edge. Channels 3 and 4 meet at the wideband band edge, and that edge is not used.

===============  ===========  ==============  ==============  ============================
Steered channel  Neighbour    Lower channel   Upper channel   Steered channel's sign
===============  ===========  ==============  ==============  ============================
1, 2, 3          c - 1        neighbour       steered         +1
7                0            steered         neighbour       -1
6, 5, 4          c + 1        steered         neighbour       -1
===============  ===========  ==============  ==============  ============================

Channels 4 to 6 arrive one cycle before their neighbour, so every channel is paired one cycle after it leaves the
rotator. Each corrected sample is cut to its top ten bits. With n the absolute sample index of the frame, the lower
channel is multiplied by j^-n and the upper by j^n, which brings the shared edge to DC in both. With L and U the
mixed samples of the current frame, and L' and U' those of the frame before, the detector forms

.. math::

   P_0 = L \, U^{*}, \qquad P_d = \mathrm{Re}(L' U^{*}) - \mathrm{Re}(L U'^{*})

and each of Re(P0), Im(P0) and Pd feeds a leaky sum S that is updated as S - floor(S/32) + floor(P/4), a time
constant of 32 samples. The sums are not updated while the pair is frozen, and they are cleared by the first frame
of a timeline.

A pair is frozen unless the steered channel and its neighbour are both enabled in CHANNEL_ENABLE and none of the
four samples (both channels, this frame and the last) is marked filled. A corrected sample is marked filled when any
of the four reads in its Farrow window was zero-filled or lies before the run's first frame.

The phase error is Im(S0)/Re(S0), the tangent of the angle between the two channels, and the delay error is
Sd/Re(S0), which rises with the delay of the upper channel against the lower. The three sums are shifted left
together until bit 26 of Re(S0) is set. The shifted numerator, Im(S0) or Sd, is then shifted right by 11 with the
floor and multiplied by a 16-entry reciprocal of Re(S0), indexed by the next four bits of the shifted Re(S0)
(round(2^20/(16.5 + t)) for t = 0 to 15). The reciprocal carries the steered channel's sign for the phase error and
its negative for the delay error, so that a positive error always asks for more phase or more delay. The product is
shifted right by 17 with the floor to give the quotient. The first case below that applies is taken, and its limits
are multiplied by the same signs.

=========================================  ================================  ================================
Case                                       Phase error                       Delay error
=========================================  ================================  ================================
Re(S0) <= 0, or abs(Im(S0)) >= Re(S0)      16383 times the sign of Im(S0)    0
abs(Sd) >= Re(S0)                          quotient, limited to 16383        16383 times the sign of Sd
otherwise                                  quotient, limited to 16383        quotient, limited to 16383
=========================================  ================================  ================================

Loop filter and gains
---------------------

For each steered channel the loop filter keeps a phase integrator and a delay integrator. A phase error e gives the
phase step Kp e + I, after the integrator has been updated as I + Ki e. The phase integrator and steps wrap at 32
bits. The delay loop is built the same way, but its integrator and steps saturate. The phase step goes to the NCO's accumulator, and the delay step to
the Farrow's delay accumulator. Each term is (e x mantissa) shifted left by the shift field and then right by 8.

==============  ========  =====================================
Bits            Field     Meaning
==============  ========  =====================================
[3:0]           mantissa  0 to 15, where 0 turns the term off
[11:8]          shift     0 to 15
[15:12], [7:4]            not used
==============  ========  =====================================

The gain is mantissa x 2^(shift - 8). In the phase loop it is in units of 2^-32 turn per unit of the error (s1.14),
and in the delay loop in units of 2^-30 sample per unit of the error.

===============  ==========  ======  ======================================================
Register         Reset       Gain    Meaning
===============  ==========  ======  ======================================================
PHASE_GAIN_P     0x0A0D      52      1.25 x 10^-3 rad of phase step per rad of phase error
PHASE_GAIN_I     0x0000      0       integral term off
DELAY_GAIN_P     0x090F      30      4.58 x 10^-4 sample of delay step per unit of error
DELAY_GAIN_I     0x0000      0       integral term off
DELAY_NOMINAL    0x8000              2.0 samples, the Farrow's plain delay
===============  ==========  ======  ======================================================

Both integral terms are off at reset. The channels come from one sampling clock, so their relative phase and delay
are constant and the accumulators alone remove them. An integral term would only add a slow wander driven by the
detector noise, and one slow enough to avoid that would take far longer to settle than the proportional loop. The
integral terms are there for an upstream that lets phase or delay drift between channels.

PHASE_LOOP clears and holds the phase integrators and accumulators while it is 0, and so does NCO_ENABLE. DELAY_LOOP
does the same for the delay integrators and accumulators, so that the Farrow then uses DELAY_NOMINAL alone. A frozen
pair sends no step and leaves its integrators as they are.

Loop latency
------------

The phase step computed from a channel's sample of frame f rotates that channel's sample of frame f + 3. The path
from the rotator output register back to it is 24 cycles, as built below. The delay step from frame f is applied to
the Farrow's delay word of frame f + 4, a path of 32 cycles.

==========================================  ======  =============================================================
Stage                                       Cycles  Registers
==========================================  ======  =============================================================
Pairing, channels 4 to 6 waiting a cycle    2       steered sample, mixed pair
Complex products                            2       sum and carry words, sums
Correlator update                           1       leaky sums (ring)
Error extraction                            4       range checks, normalized operands, sum and carry words, errors
Loop filter                                 3       mantissa products, shifted terms, integrators and step (ring)
NCO step sum, accumulate and add offset     3       sum, accumulator (ring), rounded index
Alignment to the channel's slot             2       index
Table address, macro read, output register  3       address, macro, table word
Quadrant mapping                            1       phasor
Rotator                                     3       sum and carry words, split sums, output
Total                                       24
==========================================  ======  =============================================================

The alignment stages are the spare of the budget. They make the path a whole number of frames, so that a step
reaches its own channel's slot. Of the three that the budget held, one is given to the NCO, which adds the step to
the accumulator entry that is one place short of the end of the ring, so that the ring update itself is only a
select. The delay step takes one more stage for its saturating sum and then four spare stages for the same reason,
three in the loop filter and the last in the Farrow. The Farrow uses that last stage in the same way as the NCO, and
saturates the sum there. The delay path is then the first 12 cycles of the table above, the sum and the four spare
stages, the Farrow's 12 stages from the accumulator ring to its output, and the rotator's 3. The NCO and the Farrow
each assert that every step they accept carries the channel of the slot it lands on, which holds only for these two
path lengths.

The phase path does not pass through the Farrow. The NCO takes its slot from the Farrow's fifth stage, so that its
phasor meets the sample at the rotator, and the Farrow's length moves the delay path alone.

Timeline start and reset
------------------------

``read_first`` starts a frame count and toggles an epoch bit that travels with every sample. The samples of the
first frame clear, in each ring that they pass, their channel's correlator sums, integrators and accumulators. A
step is accepted only if it carries the current epoch, so no step computed before the start reaches the new
timeline. After a start every channel is therefore rotated by PHASE_OFFSET alone and delayed by DELAY_NOMINAL alone
until the loop takes its first step. The mixing index of the first frame is bits 1 and 0 of ``timeline_count``.

``reset_n`` clears the frame count, the epoch, the valid and channel pipeline, the status registers and the table
access logic. The history, the rings and the datapath registers are not reset. Their contents are masked by the
frame count or cleared by the first frame of the next timeline before any of them reaches a valid output.

Margins and settling
--------------------

The figures come from ``python3 model/loop_analysis.py``, which runs for about two minutes. Its test signal is complex white
noise through a 2x-oversampled analysis bank with a 33-tap Hann-windowed sinc prototype, cut at half the channel
spacing. The detector gains are the mean error per radian of phase offset and per sample of delay offset, measured on
the bit-exact model with the loops open. The open-loop response is the product of the detector gain, the correlator
(1/32)/(1 - (31/32) z^-1), the loop filter Kp + Ki/(1 - z^-1) and the accumulator z^-N/(1 - z^-1), with N = 3 for
phase and 4 for delay.

=======  ================  =========  =========================  =============  ===========
Loop     Detector gain     Latency    Crossover                  Phase margin   Gain margin
=======  ================  =========  =========================  =============  ===========
Phase    1.05 per rad      3 samples  1.31 x 10^-3 rad/sample    87.5 deg       51.7 dB
Delay    0.111 per sample  4 samples  5.1 x 10^-5 rad/sample     89.9 deg       76.4 dB
=======  ================  =========  =========================  =============  ===========

At the channel rate the crossovers are about 29 kHz and 1.1 kHz. The delay loop is 26 times slower than the phase
loop, because a delay step also turns the edge phase by 90 degrees per sample and the phase loop has to follow it.

For the settling run every steered channel is given a phase offset of up to 90 degrees and a delay of -0.5 to +0.5
samples (whole wideband samples before the analysis bank), and the bit-exact model runs 64,000 frames with the reset
gains. The final values and the jitter are the mean and the standard deviation over the last 16,000 frames. The
last two columns give the distance of the 1024-frame moving average from its final value.

=======  ===============  ===========  ============  ============  ====================  ====================
Channel  Delay that       Final delay  Delay jitter  Phase jitter  Distance at 32,000    Distance at 48,000
         removes offset                                            frames                frames
=======  ===============  ===========  ============  ============  ====================  ====================
1        1.750            1.639        0.023         3.9 deg       0.002, 0.5 deg        0.003, 2.9 deg
2        2.250            2.312        0.015         5.3 deg       0.027, 4.4 deg        0.002, 3.0 deg
3        1.500            1.456        0.015         6.0 deg       0.044, 16.4 deg       0.024, 6.6 deg
4        2.250            2.327        0.024         4.6 deg       0.049, 5.6 deg        0.028, 11.0 deg
5        1.750            1.652        0.014         4.9 deg       0.017, 2.1 deg        0.005, 11.2 deg
6        2.500            2.502        0.019         3.8 deg       0.032, 2.7 deg        0.033, 3.8 deg
7        2.250            2.313        0.017         1.9 deg       0.046, 3.2 deg        0.022, 1.1 deg
=======  ===============  ===========  ============  ============  ====================  ====================

The delay loop sets the pace. After 32,000 frames (0.23 ms) every delay is within 0.05 samples of its final value,
and the phases, which follow the delays, are within 17 degrees. What remains is the slow wander described below.

The final delays differ from the delays that remove the offsets by up to 0.11 samples. This is the group-delay error
of the cubic across the edge band, which is about -0.06 samples at 0.2 and -0.13 samples at 0.3 cycles a sample for
mu = 0.25, the opposite for mu = 0.75, and zero for mu = 0.5 (channel 6). The loop aligns the edges as they leave
the Farrow, which is what the synthesis filter joins.

The jitter is set by the detector noise. The channels share only the prototype's transition band, so an average over
a few hundred samples still carries a few degrees of phase noise, and each channel adds its own to that of the
neighbour it follows. Channels 3 and 4, three and four edges from channel 0, wander most. Lower gains reduce the
jitter with the square root of the bandwidth and lengthen the settling in proportion. These figures hold for this
test signal only. An upstream prototype with a narrower transition band lowers both detector gains, and the loop
bandwidths with them.

Size and timing
---------------

The figures below come from Yosys with Booth mapping (``-booth``), the flow's Kogge-Stone adder map and the ABC
speed script on the ASAP7 LVT slow-corner Liberty, with the table macro as a black box, before scan, buffering and
hold repair. The slack is the worst register-to-register setup slack of each module synthesized alone, and of the
five synthesized flat as ``correction``, from OpenSTA at 0.8889 ns with 25 ps of uncertainty, ideal clocks and no
port delays. They are estimates for checking the pipeline, not results of the flow.

=================  =======  =======  ==========  ==================================================
Module             Cells    Flops    Slack (ps)  Worst stage
=================  =======  =======  ==========  ==================================================
farrow             16,091   3,240    +104        first stage of the v h1 product
nco                2,218    689      +429        quadrant mapping
rotator            7,173    390      +283        high-half add and saturation
edge_detector      14,862   1,889    +92         early-late sum of four products
loop_filter        4,624    968      +152        phase step
correction         44,197   7,157    +64         all five flat, first stage of the v h1 product
=================  =======  =======  ==========  ==================================================

ABC maps for the delay of the slowest cone and recovers area on every other path up to about that delay, so the
slack of a module, and of the flat unit, is set by its deepest stage, and every other path is left close to it. The
result also moves by about 50 ps with the text of the same logic. The deepest stages are the carry-save trees of the
multipliers, so those of the Farrow and the rotator are held to four levels of full adders. The rotator codes the
16-bit sample rather than the 18-bit phasor and adds its rounding constant after the tree, and the Farrow codes mu
and v as unsigned operands, whose top digit needs no row for its negative one. The Farrow's coefficient sums take a
stage of their own as carry-save pairs, which is the stage that the read-to-corrected latency gained. Without it the
flat unit left +9 ps.

Yosys merges registers that have the same input, so a high-fanout register cannot be split in the RTL. Such
fanout is left to buffering in placement. The largest nets of this kind are the Farrow's window selects (about 60
loads each) and v, which codes the products of both components.
