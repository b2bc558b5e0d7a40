# Wideband recombiner

The wideband recombiner joins eight timestamp-aligned VITA-49 channels into one wideband stream with a
2x-oversampled synthesis filter bank. It is a hardened block of the digital-IF gateway chip (four of them, one for
each 50G port), implemented flat in ASAP7 at 1.125 GHz with 19 SRAM macros, in three modes: func, shift and capture.
Channel samples arrive on a 64-bit AXI4-Stream bus on `clk_pkt`, are aligned in a 512-sample buffer for each
channel, corrected for fractional delay and phase by a phase-continuity loop, and recombined by an 8-point IFFT and
a polyphase filter into 562.5 MS/s complex samples on `clk_core`. A register ring on `clk_ring` configures it.

![floorplan of run r18 after the second ECO round (commit a26dc54): cell density, the 19 macros, the OCCs and clock roots, pin sides](runs/r18_floorplan.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in
[doc/interface.rst](doc/interface.rst), the design review in [doc/design_review.rst](doc/design_review.rst), the
test plan in [doc/verification.rst](doc/verification.rst), the test modes in [doc/test_modes.rst](doc/test_modes.rst)
and the hand-off views in [doc/integration.rst](doc/integration.rst).

## Status

The block is **not signed off**. The closing run r18 (runs/r18_closing.rst) gives SIGNOFF FAIL on two checks, each
by a few ps: setup at SS by -3.1 ps on 7 endpoints of the loop filter and the Farrow, and slew at FF on two scan
enable pins, 0.5 ps over 320 ps. The project's target check fails `clk_core` insertion delay by 3.9 ps (353.9 ps,
one sink). Every other check of `signoff` and every other own script passes, skew included (72.3 ps on `clk_core`,
75.1 ps on `clk_pkt`). The last SIGNOFF PASS is run r15 (commit 6a74911, runs/r15_signoff.rst), whose target check
failed skew (87.2 and 113.9 ps); its database is not on the present machine. The figures below are r18's unless a
row names another run, from commit a26dc54 (flow scripts as in commit defc9e1 for the ECO rounds).

The RTL is complete at full size with all 19 macros and every bench run passes. **RTL freeze** is declared at
commit b3bdd79. Three RTL changes have followed, each with its reason. Commit cbfccac gates `ing_tready`,
`egr_tvalid` and `ring_out_valid` with their domains' synchronized resets, because gate-level simulation from a
random start found them high for the first edges after power-up. Commit 6ea1955 registers the Farrow's last product
sum ahead of its saturation, because run r09 missed setup there by 110.9 ps (correction latency 15 to 16 cycles,
loop lengths unchanged). Commit 4f08b9f steps the egress block time in the cycle after each beat, because run r12
missed setup by 62.6 ps on the egress seconds counter; the egress output is unchanged.

The closing run is a fresh clone into an empty build folder (run r17, from commit ca353e6, with every stage's wall
time and peak memory in its record), balanced after the flow's global route (r17b, commit 25fecc1), then two ECO
rounds and `make signoff` (r18). The balance met skew, but it did so with delay buffers on early leaves, and where
such a leaf launches a path whose capturing leaf is early, the period loses 30 to 50 ps to skew. The ECO's repair
sizes data cells only and left the setup miss. Each miss has a named cause and a fix not yet run, listed below.

Closed:

- Every unit of the plan in RTL, with the project's own models of the three macros.
- Bench: 17 of 17 items pass on the RTL, bit-exact against the model, and the workload meets both throughput goals
  (r18 `signoff`).
- Coverage and mutants pass, and both run in CI. The mutant check caught 27 of 30, 18 of 20 in control logic; every
  survivor (10, 14, 30, 97, 98 in r18, the same as in r17) is named in [doc/verification.rst](doc/verification.rst),
  with the bench case that was extended or the reason it is equivalent, and one (a synchronizer stage) listed as
  not proved.
- `signoff` on r18: 25 checks pass, among them bench, gatesim, equiv, crossings, clocks, corners, hold in every mode
  and corner (+7.7 ps), routing, drc, lvs, grid, ir and power.
