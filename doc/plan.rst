Wideband recombiner
===================

The recombiner joins eight timestamp-aligned VITA-49 channels into one wideband stream with a 2x-oversampled
synthesis filter bank. It is a hardened block of the digital-IF gateway chip, which holds four of them, one for each
50G port. The block is implemented flat in ASAP7 at 1.125 GHz with 19 SRAM macros and about 132,800 instances,
against the customer's estimate of about 50,000.

Channel samples arrive on an AXI4-Stream bus on ``clk_pkt`` and are written into a per-channel alignment buffer.
The core reads every channel at one common sample index, corrects each channel's fractional delay and phase, and
passes the eight corrected channels through an 8-point IFFT and a polyphase synthesis filter. The wideband samples
leave on an AXI4-Stream bus on ``clk_core`` with the sample timestamp on the first beat of each block. A register
ring on ``clk_ring`` configures the block and reads its status.

Rates
-----

Every rate follows from the core clock of 1.125 GHz (period 0.8889 ns).

=====================================  ==========================================================
Quantity                               Value
=====================================  ==========================================================
Channels (M)                           8
Channel sample rate                    140.625 MS/s, one sample of a channel every 8 core cycles
Channel spacing                        70.3125 MHz, half the channel rate
Synthesis interpolation (D)            4, so each frame of 8 channel samples gives 4 outputs
Wideband sample rate                   562.5 MS/s complex, one sample every 2 core cycles
Egress beat rate                       one beat of two samples every 4 core cycles
Ingress demand                         1.125 GS/s, 72% of the bus (781.25 MHz x 2 samples a beat)
Channel samples a second               140,625,000, so the sample count restarts every second
Wideband samples a second              562,500,000
=====================================  ==========================================================

Throughput is fixed by the core: one channel sample enters the datapath every core cycle and one wideband sample
leaves every two cycles. The bench measures both in its workload run (``output_samples_per_kcycle`` at least 500
and ``channel_samples_per_kcycle`` at least 1000).

Units
-----

The core datapath is time-multiplexed. It carries one channel sample a cycle in channel order 0 to 7, and every
per-channel state lives in 8-deep rotating registers or small register files. A per-channel recurrence must close
within 8 cycles.

==================  =========  ==========================================================================
Module              Clock      Function
==================  =========  ==========================================================================
ring_node           clk_ring   register ring node, register file and the crossings of configuration,
                               status and table accesses
ingress             clk_pkt    stream ID match, absolute sample index, write of each sample to its
                               channel's buffer, window check
align_buffer        both       16 two-clock macros behind ``sram_2c_128x64``
align_read          clk_core   common read timeline and its start rule, valid segments and holes,
                               two-stage 16:1 read mux, zero fill
farrow              clk_core   cubic Lagrange fractional delay with a six-sample history a channel
nco, rotator        clk_core   per-channel phase accumulator, quarter-wave table in one 256x32 macro,
                               complex multiply
edge_detector       clk_core   correlation of the band edge that two adjacent channels share
loop_filter         clk_core   second-order phase and delay filters for each channel
ifft8               clk_core   streaming 8-point IFFT, one sample in and out a cycle
polyphase           clk_core   synthesis filter of TAPS (24) taps, state in two 64x64 macros
egress              clk_core   packing of two samples a beat, block timestamps, 16-beat skid FIFO
occ, clk_mux,       mixed      OCC A on clk_core, OCC B on clk_pkt, ring clock test mux, clock gates
clk_gate
==================  =========  ==========================================================================

The alignment units are specified in :doc:`alignment`, the correction and phase-continuity loop in
:doc:`correction`, and the IFFT, polyphase filter and egress in :doc:`synthesis`. What is seen at the ports and
registers is specified in :doc:`interface`, the test modes and OCC programming in :doc:`test_modes`, and the
hand-off views for chip integration in :doc:`integration`.

Memories
--------

