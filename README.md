# Wideband recombiner

The wideband recombiner joins eight timestamp-aligned VITA-49 channels into one wideband stream with a
2x-oversampled synthesis filter bank. It is a hardened block of the digital-IF gateway chip (four of them, one for
each 50G port), implemented flat in ASAP7 at 1.125 GHz with 19 SRAM macros, in three modes: func, shift and capture.
Channel samples arrive on a 64-bit AXI4-Stream bus on `clk_pkt`, are aligned in a 512-sample buffer for each
channel, corrected for fractional delay and phase by a phase-continuity loop, and recombined by an 8-point IFFT and
a polyphase filter into 562.5 MS/s complex samples on `clk_core`. A register ring on `clk_ring` configures it.

![floorplan of run r19 after the third ECO round (commit c2385c3): cell density, the 19 macros, the OCCs and clock roots, pin sides](runs/r19_floorplan.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in
[doc/interface.rst](doc/interface.rst), the design review in [doc/design_review.rst](doc/design_review.rst), the
test plan in [doc/verification.rst](doc/verification.rst), the test modes in [doc/test_modes.rst](doc/test_modes.rst)
and the hand-off views in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.1 (tag `v1.1`, run r19) is **signed off** with the constraints of its release. `make signoff
SIGNOFF_ARGS=--record` on r19 (runs/r19_targeted_eco.rst, flow scripts and constraints of commit fb743b1) gave
SIGNOFF PASS in func, shift and capture, with 28 checks passing and every own script passing, and `signoff run
--release` on the same database gave SIGNOFF PASS with 29 checks. The figures in the tables below are r19's unless a
row names another run.

**Release 1.2 is in progress and not signed off.** It carries the bounds of the alignment crossings (each bit of
the Gray count of R and the start request at 300 ps, `test_mode` and `scan_en` at the OCC mode synchronizers at
1 ns of wire, doc/design_review.rst rows C1 and C6) and now also five RTL mends, the bound of `scan_en` at the fast
scan enables, skew targets for `clk_ring` and `clk_shift`, and a placement check that catches one unconstrained
endpoint. Run r21 (runs/r21_mends_through_global_route.rst) missed setup by 251.8 ps after placement, on a Farrow
path that one ABC pass over the flat block had reshaped though its RTL did not change, so synthesis maps each unit
alone since commit c5adcb6 (run r22, runs/r22_per_unit_mapping.rst).

Run r23 (runs/r23_route_and_eco.rst) took r22's tree, routed globally on M6 and M7 (r22b, commit dde8bc4), through
the stepped detailed route (70 min, 32.7 GB, no violation), fill, GDS and the three ECO rounds, with the flow of
commit 4356134 and the third round of commit 1a26bd8. It is the first routed database of the present RTL.
Sign-off on its second ECO round's database (`signoff run -D variant=eco2`) gave SIGNOFF FAIL with 26 checks
passing: hold meets in every mode and corner (+4.3 ps), and lvs, drc, routing, crossings, clocks, equivalence,
gate-level simulation, power and IR pass, but setup misses by 9.0 ps at SS on the ingress' start rule (5 endpoints)
and slew by up to 179 ps at 10 pins on one 226 um net. The faults check fails there only because the variant was
overridden (the planted netlist goes to the third round's place), and the record check compares with release
1.1's figures. The OCC simulation, the four-state run, the scan shift simulation through all 63 chains, the
array's IR drop (1.35% VDD, 1.04% VSS) and `make crossing_bounds` pass on it. `make check_targets` on it reads
`clk_core` insertion 350.6 ps, skew 80.4 ps on `clk_core` and 84.0 ps on `clk_pkt`. The third, targeted round is written for each of these misses, but
its route stopped twice on DRT-1231 and had not ended when the session that ran it closed, so r23 is not signed
off and `make signoff` has not run as one command on the present RTL.

Run r24 (runs/r24_area_recovery.rst), a fresh clone of commit c2e5e43, gives every unit but the ingress ABC's own
script, which brings the utilization at the floorplan from r22's 54.7% back into the specification's band (52.1%)
and the instances at global route from 144,198 to 129,591. It reached global route with `clk_core` at the
insertion limit (350.0 ps after the balance, skew 68.9 ps) and setup at -61.8 ps on global routes. Its detailed
route, ECO rounds and sign-off have not run, so the present flow has no routed database yet. signoff/pending lists
each miss.

The RTL is complete at full size with all 19 macros and every bench run passes. **RTL freeze** is declared at
commit b3bdd79. The RTL changes since, each with its reason:

| Commit | Change | Reason |
|---|---|---|
| cbfccac | `ing_tready`, `egr_tvalid` and `ring_out_valid` gated with their domains' synchronized resets | gate-level simulation from a random start found them high for the first edges after power-up |
| 6ea1955 | the Farrow's last product sum registered ahead of its saturation | run r09 missed setup there by 110.9 ps (correction latency 15 to 16 cycles, loop lengths unchanged) |
| 4f08b9f | the egress block time stepped in the cycle after each beat | run r12 missed setup by 62.6 ps on the egress seconds counter; the egress output is unchanged |
| a833e8a, 212d5b1 | the rest of a packet ignored after a beat ignored while ENABLE is 0; the start rule and the spare margin's cut over the present segments of the enabled channels; every 16-bit status register in one word of its crossing; the core's message and start receivers masked four cycles after a packet reset; `ing_tready` and the ingress's acceptance gated by the core reset | five defects, each with a bench test that fails on commit e157698 and passes now (runs/r21_mends_through_global_route.rst) |

Closed:

- Every unit of the plan in RTL, with the project's own models of the three macros.
- Bench: the twelve runs pass on the present RTL, bit-exact against the model, and the workload meets both
  throughput goals (`make bench`, commit 35642ff). Each of the five RTL defects mended in commits a833e8a and 212d5b1
  has a test that fails on commit e157698 (runs/r21_mends_through_global_route.rst).
- Coverage and mutants pass, and both run in CI. On the present RTL coverage reached 98.1% of the lines and 96.7% of
  the branches, and the mutant check caught 28 of 30, 18 of 20 in control logic; every survivor (10, 14, 97, 98) is
  named in [doc/verification.rst](doc/verification.rst), with the bench case that was extended or the reason it is
  equivalent. Survivor 14, a lost synchronizer stage, cannot be seen at the ports.
  It is planted as a fault in the sign-off configuration, and the crossings check fails on it
  (`tests/faults/lost_synchronizer_stage.patch`, seen in run r20).
- Release 1.1: `signoff run --release` on r19's database gave SIGNOFF PASS, 29 checks, lock and record among them
  (43 min 56 s), and `make signoff` on r19 gave SIGNOFF PASS with 28 checks: bench, gatesim, equiv, crossings,
  clocks, corners, slack and electrical in every mode and corner, routing, drc, lvs, grid, ir and power.
- Crossings: every crossing figure that a document states or a budget uses was checked against what the
  constraints bound (doc/design_review.rst, rows C1 to C7). The alignment budget now leaves 506.39 samples in the
  worst channel order with the two 300 ps bounds, and would leave 506.17 without them. `make crossing_bounds`
  (in `make signoff`) reads each bounded path's bound and delay at both corners, and it failed on a copy with one
  bit loosened to 1280 ps (r20). It also reads `scan_en` at the scan enables of each fast domain against its new
  bound (2.4 ns of wire in the core domain, 3.5 ns in the packet domain, below three fast periods), and failed on a
  copy with the core bound at 6 ns (r21). On r21's global route the worst bit of the Gray count took 146.0 ps and
  `scan_en` 1,347.6 ps at SS; the figures of a signed-off database are still to come.
- Placement check: one unconstrained endpoint now fails it; the earlier pattern let OpenROAD's singular line pass
  (shown on a copy of the constraints, r21).
- Skew of every domain: `make check_targets` holds `clk_ring` in func and `clk_shift` in shift mode at each
  domain's flops to 80 ps, beside the fast clocks (r21 at global route: 27.3 ps on `clk_ring`; `clk_shift` follows
  each domain's own tree).
- OCC simulation, the four-state run and the scan shift simulation through all 63 chains pass on r19.
- The outline is fixed at RTL freeze: core 260.658 x 173.88 um, die 47,219.1 um2 against the specification's goal
  of at most 47,220 um2, held by the floorplan check (r17).
- Constraints for func, shift and capture: sdc, constrained and exceptions pass in every mode, in the early check on
  r20's placed database with the release 1.2 bounds.
- CI: passed on a clean clone of commit 1a26bd8 (the synthesis of commit c2e5e43) with an empty HOME in 29 min 15 s,
  beside r23's third ECO round and a sign-off run on the same machine; the flow through global placement ended after
  22 min 25 s. Unloaded, it took 20 min 9 s on commit ab44cf1, 9 s over its 20-minute aim.
- Flow through global placement in CI, with its checks of unconstrained endpoints, unmatched constraints, macro
  legality, supplies, scan enables, floorplan, pin sides, macro orientation, regions and scan chains.
- Detailed routing memory: the router keeps each worker of a checkerboard group with its checker's copy of its tile
  and a 2 um halo until the group is written back, so the thread count is not the lever (6 threads saved 1.2 GB of
  47.0 GB). The flow now routes the passes that set up every tile on tiles of 14 GCells, which held the first four
  passes to 32.0 GB at 12 threads on r20's global route. On r22b's global route it ran to the end in five passes and
  70 min with no violation, the router at 32.7 GB at 12 threads (r23).
- Hand-off views of r19's final database from `make views` (release 1.1), listed in
  [doc/integration.rst](doc/integration.rst).

Open:

| Item | Figure | Cause or state |
|---|---|---|
| Setup, slew, clock insertion and skew of r23 | setup -9.0 ps at SS (5 endpoints), slew 499 ps at 10 pins of one net (`signoff` on the second ECO round); `clk_core` insertion 350.6 ps, skew 80.4 ps on `clk_core` and 84.0 ps on `clk_pkt` (`make check_targets`) | the targeted third round gives each a fix (delay buffers at the clock pins of the start rule's endpoints, a repeater on the net, buffers before early sinks), but its route stopped twice on DRT-1231 and was cut off by the session's end; the latest `clk_core` sinks sit behind split gates already at ICGx4 in SLVT |
| Instances | 147,402 on r23's second ECO round; 129,591 at global route in r24, against the plan's 136,500 within 2% | r23 carries the mends (3,181 cells at synthesis) and the per-unit speed mapping (3,694 more); commit c2e5e43 takes about 14,000 off; the plan is to be corrected unit by unit from r24's routed count |
| Routed database of the present flow | r24 (commit c2e5e43) reached global route: setup -61.8 ps on global routes, `clk_core` insertion 350.0 ps after the balance | detailed route, the ECO rounds, `make signoff`, the views and the release check of r24 have not run; r23, the routed database of the present RTL, was synthesized before commit c2e5e43 |
| Bounded crossing paths on a signed-off database | r23's second ECO round: the 41 bounded paths of func and capture hold their bounds, worst 158.8 ps at SS, and the 47 of the flow's constraints, `scan_en` worst at 1,394.5 ps | the figures of a signed-off database are still to come; the alignment budget takes the measured figures then |
| Timing views at an external load | clock-to-output 0.35 to 3.79 ps below the block's own timing at 5.76 fF (`scan_out[0]` the most), r19 views | the model lumps the port net's capacitance at its driver and leaves out the wire resistance in front of the load; the top should add about 4 ps or time such ports flat |
| Surviving mutants | 10 and 14 of the 30 drawn from all modules, 97 and 98 of the 20 drawn from control logic (present RTL, `signoff --only lock,design,bench,coverage,mutants -j 4`) | each listed in doc/verification.rst with its argument; three are argued equivalent, and 14 is caught by the crossings check as a fault, not by the bench |

A clean `make signoff` rebuilds every stage from the committed files. Run r20's stages took 54 min from an empty build
folder to global route, at most 4.7 GB (4 threads to the tree, 12 for routing). From r17 to r19 the later stages took
about 1 h for detailed route, 1 h to 3 h for each of the three ECO rounds (most of it in their routes, which
peaked at 46 to 47 GB with the router's own tiles) and 48 min for sign-off, about 8 h in all; detailed route and the
ECO routes now take the stepped route, which took 70 min and 32.7 GB on r23, whose first two ECO rounds took 1 h
27 min and 1 h 9 min (26.7 GB). Each stage keeps the hash of its
inputs' content, so `make signoff` after an interrupted session redoes the stage that was cut short and those whose
inputs changed, whatever the file dates.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, `clk_core` and `clk_pkt` | 1.125 GHz and 781.25 MHz, SS 0.63 V 100 C, 5% OCV, 25 and 35 ps | met, worst +5.0 ps at SS in func and capture (`signoff`); -3.1 ps in r18 before the third ECO round; on the present RTL -9.0 ps at SS in func and capture, 5 endpoints (r23, second ECO round) | runs r19, r23 |
| Hold | met, at SS and FF | met in every mode and corner, worst +8.7 ps at FF (`signoff`); on the present RTL met, worst +4.3 ps (r23, second ECO round) | runs r19, r23 |
| Channel samples into the core | 1000 per 1000 core cycles | 1000 | bench workload (r19 `signoff`) |
| Wideband samples out | 500 per 1000 core cycles | 500 | bench workload (r19 `signoff`) |
| Skew absorbed by the alignment buffer | 3.6 us (506.25 samples) | 506.39 samples in the worst channel order (budget); bench run `skew_3p6us` passes | alignment document |
| Phase path of the loop | at most 24 cycles | 24 cycles | correction document |
| Insertion delay, fast clocks | at most 350 ps | 346.2 ps `clk_core`, 335.0 ps `clk_pkt`, func and capture, flow extraction; on the present RTL 350.6 ps `clk_core` (a miss) and 330.0 ps `clk_pkt` after r23's second ECO round, 350.0 ps at r24's global route | runs r19, r23, r24 |
| Skew per domain | at most 80 ps | 64.6 ps `clk_core`, 74.7 ps `clk_pkt`, func and capture, flow extraction (r19, where `clk_ring` and `clk_shift` were not measured); on the present RTL at global route 73.4 ps `clk_core`, 67.7 ps `clk_pkt`, 16.8 ps `clk_ring`, and `clk_shift` in shift mode 73.4, 67.7, 16.8 and 0.2 ps at the core, packet and ring flops and the clock-control chain (r22b); after r23's second ECO round 80.4 ps `clk_core` and 84.0 ps `clk_pkt` (misses), 17.3 ps `clk_ring` | runs r19, r22b, r23 |
| SLVT share | at most 28% | 3.8% | run r19 |
| Utilization | 53% at start | 52.8% after global placement (r08), 57.3% after the third ECO round (r19); on the present RTL and flow 52.1% at the floorplan and 53.8% after global placement (r24) | runs r08, r19, r24 |
| Scan chains | at most 400 flops, no mixed domains | 62 chains of 376 to 400 flops, one domain each, and the clock-control chain; the shift simulation passes through all 63 | run r19 |
| Instances | 136,500 routed and 128,200 placed, within 2% (the plan corrected unit by unit from the customer's estimate of about 50,000) | 139,170 after the third ECO round (r19), 139,027 after the second ECO round (r18), 128,219 after placement with repair (r17); 147,402 after r23's second ECO round and 129,591 at r24's global route, both outside the band | runs r17, r18, r19, r23, r24 |
| Routing | no overflow, no violation | global route: no overflow; detailed route: 0 violations, and 0 after each ECO round; `signoff` routing and drc pass; r23: no violation after the stepped route and after the first two ECO rounds, `signoff` routing and drc pass | runs r17b, r19, r23 |
| Static IR drop | at most 3% a rail, SRAMs at 2 mW | 2.28% VDD, 1.89% VSS (`signoff` ir and the array script); r23's second ECO round 1.35% VDD, 1.04% VSS | runs r19, r23 |
| Power | | 214.4 mW from the workload's activity (`signoff` power) | runs r19, r23 |; 213.8 mW on r23's second ECO round
| LVS | `signoff` | pass | run r19 |

## Release 1.1

Release 1.1 is tagged `v1.1` on the commit that records it. Its database is the closing run r19: run r18's
database (a fresh clone built to the routed database r17b, then two ECO rounds) taken through the third, targeted
ECO round of commit c2385c3. `signoff run signoff/recombiner.toml --release` on that database, with the
specification's lock beside a checkout of commit 89e60c3, gives SIGNOFF PASS in 43 min 56 s: 29 checks pass, lock
and record among them, and frozen, antenna, rebuilt, levels and faults are not applicable. **The block is signed
off.** The commits after 89e60c3 change the scripts that write and compare the timing views and the documents, none
of which the release check reads.

The views are built with `make views` after `make eco`, by default from
`build/flow/results/asap7/recombiner/eco3/6_final.odb`, and are listed with their corners and modes in
[doc/integration.rst](doc/integration.rst). Those of r19 were built with the scripts of the release commit and
compared with the block's own timing. GDS, netlists and SPEF are not committed.

Release 1.0 (tag `v1.0`, commit a26dc54's design and flow) was the earlier run r18 and was not signed off: its
release check gave SIGNOFF FAIL on slack (-3.1 ps setup at SS) and electrical (0.5 ps of FF slew on two pins), and
`clk_core` insertion missed by 3.9 ps, as runs/r18_closing.rst records.

CI (`.ci/run`, which calls `make test`) passed on a clean clone of commit 21427fd with an empty HOME in 18 min 32 s
on an otherwise idle machine, within its aim of 20 minutes. The flow through global placement takes 14 min 49 s of
it, and its placement checks and the early sign-off another 3 min 42 s side by side; the checks that need no layout
(model, `signoff --only lock,design,bench,coverage,mutants`, OCC simulation and four-state run) run beside it and
end after 4 min 29 s.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also
uses Yosys with read_slang, OpenROAD and the OpenROAD flow scripts in `/opt/orfs/flow` with the ASAP7 platform,
Verilator 5, Icarus Verilog 13, KLayout and Python 3 with numpy.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI subset, in two jobs side by side (20 min 9 s on a clean clone of ab44cf1 with an empty HOME): model checks, `signoff --only lock,design,bench,coverage,mutants`, OCC simulation, four-state run, flow through global placement with its checks, early `signoff` on the placed database, floorplan and scan checks |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the tone check of the synthesis filter and the loop analysis |
| `make occ`, `make xprop` | the OCC simulation and the four-state run |
| `make synth floorplan global_place place cts grt route finish` | the flow by stage, each stage's database under `build/flow/`; global route ends with the balance of the fast clocks on its own routes |
| `make clock_arrivals CHECK_DB=...` | every fast-clock sink's arrival at its trunk and at the sink under each parasitic model (`CLOCK_MODELS`: placement, global_routing, spef), and their comparison |
| `make floorplan_picture FLOORPLAN_ODB=...` | a small PNG of a database's floorplan: cell density, the 19 macros, the OCCs and clock roots, pin sides |
| `make crossing_bounds` | each bit of the Gray count of R, the start request and the test inputs at the OCC synchronizers against their own bounds, at both corners under func, capture and the flow's constraints, with each path's delay in `build/signoff/crossings/` |
| `make fault_netlist` | the flow's synthesis of the checkout's RTL, put where sign-off reads the final database; the build of the sign-off configuration's fault |
| `make check_targets` | insertion delay, skew, SLVT share, utilization and instance count of a final database (`CHECK_VARIANT=eco3` for the last ECO round's, or any `CHECK_DB` of the variant) |
| `make signoff` | the flow to GDS, `signoff` in every mode and corner, and the project's own checks (OCC, four-state, scan shift, IR drop over the alignment array, targets) |
| `make eco` | three ECO rounds on the routed database as the variants `eco`, `eco2` and `eco3`, each with its own report and GDS: the first two with clock-sink slew, late clock-gate sizing, long-wire, slew and timing repair on the routed extraction, the third with only the targeted edits of `flow/eco_targeted.tcl` (late clock buffers, delay buffers at the clock pins of the worst setup endpoints, repeaters on wire-dominated nets, hold cells); incremental routing and fill each |
| `make views` | the hand-off views of the ECO's final database: LEF, Liberty per mode and corner, netlists, SPEF, SDC per mode, scan chain map, GDS, and a small PNG of the layout |
| `make liberty_compare` | the slow Liberty views' arcs of a few named ports against the block's own timing of them |
| `python3 tests/scan/run.py NETLIST MAP` | the scan shift simulation through every chain of a gate netlist |
| `python3 tests/gen_cases.py` | regenerates the bench's cases in `tests/cases/` from the model |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files, and a stage is redone
when the content of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `tb/` | the top-level testbench, the project's macro models (`tb/models/`), and kit-cell models for the project's own tests (`tb/cells/`) |
| `model/` | the Python reference model, the filter's tone check and the loop analysis |
| `tests/` | the bench's generated cases (`tests/cases/`, from `tests/gen_cases.py`), the OCC simulation, the four-state run, the scan shift simulation and the IR drop over the alignment array |
| `constraints/` | one SDC for each mode and the flow's SDC |
| `flow/` | the make-driven flow over ORFS and its Tcl and Python scripts |
| `signoff/` | the sign-off configuration, the specification's limits and `signoff/pending` |
| `doc/` | the specification, the design review and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
