r23: r22b routed, the ECO rounds and sign-off
=============================================

Run r23 takes run r22b's global route (r22's tree routed globally on M6 and M7, commit ``dde8bc4``) through the
stepped detailed route, fill and GDS, and then the three ECO rounds, in a clone of commit ``4356134``. Every stage
hash of that clone matched r22b's build, so only the route and later stages ran. The flow files of ``4356134`` are
those of ``dde8bc4`` for every stage, plus the floorplan check's reading of signoff/pending. The third round ran with
``flow/eco_targeted.tcl`` of commit ``1a26bd8`` (see "Early sinks" below), cherry-picked onto the clone. The RTL is
that of the five mends (commits ``a833e8a`` and ``212d5b1``). The synthesis change of commit ``c2e5e43`` came after
r23 and is not in it (run r24).

Detailed route
--------------

The stepped route ended after five passes with no violation, in 70 min at 12 threads. The router's peak was
32.7 GB, in its fourth pass, and the process's 33.5 GB.

========  ==============  ============  ==========
Pass      Tiles           Violations    Wall time
========  ==============  ============  ==========
1         14 GCells       31,064        21 min 26 s
2         14 GCells       5,853         17 min 46 s
3         14 GCells       5,388         16 min 19 s
4         7 GCells        157           7 min 16 s
5         7 GCells        0             39 s
========  ==============  ============  ==========

Pin access took 4 min 53 s ahead of the passes, and fill, the final report and the GDS 8 min 7 s after them.

The routed database before the ECO (``make floorplan_picture``): cell density, the 19 macros, the OCCs and clock
roots, pin sides.

.. image:: r23_floorplan.png
   :alt: floorplan of run r23's routed database before the ECO rounds

Sign-off before the ECO
-----------------------

``signoff run signoff/recombiner.toml -D flow_build=build/flow -D variant=base`` on the routed database (1 h 8 min,
14.3 GB) failed on slack, clocks, electrical, faults and record, with 25 checks passing::

  fail setup/func/SS: -0.025847 ns (at least 0), u_ingress.margin_held[0]$_SDFFE_PN0P_/QN to u_ingress.s6_start_ready$_DFFE_PP_/D; 37 of 52682 endpoints miss, by 0.3932 ns in all
  fail hold/shift/FF: -0.08091 ns (at least 0), scan_in[0] to u_align_buffer.picked[104]$_DFFE_PP_/SI; 763 of 28444 endpoints miss, by 7.749 ns in all
  fail slew/func/SS: 178 pins over; worst place24323/A 0.6686 ns (at most 0.32), u_align_read.message[546]$_DFFE_PP_/SE 0.6685 ns (at most 0.32)
  fail slew/func/TT: 157.59 ps (at most 60), u_ingress.write_sample[9]$_DFFE_PP_/CLK; 22 of 24613 pins over
  fail lost_synchronizer_stage: no item of crossings:synchroniser/u_align_read.position_gray went from pass to fail

Setup, hold and slew are the ECO rounds' work, as in every earlier run. The fault fails only because of the
``-D variant=base`` override: ``make fault_netlist`` puts the planted netlist where the third round's database
goes (``eco3``), and the fault's sign-off run read the variant that the override named, which holds no fault. The
record check compares with release 1.1's figures. The slowest scan-enable branch (``place24323``, a BUFx3 behind a
BUFx3 driving 25 pins over 30 x 39 um) is one of the nets that the first round's slew repair buffered.

``make check_targets CHECK_VARIANT=base`` read the routed extraction::

  PASS  func clk_core insertion delay 349.8 ps (limit 350)
  PASS  func clk_core skew 79.7 ps (limit 80)
  PASS  func clk_pkt insertion delay 327.8 ps (limit 350)
  PASS  func clk_pkt skew 73.3 ps (limit 80)
  PASS  func clk_ring skew 17.3 ps (limit 80)
  FAIL  144198 instances (plan 136500 within 2%)

The flow's global-route estimate had read ``clk_core`` at 358.5 ps (r22b); the extraction of the routed tree reads
349.8 ps.

First ECO round
---------------

The round started from -25.85 ps of setup and -81.63 ps of hold on the routed extraction, sized six split clock
gates behind sinks later than 342 ps and one for the slew at its sinks, added two clock buffers, and repaired slew,
setup and hold: 3,151 cells added and 304 resized, 3,355 nets routed again. It took 1 h 27 min: 30 min of repair,
a route attempt that stopped on DRT-1231 (``u_align_buffer.second[244]``) after 24 min, a second attempt with that
pin's net cleared that ended with no violation after 24 min (peak 26.7 GB), and 8 min of report and GDS.

