==========================
Quail-LSC design review
==========================

The plan of Quail-LSC was reviewed before any design work, from the requirements and the plan alone.
Each finding is a concrete case worked through the plan that shows a fault, and the plan was fixed for
each before the design started. Findings R1 to R12 come from the first review of the plan, and cases
S1 to S6 from a second one. Every case of the second review held for the plan, and each fix was taken
into the design.

The last column names the testbench run (Quail-LSC specification, Verification), the Murphi run
(Quail-LSC specification, Model checking) or the sign-off check that covers the case. A Murphi run
named with "fails as expected" is the one that switches the fix off and stops with the error that the
fix prevents. A row is closed when its runs pass. A row is marked open while its testbench case fails
on the RTL and stands in ``tb/pending``, while its case is not written, or while its run needs a stage
of the flow that no run has reached yet, and the row gives the reason.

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
     - Murphi pipeline_r1_committed_entry_lost fails as expected with the fix off and an early
       replay, and pipeline_early_leading_replay passes with it. In the design every replay comes at
       the compare, where the case cannot arise (Murphi pipeline). ``sharing``, with every pair's
       counter word watched and no mismatch counted.
   * - R2
     - A replay taken at a trailing store mismatch in MA, or at a lost trailing request, restarted the
       trailing copy ahead of its leading copy, so one transient raised ``fault``.
     - high
     - Every replay takes effect in the pair's compare cycle. An earlier cause only marks the
       instruction.
     - ``replay``, with one flip on a trailing store giving one replay, one mismatch and
       ``fault`` low. Murphi pipeline_r2_replay_in_ma fails as expected.
   * - R3
     - A write between a pair's two load reads, before the leading entry existed, was not marked and
       counted as a failure, and a polling pair could replay forever against a store loop.
     - high
     - A load word address per pair, held from the leading read to the trailing read and checked against
       every bank write, the AHB side included. A reservation for the replaying pair.
     - ``sharing``, with pollers of both pipelines against word stores and AHB writes on one
       bank and a commit watchdog per pair. Murphi pipeline_r3_stale_window and
       pipeline_r3_no_reservations fail as expected, and the pipeline run bounds a pair at five replays,
       88 cycles.
   * - R4
     - Divide in passes put its compare at t+21 or later, beyond the 13-cycle bound that holds for all
       but a multiply.
     - high
     - The plan's fix, a single-pass divider pipelined from OP to LA, missed the slow corner in three
       attempts, the best with a worst stage of 11.43 ns against 7.04 ns. Divide now runs in two passes
       and is compared at t+21, and the 13-cycle bound for divide is a listed miss with that figure.
     - Listed miss. ``isa``, with every divide and remainder case. The compare latency assertion in the
       pipeline RTL, which bounds a divide at 21 cycles and measures the miss (D4). Runs 003 and 004 for
       the divider's placed timing (worst endpoint -0.116 ns in run 004).
   * - R5
     - A byte store as a two-cycle read and write locked banks at fixed barrel phases, read random check
       bits of unwritten words and held the stream below 1000 checked per kcycle.
     - medium
     - The leading copy reads the old word in its MA, both copies merge, the trailing copy writes the
       whole word, and the data banks are cleared after a core reset.
     - ``sharing``, with byte and halfword stores of both pipelines and the AHB side on one
       word, and a byte store to a fresh word after a core reset with no fault. ``stream``, with
       sub-word stores. Murphi pipeline_r5_trailing_merge_no_clear fails as expected.
   * - R6
     - After a short fabric reset the next transfer took the acknowledge of an older core-side access,
       so a write was lost or a read returned another address's data.
     - medium
     - A tag bit toggles with each request and returns with its acknowledge.
     - ``reset_fabric``, with the reset at each fabric cycle of a core access and a write and
       read-back as the first transfer after it. Murphi pair_messages_crossing and
       pair_messages_no_quiet_period.
   * - R7
     - A short core reset during a request gave ERROR, and the core side then still performed the held
       request.
     - medium
     - After its reset the core side acts only on a request that rises after the clear has ended and
       after it has seen the request low.
     - ``reset_core`` passes on the RTL since the bridge refuses accesses during the clear (commit
       b3f960a). Before that fix it failed: a write that a short core reset answered with ERROR still
       took effect after the reset (START_PC[1] kept 0x12345678 after a 5 ns reset 7.8 to 17.4 ns into
       the write). Murphi pair_messages_no_request_low fails as expected, and pair_messages_crossing
       passes.
   * - R8
     - A core reset cleared the feed-through valid bits and dropped beats that the sender cannot see.
     - medium
     - The feed-through registers have no reset.
     - ``feedthrough``, with a scoreboard on the stream through eight core reset pulses of 0.4 to
       120 ns at varied phases and one fabric reset.
   * - R9
     - One load and one four-pass multiply per loop loads each port on one cycle in five, so the power of
       loading in each cycle did not reach the IR, current density and tap figures.
     - medium
     - A two-phase peak workload, load-saturated and multiply-and-load, with sign-off power from the
       higher phase.
     - Partly open. ``peak_workload`` prints each phase's port loads and multiply passes per kcycle. The
       power of both phases needs the final netlist, which no run has reached yet.
   * - R10
     - A mesh solution puts 28.5 to 30.5 mA on each outer tap at 1.25 times, 66 to 70% of the TopMetal1
       limit at a 2.9 um tap.
     - medium
     - Each tap is sized from its own current, at least 3.4 um wide and planned at 6 um or more.
     - Open. The current density script and sign-off IR at the peak phase need the routed design,
       which no run has reached yet.
   * - R11
     - The 256x48 data input needs 1.02 to 1.06 ns of hold at the slow corner against 0.35 to 0.41 ns of
       flip-flop clock-to-output, so register-driven SRAM inputs failed hold by up to 0.76 ns.
     - medium
     - The macro clock pins are tapped about 0.6 ns early from the tree, and delay cells cover the rest.
     - Open. Sign-off hold at both corners in every mode needs the clock tree, which no run has built
       yet. Runs 001 to 004 show placed hold of -0.50 to -0.62 ns with ideal clocks, as expected before
       the early macro clock and the delay cells.
   * - R12
     - With a ceiling of 64,000 cells, the size check passes up to 96,000 synthesized cells.
     - medium
     - None. The ceiling is twice the estimate because synthesis settings alone move the count
       by half. The multiplier was set to 16 by 8, the smallest size, and the planned size is
       corrected to about 68,000 cells (estimate). The ceiling of 96,000 cells still holds.
     - The first synthesis (run 001) gave 70,313 cells at 16 by 16. The corrected planned size stands
       in the specification (Derived sizes and margins, Planned size). Sign-off's size check, which has
       not run yet.
   * - S1
     - A store wrote its bank in MA although a stale or lost-request mark or a next PC mismatch would
       replay it, so a byte committed by the other pipeline reverted.
     - high
     - The trailing store's bank write is gated by every replay or halt cause known in MA, marks raised
       in that cycle included. A store that has written then always commits.
     - ``sharing``, with byte stores of both pipelines and AHB byte writes into one word, each
       lane kept. Murphi pipeline_store_written_then_replayed fails as expected.
   * - S2
     - An asynchronous core reset moved code bank inputs inside the macro's hold window, which can
       disturb code that must survive the reset, and no timing check or RTL model shows it.
     - high
     - Every register that drives an SRAM address, data, mask or enable pin has a synchronous reset from
       the synchronized core reset, or none.
     - ``make check-sram-reset``, which CI runs (``.ci/run``). It traces every input pin of the 16
       macros except the clocks back to its start points in the synthesized netlist with OpenSTA. It
       fails on a register whose asynchronous reset or set is not tied off, on a reset port reached
       through logic, on an undriven pin and on any start that is not a register, tie cell, macro
       output or port. On the netlist of the frozen RTL (749c094) it traces 3,648 pins, 1,892 of them
       tied, back to 1,488 registers and passes. ``make check-sram-reset-bad`` gives it an SRAM
       address register reset from ``rst_core_n``, and it fails as expected. It reads the synthesized
       netlist, not the final one, and does not look at the macro clock pins.
   * - S3
     - Both copies of a sub-word store merged into one corrected old word, so an upset in the shared
       corrector was written with valid check bits and never detected.
     - high
     - The slip entry keeps the old word as read, and each copy corrects it separately before merging
       its bytes.
     - The model alone. Murphi pipeline_shared_old_word_correction fails as expected. The
       testbench cannot flip one copy's corrector from the ports. ``sharing`` checks a byte store into
       a word with a single-bit error.
   * - S4
     - A short fabric reset during a waiting core access made the next transfer take the old
       acknowledge or hang with its request high.
     - medium
     - After a fabric reset the request stays low for 64 fabric cycles and then waits for the
       acknowledge to be low. Transfers to the core side wait meanwhile.
     - ``reset_fabric``, where the first core-side transfer after each reset waits at least 64
       cycles. Murphi pair_messages_no_quiet_period fails as expected. The model's further rule that a
       fabric reset keeps the held crossing signals (pair_messages_crossing_data_reset) has no
       testbench case yet.
   * - S5
     - An AHB byte write read a word, a pair's store then committed another byte of it, and the AHB
       merge write put the old byte back.
     - high
     - From the AHB read to its merged write, every other write to that word is refused, and a refused
       pair replays uncounted.
     - ``sharing``, with 60 AHB byte writes into a word whose other three lanes pairs of both
       pipelines store, checking the AHB lane after each write and the whole word at the end. Murphi
       pipeline_ahb_byte_write_unlocked and pipeline_byte_lock_against_reservation fail as
       expected.
   * - S6
     - An upset in one copy's next PC fetched an unwritten, uncorrectable code word, and the pair halted
       at once instead of replaying at the compare.
     - medium
     - An uncorrectable read is carried as a mark to the compare. It halts the pair only if no older
       replay killed the instruction and both copies agree on its PC and address.
     - The model alone. Murphi pipeline_uncorrectable_halts_in_decode fails as expected. A next
       PC cannot be flipped from the ports. ``ecc`` checks the halt at the compare, with its cause, for
       uncorrectable code, register and data words.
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
     - ``sharing``, in which eight pairs run a divide and an eight-pass multiply in a loop from code
       bank 0 of both pipelines, and 400 AHB code reads each take one fetch, among them first and second
       divide passes and first and later multiply passes of both copies. The run passes with 400
       replays, CNT_MISMATCH unchanged and every result right (commit 0d6adac). The pipeline model has
       no code bank conflict and no multiply or divide.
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
     - ``sharing``, the case of D1, in which the instruction after each divide reads the result of the
       instruction before it, with every result right (commit 0d6adac).
   * - D3
     - A divide whose first operand holds a single-bit error (INJ_MEM target 2) adds one or two to
       CNT_ECC, depending on whether its second pass reads the register file again, and neither
       specification says which, so the testbench cannot check the count.
     - low
     - The interface specification (Counters) states which reads each pass of a multiply or divide
       makes, fetch and operands, and so how often one stored error is counted.
     - ``ecc``, where a single-bit error in the first operand of a divide in one context counts 2, one
       in the divide's code word 4, and one in a multiply's code word 16 at eight passes, as the table
       in the interface specification (Counters) gives (commit 49ea25c).
   * - D4
     - A divide compared at t+29 instead of t+21, one turn late, passes every listed check, because the
       compare latency assertion exempts divide and ``isa`` checks only results, so the figure of the
       listed miss in R4 is measured nowhere, and the same holds for the multiply's t+69.
     - low
     - The assertion bounds a divide at 21 cycles and a multiply at 8(P-1)+13 cycles from the leading
       issue of the first pass, and the figure of the divide miss comes from that measurement. It
       reports the longest compare of each kind in each pipeline.
     - The compare latency assertion in every run (commit 40dac90). In ``isa`` it reports 13 cycles
       for single-pass instructions, 21 for divides and 69 for multiplies in both pipelines. A build
       with the divide bound at 20 fails ``ecc`` at its first divide, and one with the multiply bound at
       68 at its first multiply.
   * - D5
     - In a stream of alternating divides and adds every divide takes two turns of its slot, so the
       cluster commits 667 checked instructions per kcycle with no replay (500 for divides alone),
       against one per cycle in the requirements and in the specification (Peak workload), and the
       listed miss of R4 names only the compare latency.
     - medium
     - The divide miss is listed with both figures, a compare at t+21 and one extra turn per divide, and
       the specification states that one checked instruction per cycle holds for single-pass
       instructions only.
     - ``stream``, whose second phase runs a loop of 18 instructions with eight divides on all 16 slots
       and measures 692 checked instructions per kcycle over whole iterations, 18 commits in 26 turns,
       and fails on any other figure (commit b7e2640). The listed miss in ``signoff/pending`` gives both
       figures.
   * - D6
     - At the corrected 68,000 cells, a change of synthesis settings by the half that R12 gives as the
       reason for its ceiling reaches 102,000 cells, above the 96,000 that the size check allows, and
       the multiplier is already at its smallest, so the 28,000 cells of spare (41%) do not cover the
       variation that the ceiling was set for.
     - low
     - None to the limit, which is not relaxed. The specification (Planned size) states the margin as
       41% with no size lever left and calls the locked 64,000 cells the limit rather than a planned
       size, and the synthesis settings of run 003 stay as they are.
     - Open. Sign-off's size check, which has not run yet.
   * - D7
     - The outline derivation fits 1,199 um (137 + 250 + 137 + 675) into a pipeline third of 879 um,
       because the 675 um from the inner column to the data banks reach 320 um into the centre third,
       so the room for the larger EX to LA logic, the divider among it, is stated against the wrong
       region.
     - low
     - The specification (Outline) gives the third as 137 + 250 + 137 + 355 um and the EX to LA region
       as 675 um, of which 320 um lie in the centre third beside the crossbar.
     - Text only, no run needed.
   * - D8
     - The peak power estimate of 150 mW, with 55 mW for logic, clock tree and feed-through, dates from
       the plan's 32,000 to 44,000 cells and is kept at 68,000, and scaled with the cell count it
       becomes 170 to 180 mW, which puts the outer taps at 35 to 37 mA at 1.25 times in the mesh of D9,
       so the chip's TopVia2 needs 6 to 7 cuts per tap where the specification gives at least 5.
     - medium
     - The estimate is derived again at the corrected size from the synthesized netlist with the peak
       workload's activity, and the tap currents and cut counts of the specification (Current density)
       follow from it.
     - Confirmed by sign-off power on the final netlist of run 107: 191.7 mW in the load phase (64.0
       mW in the macros, 40.2 mW in the clock tree) and 166.1 mW in the multiply-and-load phase. The
       current-density script on run 107's IR results puts 159.8 mA on each rail, 199.7 mA at 1.25
       times. At 1.25 times the outer taps carry 37.9 to 42.8 mA and the middle taps 18.7 to 20.3 mA,
       where the plan gave 30 and 26 mA. Over an outer tap the chip's TopMetal2 strap then needs 7 or 8
       TopVia2 cuts at 60% of the technology LEF's limit (6 mA a cut) and 4 or 5 at the limit itself
       (10 mA a cut), and over a middle tap 4, or 2 or 3. Closed. The specification (Power, Current
       density) now gives these measured figures and cut counts in place of the 150 mW estimate.
       Run 107's grid has no edge bars. Run 112, with the bars and the clock gates, draws 168.7 mW,
       and its taps carry 21.5 to 38.5 mA at 1.25 times, which needs at most 7 cuts at 6 mA a cut
       (``doc/power_tables.rst`` then). Run 113 draws 168.9 mW, and its taps carry 21.5 to 38.6 mA at
       1.25 times, 5 to 7 cuts at 6 mA a cut over an outer tap and 4 or 5 over a middle one. The
       specification (Current density) now gives run 113's figures.
   * - D9
     - The mesh of the planned grid gives 18.5 mV of static drop per rail at 150 mW and 20.2 to 21.0 mV
       at the 170 to 180 mW of D8 (estimate), against 19.2 mV in the specification (IR drop), worst
       over the outer register file column of pipeline 1, because all current spreads sideways from six
       strap ends through Metal5 and the followpins.
     - high
     - The grid gives the taps a low-resistance path along each edge, for example a TopMetal1 bar per
       rail that joins every strap of that rail, with the other rail crossing it on Metal5, which gives
       7.8 to 8.5 mV in the same mesh with 10 um bars.
     - Sign-off IR of run 106, without the bars, at 191.5 mW: VDD 1.14% (13.7 mV) and VSS 1.34% (16.0
       mV), within the 1.6% limit, worst near the centre. The mesh of the failing case overstated the
       drop. The floorplan builds the bars since run 105, where OpenROAD's analysis at an assumed 170
       mW gave 7.5 mV per rail with them and 12.6 mV (VDD) and 14.1 mV (VSS) without (estimate); they
       also bring the grid's current density under its limit in that analysis, which run 106 misses
       (``signoff/pending``). Sign-off IR of the routed runs with the bars: run 112 0.56% (VDD) and
       0.62% (VSS) at 168.7 mW, run 113 0.55% and 0.53% at 168.9 mW, with no grid item over the
       current-density limit in either.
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
     - Closed with the routed clock. Run 112 (RTL d6263b0, in which the next-PC compare moved to EX
       and the stale watch registers its hit a cycle ahead) was timed on its final layout with the
       flow's own extraction at the slow corner and the clock propagated (OpenSTA on the views'
       SPEF, not sign-off's maximum-RC extraction): the worst ``A_WEN`` is +0.238 ns (bank 0) and
       the worst ``A_REN`` +0.459 ns (bank 1), against -0.582 ns and -0.303 ns on run 111's layout
       of the first freeze in the same analysis. Hold at both pins is +0.6 ns or more. The same
       analysis leaves the register files' write port open (``A_DIN`` -0.333 ns, ``A_MEN``
       -0.235 ns), which sign-off's slack rows carry. In run 115 (sign-off, RTL d6263b0) that group
       is at -0.459 ns (``wb_control`` through the WB encoder and the commit compare to
       ``rs1_check_bank``). On the unmerged branch ``setup-rtl-attempt`` the compare takes the
       leading entry's syndrome beside the data compare and the check flip no longer waits on the
       write request, and in its whole run (run 117) the group left the failing list; the branch was
       not merged because the divider's stages came out worse in that run. Earlier history: in the placement of commit 7cbec9f (``make place``, ideal clocks,
       worst setup -0.517 ns in the divider) no path leads from INJ_CMP to a bank pin or from the
       compare to ``A_REN``. With the macro clock taken 0.6 ns early, as in the failing case, the worst
       ``A_WEN`` comes to -0.389 ns (bank 0, from the stale watch's held address through the sub-word
       stale check), the next PC compare to -0.326 ns, the word compare to +0.139 ns and the flip mask
       to +0.062 ns, and the worst ``A_REN`` to -0.091 ns (bank 1, from ``ma_slot`` through the
       arbiter's grant). The placement of the change gave -0.256 ns and -0.220 ns. Placement times the
       macro pins with ideal clocks, so its repair does not see the lead and leaves these paths with 0.2
       to 0.5 ns of ideal slack; placement now times them with the lead. ``replay`` keeps the flipped store cases as the functional check, and
       they pass with the same replay and mismatch counts as before.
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
     - Fixed, text only (commit 0140b36). The list matches the request condition of the RTL, which
       is settled in EX from both copies' marks and uncorrectable reads. No ``replay`` or ``ecc`` case
       times an uncorrectable store operand against a tie.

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

