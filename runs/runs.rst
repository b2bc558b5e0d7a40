Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner with 5% OCV and the
specification's uncertainty, from the flow's own timing, not from ``signoff``. Area is the standard-cell area
without taps, fill and decap.

======  ===========  ======================  ============  ============  ============  =========  =======  ========  ======================
Run     Commit       Stage reached           WNS clk_core  TNS clk_core  WNS clk_pkt   Hold       DRC      Overflow  Cells, cell area
======  ===========  ======================  ============  ============  ============  =========  =======  ========  ======================
r01     f89868c      placement, trial tree   -392.9 ps     -169.9 ns     -111.0 ps     not run    not run  not run   145,318, 20,351 um2
r02     a3c530b      global placement,       -284.3 ps     -191.3 ns     not recorded  not run    not run  not run   136,047, 18,343 um2
                     repair stopped
r02b    12:31 tree   placement, repair,      -281.9 ps     -99.0 ns      +2.3 ps       not run    not run  not run   137,282, not recorded
                     trial tree
r02c    r02b place   five tree builds        not timed     not timed     not timed     not run    not run  not run   tree cells only
r03     449bc60,     global route, after     -127.1 ps     -21.6 ns      in the WNS    -63.7      not run  0         154,503 after the tree
        9a745c9      the tree's repair       (all groups)  (all groups)                ps
r04     f439311      placement repair        +0.2 ps       0             in the WNS    not run    not run  not run   130,237, 20,591 um2 at
                                             (all groups)                                                            global placement
r04     f439311      the tree's repair       -0.13 ps      -0.26 ps      in the WNS    -83.5      not run  not run   150,489 after the tree
                                             (all groups)  (all groups)                ps
r05     f439311,     placement repair        +1.9 ps       0             in the WNS    not run    not run  not run   135,194, 21,216 um2 at
        per-unit                             (all groups)                                                            global placement
        ABC
r06     0b61e52,     the tree's repair       -1.0 ps       -3.6 ps       in the WNS    -89.9      not run  not run   143,685 after the tree
        929cb0b                              (all groups)  (all groups)                ps
r07     c6236c8      global route, stopped   -17.9 ps      -38.9 ps      in the WNS    -46.4      not run  0         141,087 after the tree
                     in its hold repair      (all groups)  (all groups)                ps
r08     487eee4      detailed route and      -0.68 ps      -0.73 ps      in the WNS    -33.6      0 (DRT)  0         138,699 after the tree
                     GDS; tree figures here  (all groups)  (all groups)                ps
r09     500c8ce      global route; detailed  -80.7 ps      -4.36 ns      in the WNS    -32.5      running  0         135,791 after the tree
                     route running; tree     (all groups)  (all groups)                ps
                     figures here
r10     6ea1955      detailed route; final   -50.0 ps      -0.24 ns      in the WNS    -39.1      0 (DRT)  0         135,659 after the tree
                     report stopped (root    (all groups)  (all groups)                ps
                     buffers' orientation);
                     tree figures here
r12     be294cc      GDS, ECO (9929398) and  -50.0 ps      -0.24 ns      in the WNS    -39.1      0 (DRT)  0         135,659 after the tree,
                     make signoff: SIGNOFF   (all groups)  (all groups)                ps                            137,753 after the ECO
                     OPEN; tree's figures
r13     7317d54      GDS, ECO and make       -59.1 ps      -0.38 ns      in the WNS    -62.7      0 (DRT)  0         135,059 after the tree,
                     signoff: SIGNOFF OPEN;  (all groups)  (all groups)                ps                            136,723 after the ECO
                     tree figures here
r13e    b22ba1a      ECO's repair on r13's   -513.6 ps at  -15.6 ns at   in the WNS    -65.0      not run  not run   2,272 cells added by
        (ECO only)   database; route killed  the start     the start                   ps at                         the ECO
                     for memory                                                        start
r14     ecab574      GDS, ECO and make       -29.9 ps      -0.25 ns      in the WNS    -45.2      0 (DRT)  0         134,665 routed,
                     signoff: SIGNOFF OPEN;  (all groups)  (all groups)                ps                            136,486 after the ECO
                     tree figures here
r15     6a74911,     two ECO rounds and      -0.07 ps      -0.07 ps      in the WNS    +0.76      0 (DRT)  0         136,511 after the
        33b2f54      make signoff: SIGNOFF   (round 1,     (round 1,                   ps                            second round
                     PASS; ECO figures here  routed)       routed)
r16     2c274ed      ECO rounds 3 and 4      -12.24 ps     not recorded  in the WNS    -18.9      0 (DRT)  0         137,774 after the
        (ECO only)   with clock balance,     (round 4,                                 ps at                         fourth round
                     not kept                routed)                                   start
                                                                                       of
                                                                                       round 4
r17a    9a191c1      detailed route and      -97.1 ps at   not recorded  in the WNS    -45.2      0 (DRT)  0         134,665 after the tree
        (fresh       GDS; balance stage of   the stage's                               ps                            and its repair
        build)       its own, not kept       own route                                 (tree)
r17b    25fecc1      detailed route and      -28.1 ps      not recorded  in the WNS    -45.2      0 (DRT)  0         135,662 routed
                     GDS; balance after the  (routed, all                              ps
                     flow's global route     groups)                                   (tree)
r18     defc9e1,     two ECO rounds on       -3.1 ps       -8.6 ps       in the WNS    +7.7       0 (DRT)  0         139,027 after the
        a26dc54      r17b, make signoff:     (signoff,     (signoff)                   ps                            second round
                     SIGNOFF FAIL            second                                    (signoff)
                                             round)
r19     c2385c3      third, targeted ECO     +5.0 ps       0             in the WNS    +8.7 ps    0 (DRT)  0         139,170 after the
                     round on r18; make      (signoff,     (signoff)                   (signoff)                     third round
                     signoff and signoff     third round)
                     --release: SIGNOFF
                     PASS
r20     9203921      global route of a       -48.6 ps      not recorded  in the WNS    not        not run  0         143,960 at global
        (fresh       fresh build with the    (all groups,                              recorded                      route
        build)       bounds of release 1.2;  balanced)
                     tree misses insertion
t1      6b9cbcb      global route; tree on   -54.2 ps      -0.27 ns      in the WNS    -35.6      not run  0         134,603 at global
        (tree only)  r12's placement         (all groups)  (all groups)                ps                            route
t3      d801c9f      global route; tree on   -49.4 ps      -0.25 ns      in the WNS    -33.0      not run  0         134,179 at global
        (tree only)  r12's placement         (all groups)  (all groups)                ps                            route
r21     c013973,     global route of a       -251.8 ps     -38.8 ns      -169.5 ps     not        not run  0         142,637 at global
        439ca5c      fresh build with the    (placement    (placement    (placement    recorded                      route
        (fresh       RTL mends; setup and    repair)       repair)       repair)
        build)       clk_core insertion
                     miss
r22     c5adcb6      global route of a       -0.17 ps      not recorded  in the WNS    -74.8 ps   not run  0         136,803 after
        (fresh       fresh build with        (the tree's   (all groups)  (all groups)  (the                          placement
        build)       per-unit mapping;       repair)                                   tree's
                     clk_core insertion                                                repair)
                     381.3 ps
r22b    dde8bc4      r22's tree routed       -56.8 ps      not recorded  in the WNS    not        not run  0         144,198 at global
                     again on M6 and M7;     (global                                   recorded                      route
                     clk_core insertion      route, all
                     358.5 ps                groups)
r23     4356134      detailed route and      +5.0 ps       0             in the WNS    +7.9 ps    0 (DRT)  0         147,498 after the
        (r22b's      three ECO rounds;       (signoff,     (signoff,     (all groups)  (signoff)                     third ECO round,
        global       make signoff FAIL on    SS, all       all groups)                                               21,532 um2
        route)       slew (7 pins) and the   groups,
                     record                  third round)
