r02: placement of the retimed RTL, timing repair and a second trial tree
========================================================================

Commit ``a3c530b`` (TAPS 24, retimed alignment, correction and synthesis units, 64 scan ports, OCC cells held at
mid-south) was taken from an empty build folder through synthesis and global placement by the CI target, and then
through repair in a second clean build at 4 threads. The second trial tree comes from the same flow on a netlist
synthesized at 12:31 UTC from the working tree between commits ``a019be6`` and ``7cffbf6``, while the retiming of
the alignment and correction units was still in progress; it is marked r02b.

.. image:: r02_place.png

Global placement of ``a3c530b``, density in grey and macros in green.

Figures
-------

=============================================  =====================================  ======================
Item                                           Result                                 Target
=============================================  =====================================  ======================
Cells after synthesis (r02b netlist)           134,529, 23,112 um2                    about 50,000 instances
Cells after global placement                   136,047                                about 50,000 instances
Core, utilization at floorplan                 258.6 x 172.3 um, 0.530                near 1.5:1, 53%
Utilization after global placement             0.561
Region demand (west band, array, east, rest)   0.37, 0.37, 0.16, 0.50                 0.62 placement density
Scan chains                                    60 (40 clk_core, 15 clk_pkt, 5 ring)   400 flops at most
                                               of 377 to 397 flops
clk_core WNS, repair on ``a3c530b``            -467 ps before, -284 ps when stopped   -45 ps (trial target)
clk_core WNS, TNS after repair (r02b)          -281.9 ps, -99.0 ns                    -45 ps (trial target)
clk_pkt WNS after repair (r02b)                +2.3 ps                                0
SLVT share after repair (r02b)                 0.7%                                   28% at most
Trial tree insertion clk_core, clk_pkt (r02b)  589 ps, 630 ps                         350 ps
Trial tree skew clk_core, clk_pkt (r02b)       192 ps, 213 ps                         80 ps
CI flow part (synthesis to checks)             about 40 minutes                       20 minutes aimed at
=============================================  =====================================  ======================

Diagnosis
---------

Repair on ``a3c530b`` lowered the worst slack from -467 to -284 ps in its first few hundred iterations and then
held at -284.3 ps for about 1,500 more, so the run was stopped. Every top path after repair is limited by logic
depth, 30 to 35 cell stages at about 33 ps each with under 71 ps of wire and a fanout of at most 24.

=========  ==============================================================================================  ======
Slack, ps  Start and end (r02b)                                                                            Stages
=========  ==============================================================================================  ======
-282.0     ``u_correction.nco.phasor_real[2]`` to ``u_correction.rotator.low_product[3][24]``              31
-280.1     ``u_correction.farrow.component[1].horner_first[0]`` to the linear multiplier's product         35
-278.9     ``u_align_read.f1_position[1]`` to ``u_align_read.f2_hole_near[0]``                              32
-277.8     ``u_correction.farrow.delay_accumulator[1][64]`` to ``u_correction.farrow.delay_candidate``      34
=========  ==============================================================================================  ======

The trial tree now has the macros on the register tree and the OCC gate and mux beside their pins. It still
misses by about 250 ps: two buffers sit between each pin and its OCC gate because the OCC's own flops share the
port net (44 ps), each AO22 mux drives a long wire to the root buffer (109 and 173 ps of slew, 117 and 165 ps of
delay), the trunk has five more levels of about 40 ps, and the latest sinks sit behind a functional clock gate
(about 100 ps).

Three clock gates whose enable reduced to a constant one after mapping left 209 flops unclocked in the flow's
timer. They are bypassed before the floorplan, and the CI checks found no unconstrained endpoint afterwards.

Fixes that follow
-----------------

The RTL must take a third stage into the Farrow's Horner products and the rotator's multiplier, and split the
alignment read's hole compare, because repair cannot shorten 30 stages of logic. The tree needs the OCC gate fed
straight from the pin, the root buffer beside the mux, fewer trunk levels on a higher layer, and no functional
gate on the far branches.

Not run
-------

Repair to completion, the trial tree and detailed placement on ``a3c530b``, hold, routing and every ``signoff``
check but the early one, which passed sdc, constrained, exceptions and the tap rule in all three modes on the
global placement of ``a3c530b``.
