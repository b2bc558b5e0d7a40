# Wideband recombiner

The wideband recombiner joins eight timestamp-aligned VITA-49 channels into one wideband stream with a
2x-oversampled synthesis filter bank. It is a hardened block of the digital-IF gateway chip (four of them, one for
each 50G port), implemented flat in ASAP7 at 1.125 GHz with 19 SRAM macros, in three modes: func, shift and capture.
Channel samples arrive on a 64-bit AXI4-Stream bus on `clk_pkt`, are aligned in a 512-sample buffer for each
channel, corrected for fractional delay and phase by a phase-continuity loop, and recombined by an 8-point IFFT and
a polyphase filter into 562.5 MS/s complex samples on `clk_core`. A register ring on `clk_ring` configures it.

![routed layout of commit 7317d54, run r13 after the ECO: M2 to M7](runs/r13_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in
[doc/interface.rst](doc/interface.rst), the design review in [doc/design_review.rst](doc/design_review.rst) and the
hand-off views in [doc/integration.rst](doc/integration.rst).

## Status

The block is **not signed off**. The RTL is complete at full size with all 19 macros and every bench run passes.
**RTL freeze** is declared at commit b3bdd79. Three RTL changes have followed, each with its reason. Commit
cbfccac gates `ing_tready`, `egr_tvalid` and `ring_out_valid` with their domains' synchronized resets, because
gate-level simulation from a random start found them high for the first edges after power-up. Commit 6ea1955
registers the Farrow's last product sum ahead of its saturation, because run r09 missed setup there by 110.9 ps
(correction latency 15 to 16 cycles, loop lengths unchanged). Commit 4f08b9f steps the egress block time in the
cycle after each beat, because run r12 missed setup by 62.6 ps on the egress seconds counter (27 stages behind the
first-beat select); the egress output is unchanged.

Run r13 took commit 7317d54 from an empty build folder to a routed GDS with no routing violation, and `make
signoff` ran to its verdict on the ECO's database in every mode and corner: **SIGNOFF OPEN**, with 24 checks passed
and slack, clocks and electrical open, and the project's OCC, four-state, scan shift and IR-drop scripts passing
(runs/r13_signoff.rst, runs/signoff.csv). The ECO's route now runs in attempts of their own and routed clean on the
third, after two stops on DRT-1231. Setup misses by 94.6 ps at the Farrow, and hold by up to 19.3 ps at the ingress
ports, where the ECO read reference pins chosen before routing; commit b22ba1a changes that and has not reached
sign-off. Run r12 (commit be294cc, runs/r12_signoff.rst) had better slack and electrical figures (setup -62.6 ps,
hold -4.9 ps, 26 slew pins) on the RTL before commit 4f08b9f. The hand-off views of `make views` are built from
r13's ECO database. Layout figures below name their run (runs/runs.rst).

Closed:

- Every unit of the plan in RTL, with the project's own models of the three macros.
- Bench: 17 of 17 items pass on the RTL, bit-exact against the model, and the workload meets both throughput goals.
- Coverage and mutants pass, and both run in CI.
- Gate-level simulation (`signoff` gatesim), the rtl check and equivalence pass on run r13's final netlists after
  the ECO (and on r12's).
- OCC simulation (both OCCs, pulse counts 0 to 3, no runt pulse) and the four-state run pass.
- Constraints for func, shift and capture: sdc, constrained and exceptions pass in every mode (r12, r13).
- Flow through global placement in CI, with its checks of unconstrained endpoints, unmatched constraints, macro
  legality, supplies, scan enables, floorplan, pin sides, macro orientation, regions and scan chains.
- Routing: no overflow at global route, no violation at detailed route before and after the ECO, and `signoff`
  routing, drc and lvs pass (r13, and r12).
- ECO route: the ECO's detailed route runs in attempts of their own, and the nets of pins named by DRT-1231 are
  cleared for the next one (r13: clean on the third attempt).
- Static IR drop: 2.24% on VDD and 1.64% on VSS with each SRAM at 2 mW, the same over the alignment array (r13).
- From `signoff` on r13 besides: design, bench, coverage, mutants, size, structure, crossings, placement, macros,
  grid, power, parasitics, corners and goals.
- Scan shift simulation through all 63 chains (24,304 flops) of the ECO's routed netlist (r13).
- Hand-off views of r13's ECO database from `make views`: GDS, LEF, netlists, SPEF and Liberty per corner (one
  session a corner), SDC per mode, scan chain map.

Open (each stands in `signoff/pending` with its figure):

| Item | Figure | Cause |
|---|---|---|
| Clock insertion delay | 363.9 ps `clk_core` and 348.3 ps `clk_pkt` after the ECO with the flow's extraction (r13), against 350 ps | `clk_core` misses by 13.9 ps; trial t3's 332.2 ps at global route was on r12's placement and was not reached on r13's |
| Clock skew | 96.0 ps `clk_core`, 117.5 ps `clk_pkt` after the ECO (r13), against 80 ps; 77.5 and 78.9 ps after the tree | routing adds 18 to 39 ps; not yet traced |
| `signoff` slack | setup -94.6 ps (69 endpoints, the Farrow), hold -19.3 ps in func and capture and -15.9 ps in shift (ingress ports), after the ECO (r13) | the ECO reads setup 41 ps better than sign-off; port reference pins chosen before routing (fixed in commit b22ba1a, not yet signed off) |
| `signoff` clocks | 1 clock pin at 66.2 ps of slew against 60 ps (r13, after the ECO) | a leaf net at the edge of a sparse cluster |
| `signoff` electrical | 287 pins over 320 ps of slew at SS after the ECO, the worst 2.105 ns (r13) | long nets never sized with parasitics: split clock gates' enables, and the ECO's own repeaters |
| Scan chain length | chain 3 of r13 holds 401 flops, against at most 400 | the stitch appended a flop to a chain of crossings' first stages; fixed by commit 09a1146, which holds every chain to 400 flops at global placement on r13's netlist; not yet through the whole flow |
| Instance count | 136,723 after the ECO (r13), against about 50,000 | 24,304 scan flops (r13) alone are half the estimate; TAPS is 24, the shortest accepted |

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, `clk_core` and `clk_pkt` | 1.125 GHz and 781.25 MHz, SS 0.63 V 100 C, 5% OCV, 25 and 35 ps | WNS -94.6 ps, 69 endpoints (`signoff`, after the ECO) | run r13 |
| Hold | met, at SS and FF | -19.3 ps in func and capture, -15.9 ps in shift, at up to 175 ingress port endpoints (`signoff`, after the ECO) | run r13 |
| Channel samples into the core | 1000 per 1000 core cycles | 1000 | bench workload (r13 `signoff`) |
| Wideband samples out | 500 per 1000 core cycles | 500 | bench workload (r13 `signoff`) |
| Skew absorbed by the alignment buffer | 3.6 us (506.25 samples) | 506.40 samples in the worst channel order (budget); bench run `skew_3p6us` passes | alignment document |
| Phase path of the loop | at most 24 cycles | 24 cycles | correction document |
| Insertion delay, fast clocks | at most 350 ps | 363.9 ps `clk_core`, 348.3 ps `clk_pkt` after the ECO, flow extraction | run r13 |
| Skew per domain | at most 80 ps | 96.0 ps, 117.5 ps after the ECO, flow extraction | run r13 |
| SLVT share | at most 28% | 2.9% | run r13 |
| Utilization | 53% at start | 52.8% after global placement (r08), 56.9% after the ECO (r13) | runs r08, r13 |
| Scan chains | at most 400 flops, no mixed domains | 62 chains of 376 to 400 flops but one of 401, one domain each, and the clock-control chain; the shift simulation passes through all 63 | run r13 |
| Instances | about 50,000 | 136,723 after the ECO | run r13 |
| Routing | no overflow, no violation | global route: no overflow, 24.09% of tracks; detailed route: 0 violations, and 0 after the ECO; `signoff` routing and drc pass | run r13 |
| Static IR drop | at most 3% a rail, SRAMs at 2 mW | 2.24% VDD, 1.64% VSS (`signoff` ir), the same over the alignment array | run r13 |
| Power | | 213.1 mW from the workload's activity (`signoff` power) | run r13 |
| LVS | `signoff` | pass | run r13 |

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
