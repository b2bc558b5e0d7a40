r12: the routed GDS through sign-off, and the tree trials t1 to t3
=================================================================

Run r12 took commit ``be294cc`` from an empty build folder on a new machine with ``make signoff
FLOW_BUILD=... SIGNOFF_ARGS=--record``. Synthesis, placement, the tree and routing repeat run r10 exactly (the same
netlist and the same thread counts), and the root buffers now stand in their row's orientation, so the final report
passed its supply check and wrote the GDS.

Flow
----

==========================================  ==============================  ========
Item                                        r12                             Target
==========================================  ==============================  ========
Setup after placement repair                -35.7 ps (TNS -0.38 ns)
Insertion and skew after the tree,          366.7, 78.9 ps                  350, 80
clk_core (placement parasitics)
Insertion and skew after the tree,          369.2, 109.6 ps                 350, 80
clk_pkt (placement parasitics)
Setup and hold after the tree's repair      -50.0 ps, -39.1 ps, 5,524
                                            hold buffers
Global route                                no overflow, 21.48%,
                                            1,013,905 um
Detailed route                              0 violations, 52 min at 12
                                            threads, 46.7 GB peak
Routed, flow extraction: clk_core           369.3, 110.6 ps                 350, 80
Routed, flow extraction: clk_pkt            333.2, 97.8 ps                  350, 80
Final report and GDS                        supplies connected, GDS written
==========================================  ==============================  ========

The ECO stage then stopped. Its repair took setup from -59.9 to -4.7 ps and hold from -68.1 to -35.5 ps in the
flow's view, with 2,021 cells, but its detailed route ended after seven minutes on a pin that the ECO had not
touched::

  [ERROR DRT-1231] Pin u_ring.packet_status_crossing.mirror\[32\]$_SDFFE_PN0P_/SE does not have access point
  Error: eco.tcl, 98 DRT-1231

so ``make signoff`` stopped ahead of the sign-off command.

Sign-off on the routed database
-------------------------------

``signoff run signoff/recombiner.toml -D flow_build=FOLDER -D variant=base -j 8 --record`` then ran on r12's final
database from the same checkout, in every mode and corner, in 43 minutes::

  SIGNOFF OPEN recombiner (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: lock,
  frozen, antenna, rebuilt, levels, faults, record

Every check passes but three. The lock check compared nothing, because the checkout that ran it had no locked copy of
the specification's limits beside it to compare with. drc, lvs, routing, grid, ir, power, gatesim, rtl, equiv, crossings, coverage, mutants
and the constraint checks pass on the GDS of the current RTL for the first time.

===========  ======  ==============================================================================================
Check        Result  Items
===========  ======  ==============================================================================================
slack        open    setup -59.9 ps at SS in func and capture (32 endpoints, the egress seconds counter); hold
                     -36.2 ps at FF in func and capture (659 endpoints, alignment read state into SI pins);
                     hold -67.5 ps at FF in shift (286 endpoints, ``scan_in[22]``)
clocks       open    7 of 24,264 clock pins at up to 61.9 ps of slew at TT against 60 ps
electrical   open    345 pins over 320 ps of slew at SS, the worst 512.7 ps (``place15678/A``)
ir           pass    1.92% on VDD and 1.76% on VSS with each SRAM at 2 mW, and the same over the alignment
                     array (``tests/ir/array_drop.py``)
power        pass    212.2 mW from the workload's activity
===========  ======  ==============================================================================================

Hold at the head of scan chain 22
---------------------------------

The worst shift path runs from ``scan_in[22]`` to the first flop of its chain. At FF its data reaches the flop at
225.8 ps, while the flop's clock arrives at 274.9 ps, 93 ps after the reference flop of the scan port, behind a
leaf buffer that takes 82.6 ps at the end of a long branch net. repair_timing put two buffers on the path and then
gave up (RSZ-0064) with the endpoint at -35.5 ps, and its worst hold stayed there through 1,600 further iterations
elsewhere.

Commit ``877f55b`` adds a round to the ECO after the repair: each endpoint still inside the hold margin whose setup
slack exceeds 100 ps gets one delay cell (``HB4xp67``) at its pin, until none is left. On r12's routed database with
its extraction, in a session of its own without routing, the repair and two such rounds (198 hold buffers, 41
delay cells) took the worst hold to +5.8 ps.

The ECO's detailed route
------------------------

The incremental route of the ECO stopped three times on the same pin: with the ECO of commit ``be294cc``; with
commit ``877f55b``, which also routed again the nets of every cell within 1 um of a changed cell (22,572 nets
against 1,959); and with commit ``9929398``, which legalized changed cells with a free site on each side. A trial
session of the ECO up to legalization then found no new, moved or resized cell within 4 um and two rows of that
flop, and its scan enable net unchanged, so neither change addressed the cause, which is not known. The fallback of
commit ``877f55b``, a route of every signal wire from the guides, got past the error but stalled: 63,440 violations
after its first iteration, 17,555 from its fifth to its 64th (7,722 shorts, 7,168 end-of-line keep-outs, 1,381
metal spacing, 807 end-of-line spacing, 306 cut spacing and 171 cut shorts). Yet on the database it wrote,
``signoff`` routing reads 0 violations and 0 shorts, and drc passes; the difference from the router's report is
not explained. Commit ``6556040`` keeps the fallback, so that the stage ends and ``signoff`` judges
the result, and the delay cells, and drops the padding and the neighbour rerouting. The ECO route stays open.

Sign-off on the ECO's database
------------------------------

``make signoff`` then ran the whole command on the ECO's database of r12 (the ECO of commit ``9929398``: repair,
198 hold buffers and 73 delay cells, 2,094 cells in all, and the stalled full reroute), from the same checkout:

