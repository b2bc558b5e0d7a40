r20: release 1.2 from a fresh clone, through global route
=========================================================

Run r20 builds release 1.2 from a fresh clone into an empty build folder, at the pinned thread counts (4 for
synthesis to the tree, 12 for global and detailed routing). Release 1.2 changes the constraints, so every stage from
the first one that reads them ran again. The clone was made at commit ``0e3cf57`` and took each later commit by
``git pull`` between stages. Synthesis ran there, with the same inputs as at release 1.2's commits, and every stage
from reading the netlist into the database on ran at commit ``9203921``. The run reached global route. There the new placement gave a clock tree
that misses the insertion limit by 34 and 51 ps, so detailed routing, the ECO rounds and ``make signoff`` were not
run. Trials on the tree and measurements of the detailed router's memory on the same database followed.

Constraints
-----------

Each bit of the Gray count of R is now bounded at 300 ps from its launching flop to its first synchronizer flop,
and so is the start request (``constraints/crossings.tcl``, commits ``cbd8fa7`` and ``9203921``). The top bit of
the Gray count is launched by ``u_align_read.position[39]``, because synthesis keeps one flop for it and
``position_gray[39]``. Each end must match exactly one flop or the constraints stop, which was seen on the first
try with bit 39::

  Error: 1_2_yosys.sdc, 1 crossing bound: u_align_read.position_gray[39]$* matches 0 cells, not one

The flow's constraints also bound ``test_mode`` and ``scan_en`` to the first flop of each OCC mode synchronizer at
5 ns with their 4 ns input delay (commit ``1a9a0db``). A copy whose pattern named a missing stage stopped with
``OCC mode synchronizers: 2 data pins found, not 4``.

The early check on the placed database first failed the loop's exception for want of a reason right at it::

  fail reasons: 1 of 33 exceptions have no reason (a comment of three words or more right above or after it,
  or -comment): set_max_delay at constraints/crossings.tcl:23 from constraints/crossings.tcl:22

The reason was moved into the loop (commit ``9203921``), and the early check then passed (exceptions, constrained
and sdc). The flow was restarted from the synthesized netlist for each of the three changes.

``flow/crossing_bounds.tcl`` reads each bounded path from the timing report under func, capture and the flow's
constraints, and fails when the ``max_delay`` line is not the bound or the slack is negative. On the tree stage's
database (placement estimates) it passes with the worst bit at 168.1 ps (SS) and 86.5 ps (FF). A copy of the
constraints with bit 17 loosened to 1280 ps fails it::

  FAIL  gray[17] at slow bounded at 1280.00 ps, not 300.00
  FAIL  gray[17] at fast bounded at 1280.00 ps, not 300.00

Stage times
-----------

==========================  ============  ============  ==========================================
Stage                       Wall time     Peak memory   Notes
==========================  ============  ============  ==========================================
Synthesis                   4 min 44 s    0.7 GB        Yosys and ABC, canonicalize included
Netlist into the database   23 s          0.9 GB        reads the constraints
Floorplan                   1 min 24 s    1.4 GB
Global placement            8 min 50 s    2.1 GB
Placement repair            7 min 34 s    2.0 GB
Clock tree and its repair   18 min 23 s   3.7 GB        repair 5 min 12 s
Global route and balance    12 min 12 s   4.7 GB
==========================  ============  ============  ==========================================

The wall times are from ``/usr/bin/time`` around each ``make`` target, and the peak is the largest process. The
synthesis time is the flow's own log line. Stages after global route were not run.

Clock tree on the new placement
-------------------------------

Timing-driven placement weights nets by their slack, so the new bounds changed the whole placement, and with it the
tree. The tree stage read::

  clk_core   16417      362.9      267.9       95.0       26.1  u_align_read.message\[92\]$_DFFE_PP_/CLK
  clk_pkt     6040      371.7      262.2      109.5       26.4  u_ingress.message_data\[266\]$_DFFE_PP_/CLK

against 347.9 and 345.6 ps in run r17, and the balance on the flow's global routes ended at::

  cts: clk_core on global routes after balance: 302.0 to 384.3 ps, skew 82.2 ps
  cts: clk_pkt on global routes after balance: 333.6 to 401.5 ps, skew 68.0 ps