====================  =====  ====================  ================  =========================================
Use                   Count  Macro                 Wrapper           Clocks
====================  =====  ====================  ================  =========================================
Alignment buffer      16     fakeregfile_128x64    sram_2c_128x64    write clk_pkt, read clk_core
Sine and cosine       1      fakeram7_256x32       sram_1p_256x32    clk_core
Polyphase state       2      fakeregfile_64x64     sram_2p_64x64     both ports clk_core
====================  =====  ====================  ================  =========================================

The kit's simulation models do not fit these macros. The register files' models have one clock and no write mask,
and the model of fakeram7_256x32 ORs each write into the old word. The project's own behavioural models, written
from the LEF and Liberty views, have separate clocks, a masked overwrite, and return X for a word that is read in the
cycle it is written from the other clock. They are used for RTL and netlist simulation. The macros' Liberty views
are typical only, so every timing figure that depends on them is an estimate, and sign-off derates them by 10%.
Read access is 218 ps, setup and hold 50 ps, and all pins lie on the west edge on M4.

The RAMs are never reset and keep their contents through every reset.

Clocks and modes
----------------

=========  ==============================  =============================  ===========================================
Clock      Frequency                       Source                         Reaches
=========  ==============================  =============================  ===========================================
clk_core   1.125 GHz                       core PLL, through OCC A        datapath, read side of the alignment
                                                                          macros, table and state macros
clk_pkt    781.25 MHz, asynchronous        Ethernet PLL, through OCC B    ingress, write side of the alignment macros
clk_ring   100 MHz, asynchronous           ring                           ring node, through the ring test mux
clk_shift  100 MHz                         chip test controller           every flop in shift, each OCC's slow input,
                                                                          the ring domain in test mode
=========  ==============================  =============================  ===========================================

=========  =========  =======  =============================================================================
Mode       test_mode  scan_en  Clocks timed
=========  =========  =======  =============================================================================
func       0          0        clk_core, clk_pkt, clk_ring
shift      1          1        clk_shift at every flop
capture    1          0        clk_core and clk_pkt at full rate from their OCCs, clk_shift for the ring
                               domain and the clock-control chain
=========  =========  =======  =============================================================================

Each OCC is a clock gate on the fast clock followed by a plain clock mux whose select is ``test_mode`` and
``scan_en``, taken straight from the ports. Each mode's case analysis therefore stops the idle clock at the mux.
The OCC sequence and the tester's rules are given in :doc:`test_modes`.

Resets
------

Each domain has its own asynchronous reset (``rst_core_n``, ``rst_pkt_n``, ``rst_ring_n``). It is asserted
asynchronously and released through a reset synchronizer in its domain, and the logic behind it takes the
synchronized reset synchronously, because ASAP7's scan flops have no asynchronous reset. Configuration lives in the
ring domain and is sent again to the core and packet domains after either of them leaves reset. A reset of the
ring domain returns the configuration to its reset values, which disables the datapath. While a domain is in reset
its ports accept nothing. Each handshake output (``ing_tready``, ``egr_tvalid`` and ``ring_out_valid``) is therefore
gated by its domain's synchronized reset, which is low from the moment the reset pin falls. The port registers
alone would not do, because they reset only at a clock edge, and after power-up the OCCs hold back the first edges
of the fast clocks. The outcome of each domain's reset alone is given in :doc:`interface`.

Crossings
---------

===================  ==================  =========================================  =================================
From                 To                  Signals                                    Scheme
===================  ==================  =========================================  =================================
clk_pkt              clk_core            each channel's newest written index,       bundled binary with toggle
                                         segment start and hole bounds, and the     request and acknowledge
                                         start bundle
clk_core             clk_pkt             read position R                            40-bit Gray count through a
                                                                                    two-flop synchronizer
clk_core             clk_pkt             timeline running, waiting and epoch,       levels through synchronizers
                                         START_MARGIN
