r14: enable repair, estimated ECO nets and routed port references through sign-off
================================================================================

Run r14 took commit ``ecab574`` through ``make signoff FLOW_BUILD=... SIGNOFF_ARGS=--record`` from a checkout with
the specification's locked limits beside it, so the lock check ran. Synthesis and placement were built from commit
``d0ae560`` in the same folder a few minutes earlier, and ``ecab574`` changes none of their inputs, so ``make``
reused them by their hashes. The run carries four changes since run r13:

- the ECO reads the project's SDC on the routed tree, so that port reference pins are those that sign-off takes
  (``b22ba1a``),
- the stitch holds every chain to 400 flops (``09a1146``),
- the repair after the clock gate split keeps 30% of the slew limit and 20% of the capacitance limit in hand, and
  the early-flop step counts gated flops in the latest arrival (``ecab574``),
- the ECO sets placement as the parasitics source after reading the extraction, so that the nets which its repair
  makes or changes are estimated rather than timed without wire (``ecab574``).

.. image:: r14_layout.png
   :alt: r14 after the ECO, M2 to M7

Flow
----

==========================================  ==============================  ==============================  ========
Item                                        r13                             r14                             Target
==========================================  ==============================  ==============================  ========
Insertion and skew after the tree,          361.1, 77.5 ps                  347.9, 72.6 ps                  350, 80
clk_core (placement parasitics)
Insertion and skew after the tree,          329.9, 78.9 ps                  345.6, 103.7 ps                 350, 80
clk_pkt (placement parasitics)
Setup and hold after the tree's repair      -59.1 ps, -62.7 ps              -29.9 ps, -45.2 ps
Global route                                no overflow, 24.09%,            no overflow, 22.93%,
                                            1,120,027 um                    1,071,341 um, 7 min
Detailed route                              0 violations, 52 min            0 violations, 57 min at 12
                                                                            threads, 47.2 GB peak
Routed, flow extraction: clk_core           363.8, 95.8 ps                  360.8, 107.1 ps                 350, 80
Routed, flow extraction: clk_pkt            347.8, 117.8 ps                 334.1, 112.9 ps                 350, 80
Setup at the ECO's start (flow's view)      -513.6 ps, TNS -15.6 ns         -30.2 ps, TNS -1.30 ns
Hold at the ECO's start (flow's view)       -65.0 ps (r13e)                 -48.1 ps
Instances, routed before the ECO            135,059 after the tree          134,665                         50,000
==========================================  ==============================  ==============================  ========

The margin on the enable repair removed the long enable nets that dominated r13's routed setup, which now starts
the ECO at -30.2 ps instead of -513.6 ps. ``clk_core`` met both tree limits on placement estimates, but routing
again moved its sinks apart, to 360.8 ps and 107.1 ps of skew, as in r13. A likely cause, not yet measured, is that the tree
is sized with M5's resistance on every clock net while its trunk routes on M6 and M7 and its leaves on M2 and M3,
so that sinks close to the root arrive earlier than estimated and those at the end of long leaves later.

On ``clk_pkt`` the tree stage gave 375 delay buffers to early flops, now that gated flops count in the latest
arrival, and the earliest sinks are then the alignment macros' write clocks (241.9 ps for
``u_align_buffer.u_bank1_ch7.macro/wclk``, against a target of 257.7 ps for its group). The macros' clock target
is set before the delay buffers and does not yet follow the skew window.

ECO
---

The ECO repaired 59 slew violations (55 buffers), setup from -30.2 to -16.5 ps in the flow's view (8 buffers, 49
cells resized, 45 of them to a lower threshold voltage, 61 pin swaps), and hold at 1,216 endpoints (892 hold
buffers and 66 delay cells), 1,821 cells in all, and destroyed the wires of 1,867 nets. Its route ran in attempts:

=======  ==========================================================  ==============================
Attempt  Result                                                      Pins cleared before it
=======  ==========================================================  ==============================
1        DRT-1231 on ``u_correction.nco.memory_data[2]/D`` in the     none
         2nd iteration, after about 20 minutes
