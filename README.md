# Wideband recombiner

The wideband recombiner joins eight timestamp-aligned VITA-49 channels into one wideband stream with a
2x-oversampled synthesis filter bank. It is a hardened block of the digital-IF gateway chip (four of them, one for
each 50G port), implemented flat in ASAP7 at 1.125 GHz with 19 SRAM macros, in three modes: func, shift and capture.
Channel samples arrive on a 64-bit AXI4-Stream bus on `clk_pkt`, are aligned in a 512-sample buffer for each
channel, corrected for fractional delay and phase by a phase-continuity loop, and recombined by an 8-point IFFT and
a polyphase filter into 562.5 MS/s complex samples on `clk_core`. A register ring on `clk_ring` configures it.

![routed layout of commit ecab574, run r14 after the ECO: M2 to M7](runs/r14_layout.png)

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

Run r14 took commit ecab574 through `make signoff` to a routed GDS with no routing violation, and `signoff` ran
to its verdict on the ECO's database in every mode and corner: **SIGNOFF OPEN**, with 25 checks passed (the lock
check among them) and slack, clocks and electrical open, and the project's OCC, four-state, scan shift and IR-drop
scripts passing (runs/r14_signoff.rst, runs/signoff.csv). Setup misses by 10.8 ps at 7 endpoints and hold by 1.3
ps at one shift endpoint, against 94.6 and 19.3 ps in run r13 (runs/r13_signoff.rst). The slew misses fell from 287
pins to 10, all on one test-enable net, but 45 clock pins now exceed the 60 ps slew limit at TT, on leaf nets of the
tree stage. No second ECO round has run on this database. The hand-off views of `make views` are built from r14's
ECO database. Layout figures below name their run (runs/runs.rst).

Closed:

- Every unit of the plan in RTL, with the project's own models of the three macros.
- Bench: 17 of 17 items pass on the RTL, bit-exact against the model, and the workload meets both throughput goals.
- Coverage and mutants pass, and both run in CI.
- Gate-level simulation (`signoff` gatesim), the rtl check and equivalence pass on run r14's final netlists after
  the ECO (and on r13's and r12's).
- OCC simulation (both OCCs, pulse counts 0 to 3, no runt pulse) and the four-state run pass.
- Constraints for func, shift and capture: sdc, constrained and exceptions pass in every mode (r12 to r14).
- Flow through global placement in CI, with its checks of unconstrained endpoints, unmatched constraints, macro
  legality, supplies, scan enables, floorplan, pin sides, macro orientation, regions and scan chains.
- Routing: no overflow at global route, no violation at detailed route before and after the ECO, and `signoff`
  routing, drc and lvs pass (r14, r13 and r12).
- ECO route: the ECO's detailed route runs in attempts of their own, and the nets of pins named by DRT-1231 are
  cleared for the next one (r14 and r13: clean on the third attempt).
- Hold in func and capture at every corner, with the port references taken on the routed tree (r14).
- Scan chains: 62 chains of 376 to 400 flops, one domain each, and the clock-control chain, and the shift
  simulation passes through all 63 chains (24,304 flops) of the ECO's routed netlist (r14).
- Static IR drop: 2.03% on VDD and 1.74% on VSS with each SRAM at 2 mW, the same over the alignment array (r14).
- From `signoff` on r14 besides: lock, design, bench, coverage, mutants, size, structure, crossings, placement,
  macros, grid, power, parasitics, corners and goals.
- Hand-off views of r14's ECO database from `make views`: GDS, LEF, netlists, SPEF and Liberty per corner (one
  session a corner), SDC per mode, scan chain map.

Open (each stands in `signoff/pending` with its figure):