- OCC simulation (both OCCs, pulse counts 0 to 3, no runt pulse, no pulse after test-mode entry), the four-state run
  and the scan shift simulation through all 63 chains (24,304 flops) of the routed netlist pass (r18).
- Clock skew at most 80 ps on both fast clocks in func and capture after the ECO: 72.3 and 75.1 ps (r18).
- The outline is fixed at RTL freeze: core 260.658 x 173.88 um, die 47,219.1 um2 against the specification's goal
  of at most 47,220 um2, held by the floorplan check (r17).
- Constraints for func, shift and capture: sdc, constrained and exceptions pass in every mode (r18).
- Flow through global placement in CI, with its checks of unconstrained endpoints, unmatched constraints, macro
  legality, supplies, scan enables, floorplan, pin sides, macro orientation, regions and scan chains.
- Routing: no overflow at global route, no violation at detailed route and after each ECO round (r17b, r18).
- Static IR drop: 2.28% on VDD and 1.89% on VSS with each SRAM at 2 mW, the worst over the alignment array (r18).
- Instance count held to the corrected plan by `make check_targets`: the customer's estimate was about 50,000, and
  the plan, corrected unit by unit from the measured counts, is 136,500 after the ECO and 128,200 after placement,
  each within 2% (specification, section Size). Measured: 139,027 after the second ECO round (r18, 1.9% over).
- Hand-off views of r18's final database from `make views`: GDS, LEF, both netlists, SPEF at both corners, SDC per
  mode, Liberty per mode and corner (six sessions, one corner each), scan chain map.

Open (the first three stand in `signoff/pending` with their figures and causes):

