r01: first placement and trial clock tree
=========================================

The first synthesis of the complete RTL (the working tree at commit ``f89868c``, with the correction units'
Icarus rewrite of the next commit in progress, which Yosys proves equal) was taken through floorplan, global and detailed placement with repair, and a trial clock tree, at 4 threads.

.. image:: r01_place.png

Figures
-------

==========================================  ==============================  ======================
Item                                        Result                          Target
==========================================  ==============================  ======================
Cells after synthesis                       140,040, 23,169 flops           about 50,000 instances
Cells after placement and repair            145,318                         about 50,000 instances
Core                                        261.2 x 174.2 um                near 1.5:1
Utilization at floorplan, after placement   53.0%, 56.9%                    53% at start
WNS, TNS clk_core after placement           -392.9 ps, -169.9 ns            0
WNS, TNS clk_pkt after placement            -111.0 ps, -1.7 ns              0
Farthest alignment clock pin to mid-south   130.6 um                        about 160 um
Straps over the alignment array             9.6 um apart                    10 um at most
Scan chains                                 31 chains of 629 to 769 flops   400 flops at most
Trial tree insertion clk_core, clk_pkt      768 ps, 665 ps                  350 ps
Trial tree skew clk_core, clk_pkt           345 ps, 281 ps                  80 ps
==========================================  ==============================  ======================

Diagnosis
---------

The design is about three times the planned size. The flops split as correction 6,756, alignment read 4,272,
ingress 4,149, ring node 2,611, egress 1,642, polyphase 1,089, alignment buffer 1,073 and IFFT 1,003, and each unit
holds two to five times the plan's estimate. The core therefore came out at 261 x 174 um instead of 185 x 123 um,
and every budget that scales with distance (clock trunk, CI time) grew with it.

The worst setup path after the tree ran from ``u_align_read.message[233]`` to ``u_align_read.hole_low[399]`` at
-534 ps, and the polyphase multiply stage and the IFFT's sequence index carried fanouts of 170 and 328 loads. In the
trial tree the tool balanced the OCC's clock gate as a macro and padded the OCC's own flops with 33 delay buffers
(632 ps). Placement also pulled each OCC's output mux about 100 um from its clock gate, leaving an unbuffered
wire of 128 ps slew, and every synthesis clock gate added about 80 ps.

The flow's SDC timed ``scan_en`` into the scan-enable pins of fast-clock flops as a ``clk_shift`` crossing after a
4 ns input delay, which can never pass, so timing repair at the floorplan was replaced by removing synthesis
buffers. 209 flops in the correction units had no timed data input (registers fed by constants).

Fixes that followed
-------------------

* The scan ports went from 32 to 64 chains.
* The polyphase filter was rebuilt with TAPS/4 multipliers and per-multiplier coefficient digits, and the IFFT
  and egress fanouts were cut (33,052 to 23,301 cells, every path above +145 ps pre-placement).
* The alignment and correction units were retimed at their worst stages.
* The OCC gate and mux are placed beside their clock pins before placement and kept there.

Not run
-------

Timing repair with SLVT, hold, global and detailed routing, and every ``signoff`` check but the early one.