Sign-off on the first round's database (``-D variant=eco``) passed hold in every mode and corner, and the clock
slew. It failed on setup and on slew at ten pins::

  fail setup/func/SS: -0.010481 ns (at least 0), u_ingress.s6_preset[23]$_DFFE_PP_/QN to u_ingress.start_extra[6]$_DFFE_PP_/D; 10 of 52682 endpoints miss, by 0.04148 ns in all
  fail slew/func/SS: 10 pins over; worst _231079_/A 0.499 ns (at most 0.32), _230251_/A 0.4916 ns (at most 0.32)

The worst slew pin hangs on a net of five pins over 79 x 27 um from a BUFx5, which the targeted round's step for
wire-dominated slew is written for.

Early sinks
-----------

``make check_targets CHECK_VARIANT=eco`` failed on ``clk_pkt`` skew, 83.9 ps against 80 (73.3 ps before the round).
The latest sink had not moved (327.8 ps), and the two earliest were new: ``u_ingress.write_sample[41]`` and ``[9]``
at 243.9 and 244.2 ps, the two sinks of the split gate ``_246684__split_6`` whose clock slew (157.6 ps at TT) the
round had mended by sizing the gate up. The rest of the tree starts at 254.6 ps.

The third round now gives such sinks one buffer for each net, on a fast clock whose skew is over its limit, which
delays them and keeps their slew (commit ``d08bd27``). On the first round's database the step moved the two sinks to
264.3 ps and ``clk_pkt``'s skew to 73.2 ps, with ``clk_core`` left at 79.9 ps. Applied to every sink more than 76 ps
before the latest, the same step also buffered 271 ``clk_core`` sinks, and other ``clk_core`` sinks then arrived
earlier (skew 81.3 ps), so a clock within its limit is left alone.

Second ECO round
----------------

The second round started from -10.48 ps of setup and +4.21 ps of hold, sized four more split gates behind late
sinks, and added 53 cells and resized 45, with 161 nets routed again. It took 1 h 9 min, with one route attempt
(37 min, 26.0 GB) that started with the first round's DRT-1231 pin cleared. ``make check_targets
CHECK_VARIANT=eco2``::

  FAIL  func clk_core insertion delay 350.6 ps (limit 350)
  FAIL  func clk_core skew 80.4 ps (limit 80)
  FAIL  func clk_pkt skew 84.0 ps (limit 80)
  FAIL  147402 instances (plan 136500 within 2%)

The latest ``clk_core`` sinks are ``u_align_buffer.picked`` and ``second`` behind the split gates
``_246597__split_0`` and ``_246605__split_0`` and ``_1``, already the largest gate (ICGx4 in SLVT), 16 sinks each.
The earliest are edge detector and Farrow flops at 270.1 ps and later; 11 sinks lie below 271 ps and 270 below
274 ps. The early step of the third round was narrowed before that round ran to the sinks more than 79 ps before the
latest (commit ``1a26bd8``), because the 76 ps window would have buffered those 270.

Third ECO round
---------------

