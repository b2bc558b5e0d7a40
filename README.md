# Wideband recombiner

The wideband recombiner joins eight timestamp-aligned VITA-49 channels into one wideband stream with a
2x-oversampled synthesis filter bank. It is a hardened block of the digital-IF gateway chip (four of them, one for
each 50G port), implemented flat in ASAP7 at 1.125 GHz with 19 SRAM macros, in three modes: func, shift and capture.
Channel samples arrive on a 64-bit AXI4-Stream bus on `clk_pkt`, are aligned in a 512-sample buffer per channel,
corrected for fractional delay and phase by a phase-continuity loop, and recombined by an 8-point IFFT and a
polyphase filter into 562.5 MS/s complex samples on `clk_core`. A register ring on `clk_ring` configures it.

LAYOUT_PICTURE

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in
[doc/interface.rst](doc/interface.rst).

## Status

STATUS_TEXT

## Targets and results

RESULTS_TABLE

## Tools

The project needs the installed `signoff` command (the sign-off of every check it names; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD and the OpenROAD flow scripts in `/opt/orfs/flow` with the ASAP7
platform, Verilator 5, Icarus Verilog 13, KLayout and Python 3 with numpy.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI subset: model checks, `signoff --only lock,design,bench,mutants`, OCC simulation, four-state run, flow through global placement, early sign-off on the placed database, floorplan and scan checks |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the tone check of the synthesis filter and the loop analysis |
| `make occ`, `make xprop` | the OCC simulation and the four-state run |
| `make synth floorplan global_place place cts` | the flow by stage, each stage's database under `build/flow/` |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `tb/` | the top-level testbench, the project's macro models (`tb/models/`) and kit-cell models for the own tests (`tb/cells/`), and `tb/pending` |
| `model/` | the Python reference model and the filter and loop analyses |
| `tests/` | generated bench cases (`tests/cases/`, from `tests/gen_cases.py`), the OCC simulation, the four-state run |
| `constraints/` | one SDC for each mode and the flow's SDC |
| `flow/` | the make-driven flow over ORFS and its Tcl and Python scripts |
| `signoff/` | the sign-off configuration, the specification's limits and `signoff/pending` |
| `doc/` | the specification and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
