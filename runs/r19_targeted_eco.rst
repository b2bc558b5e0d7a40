r19: a third, targeted ECO round on the closing run
===================================================

Run r19 adds a third ECO round (variant ``eco3``, ``flow/eco_targeted.tcl``, commit ``c2385c3``) on the database of
run r18's second round, and runs ``make signoff SIGNOFF_ARGS=--record`` and ``make views`` on its result. Every
stage before it is r18's, reused by its hash, so the closing run is the fresh clone of r17 with three ECO rounds on
top. Thread counts stayed pinned (12 for routing, 4 for the rest).

The round makes only the three edits that r18's misses named, each read on the routed extraction of the second
round and logged with its figures. The round carries no general timing or design repair.

Edits
-----

Late clock buffer. The first round's clock-slew step had put a BUFx8 in front of one alignment read flop, whose
clock then read 353.9 ps. Each earlier round's clock buffer with a sink over ``ECO_INSERTION_PS`` (342 ps) is tried
in four sizes and keeps the one with the earliest sink that keeps the slew target::

  eco: eco_clock_526069 as BUFx4f_ASAP7_75t_SL, latest sink 345.5 ps, slew 10.6 ps
  eco: eco_clock_526069 as BUFx6f_ASAP7_75t_SL, latest sink 344.9 ps, slew 10.5 ps
  eco: eco_clock_526069 as BUFx8_ASAP7_75t_SL, latest sink 353.9 ps, slew 15.1 ps
  eco: eco_clock_526069 as BUFx12f_ASAP7_75t_SL, latest sink 347.1 ps, slew 11.1 ps

Of the other 95 sinks over 342 ps, 91 sit behind split clock gates of the message register, which the first
round had already sized, and 4 behind buffers of the ``clk_shift`` tree. They are left.

Useful skew. Each setup endpoint under 5 ps takes a BUFx2 at its flop's clock pin if the clock stays 25 ps inside
the insertion target, the flop's own outgoing paths keep 40 ps and its data pin 20 ps of hold. All 43 endpoints
qualified: the loop filter's delay integrators of channel 0, the Farrow, the edge detector, the IFFT, the egress
time counters and the ingress's ``latest_first``. Their clocks read 268 to 311 ps. The flow's worst setup went from
-3.13 ps (TNS -8.58 ps) to +4.18 ps (TNS 0) with estimates on the new nets.

Wire-dominated slew. A signal net whose standard-cell loads read more than 75% of the 320 ps limit, and at least
100 ps more than its driver's output, gets a repeater (BUFx6f) at the centre of its loads above 160 ps. A first try
without the second condition picked 97 nets, most of them driven by a flop's weak output, and was not kept. With it,
21 nets took a repeater, all behind the placement's or repair's buffers, among them the scan-enable net that failed
at FF in r18 (``net22092``, 320.5 ps behind ``wire22153``, 27 loads).

Hold. Each endpoint inside the 10 ps hold margin with over 100 ps of setup took a delay cell, as in the earlier
rounds: 68 and then 11, mostly at the scan inputs of the flops that took a skew buffer.

