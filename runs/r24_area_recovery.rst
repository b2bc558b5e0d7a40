r24: ABC's own script for every unit but the ingress, to sign-off
=================================================================

Run r22's per-unit mapping met setup after placement but put 54.7% of the core under cells and macros at the
floorplan, against the specification's 53% within 1 point. Flops are 45% of the cell area (24,585 scan flops, 8,961
um2) and do not move with mapping, so the logic had to give about 400 um2. Each unit's logic went through the flow's
ABC speed script, which restructures the logic for depth five times over and then sizes every gate of the unit's own
worst path up, whatever that unit's clock. Trials r24a to r24h mapped some units with other scripts, in clones of
commit ``4356134`` with only ``flow/synth.tcl`` and the settings changed. Run r24 is a fresh clone of commit
``c2e5e43``, which keeps the speed script for the ingress alone, taken through global route.

Trials
------

Cell area is without taps, at the floorplan after scan replacement and with the synthesis buffers removed, as
``flow/check_floorplan.py`` reads it.

=======  ==============================================  ==========  ===========  ==========  ========================
Trial    Units off the speed script, and their script    Cell area   Utilization  Instances   After placement, worst
                                                                                              slack core, packet
=======  ==============================================  ==========  ===========  ==========  ========================
r22      none                                            19,493 um2  0.547        127,411     0.0, 0.0 ps
r24a     ring node, alignment buffer: the flow's area    19,478 um2  0.547        125,653     not placed
         script (``map -B 0.9``, then sizing)
r24b     r24a's and the alignment read, IFFT and         20,284 um2  0.565        135,931     not placed
         polyphase filter, same script
r24c     r24b's units: ``map -a``, buffering and         19,331 um2  0.544        128,540     not placed
         down-sizing only
r24d     r24b's units: one round of ``&dch; &nf``,       19,209 um2  0.541        122,959     not placed
         then sizing
r24h     every unit but the correction: ABC's own        18,928 um2  0.535        120,497     not placed
         script
r24e     every unit: ABC's own script                    18,154 um2  0.518        112,051     0.0, -198.9 ps
r24f     every unit but the ingress: ABC's own script    18,312 um2  0.521        113,801     -2.9, -14.8 ps
=======  ==============================================  ==========  ===========  ==========  ========================

The flow's area script maps for delay too, and gave more area than the speed script on the alignment read, IFFT and
polyphase filter. ABC's own script (Yosys's default with a Liberty and constraints: ``&nf``, then buffering and
sizing against the delay target) took the most. Its delay target changes nothing here: trials r24e and r24h gave the
ingress 1,280 ps and the ring node 10,000 ps, and trial r24g, r24f with the ring node at 889 ps, gave exactly r24f's
netlist.

In r24e the packet domain missed after placement on the ingress's start rule, a path of 50 stages::

  -198.9  1404.5   15.7   50    8  depth     u_ingress.s6_preset[1]$_DFFE_PP_ -> u_ingress.start_extra[4]$_DFFE_PP_
  -84.5   1266.5   22.4   38   11  depth     u_ingress.s4_pick[0]$_DFFE_PP_ -> u_ingress.s6_start_ready$_DFFE_PP_

With the ingress back on the speed script (r24f) the same path has 43 stages and -14.8 ps::

  -14.8   1212.3    9.9   43   11  depth     u_ingress.s6_preset[19]$_DFFE_PP_ -> u_ingress.start_extra[0]$_DFFE_PP_
  -2.9     836.0    2.4   21    3  depth     u_correction.edge_detector.a0c1_multiplier.carry[4]$_DFF_P_ -> u_correction.edge_detector.early_late[24]$_DFF_P_

Commit ``c2e5e43`` makes r24f the flow: ``SYNTH_SPEED_UNITS`` names the units that keep the speed script.

Run r24
-------

r24's netlist equals r24f's but for the source paths in its attributes, and its placement gives the same figures.

