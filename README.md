# Wideband recombiner

The wideband recombiner joins eight timestamp-aligned VITA-49 channels into one wideband stream with a
2x-oversampled synthesis filter bank. It is a hardened block of the digital-IF gateway chip (four of them, one for
each 50G port), implemented flat in ASAP7 at 1.125 GHz with 19 SRAM macros, in three modes: func, shift and capture.
Channel samples arrive on a 64-bit AXI4-Stream bus on `clk_pkt`, are aligned in a 512-sample buffer for each
channel, corrected for fractional delay and phase by a phase-continuity loop, and recombined by an 8-point IFFT and
a polyphase filter into 562.5 MS/s complex samples on `clk_core`. A register ring on `clk_ring` configures it.

![routed layout of commit be294cc, run r12: M2 to M7](runs/r12_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in
[doc/interface.rst](doc/interface.rst), the design review in [doc/design_review.rst](doc/design_review.rst) and the
hand-off views in [doc/integration.rst](doc/integration.rst).

## Status

The block is **not signed off**. The RTL is complete at full size with all 19 macros and every bench run passes.
**RTL freeze** is declared at commit b3bdd79. Two RTL changes have followed, each with its reason. Commit
cbfccac gates `ing_tready`, `egr_tvalid` and `ring_out_valid` with their domains' synchronized resets, because
gate-level simulation from a random start found them high for the first edges after power-up. Commit 6ea1955
registers the Farrow's last product sum ahead of its saturation, because run r09 missed setup there by 110.9 ps
(correction latency 15 to 16 cycles, loop lengths unchanged).

Run r12 took commit be294cc from an empty build folder to a routed GDS with no routing violation, and `make
signoff` then ran to its verdict on the ECO's database in every mode and corner: **SIGNOFF OPEN**, with 24 checks
passed and slack, clocks and electrical open, and the project's OCC, four-state, scan shift and IR-drop scripts
passing (runs/r12_signoff.rst, runs/signoff.csv). The ECO there was that of commit 9929398 on flow commit be294cc.
It took hold from -67.5 ps to met in func and shift, leaving -4.9 ps at two capture endpoints, and setup stays at
-62.6 ps on the egress seconds counter. Its incremental route stopped on DRT-1231, and its fallback, a route of
every signal wire, ended with 17,555 violations in the router's own report, while `signoff` routing and drc pass
on the result. Commits 6b9cbcb and d801c9f change the clock tree scripts; on r12's placement both fast clocks then
meet insertion and skew at global route (trial t3: `clk_core` 332.2 and 59.7 ps, `clk_pkt` 320.3 and 51.5 ps), and
they have not yet been routed. Layout figures below name their run (runs/runs.rst).

Closed:

- Every unit of the plan in RTL, with the project's own models of the three macros.
- Bench: 17 of 17 items pass on the RTL, bit-exact against the model, and the workload meets both throughput goals.
- Coverage and mutants pass, and both run in CI.
- Gate-level simulation (`signoff` gatesim) and the rtl check pass on run r12's final netlists, before and after
  the ECO.
- OCC simulation (both OCCs, pulse counts 0 to 3, no runt pulse) and the four-state run pass.
- Constraints for func, shift and capture: sdc, constrained and exceptions pass in every mode (r12).
- Flow through global placement in CI, with its checks of unconstrained endpoints, unmatched constraints, macro
  legality, supplies, scan enables, floorplan, pin sides, macro orientation, regions and scan chains.
- Routing: no overflow at global route, no violation at detailed route, and `signoff` routing, drc and lvs pass
  (r12, before and after the ECO).
- Static IR drop: 1.92% on VDD and 1.76% on VSS with each SRAM at 2 mW (r12); over the alignment array after the
  ECO, 1.92% and 1.69%.
- From `signoff` on r12 besides: design, size, structure, placement, macros, grid, power, parasitics, corners and
  goals.
- Scan shift simulation through all 63 chains of the ECO's routed netlist (r12).
- Hand-off views of r08 from `make views`: GDS, LEF, netlists, SPEF and Liberty per corner, SDC per mode, scan
  chain map.

Open (each stands in `signoff/pending` with its figure):

| Item | Figure | Cause |
|---|---|---|
| Clock insertion delay | 369.3 ps `clk_core`, 333.2 ps `clk_pkt` routed with the flow's extraction (r12), against 350 ps; 332.2 and 320.3 ps at global route with commit d801c9f (trial t3) | r12's tree: a twin top buffer, macro buffers placed by estimate and crowded branch nets; the fix of t3 is not yet routed |
| Clock skew | 110.6 ps `clk_core`, 97.8 ps `clk_pkt` routed (r12), against 80 ps; 59.7 and 51.5 ps at global route (t3) | as above |
| `signoff` slack | setup -62.6 ps (13 endpoints), hold -4.9 ps at FF in capture (2 endpoints), after the ECO (r12) | the egress seconds counter binds setup, 58 ps worse than the ECO's own repair reads it |
| `signoff` clocks | 7 clock pins at up to 62.1 ps of slew against 60 ps (r12, after the ECO) | leaf nets at the ends of sparse clusters |
| `signoff` electrical | 26 pins over 320 ps of slew at SS after the ECO, 345 before (r12) | shared enables of the split clock gates |
| Instance count | 137,753 after the ECO (r12), against about 50,000 | 24,248 flops alone are half the estimate; TAPS is 24, the shortest accepted |
| ECO route | the incremental route stops on DRT-1231; the full reroute fallback ends with 17,555 violations in the router's report, while `signoff` routing and drc pass (r12) | the pin's net and neighbours are unchanged; cause not found |
| Hand-off views of the current RTL | not built | the views of r08 stand; they are built from the ECO's database |

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, `clk_core` and `clk_pkt` | 1.125 GHz and 781.25 MHz, SS 0.63 V 100 C, 5% OCV, 25 and 35 ps | WNS -62.6 ps, 13 endpoints (`signoff`, after the ECO) | run r12 |
| Hold | met, at SS and FF | met in func and shift; -4.9 ps at FF in capture, 2 endpoints (`signoff`, after the ECO) | run r12 |
| Channel samples into the core | 1000 per 1000 core cycles | 1000 | bench workload (r12 `signoff`) |
| Wideband samples out | 500 per 1000 core cycles | 500 | bench workload (r12 `signoff`) |
| Skew absorbed by the alignment buffer | 3.6 us (506.25 samples) | 506.40 samples in the worst channel order (budget); bench run `skew_3p6us` passes | alignment document |
| Phase path of the loop | at most 24 cycles | 24 cycles | correction document |
| Insertion delay, fast clocks | at most 350 ps | 369.3 ps `clk_core`, 333.2 ps `clk_pkt` routed, flow extraction (r12); 332.2, 320.3 ps at global route (t3) | runs r12, t3 |
| Skew per domain | at most 80 ps | 110.6 ps, 97.8 ps routed, flow extraction (r12); 59.7 ps, 51.5 ps at global route (t3) | runs r12, t3 |
| SLVT share | at most 28% | 2.8% | run r12 |
| Utilization | 53% at start | 52.8% after global placement (r08), 56.6% routed (r12) | runs r08, r12 |
| Scan chains | at most 400 flops, no mixed domains | 62 chains of 376 to 399 flops, one domain each, and the clock-control chain; the shift simulation passes through all 63 | runs r08, r12 |
| Instances | about 50,000 | 137,753 after the ECO | run r12 |
| Routing | no overflow, no violation | global route: no overflow, 21.48% of tracks; detailed route: 0 violations; `signoff` routing and drc pass | run r12 |
| Static IR drop | at most 3% a rail, SRAMs at 2 mW | 1.92% VDD, 1.76% VSS (`signoff` ir), the same over the alignment array | run r12 |
| Power | | 212.2 mW from the workload's activity (`signoff` power) | run r12 |
| LVS | `signoff` | pass | run r12 |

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
| `make check_targets` | insertion delay, skew, SLVT share, utilization and instance count of a final database (`CHECK_VARIANT=eco` for the ECO's, or any `CHECK_DB` of the variant) |
| `make signoff` | the flow to GDS, `signoff` in every mode and corner, and the project's own checks (OCC, four-state, scan shift, IR drop over the alignment array, targets) |
| `make eco` | the ECO stage on the final database: timing and slew repair with the routed extraction, incremental routing, fill, and the variant `eco` with its own report and GDS |
| `make views` | the hand-off views of the ECO's final database: LEF, Liberty per corner, netlists, SPEF, SDC per mode, scan chain map, GDS, and a small PNG of the layout |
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
