==========
Test modes
==========

Each fast clock reaches its domain through an on-chip clock controller (OCC). OCC A serves ``clk_core`` and OCC B
serves ``clk_pkt``. An OCC is an integrated clock gate (ICGx2_ASAP7_75t_L) on the fast clock followed by a plain
clock mux, built from AO22x2_ASAP7_75t_L and INVx2_ASAP7_75t_L because the library has no mux cell. The mux select
is ``test_mode`` and ``scan_en`` taken straight from the ports, so each mode's case analysis stops the idle clock at
the mux. The ring domain has its own test mux, selected by ``test_mode``, which gives it ``clk_shift`` in test mode.

=======  =========  =======  ==============================================  =================
Mode     test_mode  scan_en  OCC outputs                                     Ring domain clock
=======  =========  =======  ==============================================  =================
func     0          0        clk_core and clk_pkt, gates open                clk_ring
shift    1          1        clk_shift                                       clk_shift
capture  1          0        the programmed pulses of clk_core and clk_pkt   clk_shift
=======  =========  =======  ==============================================  =================

In functional mode the gates are open and each OCC passes its fast clock. In shift mode every flop runs on
``clk_shift``, the ring domain included, except the OCCs' own flops, which stay on their fast clocks. In capture
mode each fast domain receives the number of pulses programmed for it, and ``clk_shift`` may pulse for the ring
domain.

Capture sequence
----------------

Each OCC synchronizes ``test_mode`` and ``scan_en`` into its fast clock with two flops. When it sees shift end while
``test_mode`` is 1, it loads its pulse count into a down counter, and the gate is open while the counter is not
zero. Every change of the gate enable comes from a flop on the fast clock, and the gate's latch holds it through the
high phase, so each pulse is a whole fast clock period at full rate. Pulses begin at the fourth or fifth rising
edge of the fast clock after ``scan_en`` falls, and the gate is closed again by the rising edge at the count plus
five. Entering test mode with ``scan_en`` low stops each fast clock within three of its cycles and starts no capture,
because no shift has ended. The OCC simulation below measures each of these figures.

Clock-control chain
-------------------

The pulse counts are held in a 4-bit chain on ``clk_shift`` between ``scan_in[63]`` and ``scan_out[63]``. It shifts
on each rising edge of ``clk_shift`` while ``test_mode`` and ``scan_en`` are both 1 and holds otherwise, so the
counts stand through capture. The chain does not invert. A load is as long as the longest chain, so the chain keeps
the last four bits shifted into ``scan_in[63]``, and ``scan_out[63]`` gives the previous content in the first four
shifts, bit 3 first. It has no reset, so its content is unknown until the first load. The scan flow leaves these
four flops as they are and does not scan the OCCs' own flops.

==================  =========  ========================================
Shift of the load   Chain bit  Field
==================  =========  ========================================
fourth from last    3          OCC A (clk_core) count, bit 1
third from last     2          OCC A (clk_core) count, bit 0
second from last    1          OCC B (clk_pkt) count, bit 1
last                0          OCC B (clk_pkt) count, bit 0
==================  =========  ========================================

Programming notes
-----------------

Every pattern loads both counts with its scan data. A count is one of these:

=====  ================================================================
Count  Use
=====  ================================================================
0      the domain takes no pulse, for patterns of the other fast domain
1      one pulse, for a capture of a value loaded by shift
2      launch and capture at full rate, the usual at-speed pattern
3      three pulses, for captures two cycles deep
=====  ================================================================

The count is static through capture. Its path from the chain to each OCC counter crosses from ``clk_shift`` to the
fast clock and is bounded to one period of that clock without a hold check, like the other crossings. The gate
enable comes from the OCC's own flops on the same fast clock and is timed against the gate's setup and hold in every
mode. ``test_mode`` and ``scan_en`` are constants in every mode's case analysis, so no mode times them into the OCC
synchronizers or to the mux selects. The synchronizers and the tester rules below stand in for that timing. The
rules on waits hold while each port reaches its OCC mode synchronizer less than 1.3 ns (1.5 ``clk_core`` periods)
later than the mux select, which it reaches without a register. The flow's constraints bound that wire to 1 ns, and
``make signoff`` reads it on the final database (``flow/crossing_bounds.tcl``). The edge counts below are taken at
the synchronizer. The launch pulse comes three fast periods after the synchronizer sees ``scan_en`` fall (2.67 ns
of ``clk_core``, 3.84 ns of ``clk_pkt``), and every scan flop and clock gate of the capturing domain must have left
shift by then. The flow's constraints bound the wire from ``scan_en`` to each scan enable of the core domain to
2.4 ns and of the packet domain to 3.5 ns, and ``make signoff`` reads both on the final database.

