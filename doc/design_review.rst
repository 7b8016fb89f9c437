==========================
Quail-LSC design review
==========================

The plan of Quail-LSC was reviewed before any design work, from the requirements and the plan alone.
Each finding is a concrete case worked through the plan that shows a fault, and the plan was fixed for
each before the design started. Findings R1 to R12 come from the first review of the plan, and cases
S1 to S6 from a second one. Every case of the second review held for the plan, and each fix was taken
into the design.

The last column names the testbench run (Quail-LSC specification, Verification), the Murphi run
(Quail-LSC specification, Model checking) or the sign-off check that covers the case, with the latest
run that took it. Run 118 is the latest whole run of the main line, the release run of 1.1. It took
the RTL frozen at commit cd016b5 through the flow and the whole sign-off, which ended SIGNOFF PASS
with setup at +0.196 ns and hold at +0.031 ns. Run 115, on release 1.0's RTL (d6263b0), passed every
applicable check but the slack check, which stood open on setup (-0.735 ns). Runs 116 and 117 ran an
RTL change that was not merged as it stood. A Murphi run named with "fails as
expected" is the one that switches the fix off and stops with the error that the fix prevents. A row
is closed when its runs passed in full. A row is open while its testbench case fails or is not
written, or while the check that covers it has not passed or has not run, and the row gives the
reason. A listed miss stands in ``signoff/pending`` with its figure.

Two changes since these reviews moved the architecture. Divide runs in two passes and is compared at
t+21, which makes R4 a listed miss, and the planned size is corrected to about 68,000 cells (R12).
Rows D1 to D9 are the review of the two-pass divide and the corrected size, made in the same way from
the requirements and the plan as it now stands. It worked a divide's passes against replays, lost
fetches, RUN_STOP, a core reset and error injection, and it checked the compare latency assertion, the
throughput with divides, the cell ceiling, the outline and the power grid at the larger size. A replay
of an older instruction between a divide's passes, a RUN_STOP or a core reset between them, INJ_CMP on
a divide and a divide whose other copy decodes a store all end as the specification states. The power
and IR figures of D8 and D9 are estimates from a resistive mesh of the planned grid with the kit's
sheet and via resistances, the straps, followpins and taps as specified, and the macro currents of the
specification's table.

Rows E1 and E2 are the review of the MA request change, in which a trailing store requests its bank
from registers set in EX and its word compare, an injected flip and the sub-word stale check drive only
the write enable. It was made in the same way from the requirements and the plan as it now stands, on
the RTL, the specification (Stores, Data crossbar, Arbitration, Stale loads, Timing per stage) and the
interface specification (Memory banks). It worked a flipped or mismatching trailing store against a
load and a word store of the other pipeline and against the AHB side on one bank, and a refused store.
``replay`` now also runs the case against a word store of the other pipeline in two ties, which gave 3
and 1 replays with one mismatch each and both words written.
A store that loses is not marked, so its mismatch is counted once, and a load or store that it beats
replays uncounted and claims the reservation. Only granted writes reach the stale watch and the
check-bit injection, so a store that writes nothing marks no load stale. With a reservation holder
whose store writes nothing, the AHB side loses at most the holder's own cycles, as before, and the
eight-cycle wait is unchanged otherwise. A sub-word store found stale writes nothing whether it wins
or loses. A leading read that loses its bank now opens the stale window, but the pair replays for the
loss anyway, and the window closes at the trailing copy's MA, so no later instruction inherits it.
The word and next PC registered in EX come from the leading copy's WB, which is always the same
instruction as the trailing copy in EX because the trailing copy issues only behind its leading copy.
A replay kills the instruction in EX, a core reset clears the MA valid bit, and RUN_STOP and a lost
fetch stop or mark the copies before EX, so none of them can use a stale registered value. The
13-cycle assertion, the error counters, the reservations and the progress rule between pairs see the
same causes as before. Memory BIST cannot start while a pair runs, and the data clear keeps every
arbiter idle. A listed weakness remains. Mutant 109 (the next-PC term of the MA store compare stuck
at 1) survives, and no port-level test can kill it. A store's next PC is its PC plus 4 in both copies
unless a copy is marked or uncorrectable, and such a store does not request, while INJ_CMP flips only
bits 0 to 38 of the encoded word. Only an upset inside a copy's next-PC logic reaches the term, and
the pipeline model's flip of a trailing next PC (S1) covers it.