clk_ring             clk_core, clk_pkt   configuration, table accesses              toggle handshake, destination
                                                                                    registers enabled by the
                                                                                    synchronized toggle
clk_core, clk_pkt    clk_ring            status and counters                        snapshot handshake, one word
                                                                                    at a time
resets               each domain         rst_core_n, rst_pkt_n, rst_ring_n          reset synchronizer
===================  ==================  =========================================  =================================

Every crossing is bounded in the constraints by a maximum delay of one destination period, with clock latency
ignored and no hold check. A destination loads a bundle on the third of its edges after the request arrives, so
the bundle has settled at least one destination period earlier. Where a budget takes a wire delay, the crossing is
bounded to that figure instead: each bit of the Gray bus of R and the start request at 0.3 ns, which is also below
one period of the Gray bus's source clock (:doc:`alignment`). Each reset is bounded to the shortest period of the
domains that it reaches, and ``test_mode`` and ``scan_en`` reach the OCC mode synchronizers within 1 ns in the
flow's constraints, as the tester rules of :doc:`test_modes` need.

Floorplan
---------

Data flows west to east. The ingress band lies along the west edge, and the 16 alignment macros form an array
against it, two rows of four face-to-face pairs, one pair a channel. Bank 0 of each pair is mirrored (pins east)
and bank 1 is not (pins west), so both banks face a shared channel that holds that channel's write registers, read
registers and hold buffers. Pairs abut back to back. The array sits low enough that its farthest clock pin is
within about 160 um of the middle of the south edge, and it leaves that middle free for the two OCCs, the reset
synchronizers and the scan ports. The read mux, Farrow, NCO with its table macro, edge detector and loop filter
sit east of the array and above it. The IFFT and the polyphase filter with its two macros sit in the east, next to
egress. The ring node lies along the north edge.

The outline is fixed at RTL freeze. It was derived once from the netlist with scan flops of the frozen RTL and its
three later changes (run r17, with the same outline as run r15) for a utilization of 53% (standard cells and macros
over the core) at 1.5:1. The width is rounded to the 0.054 um site and the height to the 0.27 um row, and the core
sits 2.16 um inside the die on every side. The flow settings hold the core as fixed figures (CORE_WIDTH_UM and
CORE_HEIGHT_UM), and the floorplan check holds the database to them and to the specification's goal of at most
47,220 um2 of die. A later netlist therefore moves the utilization, not the outline. The cells came out at about
three times the planning estimate, so the core is larger than planned, and the array and the OCCs keep their
places relative to the south edge.

==================================  ==================  ==================================================
Item                                Value               Derivation
==================================  ==================  ==================================================
Alignment macro (128x64)            8.36 x 33.6 um      281 um2, 16 of them 4,494 um2
State macro (64x64)                 8.36 x 28.0 um      234 um2, 2 of them 468 um2
Table macro (256x32)                8.36 x 42.0 um      351 um2
Macro area                          5,313 um2
Alignment pair                      26.7 um wide        two macros and a 10 um channel
Alignment array                     107 x 67 um         four pairs by two rows
Core at the planning estimate       185 x 123 um        (6,700 + 5,313) um2 / 0.53 at 1.5:1
Core as built (run r02)             258.6 x 172.3 um    (18,313 + 5,314) um2 / 0.53 at 1.5:1, scan cells in
Cells of the freeze netlist         18,693 um2          scan flops in, synthesis buffers removed (r17)
Core fixed at freeze (um)           260.658 x 173.88    (18,693 + 5,314) um2 / 0.53 = 45,296 um2, width
                                                        sqrt(1.5 x 45,296) = 260.66 um or 4,827 sites,
                                                        height 45,296 / 260.658 = 173.77 um or 644 rows
Die fixed at freeze                 264.978 x 178.2 um  core and 2.16 um on each side, 47,219.1 um2
==================================  ==================  ==================================================

