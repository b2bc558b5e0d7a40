Synthesis filter and egress
===========================

The eight corrected channels are joined by a 2x-oversampled synthesis filter bank with M = 8 channels and
interpolation D = 4. Each frame of eight channel samples (one from every channel, in channel order) passes through
an 8-point IFFT in ``ifft8``, and ``polyphase`` turns each IFFT frame into four wideband samples by a polyphase
filter whose state is held in two 64x64 register-file macros. ``egress`` packs the wideband samples two to a beat,
stamps the first beat of each block and sends the beats through a 16-beat FIFO to the ``egr_*`` ports, which are
specified in :doc:`interface_egress`. The reference model is ``model/synthesis.py``, which is bit-exact to the
three modules.

Synthesis equation
------------------

Channel k is centred at k x 70.3125 MHz in the wideband spectrum (channels 5, 6 and 7 lie at -210.9, -140.6 and
-70.3 MHz). For frame m of a run, the IFFT gives

.. math::

   v_m[n] = \frac{1}{8} \sum_{k=0}^{7} x_k[m] \, e^{\, j 2 \pi k n / 8}, \qquad n = 0 \ldots 7

and the wideband sample n = 4r + d (d = 0 to 3) of frame r is

.. math::

   y[4r + d] = \sum_{p=0}^{P_r - 1} h[4p + d] \; v_{r-p}\left[(4 a_r + d)\right],
   \qquad P_r = \min(r + 1, \mathrm{TAPS}/4)

where h is the prototype scaled by 8, and a_r is bit 0 of the frame's absolute channel sample count (the run's
``timeline_count`` plus r). The IFFT column 4 a_r + d equals N mod 8 for the absolute wideband index N = 4
(``timeline_count`` + r) + d, so every channel's carrier keeps its phase relative to the timestamps across runs and
no further phase term is applied. Negating odd channels on odd frames as well would move each odd channel by half
the channel rate, into the prototype's stopband.

P_r counts the frames since the run began, up to TAPS/4. Terms of frames from before the run are never summed, so
the first outputs after a timeline start or a reset are the filter's response to zero history and never depend on
stale or unknown state.

``model/check_synthesis.py`` puts one tone in each channel, at channel x 70.3125 MHz plus an offset between -27.5
and +30.2 MHz, and checks a plain FFT of the model's output. The tone must stand at its expected bin with the
prototype's gain at that offset (within 0.05 dB) and every other bin must lie at least 45 dB below it, for TAPS of
24, 32 and 48, for each channel alone and for all eight together. Run with odd channels negated on odd frames, the
same script fails every odd channel by about 100 dB.

Prototype filter
----------------

The prototype is a linear-phase low-pass filter at the wideband rate of 562.5 MS/s. Its amplitude crosses -6 dB at
half the channel spacing (35.156 MHz) with a transition that is odd-symmetric about that point, so that two adjacent
channels add to a flat response across the edge they share. The stopband begins at the channel spacing (70.3125
MHz), which also holds every image of the interpolation by 4 of a channel's content below the spacing. The filter is
a windowed sinc with a Kaiser window whose beta follows from Kaiser's attenuation formula for a 70.3125 MHz
transition at the given length. It is scaled so that its taps sum to 4, which gives unit gain from a channel sample
to the wideband output at the channel's centre.

The figures below are measured on the quantized coefficients by ``python3 model/synthesis.py report``. The
complement error is the largest deviation of A(f) + A(70.3125 MHz - f) from 1 over 0 to 70.3125 MHz, with A
normalized at DC. The stopband is the largest amplitude from 70.3125 MHz to 281.25 MHz.

