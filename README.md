# Wideband recombiner

The wideband recombiner joins eight timestamp-aligned VITA-49 channels into one wideband stream with a
2x-oversampled synthesis filter bank. It is a hardened block of the digital-IF gateway chip (four of them, one for
each 50G port), implemented flat in ASAP7 at 1.125 GHz with 19 SRAM macros, in three modes: func, shift and capture.
Channel samples arrive on a 64-bit AXI4-Stream bus on `clk_pkt`, are aligned in a 512-sample buffer for each
channel, corrected for fractional delay and phase by a phase-continuity loop, and recombined by an 8-point IFFT and
a polyphase filter into 562.5 MS/s complex samples on `clk_core`. A register ring on `clk_ring` configures it.

![routed layout of commit 487eee4, run r08: M2 to M7](runs/r08_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in
[doc/interface.rst](doc/interface.rst), the design review in [doc/design_review.rst](doc/design_review.rst) and the
hand-off views in [doc/integration.rst](doc/integration.rst).

## Status

The block is **not signed off**. The RTL is complete at full size with all 19 macros and every bench run passes.
**RTL freeze** is declared at commit b3bdd79: the RTL has not changed since, and a later RTL change needs a reason
from a report, a review or a failing test. The flow of commit 487eee4 (run r08) misses setup by 0.68 ps after the clock
tree's repair, meets the skew limit on both fast clocks there, misses the insertion limit on clk_core by 0.7 ps,
and routes with no detailed-route violation; its GDS is written. Of `signoff`, started in groups on that run,
placement, macros, grid, size, equiv, crossings and lvs pass, structure fails on unlisted constant outputs and
unread inputs, and gatesim fails: the bench fails on the synthesized and final netlists from random and all-ones
starts, though it passes on the RTL. drc, routing, timing, power and IR had not finished when this was written.
Layout figures below name their run (runs/runs.rst); the bench, coverage and mutant figures are from commit
b3bdd79.

Closed:

- Every unit of the plan in RTL, with the project's own models of the three macros.
- Bench: 11 of 11 runs pass on the RTL, bit-exact against the model, and the workload meets both throughput goals.
- Coverage passes (97.6% of lines, 96.1% of branches), and mutants pass both bars (26 of 30 caught, and 18 of 20 in
  control logic); both run in CI.
- OCC simulation (both OCCs, pulse counts 0 to 3, no runt pulse) and the four-state run pass.
- Clock skew after the tree: 71.4 ps on clk_core and 58.1 ps on clk_pkt, and clk_pkt's insertion delay of
  331.7 ps (run r08, placement parasitics; not yet measured on the routed database).
- Constraints for func, shift and capture; the early `signoff` run passes sdc, constrained and exceptions in every
  mode on the placed database.
- Flow through global placement in CI, with its checks of unconstrained endpoints, unmatched constraints, macro
  legality, supplies, scan enables, floorplan, pin sides, macro orientation, regions and scan chains.
- Global routing without overflow (run r08, 22.3% of tracks), and detailed routing with no violation (run r08).
- Scan shift simulation through all 63 chains of the routed netlist (run r08).
- From `signoff` on run r08: placement, macros, grid, size, equiv, crossings and lvs pass.

Open (each stands in `signoff/pending` with its figure):

| Item | Figure | Cause |
|---|---|---|
| Clock insertion delay | 350.7 ps on `clk_core` after the tree (r08), against 350 ps | 65 ps of port, OCC and mux, 46 ps of trunk, a buffer where the tree builder splits flops from clock gates, four H-tree levels and a 96 ps last level and leaf |
| Hold after the tree | -33.6 ps after 6,175 hold buffers (r08) | shift paths into scan inputs that sizing cannot mend; the repair after global routing is skipped, and the ECO on the routed database that replaces it is not written yet |
| Instance count | 138,699 after the tree (r08), against about 50,000 | 24,248 flops alone are half the estimate; TAPS is 24, the shortest accepted |
| `signoff` gatesim | 0 of 22 runs pass on the netlists (r08) | undiagnosed; the same runs pass on the RTL, so state that the RTL starts at a known value is the likely cause |
| `signoff` structure | 35 constant outputs and 32 unread inputs not listed (r08) | interface bits that the design never drives or reads (upper bits of the sample counts, `ing_tkeep`), still to be listed under `[[allow]]` with their reasons |
| `signoff` timing in every mode, drc, routing, rtl, power and IR drop; `check_targets` and the hand-off views on the routed database | not complete | run r08 is routed and its GDS written; these checks had not finished on it when this was written |

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, `clk_core` and `clk_pkt` | 1.125 GHz and 781.25 MHz, SS 0.63 V 100 C, 5% OCV, 25 and 35 ps | WNS -2.9 ps after placement repair, -0.68 ps (TNS -0.73 ps) after the tree's repair (flow timing, placement parasitics) | run r08 |
| Channel samples into the core | 1000 per 1000 core cycles | 1000 | bench workload |
| Wideband samples out | 500 per 1000 core cycles | 500 | bench workload |
| Skew absorbed by the alignment buffer | 3.6 us (506.25 samples) | 506.40 samples in the worst channel order (budget); bench run `skew_3p6us` passes | alignment document |
| Phase path of the loop | at most 24 cycles | 24 cycles | correction document |
| Insertion delay, fast clocks | at most 350 ps | 350.7 ps `clk_core`, 331.7 ps `clk_pkt` | run r08 |
| Skew per domain | at most 80 ps | 71.4 ps, 58.1 ps | run r08 |
| Hold | met, at SS and FF | -33.6 ps after the tree's repair (flow timing, worst of both corners) | run r08 |
| SLVT share | at most 28% | 0.3% after placement, 1.8% after the tree | run r08 |
| Utilization | 53% at start | 52.8% after global placement, 56.6% after the tree | run r08 |
| Scan chains | at most 400 flops, no mixed domains | 62 chains of 376 to 399 flops, one domain each, and the clock-control chain | run r08 |
| Instances | about 50,000 | 130,450 after placement repair, 138,699 after the tree | run r08 |
| Routing | no overflow, no violation | global route: no overflow, 22.3% of tracks; detailed route: 0 violations | run r08 |
| Static IR drop | at most 3% a rail | not run | |
| LVS | `signoff` | pass | run r08 |
| Port budgets, electrical, DRC | `signoff` | not finished | run r08 |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also
uses Yosys with read_slang, OpenROAD and the OpenROAD flow scripts in `/opt/orfs/flow` with the ASAP7 platform,
Verilator 5, Icarus Verilog 13, KLayout and Python 3 with numpy.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI subset: model checks, `signoff --only lock,design,bench,coverage,mutants`, OCC simulation, four-state run, flow through global placement with its checks, early `signoff` on the placed database, floorplan and scan checks |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the tone check of the synthesis filter and the loop analysis |
| `make occ`, `make xprop` | the OCC simulation and the four-state run |
| `make synth floorplan global_place place cts grt route finish` | the flow by stage, each stage's database under `build/flow/` |
| `make check_targets` | insertion delay, skew, SLVT share, utilization and instance count of a database (`CHECK_DB`, default the final one) |
| `make signoff` | the flow to GDS, `signoff` in every mode and corner, and the project's own checks (OCC, four-state, scan shift, targets) |
| `make views` | the hand-off views of the final database: LEF, Liberty per corner, netlists, SPEF, SDC per mode, scan chain map, GDS, and a small PNG of the layout |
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
| `tests/` | the bench's generated cases (`tests/cases/`, from `tests/gen_cases.py`), the OCC simulation, the four-state run and the scan shift simulation |
| `constraints/` | one SDC for each mode and the flow's SDC |
| `flow/` | the make-driven flow over ORFS and its Tcl and Python scripts |
| `signoff/` | the sign-off configuration, the specification's limits and `signoff/pending` |
| `doc/` | the specification, the design review and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