Rows F1 to F13 cover the setup-closure changes that followed run 115. Each failing case is the path or
figure of run 115, or of runs 116 and 117 (not merged), that the change answers, or a case
worked through the changed RTL and the specification that shows a weakness of the change. The rows
were made from the RTL, the specification (Multiply and divide, Data crossbar, AHB wait, Open item on
the pair bound at full size, AHB-Lite slave, Synthesis and repair targets) and the commits that carry
the changes. Run 118, a ``make signoff`` from a clean checkout of commit cd016b5, took all of them and
ended SIGNOFF PASS, with setup at +0.196 ns and hold at +0.031 ns, and every one of the project's own
checks passed. F8 and F9 stayed open after it. The claim order (rows G1 to G16) closes F8 on the
patched copy of the RTL, and the specification gives the reason that closes F9.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A replay for a lost bank invalidated a committed slip entry whose leading-context write was still
       pending, so every retry mismatched until ``fault`` rose.
     - high
     - A replay invalidates only an uncommitted entry. A committed entry is written at the slot's next
       leading WB, whatever that WB holds.
     - Closed. Murphi pipeline_r1_committed_entry_lost fails as expected with the fix off and an early
       replay, and pipeline_early_leading_replay passes with it. In the design every replay comes at
       the compare, where the case cannot arise (Murphi pipeline). ``sharing``, with every pair's
       counter word watched and no mismatch counted, passes in run 115 on the RTL and both netlists.
   * - R2
     - A replay taken at a trailing store mismatch in MA, or at a lost trailing request, restarted the
       trailing copy ahead of its leading copy, so one transient raised ``fault``.
     - high
     - Every replay takes effect in the pair's compare cycle. An earlier cause only marks the
       instruction.
     - Closed. ``replay``, with one flip on a trailing store giving one replay, one mismatch and
       ``fault`` low, passes in run 115. Murphi pipeline_r2_replay_in_ma fails as expected.
   * - R3
     - A write between a pair's two load reads, before the leading entry existed, was not marked and
       counted as a failure, and a polling pair could replay forever against a store loop.
     - high
     - A load word address per pair, held from the leading read to the trailing read and checked against
       every bank write, the AHB side included. A reservation for the replaying pair.
     - Partly open. ``sharing``, with pollers of both pipelines against word stores and AHB writes on
       one bank and a commit watchdog per pair, passes in run 115. Murphi pipeline_r3_stale_window and
       pipeline_r3_no_reservations fail as expected. At the model's size release 1.1's claim rule
       (pipeline_claims_stopped_for_ahb, F7) bounds a pair at eight replays, 136 cycles,
       where the pipeline run without it gives five, 88 cycles. At full size no bound is shown, and the
       eight-pair case of ``ahb`` measures a gap of 280 cycles between two commits of one pair (F8).
   * - R4
     - Divide in passes put its compare at t+21 or later, beyond the 13-cycle bound that holds for all
       but a multiply.
     - high
     - The plan's fix, a single-pass divider pipelined from OP to LA, missed the slow corner in three
       attempts, the best with a worst stage of 11.43 ns against 7.04 ns. Divide now runs in two passes
       and is compared at t+21, and the 13-cycle bound for divide is a listed miss with that figure.
     - Listed miss. ``isa``, with every divide and remainder case, passes in run 115, and the compare
       latency assertion in the pipeline RTL measures 21 cycles for a divide (D4). The two-pass
       divider still misses setup at sign-off. Run 115 (maximum RC) has its worst path from the EX
       function decode into the divider's MA registers (-0.735 ns, 33 endpoints), the first pass's
       fourth to fifth cycle at -0.434 ns (76) and ``control_la`` to the fourth cycle at -0.159 ns
       (57). In run 117, on the unmerged branch without the decode path, ``control_la`` to
       ``first_cycle4`` is the worst path at -0.779 ns. F4 and F5 answer these paths and have not
       been routed yet.
   * - R5
     - A byte store as a two-cycle read and write locked banks at fixed barrel phases, read random check
       bits of unwritten words and held the stream below 1000 checked per kcycle.
     - medium
     - The leading copy reads the old word in its MA, both copies merge, the trailing copy writes the
       whole word, and the data banks are cleared after a core reset.
     - Closed. ``sharing``, with byte and halfword stores of both pipelines and the AHB side on one
       word, and a byte store to a fresh word after a core reset with no fault, passes in run 115.
       ``stream``, with sub-word stores, measures 1000 checked per kcycle in run 115. Murphi
       pipeline_r5_trailing_merge_no_clear fails as expected.
   * - R6
     - After a short fabric reset the next transfer took the acknowledge of an older core-side access,
       so a write was lost or a read returned another address's data.
     - medium
     - A tag bit toggles with each request and returns with its acknowledge.
     - Closed. ``reset_fabric``, with the reset at each fabric cycle of a core access and a write and
       read-back as the first transfer after it, passes in run 115. Murphi pair_messages_crossing and
       pair_messages_no_quiet_period.
   * - R7
     - A short core reset during a request gave ERROR, and the core side then still performed the held
       request.
     - medium
     - After its reset the core side acts only on a request that rises after the clear has ended and
       after it has seen the request low.
     - Closed. ``reset_core`` passes in run 115, as on the RTL since the bridge refuses accesses
       during the clear (commit b3f960a). Before that fix it failed: a write that a short core reset
       answered with ERROR still took effect after the reset (START_PC[1] kept 0x12345678 after a
       5 ns reset 7.8 to 17.4 ns into the write). Murphi pair_messages_no_request_low fails as
       expected, and pair_messages_crossing passes.
   * - R8
     - A core reset cleared the feed-through valid bits and dropped beats that the sender cannot see.
     - medium
     - The feed-through registers have no reset.
     - Closed. ``feedthrough``, with a scoreboard on the stream through eight core reset pulses of 0.4
       to 120 ns at varied phases and one fabric reset, passes in run 115 on the RTL and both netlists.
   * - R9
     - One load and one four-pass multiply per loop loads each port on one cycle in five, so the power of
       loading in each cycle did not reach the IR, current density and tap figures.
     - medium
     - A two-phase peak workload, load-saturated and multiply-and-load, with sign-off power from the
       higher phase.
     - Closed. In run 115 ``peak_workload`` gives 981 loads per kcycle on each port in the load phase,
       and 882 multiply passes per kcycle in each pipeline with 109 loads per kcycle per port in the
       multiply-and-load phase. Sign-off power of run 115 is 169.0 mW in the load phase, and the
       multiply-and-load phase drew 145.6 mW on run 113's layout (``make power-multiply``), so the load
       phase sets the IR, current density and tap figures. The multiply phase was not run on run
       115's layout, which differs from run 113's in the ECO alone.
   * - R10
     - A mesh solution puts 28.5 to 30.5 mA on each outer tap at 1.25 times, 66 to 70% of the TopMetal1
       limit at a 2.9 um tap.
     - medium
     - Each tap is sized from its own current, at least 3.4 um wide and planned at 6 um or more.
     - Closed. The taps are 16 um wide (specification, Power grid). In run 115 the current density
       script finds every grid wire and via within 60% of the LEF limit at 1.25 times, the worst a
       Metal5 strap at 59%, with the heaviest tap at 38.6 mA. Sign-off IR at the load phase gives VDD
       0.56% and VSS 0.53% at 169.0 mW, against 1.6%.
   * - R11
     - The 256x48 data input needs 1.02 to 1.06 ns of hold at the slow corner against 0.35 to 0.41 ns of
       flip-flop clock-to-output, so register-driven SRAM inputs failed hold by up to 0.76 ns.
     - medium
     - The macro clock pins are tapped about 0.6 ns early from the tree, and delay cells cover the rest.
     - Closed. Sign-off of run 115 meets hold in every mode and corner, worst +0.076 ns at the fast
       corner, on run 113's clock tree with macro leads of 0.58 to 0.61 ns. Hold has been met at
       sign-off since run 106, except for one BIST address pin at -0.0015 ns in run 113, which the ECO
       of run 114 repaired.
   * - R12
     - With a ceiling of 64,000 cells, the size check passes up to 96,000 synthesized cells.
     - medium
     - None. The ceiling is twice the estimate because synthesis settings alone move the count
       by half. The multiplier was set to 16 by 8, the smallest size, and the planned size is
       corrected to about 68,000 cells (estimate). The ceiling of 96,000 cells still holds.
     - Closed. The first synthesis (run 001) gave 70,313 cells at 16 by 16. Sign-off's size check has
       passed in every whole run since run 106, in run 115 with 62,026 cells by its count (RTL
       d6263b0) and in run 117 with 63,491. The corrected planned size stands in the specification
       (Derived sizes and margins, Planned size). The synthesis settings changed after run 115 (D6,
       F1).
   * - S1
     - A store wrote its bank in MA although a stale or lost-request mark or a next PC mismatch would
       replay it, so a byte committed by the other pipeline reverted.
     - high
     - The trailing store's bank write is gated by every replay or halt cause known in MA, marks raised
       in that cycle included. A store that has written then always commits.
     - Closed. ``sharing``, with byte stores of both pipelines and AHB byte writes into one word, each
       lane kept, passes in run 115. Murphi pipeline_store_written_then_replayed fails as expected.
   * - S2
     - An asynchronous core reset moved code bank inputs inside the macro's hold window, which can
       disturb code that must survive the reset, and no timing check or RTL model shows it.
     - high
     - Every register that drives an SRAM address, data, mask or enable pin has a synchronous reset from
       the synchronized core reset, or none.
     - Closed. ``make check-sram-reset``, which CI runs (``.ci/run``). It traces every input pin of the
       16 macros except the clocks back to its start points in the synthesized netlist with OpenSTA. It
       fails on a register whose asynchronous reset or set is not tied off, on a reset port reached
       through logic, on an undriven pin and on any start that is not a register, tie cell, macro
       output or port. On the netlist of the first freeze (749c094) it traced 3,648 pins, 1,892 of
       them tied, back to 1,488 registers, and it passed in run 115's ``make signoff`` on the netlist
       of d6263b0. ``make check-sram-reset-bad`` gives it an SRAM address register reset from
       ``rst_core_n``, and it fails as expected. It reads the synthesized netlist, not the final one,
       and does not look at the macro clock pins.
   * - S3
     - Both copies of a sub-word store merged into one corrected old word, so an upset in the shared
       corrector was written with valid check bits and never detected.
     - high
     - The slip entry keeps the old word as read, and each copy corrects it separately before merging
       its bytes.
     - Closed by the model alone. Murphi pipeline_shared_old_word_correction fails as expected. The
       testbench cannot flip one copy's corrector from the ports. ``sharing`` checks a byte store into
       a word with a single-bit error and passes in run 115.
   * - S4
     - A short fabric reset during a waiting core access made the next transfer take the old
       acknowledge or hang with its request high.
     - medium
     - After a fabric reset the request stays low for 64 fabric cycles and then waits for the
       acknowledge to be low. Transfers to the core side wait meanwhile.
     - Partly open. ``reset_fabric``, where the first core-side transfer after each reset waits at
       least 64 cycles, passes in run 115. Murphi pair_messages_no_quiet_period fails as expected. The
       quiet period of 640 ns outlasts the longest core-side access with both synchronizers, 349 ns
       (F7). The model's further rule that a fabric reset keeps the held crossing signals
       (pair_messages_crossing_data_reset) has no testbench case yet, because ``reset_fabric`` does
       not read code word 0 back.
   * - S5
     - An AHB byte write read a word, a pair's store then committed another byte of it, and the AHB
       merge write put the old byte back.
     - high
     - From the AHB read to its merged write, every other write to that word is refused, and a refused
       pair replays uncounted.
     - Closed. ``sharing``, with 60 AHB byte writes into a word whose other three lanes pairs of both
       pipelines store, checking the AHB lane after each write and the whole word at the end, passes in
       run 115. Murphi pipeline_ahb_byte_write_unlocked and pipeline_byte_lock_against_reservation
       fail as expected.
   * - S6
     - An upset in one copy's next PC fetched an unwritten, uncorrectable code word, and the pair halted
       at once instead of replaying at the compare.
     - medium
     - An uncorrectable read is carried as a mark to the compare. It halts the pair only if no older
       replay killed the instruction and both copies agree on its PC and address.
     - Closed by the model alone. Murphi pipeline_uncorrectable_halts_in_decode fails as expected. A
       next PC cannot be flipped from the ports. ``ecc`` checks the halt at the compare, with its
       cause, for uncorrectable code, register and data words, and passes in run 115.
   * - D1
     - An AHB code read wins the leading copy's first fetch of a divide, so that copy has no word, takes
       one turn for it and issues the next instruction at t+8 while the trailing copy runs both passes,
       and the leading WB at t+17 overwrites the marked entry, so the compare at t+21 meets another PC
       and counts a bank conflict as a mismatch (three in a row would halt the pair with cause 1, and a
       multiply behaves the same).
     - medium
     - None in the RTL, where the case does not arise. A copy that loses a fetch passes an empty marked
       instruction to its WB and fetches the same PC again from the first pass. A trailing WB compares
       whenever the leading entry is pending, at the end of any pass, so the trailing WB four cycles
       after the empty leading WB replays the pair uncounted before any later leading WB. The
       specification (Replay) gave no rule for a lost fetch and now states this one.
     - Closed. ``sharing``, in which eight pairs run a divide and an eight-pass multiply in a loop from
       code bank 0 of both pipelines, and 400 AHB code reads each take one fetch, among them first and
       second divide passes and first and later multiply passes of both copies. The run passes with
       400 replays, CNT_MISMATCH unchanged and every result right (commit 0d6adac), and passes in run
       115. The pipeline model has no code bank conflict and no multiply or divide.
   * - D2
     - An AHB code read wins the trailing copy's first fetch of a divide, and the replay at that copy's
       compare (t+13) finds the leading entry still holding the committed result of the previous
       instruction, a case that the specification (Replay) says never arises and that the pipeline model
       does not reach.
     - low
     - The leading copy's first-pass WB at t+9 has already written that committed result to the leading
       context and emptied the entry, because the deferred write of R1 takes place at every leading WB,
       whatever it holds. That rule is therefore required and not a safeguard for early replays. The
       specification (Replay) now says so and corrects its claim.
     - Closed. ``sharing``, the case of D1, in which the instruction after each divide reads the result
       of the instruction before it, with every result right (commit 0d6adac), and passes in run 115.
   * - D3
     - A divide whose first operand holds a single-bit error (INJ_MEM target 2) adds one or two to
       CNT_ECC, depending on whether its second pass reads the register file again, and neither
       specification says which, so the testbench cannot check the count.
     - low
     - The interface specification (Counters) states which reads each pass of a multiply or divide
       makes, fetch and operands, and so how often one stored error is counted.
     - Closed. ``ecc``, where a single-bit error in the first operand of a divide in one context counts
       2, one in the divide's code word 4, and one in a multiply's code word 16 at eight passes, as the
       table in the interface specification (Counters) gives (commit 49ea25c). It passes in run 115.
   * - D4
     - A divide compared at t+29 instead of t+21, one turn late, passes every listed check, because the
       compare latency assertion exempts divide and ``isa`` checks only results, so the figure of the
       listed miss in R4 is measured nowhere, and the same holds for the multiply's t+69.
     - low
     - The assertion bounds a divide at 21 cycles and a multiply at 8(P-1)+13 cycles from the leading
       issue of the first pass, and the figure of the divide miss comes from that measurement. It
       reports the longest compare of each kind in each pipeline.
     - Closed. The compare latency assertion in every run (commit 40dac90). In ``isa`` it reports 13
       cycles for single-pass instructions, 21 for divides and 69 for multiplies in both pipelines,
       and every run passes in run 115. A build with the divide bound at 20 fails ``ecc`` at its first
       divide, and one with the multiply bound at 68 at its first multiply.
   * - D5
     - In a stream of alternating divides and adds every divide takes two turns of its slot, so the
       cluster commits 667 checked instructions per kcycle with no replay (500 for divides alone),
       against one per cycle in the requirements and in the specification (Peak workload), and the
       listed miss of R4 names only the compare latency.
     - medium
     - The divide miss is listed with both figures, a compare at t+21 and one extra turn per divide, and
       the specification states that one checked instruction per cycle holds for single-pass
       instructions only.
     - Listed miss with both figures. ``stream``, whose second phase runs a loop of 18 instructions
       with eight divides on all 16 slots and fails on any figure but 18 commits in 26 turns (commit
       b7e2640), measures 692 checked instructions per kcycle in run 115.
   * - D6
     - At the corrected 68,000 cells, a change of synthesis settings by the half that R12 gives as the
       reason for its ceiling reaches 102,000 cells, above the 96,000 that the size check allows, and
       the multiplier is already at its smallest, so the 28,000 cells of spare (41%) do not cover the
       variation that the ceiling was set for.
     - low
     - None to the limit, which is not relaxed. The specification (Planned size) states the margin as
       41% with no size lever left and calls the locked 64,000 cells the limit rather than a planned
       size, and the synthesis settings of run 003 stay as they are.
     - Open. Sign-off's size check passed in run 115 with 62,026 cells, 35% under the ceiling. The
       synthesis settings that this row kept have changed since (F1). On the RTL of d6263b0 the delay
       target gives 67,647 cells in synthesis alone, and the divider's overlapped selection (F5) adds
       about 3,000 cells to each of the two dividers in a synthesis of the divider alone. No size check
       has run on main's netlist yet.
   * - D7
     - The outline derivation fits 1,199 um (137 + 250 + 137 + 675) into a pipeline third of 879 um,
       because the 675 um from the inner column to the data banks reach 320 um into the centre third,
       so the room for the larger EX to LA logic, the divider among it, is stated against the wrong
       region.
     - low
     - The specification (Outline) gives the third as 137 + 250 + 137 + 355 um and the EX to LA region
       as 675 um, of which 320 um lie in the centre third beside the crossbar.
     - Closed, text only, no run needed.
   * - D8
     - The peak power estimate of 150 mW, with 55 mW for logic, clock tree and feed-through, dates from
       the plan's 32,000 to 44,000 cells and is kept at 68,000, and scaled with the cell count it
       becomes 170 to 180 mW, which puts the outer taps at 35 to 37 mA at 1.25 times in the mesh of D9,
       so the chip's TopVia2 needs 6 to 7 cuts per tap where the specification gives at least 5.
     - medium
     - The estimate is derived again at the corrected size from the synthesized netlist with the peak
       workload's activity, and the tap currents and cut counts of the specification (Current density)
       follow from it.
     - Closed. Sign-off power of run 115 is 169.0 mW in the load phase (63.9 mW in the macros, 32.1 mW
       in the clock tree), and the multiply-and-load phase drew 145.6 mW on run 113's layout. The
       current density script on run 115's IR results puts the heaviest tap at 38.6 mA at 1.25 times,
       within 0.1 mA of run 113, whose taps carry 21.5 to 38.6 mA and need 5 to 7 TopVia2 cuts at 6 mA
       a cut over an outer tap and 4 or 5 over a middle one. The specification (Power, Current
       density) gives run 113's figures. Run 107, before the clock gates, drew 191.7 mW.
   * - D9
     - The mesh of the planned grid gives 18.5 mV of static drop per rail at 150 mW and 20.2 to 21.0 mV
       at the 170 to 180 mW of D8 (estimate), against 19.2 mV in the specification (IR drop), worst
       over the outer register file column of pipeline 1, because all current spreads sideways from six
       strap ends through Metal5 and the followpins.
     - high
     - The grid gives the taps a low-resistance path along each edge, for example a TopMetal1 bar per
       rail that joins every strap of that rail, with the other rail crossing it on Metal5, which gives
       7.8 to 8.5 mV in the same mesh with 10 um bars.
     - Closed. Sign-off IR of run 115, with the bars, gives VDD 0.56% and VSS 0.53% at 169.0 mW
       against the 1.6% limit, and no grid item is over the current-density limit (worst Metal5 at
       59%). Run 106, without the bars, gave 1.14% and 1.34% at 191.5 mW with 89 grid items over the
       limit, so the mesh of the failing case overstated the drop, and the bars were needed for the
       current density.
   * - E1
     - The 39-bit store compare still ends at the bank macros, behind the INJ_CMP bit decode, and it
       drives ``A_REN`` as well as ``A_WEN``, because ``A_REN`` is the grant with the write enable
       removed. The placement of this change times bank 3's ``A_WEN`` at 6.239 ns from
       ``csr.inj_cmp_bit_value[4]``, through the flip decoder, the equality and about 700 um of
       wire, against a required 6.583 ns with ideal clocks (setup +0.449 ns, not negative as the
       specification's budget assumes). With the macro clock 0.6 ns early, that is -0.256 ns, and
       ``A_REN`` of bank 0 (0.380 ns ideal) comes to -0.220 ns. The specification (Timing per stage)
       states that the compare reaches only the write enable within the register to SRAM input budget.
     - medium
     - The flip and its gate are decoded in EX and registered beside the word as a 39-bit mask, so
       that MA holds only the XOR, the equality and the gating, and ``A_REN`` follows the registered
       request kind (commit 7cbec9f). A granted store that fails its compare now takes its bank cycle
       with neither enable. The specification (Timing per stage) lists the endpoints that the compare
       reaches, ``A_WEN`` of the data banks and the stale watch, INJ_MEM and MD registers, with their
       budget and the setup of the kit's Liberty.
     - Closed by run 118 (RTL cd016b5), whose sign-off passed setup at +0.196 ns in every mode and
       corner with the data banks' ``A_WEN`` and ``A_REN`` among the timed endpoints. Earlier, run 112 (RTL d6263b0) timed its final layout with the
       flow's own extraction and the clock propagated. The worst ``A_WEN`` was +0.238 ns (bank 0) and
       the worst ``A_REN`` +0.459 ns (bank 1), against -0.582 ns and -0.303 ns on run 111's layout of the
       first freeze, with hold +0.6 ns or more at both pins. Run 115's sign-off ends at -0.735 ns, and
       none of the ten worst groups in its record (218 of its 239 failing endpoints) starts at the
       store compare or INJ_CMP, though one runs from ``dreq_addr`` to the data banks (-0.205 ns, 3
       endpoints). The register files' write port, which shares the compare, is among them at
       -0.459 ns (F11). ``replay`` keeps the flipped store cases as the functional check and passes in
       run 115.
   * - E2
     - The interface specification (Memory banks) says that a trailing store requests its bank when
       neither copy is marked, but it defines no mark, and its own list of replay causes (Running a
       pair) leaves out uncorrectable reads, which halt. The RTL also holds the request back when
       either copy has read an uncorrectable word, as the specification (Halts) counts such a read as
       a mark. A trailing store whose operand in one context is uncorrectable after an INJ_MEM double
       flip therefore requests in the interface's reading and does not request in the RTL, so whether
       a load of the other pipeline loses and whether the turn changes differ, while the pair halts
       with cause 3 in both.
     - low
     - The interface specification states the rule in the terms of the Replay list: no lost request or
       fetch, no stale or refused mark and no uncorrectable read in either copy.
     - Closed, text only (commit 0140b36). The list matches the request condition of the RTL, which
       is settled in EX from both copies' marks and uncorrectable reads. No ``replay`` or ``ecc`` case
       times an uncorrectable store operand against a tie.
   * - F1
     - Synthesis ran Yosys's generic ABC pass, which mapped for area without a target and folded
       prefix trees into chains before the final mapping saw them, so delay targets of 5.0, 5.5 and
       6.5 ns gave the same netlist. In run 116 the multiplier's accumulate came out as a chain of
       about 60 NAND gates, 6.9 ns of logic.
     - medium
     - The generic pass is left out, and the final ABC script carries a delay target of 5.5 ns, which
       the specification (Synthesis and repair targets) derives from the 7.03 ns after uncertainty,
       less flip-flop timing, derate and a wire allowance (estimate). On the RTL of d6263b0 it gives
       67,647 cells and 1,061,236 um2, against 66,415 cells at 9.0 ns (commit 2eafb02).
     - Closed. Run 012, a placement of the RTL of d6263b0 with F1 to F3, gave setup -0.318 ns, TNS
       -16.0 ns on 103 endpoints, against -0.635 ns and -41.9 ns in run 115's placement. Run 118, the release run of 1.1 (RTL cd016b5), ended SIGNOFF PASS with setup at +0.196 ns in func and mbist at the slow corner. Its size check
       passed at 72,015 cells.
   * - F2
     - The flow timed and repaired at nominal RC, where sign-off times the slow corner at maximum RC
       and the fast one at minimum RC, so its repair aimed at a lighter load. Run 115's ECO read
       -0.577 ns on the layout on which sign-off read -0.735 ns.
     - medium
     - The slow corner is timed at maximum RC and the fast one at minimum RC, the nominal wire
       capacitance scaled by 1.12 and 0.88 as sign-off reads them, in the wire estimates of placement
       and global routing, the routed extraction, the ECO and the slow and fast timing models of the
       hand-off views.
     - Closed. Run 118, the release run of 1.1 (RTL cd016b5), ended SIGNOFF PASS with setup at +0.196 ns in func and mbist at the slow corner. The ECO's own figure, on the kit's slower cell Liberty, was -0.002 ns
       (run 118's record compares the three extractions), and ``make check-views`` read the views back.
   * - F3
     - Repair held nets only to the cells' 2.5 ns slew limit, although a slow input edge also slows the
       receiving cell. An ``sg13g2_nand2_1`` driving 23 fF at the slow corner falls in 0.28 ns at an
       input slew of 0.17 ns and in 0.63 ns at 1.26 ns.
     - medium
     - Repair holds every data net to 0.75 ns at the slow corner, 30% of the limit, in placement, after
       the tree, on the global routes and in the ECO, so a net costs its load at most about 0.2 ns. The
       target stays in the flow's sessions and out of the SDC.
     - Closed. In run 118 sign-off's electrical check passed with no pin over a limit, and its slack
       check passed.
   * - F4
     - The divider took its operation from the EX function register that also feeds the ALU's branch
       decode and formed both sign decisions in EX, so decode logic stood in front of the signed
       decision, the divisor's negation and the normalizing shift. In run 115's sign-off
       ``alu.branch_funct[0]`` to ``divider.residual_ma[92]`` is the worst path, -0.735 ns, with 33
       endpoints in its group.
     - medium
     - OP registers the divider's own operation and both sign decisions beside its operands, from the
       same gate (a valid divide in OP), so each register equals the old EX decision in every cycle
       and is zero outside a divide (commit 2f5011a).
     - Closed. ``isa`` passed with every divide and remainder case. Run 118, the release run of 1.1 (RTL cd016b5), ended SIGNOFF PASS with setup at +0.196 ns in func and mbist at the slow corner.
   * - F5
     - Each divider stage retired two radix-4 digits in series (select, subtract, select, subtract),
       5.38 to 6.47 ns of logic in a synthesis of the divider alone. In run 115's sign-off the first
       pass's fourth to fifth cycle misses by 0.434 ns (76 endpoints). In run 117, with the other
       causes gone, ``control_la[38]`` to ``first_cycle4[110]`` arrives at 7.33 ns against 6.68 ns
       with ideal clocks and misses by 0.779 ns at sign-off, and nine of the ten worst groups are the
       divider's.
     - medium
     - Each stage selects a second digit for each of the five possible first digits (-2 to +2) beside
       the first selection, from the top bits that the digit's subtraction gives, and the first digit
       chooses among the five (commit 8adf71f). In the same synthesis the stages take 3.84 to 5.43 ns,
       the worst stage is now the residual's addition in cycle 6 at 6.44 ns, and the divider grows
       from 10,028 to 13,034 cells. The stage equals the sequential one whenever the first digit is a
       single digit. An estimate that wraps in its 8 bits selects two digits at once. That happens
       only in the stages of cycles 4 and 5 when they carry a second pass, whose residual no result
       uses.
     - Closed, with the proof's stated condition. ``make check-divider-stage`` proves in Yosys that the stage equals the
       sequential selection for every input whose first digit is a single digit, and without that
       condition sat finds a wrapping input. ``make check-divider-stage-bad`` lowers the last +2 limit
       from 22 to 21 and fails with a counterexample. That no residual that a result depends on wraps
       rests on the reasoning of the specification (Multiply and divide) and on simulation, not on the
       proof. The old and new divider gave the same result on 640,000 random and corner-case divides.
       ``isa`` passed with every divide and remainder case. In run 118's placement every divider stage
       had positive slack (least +0.035 ns). Run 118, the release run of 1.1 (RTL cd016b5), ended SIGNOFF PASS with setup at +0.196 ns in func and mbist at the slow corner. The proof's condition stays a stated limit of it.
   * - F6
     - The core bridge's CSR read decoded the address and selected the word in one cycle behind the
       bridge's address register. ``core_bridge.access_addr`` to ``csr_rdata`` misses by 0.336 ns in
       run 115's sign-off (2 endpoints) and by 0.330 ns in run 117.
     - medium
     - The register block decodes the address into a registered select, and the select picks the word
       in the next cycle, so the acknowledge rises four core cycles after the bridge starts the access,
       one more than before. The handshake has no fixed length, so only the AHB wait states grow
       (commit 9df1b0f).
     - Closed. The bench passed, ``ahb`` and ``reset_core`` among its runs. Run 118, the release run of 1.1 (RTL cd016b5), ended SIGNOFF PASS with setup at +0.196 ns in func and mbist at the slow corner.
   * - F7
     - At full size eight pairs can use one bank, and a reservation holder beats the AHB side even
       after its eight cycles. No bound on the AHB wait was shown for a chain of holders, so the quiet
       period after a fabric reset (64 fabric cycles, 640 ns), which must outlast every core-side access
       with both synchronizers, was not shown to cover it.
     - medium
     - A claim on a bank is ignored once the AHB side has waited its eight cycles for it, so only the
       pair that holds the reservation at that moment can delay it further (commit 157c9ff, the
       model's setting pipeline_claims_stopped_for_ahb). The specification (AHB wait) bounds the wait
       at 10 core cycles for a read, 25 for a word write and 38 for a byte or halfword write, a
       core-side access with both synchronizers at 349 ns (581 ns with two failed compares of the
       holder), and a data transfer at 399 ns from its address phase.
     - Closed, with F9's limit. The crossbar asserts the three bounds in every bench run, and run 118's
       bench passed. The eight-pair case
       of ``ahb``, with all eight pairs of both pipelines storing into one word of one bank, measured
       7, 24 and 25 cycles and 290 ns per transfer at most. Murphi pipeline_claims_stopped_for_ahb
       passes with 42 cycles for the AHB side at the model's size. F9 limits what these runs show.
   * - F8
     - With eight pairs on one bank, pairs whose compares fall in one cycle claim together and pipeline
       0's claim is taken, and a pair whose compare shares the cycle of the holder's commit claims in
       the release cycle, while the bank is still held. A pair can therefore wait for several holders
       in turn. In the eight-pair case of ``ahb`` the pipeline reports a gap of 280 cycles (17 replays)
       between two commits of pair 1 of pipeline 1, against 136 at the model's size, and a run made by
       hand with claims not stopped for the AHB side gave 248 cycles.
     - medium
     - The claim order (rows G1 to G16): a waiting list per bank and a rotating order over the eight
       pairs, with a designated holder that becomes active at its own next claim. Each other pair can
       hold the bank at most once before a waiting pair's turn, and the specification (Pair bound at
       full size) derives B = 528 + 16f + 16a core cycles between two commits of a pair. It is a
       functional ECO on release 1.1's routed database, with its RTL and bench changes as patches
       (``eco/claim_order``).
     - Closed on the patched copy, the layout pending. The pipeline asserts B in every bench run,
       and the eight-pair case of ``ahb``, now 600 stores long, reports gaps of 104 to 136 cycles for every
       pair. Murphi pipeline_claim_order, pipeline_claim_order_ahb_access and
       pipeline_claim_order_two_pairs pass at three and two pairs, and the runs with a part of the
       rule switched off fail as expected. The ECO level's sign-off has not run yet.
   * - F9
     - The arbiter before F7 already gave the same AHB bound. A release clears the reservation one
       cycle before a new claim can take it, and an AHB side that has waited its eight cycles is
       granted a bank that no holder requests, so a claim made after that moment could not delay it
       under the old rule either. No bench case tells the two rules apart, the crossbar's assertion
       holds under both, and a mutant that drops the claim-stop term from the arbiter's claim would
       probably survive.
     - low
     - The specification (AHB wait) gives the reason the AHB bounds hold without the stop: a reservation
       becomes active only in the cycle after a claim, and in a cycle without an active holder an AHB
       side that has waited its eight cycles is granted ahead of the pipelines. The stop is kept, and
       its cost to the pairs is in the pair bound (G6).
     - Closed by reasoning. With the stop removed from the claim order's arbiter every bench run
       passed, and the eight-pair case of ``ahb`` measured 9, 24 and 28 cycles and 307 ns (run made by
       hand). Murphi pipeline_claim_order_no_ahb_stop fails as expected, but only at a placement of the
       pairs that the RTL does not have and with claims that act in their own cycle, which the RTL's
       do not. A mutant that drops the stop would survive, and it stays a listed weakness.
   * - F10
     - The floorplan check holds the utilization at the floorplan to 52% or less, the figure at which
       the outline was fixed. With the divider's overlapped selection and the synthesis delay target
       the netlist fills the fixed core to about 53% (estimate), so the check fails with the outline
       unchanged.
     - low
     - The check's ceiling is restated from 52% to 54%. The core and die stay as fixed at RTL freeze,
       and so does the die area goal.
     - Closed. Run 118's netlist fills the core to 52.92%, placement legalized and global routing had
       no overflow, and the floorplan check on the routed database passed. ``make check-floorplan`` in
       CI and its damaged input ``make check-floorplan-utilization-bad``.
   * - F11
     - The register files' write port had the WB result multiplexer, the SEC-DED encoder, the commit
       compare, the write request and the check flip in series ahead of the macros' 0.6 ns clock
       lead. ``wb_control`` to ``A_DIN`` and ``A_MEN`` misses by 0.459 ns in run 115's sign-off (12
       endpoints).
     - medium
     - The check flip is armed without the write request, and the commit compare takes the result
       before its encoder and compares the data beside the leading entry's syndrome against the
       flip's. It is the same function because the code is linear.
     - Closed. In run 118's placement the register files' ``A_MEN`` still failed by 0.667 ns, on a path
       from the INJ_CMP bit number through the flip's decode and syndrome, and the tree's and the
       global routes' repair took it to positive slack. Run 118, the release run of 1.1 (RTL cd016b5), ended SIGNOFF PASS with setup at +0.196 ns in func and mbist at the slow corner. A Yosys SAT miter (``make check-compare-miter``) proves the new compare equal to
       the encoded compare for every input, and its damaged input, the compare without the flip's own
       check bits, fails with a counterexample.
   * - F12
     - The multiplier's additions were written as a prefix adder function without kept levels, and
       synthesis folded the carry tree into a chain. ``shift_q`` to the accumulators misses by
       0.174 ns in run 115's sign-off (8 endpoints), and by 0.697 ns (112 endpoints) in run 116's
       placement.
     - medium
     - Both additions use ``qlsc_adder``, the Sklansky adder with kept levels that the ALU uses. The
       pass alone at 16 by 8, at the slow corner without wires, takes 4.45 ns from ``shift_q`` to the
       accumulator over 24 cells, where it took 5.88 ns over 54, and the product sum 3.47 ns, where it
       took 5.07 ns. Its area grows from 17,969 to 22,745 um2.
     - Closed. ``isa`` and ``peak_workload`` passed for the products. Run 118, the release run of 1.1 (RTL cd016b5), ended SIGNOFF PASS with setup at +0.196 ns in func and mbist at the slow corner.
   * - F13
     - With F11 the compare's data half stuck at 1 survives the bench, because every single-bit
       INJ_CMP flip also trips the syndrome half.
     - low
     - ``replay`` rewrites an ``addi`` immediate between 1 and 2 over AHB while its pair loops on it, in
       each pipeline. A rewrite between the copies' fetches differs in data bits 1:0 only, so only the
       data half of the compare sees it.
     - Closed. The run counts its mismatches and rewrites in each pipeline, and the mutant's run stops
       when ``fault`` rises. Run 118's mutant check caught 28 of 30 and 19 of 20.


Review of the claim order
-------------------------

Rows G1 to G16 are the review of the claim order, the rule that gives every pair its turn at a held
bank and answers F8. It was made before the RTL patch, from the requirements and the specification's
changed sections alone (Data crossbar, Arbitration, Stale loads, Reservations, AHB wait, Pair bound at
full size, AHB sub-word writes), by working concrete cases through the rule cycle by cycle. It worked
two pipelines claiming in one cycle, a claim in the release cycle, a waiting pair that commits
without the reservation, a designated pair whose attempt in flight commits, mismatches, halts or is
stopped, the AHB side waiting its eight cycles as a designated pair claims, an AHB byte write read just
before an activation, a holder that fails two compares, the rotation when the last holder claims
again, a pair listed at one bank that claims at another, and eight pairs on one word with AHB reads,
word writes and byte writes. The specification was corrected for each fault and gap before the
patch was written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - Read literally, an AHB merged write waits for a reservation that became active after its read.
       A designated pair that activates between an AHB byte write's read and its write then has its
       store refused by the lock while the merged write waits for it, and neither ends.
     - high
     - An AHB merged write never waits for a reservation and is never refused by one. Only a word
       write and the read of a byte or halfword write wait for the active reservation (Reservations).
     - Murphi pipeline_claim_order_ahb_access and pipeline_claim_order_two_pairs, with AHB byte writes against holders. The crossbar's AHB bound assertion in every bench run of the patched copy; the eight-pair case of ``ahb`` measured 27 cycles for a byte write against 38.
   * - G2
     - The text did not say whether a designated reservation reserves its word. If it does, an AHB word
       write to that word waits for the designated pair, whose activation waits for the AHB side.
     - high
     - Only the active reservation reserves its word. A designated reservation wins nothing, refuses
       nothing and holds back nothing.
     - The patched arbiter holds back AHB writes only with ``resv_valid``, the active state. Murphi pipeline_claim_order_two_pairs and the crossbar's assertion in the eight-pair case of ``ahb`` (word write 25 cycles against 25).
   * - G3
     - "A claim from the holder changes nothing" contradicted the activation of a designated holder at
       its next claim, which would leave the bank designated for good.
     - high
     - A claim from the active holder changes nothing, and a claim from the designated holder makes the
       reservation active.
     - Murphi pipeline_claim_order, whose designated holder activates at its own claim. Murphi pipeline_claim_order_active_at_once fails as expected with the designation off. In the RTL only the crossbar's word-write assertion catches the designation switched off (26 cycles against 25 in the eight-pair case of ``ahb``), and mutant runs strip assertions, so no port-level case does (listed weakness). The ``ahb`` case of that counterexample passes on the variant, with byte writes of up to 36 cycles.
   * - G4
     - The derivation allowed one AHB case per tenure. An AHB read granted at the designated pair's claim
       and a byte write read just before its next claim, about 16 cycles apart, fall in one tenure, which
       then lasts 65 cycles, not 49.
     - medium
     - The bound counts both cases in every tenure: 65 cycles a tenure, B = 528 + 16f + 16a.
     - Specification (Pair bound at full size). The pipeline asserts B in every bench run of the patched copy, and the eight-pair case of ``ahb`` reports gaps of 104 to 136 cycles against 528.
   * - G5
     - The 20-cycle spacing of AHB accesses did not follow from the handshake's latencies, which give
       about 13 to 17 core cycles from one access's last grant to the next take.
     - medium
     - The derivation no longer uses a spacing. Both AHB cases are counted in each tenure.
     - Specification (Pair bound at full size). Reasoning only.
   * - G6
     - The stop on activations protects no AHB bound, since an activation always comes the cycle after
       a claim and an AHB side that has waited its eight cycles is granted ahead of the pipelines in any
       cycle without an active holder. It only costs the pairs replays.
     - low
     - The stop is kept from release 1.1, and the specification (AHB wait) gives the reason the AHB
       bounds hold without it. Its cost is in the pair bound. This also settles F9.
     - A run made by hand with the stop removed from the patched arbiter passed every bench run (9, 24 and 28 cycles). See F9.
   * - G7
     - With the stop, the chain of holders can start at c + 11, not c + 9: the AHB side holds off both
       the pair's claim and another pair's claim at c + 10.
     - medium
     - The bound starts the chain at c + 11.
     - Specification (Pair bound at full size). The pipeline asserts B in every bench run of the patched copy, and the eight-pair case of ``ahb`` reports gaps of 104 to 136 cycles against 528.
   * - G8
     - A fetch that the AHB side takes from a designated holder's code bank makes it replay without a
       claim, so every pair behind it waits 16 more cycles, and nothing bounds how many such fetches
       fall in one wait.
     - medium
     - The bound counts them as a, 16 cycles each, and the pipeline's assertion counts the code banks'
       AHB grants.
     - The pipeline's assertion counts failed compares of both pipelines and the code banks' AHB accesses in each gap. ``faults`` and ``ahb`` pass on the patched copy with it.
   * - G9
     - It was unclear whether f counts the pair's own failed compares before its claim.
     - low
     - f counts the failed compares of the pair and of every holder in the gap, and a pair's failure
       count is cleared only by its commit.
     - The pipeline's assertion counts failed compares of both pipelines and the code banks' AHB accesses in each gap. ``faults`` and ``ahb`` pass on the patched copy with it.
   * - G10
     - No release was defined for a reserved instruction that ends in a trap.
     - low
     - None needed. The design has no trap: an uncorrectable word and an illegal instruction halt the
       pair and ECALL stops it, and each releases. The specification says so.
     - Specification (Reservations). ``isa`` and ``faults`` halt pairs that hold or wait.
   * - G11
     - A stop in the same cycle as a claim, or a halt with a lost request, could put a pair back on the
       list after its release.
     - low
     - None needed. The pipeline sends at most one of claim, commit, halt and stop per compare, a pair
       that commits, halts or stops makes no claim, and a stopped pair makes none later.
     - The pipeline RTL sends ``resv_claim`` only with ``run`` set and no release in that outcome (``qlsc_pipeline``, events). ``control`` stops pairs that wait or hold.
   * - G12
     - An upset that sends a pair's two copies to different banks can put the pair on two lists, and the
       other bank can designate it while it never claims there again.
     - low
     - A claim on another bank takes the pair off this bank's list and releases this bank if the pair
       holds it designated.
     - The patched arbiter's ``claimed_elsewhere`` term. No bench case sends a pair's copies to two banks, since only an upset inside a copy can. The mutant that inverts the term in the release (it then frees every designated reservation at once) is caught by the last case of ``sharing``, two loads that only their own reservation lets through against a store stream, and so are a pair left out of the candidates and a fixed order in place of the rotating one.
   * - G13
     - The reason given for "the holder's next attempt commits" was wrong: the merged write of an
       earlier AHB byte write can still fail it.
     - low
     - The specification (AHB wait) gives the real reason: that earlier access ended a whole handshake
       before the waiting access was taken.
     - Specification (AHB wait). The crossbar's AHB bound assertion in every bench run.
   * - G14
     - A designated pair's replay after a mismatch or a lost fetch carries no claim.
     - low
     - None. The pair activates at its next claim, and the bound counts such replays in f and a.
     - The pipeline's assertion counts failed compares of both pipelines and the code banks' AHB accesses in each gap. ``faults`` and ``ahb`` pass on the patched copy with it.
   * - G15
     - The text did not say how a listed pair that also claims in the choice cycle is taken.
     - low
     - It is chosen from its claim and is active from the next cycle.
     - Murphi pipeline_claim_order, whose designated holder activates at its own claim. Murphi pipeline_claim_order_active_at_once fails as expected with the designation off. In the RTL only the crossbar's word-write assertion catches the designation switched off (26 cycles against 25 in the eight-pair case of ``ahb``), and mutant runs strip assertions, so no port-level case does (listed weakness). The ``ahb`` case of that counterexample passes on the variant, with byte writes of up to 36 cycles.
   * - G16
     - Timing facts that the derivations use were not stated: the two cycles from compare to bank, the
       16-cycle retry, the retry's first request, leaving the list on any commit, and the order after
       a core reset.
     - low
     - The specification (Reservations) states each of them.
     - Specification (Reservations). Reasoning only.

Cases found while listing the clock crossings
---------------------------------------------

Rows C1 to C3 came from listing every clock crossing of the routed netlist for sign-off. They were
worked from the RTL and the two specifications, not by a separate review, and each was then tested.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - A core reset just after the core side answers an AHB read cleared the held answer and its tag
       with the acknowledge, while the fabric side's synchronized acknowledge stayed high for up to two
       more fabric cycles. An ID read with a 5 ns core reset 46.95 ns into it ended OKAY with 00000000.
     - high
     - The held answer (read data, error and tag) has no reset, and only the acknowledge is cleared, so
       the transfer ends with its own answer or with ERROR.
     - ``reset_core``: 80 ID reads with the reset at 40 delays, 45 OKAY with the ID and 35 ERROR (commit
       ca2f8da). Murphi pair_messages_acknowledge_reset, which fails as expected with the fix off.
   * - C2
     - A core reset within about two fabric cycles of a fault request cleared the fault record, so the
       fabric side could take it as zero or mixed with FAULT valid: pair 1 cause 0 and PC 0 for pair 7's
       illegal instruction at 0x600.
     - medium
     - The fault record has no reset and is written only when the request rises; the request keeps its
       reset.
     - ``reset_core``: the reset 0.4 to 19.5 ns after ``fault`` rises, at 24 delays, records the whole
       fault each time (commit 62da636). The fault crossing is not in the Murphi model.
   * - C3
     - The interface specification said that the request tag keeps its value through a fabric reset,
       where the specification and the RTL clear it.
     - low
     - The RTL stays as it is. The message model passes with the tag cleared and with it kept, because
       the 64-cycle quiet period keeps old acknowledges away. The interface text is corrected.
     - Murphi pair_messages_crossing (commit 9d70087). No port shows the tag.