against 361.6 and 342.9 ps in run r17b. Of the ``clk_pkt`` sinks, 2,448 of 6,040 come after 350 ps.

The latest sinks of both clocks sit behind split clock gates. The gates are the macro sinks of the tree builder,
clustered in fours within 84 um, its default. On the latest ``clk_core`` path the stage from the buffer of the last
tree net (``clknet_3_2_0_core_clk``, 21 pins) at (86, 73) to a cluster buffer at (30, 27) takes 111 ps, 85 ps of
it on the wire, and the last ``clk_pkt`` tree nets of 18 and 10 pins over about 100 um take 69 and 73 ps of wire.

======  ===============================================  ==========================  ======================
Trial   Change of the tree stage                         Tree stage, latest          Global route after
                                                         ``clk_core``, ``clk_pkt``   balance
======  ===============================================  ==========================  ======================
r20     as release 1.1                                   362.9, 371.7 ps             384.3, 401.5 ps
r20t1   buffers every 50 um on the tree's segments       404.1, 460.1 ps             not run
r20t2   gates clustered in tens within 40 um             346.1, 330.9 ps             356.6, 435.4 ps
r20t3   gates clustered in fours within 30 um            351.0, 372.0 ps             not run to the end
r20t4   r20t2, with the tree's nets on M5 to M7 at       as r20t2                    357.9, 399.0 ps
        global route
r20t5   r20t4, with flops clustered in twenties within   342.7, 328.8 ps             414.6, 370.9 ps
        30 um
r20t6   r20t4, with flops clustered in thirties within   348.9, 330.3 ps             373.4, 355.6 ps
        30 um
======  ===============================================  ==========================  ======================

Trial r20t2 shortens the last tree nets, and ``clk_core`` came within 6.6 ps of the limit at global route. Its
``clk_pkt`` lost that gain at global route on one net: the root net from the OCC's buffer at (134, 3) to the two
subtree roots at (86, 62) and (75, 85) took 372 um of guides for 142 um of bounding box and 84.8 ps, against
43.9 ps in r20. Its guides climb north to y = 120 um, cross east and come down at x = 146 um, around the alignment
array. The tree's nets above the leaves route on M6 and M7 only, and GCells on the direct path over the array and
in front of the OCCs read 7 or 8 of their 9 tracks used on those layers, against 16% and 3% over the whole block.
The macros' obstructions close M1 to M4, so the signals that cross the array are the likely users, which was not
traced. Placement estimates cannot see the detour, and the balance starts from it at global route.

Trial r20t4 took r20t2's tree and let the tree's nets route on M5 to M7 at global route (a trial hook, not committed).
Balanced, it read 291.1 to 357.9 ps on ``clk_core`` and 329.8 to 399.0 ps on ``clk_pkt``. The wider layer range
removed r20t2's detour of the root net (``clk_pkt`` 400.8 ps before balance, against 484.6 ps in r20t2), but the latest
``clk_pkt`` sinks stayed near 400 ps. They are ungated flops behind leaf buffers near (140, 70), which one last
tree net of the register tree (``clknet_3_5_0_packet_clk_regs``, 10 pins, 101 um of bounding box from (92, 38))
reaches with 104 ps of wire. Trials r20t5 and r20t6 held the register clusters to 30 um. Their trees were the best
at the tree stage, but global route moved the latest sinks by 40 to 70 ps and in different directions: r20t5 lost
``clk_core`` (414.6 ps) and r20t6 came within 5.6 ps on ``clk_pkt`` and 23.4 ps on ``clk_core``. The trunk routes of
global routing, not the clustering, now decide the outcome, so the next step is to give the tree's upper nets a
route that global routing cannot lengthen. The tree stays open: no trial met 350 ps on both clocks, and none of the
trial settings is in the flow.

Detailed route memory
---------------------

The router builds a worker for every tile of 7 x 7 GCells (GCell 0.57 um, ``GCELLGRID X 0 DO 464 STEP 570``) and
runs the tiles in four checkerboard groups. A worker keeps its design-rule checker, a copy of every shape in its
tile and a fixed 2 um halo, until the whole group has been written back, and in the first two passes every tile is
set up. The halos of one group therefore cover the die once more. This was read in the router's source
(``FlexDR::optimizationFlow``, ``FlexDRWorker::cleanup``), and no option of the installed build changes the group,
the halo or the cleanup. Only the stepped mode (``-single_step_dr`` with ``drt::step_dr``) takes another tile
size.