2        DRT-1231 on ``u_align_read.message[361]/D``, also in the     1
         2nd iteration
3        0 violations, 23 minutes of detailed routing, 45.2 GB peak   2
=======  ==========================================================  ==============================

Sign-off
--------

``signoff`` ran in every mode and corner on the ECO's database in 36 minutes::

  SIGNOFF OPEN recombiner (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen,
  antenna, rebuilt, levels, faults, record

The lock check passed on both files.

===========  ======  ==============================================================================================
Check        Result  Items
===========  ======  ==============================================================================================
slack        open    setup -10.8 ps at SS in func and capture (7 of 52,008 endpoints,
                     ``u_correction.rotator.real_split[0]`` to ``corrected_sample[13]``, TNS -20.2 ps), hold -1.3
                     ps at FF in shift at one endpoint (``ing_tuser[1]`` to ``u_ingress.s0_user[1]``), and hold
                     in func and capture met at every corner
clocks       open    45 of 24,328 clock pins over 60 ps of slew at TT, the worst 149.1 ps
                     (``u_align_buffer.buffer_sample[27]/CLK``)
electrical   open    9 pins over 320 ps of slew at SS and 10 at FF, the worst 393.0 ps at FF
                     (``_234902__split_18/SE``)
ir           pass    2.03% on VDD and 1.74% on VSS with each SRAM at 2 mW
power        pass    213.3 mW from the workload's activity
===========  ======  ==============================================================================================

The port hold misses of r13 are gone in func and capture, as the cause found there predicted. The one shift
endpoint left misses by 1.3 ps at FF, below the flow's 10 ps margin in its own view.

The electrical misses are all on one test-enable net of the split clock gates (``net22083``, a BUFx24 repeater that
drives 18 gates' SE pins and two further repeaters) and its continuation. The flow's own extraction of the ECO's
database reads the same pins at up to 393.0 ps, so the ECO's repair_design either left them or made them. Its log does
not name them, and which of the two happened was not traced.

The clock slew misses come from leaf nets such as ``clknet_leaf_403_core_clk_regs``, a BUFx16f with 21 sinks and
22.1 fF of wire, whose last sink reads 153.9 ps at SS in the flow's view of the base database. They are a property of
the tree, not of the ECO (151.4 ps after it). Run r13 had one such pin at 66.2 ps.

The project's own scripts: the OCC simulation (both OCCs, three seeds each), the four-state run (2,749 core cycles),
the scan shift simulation through all 63 chains (24,304 flops, the longest 400) and the IR drop over the alignment
array (2.03% and 1.74%) pass. The target check on the ECO's database reads insertion 361.4 and 336.5 ps, skew 107.5
and 114.4 ps, SLVT 3.1%, utilization 56.9% and 136,486 instances, and fails on insertion of ``clk_core``, both skews
and the instance count.

===================================  ==============================  ==============================
Sign-off figure                      r13                             r14
===================================  ==============================  ==============================
Setup                                -94.6 ps, 69 endpoints          -10.8 ps, 7 endpoints
Hold                                 -19.3 ps, up to 175 endpoints   -1.3 ps, 1 endpoint (shift)
Slew pins over the limit (SS)        287, worst 2.105 ns             9, worst 383.5 ps
Clock pins over 60 ps at TT          1, 66.2 ps                      45, 149.1 ps
Longest scan chain                   401 flops                       400 flops
===================================  ==============================  ==============================

Not run or not checked
----------------------

A second ECO round was tried on this database with the same script, without routing. Its view of the
extraction matched sign-off's setup exactly (-10.81 ps, TNS -20.22 ps), and its repair_design fixed 8 slew
violations with 3 buffers, but repair_timing then stopped with GRT-0703 (no routing segment connects to a pin
position) in the incremental global route, so that round has no result and no database. The
clock leaf nets need the tree stage. The floorplan and scan check was not run on this run's global placement
(``make signoff`` does not run it), and the chain lengths above come from the scan map and the shift simulation.
The hand-off views were rebuilt from this ECO database with ``make views``, and no top-level timing was run
against them.