Tester rules
------------

.. list-table::
   :header-rows: 1
   :widths: 32 32 36

   * - Rule
     - Reason
     - Check
   * - test_mode changes only while scan_en is 0 and clk_shift is low.
     - The OCC mux selects then stay low, so each gate opens or closes on its own fast clock, and the ring test mux
       switches to or from a low clk_shift.
     - OCC simulation, run r17. Raising scan_en together with test_mode fails it. The ring test mux is not in that
       simulation, so its half of the rule is not simulated.
   * - After test_mode rises, scan_en stays 0 for at least 5 cycles of the slower fast clock.
     - The gates close through their enable synchronizers, within three fast cycles.
     - OCC simulation, run r17, which measures the last pulse after test mode entry. Raising scan_en 1 ns after
       test_mode fails it.
   * - scan_en changes only while clk_shift is low.
     - clk_shift is then low at the mux input that is switched.
     - OCC simulation, run r17. Moving the fall of scan_en 2 ns into a clk_shift high phase fails it.
   * - After scan_en falls, it rises again no earlier than each OCC's pulse count plus 5 cycles of that OCC's fast
       clock.
     - The last pulse has then ended and the gate is closed, so both mux inputs are low.
     - OCC simulation, run r17. Cutting the wait before scan_en rises to 3.84 ns fails it.
   * - In every capture, at most one of the two counts is non-zero.
     - Paths between the fast domains are not captured, and capture mode times them only as bounded crossings.
     - Not checked. The rule binds the pattern set, which the project does not write, and the OCC simulation passes
       with both counts programmed (run r17).
   * - clk_core and clk_pkt keep running in every mode.
     - The gate enable logic of each OCC runs on its fast clock.
     - OCC simulation, run r17. Stopping clk_pkt in test mode fails every run of OCC B.
   * - After test mode, rst_ring_n, rst_core_n and rst_pkt_n are asserted before functional use.
     - The ring domain clock changes source at test_mode without a glitch-free switch, and every flop holds scan data.
     - Not simulated as a fault. Bench run ``reset_core`` keeps to it at power-up, and the OCC simulation holds
       neither the ring test mux nor the resets.

OCC simulation
--------------

``tests/occ/run.sh`` simulates both OCCs with the clock-control chain in Icarus Verilog, with the kit cells replaced
by the behavioural models in ``tb/cells``. ``clk_core`` runs at 1.125 GHz, ``clk_pkt`` at 781.25 MHz and
``clk_shift`` at 100 MHz, each from its own phase. The bench starts in functional mode, enters test mode, and then
runs 13 patterns, shifting the counts into the chain's scan input (``scan_in[63]`` of the block) and checking what
it returns. In each capture, ``scan_en`` falls at a random fast clock phase. The four captures of the second round
also pulse ``clk_shift`` for the ring domain, and the chain must hold its counts through them. The bench then
leaves test mode and checks that both clocks resume.

Every high and low phase at each OCC output is measured. A high phase must last exactly one fast half period, or one
``clk_shift`` half period in shift, and no low phase may be shorter than a fast half period. Each capture must
contain exactly the programmed number of pulses, one fast period apart, and the last must end before the count plus
five fast cycles. In test mode no pulse may reach an output outside a capture later than three fast cycles after
``test_mode`` rose. Every ``clk_shift`` edge offered in shift must reach both outputs. Three runs are made for each
OCC, one for each seed, with counts 0 to 3 for that OCC and 0 for the other. The script prints PASS or FAIL for each
run and exits with a non-zero status on any failure.

The table gives run r17. The ``make signoff`` of runs r18, r19 and r24 ran the same simulation on the same OCC RTL
again, and both OCCs passed with three seeds each in every run. Pulse times are in cycles of the OCC's own fast clock, measured to the rising edge.