r24e    4356134      placement; ABC's own    0.0 ps        0.0 ps        -198.9 ps     not run    not run  not run   120,568, 18,879 um2
        (synthesis   script on every unit;   (placement    (placement    (placement                                  after placement
        trial)       utilization 0.518       repair)       repair)       repair)
r24f    4356134      placement; the ingress  -2.9 ps       -6.2 ps       -14.8 ps      not run    not run  not run   122,687, 19,067 um2
        (synthesis   on the speed script;    (placement    (placement    (placement                                  after placement
        trial)       utilization 0.521       repair)       repair)       repair)
r24     c2e5e43      global route of a       -61.83 ps     not recorded  in the WNS    -41.79 ps  not run  0         129,591 at global
        (fresh       fresh build; clk_core   (global                                   (the                          route
        build)       insertion 350.0 ps      route, all                                tree's
                                             groups)                                   repair)
r24     175b718      detailed route and      +3.8 ps       0             in the WNS    +3.9 ps    0        0         132,528 after the
        (ECO         three ECO rounds;       (signoff,     (signoff,     (all groups)  (signoff,                     third ECO round,
        scripts of   make signoff FAIL       SS, all       all groups)                 FF)                           20,241 um2
        071fc53)     only on two stale       groups,
                     pending rows            third round)
r24     b89dcba      make signoff again,     +3.8 ps       0             in the WNS    +3.9 ps    0        0         132,528 after the
        (same        pending list empty,     (signoff)     (signoff)                   (signoff)                     third ECO round
        database)    and signoff --release:
                     SIGNOFF PASS
======  ===========  ======================  ============  ============  ============  =========  =======  ========  ======================

Records: :doc:`r01_first_placement`, :doc:`r02_retimed_placement` (r02 and r02b), :doc:`r02c_clock_tree`,
:doc:`r03_first_full_pass`, :doc:`r04_retimed_correction` (r04 and r05), :doc:`r06_chain_order`,
:doc:`r07_clock_gates`, :doc:`r08_first_route`, :doc:`r08_signoff` (the whole sign-off run on r08 and the clock
trials g2 and c1), :doc:`r09_clock_layers` (r09 and trial r09b),
:doc:`r10_farrow_stage`, :doc:`r12_signoff` (r12 and the tree trials t1 to t3), :doc:`r13_signoff`, :doc:`r14_signoff`, :doc:`r15_signoff`,
:doc:`r16_clock_balance`, :doc:`r17_tree_balance` (r17a and r17b), :doc:`r18_closing`, :doc:`r19_targeted_eco`,
:doc:`r20_release_1_2` (r20 with the tree trials r20t1 to r20t4 and the route memory trials),
:doc:`r21_mends_through_global_route` (r21 with the tree trials r21a to r21e and the synthesis trial r21f),
:doc:`r22_per_unit_mapping` (r22 and r22b), :doc:`r23_route_and_eco`,
:doc:`r24_area_recovery` (r24 and the synthesis trials r24a to r24h).
