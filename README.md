# Quail-LSC

Quail-LSC is the lockstep cluster of an automotive safety microcontroller. It holds two barrel RV32IM
pipelines with eight thread slots each. Slots 0 to 3 of a pipeline run leading threads and slot k+4
runs the trailing copy of slot k four cycles later. A slip buffer holds each leading result until the
trailing copy arrives, and a compare gates both register-file writes and every store, so thread state
changes only when both copies agree. A mismatch replays the pair, and the third failure in a row raises
`fault`. The block has 16 SRAM macros (register files, code and data memory, all with (39,32) SEC-DED),
a 32-bit AHB-Lite slave on the fabric clock, memory BIST and a 144-bit feed-through stream. It is
hardened flat in IHP SG13G2 at 138 MHz (7.25 ns).

![Routed layout, run 220](doc/layout_routed.png)

The picture is the routed layout of run 220, the claim_order level (`make claim-order-image`):
standard cells, the 16 macros, the TopMetal1 supply straps and the signal routes on Metal2 to Metal5.
Pipeline 0 fills the west third and pipeline 1 the east third with their register-file columns, the
code banks stand at the north and south corners, and the four data banks in the centre column.
`doc/layout_routed_detail.png` shows a 100 by 62 um window in pipeline 0's logic band, with Metal1
and the TopMetal1 straps hidden, at a scale where single cells and routes can be told apart. The
supply maps are in `doc/power_*.png` (release 1.1, run 118) and `doc/claim_order/` (the claim_order
level, run 217).

## Antennas (runs 219 and 220)

The kit's antenna rule counts a driver's or a diode's diffusion only on the layers at and above the
one that joins it to the gate, and it sees the metal and gates inside the SRAMs. Sign-off's antenna
item, `check_antennas`, sees a macro only through its LEF, so a net into or out of a macro can break
the rule in the GDS while sign-off passes it. The layouts of releases 1.1 and 1.2 carry no diode at
the macros' pins, and no strict reading of them was made in this repository's runs.

`make check-antenna-strict` reads a level's final GDS with a copy of the kit's antenna deck, made at
run time, in which a diffusion counts only from the metal that joins it; it fails on any net at or
over a limit, and `make check-antenna-strict-bad` (in CI) shows it failing on its case. Two steps of
the flow answer it:

- Diodes at the macros' pins (run 219, `runs/219-macro-pin-diodes.rst`): an `sg13g2_antennanp`
  beside each macro input, outside the macro's halo, and beside each gate that a macro output drives
  (`flow/lib/diodes.tcl`), before global routing and again in the ECO stage for the nets that its
  buffers make; a second ECO round (`make eco_round`) repairs timing on the first round's own
  extraction. Run 219's strict check then found three nets of release 1.1's level at a ratio of
  201 against 200, and none at the claim_order level.
