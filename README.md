# Wideband recombiner

The wideband recombiner joins eight timestamp-aligned VITA-49 channels into one wideband stream with a
2x-oversampled synthesis filter bank. It is a hardened block of the digital-IF gateway chip (four of them, one for
each 50G port), implemented flat in ASAP7 at 1.125 GHz with 19 SRAM macros, in three modes: func, shift and capture.
Channel samples arrive on a 64-bit AXI4-Stream bus on `clk_pkt`, are aligned in a 512-sample buffer for each
channel, corrected for fractional delay and phase by a phase-continuity loop, and recombined by an 8-point IFFT and
a polyphase filter into 562.5 MS/s complex samples on `clk_core`. A register ring on `clk_ring` configures it.

![floorplan of run r24 after the third ECO round (commit 175b718): cell density, the 19 macros, the OCCs and clock roots, pin sides](runs/r24_floorplan.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in
[doc/interface.rst](doc/interface.rst), the design review in [doc/design_review.rst](doc/design_review.rst), the
test plan in [doc/verification.rst](doc/verification.rst), the test modes in [doc/test_modes.rst](doc/test_modes.rst)
and the hand-off views in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.2 (run r24) is **signed off**. `make signoff SIGNOFF_ARGS=--record` on r24's third ECO round, at commit
b89dcba (the flow of commit c2e5e43 and the ECO scripts of commit 071fc53), gave SIGNOFF PASS in func, shift and
capture with 29 checks passing and every own script passing, and `signoff run --release` on the same database at
commit 4b76e87 gave SIGNOFF PASS with 30 checks, record among them (runs/r24_area_recovery.rst). The bench's
`packet_faults` run of commit 4d70e65 is newer than the release and has not been run on r24's final netlist.
The figures in the tables below are those of run r24 unless a row names another run.

Release 1.2 carries five RTL mends, the bounds of the alignment crossings (each bit of the Gray count of R and the
start request at 300 ps, `test_mode` and `scan_en` at the OCC mode synchronizers at 1 ns of wire, doc/design_review.rst
rows C1 and C6), the bound of `scan_en` at the scan enables of the fast domains, skew targets for `clk_ring` and
`clk_shift`, and a placement check that catches one unconstrained endpoint. Synthesis maps each unit alone, the
ingress with ABC's speed script and every other unit with ABC's own script (runs/r22_per_unit_mapping.rst,
runs/r24_area_recovery.rst). Run r24 is a fresh clone of commit c2e5e43: 52.1% at the floorplan, routed in 82 min
with no violation, and taken through the three ECO rounds in 2 h 32 min. Setup meets at SS (+3.8 ps), hold in every
mode and corner (+3.9 ps at FF), and slew, capacitance, clocks, crossings, equivalence, gate-level simulation, lvs,
drc, routing, IR and power pass. signoff/pending is empty.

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
  throughput goals (`make bench`, commit 4d70e65). Each of the five RTL defects mended in commits a833e8a and 212d5b1
  has a test that fails on commit e157698 (runs/r21_mends_through_global_route.rst). `packet_faults` also brings
  channel 6's samples to the lower limit of the write window at every `clk_pkt` edge of R's step, and a one-stage
  synchronizer of R in the ingress fails it at egress beat 2933. This run passes on the synthesized netlist of
  commit 4d70e65 from three random starts and from all ones (`signoff --only gatesim`).
- Coverage and mutants pass, and both run in CI. On the present RTL and cases (commit 4d70e65) coverage reached
  98.1% of the lines and 96.7% of the branches, and the mutant check caught 28 of 30, 18 of 20 in control logic;
  every survivor (10, 14, 97, 98) is named in [doc/verification.rst](doc/verification.rst), with the bench case that
  was extended or the reason it is equivalent. Survivor 14, a lost stage of the ingress' synchronizer of the
  timeline's waiting and epoch flags, cannot be seen at the ports.
  It is planted as a fault in the sign-off configuration, and the crossings check fails on it
  (`tests/faults/lost_synchronizer_stage.patch`, seen in run r20).
- Release 1.2: `make signoff` on r24 at commit b89dcba gave SIGNOFF PASS with 29 checks in every mode and corner,
  with every own script passing (1 h 3 min on r24's stage stamps), and `signoff run --release` on the same database
  gave SIGNOFF PASS with 30 checks, lock and record among them (59 min 8 s, beside a CI run).
- Release 1.1: `signoff run --release` on r19's database gave SIGNOFF PASS, 29 checks, lock and record among them
  (43 min 56 s), and `make signoff` on r19 gave SIGNOFF PASS with 28 checks: bench, gatesim, equiv, crossings,
  clocks, corners, slack and electrical in every mode and corner, routing, drc, lvs, grid, ir and power.
- Crossings: every crossing figure that a document states or a budget uses was checked against what the
  constraints bound (doc/design_review.rst, rows C1 to C7). The alignment budget now leaves 506.39 samples in the
  worst channel order with the two 300 ps bounds, and would leave 506.17 without them. `make crossing_bounds`
  (in `make signoff`) reads each bounded path's bound and delay at both corners, and it failed on a copy with one
  bit loosened to 1280 ps (r20). It also reads `scan_en` at the scan enables of each fast domain against its new
  bound (2.4 ns of wire in the core domain, 3.5 ns in the packet domain, below three fast periods), and failed on a
  copy with the core bound at 6 ns (r21). On r24's third ECO round the worst bounded path of func and capture took
  142.0 ps and `scan_en` 1,253.4 ps at SS.
- Placement check: one unconstrained endpoint now fails it; the earlier pattern let OpenROAD's singular line pass
  (shown on a copy of the constraints, r21).
- Clock targets and instances on the present flow: `make check_targets` on r24's third ECO round passes every
  item: `clk_core` 322.5 ps of insertion and 57.9 ps of skew, `clk_pkt` 320.8 and 76.5 ps, in func and capture,
  `clk_ring` 16.8 ps of skew, `clk_shift` in shift mode 57.9, 76.5, 16.8 and 0.4 ps at the core, packet and ring
  flops and the clock-control chain, SLVT 3.1%, and 132,528 instances against the plan of 132,800 within 2%, which
  doc/plan.rst now derives unit by unit from r24's routed counts.
- OCC simulation, the four-state run and the scan shift simulation through all 63 chains pass on r24 (and on r19).
- The outline is fixed at RTL freeze: core 260.658 x 173.88 um, die 47,219.1 um2 against the specification's goal
  of at most 47,220 um2, held by the floorplan check (r17).
- Constraints for func, shift and capture: sdc, constrained and exceptions pass in every mode, in the early check on
  r20's placed database with the release 1.2 bounds.
- CI: passed on a clean clone of commit 4d70e65 with an empty HOME in 15 min 57 s on an idle machine, and on the
  landing of commit 6e0aadb in 19 min 34 s.
- Flow through global placement in CI, with its checks of unconstrained endpoints, unmatched constraints, macro
  legality, supplies, scan enables, floorplan, pin sides, macro orientation, regions and scan chains.
- Detailed routing memory: the router keeps each worker of a checkerboard group with its checker's copy of its tile
  and a 2 um halo until the group is written back, so the thread count is not the lever (6 threads saved 1.2 GB of
  47.0 GB). The flow now routes the passes that set up every tile on tiles of 14 GCells, which held the first four
  passes to 32.0 GB at 12 threads on r20's global route. On r22b's global route it ran to the end in five passes and
  70 min with no violation, the router at 32.7 GB at 12 threads (r23).
- Hand-off views of r24's third ECO round from `make views` (29 min beside the sign-off), and `make
  liberty_compare` on them: the 36 values without an external load agree to 0.01 ps. The views are listed in
  [doc/integration.rst](doc/integration.rst); those of release 1.1 were r19's.

Open:

| Item | Figure | Cause or state |
|---|---|---|
| Timing views at an external load | clock-to-output 0.31 to 4.40 ps below the block's own timing at 5.76 fF (`scan_out[0]` the most), r24 views | the model lumps the port net's capacitance at its driver and leaves out the wire resistance in front of the load; the top should add about 5 ps or time such ports flat |
| `packet_faults` of commit 4d70e65 on the final netlist | not run | the run is newer than release 1.2, and `signoff`'s gatesim of it on a final netlist needs a routed database, which `make signoff` rebuilds in about 6 h; it passes on the RTL and on the synthesized netlist (commit 4d70e65) |
| Surviving mutants | 10 and 14 of the 30 drawn from all modules, 97 and 98 of the 20 drawn from control logic (present RTL, `signoff --only lock,design,bench,coverage,mutants -j 4`) | each listed in doc/verification.rst with its argument; three are argued equivalent, and 14 is caught by the crossings check as a fault, not by the bench |

A clean `make signoff` rebuilds every stage from the committed files. Run r20's stages took 54 min from an empty build
folder to global route, at most 4.7 GB (4 threads to the tree, 12 for routing). From r17 to r19 the later stages took
about 1 h for detailed route, 1 h to 3 h for each of the three ECO rounds (most of it in their routes, which
peaked at 46 to 47 GB with the router's own tiles) and 48 min for sign-off, about 8 h in all; detailed route and the
ECO routes now take the stepped route. On r24 the detailed route took 82 min (28.1 GB, beside another run), the
three ECO rounds 2 h 32 min (26.2 GB), and `make signoff` 1 h 9 min with its own scripts beside `make views`, and
1 h 3 min alone. Each stage keeps the hash of its inputs' content, so `make signoff` after an interrupted session
redoes the stage that was cut short and those whose inputs changed, whatever the file dates.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, `clk_core` and `clk_pkt` | 1.125 GHz and 781.25 MHz, SS 0.63 V 100 C, 5% OCV, 25 and 35 ps | met, worst +3.8 ps at SS in func and capture (`signoff` on r24's third ECO round); +5.0 ps in release 1.1 (r19) | runs r19, r24 |
| Hold | met, at SS and FF | met in every mode and corner, worst +3.9 ps at FF (r24, `signoff`); +8.7 ps in release 1.1 (r19) | runs r19, r24 |
| Channel samples into the core | 1000 per 1000 core cycles | 1000 | bench workload (r24 `signoff`) |
| Wideband samples out | 500 per 1000 core cycles | 500 | bench workload (r24 `signoff`) |
| Skew absorbed by the alignment buffer | 3.6 us (506.25 samples) | 506.39 samples in the worst channel order (budget); bench run `skew_3p6us` passes | alignment document |
| Phase path of the loop | at most 24 cycles | 24 cycles | correction document |
| Insertion delay, fast clocks | at most 350 ps | 322.5 ps `clk_core`, 320.8 ps `clk_pkt`, func and capture, flow extraction (r24, third ECO round); 346.2 and 335.0 ps in release 1.1 | runs r19, r24 |
| Skew per domain | at most 80 ps | 57.9 ps `clk_core`, 76.5 ps `clk_pkt`, func and capture, 16.8 ps `clk_ring`, and `clk_shift` in shift mode 57.9, 76.5, 16.8 and 0.4 ps at the core, packet and ring flops and the clock-control chain, flow extraction (r24, third ECO round) | run r24 |
| SLVT share | at most 28% | 3.1% (4,161 of 132,528 cells) | run r24 |
| Utilization | 53% at start | 52.1% at the floorplan, 56.4% after the third ECO round (r24) | run r24 |
| Scan chains | at most 400 flops, no mixed domains | 62 chains of 377 to 400 flops, one domain each, and the clock-control chain; the shift simulation passes through all 63 | run r24 |
| Instances | 132,800 routed and 122,700 placed, within 2% (the plan corrected unit by unit from the customer's estimate of about 50,000) | 132,528 after the third ECO round, 129,591 routed before the ECO, 122,687 after placement with repair | run r24 |
| Routing | no overflow, no violation | global route: no overflow; detailed route: 0 violations after the stepped route and after each ECO round; `signoff` routing and drc pass | run r24 |
| Static IR drop | at most 3% a rail, SRAMs at 2 mW | 1.51% VDD, 1.58% VSS in the block (`signoff` ir), 1.23% VDD and 1.09% VSS over the alignment array (array script) | run r24 |
| Power | | 207.2 mW from the workload's activity at TT (`signoff` power), an estimate with each SRAM as Liberty and the configuration state it | run r24 |
| LVS | `signoff` | pass | run r24 |

## Releases

Release 1.2 is the design and flow of commit 4b76e87, tagged `v1.2` on the commit that records it. Its database is
run r24's third ECO round, a fresh clone of commit c2e5e43 taken through detailed route and the three ECO rounds
with the ECO scripts of commit 071fc53. `signoff run signoff/recombiner.toml --release` on that database, with the
specification's lock beside a checkout of commit 4b76e87, gives SIGNOFF PASS in 59 min 8 s: 30 checks pass, lock,
faults and record among them, and frozen, antenna, rebuilt and levels are not applicable. **The block is signed
off.** The commits after 4b76e87 change the documents and, in commit 4d70e65, the bench's `packet_faults` run,
which the release's sign-off ran in its earlier form. The RTL, constraints and flow are those of the
release. The views of r24 are built with `make views` and listed with their corners and modes in
[doc/integration.rst](doc/integration.rst). GDS, netlists and SPEF are not committed.

Release 1.1 (commit 89e60c3, tag `v1.1` on commit 33773b0) is the closing run r19: run r18's database (a fresh
clone built to the routed database r17b, then two ECO rounds) taken through the third, targeted ECO round of commit
c2385c3. `signoff run --release` on that database, with the specification's lock beside a checkout of commit
89e60c3, gave SIGNOFF PASS in 43 min 56 s with 29 checks, lock and record among them. It was signed off with the
constraints and RTL of its release, which lack the five mends and bounds of release 1.2.

Release 1.0 (tag `v1.0`, commit a26dc54's design and flow) was the earlier run r18 and was not signed off: its
release check gave SIGNOFF FAIL on slack (-3.1 ps setup at SS) and electrical (0.5 ps of FF slew on two pins), and
`clk_core` insertion missed by 3.9 ps, as runs/r18_closing.rst records.

CI (`.ci/run`, which calls `make test`) passed on a clean clone of commit 4d70e65 with an empty HOME in 15 min 57 s
on an otherwise idle machine, within its aim of 20 minutes. The flow through global placement takes 12 min 21 s of
it, and its placement checks and the early sign-off another 3 min 36 s side by side; the checks that need no layout
(model, `signoff --only lock,design,bench,coverage,mutants`, OCC simulation and four-state run) run beside it and
end after 3 min 57 s. On a clean clone of commit 5cf8b53 with an empty HOME it passed in 26 min 40 s beside the
release check of run r24.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also
uses Yosys with read_slang, OpenROAD and the OpenROAD flow scripts in `/opt/orfs/flow` with the ASAP7 platform,
Verilator 5, Icarus Verilog 13, KLayout and Python 3 with numpy.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI subset, in two jobs side by side (15 min 57 s on a clean clone of 4d70e65 with an empty HOME): model checks, `signoff --only lock,design,bench,coverage,mutants`, OCC simulation, four-state run, flow through global placement with its checks, early `signoff` on the placed database, floorplan and scan checks |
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
