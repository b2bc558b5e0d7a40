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

TAPS is a parameter of ``polyphase`` and takes the values 24 to 48 in steps of 4. ``rtl/polyphase_coefficients_pkg.sv``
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
Accumulator                       35 bits     exact, 2^-28 per unit
Wideband sample                   Q1.15       accumulator / 2^13 rounded half up, saturated
================================  ==========  ===========================================================

The IFFT output is divided by 8 so that it always fits a 16-bit state word. It saturates only when the eight
channels add coherently beyond full scale, for example all eight at full scale on one carrier phase. The factor of 8
comes back through the coefficients, so a single channel reaches the output at unit gain. Several channels that
together exceed full scale saturate the output. The accumulator never wraps, and no rounding happens between the IFFT
output and the final shift.

IFFT
----

``ifft8`` collects a frame in a register per channel and checks that its samples arrive in channel order on
consecutive cycles. A run begins at a sample with ``corrected_first`` on channel 0. A missing, repeated or
out-of-order sample ends the run, the incomplete frame is dropped and nothing is taken until the next
``corrected_first``. When channel 7 completes a frame, the four sums and four differences x_k + x_k+4 and
x_k - x_k+4 are registered, and the eight outputs are then formed one a cycle in the order n = 0 to 7 as

.. math::

   X_n = \left(e_0 + j^n e_2\right) + w^n \left(e_1 + j^n e_3\right), \qquad w = e^{\, j\pi/4}

with e_k the sum for even n and the difference for odd n. Only odd n need the twiddle, which is a constant multiply
split over two register stages. The last output of a frame carries a flag that marks the run's final frame. It is
decided on that output's first cycle, which is exactly when the next frame of the same run would complete.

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

The four outputs of frame r take eight cycles. Steps 0 to 3 form outputs d = 0 and 1 and steps 4 to 7 form d = 2 and
3. At every step each macro is read once, one for frame r - E - 2q and the other for frame r - E - 2q - 1 (q = step
mod 4), which gives the eight frames of 32 taps. E is the number of newest frames held in flops, zero up to 32 taps
and TAPS/4 - 8 above, so each further 4 taps holds one more frame of 256 flops (with one 256-flop assembly frame
when E is at least 1). A flop frame supplies one real product a step, so the filter uses 8 + E real multipliers,
each split into two registered halves at the middle of the coefficient. Below 32 taps the unused steps read nothing
and their coefficients are zero, so the multiplier count stays at 8.

While frame r + 1 is written, the reads for frame r reach back at most 11 frames, so the slot being written is never
one being read. A frame's own words reach their macro at least three cycles before the first read of them.

Latency
-------

Cycles are counted from the cycle in which ``corrected_channel`` is 0 for the frame.

==============================================  =====
Event                                           Cycle
==============================================  =====
Sample d = 0 of the frame leaves ``polyphase``  33
Sample d of the frame leaves ``polyphase``      33 + 2d
First beat at ``egr_tvalid``, FIFO empty        38
Second beat at ``egr_tvalid``, FIFO empty       42
==============================================  =====

The timestamp of a run's first output is the time of its first frame. Output n of the run is stamped with the
wideband count 4 x ``timeline_count`` + n, carried into the seconds at 562,500,000. The prototype's group delay of
(TAPS - 1) / 2 wideband samples is not taken off, so a feature at channel time t leaves stamped t + 15.5 samples at
32 taps.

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

Size
----

The counts below come from Yosys with the flow's Kogge-Stone adder map and ABC speed script on the ASAP7 RVT
slow-corner Liberty, before scan, buffering and hold repair, with the macros as black boxes. They are estimates for
choosing TAPS, not results of the flow.

=================  =======  =======  ===========================================
Module             Cells    Flops    Note
=================  =======  =======  ===========================================
ifft8              6,877    991
polyphase, 24      18,787   1,066    8 multipliers, as at 32
polyphase, 32      18,548   1,077
polyphase, 48      29,677   2,701    12 multipliers, 4 frames in flops
egress             8,895    1,649
=================  =======  =======  ===========================================
