r13: the egress fix and the new tree through sign-off
=====================================================

Run r13 took commit ``7317d54`` from an empty build folder with ``make signoff FLOW_BUILD=... SIGNOFF_ARGS=--record``.
It carries four changes since run r12: the egress block time stepped one cycle after each beat (``4f08b9f``), the
ring ports timed against ``clk_shift`` in the flow's merged view (``8e0965d``), the ECO's detailed route in a process
of its own with retries on DRT-1231 (``b848bce``), clock sink clusters held to 40 um (``7317d54``), and the tree
scripts of trial t3 (``d801c9f``). The RTL change gives a new netlist, so placement differs from r12's and the
tree trials on r12's placement do not carry over figure for figure.

.. image:: r13_layout.png
   :alt: r13 after the ECO, M2 to M7

Flow
----

==========================================  ==============================  ==============================  ========
Item                                        r12                             r13                             Target
==========================================  ==============================  ==============================  ========
Insertion and skew after the tree,          366.7, 78.9 ps                  361.1, 77.5 ps                  350, 80
clk_core (placement parasitics)
Insertion and skew after the tree,          369.2, 109.6 ps                 329.9, 78.9 ps                  350, 80
clk_pkt (placement parasitics)
Setup and hold after the tree's repair      -50.0 ps, -39.1 ps              -59.1 ps, -62.7 ps
Global route                                no overflow, 21.48%             no overflow, 24.09%,
                                                                            1,120,027 um
Detailed route                              0 violations, 52 min            0 violations, 52 min at 12
                                                                            threads, 47.2 GB peak
Routed, flow extraction: clk_core           369.3, 110.6 ps                 363.8, 95.8 ps                  350, 80
Routed, flow extraction: clk_pkt            333.2, 97.8 ps                  347.8, 117.8 ps                 350, 80
Setup at the ECO's start (flow's view)      -59.9 ps, TNS -0.42 ns          -513.6 ps, TNS -15.6 ns
Instances after the tree                    135,659                         135,059                         50,000
==========================================  ==============================  ==============================  ========

Both clocks improved after the tree, and ``clk_pkt`` met both limits there, but routing added 18 to 39 ps of skew
and ``clk_core`` still misses insertion by 13.8 ps. The trial t3 figures at global route (332.2 and 320.3 ps) were
not reached on this placement.

Setup at the ECO's start was -513.6 ps, against -59.9 in r12. The worst paths end on long nets that no repair
sized after they were made::

  2   77.8594  177.9346   95.3863 1090.0208 v _128119_/Y (AND2x2_ASAP7_75t_L)
               1905.9200  639.0041 1729.0248 v _234920__split_1/ENA (ICGx2_ASAP7_75t_SL)

``_128119_`` sits at x = 63 um and drives the enables of two split clock gates at 146 and 170 um. The clock gates
are split by location in the tree stage, after the placement's repair_design, and the tree's repair runs only
repair_timing, so an enable net that the split stretches across the die keeps its driver. A second such net
(``place15186``, a BUFx5 with 21 loads over 60 um) costs 744 ps on one load. The ECO's repair_design and
repair_timing took setup back to -53.4 ps in the flow's view, but these nets are the cause of most of the
electrical misses below. The fix, a repair_design after the split in the tree stage, is not yet run.

ECO
---

The ECO repaired 211 slew and 3 capacitance violations (108 buffers), setup from -459.7 to -53.4 ps (136
instances resized, 8 cloned), and hold at 1,162 endpoints (1,416 hold buffers and 132 delay cells), 1,664 cells in
all, and destroyed the wires of 1,674 nets. Its route then ran in attempts, each reading the globally routed
database afresh:

=======  ==========================================================  =================================
Attempt  Result                                                      Pins cleared before it
=======  ==========================================================  =================================
1        DRT-1231 on ``u_align_read.channel_state[1370]/SE`` in      none
         the 0th iteration, after 5 minutes
2        DRT-1231 on ``u_ring.packet_status_crossing.mirror[45]/SI``  1
         and ``u_correction.edge_detector.a0c0_multiplier.carry[8]/SE``
         in the 2nd iteration (550 violations left)
3        0 violations after 27 minutes, 45.5 GB peak                  3
=======  ==========================================================  =================================