=====================================  ==================  ==================
Stage                                  r22 / r22b          r24
=====================================  ==================  ==================
Utilization at the floorplan           0.547               0.521
Placed utilization (check_floorplan)   not recorded        0.538
Worst slack after placement repair     0.0, 0.0 ps         -2.9, -14.8 ps
Tree stage, latest sink, core, pkt     365.2, 327.6 ps     330.9, 313.1 ps
Tree stage, skew, core, pkt            129.4, 80.8 ps      78.9, 67.9 ps
Worst setup after the tree's repair    -0.17 ps            -28.08 ps
Worst hold after the tree's repair     -74.8 ps            -41.79 ps
Hold buffers of the tree's repair      not recorded        4,392
After the balance, core (latest,       358.5, 73.4 ps      350.0, 68.9 ps
skew), global routes                   (r22b)
After the balance, pkt                 336.4, 67.7 ps      328.9, 69.0 ps
Worst setup at global route            -56.8 ps (r22b)     -61.83 ps
Overflow at global route               0                   0
Instances at global route              144,198             129,591
=====================================  ==================  ==================

At global route the worst setup endpoints of each unit, with global-route parasitics: ingress -61.8 ps, polyphase
filter -38.5, loop filter -34.0, alignment read -29.2, edge detector -29.1, rotator -23.2, NCO -19.8, Farrow -18.7,
egress +8.4, IFFT +8.6. In run r23 the routed extraction read setup 31 ps better than r22b's global route.

``clk_core`` reaches the insertion limit exactly at global route (350.0 ps), 8.5 ps better than r22b, and its skew
is lower. The instance count falls below the plan's band (129,591 against 136,500 within 2%), because the plan was
corrected from runs built with the speed script; it is to be corrected again from r24's routed count.

=============================  ============  ============
Stage                          Wall time     Peak memory
=============================  ============  ============
Synthesis                      5 min 13 s    1.3 GB
Floorplan                      1 min 38 s    1.4 GB
Global placement               10 min 49 s   2.0 GB
Placement repair               8 min 32 s    2.0 GB
Clock tree and its repair      39 min 7 s    3.8 GB
Global route and balance       26 min 35 s   4.3 GB
=============================  ============  ============

The stages ran beside r23's ECO rounds and sign-off, so their times are longer than r22's.

Detailed route and ECO rounds
-----------------------------

The global route of commit ``c2e5e43`` was taken through detailed route, fill and GDS in the same clone, which was
brought up to commit ``db198b0`` and later ``cddc72a`` (only scripts of the ECO rounds and the checks changed, so every
stage hash to the finish matched). The stepped route ended after seven passes with no violation, in 81 min 42 s at
12 threads and a process peak of 28.1 GB; it ran beside r23's third ECO round and sign-off.

========  ============  ==========
Pass      Violations    Wall time
========  ============  ==========
1         26,377        20 min 53 s
2         4,714         28 min 17 s
3         4,209         15 min 48 s
4         133           6 min 54 s
5         3             38 s
6, 7      0             1 min 2 s
========  ============  ==========

``make check_targets CHECK_VARIANT=base`` on the routed extraction, ahead of the ECO::

  PASS  func clk_core insertion delay 342.8 ps (limit 350)
  PASS  func clk_core skew 73.2 ps (limit 80)
  PASS  func clk_pkt insertion delay 321.2 ps (limit 350)
  PASS  func clk_pkt skew 77.2 ps (limit 80)
  PASS  func clk_ring skew 16.9 ps (limit 80)
  PASS  SLVT 3960 of 129591 cells (3.1%, limit 28%)
  FAIL  129591 instances (plan 136500 within 2%)

The routed tree reads ``clk_core`` 7.2 ps inside the limit, where the global-route estimate had read 350.0 ps. Every
clock target meets, also in capture and shift mode. The instance count is the one from which the plan is now
corrected (122,700 placed and 132,800 after the ECO, commits ``cddc72a`` and ``b325ca7``), and routing adds no cell.

