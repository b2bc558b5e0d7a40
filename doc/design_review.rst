Design review
=============

The plan was reviewed before design work by working concrete cases through it: ordinary operation, limits, errors
and mode changes, and the budgets. A second review of the plan followed with five more cases (S1 to S5), and a review of the alignment design as built
found seven more (A1 to A7). A review of every crossing figure that a document states or a budget uses, against
what the constraints bound, gave seven more rows (C1 to C7), three of which found no fault. Each fault below is
shown by its failing case, and each has the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The read timeline started at the latest first timestamp. A channel 2 us behind then wrote below R for
       ever and was zero-filled, and with 256-sample packets the first samples of every packet arrived late.
     - high
     - R is held until the slowest channel has delivered past the start point, with ``egr_tvalid`` low. The start
       rule was replaced again after S2.
     - Bench runs ``skew_2us`` and ``skew_3p6us``.
   * - R2
     - The integer part of the loop's delay moved the read address. A step from 2.03 to 1.97 samples skipped one
       sample and interpolated three outputs over an uneven window, nearly full scale wrong at the band edge.
     - high
     - The read address never moves. The Farrow keeps six samples a channel, the integer part selects the
       window, and both parts change on the same sample.
     - Bench run ``delay_ramp``, and the correction model's ramp check.
   * - R3
     - The 5.75 samples of slack in the 512-sample buffer were spent again on the integer delay and the packet
       length, so a write at R + 510 overwrote a sample that a delayed channel had not read.
     - high
     - Skew is defined per sample index, bursts included. The read address is common, and the margin covers only
       the crossings.
     - Bench run ``skew_3p6us``.
   * - R4
     - After enable or a core reset the polyphase filter summed seven frames of state never written since, so the
       first 28 outputs were stale, and unknown in four-state simulation.
     - medium
     - A frame count since the timeline start zeroes the terms of older frames.
     - Four-state run (``make xprop``), and bench runs ``reset_core`` and ``workload`` (first outputs after enable).
   * - R5
     - The kit's models of the register files have one clock and no mask, and the model of fakeram7_256x32 ORs
       each write into the old word, so the sine table never held what was loaded.
     - medium
     - The project's own model of each macro, from its LEF and Liberty, for RTL and netlists.
     - Bench run ``registers_table`` (table load and read-back over the ring).
   * - R6
     - A core reset alone restarted R at 0 while the ingress kept its segments, so every beat was dropped as early
       and the timeline never restarted.
     - high
     - At core reset exit and at every enable the core asks the ingress for new segments at the next headers.
       While the timeline is stopped the ingress applies no lower bound.
     - Bench runs ``reset_core`` and ``channel_toggle``.
   * - R7
     - A packet domain reset in mid-packet made the next beat a header, so the rest of the packet overwrote earlier
       samples uncounted, and ``ing_tready`` rose before the stream IDs were restored.
     - high
     - ``ing_tready`` stays low until the configuration replay has ended, the ingress discards beats up to the next
       ``ing_tlast``, and the core ends every segment while the packet domain is in reset.
     - Bench run ``reset_packet``.
   * - R8
     - A lost packet could only be shown by moving the segment start, which zero-filled samples already written,
       or by a jumping Gray count, which can be sampled wrongly.
     - high
     - The newest index, segment start and hole bounds cross as bundled binary with request and acknowledge. The
       read side keeps four holes a channel, and a fifth, a backward jump or a jump over 511 restarts the segment.
     - Bench run ``packet_faults``.
   * - R9
     - The OCC's glitch-free mux let go of ``clk_shift`` two slow edges after ``scan_en`` fell, so both capture
       pulses were lost, and case analysis on its select stopped at the synchronizers.
     - high
     - Each OCC is a clock gate on the fast clock followed by a plain mux selected from the ports. The tester
       switches only with both clocks low.
     - OCC simulation (``make occ``) for each OCC, capture-mode timing, and bench run ``reset_core`` (OCC A
       captures counted at the egress).
   * - R10
     - The insertion budget gave the OCC 60 ps, but the mux and gate take about 96 ps at the slow corner, so the
       tree came to about 374 ps, and 413 ps with a functional gate.
     - high
     - One gate and one mux in LVT or SLVT, the trunk on M7, no functional gate on the farthest branches, 5% OCV
       in the budget.
     - Trial clock trees (runs r02b, r02c) and ``make check_targets`` (insertion in func and capture) on every
       tree and routed run. Routed, run r08 missed the limit (398.1 ps on clk_core), and run r15 meets it after
       the ECO rounds (341.0 ps on clk_core and 336.1 ps on clk_pkt).
   * - R11
     - The 16 alignment macros draw 4.5 W/mm2, which scaled from observed drops gives 3.6% to 7.5% over the array.
     - medium
     - M8 and M9 straps at most 10 um apart over the array, and static IR at 2 mW a macro.
     - ``signoff`` ir at the first full pass, with the drop over the array read from its voltage map
       (``tests/ir/array_drop.py``): 1.60% on VDD and 1.91% on VSS in run r08, 2.04% and 1.75% in run r15.
   * - R12
     - The array could not both sit west-centre and be centred on mid-south. Centred, it left an east strip that had
       to hold 133% of its area.
     - medium
     - The array sits against the ingress band with the middle of the south edge free, and area is checked region
       by region.
     - The floorplan check (``flow/check_floorplan.py``) and the first placement's density map.
   * - R13
     - TAPS was set so that synthesized logic cells came to 50,000, but instances are counted, and hold, scan and
       tree buffers add about 30%.
     - medium
     - Instances are counted in the placed and repaired netlist without taps, fill and decap, and TAPS is set after
       the first placement.
     - Instance count after the first placement and on every routed run (``make check_targets``): 138,699 in run
       r08 and 136,511 after the ECO in run r15, against about 50,000.
   * - S1
     - One constant on channel 1 should leave as a tone at 70.3125 MHz. Reading the IFFT output with the absolute
       index already gives each frame its carrier phase, and the plan also negated odd channels on odd frames, which
       moved them into the prototype's stopband. A model written from the same formula agreed with the RTL.
     - high
     - The negation is removed. The absolute index ``n mod 8`` alone carries the phase term.
     - ``model/check_tones.py`` (one tone a channel against a plain FFT of the output), and the bench's tone runs.
   * - S2
     - With 64-sample packets and the start held until the slowest channel reached R + 68, R trailed the newest
       sample by about a packet, so at full skew the earliest channel ran past R + 511 and lost most of each packet.
     - high
     - The start is timed from packet arrivals: R is released when a header arrives on the slowest channel, preset
       to that header's index less the margin and never below the latest first index.
     - Bench run ``skew_3p6us``.
   * - S3
     - An alignment word holds two samples of one parity, so an accepted write of R + 510 hit the word being read at
       R, and the macro returns an unknown word for a read during a write from the other clock. The same holds for
       a header of the slowest channel that writes R + 2 while R is read, which a late header on a busy bus made
       happen at a margin of two samples.
     - high
     - R crosses to the packet domain as a Gray count. Every alignment word is read three times, two core cycles
       apart, and R's half is the bitwise majority, because only one index (R + 2 or R + 510) can be written into it
       and only once. Writes are accepted up to R + 510.
     - Bench run ``skew_3p6us``, in which a write lands on a word during its second or third read once for every
       channel (run r17), and the alignment unit case S3. Before run r17 neither bench run wrote into a word
       during its reads.
   * - S4
     - With ``egr_tready`` held low for 80 cycles the 16-beat FIFO overflows. Stalling the core spends the alignment
       margin for good, and dropping beats displaces every later sample of the block.
     - medium
     - The core never stalls. On overflow the block is ended with ``egr_tlast`` in a reserved FIFO entry, samples
       are discarded until the next block start, the event is counted and the timestamps keep advancing.
     - Bench run ``backpressure``.
   * - S5
     - Table writes accepted by the ring while the core was in reset were lost, and the ingress accepted samples
       while the read logic behind it was in reset.
     - medium
     - ``ing_tready`` is low while the core domain is in reset. Table writes are refused with a status flag while
       the core is in reset, and an accepted write is kept in the ring domain until the core acknowledges it.
     - Bench run ``reset_core``.
   * - A1
     - With the window ending at R + 509 and a margin of two samples, the budget left 505.7 samples of skew with the
       slowest channel read first in the frame, short of the 506.25 samples (3.6 us) required.
     - high
     - The triple read covers every word, so the window ends at R + 510. The budget with 0.3 ns of wire on the Gray
       R bus and on the start request leaves 506.39 samples in the worst channel order.
     - Alignment unit case ``slot0`` (506.25 samples, slowest channel in slot 0).
   * - A2
     - The slowest channel's headers can arrive later than the header that started the timeline, by a bus wait or
       by alternating packet lengths, and every later packet then loses samples as late.
     - high
     - A start needs two headers from every enabled channel and uses the larger lag of each channel's last two.
       The preset also moves back by a spare margin, half the window that the skew seen in the epoch leaves
       unused, so a later bus wait of up to that margin costs nothing. At the full skew the margin is 0, and
       header jitter there still costs START_MARGIN one for one against skew.
     - Alignment unit case ``jitter`` (63- and 65-sample packets), and bench run ``packet_faults`` (two bus waits
       of 3.2 and 3.7 samples after the start on the slowest channel), and bench run ``skew_3p6us``, whose
       slowest channel's headers are held back by 7.5 ns and then 6 ns at the full skew (run r17).
   * - A3
     - A jump back by more than 511 samples opened a new segment whose first writes landed on words that the read
       side still read from the old segment, returning unknown or mixed samples.
     - medium
     - After a backward restart every sample at or below the old segment's newest index is refused and counted as
       late until the timeline stops.
     - Alignment unit case ``backjump`` (a jump back by 520 samples).
   * - A4
     - Two packets of the slowest channel swapped just before the start made its latest header look early, so the
       timeline started on another channel and the slowest channel lost samples for the rest of the epoch.
     - medium
     - Each channel keeps the larger lag of its last two written headers, so one early header never lowers it.
     - Alignment unit case ``swap``.
   * - A5
     - A START_MARGIN change caught in mid-change by the ingress could let it start with a different margin than
       the preset it sends.
     - low
     - The ingress takes a new START_MARGIN only once two synchronized samples agree, and the preset travels in
       the start bundle.
     - Not run as a case; the margin is held static in the unit bench.
   * - A6
     - Rules that verification needs were missing: the cycles of the three reads, the collision window, which headers
       enter the start history, hole release, a CHANNEL_ENABLE change while running, and the ``ing_tready`` edge
       counts after each reset.
     - medium
     - Each rule is given once in the alignment and ingress documents.
     - Documents only.
   * - A7
     - The DROPPED_PACKETS description differed between the register table and the alignment document.
     - low
     - Both now say at or below the newest index, by at most 511.
     - Documents only.
   * - C1
     - The alignment budget takes 0.3 ns of wire on the Gray bus of R and on the start request, but the constraints
       bounded them only as crossings, at 1280 ps and 888.9 ps. At those bounds the budget leaves 506.17 samples,
       short of 506.25, and a Gray bus bounded above one ``clk_core`` period can change two bits within one
       ``clk_pkt`` capture.
     - high
     - Each bit is bounded at 300 ps from its launching flop to its first synchronizer flop, in the crossing
       constraints that the flow, sign-off and the handed-over files all read.
     - ``make signoff`` reads each bit's bound and delay at both corners in func, capture and the flow's
       constraints (``flow/crossing_bounds.tcl``). A copy with one bit loosened to 1280 ps fails it.
   * - C2
     - A configuration write arrives while the previous copy is on its way, with every crossing at its bound. The
       previous copy loads 5.12 ns after its toggle, its acknowledge takes 10 ns and two ring edges, and the next
       copy loads 5.12 ns after its toggle, before the fifth ring edge after the data word. CONFIG_BUSY falls only
       after the last copy is acknowledged.
     - none
     - None. The 5 ring cycles need the acknowledge below 14.9 ns and each request below 6.2 ns, and the
       one-period bounds give both.
     - Arithmetic from the constraints. Bench run ``registers_table``.
   * - C3
     - The core status copy holds 43 words and the packet copy 26. With the status request at its 10 ns bound
       each word takes at most 4 ring cycles, so a core register is at most 1.76 us old and a packet register
       1.08 us. CORE_IN_RESET follows at the third ring edge.
     - none
     - None. A status request bound above 14.9 ns would add a ring cycle a word.
     - Arithmetic from the constraints. Bench runs ``registers_table`` and ``reset_core``.
   * - C4
     - A reset release that reaches its synchronizer at a clock edge leaves reset on the third edge, where the
       interface gave the second. The fall of ``rst_core_n`` reached the ``ing_tready`` register through a
       synchronizer's clear, so it acted only at the first or second ``clk_pkt`` edge. The ring domain sends the packet copy
       throughout a packet reset, so the copy is not what keeps the first message behind the read side's release.
     - low
     - Release on the second or third edge, and ``ing_tready`` gated by the core reset's synchronizer, so it is low
       from the fall of ``rst_core_n``. The first message follows the packet domain's release by at least 11 ``clk_pkt``
       edges (14 ns), and the read side sees the release within 2.7 ns.
     - Bench runs ``reset_core`` and ``reset_packet``. Documents only.
   * - C5
     - A table access with every crossing at its bound: the core acknowledges 8.0 ns after the request leaves, and
       the acknowledge reaches the ring 18.0 ns after it. BUSY falls on the ninth ring edge after the access.
     - none
     - None. An acknowledge bound above 12 ns would exceed the stated 8 ring cycles.
     - Arithmetic from the constraints. Bench run ``registers_table``.
   * - C6
     - ``scan_en`` reaches an OCC mode synchronizer 2 ns after the mux select. The last capture pulse then ends
       after the tester may raise ``scan_en`` again at the count plus five fast cycles, and the mux switches during
       a pulse. No mode times the path, because each mode holds the port constant, and the flow bounded it only at
       6 ns.
     - medium
     - The flow's constraints bound ``test_mode`` and ``scan_en`` to the first flop of each OCC mode synchronizer
       at 5 ns with their 4 ns input delay, 1 ns of wire against 1.33 ns of margin.
     - ``make signoff`` reads the four paths under the flow's constraints (``flow/crossing_bounds.tcl``). OCC
       simulation for the sequence.
   * - C7
     - The budget of the alignment margin rounded 8.64 and 4.56 core cycles to 8.6 and 4.5, both toward margin,
       and row A1 gave 506.58 samples against the budget's 506.40. Exact, the worst order leaves 506.39.
     - low
     - Exact terms in the budget and in A1.
     - Documents only.
