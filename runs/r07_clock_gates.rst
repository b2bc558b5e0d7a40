r07: split clock gates, macro clock buffers, and the repair after global routing
================================================================================

Commit ``c6236c8`` was taken from an empty build folder through synthesis, placement, the clock tree with its
repair and global routing at 4 threads (global routing at 8). Its RTL is that of commit ``b3bdd79``. The run was
stopped in the hold repair that follows global routing, after 1.5 hours in it, so that run r08 could route.

Clock tree builds
-----------------

The tree stage was first run without its repair on the placed database of run r06 (``3_place.odb``, commit
``0b61e52``), each build from the same start at 4 threads. Figures are the report script's, at the slow corner with
5% OCV, placement parasitics and clock wires at M5's resistance, in functional mode, over the flop and macro clock
pins behind each OCC mux.

=====  ==========================================================================  ============  ============
Build  Change                                                                      clk_core      clk_pkt
                                                                                   insertion,    insertion,
                                                                                   skew (ps)     skew (ps)
=====  ==========================================================================  ============  ============
f1fd6  the tree of commit ``f1fd6aa``: one tree behind each clock gate, macro      429.2, 151.8  403.7, 129.7
       pins on the nearest leaves
t1     each clock gate split by location into copies of at most 20 flops within    380.8, 105.8  331.3, 56.2
       30 um, which drive their flops without a tree; the macro pins of each
       array channel on one buffer between them, fed from the net above the
       nearest leaf
t2     as t1, with a BUFx12f root buffer in place of BUFx6f                        377.4, 105.7  327.6, 56.2
t3     as t2, each macro buffer fed from the tree net whose arrival suits the      358.6, 86.9   328.6, 57.2
       flops beside it (20 ps allowed for the buffer)
t4     as t3, 62 ps allowed for the buffer and 10 ps ahead of the nearest flops    361.2, 127.5  329.5, 83.2
t6     as t3, with the split gates also taken off the clock and hung on the        452.5, 190.7  659.6, 445.6
       built tree by arrival
=====  ==========================================================================  ============  ============

Splitting the gates took the gated branches' own tree levels away, and the macro buffers took the array's clock pins
off leaves up to 41 um away. In t4 the macros were clocked 233 ps after the port, earlier than any flop, because
the target followed the earliest flop on the nearest leaf, and the skew grew. The flow took t3's structure with
the target at the mean of the nearest leaf's flops less 10 ps, no earlier than the tree's earliest flop (commit
``c6236c8``). In t6 many gates took the same upper nets with long wires, which loaded them, and it was dropped.

Figures of the run
------------------

==============================================  ==========================================  ====================
Item                                            r07                                         Target
==============================================  ==========================================  ====================
Cells after placement repair                    130,450, 19,568 um2, 0.3% SLVT
Setup after placement repair, clk_core          WNS -2.9 ps, TNS -18.5 ps
Clock gates                                     140, split into 818 copies
Insertion after the tree, clk_core, clk_pkt     350.7 ps, 331.7 ps                          350 ps
Skew after the tree, clk_core, clk_pkt          90.3 ps, 58.1 ps                            80 ps
Setup after the tree, before and after repair   -140.2 ps; -0.68 ps, TNS -0.73 ps
Hold after the tree's repair                    -48.3 ps, 8,719 hold buffers
Instances after the tree                        141,087 (143,685 in r06)                    about 50,000
Global route                                    no overflow, 22.4% of tracks, 1,061,115 um  no overflow
Setup after the repair at global route          -17.9 ps, 3 endpoints in the edge detector
Hold at global route, start of its repair       -78.9 ps, TNS -36.2 ns, 4,184 endpoints
Hold repair at global route, when stopped       -46.4 ps, TNS -2.7 ns, 6,500 more buffers
==============================================  ==========================================  ====================

Insertion and skew are from ``make check_targets`` on the tree's database. Slack is the flow's own, at the slow
and fast corners with placement or global-route parasitics.

Diagnosis
---------

The split gates and the macro buffers took clk_pkt within both limits and clk_core's insertion to within 0.7 ps.
The skew of clk_core came from gated flops: the tree builder balances the copies' clock pins as sinks of a tree of
their own, and behind the nearest copies the flops were clocked at 260 ps against 309 to 351 ps for the ungated
ones. A tree build on this run's placement with a BUFx2 in front of each copy that came early, one for each 18 ps
(156 buffers), gave 350.7 ps of insertion and 71.4 ps of skew on clk_core, with clk_pkt unchanged. That went into
the flow (commit ``739c840``).

The worst hold endpoints, before and after the tree's repair, were configuration and table registers of the core
domain loaded from the ring domain (``u_ring.table_access.table_write_data``). The flow times every mode in one
view, where clk_shift reaches both domains, so each crossing into a fast domain was also timed as a clk_shift path
to a D pin. Those flops see clk_shift only in shift, where scan_en selects their scan inputs, so nothing is
captured on such a path. The flow's constraints now drop hold from clk_shift on the D pins of the flops behind the
OCC muxes (commit ``ea9914c``), and the placement check in CI fails on any scan enable that is not driven from
scan_en through buffers. On the same placement the tree's repair then inserted 6,175 hold buffers in place of
8,719 (run r08).

The repair after global routing met its setup cap at -17.9 ps and then spent 1.5 hours on hold, in two rounds, with
the worst endpoint, a scan input of ``u_align_read.f2_channel[2]``, unchanged at -46.4 ps (5,471 buffers in the
first round, over 1,000 in the second). Runs r03 and r07 both lost over an hour there, so from commit ``487eee4``
that repair is skipped, and what the tree's repair leaves is for an ECO on the routed database.

Not run: detailed routing and everything after it.