The targeted round (``flow/eco_targeted.tcl`` of commit ``1a26bd8``) put 7 buffers before early sinks: 41
``clk_core`` sinks of the edge detector and the Farrow moved from 270.1 to 271.5 ps to 294.9 to 296.7 ps, and the
two ``clk_pkt`` sinks of the ingress from 246.0 and 246.3 ps to 266.4 ps. It gave 18 setup endpoints under 5 ps a
delay buffer at their clock pin (the ingress' ``start_extra`` register from -8.5 ps), and a repeater to every net
whose loads read over 240 ps of slew behind a driver of small slew.

Its route stopped on DRT-1231 twice, at ``u_egress.beat_data[38]`` and ``u_egress.entry_data[12][43]``, each after
two passes (about 25 min an attempt). The third attempt, with those nets cleared, was cut off when the session that
started it closed, and was run again from the same edited database in the next session: six passes, no violation,
34 min with the report and GDS, 27.0 GB.

``make signoff`` in the clone (no variant override, 1 h 21 min) gave SIGNOFF FAIL with 28 checks passing, faults
among them. Setup now meets (+5.0 ps at SS) and hold too (+7.9 ps). Two checks fail::

  fail slew/func/SS: 7 pins over; worst _194535_/A 0.4296 ns (at most 0.32), u_align_read.message[84]$_DFFE_PP_/SI 0.4294 ns (at most 0.32)
  fail cell_area_um2: 21532, recorded as 20658 (within 413)
  figures: ... cell_area_um2=21532 wire_length_um=8.5909e+05 power_mw=213.91 period_ns=0.8889 setup_slack_ns=0.005028 hold_slack_ns=0.007869 ...

The record compares with release 1.1's figures (six of them moved with the RTL mends and the per-unit synthesis), and
is written anew by ``SIGNOFF_ARGS=--record`` on the database of a release. The 7 slew pins are on four nets whose
drivers are scan flops at x1 (``u_align_read.message[86]`` reads 362 ps at its own output, 45 um from its two
loads). The wire-dominated step passes over such nets by design, and the earlier rounds' repair_design times
changed nets on Steiner estimates and did not see them. The flow's own report at the end of the round lists the
same 7 pins. The targeted round now puts a repeater beside such a driver (commit ``10c3364``); run alone on this
database the step placed 4 and left no pin over the limit in the flow's view.

``make check_targets`` read ``clk_core`` at 350.0 ps and its skew at 83.3 ps, worse than the 80.4 ps before the
round: the early-sink buffers took 41 sinks from 271 to 295 ps, which unloaded their leaf nets, and other sinks on
those nets then came at 266.7 ps. Reading the arrivals again and buffering the new early sinks did not converge in
three passes (80.4, 84.3 and 84.0 ps on the estimates), so the step now buffers every sink of such a net (commit
``071fc53``). The own checks on the third round:

===========================================  ==========================================================
Check                                        Result
===========================================  ==========================================================
OCC simulation, four-state run               pass
Scan shift simulation                        pass: 63 chains, 24,589 flops, 928 shift cycles
IR drop over the alignment array             1.35% VDD, 1.04% VSS (limit 3%)
``make crossing_bounds``                     pass: func and capture 41 bounded paths, worst 158.8 ps at
                                             SS; the flow's constraints 47, worst 1,391.9 ps
``make check_targets``                       ``clk_core`` insertion 350.0 ps, skew 83.3 ps; ``clk_pkt``
                                             328.7 ps, skew 73.3 ps; 147,498 instances: fail
===========================================  ==========================================================

Sign-off on the second round
----------------------------

``signoff run signoff/recombiner.toml -D flow_build=build/flow -D variant=eco2`` gave SIGNOFF FAIL with 26 checks
passing (hold, lvs, drc, routing, grid, ir, power, crossings, clocks, equiv, gatesim, rtl, sdc, constrained,
exceptions among them)::

  fail setup/func/SS: -0.008998 ns (at least 0), u_ingress.s6_preset[23]$_DFFE_PP_/QN to u_ingress.start_extra[6]$_DFFE_PP_/D; 5 of 52682 endpoints miss, by 0.04055 ns in all
  fail slew/func/SS: 10 pins over; worst _231079_/A 0.499 ns (at most 0.32), _230251_/A 0.4916 ns (at most 0.32)
  figures: ... cell_area_um2=21521 wire_length_um=8.5871e+05 power_mw=213.84 period_ns=0.8889 setup_slack_ns=-0.008998 hold_slack_ns=0.004319 ...

Faults and record fail as on the routed database before the ECO, for the reasons given there. The slow pins hang
on a 226 um net from a BUFx5 at (64.3, 31.6) to three NAND2 inputs east of the alignment array, which the flow
reads at the same 499 ps; the third round put a repeater on it. The project's own checks on the same database:

===========================================  ==========================================================
Check                                        Result
===========================================  ==========================================================
OCC simulation, four-state run               pass (RTL)
Scan shift simulation                        pass: 63 chains, 24,589 flops, 928 shift cycles
IR drop over the alignment array             1.35% VDD, 1.04% VSS (limit 3%)
``make crossing_bounds``                     pass: func and capture 41 bounded paths, worst 158.8 ps at
                                             SS; the flow's constraints 47, worst 1,394.5 ps
``make check_targets``                       ``clk_core`` insertion 350.6 ps, skew 80.4 ps; ``clk_pkt``
                                             skew 84.0 ps; 147,402 instances: fail
===========================================  ==========================================================

==================================  ==============  ==============  ==============  ==============
Figure                              Routed          First round     Second round    Third round
==================================  ==============  ==============  ==============  ==============
Setup at SS (signoff)               -25.8 ps        -10.5 ps        -9.0 ps         +5.0 ps
Hold, worst corner (signoff)        -80.9 ps        +3.3 ps         +4.3 ps         +7.9 ps
Slew pins over the limit at SS      178             10              10              7
Clock slew pins over 60 ps at TT    22              0               0               0
``clk_core`` insertion, skew        349.8, 79.7 ps  350.0, 79.9 ps  350.6, 80.4 ps  350.0, 83.3 ps
``clk_pkt`` insertion, skew         327.8, 73.3 ps  327.8, 83.9 ps  330.0, 84.0 ps  328.7, 73.3 ps
Instances                           144,198         147,349         147,402         147,498
==================================  ==============  ==============  ==============  ==============

Not run
-------

The views and the release check. r23 was synthesized before commit ``c2e5e43``, so the present flow does not
rebuild it, and run r24 takes the mends of the third round instead. Each miss above stands in signoff/pending.