Each run below started from this run's ``5_1_grt.odb`` after pin access and track assignment (4.5 GB), with the
memory lines of the router's own log:

==========================  ==============  ==============  ==============  ======================================
Pass                        Stock, 12       Stock, 6        Tiles of 14,    Notes
                            threads         threads         12 threads
==========================  ==============  ==============  ==============  ======================================
First pass at 10%           15.0 GB         13.9 GB         11.3 GB
First pass at 20%           27.0 GB         25.7 GB         17.1 GB         within the first group
First pass at 30%           33.3 GB         32.2 GB         19.8 GB         first group written back
First pass, peak            44.2 GB         stopped         24.7 GB         49,249 and 31,700 violations
Second pass, peak           47.0 GB                         27.1 GB         5,505 and 5,459 violations
Third pass, peak                                            27.1 GB         5,258 violations
Fourth pass (tiles of 7),                                   32.0 GB         182 violations; process peak 32.8 GB
peak
==========================  ==============  ==============  ==============  ======================================

Memory grows by about 12 GB from 10% to 20% of the first pass at both thread counts, while the first group's
workers accumulate, and half the threads saved 1.2 GB. The thread count is therefore not the lever. Tiles of 14
GCells (offsets 0, -4 and -9 in the trial) in the three passes that rip up every net cut the peak of those passes
from 47.0 to 27.1 GB. The fourth pass, on the router's own tiles of 7, then sets up every tile that holds a
violation, and with 5,258 of them it peaked at 32.0 GB. The stock run at 12 threads left 0.8 GB of memory
available at its worst, and swap was not touched.

The flow now routes in steps (``flow/route_steps.tcl``, commit ``e587eff``): the first three passes on tiles of 14
GCells and the rest as the router's own schedule, which was read from the same source. The stepped route cannot see
the congestion flag that lets the router widen its later tiles, so those passes keep their tiles. The first pass
also ran faster (19 min 23 s against 22 min 38 s) with fewer violations, but the trial runs shared the machine with
tree trials, so the times are not a measurement. The stepped route has not yet run to the end on a database of the
flow, so its violation count, its time and its effect on timing are open.

Mutant 14
---------

The sign-off configuration now plants mutant 14's loss of a stage in the ingress' synchronizer of
``timeline_waiting`` and ``timeline_epoch`` as a fault (``tests/faults/lost_synchronizer_stage.patch``, commit
``66d7e4c``). ``make fault_netlist`` synthesizes the copy with the flow's synthesis and puts the netlist where
sign-off reads the final database. ``signoff run --only crossings,faults`` on this run's synthesized netlist took
10 min 7 s, and the fault was caught::

  PASS  faults       1 of 1 items passed, 456 s
  caught by crossings:synchroniser/u_align_read.position_gray: u_align_read.timeline_epoch to
  u_ingress.u_state_sync.stage[0][0]: stage 1 of 2 (u_ingress.u_state_sync.stage[0][0]) must feed one flip-flop
  of its own clock and nothing else, and feeds u_ingress.earliest_valid, u_ingress.epoch_last, u_ingress.epoch_seen
  and 46 more

A bench assertion on the synchronizer's depth was tried first and dropped: the design check refuses a bench that
reaches inside the design (``bench/inside``), and the mutant check simulates a flattened netlist in which no
synchronizer module remains. The bench's mutant figures are unchanged (27 of 30 and 18 of 20).

The picture shows the global route of r20: cell density, the 19 macros, the OCCs and clock roots, and the pin sides.

.. image:: r20_floorplan.png
   :alt: r20 at global route: cell density, the 19 macros, the OCCs and clock roots, pin sides

Not run
-------

Detailed route, fill, the ECO rounds, ``make signoff``, the views and the release check were not run on release
1.2, so no figure of the routed block comes from it, and release 1.2 is not signed off. The flow's stages after
global route are unchanged apart from the stepped route, and rerun once the tree meets its limits.
