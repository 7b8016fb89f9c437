==========================
Quail-LSC design review
==========================

The plan of Quail-LSC was reviewed before any design work, from the requirements and the plan alone.
Each finding is a concrete case worked through the plan that shows a fault, and the plan was fixed for
each before the design started. Findings R1 to R12 come from the first review of the plan, and cases
S1 to S6 from a second one. Every case of the second review held for the plan, and each fix was taken
into the design.

The last column names the testbench run (Quail-LSC specification, Verification), the Murphi model or the
sign-off check that covers the case. None of them has run at this revision. A row is closed when its run
passes.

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
     - Pipeline model invariant that the leading context with its committed entry equals the trailing
       context. ``sharing``, with both pipelines loading one bank right after a base-register update and
       no failure counted.
   * - R2
     - A replay taken at a trailing store mismatch in MA, or at a lost trailing request, restarted the
       trailing copy ahead of its leading copy, so one transient raised ``fault``.
     - high
     - Every replay takes effect in the pair's compare cycle. An earlier cause only marks the
       instruction.
     - ``replay``, with one flip on a trailing store giving one replay, one mismatch and no fault.
       Pipeline model with the MA compare and a lost trailing request.
   * - R3
     - A write between a pair's two load reads, before the leading entry existed, was not marked and
       counted as a failure, and a polling pair could replay forever against a store loop.
     - high
     - A load word address per pair, held from the leading read to the trailing read and checked against
       every bank write, the AHB side included. A reservation for the replaying pair.
     - ``sharing``, with a commit watchdog per pair. Pipeline model progress with a storing pair at
       every phase.
   * - R4
     - Divide in passes put its compare at t+21 or later, beyond the 13-cycle bound that holds for all
       but a multiply.
     - high
     - A divider per pipeline, pipelined from OP to LA, radix-4 SRT with eight quotient bits per stage.
       If it misses the slow corner after three attempts, divide is listed as a miss with its figure.
     - The compare latency assertion in the pipeline RTL. ``isa``, with every divide and remainder case.
       Placed timing of the divider stages at the slow corner.
   * - R5
     - A byte store as a two-cycle read and write locked banks at fixed barrel phases, read random check
       bits of unwritten words and held the stream below 1000 checked per kcycle.
     - medium
     - The leading copy reads the old word in its MA, both copies merge, the trailing copy writes the
       whole word, and the data banks are cleared after a core reset.
     - ``sharing``, with byte stores against loads on one bank. ``stream``, with sub-word stores, at
       1000. ``reset_core``, with a byte store to a fresh word after the reset and no fault.
   * - R6
     - After a short fabric reset the next transfer took the acknowledge of an older core-side access,
       so a write was lost or a read returned another address's data.
     - medium
     - A tag bit toggles with each request and returns with its acknowledge.
     - ``reset_fabric``, with the reset at each fabric cycle of a core access and a write and read-back
       in the first transfer after it. Pair message model with one-sided resets.
   * - R7
     - A short core reset during a request gave ERROR, and the core side then still performed the held
       request.
     - medium
     - After its reset the core side performs no request until it has seen the request low.
     - ``reset_core``, sweeping the pulse phase over a fabric period, with ERROR leaving state unchanged.
   * - R8
     - A core reset cleared the feed-through valid bits and dropped beats that the sender cannot see.
     - medium
     - The feed-through registers have no reset.
     - ``feedthrough``, with a scoreboard on a continuous stream and core reset pulses at varied phases.
   * - R9
     - One load and one four-pass multiply per loop loads each port on one cycle in five, so the power of
       loading in each cycle did not reach the IR, current density and tap figures.
     - medium
     - A two-phase peak workload, load-saturated and multiply-and-load, with sign-off power from the
       higher phase.
     - ``peak_workload``, printing port loads per phase. Both phases' power in the runs table.
   * - R10
     - A mesh solution puts 28.5 to 30.5 mA on each outer tap at 1.25 times, 66 to 70% of the TopMetal1
       limit at a 2.9 um tap.
     - medium
     - Each tap is sized from its own current, at least 3.4 um wide and planned at 6 um or more.
     - The current density script with the current per tap. Sign-off IR at the peak phase.
   * - R11
     - The 256x48 data input needs 1.02 to 1.06 ns of hold at the slow corner against 0.35 to 0.41 ns of
       flip-flop clock-to-output, so register-driven SRAM inputs failed hold by up to 0.76 ns.
     - medium
     - The macro clock pins are tapped about 0.6 ns early from the tree, and delay cells cover the rest.
     - Sign-off hold at the slow and fast corners in every mode.
   * - R12
     - With a ceiling of 64,000 cells, the size check passes up to 96,000 synthesized cells.
     - medium
     - None. The ceiling is twice the estimate because synthesis settings alone move the count by half.
       The planned size is tracked in the README's targets table, and the multiplier size is set to come
       nearest it.
     - The cell count of the first synthesis, in the runs table and the README.
   * - S1
     - A store wrote its bank in MA although a stale or lost-request mark or a next PC mismatch would
       replay it, so a byte committed by the other pipeline reverted.
     - high
     - The trailing store's bank write is gated by every replay or halt cause known in MA, marks raised
       in that cycle included. A store that has written then always commits.
     - ``sharing``, with a byte store against another pipeline's store to another byte of the word at
       each phase. Pipeline model.
   * - S2
     - An asynchronous core reset moved code bank inputs inside the macro's hold window, which can
       disturb code that must survive the reset, and no timing check or RTL model shows it.
     - high
     - Every register that drives an SRAM address, data, mask or enable pin has a synchronous reset from
       the synchronized core reset, or none.
     - ``reset_core``, with the reset asserted mid-cycle and a check that no SRAM input changes between
       clock edges. The check is not written yet, and the row is open.
   * - S3
     - Both copies of a sub-word store merged into one corrected old word, so an upset in the shared
       corrector was written with valid check bits and never detected.
     - high
     - The slip entry keeps the old word as read, and each copy corrects it separately before merging
       its bytes.
     - ``replay``, with a bit forced in one copy's corrected old word, giving one counted replay and a
       correct word. Pipeline model.
   * - S4
     - A short fabric reset during a waiting core access made the next transfer take the old
       acknowledge or hang with its request high.
     - medium
     - After a fabric reset the request stays low for 64 fabric cycles and then waits for the
       acknowledge to be low. Transfers to the core side wait meanwhile.
     - ``reset_fabric``, with the reset during an access held by a busy bank and a transfer right after
       it. Pair message model with one-sided resets.
   * - S5
     - An AHB byte write read a word, a pair's store then committed another byte of it, and the AHB
       merge write put the old byte back.
     - high
     - From the AHB read to its merged write, every other write to that word is refused, and a refused
       pair replays uncounted.
     - ``sharing``, with AHB byte writes against pair stores to other bytes of one word.
   * - S6
     - An upset in one copy's next PC fetched an unwritten, uncorrectable code word, and the pair halted
       at once instead of replaying at the compare.
     - medium
     - An uncorrectable read is carried as a mark to the compare. It halts the pair only if no older
       replay killed the instruction and both copies agree on its PC and address.
     - ``ecc``, with a next PC flip forced in one copy toward an uncorrectable code word, giving one
       counted replay and no fault. Pipeline model.
