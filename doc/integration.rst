Integration
===========

The recombiner is placed in the chip as a hard block with its own power grid. It is a rectangle with its long side
east-west, its ingress on the west edge, its egress on the east edge, the register ring on the north edge and the
test port and both fast clock pins on the south edge. Its supply pins are the M8 and M9 straps of its grid. It is
timed in three modes (func, shift, capture). Integration receives its layout, an abstract for placement and
routing, timing models for each mode at the slow and fast corners, the gate netlist with its parasitics, the
constraints of each mode and the scan chain map. The OCC programming notes and the tester's rules are in
:doc:`test_modes`.

Outline
-------

The core was fixed at RTL freeze for 53% utilization at 1.5:1, as derived in :doc:`plan`, section Floorplan. The
floorplan settings hold it as fixed figures (``CORE_WIDTH_UM``, ``CORE_HEIGHT_UM``) and place it inside the die with
a margin of ``CORE_MARGIN_UM`` on every side. The die's south-west corner is the origin of every position below.

===========  =====================  ======================================================
Item         Value                  Derivation
===========  =====================  ======================================================
Core         260.658 x 173.88 um    4,827 sites of 0.054 um by 644 rows of 0.27 um
Core margin  2.16 um on each side   40 sites and 8 rows
Die          264.978 x 178.2 um     core and two margins in each direction
Die area     47,219.1 um2           within the specification's goal of at most 47,220 um2
===========  =====================  ======================================================

Signal pins
-----------

The pin script gives every signal port its edge by interface and fixes the two fast clock pins. The pin placer of
the flow (``place_pins``) then places each other pin along its edge near the cells that it connects, after a first
global placement without pins, so the bits of a bus are not in order and the groups on one edge interleave. Pins on
the east and west edges are on M4 and pins on the north and south edges on M5, which are the ASAP7 platform's
layers for the pin placer. The abstract gives the place of every pin. The spans below are those of run r24, read
from the pin centres in its final DEF.

.. list-table::
   :header-rows: 1
   :widths: 52 8 8 32

   * - Ports
     - Edge
     - Layer
     - Span along the edge (um, run r24)
   * - ``ing_tdata``, ``ing_tkeep``, ``ing_tuser``, ``ing_tlast``, ``ing_tvalid``, ``ing_tready``
     - west
     - M4
     - y 18.5 to 177.4
   * - ``egr_tdata``, ``egr_tuser``, ``egr_tlast``, ``egr_tvalid``, ``egr_tready``
     - east
     - M4
     - y 2.7 to 161.2
   * - ``ring_in_data``, ``ring_in_frame``, ``ring_in_valid``, ``ring_node_id``, ``ring_out_data``,
       ``ring_out_frame``, ``ring_out_valid``, ``rst_ring_n``
     - north
     - M5
     - x 163.4 to 195.9
   * - ``clk_ring``
     - north
     - M5
     - x 134.0
   * - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``, ``clk_shift``, ``rst_core_n``, ``rst_pkt_n``
     - south
     - M5
     - x 0.8 to 258.4
   * - ``clk_core``
     - south
     - M5
     - x 130.476, fixed
   * - ``clk_pkt``
     - south
     - M5
     - x 134.508, fixed

On the west edge of run r24, the 171 inputs that the block reads and ``ing_tready`` lie between y = 18.5 and
65.2 um. The 31 inputs that it does not read (``ing_tkeep`` except bit 4, and ``ing_tuser[127:104]``) lie at the
north end, from 174.5 to 177.4 um.

Both fast clock pins are 0.024 x 0.24 um on M5 tracks, 2 um either side of the middle of the south edge, with
``clk_core`` to the west. Each drives a single BUFx12f_ASAP7_75t_SL on the lowest row above it, so the chip's clock
net sees one known load, and that buffer feeds the OCC, whose gate and mux take the next two rows. The supply pins
are given with the power grid below.

Clocks and modes
----------------

Each clock is created on the port of the same name in every mode.