=====  ================  ================  ==============  ===========================
TAPS   Gain at 35.2 MHz  Complement error  Stopband        Group delay (output samples)
=====  ================  ================  ==============  ===========================
24     -5.95 dB          -39.6 dB          -49.4 dB        11.5
28     -5.98 dB          -46.0 dB          -53.9 dB        13.5
32     -6.01 dB          -53.5 dB          -61.6 dB        15.5
36     -6.02 dB          -62.5 dB          -69.1 dB        17.5
40     -6.02 dB          -68.9 dB          -78.0 dB        19.5
44     -6.02 dB          -76.2 dB          -83.1 dB        21.5
48     -6.02 dB          -83.9 dB          -90.8 dB        23.5
=====  ================  ================  ==============  ===========================

The 24-tap filter that the block uses has the coefficients h below, in Q3.13. Tap 23 - k equals tap k, and the 24
taps sum to 262,144, which is 4 x 8 in Q3.13.

=========  =========
Taps       h
=========  =========
0, 23      -427
1, 22      -798
2, 21      -972
3, 20      -561
4, 19      867
5, 18      3,662
6, 17      7,934
7, 16      13,447
8, 15      19,594
9, 14      25,485
10, 13     30,136
11, 12     32,705
=========  =========

TAPS is a parameter of ``polyphase`` and takes the values 24 to 48 in steps of 4. The block uses 24 (``TAPS`` in
``recombiner_pkg``). The first placement counted about 145,000 instances, so no accepted length brings the block near
its estimate of 50,000, and the shortest one comes nearest. At 32 taps the filter would be about 2,000 cells larger. ``rtl/polyphase_coefficients_pkg.sv``
holds the coefficients for all seven values and is written by ``python3 model/synthesis.py package
rtl/polyphase_coefficients_pkg.sv``. It must not be edited by hand.

Number formats
--------------

================================  ==========  ===========================================================
Quantity                          Format      Note
================================  ==========  ===========================================================
Corrected channel sample          Q1.15       from the rotator, rounded and saturated
First butterflies x_k +/- x_k+4   17 bits     exact
Even and odd halves               18 bits     exact
Odd half before the twiddle       19 bits     (re - im, re + im)
Twiddle 1/sqrt(2)                 23170/2^15  error -94 dB, product rounded half up to 2^-15
IFFT sum                          21 bits     exact after the twiddle
IFFT output v                     Q1.15       sum / 8 rounded half up, saturated
Coefficient h                     Q3.13       16 bits, 8 x prototype, largest 32,705 (about 3.99)
Accumulator                       33 bits     exact, carry-save until the last stage, 2^-28 per unit
Wideband sample                   Q1.15       accumulator / 2^13 rounded half up, saturated
================================  ==========  ===========================================================

The IFFT output is divided by 8 so that it always fits a 16-bit state word. It saturates only when the eight
channels add coherently beyond full scale, for example all eight at full scale on one carrier phase. The factor of 8
comes back through the coefficients, so a single channel reaches the output at unit gain. Several channels that
together exceed full scale saturate the output. The accumulator never wraps, because the largest sum of absolute
coefficients of one phase is 78,644 at 48 taps, so the largest sum with the rounding constant stays below 2^32. No
rounding happens between the IFFT output and the final shift.

IFFT
----

``ifft8`` collects a frame in a register per channel and checks that its samples arrive in channel order on
consecutive cycles. A run begins at a sample with ``corrected_first`` on channel 0. A missing, repeated or
out-of-order sample ends the run, the incomplete frame is dropped and nothing is taken until the next
``corrected_first``. When channel 7 completes a frame, the four sums and four differences x_k + x_k+4 and
x_k - x_k+4 are registered, and the eight outputs are then formed one a cycle in the order n = 0 to 7 as

.. math::

   X_n = \left(e_0 + j^n e_2\right) + w^n \left(e_1 + j^n e_3\right), \qquad w = e^{\, j\pi/4}

