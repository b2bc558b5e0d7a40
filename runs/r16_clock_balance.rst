r16: clock balance by ECO, not kept
===================================

Run r16 tried to bring both fast clocks within the 80 ps skew target by ECO on run r15's routed database. Commit
``2c274ed`` added a clock-balance step to the ECO script and two more ECO rounds (``eco3`` from r15's ``eco2``,
then ``eco4``) that run it. The first two rounds are r15's: the step is off in them (window 0), so their stamps were
carried over from r15's folder by hand instead of rerunning them. ``make eco`` then ran rounds 3 and 4 only.

.. image:: r16_layout.png
   :alt: r16 after the fourth ECO round, M2 to M7

The step
--------

For each fast clock the floor is the latest sink behind the OCC less 74 ps. The highest clock nets whose sinks all
lie below the floor, and any leaf net whose earliest sink does, get BUFx4f delay buffers ahead of their driver
until the earliest sink reaches the floor, provided the net's latest sink stays 24 ps clear of the clock's latest.
A net already within 2 ps of the floor gets no buffer. The latest sinks are not moved, so insertion delay should
not grow. Two trials of the step were stopped before
routing and changed it:

- The first picked the highest net that could take the delay and put ``clknet_2_3_0_core_clk_regs`` (3,481 flops)
  24 ps later for the sake of the sine table's clock pin. Only nets whose sinks are all early, and leaf nets, are
  now chosen.
- The second read one buffer ahead of ``macro_clock_8`` as 43 ps and moved leaf nets that had no buffer of their
  own by up to 20 ps. A net whose pin moves is estimated, and the platform estimates clock wires at 51 ohm/um.
  The step now sets the clock wires to M5's resistance, as the tree was built, and counts each buffer's own stage
  delay.

Rounds
------

========================================  ==============================  ==============================
Item                                      Round 3 (``eco3``)              Round 4 (``eco4``)
========================================  ==============================  ==============================
Start (flow's view, extraction)           setup +0.06 ps, hold +8.75 ps   setup -19.03 ps, hold -18.88 ps
Latest sink, floor                        clk_core 341.0, 267.0 ps;       clk_core 341.0, 267.0 ps;
                                          clk_pkt 336.1, 262.1 ps         clk_pkt 345.9, 271.9 ps
Nets chosen, delay buffers                clk_core 1 (``macro_clock_8``,  clk_pkt 106, 53 buffers
                                          1 buffer, +24.0 ps); clk_pkt
                                          50, 49 buffers
Setup after repair (estimates)            -1.28 ps                        +0.06 ps
Hold repair                               83 buffers                      785 endpoints, mostly the
                                                                          alignment macros' write pins
Cells added, resized; nets rerouted       355, 37; 325                    908, 6; 785
Route                                     attempt 1: 0 violations, 25     attempt 1: 0 violations, 26
                                          min                             min
========================================  ==============================  ==============================

Target check on each round's database (flow extraction, SS)::

  eco3  PASS  func clk_core skew 72.3 ps (limit 80)      PASS  func clk_pkt insertion delay 345.9 ps (limit 350)
        FAIL  func clk_pkt skew 93.5 ps (limit 80)
  eco4  PASS  func clk_core skew 72.4 ps (limit 80)      FAIL  func clk_pkt insertion delay 351.6 ps (limit 350)
        FAIL  func clk_pkt skew 86.7 ps (limit 80)       FAIL  137774 instances (estimate 50000)

Round 4's database read -12.24 ps of setup with the flow's extraction, so ``signoff`` was not run on it.

Cause
-----

On ``clk_core`` the step did what was meant: one buffer ahead of the sine table's clock pin brought skew from 87.2
to 72.3 ps with insertion unchanged at 341.0 ps.

On ``clk_pkt`` the latest sinks did not stay where they were. The gated half of the tree under
``clknet_1_0_0_packet_clk`` came later in each round, because the router laid the trunk net above it again. At that
trunk's load ``clkbuf_1_0_0_packet_clk/A`` the arrival and slew read:

=========  ============  ==========
Database   Arrival       Slew
=========  ============  ==========
r15 eco2   152.4 ps      32.4 ps
eco3       171.2 ps      82.1 ps
eco4       174.6 ps      92.9 ps
=========  ============  ==========

None of that net's pins changed. The delay buffers sat beside tree buffers on its neighbours, and the detailed
router moves neighbouring wires, the clock trunks among them, when it routes the changed nets. About 3,000 gated
flops moved 20 to 25 ps later with it, the latest clk_pkt sink went from 336.1 to 345.9 and then 351.6 ps, and each
round's floor followed. Routing also left setup and hold misses of 12 to 19 ps that each round had to repair.

Outcome
-------

The ECO cannot hold the clock trunks while it routes, so clock balance of ``clk_pkt`` by ECO does not converge, and
its insertion delay fails. The rounds were taken out again and the flow returns to r15's two rounds, whose
database stays the signed-off one. Balancing belongs in the tree stage, where the macros' clock targets and the
gated branches are set before routing, and the whole tree is routed once. That needs the flow rerun from the tree
and was not started in this run.

Not run: ``signoff``, the project's own simulations and the hand-off views on either new round.