============================  ========  ==========  ===========  ====================  ===================  ======
Runs                          Captures  Counts      Shift edges  First pulse after     Last pulse after     Result
                                                                 scan_en falls         test mode entry
============================  ========  ==========  ===========  ====================  ===================  ======
OCC A (core), seeds 1 to 3    13 each   0, 1, 2, 3  52 each      3.03 to 3.94          1.90                 PASS
OCC B (packet), seeds 1 to 3  13 each   0, 1, 2, 3  52 each      3.04 to 3.93          1.81                 PASS
============================  ========  ==========  ===========  ====================  ===================  ======

The last pulse of a capture began at most the count plus 2.94 cycles after ``scan_en`` fell, so it ended half a cycle
later, well before the count plus five.

Each bad input below was made on a copy of the bench and RTL outside the repository and put through all six runs of
the script in run r17.

========================================================  ===========  ==========================================
Bad input                                                 Runs failed  Checks that fail
========================================================  ===========  ==========================================
Pulse counter loading the count plus one                  6 of 6       pulse count
``scan_en`` falling 2 ns into a ``clk_shift`` high phase  6 of 6       2 ns shift pulse at both outputs
Five-flop mode synchronizer                               6 of 6       gate open after the count plus five, pulse
                                                                       after test mode entry
Four-flop mode synchronizer                               6 of 6       pulse 3.90 (OCC A) and 3.81 (OCC B) cycles
                                                                       after test mode entry
``scan_en`` raised together with ``test_mode``            6 of 6       runt high phase of 0.085 ns (OCC A) and
                                                                       0.249 ns (OCC B)
``scan_en`` raised 1 ns after ``test_mode``               6 of 6       runt high phase of 0.196 ns (OCC A)
Wait before ``scan_en`` rises again cut to 3.84 ns        6 of 6       pulse count, captures cut short
``clk_pkt`` stopped in test mode                          3 of 6       OCC B pulse count, no pulse
Both counts programmed in every capture                   0 of 6       none
========================================================  ===========  ==========================================

The simulation has no cell delays, so it shows the sequence and the pulse counts, not the margins at the mux. No
mode's timing covers those margins either, because ``test_mode`` and ``scan_en`` are constants in every mode. The
tester rules give no margin to the ``clk_shift`` edges, and none has been derived from a netlist.

Test mode in the top-level testbench
------------------------------------

Bench run ``reset_core`` also drives the test port of the whole block. At power-up, with every reset still
asserted, it enters test mode, shifts 4'b1001 and then the counts (2 for OCC A, 0 for OCC B) through
``scan_in[63]``, and checks that ``scan_out[63]`` returns 4'b1001, bit 3 first. The resets are released after it
leaves test mode. At the end of the run, with the stream still running, ``egr_tready`` is held low until the egress
FIFO is full and test mode is entered again. Three captures follow, each a 20 ns pulse of ``scan_en`` while
``clk_shift`` is held low. ``egr_tready`` is high through each capture, so each pulse of OCC A moves one beat out of
the FIFO, and the egress outputs must change exactly twice while ``egr_tvalid`` stays high.

No shift edge reaches the flops during these captures, because on a scan-inserted netlist a shift would replace the
FIFO's content and the count would no longer follow from the ports. The pulses of OCC B have no effect that the
ports show, so only the OCC simulation counts them. The port rules of functional operation (``ing_tready``,
``egr_tvalid`` and ``ring_out_valid`` low in reset, egress beats held until taken) are not checked from test mode
entry until two ``clk_ring`` cycles after test mode ends.

Both checks fail on mutants of the sign-off mutant check, which was not run in run r17. With bit 2 of the chain
inverted, ``scan_out[63]`` returns the complement of 4'b1001 and each capture moves one beat. With the capture start
of OCC A inverted, no beat moves.

Scan shift simulation
---------------------

``tests/scan/run.py`` checks every scan chain of a gate netlist in shift mode. It takes the netlist that OpenROAD
writes from a placed or routed database and the chain map that the scan stitching writes with it::

    tests/scan/run.py build/flow/results/asap7/recombiner/eco2/6_final.v build/flow/scan_chains.csv