| Item | Figure (r18) | Cause and fix not yet run |
|---|---|---|
| Setup at SS (`recombiner:slack`) | -3.1 ps in func and capture, 7 endpoints, 8.6 ps in all | launching leaves behind the balance's delay buffers, capturing leaves early; delay the capture clock of those endpoints at their clock pins where their other slacks allow |
| Slew at FF (`recombiner:electrical`) | 320.5 and 320.1 ps on two split clock gates' SE pins, against 320 ps | the ECO's slew repair runs at the flow's corners; repair the scan-enable nets at FF |
| Insertion delay (`insertion_delay`) | `clk_core` 353.9 ps against 350 ps (`clk_pkt` 335.6 ps) | one sink behind a buffer that the ECO's clock-slew step placed for it alone (+29.5 ps); every other sink by 345.8 ps; resize or move instead of buffering past the target |
| Shift views' scan arcs | 21 `scan_in` and 20 `scan_out` ports without an arc in the shift Liberty views | for chain 0, a first flop behind a functional clock gate whose SE is held at 1, where OpenSTA passes no edge; the top must time those ports from the netlist |

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, `clk_core` and `clk_pkt` | 1.125 GHz and 781.25 MHz, SS 0.63 V 100 C, 5% OCV, 25 and 35 ps | missed, worst -3.1 ps at SS in func and capture, 7 endpoints (`signoff`); +0.06 ps in r15 | run r18 |
| Hold | met, at SS and FF | met in every mode and corner, worst +7.7 ps at FF (`signoff`) | run r18 |
| Channel samples into the core | 1000 per 1000 core cycles | 1000 | bench workload (r18 `signoff`) |
| Wideband samples out | 500 per 1000 core cycles | 500 | bench workload (r18 `signoff`) |
| Skew absorbed by the alignment buffer | 3.6 us (506.25 samples) | 506.40 samples in the worst channel order (budget); bench run `skew_3p6us` passes | alignment document |
| Phase path of the loop | at most 24 cycles | 24 cycles | correction document |
| Insertion delay, fast clocks | at most 350 ps | 353.9 ps `clk_core` (missed, one sink), 335.6 ps `clk_pkt`, flow extraction | run r18 |
| Skew per domain | at most 80 ps | 72.3 ps `clk_core`, 75.1 ps `clk_pkt`, func and capture, flow extraction | run r18 |
| SLVT share | at most 28% | 3.8% | run r18 |
| Utilization | 53% at start | 52.8% after global placement (r08), 57.3% after the ECO (r18) | runs r08, r18 |
| Scan chains | at most 400 flops, no mixed domains | 62 chains of 376 to 400 flops, one domain each, and the clock-control chain; the shift simulation passes through all 63 | run r18 |
| Instances | 136,500 routed and 128,200 placed, within 2% (the plan corrected unit by unit from the customer's estimate of about 50,000) | 139,027 after the second ECO round (r18), 128,219 after placement with repair (r17) | runs r17, r18 |
| Routing | no overflow, no violation | global route: no overflow; detailed route: 0 violations, and 0 after each ECO round; `signoff` routing and drc pass | runs r17b, r18 |
| Static IR drop | at most 3% a rail, SRAMs at 2 mW | 2.28% VDD, 1.89% VSS (`signoff` ir and the array script) | run r18 |
| Power | | 214.3 mW from the workload's activity (`signoff` power) | run r18 |
| LVS | `signoff` | pass | run r18 |

## Release 1.0

Release 1.0 is commit a26dc54's design and flow, tagged `v1.0` on the commit that records it. Its database is the
closing run r18: a fresh clone built to the routed database (r17b) and taken through two ECO rounds and `make
signoff`. **It is not signed off.** `signoff run signoff/recombiner.toml --release` on r18's final database, with the
specification's lock beside the checkout, gives SIGNOFF FAIL: 27 checks pass, lock and record among them, and slack
(-3.1 ps setup at SS) and electrical (0.5 ps of FF slew on two pins) fail. The project's target check also misses
`clk_core` insertion delay by 3.9 ps. Each open item is listed above and in `signoff/pending`.

The views are built from the release database with `make views` after `make eco` (by default from
`build/flow/results/asap7/recombiner/eco2/6_final.odb`), and are listed with their corners and modes in
[doc/integration.rst](doc/integration.rst). GDS, netlists and SPEF are not committed.

CI passed on a clean clone of commit 7a11562 with an empty HOME in 24 min 1 s, beside the release sign-off run
(16 min 13 s unloaded, on commit 9e6f81d).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also
uses Yosys with read_slang, OpenROAD and the OpenROAD flow scripts in `/opt/orfs/flow` with the ASAP7 platform,
Verilator 5, Icarus Verilog 13, KLayout and Python 3 with numpy.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI subset, in two jobs side by side (16 min 13 s on a clean clone of 9e6f81d with an empty HOME, and 20 min 23 s under a load of 9 to 17): model checks, `signoff --only lock,design,bench,coverage,mutants`, OCC simulation, four-state run, flow through global placement with its checks, early `signoff` on the placed database, floorplan and scan checks |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the tone check of the synthesis filter and the loop analysis |
| `make occ`, `make xprop` | the OCC simulation and the four-state run |
| `make synth floorplan global_place place cts grt route finish` | the flow by stage, each stage's database under `build/flow/`; global route ends with the balance of the fast clocks on its own routes |
| `make clock_arrivals CHECK_DB=...` | every fast-clock sink's arrival at its trunk and at the sink under each parasitic model (`CLOCK_MODELS`: placement, global_routing, spef), and their comparison |
| `make floorplan_picture FLOORPLAN_ODB=...` | a small PNG of a database's floorplan: cell density, the 19 macros, the OCCs and clock roots, pin sides |
| `make check_targets` | insertion delay, skew, SLVT share, utilization and instance count of a final database (`CHECK_VARIANT=eco2` for the last ECO round's, or any `CHECK_DB` of the variant) |
| `make signoff` | the flow to GDS, `signoff` in every mode and corner, and the project's own checks (OCC, four-state, scan shift, IR drop over the alignment array, targets) |
| `make eco` | two ECO rounds on the routed database, each with clock-sink slew, late clock-gate sizing, long-wire, slew and timing repair on the routed extraction, incremental routing and fill, as the variants `eco` and `eco2` with their own report and GDS |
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
