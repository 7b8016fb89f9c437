# Quail-LSC

Quail-LSC is the lockstep cluster of an automotive safety microcontroller. It holds two barrel RV32IM
pipelines with eight thread slots each. Slots 0 to 3 of a pipeline run leading threads and slot k+4
runs the trailing copy of slot k four cycles later. A slip buffer holds each leading result until the
trailing copy arrives, and a compare gates both register-file writes and every store, so thread state
changes only when both copies agree. A mismatch replays the pair, and the third failure in a row raises
`fault`. The block has 16 SRAM macros (register files, code and data memory, all with (39,32) SEC-DED),
a 32-bit AHB-Lite slave on the fabric clock, memory BIST and a 144-bit feed-through stream. It is
hardened flat in IHP SG13G2 at 138 MHz (7.25 ns).

![Placed design](doc/layout.png)

The picture is the placed design of run 007 (`make layout-image`): pipeline 0 in the west third and
pipeline 1 in the east third with their register-file columns, code banks at the north and south
edges, and the four data banks in the centre.

The design is not signed off. Placement meets its setup target. The back end has built the clock tree
(run 101) and routed globally with no overflow (run 102); detailed routing, GDS and the whole sign-off
run are the next step, and their figures are not in this table yet. The open items are in
`signoff/pending` and in the design review (`doc/design_review.rst`, rows D1 to D9 among them).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, stream run | 1000 checked instructions per kcycle | 1000 | bench `stream`, b3f960a |
| throughput with divides, stream run second phase | 1000 checked instructions per kcycle | 692 (8 divides in 18 instructions, listed miss) | bench `stream`, b7e2640 |
| bench runs on the RTL | all pass, under 40 s together | 11 of 11 pass, 21 s simulated | `signoff --only bench`, 0d6adac |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | `signoff --only mutants`, 0d6adac |
| coverage | 90% lines and branches | 99.86% lines, 99.61% branches | `signoff --only coverage`, 0d6adac |
| planned size | estimate 32,000 cells, ceiling 96,000 | 67,602 cells, 1,057,198 um2 (multiplier 16 by 8) | run 007, 614dd03 |
| setup at placement (slow corner, 5% OCV, 3% uncertainty) | within 5% of the period (-0.36 ns) | -0.000 ns, TNS -0.000 ns | run 007, 614dd03 |
| setup and hold, all modes, signed off | 0 ns | not signed off; at global route -0.690 ns setup (slow), +0.033 ns hold (fast), functional mode | run 102 |
| floorplan utilization and outline | 52%, near 1.6 to 1 | 51.8%, core 2630.88 x 1644.30 um, die 2671.20 x 1689.66 um (1.58 to 1) | run 007 |
| compare within 13 cycles of the leading issue | every instruction but multiply | met, except divide (t+21, listed miss); longest 13 cycles, 21 for divide, 69 for multiply | pipeline assertion, bench `isa`, 40dac90 |
| static IR drop | 1.6% at peak power (2% at 1.25 times) | not signed off; OpenROAD's own analysis of the placed grid at an assumed 170 mW gave 0.62% on each rail with the edge bars, against 1.05% (VDD) and 1.17% (VSS) without them (estimate) | run 105 |
| current density | 60% of the LEF DC limit at 1.25 times peak current | not signed off; in the same analysis the most loaded item reached 60% of the allowed density (Metal5), against 125% without the edge bars (estimate) | run 105 |
| clock trunks | twice minimum width and spacing | rule assigned to the four trunk nets; not checked on routed wires yet | run 101 |
| memory BIST | every macro passes on the final netlist | passes on the RTL and the synthesized netlist | bench `mbist`, gatesim |

Divide misses the 13-cycle compare bound. A single-pass divider did not fit the slow corner after three
attempts (worst stage 11.43 ns against 7.04 ns), so divide runs in two passes, as the plan allows. Each
divide also takes a second turn of its slot, so one checked instruction per cycle holds for single-pass
instructions only. The specification gives the figures, and the miss is listed in `signoff/pending`.

## Using the repository

The test command that CI runs is

    make test

which runs `signoff run signoff/quail_lsc.toml --only lock,design,bench,mutants`. The whole CI sequence
is `.ci/run`: dependencies, the test programs against their generator, the test command, the four-state
reset check, the flow through global placement, the SRAM reset check, early sign-off and the floorplan
check.

Other targets:

| target | what it does |
|---|---|
| `make cases` | assembles the test programs and regenerates their expected results with the reference model |
| `make model` | runs the Murphi models (about 10 minutes on 4 threads; outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saved under `build/quail_lsc/<stage>/` |
| `make checks` | the project's own checks (reset, scan flush, current density, SRAM reset, clock trunk, and the floorplan check on the routed database) |
| `make check-floorplan` | outline, utilization, macro places and orientations, pin sides, supply taps, layer settings and scan chains on the global placement (CI) |
| `make check-floorplan-*-bad` | the floorplan check on a damaged input (outline, orientation, pins, utilization, layers, chain); each must fail |
| `make signoff` | the whole chain to GDS and a whole sign-off run |

Stages rerun only when the content of their inputs changes. OpenROAD runs use 4 threads, so results
repeat.

## Required tools

- `signoff` 1.6 (the project's sign-off command), OpenROAD, Yosys with `read_slang`, Verilator,
  Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.
- Debian packages `binutils-riscv64-unknown-elf`, `rumur` and `python3-docutils`, which
  `scripts/install_deps.sh` installs.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `quail_lsc.sv` is the top |
| `tb/` | the self-checking testbench |
| `tests/cases/` | test programs, their expected results and own check inputs |
| `model/` | the Python reference model and, in `model/murphi/`, the protocol models |
| `constraints/` | one SDC per mode: `func`, `shift`, `mbist` |
| `flow/` | the Tcl flow: `flow/lib/` and the block's own files in `flow/quail_lsc/` |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
