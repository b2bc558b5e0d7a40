r08: first detailed route
=========================

Commit ``487eee4`` was taken from an empty build folder through synthesis, placement and the clock tree with its
repair at 4 threads, and through global and detailed routing at 12. Its RTL is that of commit ``b3bdd79``. Against
run r07 it drops hold from clk_shift on the fast-domain flops' D pins in the flow's view, delays the split clock
gates that come early, and skips the repair after global routing. Synthesis gave r07's netlist but for its source
path attributes, and placement a database byte for byte equal to r07's, since the constraint change bears only on
hold.

.. image:: r08_place.png

Detailed placement, density in grey and macros in green.

.. image:: r08_layout.png

The routed layout, M2 to M7, from ``flow/layout_picture.py``.

Figures
-------

==============================================  ==========================================  ====================
Item                                            r08                                         Target
==============================================  ==========================================  ====================
Cells after placement repair                    130,450, 19,568 um2, 0.3% SLVT
Setup after placement repair, clk_core          WNS -2.9 ps, TNS -18.5 ps
Delay buffers before early clock gates          156 on clk_core, none on clk_pkt
Insertion after the tree, clk_core, clk_pkt     350.7 ps, 331.7 ps                          350 ps
Skew after the tree, clk_core, clk_pkt          71.4 ps, 58.1 ps                            80 ps
Setup after the tree's repair                   -0.68 ps, TNS -0.73 ps
Hold after the tree's repair                    -33.6 ps, 6,175 hold buffers (r07: 8,719)
SLVT after the tree                             2,561 of 138,699 cells (1.8%)               28% at most
Utilization after the tree                      56.6% (cells and macros over the core)      53% at start
Instances after the tree                        138,699                                     about 50,000
Global route                                    no overflow, 22.3% of tracks, 1,058,977 um  no overflow
Route violations, iterations 0 to 6             46,505, 4,773, 3,093, 52, 4, 4, 0           0
Detailed route time and memory                  1 h 49 min at 12 threads, 46.4 GB peak
Wire length and vias after routing              820,327 um, 1,462,417 vias
GDS                                             written, with 171,802 filler cells
Scan shift on the routed netlist                63 chains, 24,224 flops: pass
==============================================  ==========================================  ====================

Insertion, skew, SLVT, utilization and instances are from ``make check_targets`` on the tree's database, with
placement parasitics and clock wires at M5's resistance. Slack is the flow's own, at the slow and fast corners.

Instances
---------

The tree's database holds 24,248 flops, 82,080 logic cells, 24,168 buffers and inverters from synthesis and
repair, 6,175 hold buffers, 2,028 clock cells (tree buffers, split clock gates, macro and delay buffers) and the 19
macros, besides 7,064 taps. The flops alone are half the plan's estimate of 50,000 instances, so the count cannot
come near it without a smaller design. TAPS is already 24, the shortest accepted.

Detailed routing
----------------

Detailed routing converged in seven iterations with no violation. Its peak of 46.4 GB at 12 threads left under
1 GB of the machine's 47 GB free, so a 16 GB swap file was added on the machine while it ran; none of it was
used. The flow's own static analysis in the final report gave a worst drop of 53.5 mV (8.49%) on VDD with its
default sources; sign-off's ir check, with the SRAMs at 2 mW and the block's own supply pins as sources, is the
figure that counts, and it had not finished (below).

Sign-off checks
---------------

With the GDS written, ``signoff run`` was started on this run's folder (``-D flow_build``) in six groups at once,
each with its own ``--out``, together with ``make check_targets`` on the final database and ``make views``. The
record was written while they ran. These are the results that had come in:

==========  ======  ===============================================================================
Check       Result  Items
==========  ======  ===============================================================================
placement   pass    4 of 4
macros      pass    15 of 15
grid        pass    7 of 7
antenna     n/a     the kit has no antenna rules
size        pass    2 of 2
equiv       pass    6 of 6, compared with scan_en at 0
structure   fail    4 of 6: 35 constant outputs and 32 unread inputs not listed under ``[[allow]]``
crossings   pass    13 of 13
lvs         pass    7 of 7
gatesim     fail    0 of 22: every bench run fails on the synthesized netlist from the first random
                    start and from all ones, and the workload on the final netlist from every start
==========  ======  ===============================================================================

Not run or not finished when this was written: routing, drc, rtl, power, ir and the timing group (corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions), as well as ``check_targets`` and the views. Setup and hold with extracted parasitics are
therefore not yet known for this run; the flow's last figures are the tree's (-0.68 ps and -33.6 ps).

The gatesim failure is the most serious result. The same runs pass on the RTL, and they fail on the synthesized
netlist before layout, so the cause lies in state that the RTL simulation starts at a known value and the gate
netlist does not, such as a register without reset that the output depends on. It has not been diagnosed yet.