The ECO rounds read the routed extraction at -46.7 ps of setup (TNS -214.9 ps) and -40.8 ps of hold.

=======================  ===========================  ==========================  ================================
Round                    Edits                        Route                       Slack on the next round's reading
=======================  ===========================  ==========================  ================================
First (``eco``)          2,833 cells added, 105       three attempts: DRT-1231    setup -30.0 ps (TNS -68.7 ps),
                         resized; the hold repair     at two pins after 8 min,    hold +4.2 ps
                         reported 1,072 buffers and   at a third after 21 min,
                         112 delay cells from         then clean in 21 min
                         -40.8 ps, the slew repair    (26.2 GB); 1 h 10 min in
                         28 buffers, the setup        all
                         repair 11
Second (``eco2``)        39 cells added, 72 resized   one attempt, 20 min         setup -2.0 ps (TNS -2.1 ps),
                                                      (25.9 GB); 39 min in all    hold +9.3 ps
=======================  ===========================  ==========================  ================================

The first round's setup repair stopped at -26.4 ps on its own estimates, on the ingress' start rule
(``u_ingress.s6_start_ready``), the path that r24f's placement had left at -14.8 ps; the second round met it on
estimates (+0.05 ps). The targeted third round then found every skew within its limit (``clk_core`` 57.2 ps and
``clk_pkt`` 76.6 ps on the ECO's own reading, so no early-sink buffer), gave 31 of the 32 setup endpoints under
5 ps a delay buffer at their clock pin (``u_ingress.s6_early0`` was left, its outgoing paths at 37.0 ps), 18
repeaters on wire-dominated nets, none beside a weak driver, and 16 hold cells: 65 cells and 50 nets routed again.

The third round's route took one attempt of 19 min (26.2 GB), and the round 44 min in all. The three rounds took
2 h 32 min, from 10:32 to 13:04 on a machine that ran nothing else beside them after r23's sign-off had ended.

``make check_targets CHECK_VARIANT=eco3`` on the third round's extraction passes every item::

  PASS  func clk_core insertion delay 322.5 ps (limit 350)
  PASS  func clk_core skew 57.9 ps (limit 80)
  PASS  func clk_pkt insertion delay 320.8 ps (limit 350)
  PASS  func clk_pkt skew 76.5 ps (limit 80)
  PASS  func clk_ring skew 16.8 ps (limit 80)
  PASS  shift clk_shift at the clk_pkt flops skew 76.5 ps (limit 80)
  PASS  SLVT 4161 of 132528 cells (3.1%, limit 28%)
  INFO  utilization 56.4% (cells 20241 um2 and macros 5314 um2 over a core of 45323 um2; 53% at the floorplan)
  PASS  132528 instances (plan 132800 within 2%)

Capture mode reads the same insertion and skew as func, and ``clk_shift`` in shift mode 57.9, 76.5, 16.8 and
0.4 ps of skew at the core, packet and ring flops and the clock-control chain. The latest ``clk_core`` sink moved
from 342.8 ps on the routed database to 321.7 ps after the first round (skew 57.0 ps, 132,424 instances). That
round's clock-slew step put a buffer before 11 sinks of ``clknet_leaf_410_core_clk_regs``, the leaf net whose sinks
were the latest on the global routes; the sinks of the routed database were not traced one by one.

The database after the third round (``make floorplan_picture``): cell density, the 19 macros, the OCCs and clock
roots, pin sides.

.. image:: r24_floorplan.png
   :alt: floorplan of run r24 after the third ECO round

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran in the clone at commit ``175b718`` (every stage hash matched, so it went
straight to the sign-off command), beside ``make views``. The command took 58 min, and gave::

  fail pending/*: nothing fails under the pending row recombiner:slack: remove the row
  fail pending/*: nothing fails under the pending row recombiner:electrical: remove the row
  figures: ... synth_cells=1.229e+05 die_area_um2=47219 core_area_um2=45323 cell_area_um2=20241 wire_length_um=8.1747e+05 power_mw=207.24 period_ns=0.8889 setup_slack_ns=0.003803 hold_slack_ns=0.003907 ...
  SIGNOFF FAIL recombiner (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, record

Every item of slack and electrical passed but the pending rows, which signoff/pending still carried from run r23:
setup +3.8 ps at SS in func and capture (``u_ingress.forward`` to ``u_ingress.s6_early0``, the one endpoint the third
round left), hold +3.9 ps at FF, slew at most 287.4 ps against 320 and capacitance at most 14.4 fF against 23.0.
Bench, coverage, mutants, equivalence, gate-level simulation, crossings, clocks, sdc, constrained, exceptions,
routing, drc, lvs, grid, ir (1.51% VDD, 1.58% VSS), power (207.2 mW) and faults pass. The record check wrote the
17 figures to the clone's ``runs/signoff.csv`` without comparing them; that row is not committed, since the run did
not sign the block off. signoff/pending is empty since, and ``make signoff`` has to be run again on that checkout
for the verdict.

The project's own checks in the same ``make signoff`` all pass; with them the target took 1 h 9 min.

===========================================  ==========================================================
Check                                        Result
===========================================  ==========================================================
OCC simulation                               pass, both OCCs, three seeds each
Four-state run                               pass: 2,749 core cycles checked
Scan shift simulation                        pass: 63 chains, 24,589 flops, 928 shift cycles
IR drop over the alignment array             1.23% VDD, 1.09% VSS (limit 3%)
``make check_targets``                       pass, every item (figures above)
``make crossing_bounds``                     pass: func and capture 41 bounded paths, worst 142.0 ps at
                                             SS; the flow's constraints 47, worst 1,253.4 ps
===========================================  ==========================================================

``make views`` built every hand-off view of the third round's database beside the sign-off (29 min), and ``make
liberty_compare`` read the 36 values without an external load equal to the block's own timing within 0.01 ps.

Second sign-off
---------------

With the two rows removed from signoff/pending, ``make signoff SIGNOFF_ARGS=--record`` ran again in the clone at
commit ``b89dcba``. Every stage hash matched, so the target went straight to the sign-off command on the same third
round's database, with nothing else on the machine. The command took 53 min and the whole target 1 h 3 min
(13.4 GB at most)::

  PASS  electrical   19 of 19 items passed, 1189 s
  PASS  slack        63 of 63 items passed, 1205 s
  PASS  routing      6 of 6 items passed, 2583 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: ... cell_area_um2=20241 wire_length_um=8.1747e+05 power_mw=207.24 period_ns=0.8889 setup_slack_ns=0.003803 hold_slack_ns=0.003907 ...
  SIGNOFF PASS recombiner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The figures are those of the first sign-off, since the database and the constraints did not change. Every own
script passed again: the OCC simulation, the four-state run (2,749 core cycles), the scan shift simulation (63 chains,
24,589 flops), the IR drop over the array (1.23% VDD, 1.09% VSS), ``make check_targets`` with the figures above, and
``make crossing_bounds`` (41 bounded paths in func and in capture, 47 under the flow's constraints). The record row
of ``runs/signoff.csv`` is committed as ``4b76e87``. Run r24 signs off release 1.2.

Release check
-------------

``signoff run signoff/recombiner.toml -D flow_build=build/flow --release --out build/signoff/release`` on the same
database, from a checkout of commit ``4b76e87`` with the specification's lock beside it, took 59 min 8 s (363 min of
CPU, 13.3 GB at most) beside a run of ``.ci/run`` on a clean clone::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  electrical   19 of 19 items passed, 1412 s
  PASS  slack        63 of 63 items passed, 1430 s
  PASS  routing      6 of 6 items passed, 2970 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       1 of 1 items passed, 558 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS recombiner: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check compared the run's figures with the row of ``runs/signoff.csv`` written by the second sign-off,
and every one held. Run r24 is release 1.2.
