r21: the five RTL mends and the new bounds, through global route
================================================================

Run r21 builds the present release from a fresh clone into an empty build folder: the RTL mends of commits
``a833e8a`` and ``212d5b1``, the bound of ``scan_en`` at the fast scan enables and the new target checks of commit
``c013973``, and the tree settings of commits ``439ca5c`` and later. Synthesis to placement ran at ``c013973``, the
tree stage at ``439ca5c`` after two stops of the regional roots described below, and global route at ``439ca5c``.
The run reached global route. Its placement misses setup by 252 ps on a Farrow path whose RTL did not change, and
its tree misses insertion on ``clk_core``, so detailed routing, the ECO rounds and ``make signoff`` were not run.

Bench
-----

Each of the five RTL defects has a test in the project's bench, and each test fails on the RTL of commit
``e157698``, before the mends, and passes on the present RTL. ``signoff run signoff/recombiner.toml --only
lock,design,bench -j 4`` on a copy of commit ``e157698`` with the present bench, model and cases:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - First failure on commit e157698
   * - ``skew_2us``
     - ``egress beat 3828 (group 11, beat 9 of it) matches no expected stream``. The later beats of the packet that
       ENABLE rose in were written to another channel, and the timeline after the first gap starts 256 samples
       later than in the model. Copies of the case with one gap each also fail, the gap of 100 ring cycles with
       DROPPED_PACKETS[1] and HOLES[1] at 1, and the gap of 200 with HOLES[1] at 1.
   * - ``start_rule``
     - ``ring read node 54 address 1c: got 0000 expected 0001 mask ffff at 6805.000 ns``, TIMELINE_STARTS after the
       first timeline, and the same after the second. Neither of the two starts.
   * - ``registers_table``
     - ``ring read node 56 address 12: got 510, expected 0 to 271 at 83785.000 ns``. ZERO_FILLED[2] reads 0x01FE,
       the new high byte with an old low byte, in 63 reads, and two reads go back (``got 436 after 510``).
   * - ``reset_packet``
     - ``686 egress beats between 20000.340 ns and 22500.680 ns, where none were due``. The returned start request
       starts the timeline.
   * - ``reset_core``
     - ``ing_tready high while a domain behind it is in reset at 4638.080 ns``, and at 9656.960 ns for the second
       reset.
   * - ``reset_ring``
     - ``ring read node 56 address 27: got 0001 expected 0000 mask ffff at 13005.000 ns``, HOLES[7]. ENABLE rises
       again inside a packet after the ring reset, and the rest of that packet leaves a hole. The earlier model
       allowed that read at 0 or 1.

Each mend was also taken back alone in a copy of the present RTL, and each copy failed only the run of its own
check (the ENABLE mend also ``reset_ring``). A copy that gates ``ing_tready`` with the core reset but leaves the
ingress's own acceptance as before failed ``reset_core`` with DROPPED_PACKETS[2] at 1, because the held beat was
taken twice. On the present RTL ``make bench`` passes the twelve runs in 24 s, and ``signoff --only
lock,design,bench,coverage,mutants -j 4`` passed in 7 min 12 s (28 of 30 and 18 of 20 mutants caught). The gate
netlists of the sign-off bench come from the flow and were not rebuilt, so gatesim was not run on the present RTL.

Checks
------

``flow/check_place.tcl`` now matches OpenROAD's singular line. On the global placement of commit ``e157698``, with
the two output delays of ``egr_tlast`` taken out of copies of the written and the project's constraints, the old
pattern passed while the report read the miss::

  Warning: There is 1 unconstrained endpoint.
  placement checks: all passed

and the new one fails::

  check: Warning: There is 1 unconstrained endpoint. (see .../3_check_setup.rpt)
  Error: check_place.tcl, 95 placement checks: 1 failed

The unchanged constraints pass it, and the early check passed on that placement (constrained, sdc, exceptions).

``make crossing_bounds`` on r21's global route reads 47 bounded paths under the flow's constraints and 41 under
func and capture, and all hold their bounds. The new bounds of ``scan_en``:

