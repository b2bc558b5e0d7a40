Integration
===========

The recombiner is placed in the chip as a hard block with its own power grid. Its supply pins (``VDD``, ``VSS``)
are on M8 and M9 and its signal pins on the die edges given in :doc:`plan`, and it is timed in three modes (func,
shift, capture). Integration receives its layout, an abstract for placement and routing, timing models at the slow
and fast corners, the gate netlist with its parasitics, the constraints of each mode and the scan chain map. The
OCC programming notes and the tester's rules are in :doc:`test_modes`.

Views
-----

``make views`` writes every view into ``build/views/`` from one database of a flow run, by default the ECO's final one
(``build/flow/results/asap7/recombiner/eco2/6_final.odb``, after the second ECO round).

==========================  ===================================================  ======  =======
File                        Content                                              Corner  Mode
==========================  ===================================================  ======  =======
recombiner.gds              layout, the run's ``6_final.gds``
recombiner.lef              abstract: outline, signal and supply pins,
                            obstructions over every layer that the block uses
recombiner_slow.lib         timing model                                         slow    func
recombiner_fast.lib         timing model                                         fast    func
recombiner.v                gate netlist, cells without supply pins
recombiner_pg.v             gate netlist with ``VDD`` and ``VSS`` on every cell
recombiner_slow.spef        parasitics of every net                              slow
recombiner_fast.spef        parasitics of every net                              fast
recombiner_func.sdc         constraints                                                  func
recombiner_shift.sdc        constraints                                                  shift
recombiner_capture.sdc      constraints                                                  capture
recombiner_scan_chains.csv  scan chain map                                               shift
==========================  ===================================================  ======  =======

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

Each Liberty model is written by OpenSTA's ``write_timing_model`` in an OpenROAD session that has loaded only its
own corner. With both corners loaded, the fast model would take the slow corner's clock-to-output and hide hold
misses at the top. The session reads the corner's SPEF and the func constraints as handed over, less their
``set_driving_cell``, because ``write_timing_model`` counts the clock port's driving cell into every arc. On the
trial database below, a slow model written with the driving cell had clock-to-output values 16 ps larger at the
median and up to 38 ps larger. Shift and capture have no model and are timed at the top on the netlist with the
SPEF and their own constraints.

A model holds the setup and hold of each input against its clock, the clock-to-output of each output, and the
earliest and latest clock tree path of each clock port. Clock-to-output and the setup and hold values include the
block's own clock insertion delay. Note the following about the values:

* ``write_timing_model`` sets the port delays, output loads and derates aside while it measures, so no arc holds the
  5% on-chip variation or the 10% SRAM derate of the constraints. On the trial database a model written without
  any derate was identical to the one written with them. The top must derate the recombiner cell itself.
* ``write_timing_model`` takes each clock-to-output value from the late analysis at its corner, also in the fast
  model. Where an output has more than one launching register, a hold check at the top against it is optimistic
  by their spread.
* The resets and the scan inputs are bounded by a maximum delay without a hold check in func, so they have a setup
  arc and no hold arc. Ports that func holds constant (``test_mode``, ``scan_en``), inputs that the logic does not
  read and outputs that are tied have no arc.
* ``VDD`` and ``VSS`` appear as input pins without arcs, because the tool writes every port of the netlist.

The flow scripts' own ``do-generate_abstract`` target is not used, because it writes every corner of ``CORNERS``
in one session and reads the flow's SDC, in which the three modes are merged and the driving cell is set.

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
the platform's resistance and capacitance per layer and the clock wires on M5, as the flow estimated its trial
tree, and every figure that rests on it is an estimate. The step stops on a database without wires when asked for
extraction, and on a routed one when asked for an estimate.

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

Any figure that depends on the SRAM macros rests on their typical view and is an estimate, at both corners. This
covers the internal timing of the block read with the netlist, the SPEF and the constraints, and any arc of the
Liberty models whose path passes through a macro. The models also leave out the 10% macro derate that the
constraints apply. Views made from a database before routing rest on placement parasitics and on that database's
clock tree, and serve only an early start at the top. The top's clock balance must be checked again on the views of
the routed block.

Making the views
----------------

Each step runs in its own OpenROAD session of at most four threads, through the flow scripts' ``run`` target, and
writes its log to ``build/views/work/logs/``. A missing database, layout or scan map stops make with its name, and
a file is moved into ``build/views/`` only after its step has succeeded. The whole set took about 20 minutes on the
trial database, most of it in measuring the mean clock arrivals for the constraints.

================  ========================================================  =============================================
Variable          Default                                                   Use
================  ========================================================  =============================================
VIEWS_ODB         ``build/flow/results/asap7/recombiner/eco/6_final.odb``   database of the run
VIEWS_GDS         the database's path ending in ``.gds``                    layout of the run
VIEWS_SCAN_MAP    ``build/flow/scan_chains.csv``                            scan chain map of the run
VIEWS_PARASITICS  ``rcx``                                                   ``rcx`` to extract, ``placement`` to estimate
================  ========================================================  =============================================

Views of the trial clock tree
-----------------------------

The views were made from the placed database with the trial clock tree of run r02b (``4_cts.odb``), with
``VIEWS_PARASITICS=placement``. That database is not routed, so its SPEF is a placement estimate and it has no GDS,
and make stopped at the layout as intended. Every other view was written. Extraction with OpenRCX has not run on
the recombiner, which has no routed database yet. The figures below are read from the views themselves. Each
timing figure is an estimate, and the tree is the trial tree, whose insertion delay is far above the
specification's 350 ps.

==============================  ===================================================================
Item                            Result
==============================  ===================================================================
Abstract outline                264.6 x 177.93 um
Abstract pins                   548, ``VDD`` and ``VSS`` included
Instances in recombiner.v       140,792
Instances in recombiner_pg.v    147,828, of which 7,036 are tap cells
Nets in each SPEF               140,811
Commands written from each SDC  func 1,413, shift 1,672, capture 1,417, each equal to the project's
Scan chain map                  23,746 flops in 61 chains
==============================  ===================================================================

=============================================  ===============  ===============
Figure                                         slow             fast
=============================================  ===============  ===============
clk_core clock tree path, earliest and latest  33 ps, 545 ps    21 ps, 332 ps
clk_pkt clock tree path, earliest and latest   34 ps, 582 ps    22 ps, 353 ps
egr_tvalid clock-to-output at 5.76 fF          552 ps           309 ps
ing_tvalid setup and hold against clk_pkt      -211 ps, 258 ps  -134 ps, 157 ps
=============================================  ===============  ===============

The earliest clock tree path of each fast clock ends at the OCC's own flops, ahead of its gate and mux. The port
delays of the constraints refer to these registers:

=========  =============  ===========================================
Clock      Mode           Reference register
=========  =============  ===========================================
clk_core   func, capture  ``u_align_buffer.bank_read_pass[7]``
clk_pkt    func, capture  ``u_ingress.pending_length[26]``
clk_ring   func           ``u_ring.core_status_crossing.mirror[557]``
clk_shift  capture        ``u_ring.core_status_crossing.mirror[557]``
clk_shift  shift          ``u_align_read.f1_start[25]``
=========  =============  ===========================================