Every pin named is a scan pin of a flop that the ECO did not touch, and each net routed once its wires were cleared.
Commit ``b135d6e`` makes a fourth attempt clear every signal wire; r13 did not need it, and it has not been run.

Sign-off
--------

``make signoff`` then ran ``signoff`` in every mode and corner on the ECO's database in 37 minutes::

  SIGNOFF OPEN recombiner (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: lock,
  frozen, antenna, rebuilt, levels, faults, record

The lock check compared nothing, because the checkout that ran it had no locked copy of the specification's limits
beside it.

===========  ======  ==============================================================================================
Check        Result  Items
===========  ======  ==============================================================================================
slack        open    setup -94.6 ps at SS in func and capture (69 endpoints, the Farrow's
                     ``component[0].horner_second``, which the ECO read at -53.4 ps); hold -14.2 ps at SS, -19.3
                     ps at TT and -19.2 ps at FF in func and capture (up to 175 endpoints), -8.8 and -15.9 ps in
                     shift, all at ingress ports (``ing_tdata`` into ``u_ingress.s0_data``)
clocks       open    1 of 24,328 clock pins at 66.2 ps of slew at TT against 60 ps
                     (``u_align_read.f2_channel[2]``), against 7 pins at up to 62.1 ps in r12
electrical   open    287 pins over 320 ps of slew at SS, the worst 2.105 ns (``wire2149/A``)
ir           pass    2.24% on VDD and 1.64% on VSS with each SRAM at 2 mW, the same over the alignment array
power        pass    213.1 mW from the workload's activity
===========  ======  ==============================================================================================

The egress seconds counter, r12's worst setup path, no longer appears. The project's own scripts: OCC simulation
(both OCCs, three seeds each), the four-state run (2,749 core cycles) and the scan shift simulation through all 63
chains (24,304 flops) of the ECO's netlist pass. The target check on the ECO's database reads insertion 363.9 and
348.3 ps, skew 96.0 and 117.5 ps, SLVT 2.9%, utilization 56.9% and 136,723 instances, and fails on insertion of
``clk_core``, both skews and the instance count.

Hold at the ingress ports
-------------------------

The ECO read the base run's written SDC, whose port delays name the reference pins chosen before routing. For the
ingress inputs that was ``u_ingress.pending_first[7]/CLK``; sign-off takes the pin nearest the routed tree's mean
arrival, ``u_ingress.message_data[419]/CLK``, whose clock comes earlier. The ECO therefore saw these paths met with
the 10 ps margin while sign-off misses them by up to 19.2 ps. Commit ``b22ba1a`` makes the ECO load the extraction
first and read the project's flow SDC with the tree marked built, so the reference pins are chosen on the routed
tree. Its ECO on a copy of r13's routed database (run r13e, from commit ``b22ba1a``) found 1,331 hold endpoints
against 1,162 here and repaired them to the margin in the flow's view, with 2,272 cells. Its first route attempt
was then killed by the kernel for memory after two minutes (make reported error 137), because a target check and
the floorplan check ran beside the router, so r13e has no routed database and no sign-off figures.

Electrical
----------

The worst pin, ``wire2149/A``, is a BUFx12f that the ECO's repair_design placed 100 um from its driver, a BUFx3 at
x = 64 um. The repair ran with no parasitics for the nets it makes (EST-0027, wire load models in their place), so
it chose a repeater at the far end. The other misses sit on long nets of the same kind, among them the split clock
gates' enables. Neither fix (a repair_design after the split in the tree stage, and estimated parasitics for the
ECO's new nets) has been run.

Scan chain length
-----------------

The egress change added 64 flops on ``clk_core``, and chain 3 came out with 401 flops, against at most 400. The
floorplan and scan check fails on it at global placement; ``make signoff`` does not run that check, so r13 went on.
The chain's 400 flops were all first stages of crossings, and the stitch had appended the next flop that was not.
Commit ``09a1146`` trades the chain's last flop for it instead. On r13's netlist at global placement every chain
then holds at most 400 flops and the check passes.

Not run or not checked
----------------------

The hand-off views were built from this ECO database with ``make views`` (13 minutes), and the picture above is
drawn from their GDS, but no top-level timing was run against them. The t3 tree on r13's own placement at global route was not
measured, because the flow does not report it and the router needed the memory.