with e_k the sum for even n and the difference for odd n. The set of sums and the set of differences trade
registers every cycle, so the first adder stage always reads the same registers. The add, subtract and swap selects
of both j^n stages are decoded a cycle early into separate registers, so that no single flop drives a whole stage.
Only odd n need the twiddle, which is a constant multiply split over two register stages. For odd n the odd half
is multiplied by (1 + j)/sqrt(2) and rounded, and the rounded product is then rotated by j^((n-1)/2). The last
output of a frame carries a flag that marks the run's final frame. It is decided on that output's first cycle, which
is exactly when the next frame of the same run would complete.

State memory
------------

A state word holds two IFFT outputs of one frame, so one read serves one even and the following odd output. Frames
are numbered by a 5-bit count that runs freely from reset across runs, so a new run never writes a slot that an
older run's last outputs still read.

==============  ===========================================================================
Field           Content
==============  ===========================================================================
Macro           ``u_state0`` for even frame numbers, ``u_state1`` for odd ones
Address [5:2]   frame number bits [4:1], 16 frames a macro
Address [1:0]   bits [2:1] of the IFFT output index n
Data [31:0]     v[n] for even n, as {Q, I}
Data [63:32]    v[n + 1]
==============  ===========================================================================

Frame r needs the columns 4 a_r + d, so it reads address [1] = a_r of every older frame, with address [0] = 0 for
outputs d = 0 and 1 and 1 for d = 2 and 3.

Filter schedule
---------------

Lag p of frame r is frame r - p, for p = 0 to TAPS/4 - 1. Every lag has its own real multiplier, which forms the
eight products of that lag for frame r (I and Q of outputs d = 0 to 3, in that order) in eight consecutive cycles.
The filter therefore uses exactly TAPS/4 real multipliers, and its size follows TAPS.

The lags are paired into sections, one frame of each pair in each macro. Section k (k = 0 to 3) holds lags
E + 6 - 2k and E + 7 - 2k, where E is the number of newest frames held in flops (zero up to 32 taps, TAPS/4 - 8
above). Section k reads half 0 of both its frames at step k of the frame's schedule and half 1 at step k + 4, so each
macro is read once in every cycle when all four sections are present. The lane keeps the word it has read and takes
its four components one a cycle. Sections beyond TAPS/4 lags are left out, and at 28 taps section 0 has a single
lag, which is read from whichever macro holds its frame. Above 32 taps the E newest frames are taken from a delay
line of 8E + 6 words (256E + 192 flops) and multiplied at a fifth position after section 3. The line moves every
cycle without an enable, because the frames of a run arrive back to back and the frame count masks any older word it
still holds.

Every multiplier's coefficient is one of at most eight constants (two lags and four phases). The lane holds the
radix-4 digit selects of its current coefficient in a register, loaded from a constant table, and its partial
product rows go directly into the carry-save adder of its section. The chain of sections runs one cycle apart, so
section k adds its rows for output component u to the carry-save sum that section k - 1 formed a cycle before. The
chain starts from the rounding constant and ends in a single carry-propagate adder, followed by saturation. A lane
whose lag is not below the frame count gets all digit selects zero, which is how terms from before the run start are
removed.

The schedule of frame r starts when IFFT output 3 of the frame arrives, because the IFFT only sends whole frames.
Frame r's own words are written at least two cycles before they are read. The macro model makes a read within one
clock period of a write to the same word unknown, and a 0.8889 ns clock on a 1 ps simulation grid alternates between
periods of 888 and 889 ps, so a read in the next cycle would not be safe in simulation. While frame r + 1 is
written, the reads for frame r reach back at most 11 frames, so the slot being written is never one being read.

==================  ==============================  =====================
TAPS                Real multipliers                Frames in flops (E)
==================  ==============================  =====================
24                  6                               0
28                  7                               0
32                  8                               0
36 to 48            TAPS/4                          TAPS/4 - 8
==================  ==============================  =====================

Latency
-------

Cycles are counted from the cycle in which ``corrected_channel`` is 0 for the frame.