==================================  =========  ================  ================
Path                                Bound      Wire, SS          Wire, FF
==================================  =========  ================  ================
``scan_en`` at clk_core enables     2,400 ps   1,347.6 ps        854.0 ps
``scan_en`` at clk_pkt enables      3,500 ps   1,250.6 ps        782.0 ps
Worst bit of the Gray count of R    300 ps     146.0 ps          74.1 ps
==================================  =========  ================  ================

A copy of the constraints with the core bound at 6 ns of wire fails it::

  FAIL  scan_en at clk_core scan enables at slow bounded at 10000.00 ps, not 6400.00
  Error: crossing_bounds.tcl, 101 2 bounded crossing paths fail

``flow/check_targets.tcl`` now measures the ring domain on ``clk_ring`` and ``clk_shift`` in shift mode. Shift mode
first left 3,420 ``clk_core``, 3,481 ``clk_pkt`` and 553 ring flops without a clock arrival, because a clock gate
whose test enable is held at 1 passes no edge in OpenSTA. The OCC muxes are now set at their select pins with
``scan_en`` free, and every sink is timed. On r21's global route, with the balance:

==============================  =========  =============  ====================
Clock and sinks                 Skew       Latest sink    Result
==============================  =========  =============  ====================
``clk_core``, func and capture  82.7 ps    394.8 ps       both miss
``clk_pkt``, func and capture   66.1 ps    343.0 ps       pass
``clk_ring``, func              27.3 ps    208.6 ps       pass
``clk_shift``, core flops       82.7 ps    455.1 ps       skew misses
``clk_shift``, packet flops     66.1 ps    403.1 ps       pass
``clk_shift``, ring flops       27.3 ps    292.2 ps       pass
``clk_shift``, control chain    0.1 ps     388.5 ps       pass
==============================  =========  =============  ====================

In shift mode each domain's flops see ``clk_shift`` through the same tree as their functional clock, so its skew
follows that tree. On commit ``e157698``'s placement, which has no tree, the new checks fail (``clk_ring`` skew
221.7 ps, ``clk_shift`` at the ring flops 221.7 ps).

Placement
---------

The mends add 3,181 cells at synthesis (138,447 against 135,266 for commit ``e157698``), most of them the eight
40-bit comparisons of the start rule and the cut of the spare margin. Timing at placement changed far more than
that:

=============================  ==================  ==================
After placement repair         e157698 (base)      r21
=============================  ==================  ==================
Worst slack, ``clk_core``      -14.5 ps            -251.8 ps
Worst slack, ``clk_pkt``       0.0 ps              -169.5 ps
Worst path before repair       -170.6 ps           -441.4 ps
Cells after repair             128,244             134,690
=============================  ==================  ==================

The worst path of both ends at ``u_correction.farrow.component[1].interpolated[19]``, and the Farrow's RTL is the
same in both. In the base build its path holds 26 cells with 852.3 ps of arrival, in r21 a chain of 30 majority
gates with 1,079.2 ps. ABC maps the flat block in one pass, so a change anywhere can reshape the deepest paths of
another unit, which run r05 already showed. Each unit's logic, its cone of gates back from its flops, clock gates
and macros, is now given to ABC as a selection of its own, and the rest goes last (commit ``c5adcb6``). Two earlier
tries cut the cones into modules with ``submod``: the first selected nothing, because ``%cie`` does not expand from a
flop, and the second left 262 port bits undriven after flattening where the netlist aliases two wires
(``s1_seconds`` with ``s1_product``), so ``check -assert`` stopped synthesis. Trial r21f ran the per-unit mapping on
r21's RTL through placement:

=============================  ==================  ==================  ==================
Synthesis of r21's RTL         one pass (r21)      per unit (r21f)     e157698, one pass
=============================  ==================  ==================  ==================
Cells after synthesis          138,447             142,141             135,266
Synthesis time                 5 min 39 s          5 min 35 s          4 min 44 s (r20)
Worst slack before repair      -441.4 ps           -212.5 ps           -170.6 ps
Worst slack after repair       -251.8 ps           +2.4 ps, none       -14.5 ps
                                                   violating