Signals are routed on M1 to M7. M8 and M9 carry the power grid and the block's supply pins, and macro grids join
the macros' M4 supply pins with M5 straps. The 16 alignment macros draw 32 mW in about 7,200 um2 (4.5 W/mm2), so
the M8 and M9 straps over the array are at most 10 um apart.

Size
----

The customer's size of about 50,000 instances is an estimate, and the unit figures that the plan first gave were
estimates that added up to it. The block as built is near 132,800 instances, so the planned size is corrected to the
measured count unit by unit. The design is neither padded nor cut to meet the estimate, and TAPS stays at 24, the
lowest accepted. Instances are counted as the customer counts them, in the placed and repaired netlist without
taps, fill and decap. Buffers, scan flops and hold cells count, and the 19 macros are counted apart.

Flat synthesis keeps hierarchical names only on registers and on a few hand-placed cells.
``flow/unit_count.py`` gives each named cell to its unit and each unnamed cell to the unit of the nearest named
cell that it feeds. Clock gates join the unit of the flops that they gate, and unnamed buffers that lead to clock
pins are counted as the clock tree. It reads any database of the flow (``openroad -python -exit
flow/unit_count.py DB``). The table gives its counts for run r24, the RTL with the five mends of release 1.2 and
the synthesis of commit ``c2e5e43``. Synthesis is counted in the floorplan database, after scan replacement and with
the synthesis buffers removed, placement after its repair, and the routed database ahead of the ECO rounds, after
the clock tree, its setup and hold repair and the clock balance. Flops are the same at every stage. The planned
figure of each unit is its routed count, rounded to 100, and the ECO's cells are taken from run r23.

=====================  ========  ======  =========  =======  =======  =======  =======================================
Unit                   Estimate  Flops   Synthesis  Placed   Routed   Planned  Difference from the estimate
=====================  ========  ======  =========  =======  =======  =======  =======================================
Ring node              3,000     2,611   11,855     12,471   12,627   12,600   status mirrored into the ring domain
                                                                               (1,097 flops) and configuration copied
                                                                               into the core and packet domains (577)
Ingress                4,000     5,331   24,113     27,933   29,762   29,800   40-bit sample indices of each channel
                                                                               (1,280 flops), crossing messages (736),
                                                                               status counters (384), seven 64-bit
                                                                               data registers (448), 104 bits of
                                                                               ing_tuser, the hold repair, and the
                                                                               flow's speed script, which the other
                                                                               units do without
Alignment buffer       macros    1,413   6,853      7,897    8,857    8,900    registers at the macros, left out of
                                                                               the estimate: write data and mask (544
                                                                               flops), read data (512) and addresses
                                                                               (168), and the hold repair at the
                                                                               macro inputs
Alignment read         4,000     4,420   14,830     16,050   17,226   17,200   segment, newest index and four holes of
                                                                               each channel (2,248 flops), crossing
                                                                               messages (736) and status counters
                                                                               (384)
Farrow                 10,000    3,287   14,346     14,813   15,075   15,100   the six-sample history, 42 words of 33
                                                                               bits (1,386 flops), 8-deep delay state
                                                                               (256) and the registers of its two-
                                                                               stage multipliers (381)
NCO and rotator        6,000     1,077   7,194      7,467    7,636    7,600    8-deep phase state (256), readback
                                                                               (128) and four two-stage 18x16
                                                                               multipliers (252 flops between the
                                                                               stages)
Edge detector          6,000     1,860   12,992     13,430   13,713   13,700   ten two-stage multipliers with their
                                                                               Booth trees (426 flops between the
                                                                               stages), correlation sums of every edge
                                                                               (672) and recent samples (368)
Loop filter            3,000     914     4,670      4,848    4,937    4,900    8-deep phase and delay integrators (512
                                                                               flops) and delay values (128)
IFFT                   3,000     1,006   5,098      5,204    5,297    5,300    frame and input buffers (528 flops)
                                                                               ahead of the butterflies