===========================================  =============================================
Item                                         Round 3 (variant eco3)
===========================================  =============================================
Setup and hold at the start (flow's view)    -3.13 ps (TNS -8.58 ps), +7.73 ps
Clock buffers resized for a late sink        1 (BUFx8 to BUFx6f)
Skew buffers at capture clock pins           43
Repeaters on wire-dominated nets             21
Hold delay cells                             79
Cells added, resized; nets rerouted          143, 1; 110
Route attempts                               1: 0 violations after the optimization
                                             iterations (about 39 min), no DRT-1231
Wall time, peak memory                       57 min, 46.4 GB (detailed route)
===========================================  =============================================

After the edits the session's ``report_worst_slack`` read -5,158.7 ps (TNS -286,400 ps) while ``report_checks`` of
every path group read +4.2 ps or better. A copy of the round's script that stops before legalization reproduced
it, with the same figures, after the hold cells were inserted. In that session the least ``slack_max`` of every
cell input pin was +4.18 ps, and ``report_worst_slack`` read +4.18 ps once ``sta::delays_invalid`` had made
OpenSTA time the design again from scratch. The figure was therefore a stale value of OpenSTA's incremental worst
slack after the edits, and none of the round's decisions read it.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` took 47 min 57 s on the third round's database, with ``make views`` and
``make liberty_compare`` run beside its first half. A first run with r18's pending rows still listed gave FAIL on
slack and electrical only because nothing failed under those rows, which ``signoff`` asks to be removed; it was
stopped, the rows were removed (commit ``fb743b1``), and the run was started again::

  PASS  electrical   19 of 19 items passed
  PASS  slack        63 of 63 items passed
  PASS  routing      6 of 6 items passed
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS recombiner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own scripts on the third round's database, in the same ``make signoff``: OCC simulation PASS (both OCCs, three seeds
each), four-state run PASS (2,749 core cycles), scan shift PASS (63 chains, 24,304 flops, 33,953 of 139,189 cells
simulated), IR drop over the array PASS (15.96 mV, 2.28%, on VDD and 13.23 mV, 1.89%, on VSS), and
``check_targets: all passed``::

  PASS  func clk_core insertion delay 346.2 ps (limit 350)
  PASS  func clk_core skew 64.6 ps (limit 80)
  PASS  func clk_pkt insertion delay 335.0 ps (limit 350)
  PASS  func clk_pkt skew 74.7 ps (limit 80)
  PASS  139170 instances (plan 136500 within 2%)

The mutant check caught 27 of 30 as before, with the same survivors (10, 14, 30, 97, 98).

Release check
-------------

``signoff run signoff/recombiner.toml --release --out build/signoff/release`` on the same database, from a checkout
of commit 89e60c3 with the specification's lock beside it, took 43 min 56 s (313 min of CPU)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        63 of 63 items passed, 1132 s
  PASS  electrical   19 of 19 items passed, 1124 s
  PASS  routing      6 of 6 items passed, 2614 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS recombiner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` as written by the ``--record`` run above, and
every one held. Run r19 is release 1.1.

Views
-----

``make views`` on the third round's database first gave shift Liberty views without an arc on 20 ``scan_in`` and
19 ``scan_out`` ports. A trace of each chain's first and last flop in the slow shift session found every one of
those chain ends behind a functional clock gate, whose SE input ``scan_en`` holds at 1, and every other chain end
on an ungated branch of ``clk_shift``. OpenSTA passes no edge through such a gate. The shift sessions now leave
``scan_en`` free at the 886 gate SE pins and hold it at its 24,306 other loads (``flow/shift_view_case.tcl``). The
rebuilt shift views have an arc on every chain's ports; the func and capture views came out byte for byte as
before. ``scan_in[62]`` and ``scan_out[62]`` are a spare pair with no chain.

The comparison with the block's own timing was also corrected. It had read the loaded clock-to-output table at
5.76 fF alone, and OpenSTA had kept the outputs' reduced parasitics from the unloaded timing, so ``scan_out[0]``
read 455.31 ps with and without the load. With the SPEF read again after the load is set and the table read at the
pin's own capacitance plus the load, the 36 unloaded values agree to 0.01 ps and the 12 loaded ones are 0.35 to
3.79 ps faster in the view, because the model lumps the port net's capacitance at the driver.

Figures
-------

=====================================  ===================================  ===================================
Figure                                 Run r18 (second round)               Run r19 (third round)
=====================================  ===================================  ===================================
``signoff``                            SIGNOFF FAIL (slack, electrical)     SIGNOFF PASS                       
Setup, worst at SS                     -3.1 ps, 7 endpoints                 +5.0 ps
Hold, worst at FF                      +7.7 ps                              +8.7 ps
Slew at FF, worst                      320.5 ps (2 pins over 320)           237.4 ps
Insertion, clk_core and clk_pkt        353.9, 335.6 ps                      346.2, 335.0 ps
Skew, clk_core and clk_pkt             72.3, 75.1 ps                        64.6, 74.7 ps
Instances                              139,027                              139,170 (plan 136,500 within 2%)
SLVT                                   3.8%                                 3.8%
Power                                  214.3 mW                             214.4 mW
IR drop, VDD and VSS (array script)    2.28%, 1.89%                         2.28%, 1.89%
=====================================  ===================================  ===================================

Insertion, skew, instances and SLVT are ``make check_targets`` on the flow's extraction, which passes every item.
The other figures are ``signoff``'s.

.. image:: r19_floorplan.png
