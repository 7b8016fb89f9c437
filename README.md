# Quail-LSC

Quail-LSC is the lockstep cluster of an automotive safety microcontroller. It holds two barrel RV32IM
pipelines with eight thread slots each. Slots 0 to 3 of a pipeline run leading threads and slot k+4
runs the trailing copy of slot k four cycles later. A slip buffer holds each leading result until the
trailing copy arrives, and a compare gates both register-file writes and every store, so thread state
changes only when both copies agree. A mismatch replays the pair, and the third failure in a row raises
`fault`. The block has 16 SRAM macros (register files, code and data memory, all with (39,32) SEC-DED),
a 32-bit AHB-Lite slave on the fabric clock, memory BIST and a 144-bit feed-through stream. It is
hardened flat in IHP SG13G2 at 138 MHz (7.25 ns).

![Routed layout, run 115](doc/layout_routed.png)

The picture is the routed layout of run 115 as OpenROAD's GUI draws it with its heat maps on (`make
layout-routed-image`): pipeline 0 in the west third and pipeline 1 in the east third with their
register-file columns, code banks at the north and south corners, and the four data banks in the
centre column.

The design is not signed off. Run 115 took the RTL frozen at commit d6263b0 through the whole flow
and sign-off with `make signoff`, in one piece, from a fresh clone of commit d0ef021 with an empty
build folder (`runs/115-closure-run-eco-fix.rst`). Its sign-off ended

    SIGNOFF OPEN quail_lsc (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Setup misses by 0.735 ns at the slow corner in func and mbist mode, on 239 of 25,413 endpoints
(26.63 ns in all), and that miss stands listed in `signoff/pending` with its cause, as does the
divide compare bound. Hold is met in every mode and corner (+0.076 ns at the fast corner), no pin is
over a slew, capacitance or fanout limit, and DRC, LVS, antennas, routing, equivalence with the
synthesized netlist and the RTL, crossings, clocks, power, IR drop and every function check pass,
and so does every one of the project's own checks. The design review (`doc/design_review.rst`)
carries the divide bound (R4) and the register file's write port among the setup paths (E1).

The next attempt at setup, runs 116 and 117, fixed run 113's three worst path groups at their cause
in the RTL (the divider's sign decisions, the commit compare in front of the register file's write
port, and the multiplier's additions, which synthesis had folded into chains). Those groups left
the list, but the divider's first-pass stages came out worse in that placement, and run 117 ended
at -0.779 ns on 262 endpoints with two buffers 14 fF over the capacitance limit. The change
therefore stands on the branch `setup-rtl-attempt` and is not merged
(`runs/116-setup-causes-placement.rst`, `runs/117-rtl-setup-attempt.rst`). With the other causes
gone, nine of run 117's ten worst path groups are the divider's two-digit stages, which is where
the next attempt belongs.

## Release 1.0

Release 1.0 is commit e3b0aa8, the commit at which a clean checkout's `make signoff` (run 113) gave
the figures of its record (`runs/113-one-piece-closure.rst`); the targets below come from run 115. The later commits change documents, add own scripts for the hand-off (port
timing, the multiply-and-load phase's power) and record the runs, and none of them changes the RTL,
the constraints or the sign-off configuration, apart from `signoff/pending`. One changes the flow:
commit c77f582 makes the ECO stage repair the design rules once more on placement estimates and
repair hold with 60 ps of margin, against the two misses that run 113's ECO made. Run 114 tried it
on run 113's routed database with sign-off's slack and electrical checks alone, which found no pin
over a limit, hold at +0.076 ns and setup unchanged (`runs/114-eco-estimates-trial.rst`), and run
115, a whole `make signoff` at commit d0ef021, gave the same figures.
The release is not signed off. `signoff run signoff/quail_lsc.toml --release` on run 113's build
ended `SIGNOFF FAIL quail_lsc (not signed off): 28 passed; failed: slack, electrical`, since a
release allows nothing open. The hand-off views, the integration notes (`doc/integration.rst`) and
the power-integrity maps and tables (`doc/power_tables.rst`) come from run 113. Run 115 differs
from it in the ECO stage alone (169.0 against 168.9 mW, tap currents within 0.1 mA of its own), and those
documents were not generated again from it.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, stream run | 1000 checked instructions per kcycle | 1000 | run 115 (bench `stream`), d0ef021 |
| throughput with divides, stream run second phase | 1000 checked instructions per kcycle | 692 (8 divides in 18 instructions, listed miss) | run 115 (bench `stream`), d0ef021 |
| bench runs on the RTL | all pass, under 40 s together | all 11 pass, 18.5 s of simulation run time | run 115, d0ef021 |
| bench runs on the synthesized and final netlists | all pass, memory BIST and peak workload among them | all 11 pass on both, from three random starts and all ones | run 115 (gatesim), d0ef021 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (survivors listed in the specification) | run 115, d0ef021 |
| coverage | 90% lines and branches | 99.86% lines, 99.60% branches | run 115, d0ef021 |
| planned size | estimate 32,000 cells, ceiling 96,000 | 62,024 cells (multiplier 16 by 8) | run 115, d0ef021 |
| setup at placement (slow corner, 5% OCV, 3% uncertainty) | within 5% of the period (-0.36 ns) | -0.635 ns, TNS -41.9 ns, with the measured wire values and the macros' 0.6 ns clock lead | run 115, d0ef021 |
| setup, all modes, slow corner with maximum RC | 0 ns | -0.735 ns in func and mbist (239 endpoints, 26.63 ns in all), +2.843 ns in shift (listed miss) | run 115, d0ef021 |
| hold, all modes and corners | 0 ns | +0.076 ns (fast corner) | run 115, d0ef021 |
| floorplan utilization and outline | 52% at the outline's freeze, near 1.6 to 1 | 50.9% of the fixed core 2630.88 x 1644.30 um, die 2671.20 x 1689.66 um (1.58 to 1) | run 115, d0ef021 |
| compare within 13 cycles of the leading issue | every instruction but multiply | met, except divide (t+21, listed miss); longest 13 cycles, 21 for divide, 69 for multiply | pipeline assertion, bench `isa`, 40dac90 |
| peak power, both phases | about 150 mW planned | 169.0 mW in the load phase (63.9 mW macros, 32.1 mW clock tree); 145.6 mW in the multiply-and-load phase (run 113); run 107 without the clock gates 191.7 mW | run 115 (power), d0ef021; run 113 (`make power-multiply`), e3b0aa8 |
| static IR drop | 1.6% at peak power (2% at 1.25 times) | VDD 0.56%, VSS 0.53% at 169.0 mW | run 115 (ir), d0ef021 |
| current density | 60% of the LEF DC limit at 1.25 times peak current | met on every grid wire and via, worst Metal5 at 59% of the held limit; heaviest tap 38.6 mA at 1.25 times | run 115, `make check-current-density`, d0ef021 |
| clock trunks | twice minimum width and spacing | rule on all four trunk nets, narrow only in the router's tapers at pins | run 115, `make check-clock-trunk`, d0ef021 |
| scan chains | 8 chains, balanced within 10%, flushed in shift mode | 7 core chains of 1,667 to 1,668 flops and a fabric chain of 152 flush on the final netlist | run 115, `make check-scan-flush`, d0ef021 |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over a limit (run 113: 10 slew and 1 capacitance pins on one net that its ECO buffered) | run 115 (electrical), d0ef021 |
| DRC and LVS | clean | clean | run 115, d0ef021 |
| hand-off views | LEF, Liberty per corner, netlist, SPEF, SDC per mode, GDS | all read back and compared with the layout: die, 411 pins by side and layer, 12 supply taps, cell count, annotation, clocks, models per corner | run 115, `make check-views`, d0ef021 |

Divide misses the 13-cycle compare bound. A single-pass divider did not fit the slow corner after three
attempts (worst stage 11.43 ns against 7.04 ns), so divide runs in two passes, as the plan allows. Each
divide also takes a second turn of its slot, so one checked instruction per cycle holds for single-pass
instructions only. The specification gives the figures, and the miss is listed in `signoff/pending`.

## RTL freeze

The RTL is frozen as it stands at commit d6263b0, the last commit that changed `rtl/`. From here on an
RTL change needs a reason from a report, a review or a failing test, written in its commit message.
The outline was fixed at the first freeze (commit 749c094), after the MA request and grant loop that
set run 106's setup figure (runs 008 and 010), the store flip decoded in EX (design review E1 and E2,
run 011), and the held crossing answer and fault record kept through a core reset (design review C1
to C3). One batch of changes came after it, each with its report in its commit: the divider's
operands registered in OP, the trailing store's next-PC compare in EX and the stale watch's hit
registered a cycle ahead (run 108 and design review E1), and 49 clock gates on the per-slot, per-pair
and configuration registers (run 107's clock power). The outline stays as fixed:

| item | value |
|---|---|
| synthesized cells, first freeze (749c094) | 66,661 cells, 1,057,070 um2 |
| synthesized cells, frozen RTL (d6263b0) | 62,042 cells, 1,021,346 um2 |
| macros | 16, 1,181,948 um2 |
| core | 2630.88 x 1644.30 um, 4,325,956 um2, 51.8% utilization at the first freeze, 50.9% now |
| die | 2671.20 x 1689.66 um, 4,513,420 um2, 1.58 to 1 |

`flow/quail_lsc/outline.tcl` holds the core and die, the floorplan builds them, and the floorplan check
holds the layout to them. The die area stands as a goal on `die_area_um2` in the specification's
limits (`signoff/quail_lsc.limits.toml`).

## Using the repository

The test command that CI runs is

    make test

which runs `signoff run signoff/quail_lsc.toml --only lock,design,bench,mutants,coverage` (coverage since the RTL freeze). The whole CI sequence
is `.ci/run`: dependencies, the test programs against their generator, the test command, the four-state
reset check, the flow through global placement, the SRAM reset check, early sign-off and the floorplan
check.

Other targets:

| target | what it does |
|---|---|
| `make cases` | assembles the test programs and regenerates their expected results with the reference model |
| `make model` | runs the Murphi models (about 10 minutes on 4 threads; outside CI) |
| `make synth`, `make floorplan`, `make place` | the front of the flow, each stage saved under `build/quail_lsc/<stage>/` |
| `make cts`, `make global_route`, `make detail_route`, `make eco`, `make final`, `make gds` | the back end: clock tree and repair, routing, the ECO stage on the routed database, fill and GDS streamed by KLayout |
| `make views` | the hand-off views in `build/quail_lsc/views/`: LEF abstract, netlist, SPEF, SDC per mode, Liberty per corner |
| `make checks` | the project's own checks (reset, scan flush, current density, SRAM reset, clock trunk, the floorplan check on the routed database, and the views read back against the final layout) |
| `make check-floorplan` | outline, utilization, macro places and orientations, pin sides, supply taps, layer settings and scan chains on the global placement (CI) |
| `make check-floorplan-*-bad` | the floorplan check on a damaged input (outline, orientation, pins, utilization, layers, chain); each must fail |
| `make signoff` | the whole chain to GDS and the views, a whole sign-off run, then every own check; it fails if any of them fails |
| `make power-maps RUN=<run>` | current-density and static-drop maps per rail in `doc/`, with the tables of drop, current per tap and TopVia2 cuts, from a sign-off run's power and IR results |
| `make power-multiply` | sign-off's power and IR checks on the peak workload's multiply-and-load window, into `build/signoff/multiply/` |
| `make port-timing RUN=<run>` | `doc/port_timing.rst`: clock arrival at the port registers and worst slack per interface at each corner, on sign-off's parasitics and Liberty |
| `make check-views` | the hand-off views read back once and compared with the final database and GDS (also in `make checks`) |
| `make check-compare-miter` | a SAT proof in Yosys that the commit compare equals the encoded compare for every input, in seconds (also in `make checks`); `make check-compare-miter-bad` must fail on a compare without the flip's check bits |

Stages rerun only when the content of their inputs changes. OpenROAD runs use 8 threads (4 up to run
111), since results repeat only at one thread count.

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
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