==========================  ===============================================  ===============================================
Item                        Before the ECO (base)                            After the ECO
==========================  ===============================================  ===============================================
Setup at SS                 -59.9 ps, 32 endpoints                           -62.6 ps, 13 endpoints (egress seconds counter)
Hold at FF, func            -36.2 ps, 659 endpoints                          met
Hold at FF, shift           -67.5 ps, 286 endpoints                          met
Hold at FF, capture         -36.2 ps, 659 endpoints                          -4.9 ps, 2 endpoints (``ring_in_data[8]``)
Slew over 320 ps at SS      345 pins, worst 512.7 ps                         26 pins, worst 523.6 ps (``_147026_/A2``)
Clock pins over 60 ps       7, worst 61.9 ps                                 7, worst 62.1 ps
==========================  ===============================================  ===============================================

The verdict was ``SIGNOFF OPEN recombiner (not signed off): 24 passed; open: slack, clocks, electrical``, with
routing, drc, lvs and the rest passing as before. The project's own steps of ``make signoff`` followed: the OCC
simulation (both OCCs, three seeds each) and the four-state run (2,749 core cycles) pass; the scan shift
simulation passes through all 63 chains of the ECO's netlist (24,240 flops, 926 shift cycles); the drop over the
alignment array is 1.92% on VDD and 1.69% on VSS; and ``check_targets`` stopped because the ECO variant had no
``6_final.sdc``. Commit ``5c3819b`` copies it in the ECO's make recipe, and ``check_targets`` run by hand on the
ECO's database with that copy reads insertion 368.1 and 333.2 ps and skew 109.0 and 98.1 ps (the tree of r12),
SLVT 2.8% and 137,753 instances, and fails on the tree and the count.

The delay cells closed the shift hold at the head of scan chain 22. The setup figure that ``signoff`` reads on the
egress seconds counter is 58 ps worse than the -4.7 ps that the ECO's own repair reported.

Tree trials on r12's placement
------------------------------

Each trial copied r12's placed database into its own folder and ran the tree stage with changed tree scripts.

The probe of r12's tree found three causes. The tree builder gives the registers and the split clock gates a tree
each below the root net, and starts the register tree with a buffer that drives only the first level's buffer
beside it, 26 ps for nothing, which left the ungated flops' median 22 ps behind the gated ones' on clk_core. The
buffer of four macros of channels 3 and 7 hung from a loaded net reached at 128 ps of slew and came to 73 ps, not
the 62 ps estimated, so those macros were the latest sinks of clk_pkt (369.2 ps). The packet domain's reset
synchronizer hung on a net above the leaves and was its earliest sink, 39 ps ahead of the leaves' first percent.

======  ===========================================================  ==============  ==============  ==============
Trial   Change                                                       clk_core after  clk_pkt after   Global route
                                                                     the tree        the tree        (clk_core,
                                                                                                     clk_pkt)
======  ===========================================================  ==============  ==============  ==============
r12     none                                                         366.7, 78.9 ps  369.2, 109.6    not run (r10:
                                                                                     ps              384.4, 107.1;
                                                                                                     348.1, 98.4)
t1      register tree's twin buffer removed; each macro buffer       349.8, 71.4 ps  336.0, 59.4 ps  357.7, 88.4 ps;
        measured and moved twice; delay buffers on early flops                                       321.7, 53.0 ps
t2      t1, and each leaf whose flops pass 330 ps moved to a         stopped         stopped         not run
        nearer upper tree net
t3      t1, and each branch buffer with four or more leaves whose    351.7, 68.3 ps  336.0, 59.4 ps  332.2, 59.7 ps;
        flops pass 330 ps cloned, its leaves split by location                                       320.3, 51.5 ps
======  ===========================================================  ==============  ==============  ==============

t1 meets both limits on clk_pkt at global route and takes 27 ps of insertion and 19 ps of skew off clk_core, which
still misses by 7.7 and 8.4 ps. After the tree's repair it reads setup -54.2 ps and hold -35.6 ps, against -50.0
and -39.1 ps for r12. At global route the latest clk_core flops sit under seven leaf buffers of one branch net,
reached 44 ps after its driver, and the earliest sinks are alignment macros at 269 ps, whose buffers were placed by
placement parasitics. The flow took t1's change in commit ``6b9cbcb``.

t3 cloned six branch buffers, which drove 13 to 24 leaf buffers each. After the tree its latest clk_core flop is
1.9 ps later than t1's, but at global route
both clocks meet both limits with 18 and 30 ps of insertion to spare: clk_core 332.2 ps and 59.7 ps of skew,
clk_pkt 320.3 and 51.5 ps. After the tree's repair it reads setup -49.4 ps (TNS -0.25 ns) and hold -33.0 ps. The
flow took t3's change in commit ``d801c9f``. Global route in t1 and t3 ran at four and six threads, not the flow's
twelve.

t2 moved 31 leaves in its first round. The upper nets that took them grew slower, and its second round found 200
leaves late, up to 365.6 ps, so it was stopped and dropped.

Not run
-------

A flow run of commit ``d801c9f`` past global route was not started. ``check_targets`` ran on r12's final database
(the routed figures above, every cell in its row's orientation, SLVT 2.8%, 135,659 instances). The hand-off views
were not built from r12.