Polyphase filter       8,000     933     7,881      8,295    8,600    8,600    close to the estimate at TAPS 24, with
                                                                               six multipliers
Egress                 2,500     1,733   3,776      4,139    4,482    4,500    skid FIFO data in flops (960) and the
                                                                               queue of block timestamps (248)
Clock control, resets  500       28      94         103      116      100      below the estimate, because each
                                                                               functional clock gate is counted with
                                                                               its flops
Clock tree                               2          2        1,228    1,200    tree, balance, delay and macro clock
                                                                               buffers and dummy loads, and the two
                                                                               clock port buffers
Ties on output ports                     97         35       35                scan outputs until stitching, and
                                                                               constant egr_tuser bits
ECO                                                                   3,300    run r23's three rounds (3,300 cells)
Total                  50,000    24,613  113,801    122,687  129,591  132,800
=====================  ========  ======  =========  =======  =======  =======  =======================================

Scan replacement swaps each flop for a scan flop one for one and adds area but no instances. All flops but 28 are
scan flops (24,585), and the 28 are the reset synchronizers, the OCCs' own flops and the clock-control chain.
Placement adds 8,886 cells, and all but a few of them are buffers and inverters from the repair of ports, slew,
capacitance, long wires and timing. The ingress gains 16% from synthesis to placement, and every other unit 2% to
15%. The clock tree and its repair add 6,672 cells (129,359 in ``4_1_cts.odb``), of which 996 form the clock tree and
4,392 are hold buffers, and the clock balance adds 232 delay buffers. Routing adds no cell. Run r23, whose RTL is
the same and whose synthesis maps every unit with the speed script, added 3,204 cells in its first two ECO rounds
and 96 in its third.

=================================  =========  ===================================================
Stage                              Planned    Derivation
=================================  =========  ===================================================
Placed with repair                 122,700    run r24, 122,687
Clock tree, its repair, balance    6,800      run r24, 129,591 routed, ahead of the ECO
ECO                                3,300      run r23, 3,300 cells in three rounds
Routed, after the ECO              132,800    the sum of the units' planned figures
=================================  =========  ===================================================

``make check_targets`` holds a placed database (``3_place.odb``) to 122,700 and any later one to 132,800, each
within 2% either way (``INSTANCE_PLAN_PLACED``, ``INSTANCE_PLAN`` and ``INSTANCE_TOLERANCE`` in the flow settings).
The customer's estimate is printed beside the result. The tolerance covers the spread of the ECO rounds, which
added 1,846 cells in run r15, 3,365 in run r18 and 3,300 in run r23, about 1% to 2.5% of the block. A count outside
the band means that a unit has gained or lost logic, or that a stage repairs far more than before. A routed
database ahead of its ECO lies below the band by about the ECO's cells.

The largest candidates for area recovery are listed below as later work. None of them has been tried, and each
would change the frozen RTL.

==================================  ======  ==========================================================
Candidate                           Flops   Change
==================================  ======  ==========================================================
Alignment read channel state        2,248   a register file of eight words, read for one channel a cycle,
                                            with the crossing's updates written in turn
Farrow history                      1,386   a register file, which must give several words a cycle
8-deep rotating state               1,152   register files of eight words for the Farrow's delay, the
                                            NCO's phase, the loop integrators and the delay values
Status mirrors of the ring node     1,097   status read on request over the crossing instead of
                                            mirrored, at the cost of read latency
Two-stage multipliers               1,059   one stage in the Farrow, edge detector and rotator where the
                                            routed slack allows
Egress skid FIFO data               960     a register file of the same depth
Ingress data registers              448     fewer stages where the slack allows
==================================  ======  ==========================================================

Budgets
-------

