r24: ABC's own script for every unit but the ingress, through global route
========================================================================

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

Not run
-------

Detailed route, the ECO rounds and sign-off of r24 did not fit in the session that ran it, and neither did the
correction of the plan's instance count.