- The antenna ECO (run 220, `runs/220-antenna-eco.rst`): `make antenna_eco`, between the ECO round
  and fill, reads each input pin's ratio as the kit's rule does from `check_antennas -verbose -net`
  (the cumulative ratio at the highest layer that no diffusion joins, with the SRAM's own wire of a
  macro input added from the pin's `ANTENNAMAXAREACAR`), and repairs every pin at 95% of a limit or
  above: a buffer at a macro input's pin, a diode beside any other gate. It routes the changed nets
  again and reads once more, up to three rounds. `check_antennas` read run 219's three nets at 199.79,
  199.85 and (without the SRAM's wire) 140.6, so that it passed them; `repair_antennas` ignores its
  ratio margin on routed nets.

Run 220 took both levels from run 219's ECO round through the antenna ECO, fill, GDS, views, the
strict check and sign-off:

| item | claim_order level | release 1.1's level |
|---|---|---|
| diodes beside macro pins and macro-driven gates (run 219) | 8,619 (and 327 from `repair_antennas`) | 8,219 (and 336) |
| pins that the antenna ECO repaired (run 220) | 19, each with a diode | 21: 20 with a diode, one macro input (`data_xbar.bank[1].memory.macro/A_BIST_ADDR[4]`) with a buffer at its pin |
| flow's own slack after the antenna ECO (kit's cell Liberty 0.1.4) | setup +0.060 ns, hold +0.022 ns | setup +0.034 ns, hold +0.046 ns |
| `make check-antenna-strict` | passes: no net at or over a limit | passes: no net at or over a limit |
| sign-off (`signoff run ... -j 4 --record`) | `SIGNOFF PASS quail_lsc_claim_order: 30 passed; not applicable: rebuilt, levels, faults, record`, from 18:35 to 20:52; setup +0.219 ns, hold +0.049 ns, 173.1 mW | `SIGNOFF PASS quail_lsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, from 18:57 to 21:04; setup +0.211 ns, hold +0.067 ns, 172.7 mW |
| the project's other own checks | all passed: divider stage, commit compare, reset, scan flush, SRAM reset, clock trunk, routed floorplan, views, and current density on sign-off's IR results | the same |

The strict reading finds no net at or over a limit at either level, so the three nets of release
1.1's level that run 219 listed as misses at 201 no longer break the rule.

The calls that add the diodes at the macros' pins add more each time that legalization has put
earlier ones more than 25 um from their pins, which happens at the crowded edges of the data banks:
each level holds more than two diodes for each macro input. This is a weakness of the procedure,
listed here; it costs about 1% of the core's area. The antenna ECO reads only the nets whose routed
length could bring a pin to 85% of a limit, and it takes `check_antennas`'s figures, which read 0.2
to 0.5% under the GDS's for run 219's three nets, with a margin of 5%: the strict check on the GDS
is what judges the result. Run 220 started from run 219's build folder, whose stage hashes run 219
had set by hand, and the antenna ECO's recorded input hash was set by hand after a format string of
a path that did not run was mended (`runs/220-antenna-eco.rst`); no `make signoff` from a clean
checkout of these files has been run.

`runs/signoff.csv` holds run 220's recorded figures for both levels. Its layouts, views and sign-off
replace those of runs 118, 217 and 219. The sections below, the targets table, the integration notes
(but for their section Antennas), the supply maps and tables and the port timing give the figures of
runs 118 and 217, made before the diodes, as they name them; they were not made again for runs 219
and 220.

## Release 1.2

Release 1.2 is commit 00184b9. It ships the claim_order level (below) and keeps release 1.1's level
beside it. A `make signoff SIGNOFF_ARGS="-j 7 --record"` from a clean checkout of that commit, with an
empty build folder and in one piece (run 218, `runs/218-both-levels-in-one-piece.rst`), built both
levels to GDS and the hand-off views side by side in 2 hours 30 minutes and ended

    SIGNOFF PASS quail_lsc_claim_order: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS quail_lsc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and every one of the project's own checks passed at both levels after it. The clean checkout held no
copy of the specification's locked limits beside it, so `lock` had nothing to compare there.
`signoff run --release` on the same build, from a working copy with the locked limits beside it,
ended

    SIGNOFF PASS quail_lsc_claim_order: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS quail_lsc: 30 passed; not applicable: frozen, rebuilt, levels, faults

with `lock` passed and `record` finding all 32 recorded figures of each level in line with
`runs/signoff.csv`. The divide compare bound stays listed in `signoff/pending` as a row of the
project's own.

Both final databases are equal byte for byte to those of run 217's build, and every figure of the
claim_order level's sign-off equals run 217's but the bench's run time, so the figures that this
README and the documents give from run 217 hold for release 1.2. Release 1.1's figures equal run
118's.

## Release 1.1

Release 1.1 is commit cd016b5. A `make signoff SIGNOFF_ARGS="-j 8 --record"` from a clean checkout of
that commit, with an empty build folder and in one piece (run 118, `runs/118-release-run.rst`),
built the block to GDS and the hand-off views and ended

    SIGNOFF PASS quail_lsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every one of the project's own checks passed after it. Setup is met in every mode at the slow
corner with maximum RC (+0.196 ns in func and mbist), hold in every mode and corner (+0.031 ns at
the fast corner), and DRC, LVS, antennas, electrical limits, power, IR drop, clocks, crossings,
equivalence and every function check pass. `signoff run signoff/quail_lsc.toml --release` on the same
build ended

    SIGNOFF PASS quail_lsc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The divide compare bound stays listed in `signoff/pending` as a row of the project's own (a divide
compares 21 cycles after its leading issue, not 13), as it was in release 1.0.

Release 1.1's column of the targets table, the `quail_lsc` rows of `runs/signoff.csv`, the
integration notes (`doc/integration.rst`, but for its Claim order level section, which comes from
run 217), the power-integrity maps and tables (`doc/power_*.png`, `doc/power_tables.rst`) and the
port timing (`doc/port_timing.rst`) come from run 118. No commit
after cd016b5 changes release 1.1's RTL, constraints, flow stages or sign-off configuration.

Sign-off times the cells with the flow platform's copy of the cell Liberty (revision 0.1.3). The
flow and the hand-off timing models use the kit's revision 0.1.4, which is slower, and on it the
release reads -0.002 ns at one endpoint of the slow corner (`data_xbar` return to the slip buffer's
compare), where sign-off reads +0.196 ns (`doc/port_timing.rst`). The flow's extraction gives
sign-off's slack to the tenth of a picosecond when timed with sign-off's Liberty, so the difference
is the cells' alone (run 118's record).

## Claim order level

With eight pairs on one data bank, release 1.1's claim rule let a pair wait for several reservation
holders in turn, and no bound on a pair's delay between two commits was shown at full size (280
cycles measured, design review F8). The `claim_order` level gives every pair its turn. Each bank keeps
a waiting list of the pairs that claimed, and hands the reservation over in a fixed rotating order
after its last holder. A pair taken from the list is designated, and its reservation becomes active at
its own next claim, so the AHB bounds (10, 25 and 38 core cycles) hold as before. A pair then commits
within 528 + 16f + 16a core cycles of its previous commit, with f failed compares and a fetches taken
by the AHB side in that time (specification, Reservations and Pair bound at full size). The rule was
reviewed before the patch (design review G1 to G16) and model-checked at three pairs (specification,
Model checking). The level also mends five defects that release 1.1's RTL has: CNT_REPLAY now counts
the compare that halts a pair, the crossbar's AHB wait assertion allows 16 cycles for each failed
compare of the holder, a store's INJ_CMP flip is reported from MA so that a stale store keeps it
armed, an INJ_CMP or INJ_MEM write in the firing cycle stands, and the register-file clear starts
four cycles after a core reset, away from the fall of BIST_EN (commit 547b851).

Release 1.1 stays as it is: `rtl/`, `tb/` and the flow rebuild it unchanged, and the lock holds
`rtl/`. The level's RTL and bench changes are patches that make applies to a copy, and the level is
laid out by a new run of the flow's own stages on that copy, since its changes reach both pipelines,
the CSR block, the register files and the four arbiters (runs 216 and 217). The frozen table holds its
ports, pin shapes, pin order and outline to release 1.1's. The ECO on release 1.1's routed database
that was tried first (runs 201 to 215) never met setup, its best routed figure -0.205 ns inside bank
0's arbiter. Its scripts (`eco.tcl`, `repair.tcl`, `layout.mk` and the Python and Tcl files they call in `eco/claim_order/`)
stay in the tree outside the build and CI, and run as they stand at commit 503b09b.

| item | where | state at this commit |
|---|---|---|
| RTL and bench patches | `eco/claim_order/rtl.patch`, `bench.patch`; `make claim-order-rtl` applies them to a copy in `build/claim_order/` | bench, mutants and coverage pass on the copy (`make test-claim-order`), with release 1.1's three survivors; the eight-pair case of `ahb` reports gaps of 104 to 136 cycles for every pair against 528; the Murphi counterexamples are bench cases in `sharing` and `ahb`, and each mend has a case that failed before it |
| layout | `make claim-order-final claim-order-views`: the flow's stages with `build/claim_order/` as their folder, on 7 threads | run 217: setup +0.129 ns at the slow corner with maximum RC, hold +0.057 ns, 0 DRC violations; +0.006 ns on the kit's cell Liberty 0.1.4, which the hand-off timing models read (`doc/claim_order/port_timing.rst`, `make port-timing LEVEL=claim_order RUN=217`); supply maps in `doc/claim_order/` (`make power-maps LEVEL=claim_order RUN=217`) |
| sign-off | `signoff/quail_lsc_claim_order.toml`, with the locked limits and `[frozen]` against release 1.1's final database | run 217: `SIGNOFF PASS quail_lsc_claim_order: 30 passed; not applicable: rebuilt, levels, faults, record`, and every own check passed (`make checks LEVEL=claim_order`) |
| both levels in one run | `make signoff` builds both levels side by side, signs both off and runs every own check at both | run 218 (release 1.2): both levels SIGNOFF PASS and every own check passed, in one piece from a clean checkout |

The hand-off timing models declare the die's area (4,513,420 um2), and `make check-views` holds
them to it. Release 1.1's views of run 118 were written before and fail that item. Its views of run
218 and the claim_order level's of runs 217 and 218 pass it.

## Targets and results

The table gives the claim_order level, the netlist that ships, from run 217 (commit 547b851's
patches, signed off with `signoff run signoff/quail_lsc_claim_order.toml`), with release 1.1's figure
from run 118 where it differs. Run 218 (release 1.2) gave the same figures at both levels, but for the
bench's run time (33.3 s at the claim_order level, 24.7 s at release 1.1's, with the machine shared).

| target | specification | claim_order level, run 217 | release 1.1, run 118 |
|---|---|---|---|
| throughput, stream run | 1000 checked instructions per kcycle | 1000 | |
| throughput with divides, stream run second phase | 1000 checked instructions per kcycle | 692 (8 divides in 18 instructions, listed miss) | |
| bench runs on the RTL | all pass, under 40 s together | all 11 pass, 27.5 s of simulation run time | 33.2 s |
| bench runs on the synthesized and final netlists | all pass, memory BIST and peak workload among them | all 11 pass on both (gatesim, 22 of 22 items) | |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (survivors listed in the specification) | |
| coverage | 90% lines and branches | 99.87% lines, 99.63% branches | 99.86%, 99.61% |
| planned size | estimate 32,000 cells, ceiling 96,000 | 72,884 cells in sign-off's count (multiplier 16 by 8) | 72,015 |
| setup at placement (slow corner, 5% OCV, 3% uncertainty) | within 5% of the period (-0.36 ns) | -0.094 ns, TNS -0.255 ns (INJ_CMP bit to the register files' `A_MEN`), with the measured wire values at maximum RC and the macros' 0.6 ns clock lead | -0.667 ns, TNS -2.12 ns |
| setup, all modes, slow corner with maximum RC | 0 ns | +0.129 ns in func and mbist, +3.029 ns in shift | +0.196 ns, +3.160 ns |
| hold, all modes and corners | 0 ns | +0.057 ns (fast corner) | +0.031 ns |
| floorplan utilization and outline | 52% at the outline's freeze, near 1.6 to 1; ceiling 54% since release 1.1 | 53.13% of the fixed core 2630.88 x 1644.30 um, die 2671.20 x 1689.66 um (1.58 to 1) | 52.9% |
| compare within 13 cycles of the leading issue | every instruction but multiply | met, except divide (t+21, listed miss); the pipeline's assertion holds in every bench run | |
| AHB wait at full size, eight pairs with reservations on one bank | bounded (specification, AHB wait) | 9, 23 and 27 core cycles for a read, a word write and a sub-word write against 10, 25 and 38; 309 ns a transfer against 399 ns; with two failed compares of the holder 50 cycles against 57 and 470 ns against 631 ns | 7, 24 and 25 cycles; 290 ns |
| peak power, load phase | about 150 mW planned | 172.6 mW (63.9 mW macros, 33.3 mW clock tree) | 172.4 mW |
| static IR drop | 1.6% at peak power (2% at 1.25 times) | VDD 0.52%, VSS 0.54% at 172.6 mW | 0.59%, 0.53% |
| current density | 60% of the LEF DC limit at 1.25 times peak current | met on every grid wire and via, worst Metal5 of VDD at 61% of the held limit; heaviest tap 39.1 mA at 1.25 times (`make check-current-density`) | 39.2 mA |
| clock trunks | twice minimum width and spacing | rule on all four trunk nets, narrow only in the router's tapers at pins (`make check-clock-trunk`) | |
| scan chains | 8 chains, balanced within 10%, flushed in shift mode | 7 core chains of 1,680 to 1,681 flops and a fabric chain of 152 flush on the final netlist (`make check-scan-flush`) | 1,673 to 1,674 |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over a limit | |
| DRC and LVS | clean | clean (0 DRC violations) | |
| frozen against release 1.1 | ports, pins, pin order and outline unchanged | no change | |
| hand-off views | LEF, Liberty per corner, netlist, SPEF, SDC per mode, GDS | all read back and compared with the layout (`make check-views`) | |

The multiply-and-load phase of the peak workload, sign-off's power and IR checks over its window
on run 217's layout (`make power-multiply LEVEL=claim_order`), draws 149.3 mW with drops of 0.50% on
VDD and 0.53% on VSS (release 1.1, run 118: 149.1 mW). The integration notes (`doc/integration.rst`,
Claim order level) give the level's taps, drops and port timing.

Divide misses the 13-cycle compare bound. A single-pass divider did not fit the slow corner after three
attempts (worst stage 11.43 ns against 7.04 ns), so divide runs in two passes, as the plan allows. Each
divide also takes a second turn of its slot, so one checked instruction per cycle holds for single-pass
instructions only. The specification gives the figures, and the miss is listed in `signoff/pending`.

## RTL freeze

The RTL is frozen as it stands at commit cd016b5, the last commit that changed `rtl/`. From here on an
RTL change needs a reason from a report, a review or a failing test, written in its commit message.
The outline was fixed at the first freeze (commit 749c094) and has not changed since. Release 1.0
froze the RTL at d6263b0. Release 1.1 reopened it for setup, and each change gives its report in its
commit: the divider's operation and signs registered in OP and its second digit selected beside the
first (runs 013 and 117), the commit compare beside the leading entry's syndrome with the register
file's check flip armed without the write request (run 115's `wb_control` to `A_MEN`), the
multiplier's additions on the kept prefix adder (run 116), the CSR read in two cycles (run 115's
`access_addr` to `csr_rdata`), and the AHB wait bounded at full size (specification, Arbitration).
Synthesis toward the delay target and the overlapped digit selection fill the fixed core to 52.9%,
so the floorplan check's ceiling is 54% (specification, Outline):

| item | value |
|---|---|
| synthesized cells, first freeze (749c094) | 66,661 cells, 1,057,070 um2 |
| synthesized cells, release 1.0 (d6263b0) | 62,042 cells, 1,021,346 um2 |
| synthesized cells, release 1.1 (cd016b5) | 72,031 cells, 1,107,365 um2 |
| macros | 16, 1,181,948 um2 |
| core | 2630.88 x 1644.30 um, 4,325,956 um2, 51.8% utilization at the first freeze, 52.9% now |
| die | 2671.20 x 1689.66 um, 4,513,420 um2, 1.58 to 1 |

`flow/quail_lsc/outline.tcl` holds the core and die, the floorplan builds them, and the floorplan check
holds the layout to them. The die area stands as a goal on `die_area_um2` in the specification's
limits (`signoff/quail_lsc.limits.toml`).

## Using the repository

The test command that CI runs is

    make test

which runs `signoff run signoff/quail_lsc.toml --only lock,design,bench,mutants,coverage` (coverage since the RTL freeze). The whole CI sequence
is `.ci/run`: dependencies, the test programs against their generator, the test command, the four-state
reset check, the claim_order level's function checks and reset check, the flow through global
placement, the SRAM reset check, early sign-off, the floorplan check, and the strict antenna check on
its case, which must fail on the one unprotected gate alone.

Other targets:

| target | what it does |
|---|---|
| `make cases` | assembles the test programs and regenerates their expected results with the reference model |
| `make model` | runs the Murphi models (28 runs, about 15 minutes on 4 threads; outside CI) |
| `make synth`, `make floorplan`, `make place` | the front of the flow, each stage saved under `build/quail_lsc/<stage>/` |
| `make cts`, `make global_route`, `make detail_route`, `make eco`, `make eco_round`, `make antenna_eco`, `make final`, `make gds` | the back end: clock tree and repair, routing, the ECO stage on the routed database and its second round on the ECO's own extraction, the antenna ECO for pins that the kit's rule reads near its limit, fill and GDS streamed by KLayout |
| `make views` | the hand-off views in `build/quail_lsc/views/`: LEF abstract, netlist, SPEF, SDC per mode, Liberty per corner |
| `make checks` | the project's own checks (divider stage and commit compare proofs, reset, scan flush, current density, SRAM reset, clock trunk, the floorplan check on the routed database, the views read back against the final layout, and the strict antenna check) on release 1.1, into `build/checks/` |
| `make checks LEVEL=claim_order` | the same checks on the claim_order level (also `make checks-claim-order`), into `build/checks/claim_order/`; see below |
| `make check-floorplan` | outline, utilization, macro places and orientations, pin sides, supply taps, layer settings and scan chains on the global placement (CI) |
| `make check-floorplan-*-bad` | the floorplan check on a damaged input (outline, orientation, pins, utilization, layers, chain); each must fail |
| `make signoff` | release 1.1's chain and the claim_order level's to GDS and the views side by side, both levels' sign-off runs (logs in `build/signoff/`), then every own check at both levels; it fails if any of them fails |
| `make test-claim-order` | lock, design, bench, mutants and coverage on the claim_order level's patched copy (CI) |
| `make claim-order-rtl` | the patched copy of the RTL and bench in `build/claim_order/` |
| `make claim-order-synth`, `make claim-order-place`, `make claim-order-final`, `make claim-order-views` | the flow's stages on the patched copy, saved under `build/claim_order/<stage>/`: synthesis, placement, the back end to fill and GDS, and the hand-off views |
| `make claim-order-image` | the pictures of the level's routed layout, `doc/layout_routed.png` and `doc/layout_routed_detail.png` (run 220's are committed) |
| `make power-maps RUN=<run>` | current-density and static-drop maps per rail in `doc/`, with the tables of drop, current per tap and TopVia2 cuts, from a sign-off run's power and IR results |
| `make power-multiply` | sign-off's power and IR checks on the peak workload's multiply-and-load window, into `build/signoff/multiply/` |
| `make port-timing RUN=<run>` | `doc/port_timing.rst`: clock arrival at the port registers and worst slack per interface at each corner, on sign-off's parasitics and Liberty, and the block's worst slack at the slow corner on both cell Liberty revisions |
| `make check-views` | the hand-off views read back once and compared with the final database and GDS (also in `make checks`) |
| `make check-compare-miter` | a SAT proof in Yosys that the commit compare equals the encoded compare for every input, in seconds (also in `make checks`); `make check-compare-miter-bad` must fail on a compare without the flip's check bits |
| `make check-divider-stage` | a Yosys proof that the divider's stage with the overlapped digit selection equals the sequential selection for every input whose first digit is a single digit (also in `make checks`); `make check-divider-stage-bad` must fail on a stage with one selection limit changed |
| `make check-antenna-strict` | the kit's antenna rule on the final GDS with a driver's or diode's diffusion counted only from the layer that joins it to the gate, and the macros' inner metal and gates seen, by a copy of the kit's deck made at run time (also in `make checks`; about 30 minutes on 4 threads); `make check-antenna-strict-bad` must fail on its case, an inverter whose input meets its driver only through Metal5 (in CI) |
| `make compare-parasitics` | slow-corner setup with sign-off's Liberty on sign-off's parasitics, the ECO's and the hand-off SPEF, to hold the flow's extraction to sign-off's |

`LEVEL=claim_order` takes every check, its failing variant, `power-maps`, `power-multiply`,
`port-timing` and `compare-parasitics` to the claim_order level. They then read the patched RTL copy through
`eco/claim_order/design.json`, the layout and views under `build/claim_order/`, the configuration
`signoff/quail_lsc_claim_order.toml` and its sign-off output in `build/signoff/quail_lsc_claim_order/`.
The level's damaged floorplans and its scan flush with a flop held in reset start from its routed
database and final netlist. The level's documents go to
`doc/claim_order/` and its multiply-and-load run to `build/signoff/multiply_claim_order/`. Without
`LEVEL` the targets check release 1.1.

Stages rerun only when the content of their inputs changes. Release 1.1's OpenROAD runs use 8 threads
(4 up to run 111) and the claim_order level's 7, since results repeat only at one thread count.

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
| `signoff/` | the sign-off configurations of both levels, the specification's limits and the open items |
| `eco/claim_order/` | the claim_order level: RTL and bench patches, its design description and make rules, and the ECO scripts of runs 201 to 215 |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
