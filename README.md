# Wideband recombiner

The wideband recombiner joins eight timestamp-aligned VITA-49 channels into one wideband stream with a
2x-oversampled synthesis filter bank. It is a hardened block of the digital-IF gateway chip (four of them, one for
each 50G port), implemented flat in ASAP7 at 1.125 GHz with 19 SRAM macros, in three modes: func, shift and capture.
Channel samples arrive on a 64-bit AXI4-Stream bus on `clk_pkt`, are aligned in a 512-sample buffer for each
channel, corrected for fractional delay and phase by a phase-continuity loop, and recombined by an 8-point IFFT and
a polyphase filter into 562.5 MS/s complex samples on `clk_core`. A register ring on `clk_ring` configures it.

![global placement of commit a3c530b, run r02: cell density in grey, macros in green](runs/r02_place.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in
[doc/interface.rst](doc/interface.rst) and the design review in [doc/design_review.rst](doc/design_review.rst).

## Status

The block is **not signed off**. It stands at the trial netlist: the complete RTL at full size with all 19 macros,
its reference model and testbench, the constraints of all three modes, and the flow through placement and a trial
clock tree. Nothing has been routed, so no full `signoff` run, GDS, IR drop or hand-off view exists yet. Figures
below come from commit a3c530b (run r02 and the bench on that RTL) unless marked r02b, a run of the same flow on
a netlist synthesized shortly before it, while two units' retiming was in progress.

Closed:

- Every unit of the plan in RTL, with the project's own models of the three macros.
- Bench: 10 of 11 runs pass on the RTL, bit-exact against the model, and the workload meets both throughput goals.
- OCC simulation (both OCCs, pulse counts 0 to 3, no runt pulse) and the four-state run pass.
- Constraints for func, shift and capture; the early `signoff` run passes sdc, constrained and exceptions in every
  mode on the placed database.
- Flow through global placement in CI, with its checks of unconstrained endpoints, unmatched constraints, macro
  legality, supplies, floorplan, pin sides, macro orientation, regions and scan chains.

Open (each stands in `signoff/pending` with its figure):

| Item | Figure | Cause |
|---|---|---|
| Bench run `packet_faults` | ZERO_FILLED[5] 132 against 126 | header jitter of the slowest channel beyond START_MARGIN (review finding A2) |
| Setup on `clk_core` after placement | WNS -284 ps (r02, repair stopped), -282 ps (r02b) | 30 to 35 cell stages in the Farrow's Horner products, the rotator and the alignment hole compare |
| Clock insertion delay (trial tree) | 589 ps `clk_core`, 630 ps `clk_pkt` (r02b) | long wire from each OCC mux to the root buffer, trunk depth, gated far branches |
| Clock skew (trial tree) | 192 ps, 213 ps (r02b) | same tree |
| Instance count | 136,047 after global placement against about 50,000 | every unit holds two to five times the plan's estimate; TAPS is 24, the shortest accepted |
| Mutants and coverage | not run | `signoff` runs them only on a bench whose every run passes |
| Routing, hold, `signoff` in every mode, IR drop, DRC, LVS, GDS, hand-off views | not run | the design has not been routed |

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, `clk_core` | 1.125 GHz, SS 0.63 V 100 C, 5% OCV, 25 ps | WNS -284 ps after placement repair, stopped (flow timing) | run r02 |
| Setup, `clk_pkt` | 781.25 MHz, 35 ps | WNS +2.3 ps after placement repair (flow timing) | run r02b |
| Channel samples into the core | 1000 per 1000 core cycles | 1000 | bench workload |
| Wideband samples out | 500 per 1000 core cycles | 500 | bench workload |
| Skew absorbed by the alignment buffer | 3.6 us (506.25 samples) | 506.58 samples in the worst channel order (budget); unit case at 506.25 and bench run `skew_3p6us` pass | alignment document |
| Phase path of the loop | at most 24 cycles | 24 cycles | correction document |
| Insertion delay, fast clocks | at most 350 ps | 589 ps `clk_core`, 630 ps `clk_pkt`, trial tree | run r02b |
| Skew per domain | at most 80 ps | 192 ps, 213 ps, trial tree | run r02b |
| SLVT share | at most 28% | 0.7% | run r02b |
| Utilization | 53% at start | 53.0% at floorplan, 56.1% after global placement | run r02 |
| Scan chains | at most 400 flops, no mixed domains | 60 chains of 377 to 397 flops, one domain each | run r02 |
| Instances | about 50,000 | 136,047 after global placement, 137,282 after repair (r02b) | run r02 |
| Static IR drop | at most 3% a rail | not run | |
| Port budgets, hold, electrical, DRC, LVS | `signoff` | not run | |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also
uses Yosys with read_slang, OpenROAD and the OpenROAD flow scripts in `/opt/orfs/flow` with the ASAP7 platform,
Verilator 5, Icarus Verilog 13, KLayout and Python 3 with numpy.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI subset: model checks, `signoff --only lock,design,bench`, OCC simulation, four-state run, flow through global placement with its checks, early `signoff` on the placed database, floorplan and scan checks |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the tone check of the synthesis filter and the loop analysis |
| `make occ`, `make xprop` | the OCC simulation and the four-state run |
| `make synth floorplan global_place place cts` | the flow by stage, each stage's database under `build/flow/` |
| `python3 tests/gen_cases.py` | regenerates the bench's cases in `tests/cases/` from the model |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files, and a stage is redone
when the content of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `tb/` | the top-level testbench, the project's macro models (`tb/models/`), and kit-cell models for the project's own tests (`tb/cells/`) |
| `model/` | the Python reference model, the filter's tone check and the loop analysis |
| `tests/` | the bench's generated cases (`tests/cases/`, from `tests/gen_cases.py`), the OCC simulation and the four-state run |
| `constraints/` | one SDC for each mode and the flow's SDC |
| `flow/` | the make-driven flow over ORFS and its Tcl and Python scripts |
| `signoff/` | the sign-off configuration, the specification's limits and `signoff/pending` |
| `doc/` | the specification and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