==============================================  =====
Event                                           Cycle
==============================================  =====
Sample d = 0 of the frame leaves ``polyphase``  29
Sample d of the frame leaves ``polyphase``      29 + 2d
First beat at ``egr_tvalid``, FIFO empty        34
Second beat at ``egr_tvalid``, FIFO empty       38
==============================================  =====

Above 32 taps every figure is one cycle later, because of the position for the frames in flops.

The timestamp of a run's first output is the time of its first frame. Output n of the run is stamped with the
wideband count 4 x ``timeline_count`` + n, carried into the seconds at 562,500,000. The prototype's group delay of
(TAPS - 1) / 2 wideband samples is not taken off, and the Farrow adds 4D wideband samples for a delay of D channel
samples, so a feature at channel time t leaves stamped t + 11.5 + 4D samples at 24 taps (t + 19.5 at the reset
DELAY_NOMINAL).

End of a run
------------

When the timeline stops, or a new run starts, the wideband samples of the last complete frame still leave the
filter, and its last sample ends the open block with ``egr_tlast``. A partial block is therefore shorter than
BLOCK_BEATS. The filter's tail beyond that frame is not flushed, and an incomplete frame gives no output. The next
run begins a new block.

Egress
------

Two consecutive wideband samples form a beat, older in the low half. Beats are counted into blocks of BLOCK_BEATS
(0 means 256), taken at the start of each block. Every beat advances the stamp by two samples, whether or not it is
stored. The FIFO holds 16 beats, of which one is the output register and one is kept free to end a block that has to
be cut. The timestamps of waiting blocks are held in a separate FIFO of four entries, which can only fill with blocks
of fewer than five beats. The overflow rule is given in :doc:`interface_egress`. The core never stalls.

Size and timing
---------------

The counts below come from Yosys with ``-booth``, the flow's Kogge-Stone adder map and ABC speed script on the
ASAP7 LVT slow-corner Liberty, before scan, buffering and hold repair, with the macros as black boxes. The slack is
the worst setup slack of each module alone from OpenSTA at 0.8889 ns with 25 ps of uncertainty, ideal clocks, no
wire load and no buffering, inputs and outputs taken at the clock edge. They are estimates for choosing TAPS and for
checking the pipeline, not results of the flow. The twiddle constants of ``ifft8`` are written as shifts and adds,
because Booth recoding makes a constant multiply larger (6,438 cells with the two products written as multiplies).

=================  =======  =======  ==========  ===========================================
Module             Cells    Flops    Slack (ps)  Note
=================  =======  =======  ==========  ===========================================
ifft8              6,027    1,004    +209
polyphase, 24      8,092    932      +233        6 multipliers
polyphase, 32      10,084   1,172    +289        8 multipliers
polyphase, 48      15,309   2,532    +145        12 multipliers, 4 frames in flops
egress             6,988    1,670    +292
=================  =======  =======  ==========  ===========================================

With ``egr_tready`` given the specification's egress budget of 360 ps, its worst path in ``egress`` alone has
+197 ps and passes 8 cells. The port reaches only the pop of the FIFO (the output register's enable, the read
pointers and the two counts) and ``egr_tvalid``. Whether the FIFO holds a beat is kept in a register of its own, so
no count decode follows the port.

These figures hold only while ABC maps the block against a worst path near the period. Mapped flat in one pass,
ABC recovers area on every path up to the delay of the block's worst path, whichever unit it lies in. The placed
run r02b of the whole block therefore showed paths of these three modules at -240 ps (the IFFT's rounding add, the
egress timestamp increment) that have more than +200 ps when the module is mapped alone. The flow therefore maps
each unit's logic in a pass of its own (``SYNTH_UNITS``). Every unit but the ingress takes ABC's own script, which
maps for delay and then recovers area. The ingress takes the speed script, which restructures the logic for depth
five times over. The speed script on every unit put 54.7% of the core under cells and macros at the floorplan in
run r22, and ABC's own script on every unit left the ingress' start rule 199 ps short after placement (trial
r24e).