=========  ===========  =================  ================
Clock      Period (ps)  Setup uncertainty  Hold uncertainty
                        (ps)               (ps)
=========  ===========  =================  ================
clk_core   888.9        25                 8
clk_pkt    1280         35                 8
clk_ring   10000        200                8
clk_shift  10000        200                8
=========  ===========  =================  ================

Every mode derates cell and net delays by 0.95 on early paths and 1.05 on late paths for on-chip variation. The three
SRAM macros have only a typical view, so their cell delays are derated by 0.90 and 1.10 instead.

The modes are set by case analysis on ``test_mode`` and ``scan_en``, which drive the OCC mux selects straight from
the ports, so each mode stops the idle clock at the mux.

=======  =========  =======
Mode     test_mode  scan_en
=======  =========  =======
func     0          0
shift    1          1
capture  1          0
=======  =========  =======

Each OCC's own flops (its mode synchronizer and pulse counter, seven flops) sit ahead of its mux and stay on the
fast clock in every mode. The ring domain takes its clock through the ring test mux, which selects ``clk_shift``
while ``test_mode`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 12 30 29 29

   * - Clock
     - func
     - shift
     - capture
   * - clk_core
     - OCC A's own flops, and through OCC A the core domain: the datapath, the read clock of the 16 alignment macros,
       the table and state macros and two reset synchronizers
     - OCC A's own flops
     - as in func, as the programmed pulses of OCC A
   * - clk_pkt
     - OCC B's own flops, and through OCC B the packet domain: the ingress, the write clock of the alignment macros
       and two reset synchronizers
     - OCC B's own flops
     - as in func, as the programmed pulses of OCC B
   * - clk_ring
     - the ring domain through the ring test mux: the ring node, the register file, the ring side of the
       configuration and status crossings, and its reset synchronizer
     - stopped at the ring test mux
     - stopped at the ring test mux
   * - clk_shift
     - the clock-control chain
     - every flop and macro behind the OCC muxes and the ring test mux, and the clock-control chain
     - the ring domain through the ring test mux, and the clock-control chain

Port budgets
------------

Every input and output delay is counted from the clock's arrival at one register of the block, which the handed-over
constraints name with ``-reference_pin``. The project's constraints choose that register with the sign-off tool's
``at_mean_arrival``, as the register clock pin nearest to the mean clock arrival of all the clock's registers at both
corners, with the macros left out. The block's own insertion delay therefore does not consume a budget. The delay
given is the share outside the block, and the block has the rest of the period less the uncertainty. The minimum of
every input and output delay is 0 ps. Every input is driven by BUFx4_ASAP7_75t_R and every output is loaded with
5 fF.

.. list-table::
   :header-rows: 1
   :widths: 32 10 19 19 20

   * - Ports
     - Direction
     - func
     - shift
     - capture
   * - ``ing_tdata``, ``ing_tkeep``, ``ing_tuser``, ``ing_tlast``, ``ing_tvalid``
     - in
     - 560 ps, clk_pkt
     - 4 ns, clk_shift
     - 560 ps, clk_pkt
   * - ``ing_tready``
     - out
     - 560 ps, clk_pkt
     - 4 ns, clk_shift
     - 560 ps, clk_pkt
   * - ``egr_tready``
     - in
     - 360 ps, clk_core
     - 4 ns, clk_shift
     - 360 ps, clk_core
   * - ``egr_tdata``, ``egr_tuser``, ``egr_tlast``, ``egr_tvalid``
     - out
     - 360 ps, clk_core
     - 4 ns, clk_shift
     - 360 ps, clk_core
   * - ``ring_in_data``, ``ring_in_frame``, ``ring_in_valid``, ``ring_node_id``
     - in
     - 4.5 ns, clk_ring
     - 4 ns, clk_shift
     - 4.5 ns, clk_shift
   * - ``ring_out_data``, ``ring_out_frame``, ``ring_out_valid``
     - out
     - 4.5 ns, clk_ring
     - 4 ns, clk_shift
     - 4.5 ns, clk_shift
   * - ``scan_in``
     - in
     - maximum delay 10 ns
     - 4 ns, clk_shift
     - maximum delay 10 ns
   * - ``scan_out``
     - out
     - maximum delay 10 ns
     - 4 ns, clk_shift
     - maximum delay 10 ns
   * - ``test_mode``, ``scan_en``
     - in
     - constant
     - constant
     - constant
   * - ``rst_core_n``, ``rst_pkt_n``
     - in
     - maximum delay 888.9 ps
     - maximum delay 888.9 ps
     - maximum delay 888.9 ps
   * - ``rst_ring_n``
     - in
     - maximum delay 10 ns
     - maximum delay 10 ns
     - maximum delay 10 ns

A maximum delay is taken with clock latency ignored and has no hold check. The scan ports carry no data while
``scan_en`` is low, so func and capture bound them like asynchronous ports. A reset is bounded to the shortest period
of the domains that it reaches, and its release is left to the reset synchronizers. Shift and capture also give
``test_mode`` and ``scan_en`` an input delay of 4 ns against clk_shift, but the case analysis holds both constant,
so no mode times them. Their changes follow the tester rules of :doc:`test_modes`.

Clock insertion delay
---------------------

Insertion delay is taken from the clock pin, through the port buffer and the OCC's gate and mux, to the clock pin of
every flop and macro behind the OCC, with the mode's case analysis on the flow's extraction of the database
(``make check_targets``). The figures are late arrivals at the slow corner. The OCC's own flops sit ahead of the mux and are left out. The
specification's limits are 350 ps of insertion delay and 80 ps of skew for each fast clock in func and capture. The
packet classifier that drives the ingress and the framer that takes the egress are built to the same clock latency
as the block.

=========  =======  =============  ===========  =======  ===
Clock      Mode     Earliest sink  Latest sink  Skew     Run
=========  =======  =============  ===========  =======  ===
clk_core   func     264.6 ps       322.5 ps     57.9 ps  r24
clk_core   capture  264.6 ps       322.5 ps     57.9 ps  r24
clk_pkt    func     244.3 ps       320.8 ps     76.5 ps  r24
clk_pkt    capture  244.3 ps       320.8 ps     76.5 ps  r24
=========  =======  =============  ===========  =======  ===

The latest ``clk_core`` sinks are flops of the alignment read and the alignment buffer's read address beside the
array's east end, behind a BUFx8 that the first ECO round placed among 11 sinks of their leaf net for clock slew.
The latest sink of the routed database read 342.8 ps before that round. The latest ``clk_pkt`` sinks are the alignment buffer's write data
registers. The earliest sink is the latest less the skew.

Resets
------

Each domain has its own active-low reset. The reset is asserted asynchronously and released through a reset
synchronizer of two flops with an asynchronous clear, so the domain leaves reset on the second rising edge of its
clock after the pin rises, or on the third when the synchronizer resolves late. Each synchronizer takes its clock behind the OCC mux or the ring test mux, so in shift it
runs on clk_shift, and in capture on the OCC's pulses or, in the ring domain, on clk_shift. The core reset is also
synchronized in clk_pkt, where it holds ``ing_tready`` low, and the packet reset in clk_core, where it ends every
channel's segment.

.. list-table::
   :header-rows: 1
   :widths: 12 22 33 33

   * - Reset
     - Synchronized in
     - While asserted
     - After release
   * - ``rst_core_n``
     - clk_core behind OCC A, and clk_pkt behind OCC B
     - ``egr_tvalid`` is low from the fall of the pin, and ``egr_tdata``, ``egr_tuser`` and ``egr_tlast`` from the
       first clk_core edge. ``ing_tready`` is low from the fall of the pin. CORE_IN_RESET reads 1.
     - The ring domain sends the core's configuration again. ``ing_tready`` rises at the third or fourth clk_pkt
       edge, and the core opens new segments at the next packet headers.
   * - ``rst_pkt_n``
     - clk_pkt behind OCC B, and clk_core behind OCC A
     - ``ing_tready`` is low from the fall of the pin, so no beat is taken. The core ends every channel's segment.
       PACKET_IN_RESET reads 1.
     - The ring domain sends the packet configuration again. ``ing_tready`` stays low until it has arrived, and
       the ingress then discards beats up to and including the next ``ing_tlast``.
   * - ``rst_ring_n``
     - clk_ring behind the ring test mux
     - ``ring_out_valid`` is low from the fall of the pin, and ``ring_out_frame`` and ``ring_out_data`` from the
       first clk_ring edge. Words entering the ring port are lost. Every register returns to its reset value.
     - Both domains take the reset values of the configuration, so ENABLE is 0 and the datapath stops until it is
       configured again.

The configuration lives in the ring domain. A core or packet domain clears its own copy to zero while it is in reset,
which disables its part of the datapath, and marks the copy as lost. The ring domain sees that mark through a
two-flop synchronizer on clk_ring and sends the whole set again by toggle handshake, and the destination loads it on
one edge of its own clock. CONFIG_BUSY reads 1 until the copy has arrived. The replay needs clk_ring, so after a core
or packet reset the datapath and ``ing_tready`` wait for clk_ring. A reset of one domain alone therefore loses no
configuration, while a ring reset returns it to the reset values.

At power-up every reset must be held low for at least two clk_ring cycles with every clock running. After test mode
all three resets must be asserted before functional use. The outcome of each reset alone, with its timing at the
ports, is specified in :doc:`interface`, sections Clocks and resets, Configuration copies and Resets of one domain.
The resets of the two streams are given in its ingress and egress sections.

Power and IR drop
-----------------

The block has no power ring. Its ``VDD`` and ``VSS`` pins are the M8 and M9 straps of its core grid, which cover the
core, and the chip's grid must connect to them on those layers. The grid has rails on M1 and M2 along the rows,
straps on M5 and M6 as in the platform's grid, and a mesh on M7, M8 and M9. Each strap layer alternates ``VDD`` and
``VSS``. The pitch is that of one net, the spacing is between the edges of a ``VDD`` and a ``VSS`` strap, and the
offset is from the core's south or west edge to the first strap's centre.

==========  ==========  =================  ==========  ============  ==========  ===========
Layer       Direction   Use                Width (um)  Spacing (um)  Pitch (um)  Offset (um)
==========  ==========  =================  ==========  ============  ==========  ===========
M1          horizontal  rails              0.018                     0.54        0
M2          horizontal  rails              0.018                     0.54        0
M5          vertical    straps             0.12        0.072         5.4         0.3
M6          horizontal  straps             0.288       0.096         5.4         0.513
M7          vertical    mesh               0.544       4.256         9.6         2.4
M8          horizontal  mesh, block pins   1.6         3.2           9.6         2.4
M9          vertical    mesh, block pins   1.6         3.2           9.6         2.4
==========  ==========  =================  ==========  ============  ==========  ===========

The 9.6 um pitch keeps the M8 and M9 straps over the alignment array within 10 um of each other, because the 16
alignment macros draw the densest current of the block. Each macro has a grid of its own, with M5 straps 0.12 um
wide at a pitch of 1.68 um across its M4 supply pins, joined to the core's M6 straps, within a halo of 1 um.

The static IR drop is analysed with each SRAM taken at 2 mW, against the specification's limit of 3% a rail. The drops
of the chip's grid and of the block's add, so the chip must leave the block its share.

==================================================  ========  ====
Figure                                              Value     Run
==================================================  ========  ====
Block power from the workload's activity            207.2 mW  r24
Static IR drop on ``VDD``, worst in the block       1.51%     r24
Static IR drop on ``VSS``, worst in the block       1.58%     r24
Static IR drop on ``VDD`` over the alignment array  1.23%     r24
Static IR drop on ``VSS`` over the alignment array  1.09%     r24
``VDD`` pins, straps on M8 and on M9                18, 27    r24
``VSS`` pins, straps on M8 and on M9                18, 27    r24
==================================================  ========  ====

Power is ``signoff``'s, from the bench workload's activity at TT, and the drops are ``signoff``'s (worst in the block,
10.6 mV on ``VDD`` at ``clkbuf_leaf_378_core_clk_regs`` and 11.1 mV on ``VSS`` at ``clkbuf_5_18_0_core_clk_regs``,
east of the array) and the project's array script, with ideal supplies
on the 27 M9 straps of each net. The SRAMs' power is the 2 mW a macro of the specification, so both are estimates.
The pin counts are read from the supply pins of run r24's final DEF.

Views
-----

``make views`` writes every view into ``build/views/`` from one database of a flow run, by default the final
database of the third ECO round (``build/flow/results/asap7/recombiner/eco3/6_final.odb``). The views handed over
are those of run r24.

============================  ===================================================  ======  =======
File                          Content                                              Corner  Mode
============================  ===================================================  ======  =======
recombiner.gds                layout, the run's ``6_final.gds``
recombiner.lef                abstract: outline, signal and supply pins,
                              obstructions over every layer that the block uses
recombiner_func_slow.lib      timing model                                         slow    func
recombiner_func_fast.lib      timing model                                         fast    func
recombiner_shift_slow.lib     timing model                                         slow    shift
recombiner_shift_fast.lib     timing model                                         fast    shift
recombiner_capture_slow.lib   timing model                                         slow    capture
recombiner_capture_fast.lib   timing model                                         fast    capture
recombiner.v                  gate netlist, cells without supply pins
recombiner_pg.v               gate netlist with ``VDD`` and ``VSS`` on every cell
recombiner_slow.spef          parasitics of every net                              slow
recombiner_fast.spef          parasitics of every net                              fast
recombiner_func.sdc           constraints                                                  func
recombiner_shift.sdc          constraints                                                  shift
recombiner_capture.sdc        constraints                                                  capture
recombiner_scan_chains.csv    scan chain map                                               shift
recombiner.png                picture of the layout
============================  ===================================================  ======  =======

======  ================================================  =============  ==========================
Corner  Standard cells                                    Conditions     SRAM macros
======  ================================================  =============  ==========================
slow    ASAP7 SS NLDM, LVT and SLVT, and the RVT buffers  0.63 V, 100 C  typical view (0.7 V, 25 C)
        for the port driver that the constraints name
fast    ASAP7 FF NLDM, the same sets                      0.77 V, 0 C    typical view (0.7 V, 25 C)
======  ================================================  =============  ==========================

These are the libraries that the flow reads for its two corners. The three macros (fakeregfile_128x64,
fakeregfile_64x64 and fakeram7_256x32) have only a typical Liberty view, which is read unchanged at both corners.

Timing models
-------------

Each Liberty model is written by OpenSTA's ``write_timing_model`` in an OpenROAD session that has loaded one corner
and reads one mode, so the six models take six sessions. With both corners loaded, the fast model would take the
slow corner's clock-to-output and hide hold misses at the top. The session reads the corner's SPEF and the mode's
constraints as handed over, less their ``set_driving_cell``, because ``write_timing_model`` counts the clock port's
driving cell into every arc. Make stops when a handed-over file does not hold exactly one ``set_driving_cell``. On
the trial database of run r02b, a slow model written with the driving cell had clock-to-output values 16 ps larger
at the median and up to 38 ps larger. Each library is named ``recombiner_<mode>_<corner>`` and holds the cell
``recombiner``, so the top reads one mode's pair of models into the analysis of that mode.

A model holds the setup and hold of each input against its clock, the clock-to-output of each output, and the
earliest and latest clock tree path of each clock port. Clock-to-output and the setup and hold values include the
block's own clock insertion delay. Note the following about the values:

* ``write_timing_model`` sets the port delays, output loads and derates aside while it measures, so no arc holds the
  5% on-chip variation or the 10% SRAM derate of the constraints. On the trial database of run r02b a model written
  without any derate was identical to the one written with them. The top must derate the recombiner cell itself.
* ``write_timing_model`` takes each clock-to-output value from the late analysis at its corner, also in the fast
  model. Where an output has more than one launching register, a hold check at the top against it is optimistic
  by their spread.
* The earliest clock tree path of each fast clock ends at the OCC's own flops, which sit ahead of the gate and mux.
  It is therefore far below the earliest sink of the domain, which the insertion delay table gives.
* An input that the mode bounds only by a maximum delay without a hold check has a setup arc and no hold arc. These
  are the resets in every mode and ``scan_in`` in func and capture. Ports that the mode holds constant
  (``test_mode``, and ``scan_en`` in func and capture), inputs that the logic does not read and outputs that are
  tied have no arc.
* ``VDD`` and ``VSS`` appear as input pins without arcs, because the tool writes every port of the netlist.

These notes were read from the func models of run r02b.

In shift, ``scan_en`` holds the SE input of every functional clock gate at 1, and OpenSTA passes no clock edge
through an ICG whose SE or ENA is held at 1. With ``scan_en`` held at its port, the flops behind those gates have no
clock in OpenSTA, and a shift model written so has no arc on 20 ``scan_in`` and 19 ``scan_out`` ports, those of
the chains that start or end on such a flop (``scan_in`` 0 to 5, 39 to 46 and 53 to 58, ``scan_out`` 0 to 4, 38 to
45 and 52 to 57, run r19). The session that writes a shift model therefore holds ``scan_en`` at
each of its other loads (24,306 pins: the scan flops' SE pins, the four gates that join it with ``test_mode`` for the OCC selects and
the clock-control chain, and the two OCC mode synchronizers) and
leaves it free at the 886 clock gate SE pins, whose timing arcs it disables, so the gates pass ``clk_shift`` as they
do in silicon. The shift models of run r24 have an arc on every chain's ports. ``scan_en`` itself then carries a setup and a hold arc in the shift models (973 ps setup at the slow corner),
which the func and capture models do not have. ``scan_in[62]`` and ``scan_out[62]`` are a spare pair with no
chain: the input is not read and the output is tied low, so neither has an arc in any mode. The handed-over shift
constraints are unchanged and still hold ``scan_en`` at its port.

The flow scripts' own ``do-generate_abstract`` target is not used, because it writes every corner of ``CORNERS``
in one session and reads the flow's SDC, in which the three modes are merged and the driving cell is set.

Timing views against the block's own timing
-------------------------------------------

``make liberty_compare`` reads a few ports' arcs from the slow view of each mode and times the same ports on the
same database, SPEF and constraints in OpenSTA under the conditions in which the view was written: no port delay,
derate or clock uncertainty and zero input slew. The mode's own port delays are left out of the constraints that it
reads, and each compared port gets a zero delay against its clock. The setup value of an input is the period less
its setup slack, its hold value the negative hold slack, and the clock-to-output of an output the period less its
setup slack. Each output is timed with no external load, and again with 5.76 fF on every output after the SPEF has
been read again. The view's table, whose index is the net's total capacitance, is read at the output pin's own
capacitance (the port net inside the block) and at that plus 5.76 fF. The figures below are those of the views of
run r24's third ECO round (ps).

=======  ==============  =========  ============================  =======  =======
Mode     Port            Clock      Arc                           View     Own
=======  ==============  =========  ============================  =======  =======
func     ing_tvalid      clk_pkt    setup, rise                   -17.75   -17.75
func     ing_tvalid      clk_pkt    hold, fall                    131.50   131.50
func     ing_tdata[0]    clk_pkt    setup, rise                   -95.06   -95.06
func     egr_tready      clk_core   setup, rise                   166.54   166.54
func     egr_tvalid      clk_core   clock-to-output, rise         533.79   533.79
func     egr_tvalid      clk_core   same, with 5.76 fF            550.56   551.12
func     ing_tready      clk_pkt    clock-to-output, rise         602.22   602.22
func     ing_tready      clk_pkt    same, with 5.76 fF            618.36   618.68
func     ring_out_valid  clk_ring   clock-to-output, rise         388.81   388.81
shift    scan_in[0]      clk_shift  setup, rise                   -86.63   -86.63
shift    scan_in[0]      clk_shift  hold, rise                    128.96   128.96
shift    scan_out[0]     clk_shift  clock-to-output, rise         549.08   549.08
shift    scan_out[0]     clk_shift  same, with 5.76 fF            563.71   568.11
shift    scan_in[6]      clk_shift  setup, rise                   -133.13  -133.13
shift    scan_out[5]     clk_shift  clock-to-output, rise         410.80   410.80
shift    scan_out[5]     clk_shift  same, with 5.76 fF            425.57   429.79
capture  ing_tvalid      clk_pkt    setup, rise                   -17.75   -17.75
capture  egr_tvalid      clk_core   clock-to-output, rise         533.79   533.79
=======  ==============  =========  ============================  =======  =======

Of the 48 compared values (rise and fall of each arc, in ``build/views/liberty_compare.csv``), the 36 without an
external load agree to 0.01 ps. With 5.76 fF the view is faster than the block by 0.31 to 4.40 ps, the most on
``scan_out[0]``. The model lumps the port net's capacitance at the driver, so it leaves out the wire resistance
between the driver and the external load. A top analysis should add about 5 ps to the block's clock-to-output at
such loads, or time these ports flat. Because view and own figures both come from OpenSTA, the comparison shows
that the view holds what the block's timing gives, not that either is right. The view also leaves out what the top
must add: 5% OCV and the 10% SRAM derate, clock uncertainty, the real input and clock slews, and a minimum
clock-to-output, so a hold check against an output at the top is optimistic by the spread of its launching
registers.

OpenSTA keeps a driver's reduced parasitics once it has timed it, and a later ``set_load`` does not reach them, so
the comparison reads the SPEF again after the load is set. It stops when an output is not slower with the load than
without it, which was seen to fail on ``scan_out[0]`` with the second SPEF read left out.

The comparison leaves the mode's port delays out. With them, the shift session of run r18 stopped in OpenSTA with
signal 11 in its seeding of reference-pin input delays, and the capture session did not end within 15 minutes.
Without them each mode takes about three minutes. The clock gates' SE arcs are disabled in the shift session,
because a session whose ``scan_en`` reached the clock gates as a timed input with its port delay did not end within
9 minutes. The joining script stops on a missing port, clock or
arc and on an unparsed table, which was seen with a renamed port, a wrong clock and a corrupted table value on the
func view of run r17b, and the OpenSTA script stopped on ``scan_in[0]`` when it had no arc.

Constraints
-----------

The project's constraints (``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc``) source their clock, port and
crossing files from their own folder, and count each port delay from the registers' mean clock arrival with a
procedure of the sign-off tool. The handed-over files stand alone. The sourced files are written in line, the
clocks are propagated, and every ``at_mean_arrival`` is replaced by the register clock pin that it chose on this
database with both corners loaded (``-reference_pin``). Times are in ps and capacitances in fF. The files name
registers of ``recombiner.v``, so they are read with that netlist or the database, and they need the RVT buffer
library for the port driver (BUFx4_ASAP7_75t_R). The reference pins belong to one database and are chosen again
whenever the views are made.

The func and capture files bound each bit of the Gray count of R (``u_align_read.position_gray``, and
``u_align_read.position[39]`` for the top bit) to its first synchronizer flop in ``u_ingress.u_gray_sync``, and the
start request (``u_ingress.start_request``) to ``u_align_read.u_start_sync``, at 300 ps each, clock latency
ignored. The alignment budget takes these delays, so the chip's timing must keep the bounds. They lie inside the
block and need nothing at its boundary.

The shift file keeps the Tcl of the project's shift constraints that walks the scan enable tree from ``scan_en`` to
find the flops whose data-pin hold checks it drops. That Tcl uses OpenSTA's ``get_property`` and ``get_full_name``,
so the file is read by OpenSTA.

Each file is read back in a fresh session, and the commands that OpenSTA writes from it (``write_sdc``) must equal,
as a set, those that it writes from the project's file on the same database. The step fails on the first
difference. A copy of the func file with one input delay changed from 560 to 550 ps was rejected in this way.

Parasitics
----------

On a routed database the SPEF comes from OpenRCX with the ASAP7 platform's rules (``rcx_patterns.rules`` of the
OpenROAD flow scripts). That file holds one process corner, so ``recombiner_slow.spef`` and
``recombiner_fast.spef`` carry the same resistance and capacitance, and the corners differ only in their cell
libraries.

A database without routing is given ``VIEWS_PARASITICS=placement``. Its SPEF is then estimated from placement with
the platform's resistance and capacitance per layer and the clock wires on M5, and every figure that rests on it is
an estimate. The step stops on a database without wires when asked for extraction, and on a routed one when asked
for an estimate.

Netlist
-------

``recombiner.v`` is the netlist for timing and simulation. Its cells have no supply pins, and cells without a
timing view (taps, and fill and decap once the block is finished) are left out. The block's own ``VDD`` and
``VSS`` ports stay, so that it matches the abstract. ``recombiner_pg.v`` connects ``VDD`` and ``VSS`` to every cell
and keeps every cell of the layout, for LVS and power-aware use. Cell and net names are those of the database.

Scan chain map
--------------

The map is the file that the flow's chain stitching writes, one row a flop. Before it is copied, every flop in it
must exist in the database as a scan flop, so that a map from another run cannot be handed over. A map with one
flop renamed was rejected.

=========  ========================================================================
Column     Meaning
=========  ========================================================================
chain      chain number N, from ``scan_in[N]`` to ``scan_out[N]``
order      position in the chain, 0 next to ``scan_in[N]``
flop       instance name in the netlist
domain     functional clock of the flop (``clk_core``, ``clk_pkt`` or ``clk_ring``)
inversion  1 where the flop holds the complement of the bit shifted in for it at
           ``scan_in[N]``
=========  ========================================================================

Each flop's QN drives the next scan input, because ASAP7's scan flop has only an inverted output, so the inversion
alternates along a chain. The clock-control chain (``scan_in[63]`` to ``scan_out[63]``) is part of the RTL and is
not in the map. Its bits and the pulse counts are given in :doc:`test_modes`.

Estimates
---------

The macros' typical view is read at both corners, so every figure that rests on it is an estimate. These are:

* the timing of every path that starts or ends at a macro, in the block read with the netlist, the SPEF and the
  constraints, and every arc of the Liberty models whose path passes through a macro,
* the clock arrival at the macro clock pins, whose load comes from the typical view, and with it the insertion
  delay and skew of a fast clock wherever a macro is its earliest or latest sink,
* any part of the block power that the macros' view gives.

The static IR drop takes each SRAM at 2 mW and not from its view. The models leave out the 10% macro derate that the
constraints apply. Views made from a database before routing rest on placement parasitics and on that database's
clock tree and serve only an early start at the top, and the top's clock balance must then be checked again on the
views of the routed block.

Making the views
----------------

Each step runs in its own OpenROAD session of at most four threads, through the flow scripts' ``run`` target, and
writes its log to ``build/views/work/logs/``. The parasitics come first, then the constraints of each mode, which
read both SPEF files, and then the timing models of that mode. A missing database, layout or scan map stops make
with its name, and a file is moved into ``build/views/`` only after its step has succeeded.

================  ========================================================  =========================================
Variable          Default                                                   Use
================  ========================================================  =========================================
VIEWS_ODB         ``build/flow/results/asap7/recombiner/eco2/6_final.odb``  database of the run
VIEWS_GDS         the database's path ending in ``.gds``                    layout of the run
VIEWS_SCAN_MAP    ``build/flow/scan_chains.csv``                            scan chain map of the run
VIEWS_PARASITICS  ``rcx``                                                   ``rcx`` extracts, ``placement`` estimates
================  ========================================================  =========================================