Cells after placement          134,690             136,803             128,244
=============================  ==================  ==================  ==================

The worst path of r21f before repair ends at ``u_ingress.start_extra[3]``, the cut of the spare margin that the
start rule mend widened to a comparison per channel, and repair meets it.

Clock tree
----------

On the placement of commit ``e157698`` (a build identical to r20 at the tree stage, 362.9 and 371.7 ps) the latest
sinks of both clocks were the alignment bundle's crossing registers, placed on the far side of the array from their
domain: ``u_align_read.message`` at x = 22 to 25 um, where 587 flops of the read side's channel state also sit, and
``u_ingress.message_data`` at x = 158 to 163 um, 30 um from the ``clk_pkt`` root, which the tree reached through its
centre at (86, 63) and a last tree net of 74 um. Trials on r21's placement ran the tree stage alone (the tree
builder and the tree report, no repair):

======  ===========================================================  ==================  ==============
Trial   Change                                                       Latest, core, pkt   Skew
======  ===========================================================  ==================  ==============
r21a    split gates grouped in tens within 40 um (the flow)          357.0, 330.7 ps     75.0, 75.0 ps
r21b    r21a, each root split at x = 80 um (core) and 120 um          399.4, 385.5 ps     111.5, 153.9 ps
        (packet) into a west and an east tree
r21c    r21a with BUFx24 root and tree buffers                       383.1, 352.0 ps     81.7, 70.8 ps
r21d    r21a with flop clusters of 40                                371.6, 342.9 ps     90.8, 98.5 ps
r21e    r21a with the OCCs' gate and mux in SLVT                     347.7, 321.3 ps     75.0, 75.0 ps
======  ===========================================================  ==================  ==============

The regional split (r21b) left the west tree's box as tall as the block, so its trunk was no shorter, and both
halves lost the shared upper levels; it was taken out (commit ``439ca5c``). The flow keeps r21a and, from commit
``c677e77``, r21e's SLVT OCC cells. r21's own tree stage ran r21a and gave the same 357.0 and 330.7 ps.

Global route moved the core tree by about 40 ps. The balance read 293.4 to 416.2 ps on ``clk_core`` before its
first round and ended at::

  cts: clk_core on global routes after balance: 312.1 to 394.8 ps, skew 82.7 ps
  cts: clk_pkt on global routes after balance: 276.9 to 343.0 ps, skew 66.1 ps

The latest ``clk_core`` sinks (``u_align_read.channel_state`` near (93, 46)) take 52.6 ps of wire from the branch
buffer at (95, 11) to a cloned branch buffer at (67, 44), 61 um away, and 30.2 ps more from there to their leaf
buffer at (94, 52). Under placement estimates the same nets took 20 to 34 ps. The clone is placed at the centre of
its half of the leaf buffers, which here sends the path west and back east. The insertion miss of ``clk_core``
stays open with r21's figure.

Stage times
-----------

==========================  ============  ============  ==========================================
Stage                       Wall time     Peak memory   Notes
==========================  ============  ============  ==========================================
Synthesis                   5 min 39 s    1.4 GB
Floorplan                   1 min 18 s    1.4 GB
Global placement            7 min 29 s    2.1 GB
Placement repair            8 min 23 s    2.0 GB
Clock tree and its repair   30 min 26 s   3.9 GB        the repair ran to its iteration cap
Global route and balance    10 min 59 s   4.7 GB        12 threads
==========================  ============  ============  ==========================================

The picture shows r21 at global route: cell density, the 19 macros, the OCCs and clock roots, and the pin sides.

.. image:: r21_floorplan.png
   :alt: r21 at global route: cell density, the 19 macros, the OCCs and clock roots, pin sides

Not run
-------

Detailed route, fill, the ECO rounds, ``make signoff``, the views and the release check were not run on r21, so no
figure of a routed block comes from the present RTL. The stepped route still has not run to the end.