Setup
  The clk_core period is 888.9 ps. With 25 ps of setup uncertainty and a 5% late derate on cells and wires, about
  820 ps remain for clock-to-output, logic and setup. Every multiplier is split over two register stages, a
  radix-4 Booth tree into a sum and a carry word and then one carry-propagate add. Every SRAM read is registered
  at the macro, and the 16:1 read mux has two registered stages.

Insertion delay
  At most 350 ps from the clock pin to any flop or macro, OCC included, in func and capture, for both fast clocks:
  80 ps for the port buffer and the OCC's gate and mux in LVT or SLVT, 170 ps for the trunk with the clock wires'
  own RC, 60 ps for the leaf, 16 ps of derate and 24 ps spare. No functional clock gate sits on the farthest
  branches. Each fast clock port drives one buffer on the row above its pin, which feeds the OCC. The tree's nets
  above its leaf buffers route on M6 and M7, and the leaf nets on the signal layers, in clusters of at most 30 flops
  within 45 um.

Skew
  At most 80 ps within each domain. One tree is built behind each OCC mux, for the flops alone. Each functional
  clock gate is split by location into copies of at most 20 flops within 30 um, which drive their flops without a
  tree of their own, and a copy whose flops come earlier than the domain's latest flop less the limit gets a delay
  buffer on its clock pin. The macros facing each other across an alignment-array channel share one clock buffer
  between them, fed from the tree net whose arrival matches the flops beside them. The trunks' routed arrivals
  follow the global route rather than the tree stage's estimates (run r17), so both fast clocks are balanced again
  after the flow's global route, on its parasitics: a split gate whose flops come late takes its clock from the net
  above its leaf buffer, and early leaf buffers, gates and macro buffers get BUFx2 delay stages into a window 15 ps
  narrower than the limit, each change routed incrementally before the next reading.

Hold at macro inputs
  Every macro input needs 50 ps of hold. Write data and mask nets are buffered once a net ahead of their fanout,
  and the macro clock pins arrive no later than their launching registers'.

Port budgets
  Ingress 560 ps, egress 360 ps, ring 4.5 ns and scan ports 4 ns, counted from the mean clock arrival at the port
  registers, so that insertion delay does not consume them. Every port is registered at its edge. The one exception
  is ``egr_tready``, which must act on the egress output register in the cycle of a transfer. It passes a few cells
  to the enables of that register and of the FIFO's read side, as given in :doc:`synthesis`. The three handshake
  outputs pass one AND gate after their register, whose other input is the synchronized reset of their domain.

Alignment window
  The buffer holds 512 samples (3.641 us) and the skew to absorb is 3.6 us (506.25 samples). The window and start
  rules, and the budget of the remaining margin, are derived in :doc:`alignment`.

Threshold voltage
  At most 28% of the cells are SLVT. Flops are LVT, the clock tree's buffers and the split clock gates are SLVT, and
  logic is SLVT only where slack needs it.

Static IR drop
  At most 3% a rail with each SRAM taken at 2 mW. The M8 and M9 mesh feeds M5 and M6 straps. The 16 alignment
  macros draw the densest current, so ``make signoff`` also reads the worst drop within the array's bounding box from
  sign-off's voltage maps (``tests/ir/array_drop.py``). In run r15 it was 2.04% on VDD and 1.75% on VSS, the same
  figures as the block's worst. The script fails on a map with one point over the array at 4.29%.

Test
----

All flops but the reset synchronizers' and the OCCs' own fast-clock flops are scan flops. Chains hold at most 400
flops and never mix domains: up to 63 chains are stitched for clk_core, clk_pkt and the ring domain, and the
clock-control chain lies on ``scan_in[63]`` and ``scan_out[63]``. ASAP7's scan flop has only an inverted output, so
chains invert. The scan ports stand in the RTL, tied off, and the flow stitches the chains after global placement,
by clock group and then by location. A clock group is the set of flops behind one functional clock gate, or on the
tree behind one OCC mux, so that a shift path meets a gate's subtree delay as skew only where one group ends and
the next begins.