The map's columns are given in :doc:`integration`, section Scan chain map. Because each flop's QN output drives
the next flop's SI, ``scan_out`` returns the complement of the last flop's state, and a chain inverts when that
flop's inversion is 0.

The script first traces each chain in the netlist from ``scan_in`` through SI and QN pins to ``scan_out``, passing
buffers and inverters, and compares the flops, their order and their inversion with the map. Every scan flop must
lie on a mapped chain, and the clock-control chain must hold 4 flops and not invert.

It then simulates the netlist in Verilator with ``test_mode`` and ``scan_en`` tied to 1, ``clk_core``, ``clk_pkt``
and ``clk_ring`` held low and the resets released. A random pattern of twice the longest chain plus 128 cycles is
shifted into every ``scan_in`` with ``clk_shift`` at 100 MHz. From the cycle in which the first bit arrives, each
``scan_out`` must return its pattern delayed by the chain's length and inverted as the map gives. Where it does
not, the script reports the delay and polarity that the output does follow, if any. It prints a PASS or FAIL line
for each chain and a summary line, and exits with a non-zero status on any failure, on a missing or unreadable
file and on a cell without a model.

The cell models are written by Yosys from the kit's typical-corner Liberty views, which give function only. The
clock gates are described there by a state table that Yosys does not read, so their models come from
``tests/scan/clock_gates.sv`` and ``tb/cells``. The macros use the models in ``tb/models``. Only the logic that can
reach a ``scan_out`` in shift mode is built: the scan flops and their scan path, the clock network from
``clk_shift`` through the OCC muxes, the ring domain's test mux and the clock gates, and the scan enable tree. The
logic behind D of a scan flop and behind ENA of a clock gate is left out where SE is a constant 1 through buffers
from ``scan_en``. Elsewhere it stays in the build, so a scan enable that does not come from ``scan_en`` shows in
the simulation. The simulation has no cell delays, so shift timing is left to the shift mode timing.

=================================  ========  ======  ======  =========  ======  ======
Netlist (run r02b)                 Cells     Chains  Flops   Simulated  Time    Result
=================================  ========  ======  ======  =========  ======  ======
Placement (``3_place.odb``)        137,301   62      23,750  26,924     88 s    PASS
Trial clock tree (``4_cts.odb``)   140,756   62      23,750  29,001     93 s    PASS
=================================  ========  ======  ======  =========  ======  ======

Cells exclude taps, and the chains are the 61 stitched ones and the clock-control chain. The time is the wall
time at 4 threads from an empty output folder, most of it the Verilator build. On the final routed netlist of run
r24 (third ECO round, ``make signoff``) the script passed through all 63 chains and 24,589 flops, with 928 shift
cycles and 32,620 of 132,547 cells simulated: 41 ``clk_core`` chains of 399 or 400 flops, 16 ``clk_pkt`` chains
of 393 or 394 flops, 5 ring-domain chains of 377 or 378 flops and the clock-control chain of 4 flops, not
inverting. The clock-control chain's length and polarity, which the programming notes above rely on, therefore
stand on the routed netlist of run r24.

With ``--check``, the script goes on to make bad inputs from the given ones under ``build/scan/check`` and
expects each to fail exactly the chains it spoils.

=====================================================  ====================  ======
Bad input                                              Chains failed         Result
=====================================================  ====================  ======
Chain map missing                                      none, the run stops   PASS
Map without the middle flop of the longest chain (40)  40                    PASS
Netlist with three faults                              10, 40, 51, 56        PASS
=====================================================  ====================  ======

In the faulty netlist the SI nets of flop 10 of the shortest chain (56) and of the longest chain (40) are swapped,
SE of the middle flop of chain 10 is tied to 0, and the middle flop of chain 51 is clocked by ``clk_core``. Chains
10 and 51 keep their structure and fail in the simulation alone. The rows above come from the placed netlist of run
r02b. Two copies of that netlist were also edited by hand and run without ``--check``. One in which a clock gate's
SE was tied to 0 failed chain 60 alone, and one with an inverter added before the scan input of flop 50 of chain 5
failed chain 5 alone, in its trace and in the simulation.