| Item | Figure | Cause |
|---|---|---|
| `signoff` slack | setup -10.8 ps at 7 endpoints (the rotator's output register), hold -1.3 ps at one ingress endpoint in shift at FF, after the ECO (r14) | no second ECO round has run on the routed ECO database |
| `signoff` clocks | 45 of 24,328 clock pins over 60 ps of slew at TT, the worst 149.1 ps (r14, after the ECO) | leaf nets as the tree stage built them, such as `clknet_leaf_403_core_clk_regs` (21 sinks, 22.1 fF of wire); the other nets were not traced |
| `signoff` electrical | 9 pins over 320 ps of slew at SS and 10 at FF, the worst 393.0 ps (r14, after the ECO) | one repeater on the split clock gates' test-enable net and its 18 loads |
| Clock insertion delay | 361.4 ps `clk_core` after the ECO with the flow's extraction (r14), against 350 ps; `clk_pkt` 336.5 ps meets | 347.9 ps after the tree on placement estimates; routing moves the sinks apart, likely because the tree is sized with M5's resistance on every clock layer |
| Clock skew | 107.5 ps `clk_core`, 114.4 ps `clk_pkt` after the ECO (r14), against 80 ps; 72.6 and 103.7 ps after the tree | on `clk_pkt` the alignment macros' write clocks are the earliest sinks; on `clk_core` routing adds 35 ps |
| Instance count | 136,486 after the ECO (r14), against about 50,000 | 24,304 scan flops alone are half the estimate; TAPS is 24, the shortest accepted |

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, `clk_core` and `clk_pkt` | 1.125 GHz and 781.25 MHz, SS 0.63 V 100 C, 5% OCV, 25 and 35 ps | WNS -10.8 ps, 7 endpoints (`signoff`, after the ECO) | run r14 |
| Hold | met, at SS and FF | met in func and capture at every corner; -1.3 ps at one ingress endpoint in shift at FF (`signoff`, after the ECO) | run r14 |
| Channel samples into the core | 1000 per 1000 core cycles | 1000 | bench workload (r14 `signoff`) |
| Wideband samples out | 500 per 1000 core cycles | 500 | bench workload (r14 `signoff`) |
| Skew absorbed by the alignment buffer | 3.6 us (506.25 samples) | 506.40 samples in the worst channel order (budget); bench run `skew_3p6us` passes | alignment document |
| Phase path of the loop | at most 24 cycles | 24 cycles | correction document |
| Insertion delay, fast clocks | at most 350 ps | 361.4 ps `clk_core`, 336.5 ps `clk_pkt` after the ECO, flow extraction | run r14 |
| Skew per domain | at most 80 ps | 107.5 ps, 114.4 ps after the ECO, flow extraction | run r14 |
| SLVT share | at most 28% | 3.1% | run r14 |
| Utilization | 53% at start | 52.8% after global placement (r08), 56.9% after the ECO (r14) | runs r08, r14 |
| Scan chains | at most 400 flops, no mixed domains | 62 chains of 376 to 400 flops, one domain each, and the clock-control chain; the shift simulation passes through all 63 | run r14 |
| Instances | about 50,000 | 136,486 after the ECO | run r14 |
| Routing | no overflow, no violation | global route: no overflow, 22.93% of tracks; detailed route: 0 violations, and 0 after the ECO; `signoff` routing and drc pass | run r14 |
| Static IR drop | at most 3% a rail, SRAMs at 2 mW | 2.03% VDD, 1.74% VSS (`signoff` ir), the same over the alignment array | run r14 |
| Power | | 213.3 mW from the workload's activity (`signoff` power) | run r14 |
| LVS | `signoff` | pass | run r14 |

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
| `make check_targets` | insertion delay, skew, SLVT share, utilization and instance count of a final database (`CHECK_VARIANT=eco2` for the last ECO round's, or any `CHECK_DB` of the variant) |
| `make signoff` | the flow to GDS, `signoff` in every mode and corner, and the project's own checks (OCC, four-state, scan shift, IR drop over the alignment array, targets) |
| `make eco` | two ECO rounds on the routed database, each with clock-sink slew, long-wire, slew and timing repair on the routed extraction, incremental routing and fill, as the variants `eco` and `eco2` with their own report and GDS |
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
