=========================
Quail-LSC specification
=========================

Quail-LSC is the lockstep cluster of the safety microcontroller. It contains two barrel RV32IM
pipelines with eight thread slots each. In each pipeline, slots 0 to 3 run leading threads and slot
k+4 runs the trailing copy of slot k, four cycles behind it. A leading slot and its trailing slot form
pair k of that pipeline. Nothing architectural changes until both copies agree, and a mismatch replays
the pair from its unchanged state. The cluster commits one checked instruction per core cycle while
every instruction is single-pass. A multiply or divide takes one turn of its slot for each pass.

The block is hardened flat as one level, ``quail_lsc``, in IHP SG13G2 at 138 MHz (7.25 ns). It holds
16 SRAM macros: the register files, the code memory of each pipeline and a shared data memory behind a
2x4 crossbar. A 32-bit AHB-Lite slave on the fabric clock gives access to configuration, boot load,
fault status and memory BIST. A 144-bit feed-through stream from the DMA engine to the memory
controller crosses the block in two registers.

The ports, the registers, the address map and the instruction set conventions are specified in the
Quail-LSC interface specification. This document describes how the design works and derives its sizes
and margins.


Pipeline
========

Each pipeline starts one slot per core cycle, in the fixed order 0 to 7. A slot's next instruction
therefore starts eight cycles after its previous one, and no interlock is needed inside a slot. Every
instruction passes through ten stages.

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 8 8 84

   * - Stage
     - Name
     - Work
   * - 0
     - TS
     - Select the slot and drive the fetch address to its code bank.
   * - 1
     - IF
     - Code bank access. The word is registered at the macro pins.
   * - 2
     - ID
     - SEC-DED correction, decode, slip-buffer hit check and register file read addresses.
   * - 3
     - RR
     - Register file access. Both operands are registered at the macro pins.
   * - 4
     - OP
     - SEC-DED correction of both operands and forwarding from the slip buffer.
   * - 5
     - EX
     - ALU, branch, address generation and the first half of a multiply pass.
   * - 6
     - MA
     - Crossbar request, compare of a trailing store and the second half of a multiply pass.
   * - 7
     - MD
     - Data bank access. The word is registered at the macro pins.
   * - 8
     - LA
     - Crossbar return, SEC-DED correction and load alignment.
   * - 9
     - WB
     - SEC-DED encode, then a slip-buffer write (leading copy) or a compare (trailing copy), and the
       register file write.

Every SRAM output goes straight into a register at the macro pins, and no logic stands between them (see
`Timing per stage`_). A branch resolves in EX, three cycles before the slot's next TS. No instruction is
therefore fetched on a wrong path, and no branch costs a cycle. The divider takes its operands from OP
and runs alongside the stages from EX to LA, in two passes.

Pair timing
-----------

The leading copy of an instruction starts at cycle t. Its trailing copy starts at t+4 and reaches WB
at t+13, where the two are compared. The requirement allows the compare at most 13 cycles after the
leading copy issues, slip included, for any instruction but a multiply and without bank conflicts.
The pipeline meets it with no cycle to spare and cannot grow. Timing fixes must stay inside these
ten stages. Divide misses the bound, because it takes two passes (see `Multiply and divide`_).

When a pair starts, or restarts after a replay, its trailing copy issues only after the leading
copy's first issue. The trailing copy therefore never reaches its compare before the leading copy has
written the slip entry.

The table follows one pair through instruction i and its next two instructions, i+1 and i+2, on the
path that the slip buffer and the deferred writes serve.

.. list-table:: One pair, instruction i and its successors
   :header-rows: 1
   :widths: 8 22 22 48

   * - Cycle
     - Leading slot k
     - Trailing slot k+4
     - Event
   * - t
     - i in TS
     -
     - The leading copy of i issues.
   * - t+3
     - i in RR
     -
     - The leading copy reads its own context.
   * - t+4
     - i in OP
     - i in TS
     - The trailing copy of i issues, four slots later.
   * - t+5
     - i in EX
     - i in IF
     - A branch of the leading copy resolves and sets its next PC.
   * - t+6
     - i in MA
     - i in ID
     - A load, or the old-word read of a byte or halfword store, requests its bank.
   * - t+8
     - i in LA, i+1 in TS
     - i in OP
     - The leading copy of i+1 issues. A sub-word store's old word enters the slip entry at the end of
       this cycle.
   * - t+9
     - i in WB
     - i in EX
     - The leading result of i is written to the slip entry at the end of the cycle.
   * - t+10
     - i+1 in ID
     - i in MA
     - The trailing copy of a store compares and gates the bank write. i+1 checks the slip entry for
       its source registers.
   * - t+11
     - i+1 in RR
     - i in MD
     - i+1 reads the register file, which does not hold the result of i yet.
   * - t+12
     - i+1 in OP
     - i in LA, i+1 in TS
     - i+1 takes the result of i from the slip entry.
   * - t+13
     - i+1 in EX
     - i in WB
     - Compare of i. On a match, i commits and the trailing context is written. On a mismatch or any
       other replay cause, the pair replays from i.
   * - t+15
     - i+1 in MD
     - i+1 in RR
     - The trailing copy of i+1 reads its context, which holds the result of i since t+13.
   * - t+17
     - i+1 in WB
     - i+1 in EX
     - The committed result of i is written to the leading context. The slip entry then takes i+1.
   * - t+19
     - i+2 in RR
     - i+1 in MD
     - The leading copy of i+2 reads the leading context, which holds the result of i since t+17.
   * - t+21
     -
     - i+1 in WB
     - Compare of i+1.

A trailing instruction never forwards, because its write at t+13 comes before its next RR at t+15.
Because a load result is ready in LA at t+8, a use of it in the next instruction costs no cycle.


Slip buffer, compare and commit
===============================

Each leading slot has one slip entry. It holds the 39-bit encoded result, rd, the instruction's PC and
next PC, a store's word address, encoded word and byte mask, the old word of a byte or halfword store
as read from the bank (39 bits, not corrected), and the flags valid, committed and stale.

Forwarding and deferred writes
------------------------------

A leading WB writes the slot's entry. If the entry still holds a committed result at that moment, that
result is written to the leading context of the register file in the same cycle. Port A of the register
file is free for this deferred write because a leading WB never writes its own result. Because the
barrel puts exactly one slot in WB per cycle, port A takes at most one write per cycle.

The leading copy's next instruction finds its operand in the entry through the hit check in ID and
takes it in OP. An entry keeps forwarding after it is committed, until the next leading WB replaces it.
A slot that has stopped still passes an empty instruction through WB every eight cycles, so a committed
entry reaches the leading context within eight cycles of the stop.

Compare and commit
------------------

A trailing WB compares its encoded result, rd, PC and next PC with the entry. On a match, the trailing
result is written to its own context through port A of both register file sets, the entry is marked
committed, and both slots' committed PCs advance. On a mismatch every write enable stays low in that
cycle and the pair replays.

The compare gates the write enables in the same cycle, so it waits neither for the WB result
multiplexer nor for the encoder. It compares the 32 data bits of both WB results, the divider's and
the other instructions', with the entry's data, and the instruction's kind selects one equality
afterwards. Beside that it compares the entry's syndrome with the flip's. An injected flip is applied
to the entry's side, and the flip's syndrome is its column of the code, or zero when no flip applies.
Because the code is linear, this is exactly the compare of the encoded result, flipped, with the whole
39-bit entry: with the data equal, the check bits are equal when the two syndromes are. The entry's
side comes from registers, so the path from the WB registers to the register file's write enables
holds a 32-bit equality, one select and the gating, and the encoder stands only in the path of the
written word. It remains one of the two critical paths of the design (see `Timing per stage`_).

The flip enters the compare when INJ_CMP is armed for the pair at WB. The other conditions of an
applied flip (a trailing compare with both copies present, not a store, no mark, no halt) are late,
and wherever one of them fails the outcome does not depend on the code compare. They therefore only
decide whether INJ_CMP counts the flip as applied.

``make check-compare-miter`` proves the two forms equal for every input with a SAT miter in yosys, and
``make check-compare-miter-bad`` fails on a compare that leaves the flip's own check bits out of its
syndrome. The testbench's replay run covers both halves, the syndrome half with INJ_CMP flips and the
data half with a code word that is rewritten between the two copies' fetches (see `Verification`_).

Replay
------

Every replay takes effect in the compare cycle of the instruction that caused it. A cause that is found
earlier only marks the instruction, which goes on to WB. The causes are:

- a compare mismatch at WB, or a store mismatch in MA (counted as a failure),
- a request or fetch that lost its bank (not counted),
- a stale load or stale sub-word store (not counted),
- a write refused by a reservation or an AHB lock (not counted).

A replay kills the pair's younger instructions in both slots and returns both fetch PCs to the
instruction's PC. The leading copy restarts at its next turn, and the trailing copy stays four cycles
behind it. A replay invalidates the slip entry only if the entry is uncommitted. A committed entry keeps
forwarding and is written to the leading context at the slot's next leading WB, whatever that WB holds.

The slot's next leading WB comes four cycles after a commit, and every replay comes in a compare cycle
four cycles after that WB. That WB has written the committed entry to the leading context, whatever it
held: an empty instruction, a killed one, or a pass of a multiply or divide that is not its last. A
replay therefore never meets a committed entry. The entry holds the replayed instruction's own
uncommitted result, or nothing when the leading copy was in an earlier pass, and the result of the
instruction before it is in both contexts. The design relies on the deferred write at every leading WB,
a first pass included, so that rule is required and not a safeguard. The pipeline model shows the loss
that an early replay would cause without it (see `Model checking`_).

A copy that loses its fetch to the AHB side passes an empty instruction with a lost mark to its WB and
fetches the same PC again at its next turn, from the first pass of a multiply or divide. The other copy
goes on with its own passes meanwhile. An empty leading instruction writes the marked entry, and the
trailing WB four cycles later replays the pair uncounted, because a trailing WB compares whenever the
leading entry is pending, at the end of any pass. No later leading WB can overwrite the marked entry
first. An empty trailing instruction compares at its own WB, and its mark replays the pair uncounted. A
lost fetch therefore never counts as a mismatch, whichever pass of a multiply or divide it hits.

Only a mismatch counts as a failure. A marked instruction (a lost request or fetch, a stale load or
store, a refused write) replays uncounted even if its compare also differs, because the mark can be
the cause of the difference, as with a load whose two copies read different words. A commit clears the
failure count, and a replay that is not counted leaves it unchanged. The third consecutive failure
squashes the pair like a replay, but the pair halts instead of restarting and raises ``fault`` with
cause 1. The counters take that compare as a mismatch and as a replay, and a pair that fails three times
in a row shows three of each.

A pair that is replayed for a conflict, a stale load or a refused write claims a reservation on that
bank (see `Reservations`_).

Stores
------

A word store does not use the bank in its leading copy. The leading copy records the word address, the
encoded word and the byte mask in its entry at WB (t+9). The trailing copy compares PC, next PC, word
address, encoded word and mask with the entry in MA (t+10), and that compare gates the bank write in
the same cycle.

The trailing copy requests its bank in MA on what is settled by the end of its EX: its PC, word
address and mask agree with the leading copy's, and neither copy carries a mark or an uncorrectable
read. The compare of the encoded word and the next PC, the stale check of a sub-word store and an
injected flip act only on the bank's write enable, in parallel with arbitration. A store that fails
them takes its bank cycle if it is granted and neither reads nor writes, because the bank's read
enable follows the registered request kind and not the compare. If it loses the bank it is not marked,
so its pair replays for the mismatch (counted) or the stale mark (uncounted), exactly as if it had not
requested. The grant is kept off the 39-bit compare because the data banks and their arbiters stand at
the centre of the die, about 700 um from each pipeline's MA logic, and a grant that waits for the
compare crosses that distance twice behind it. For the same reason the trailing copy takes the leading
copy's encoded word from the WB stage in its own EX, while the leading copy is in WB, so that the
compare in MA starts from registers instead of the slip entry's multiplexer. The next PC is compared
in that EX already, each candidate against the leading copy's before the branch outcome selects one,
and only the result is registered. An INJ_CMP flip is decoded in the store's EX as well, from the
register as it stands in that cycle, and registered beside the word as a 39-bit mask. MA then holds
only the XOR, the 39-bit equality and the gating. The flip is reported applied from MA, unless a
byte or halfword store is found stale there, so that it reaches INJ_CMP one cycle after the read as a
compare's flip does from WB. INJ_CMP and INJ_MEM ignore a report in the cycle after a write to them,
since that report belongs to the value that the write replaced.

The bank write in MA is gated by every cause that would replay or halt the pair and is known by then:

- a mismatch of PC, next PC, word address, encoded word or mask,
- a lost request or a stale mark of either copy, including a mark raised in that same cycle,
- an uncorrectable mark of either copy,
- an injected flip that is pending for this compare.

Because nothing that is found after MA can replay a store, a store that has written its bank always
commits at its WB. A store that is gated leaves the bank unwritten and replays at its WB. The interface
specification states the outcome for each case in which a store meets another request on the same word.

A byte or halfword store reads its word in the leading copy's MA, the bank cycle that the leading copy
of a store otherwise leaves unused. The word as read, with its seven check bits, is recorded at the end
of the leading copy's LA (t+8), one cycle before the rest of the entry. It cannot wait for the entry,
which is written at the end of t+9, the very cycle in which the trailing copy needs the word. Each copy
then corrects that word on its own, so that an upset in one corrector gives a mismatch and not a wrong
word in memory. The leading copy corrects it in LA, merges its bytes and records the encoded result at
WB. The trailing copy corrects it in EX (t+9), merges its bytes, and compares the encoded results in MA.
The trailing copy writes the whole word. A sub-word store therefore takes one bank cycle in each copy
and never locks a bank. The stale rule covers a write by another requester between the read and the
write.

Halts
-----

An uncorrectable word from a code bank, the register file or a data bank is carried as a mark to the
pair's compare cycle. The pair halts there only if the instruction was not killed by an older replay
and both copies agree on its PC and, for a load or store, its word address. Otherwise the compare
replays the pair as usual. This way a wrong-path fetch of an unwritten code word, caused by an upset in
one copy's next PC, leads to a replay and not to a fault. An illegal instruction halts the pair in the
same way, at its compare, when both copies agree on its PC.

A halted pair stops issuing, its younger instructions are killed, and its halted bit is set. The
``fault`` output is the OR of the halted bits. The first fault is recorded with its pipeline, pair, PC
and cause in the fault record (Quail-LSC interface, Registers). A halted pair stays halted until its
next RUN_START or a core reset. A halt releases any reservation that the pair holds.


Multiply and divide
===================

MUL, MULH, MULHSU and MULHU run as passes through EX and MA on an array of ``MUL_A_WIDTH`` by
``MUL_B_WIDTH`` bits. The partial products are accumulated in a 64-bit register per slot, and the
leading and trailing copies accumulate separately. Each pass re-fetches the instruction at the slot's
next turn, and only the last pass reaches WB and the compare. A replay restarts the multiply from its
first pass.

.. list-table:: Multiplier size against passes
   :header-rows: 1
   :widths: 25 25 50

   * - Array (A by B)
     - Passes per multiply
     - Compare of a multiply
   * - 16 by 8 (set after the first synthesis)
     - 8
     - t+69
   * - 16 by 16 (the plan's starting size)
     - 4
     - t+37
   * - 32 by 8
     - 4
     - t+37
   * - 32 by 16
     - 2
     - t+21

Each pass forms the partial products in EX, reduces them to two rows with a carry-save tree and adds
the two rows. MA shifts that product and adds it to the slot's accumulator. Both additions use the
Sklansky adder with kept levels that the ALU uses (``qlsc_adder``). Written as a function, the carry
tree was folded by synthesis into a chain of about 60 gates. Synthesis of the multiplier alone at 16
by 8, at the slow corner and without wires, gives these figures.

.. list-table:: Multiplier adders at the slow corner, unplaced
   :header-rows: 1
   :widths: 40 30 30

   * - Path or figure
     - Carry tree as a function
     - Kept prefix adder
   * - Shift register to accumulator output
     - 5.88 ns, 54 cells
     - 4.45 ns, 24 cells
   * - Operands to the registered product
     - 5.07 ns
     - 3.47 ns
   * - Area of the multiplier
     - 17,969 um2
     - 22,745 um2

A multiply of P passes is compared at t+8(P-1)+13. The 13-cycle bound does not apply to multiplies.
The array size is the size lever of the design. After the first synthesis it was set to 16 by 8, the
smallest size in the range, to come nearest the planned cell count (see `Planned size`_). A multiply
therefore takes eight passes and is compared at t+69.

DIV, DIVU, REM and REMU run in two passes, like a short multiply. Each pipeline has a radix-4 SRT
divider with a carry-save residual and on-the-fly quotient conversion, which takes its operands after
correction and forwarding in OP and retires two radix-4 digits per core cycle. The first pass forms ten
digits in MA, MD, LA and the two cycles after LA. Its state, 85 bits per slot, moves down a fixed chain
of registers, and the second pass, which enters EX exactly eight cycles after the first, takes it from
the end of that chain. The second pass forms the last six digits, and quotient or remainder reaches WB
at the end of its LA, with the RISC-V results for a zero divisor and for signed overflow. Each pass
re-fetches the instruction, and a replay restarts the divide from its first pass.

OP decides the divide's operation and signs and registers them for the divider beside its operands,
so that no decode of EX lies in front of the divisor's negation and the normalizing shift. Each of
these registers is zero unless OP holds a valid divide.

.. list-table:: Divider inputs registered in OP
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Value
   * - ``ex_dividend``, ``ex_divisor``
     - rs1 and rs2 after correction and forwarding
   * - ``ex_divide_op``
     - funct3 bits 1 (remainder) and 0 (unsigned)
   * - ``ex_dividend_negative``, ``ex_divisor_negative``
     - bit 31 of rs1 and of rs2, for DIV and REM only

Every divider stage (``qlsc_divider_stage``) retires two digits. It selects the first digit from the
top 8 bits of the residual's sum and carry. Beside that selection it subtracts the multiple of each
of the five possible first digits (-2 to +2) from those top bits alone, selects a second digit for
each, and lets the first digit choose among the five. One selection, a five-way choice and two
carry-save subtractions remain on the path. The selection limits leave no margin, so each candidate's
estimate is formed from exactly the bits that the second selection would see after that digit's
subtraction. ``make check-divider-stage`` proves in Yosys that the stage equals the sequential
selection for every input whose first digit is a single digit. Only an estimate that wraps in its
8 bits selects more than one. No residual that a result depends on gives such an estimate. The two
stages after LA also run on the residual that a second pass leaves in LA, which no result uses, and
its estimate can wrap there.

A divide is compared at t+21. The 13-cycle bound for divide is therefore missed, and it stands as a
listed miss with its figure. Each divide also takes a second turn of its slot. A stream in which every
other instruction is a divide commits 667 checked instructions per kcycle with no replay, and a stream
of divides alone 500. The stream run measures 692 on a loop of 18 instructions with eight divides, which
takes 26 turns (`Verification`_), and the listed miss gives both figures.

The plan had a single-pass divider from OP to LA with eight quotient bits per stage, at about 0.75 ns a
bit. One radix-4 digit costs about 2.15 ns at the slow corner, however, and three attempts at a
single-pass divider left a worst stage of 11.43 ns at best, against the 7.04 ns that a stage has. These
figures come from synthesis of the divider alone with buffering, unplaced, at the slow corner. The
two-pass divider's worst stage in the same synthesis is 5.59 ns. It takes 11,919 cells with 1,167
flip-flops per pipeline, about twice the plan's estimate of 6,000 cells. At placement (run 004 of the
runs table, which still had the 16 by 16 multiplier) the divider's worst endpoint has -0.116 ns of
slack, and the worst path of the block, at -0.357 ns, ends in the multiplier's accumulator.

With the second digit selected beside the first, the two-digit stages of the divider alone take
3.84 to 5.43 ns where they took 5.38 to 6.47 ns. The worst stage is now the residual's addition in
cycle 6, at 6.44 ns, and the dividend's normalizing shift in EX, at 6.07 ns. These figures are data
arrival at the slow corner with ideal clocks and no wires, after Yosys with ABC at a delay target of
6.5 ns, with the divider's inputs registered. In that synthesis the divider grew from 10,028 to
13,034 cells and from 146,599 to 174,604 um2.

The compare latency assertion in the pipeline RTL bounds every compare from the leading issue of the
instruction's first pass. The bound is 13 cycles for a single-pass instruction, 21 for a divide and
8(P-1)+13 for a multiply of P passes, 69 at 16 by 8. Only an instruction that lost its code or data bank
or read a stale word is exempt. The assertion reports the longest compare of each kind in each pipeline
when it grows. In the isa run it reports 13 cycles for single-pass instructions, 21 for divides and 69
for multiplies in both pipelines, the compares at t+13, t+21 and t+69 that the pipeline timing gives.


Memories and ECC
================

.. list-table:: Memory macros
   :header-rows: 1
   :widths: 10 42 48

   * - Count
     - Kit macro
     - Use
   * - 4
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - Register file data, one per read port and pipeline.
   * - 4
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - Register file check bits [6:0], one per read port and pipeline.
   * - 4
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - Code, two banks per pipeline.
   * - 4
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - Data, shared through the crossbar.

Each macro sits behind a wrapper in ``rtl/``, which holds the output register at the macro pins and the
memory BIST collar. ``A_DLY`` and ``B_DLY`` are tied to 1, the setting that the kit recommends. The
macro's ``VDDARRAY`` pin is connected to VDD.

Error correction
----------------

Every word is a (39,32) Hsiao SEC-DED code word, 32 data bits and 7 check bits. A single-bit error is
corrected on every read and counted. The stored word is not rewritten, and a later read corrects and
counts it again. Each correction counts, which means that one stored error read by both copies of a load
counts twice. Each pass of a multiply or divide fetches again and reads its operands again, so its reads
count once per pass (Quail-LSC interface, Counters). An uncorrectable word is carried as a mark to the
pair's compare (see `Halts`_). Since the code is linear, the all-zero word is a valid code word, which
the clear and memory BIST rely on.

Bits 47 to 39 of the 48-bit macros and bits 15 to 7 of the check macros are written 0 and never read.
Memory BIST tests them all the same.

Register file
-------------

Each pipeline has two register file sets, one for each read port. A set is a 256x32 macro for the data
and a 256x16 macro for the check bits, and it holds all eight contexts at address {slot, register}.
Port B of the rs1 set reads the first operand, port B of the rs2 set the second. Port A writes both
sets with the same word, at most once per cycle. A write and a read in one cycle never meet on one
address, because only the slot in WB writes and only the slot in RR reads, and these are different
slots. Register x0 is never written and reads as zero.

After a core reset each pipeline writes zero, with its check bits, to all 256 words of both sets before
any thread can start. No context therefore holds an uncorrectable word after the clear.

An INJ_MEM flip for the register file is XORed into the check bits that port A drives to the rs1 set
whenever the flip is armed and the clear has ended, with or without a write in that cycle. The macro
ignores its data pins without a write, so the flip still lands in the next write and in no other, and
it is marked applied in that cycle. This keeps the write request, which follows the commit compare,
out of the check bits' input path.

Code memory
-----------

Each pipeline has 512 words of code in two banks. Bank 0 holds words 0 to 255 and bank 1 words 256 to
511, so you can reload one half over AHB while threads run in the other. A fetch uses PC[10:2] as word
address and PC[10] selects the bank. The code banks keep their contents through a core reset and are
undefined at power-up. Memory BIST leaves them at zero, and you load the code again after BIST.

A code word that a running pair executes must not be rewritten. The two copies of the pair can then
fetch different words, which counts as a mismatch. Reload a half only while no running pair fetches
from it. An AHB write to a code word that no running pair executes is supported in any bank.

Data memory
-----------

The data memory holds 1024 words in four banks of 256. Bank n holds the 1 KB block n. Bits 11 and 10 of
a load or store address select the bank and bits 9 to 2 the word. A pipeline that keeps its data in two
banks that the other pipeline does not use does not conflict with it. Banks 0 and 2 face pipeline 0 and
banks 1 and 3 face pipeline 1 in the floorplan, but the crossbar gives all banks the same latency from
both pipelines.

After a core reset the four data banks are cleared to zero with check bits, in parallel with the
register file clear. AHB accesses to the core side end with ERROR until both clears have ended.


Data crossbar
=============

Each data bank takes one access per cycle. The crossbar has a request multiplexer at each bank and a 4
to 1 return multiplexer for each pipeline. A pipeline presents at most one request per cycle, in MA,
and learns in the same cycle whether it was granted. The bank is accessed in MD and the word returns in
LA, two cycles after the grant. The requesters are the two pipelines and the AHB side.

A pipeline's requests are the reads of both copies of a load, the old-word read of a sub-word store's
leading copy and the write of a trailing store. Whether an instruction requests, and whether the
request is a write, is decided from registers of MA, most of them set in EX, so the arbiters see no
compare. The write enable of a trailing store follows later in the cycle (see `Stores`_).

Arbitration
-----------

When requests meet on one bank, they are granted in this order:

1. a request from the pair that holds the bank's reservation,
2. the AHB side, once it has waited eight core cycles,
3. the two pipelines in turn,
4. the AHB side.

The pipelines take turns on each bank. When both request it and the tie is not settled by a
reservation or by the waiting AHB side, the pipeline that lost the bank's previous such tie wins. A
write that a reservation or an AHB lock refuses takes no part. A trailing store takes part as a write
even when its compare later keeps it from writing. A request that loses marks its instruction, and the
pair replays at its compare without counting a failure. The same rules hold for an AHB access to a code
bank against fetches, with the pipeline's fetch in the place of a bank request.

Once the AHB side has waited its eight cycles for a bank, no reservation becomes active on that bank
until the AHB side is granted. A pair that already holds the active reservation still wins, so the
AHB side can then wait for that holder's remaining attempt, but for no other pair (see `AHB wait`_).

Stale loads
-----------

Both copies of a load read the bank. Each pair holds its load's word address from the leading copy's
read request to the trailing copy's read. A write to that word granted inside that window, by either
pipeline or the AHB side, marks the load stale, and the pair replays without counting a failure. For a
byte or halfword store the window runs from the leading copy's read to the trailing copy's write, and a
stale mark gates the write (see `Stores`_). A stale load counts as a bank conflict for the 13-cycle
bound.

The hold starts with the request whether or not it is granted. A leading read that loses its bank
replays the pair anyway, and the held addresses are then loaded without waiting for the grant.

Reservations
------------

A pair that replays for a conflict, a stale load or a refused write claims a reservation on that bank
for its next attempt. Each bank holds one reservation, with the pipeline, the pair and the word, and a
waiting list of the pairs that have claimed and not yet held it. The reservation is either designated
or active, and it takes its word from the claim that makes it active. While a pair holds the active reservation, its requests to that bank
win all arbitration, any other write to the reserved word is refused, and an AHB word write, or the
read of an AHB byte or halfword write, to that word waits. A designated reservation does none of
this. An AHB merged write never waits for a reservation and is never refused by one (see `AHB
sub-word writes`_). A pair whose write is refused replays uncounted and claims in turn.

A claim, a commit, a halt and a stop reach the bank two cycles after the pair's compare, at most one
of them per pipeline and cycle, since a pair that commits, halts or stops makes no claim at that
compare and a stopped pair makes none later. A retry compares 16 cycles after the failed compare, and
its leading copy requests its bank nine cycles after it. The design has no trap. An uncorrectable
word and an illegal instruction halt the pair, and ECALL stops it.

The eight pairs of both pipelines take the reservation in a fixed rotating order. A pair's place is
its pipeline and pair number, 0 to 3 for pipeline 0 and 4 to 7 for pipeline 1, and the order starts
after the pair that held the bank last, designated or active. After a core reset it starts at place 1,
since the last holder's place resets to 0.

- A claim on the bank from a pair that does not hold it puts the pair on the waiting list. Claims from both pipelines in one cycle are both taken. A claim from the active holder changes
  nothing.
- In a cycle in which the bank has no holder, the first pair in rotating order among the waiting list
  and that cycle's claims becomes the holder, and leaves the list. A pair that claims in that cycle is
  chosen from its claim, listed or not, and holds the active reservation from the next cycle, as a
  claim on a free bank always did. A pair chosen from the list is designated, and its claim on the bank
  makes the reservation active from the next cycle.
- Once the AHB side has waited its eight cycles for the bank, no reservation becomes active there
  until the cycle after the AHB side is granted. A claim that would take a free bank, or the
  designated pair's claim, then leaves the reservation as it is, and the pair replays once more.
  Claims still join the list.
- A release takes effect at the end of its cycle, and the next holder is chosen in the cycle after.
  The reservation is released when the holder's reserved instruction commits, when the pair stops or
  halts, or by a core reset. The same events take a pair off the waiting list, and a pair that leaves
  the list in a cycle is not chosen in it.
- A claim on another bank takes the pair off this bank's list, and releases this bank if the pair holds
  it designated. A pair is therefore on one list at most, even when an upset sent its two copies to
  different banks.

A designated pair waits for its next claim instead of taking the active reservation at once, because
its attempt in flight can be part-way through its requests. An active reservation that starts with
the holder's own claim lasts 16 cycles, from the third cycle after the failed compare to the second
after the commit, and the AHB bounds rest on that figure (see `AHB wait`_). An active reservation
handed over in the middle of an attempt could last 25 cycles and would break them.

Release 1.1 took a claim on a free bank at once, ignored a claim on a held bank, and took pipeline
0's claim when both came in one cycle. Its netlist is the start of the ``claim_order`` change, which
brings in the rotating order (see `Pair bound at full size`_).

AHB wait
--------

The AHB wait is counted in core cycles from the cycle in which the crossbar takes an AHB data access to
the grant of the access's last bank cycle. A read and a word write have one bank cycle. A byte or
halfword write has two, its read and its merged write. The bounds below hold for any number of pairs on
the bank, because only the pair that holds the active reservation when the AHB side has waited its
eight cycles can delay it further. A designated pair blocks nothing.

The AHB side requests the bank from the cycle after the take and loses to the pipelines for at most
eight cycles. From then on no reservation becomes active on the bank, and the AHB side is granted in
any cycle in which no holder requests and its access is not held back by the active reservation. A
holder's two copies request four cycles apart, so a read, and the merged write of a sub-word write,
which its lock keeps from being refused, loses at most one more cycle. A word write and the read of a
sub-word write to the reserved word wait for the release instead. That reservation became active at
the latest in the last cycle before the AHB side had waited eight cycles, and always in the cycle
after its holder's own claim. It is held for 16 cycles, from the third cycle after the failed compare
to the second after the commit, because its holder's requests win and every other write to its word
is refused or held back. Only the merged write of an earlier AHB byte write, whose read came before
the activation, can still fail that attempt. The reservation then lasts 32 cycles, but that earlier
access ended a whole handshake before the waiting access was taken, at least 16 cycles after the
activation, so the waiting access still waits less than 25 cycles. The AHB side is granted in the
cycle after the release, because a holder chosen in that cycle cannot become active before it.

The stop on activations is kept from release 1.1, and the bounds do not rest on it. A reservation
becomes active only in the cycle after a claim, and in a cycle without an active holder an AHB side
that has waited its eight cycles is granted ahead of the pipelines. It therefore never waits for a
reservation that became active after it had waited. The stop costs the pairs time instead, which the
pair bound counts (see `Pair bound at full size`_).

.. list-table:: AHB wait on a data bank, in core cycles
   :header-rows: 1
   :widths: 22 48 15 15

   * - Access
     - Cycles
     - Bound
     - Measured
   * - read
     - 1 + 8 + 1
     - 10
     - 9
   * - word write
     - 1 + 8 + 16
     - 25
     - 23
   * - byte or halfword write
     - 25 for the read, 3 to correct, merge and encode, 1 + 8 + 1 for the write
     - 38
     - 27

Each failed compare of the holder keeps the reservation for another 16 cycles, and the third halts the
pair and releases it. A fault can therefore add up to 32 cycles to the two writes. An AHB access to a
code bank meets no reservation, so it waits only its eight cycles for the fetches.

The crossbar RTL checks the three bounds with an assertion, which allows 16 more cycles for each
compare that the active holder fails while a write waits for its word, two at most, and reports the
longest wait of each kind. The eight-pair case of the ``ahb`` run measured the figures in the table with the claim order. It keeps all
eight pairs of both pipelines storing into one word of one bank and loading it back for 600 stores
each, so that they conflict, are refused and hold the reservation in turn, while the AHB side reads,
writes and byte-writes that word, each timed transfer moved by 0 to 16 core cycles. Its word write
reached 25 cycles, its bound, when the case ran first in ``ahb``, and 23 once the claim order's own
cases ran ahead of it and moved its clock phase. Under release 1.1's rule the same case, then 60
stores long, measured 7, 24 and 25 cycles. The last case of the ``ahb`` run fails every compare of a
holder with INJ_CMP repeat while the AHB side writes its word back to back, and measured a word write
wait of 50 cycles with two failed compares (bound 57) and a transfer of 470 ns.

The core bridge starts an access in the cycle in which its synchronizer shows the request, the crossbar
takes it one cycle later, and the acknowledge rises two cycles after the last grant. A core-side access
therefore ends within 1 + 38 + 2 = 41 core cycles of its start, and within 44 of the request's rise with
the synchronizer's three cycles. The acknowledge's synchronizer adds three fabric cycles. The longest
core-side access with both synchronizers is thus 44 x 7.25 + 3 x 10 = 349 ns, against the 640 ns of the
quiet period after a fabric reset (see `Resets`_), and 581 ns with two failed compares of the holder.
On the AHB port the fabric side adds three cycles before the request rises and one to respond, so a
data transfer ends within 44 core cycles and 8 fabric cycles (399 ns) of its address phase. The
``ahb`` run checks that bound on every transfer of its eight-pair case and measured 309 ns at most (290 ns
under release 1.1's rule).

Pair bound at full size
-----------------------

With the rotating order a pair waits for at most seven other holders after its claim, since each of
the other seven pairs can hold the bank at most once before the pair's own turn comes round. The
bound below counts a pair's delay between two commits with all eight pairs of both pipelines on one
data bank, with AHB traffic on that bank and with failed compares.

A holder's tenure runs from the cycle after it is chosen to the next cycle in which the bank is free.
A designated holder keeps replaying every 16 cycles, so its next claim comes within 16 cycles. Its
reservation is then active for 16 cycles, until the second cycle after its commit, and the bank is free
in the cycle after that. A tenure therefore lasts 16 + 16 + 1 = 33 cycles without faults or AHB
traffic. Each of the following adds 16 cycles to it.

- The AHB side holds off the activation when it has waited its eight cycles at the designated pair's
  claim, up to its grant cycle. The pair activates at its next claim.
- A byte or halfword write that the AHB side read just before the activation refuses the holder's
  write or makes its load stale. Its lock ends within 13 cycles of the read, so this happens once.
- Each failed compare of the holder adds one attempt. The third halts the pair and releases the bank,
  so a holder adds at most two.
- Each fetch that the AHB side takes from the holder's code bank costs the holder one attempt, and
  its replay makes no claim.

The first two can fall in one tenure, from two AHB accesses about 16 cycles apart, so a tenure lasts
at most 33 + 16 + 16 = 65 cycles with AHB data traffic and no faults.

A pair commits at cycle c and its next instruction compares at c + 8. If that attempt replays for a
conflict, the claim reaches the bank at c + 10. In the worst case the AHB side holds off that claim and
another pair's claim in the same cycle, and the other pair is chosen from the list at c + 11. That
holder and six more each take a full tenure before the pair is chosen, at c + 11 + 7 x 65 = c + 466 at
the latest. The pair's own claim then comes within 16 cycles, the AHB side can hold it off for 16
more, an AHB byte write can fail its first active attempt, and its retry commits 14 cycles after its
claim. A pair therefore commits again within

B = 11 + 7 x 65 + 16 + 16 + 16 + 14 + 16f + 16a = 528 + 16f + 16a

core cycles of its previous commit. f counts the failed compares of the pair itself and of every
holder in that time, two at most for each of the eight pairs, so f is at most 16. a counts the fetches
that the AHB side takes from the pair or from a holder in that time. A pair's failure count is cleared
only by its commit. With no AHB traffic the worst start is another holder chosen at c + 9, and the
bound is 9 + 7 x 33 + 16 + 14 + 16f = 270 + 16f. The
pipeline RTL asserts B on every gap whose replays were all for conflicts, stale loads or refused
writes, with f counted from both pipelines' failed compares since the pair's commit, up to 16, and a
from the code banks' AHB accesses. The eight-pair case of the ``ahb`` run has no failed compares and no AHB
access to a code bank. Its longest gaps are 104 to 136 core cycles for every pair, against 528.

Under release 1.1's rule no bound was shown at this size. A pair whose compare shared the cycle of
another pipeline's claim, or of the holder's commit, could wait for several holders in turn, and the
eight-pair case of the ``ahb`` run reported a gap of 280 core cycles (17 replays) for pair 1 of pipeline 1.

AHB sub-word writes
-------------------

An AHB byte or halfword write to data memory must read, merge and write, because the check bits cover
the whole word. It holds a lock on its word from the grant of its read to the grant of its write, and
any other write to that word is refused meanwhile, the reservation holder's included. A pair whose
write is refused replays uncounted. The AHB side does not start the read while its word is reserved by
a pair. Once it has read, its merged write is not refused by a reservation that is claimed later. If
the lock and a reservation could each refuse the other's write, they would wait on each other, and the
pipeline model found that deadlock. If the old word is uncorrectable, the AHB write ends with ERROR and
leaves the word unchanged. A full-word write needs no read and replaces such a word.


AHB-Lite slave
==============

The slave runs on ``clk_fabric`` and decodes ``haddr[15:0]``. It gives access to the code memory of
both pipelines, the data memory, and the control and status registers. The address map and the
registers are specified in the Quail-LSC interface specification (Address map, Registers). An AHB
write is not posted. An OKAY response means that the write has taken effect, and an ERROR response
means that it has not. The one exception is an access in flight when a core reset asserts. Its ERROR
means that it may have taken effect, because the core side can perform it just before the reset while
its acknowledge is lost. Of such accesses only a code write leaves a trace, since the data memory and
the core-side registers are cleared.

The fabric side holds the AHB protocol, the fault record and the registers that answer while the core
is in reset. Every other access crosses to the core side, which performs it on a code bank, a data bank
or a core-side register and answers with its data.

A core-side register access takes three core cycles from the cycle in which the core bridge starts it.
The bridge registers the address in the first. The register block decodes it into a registered select
in the second, which is also the cycle in which a write takes effect, and registers the selected word in
the third. The bridge registers the acknowledge in the fourth, so it rises four cycles after the start. The decode and the multiplexer stand in
separate cycles because together, behind the bridge's address register, they missed setup at the slow
corner by 0.34 ns (run 115). The handshake has no fixed length, so the extra cycle only lengthens the
AHB transfer's wait states.

Clock crossing
--------------

The two clocks are asynchronous. The crossing is a four-phase request and acknowledge, each through a
two-flop synchronizer. Address, write data and read data are held stable while the request or
acknowledge is high. A tag bit toggles with each new request and returns with its acknowledge, so an
acknowledge is never taken for another transfer. Each path of the crossing, the held data included, is
bounded by a maximum delay of one core period (7.25 ns) with no hold check. Held data needs no
synchronizer because it is read only after the request or acknowledge has passed its synchronizer.

The held signals on the fabric side (address, write data, direction and byte lanes) have no reset.
A fabric reset drops the request and clears the tag but leaves them as they were. A core side that has
already seen the request rise therefore performs exactly the access that was asked. If they were
cleared, the core side could perform an access that no master made, such as a write of zero to code
word 0. The quiet period after a fabric reset (see `Resets`_) keeps any acknowledge with a stale tag
from reaching the fabric side, so the tag is a second defence. The tag is reset with the fabric side
so that it has a known value at power-up, which costs that defence only in the first transfer after a
fabric reset, where the quiet period alone protects it.

The held signals on the core side (read data, error and the returned tag) have no reset either. A core
reset drops the acknowledge but leaves them as they were. An acknowledge that was high when the reset
asserted can still pass the fabric side's synchronizer up to two fabric cycles later, and the transfer
then ends with its own answer. If they were cleared, the fabric side could take the acknowledge with
the cleared tag, which matches every second transfer, and end a read with OKAY and zero data.

The fault record is fed from the core side through a separate crossing and shows a fault a few fabric
cycles after the pair halts. The ``fault`` output rises in the core domain without that delay. The
core side's report (pair, cause and PC) has no reset and changes only when its request rises. A core
reset drops the request, and the fabric side, which can still take the report in the next two fabric
cycles, then reads the whole report and never a cleared one.


Clocks, resets and modes
========================

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Port
     - Period in func and mbist
     - Period in shift
   * - clk_core
     - clk_core
     - 7.25 ns (138 MHz)
     - 40 ns (25 MHz)
   * - clk_fabric
     - clk_fabric
     - 10 ns (100 MHz)
     - 40 ns (25 MHz)

The setup uncertainty is 3% of the period (0.2175 ns for clk_core, 0.3 ns for clk_fabric) and the hold
uncertainty is 50 ps. The clocks are asynchronous to each other in every mode.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` assert asynchronously and release through a two-flop synchronizer
in their own domain. In ``test_mode`` the synchronizers are bypassed. Every register that drives an
SRAM address, data, mask or enable pin has a synchronous reset from the synchronized ``rst_core_n``, or
no reset. A reset therefore never changes an SRAM input inside the macro's hold window. Setup, hold,
recovery and removal checks do not cover the moment of reset assertion, and a functional SRAM model
would not show the damage, which is why the rule is kept by design.

A core reset alone does the following:

- Both pipelines stop. Slip buffers, PCs, reservations, counters and the core-side registers return to
  their reset values. ``irq`` and ``fault`` fall.
- The register file clear and the data clear make no access during the reset and start four cycles
  after it ends, so that no macro access falls next to a change of ``BIST_EN`` when the reset has
  stopped a BIST run. Each writes one word per cycle to all 256 words of its macros, so both end 260
  core cycles after the reset. ``CORE_STATUS.ready`` rises one core cycle later and reaches the fabric side through
  its two-flop synchronizer.
- The code banks keep their contents. An access that is under way when the reset asserts completes in
  its cycle.
- Memory BIST, if it runs, stops. Its pass bits read 0.
- AHB accesses to the core side end with ERROR until ``CORE_STATUS.ready`` is 1 again. The fabric-side
  registers, the fault record among them, answer throughout.
- A request raised before the reset is not performed after it. After its reset the core side acts
  only on a request that rises after the clear has ended and after its synchronizer has shown the
  request low. A request that reaches the core side during the clear is not performed, and its
  transfer ends with ERROR.
- An AHB transfer to the core side that is in flight when the reset asserts ends with ERROR, which
  here means that it may have taken effect (see `AHB-Lite slave`_). A transfer that the core side has
  already answered ends with its answer if the acknowledge reaches the fabric side, and with ERROR
  otherwise (see `Clock crossing`_).
- A fault that halts a pair less than about two fabric cycles before the reset is recorded whole or
  not at all, because the reset drops the core side's fault request.
- The feed-through registers have no reset, so the stream passes through a core reset without a gap.

A fabric reset alone does the following:

- The AHB slave returns to idle and the fault record is cleared. While ``rst_fabric_n`` is low, no
  transfer is sampled and ``hreadyout`` is high.
- The pipelines keep running, and the ``fault`` and ``irq`` outputs keep their values.
- A core-side access already in flight completes, and the fabric side ignores its acknowledge. The
  held address, data, direction and byte lanes keep their values, so the access is the one that was
  asked. The tag is cleared.
- After the release the fabric side keeps the request low for 64 fabric cycles (640 ns), longer than
  any core-side access plus both synchronizers (349 ns, see `AHB wait`_), and then waits for the
  acknowledge to be low before it raises the first request. AHB transfers to the core side wait with
  ``hreadyout`` low meanwhile. Transfers to the fabric-side registers are answered at once.
- A fault that occurs while the fabric side is in reset is recorded once the reset has ended, because
  the core side holds its report until the fabric side acknowledges it. The STATUS register and the
  ``fault`` output show it throughout.

Either reset returns its own half of the handshake to idle. The outcome of a reset in the middle of
each kind of access, and of the first access after each reset, is listed in the interface
specification (Requests that meet).

Modes
-----

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 48 40

   * - Mode
     - Held by case analysis
     - Clocks
   * - func
     - ``test_mode`` 0, ``scan_en`` 0, BIST enable 0
     - clk_core 7.25 ns, clk_fabric 10 ns
   * - mbist
     - ``test_mode`` 0, ``scan_en`` 0, BIST enable 1
     - clk_core 7.25 ns, clk_fabric 10 ns
   * - shift
     - ``test_mode`` 1, ``scan_en`` 1
     - both 40 ns

The BIST enable is the sequencer's registered ``mbist_en`` output, which selects the macros' BIST pins.
In func mode the BIST pins are not timed, and in mbist mode the functional pins are not timed.

Scan
----

Scan has eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``. Chain 7 holds the fabric domain and
chains 0 to 6 the core domain, balanced within 10% and stitched by placement. No chain ends on the first
stage of a synchronizer. The clock gates are open in test mode (see `Clock gates`_).
In the RTL the scan ports stand unconnected and ``scan_out`` is tied low, and the flow stitches the
chains. Memory contents are undefined after scan shift.

Memory BIST
-----------

Memory BIST runs March C- through every port of every macro at core speed, with all macros at once. A
sequencer at the centre drives a broadcast bus (enable, valid, port, write, address, background value
and check), registered at its source. Each macro has a collar inside its wrapper. The collar registers
the bus once, drives the macro's BIST pins, compares the read data one cycle after the wrapper's output
register and keeps a sticky fail bit, which is cleared at the start. No BIST path therefore crosses the
die in one cycle.

March C- runs on port A of all 16 macros and then on port B of the 8 two-port macros, the register
file's, while the single-port macros stay idle. One run is 10 operations per word and takes 2,560 cycles
over 256 words. The two runs take about 5,120 cycles, or about 37 us. The macro datasheet forbids any
access in the cycle before and after ``BIST_EN`` changes. The sequencer and the clears after a core
reset must keep that gap, and each collar lowers ``BIST_EN`` one cycle after the last BIST operation
that it drives. March C- ends with all words read as zero. All macros then hold valid zero words.

You start memory BIST through MBIST_CTRL while no pair runs, poll it until done, and read a pass bit
per macro in MBIST_PASS.


Floorplan and clocking
======================

The floorplan follows the data flow. Pipeline 0 takes the west third of the core and pipeline 1 the
east third, as mirror images. The centre third holds the data banks, the crossbar, the AHB slave,
memory BIST, and the control and status registers.

The flow builds the floorplan from the synthesized netlist (``flow/quail_lsc/floorplan.tcl``). The
core was sized from the cell and macro area at 52% utilization and 1.6 to 1, but never below the height
that the columns and code banks need (1451 um, see `Outline`_), and snapped to whole rows of 3.78 um
and sites of 0.48 um. The flow now takes the core of run 007 from ``flow/quail_lsc/outline.tcl``,
the outline to be frozen, so that an RTL change of a few cells no longer moves it by a row. It leaves
about 20 um between core and die (20.16 um east and west, 22.68 um north and south). It finds each
macro by its master and its place in the hierarchy and places it as described below. The floorplan
check holds the die and core to that outline and the utilization at the floorplan to at most 52% at
the whole percent, since the outline is fixed and later RTL can only lower the figure.

The coordinates below are read from the floorplan that the flow of commit bbf4bdd builds on the
frozen outline (see `Outline`_), in um from the die's south-west corner. The floorplan script places
every macro from the core's edges, so the places stay as long as the outline and the script do.

Macro placement
---------------

- In each pipeline third, the rs1 register file set stands as a column at the outer core edge and the
  rs2 set as a second column 250 um inboard. Each column is a 256x32 above a 256x16, turned a quarter
  turn, with the pins facing the band between the columns. That band holds the register capture, OP,
  the slip buffer and WB, so both sets' reads and writes stay short. A column is 136.97 um wide and
  1142.78 um tall, which is 1122.78 um of macro and a 20 um channel between the two macros. The columns
  are centred on the core's height.
- The two code banks of a pipeline lie flat at the north and south core edges, at the outer corner of
  their third above and below its columns, with their pins facing inward. Bank 0 lies at the north edge
  and bank 1 at the south edge. The channel between a code bank and the columns must be at least 35 um.
- The four data banks stand at the centre as two back-to-back pairs, 2 um apart within a pair, the pair
  of banks 0 and 1 above the pair of banks 2 and 3. They are turned so that banks 0 and 2 face west and
  banks 1 and 3 face east. Each pipeline's EX, MA and LA logic lies between its inner column and the
  data banks. The south pair keeps 120 um clear above the south edge and the north pair 35 um below
  the north edge. Of the height that remains, a quarter is added at each edge and a half lies between
  the pairs.
- The AHB slave and the event outputs lie at the south centre, below the south pair of data banks,
  where their pins are.
- No standard cell row lies within 10 um of a macro.

.. list-table:: Macro places (commit bbf4bdd), lower-left and upper-right corners of the outline
   :header-rows: 1
   :widths: 40 14 23 23

   * - Macro
     - Orientation
     - From (x, y)
     - To (x, y)
   * - pipeline 0, rs1 check bits (256x16)
     - R90
     - 20.16, 273.44
     - 157.13, 693.39
   * - pipeline 0, rs1 data (256x32)
     - R90
     - 20.16, 713.39
     - 157.13, 1416.22
   * - pipeline 0, rs2 check bits
     - MXR90
     - 407.13, 273.44
     - 544.10, 693.39
   * - pipeline 0, rs2 data
     - MXR90
     - 407.13, 713.39
     - 544.10, 1416.22
   * - pipeline 1, rs2 check bits
     - R90
     - 2127.10, 273.44
     - 2264.07, 693.39
   * - pipeline 1, rs2 data
     - R90
     - 2127.10, 713.39
     - 2264.07, 1416.22
   * - pipeline 1, rs1 check bits
     - MXR90
     - 2514.07, 273.44
     - 2651.04, 693.39
   * - pipeline 1, rs1 data
     - MXR90
     - 2514.07, 713.39
     - 2651.04, 1416.22
   * - pipeline 0, code bank 0
     - R0
     - 20.16, 1548.20
     - 616.64, 1666.98
   * - pipeline 0, code bank 1
     - MX
     - 20.16, 22.68
     - 616.64, 141.46
   * - pipeline 1, code bank 0
     - MY
     - 2054.56, 1548.20
     - 2651.04, 1666.98
   * - pipeline 1, code bank 1
     - R180
     - 2054.56, 22.68
     - 2651.04, 141.46
   * - data bank 0
     - MXR90
     - 1215.82, 961.415
     - 1334.60, 1557.895
   * - data bank 1
     - R90
     - 1336.60, 961.415
     - 1455.38, 1557.895
   * - data bank 2
     - MXR90
     - 1215.82, 216.765
     - 1334.60, 813.245
   * - data bank 3
     - R90
     - 1336.60, 216.765
     - 1455.38, 813.245

The channel between a code bank and the columns is 131.98 um. The south pair of data banks stands
194.085 um above the south core edge, the north pair 109.085 um below the north core edge, and
148.17 um lie between the pairs.

Pins
----

The feed-through pins are on Metal5. Bit n enters on the west edge and leaves on the east edge at the
same height, at a pitch of 3.36 um, centred on the core's height. The first feed-through register
stands near the west pins and the second near the east pins, both inboard of the outer register file
column, so the path between them has a whole cycle to cross the die. All other signal pins are on the
south edge on Metal4, at a pitch of 2.88 um. ``clk_core`` is at the centre of the edge. The AHB pins,
``clk_fabric`` and ``rst_fabric_n`` lie west of it, and ``rst_core_n``, ``fault``, ``irq``, the test and
the scan pins east of it. The supply enters at six TopMetal1 taps per rail, three on the north edge and
three on the south (see `Power grid`_). The interface specification lists all ports with their sides.

Routing layers
--------------

Signals use Metal1 to Metal5. The grid uses Metal5 and TopMetal1, and TopMetal2 belongs to the chip. The
macros block Metal1 to Metal4, so every east-west route across a column uses Metal5. These are the
feed-through (145 nets), each pipeline's traffic between the register band and its EX to LA logic over
the inner column, the crossbar traffic over the data pairs, and the clock branches. North-south routes
never cross a macro. The turned macros' supply pins run east-west on Metal4. TopMetal1 straps reach them
through vias, and Metal5 over the columns stays mostly free for signals.

Clock tree
----------

The clock root is a buffer at the ``clk_core`` pin on the south edge, at the centre of the die. Its
trunk runs north past the south data bank pair to two junction buffers in the channel between the data
bank pairs, one for each half of the die. Each junction feeds the branch buffers of its half, one per
band between the macro columns and at most 350 um of band width each (seven branches), and a memory
buffer. Each register takes its clock from the branch nearest in x, and the tree builder builds a
region tree below each branch, below ``clk_fabric`` and below each clock gate, with clusters of at most
eight sinks. ``clk_fabric`` serves only the fabric domain, which lies with the AHB slave at the south
centre, so its tree stays local.

The trunk nets, from the clock pin to the branch and memory buffers (six nets), use a rule of twice the
minimum width and spacing on Metal1 to Metal5. The router tapers a trunk wire to minimum width over its
last few microns to a buffer's input and marks that path as a taper. ``make check-clock-trunk`` allows a
narrow segment only where it meets a pin of the net, or in a taper path within 3 um of such a pin
(run 112's taper into ``clock_branch_1`` turns a corner 0.46 um short of the pin).

Each macro has a tap buffer at its clock pins, fed by the memory buffer of its half. The macros see
fewer buffer stages than the registers, so their clock pins lead the registers' mean arrival by about
0.6 ns at the slow corner (0.576 to 0.610 ns in run 113), and delay buffers are added ahead of the
branches or of a tap where the lead is off by more than 0.07 ns. See `Timing per stage`_ for why the
lead is needed.

The tree builder adds no buffer level on a tree shorter than its buffer distance (300 um), so the root
buffers of the fabric clock and of the accumulator gates' trees drove 16 to 32 sinks in run 112,
against the cells' fanout limit of 8. Right after the tree is built, and before any repair, each
such buffer gets copies on the same input, each driving a group of at most eight nearest sinks, so the
depth of the tree is unchanged (16 copies in run 113, which has no fanout miss).

Clock gates
-----------

Registers that a slot or a pair loads at most one cycle in eight take their clock through a clock
gate. Each gate is an ``sg13g2_slgcp_1`` cell behind the wrapper ``qlsc_clock_gate``. Its latch takes
the enable while the clock is low and passes the next rising edge only if the enable was high.
``test_mode`` drives the cell's test enable, so every gate is open in shift mode and scan reaches every
flop. In func and mbist modes ``test_mode`` is held at 0 and the enables alone decide.

.. list-table:: Gated register groups
   :header-rows: 1
   :widths: 26 16 14 10 34

   * - Group
     - Module
     - Registers
     - Gates
     - Enable
   * - multiply accumulator of each slot
     - qlsc_pipeline
     - 2 x 8 x 64
     - 16
     - a valid multiply pass of that slot in MA
   * - slip buffer entry of each pair
     - qlsc_slip_buffer
     - 2 x 4 x 130
     - 8
     - the leading copy's last pass of that pair in WB
   * - old word of each pair
     - qlsc_slip_buffer
     - 2 x 4 x 39
     - 8
     - the leading copy of a store of that pair in LA
   * - commit PC of each pair
     - qlsc_pipeline
     - 2 x 4 x 32
     - 8
     - a RUN_START bit or a commit of that pair
   * - start PCs
     - qlsc_csr
     - 8 x 32
     - 8
     - core reset, or a write to that start PC
   * - counter snapshot
     - qlsc_csr
     - 192
     - 1
     - core reset, or a write to SNAPSHOT

The 49 gates clock 3,080 of the block's 11,722 registers. Each enable is exactly the group's load
condition, taken from registers through a few gates, so the gate alone holds the register and it
has no hold multiplexer. The commit PC is the exception. Its gate opens on any RUN_START bit of its
pair, ahead of the busy checks that turn the bit into a start, so those registers keep their hold
multiplexer. Leaving out the other multiplexers takes about 45,800 um2 (4.3%) of cells away, and the
utilization at the floorplan falls from the 52% at which the outline was fixed to about 50.7%
(trial synthesis of the gates without the multiplexers). The outline stays as fixed at RTL freeze.

The following registers take the free clock:

- Slot PCs and pass numbers circulate through all eight positions in every cycle.
- The stage registers of the pipelines, the multiplier and the divider load in every cycle.
- The event counters count every cycle or every commit, which under load is every other cycle.
- A fault report loads on the compare's halt outcome, which is the deepest logic in WB and leaves no
  time for a gate's enable.
- The held load addresses of the stale watch are 10 bits a pair, too few to pay for a gate.
- The memory BIST sequencer steps in every cycle while it runs, and each collar registers the
  broadcast bus in every cycle.

Each gate drives a tree of its own, which the tree builder hangs from the region tree so that the
gated registers see about the same latency as their neighbours. The gate's clock pin is then reached
early, and its enable loses that lead from the period. In the clock tree stage of commit 717daed
(slow corner, wires estimated from placement), the gates' clock pins are reached at 0.62 to 0.74 ns
against a mean of 1.46 ns at the registers, and the worst enable meets setup with 3.93 ns to spare.

.. list-table:: Load window of the peak workload on the synthesized netlist, typical corner
   :header-rows: 1
   :widths: 40 20 20 20

   * - Power in mW
     - Without gates (16dcbf5)
     - With gates (7b4bbb7)
     - Change
   * - registers
     - 92.7
     - 70.7
     - -22.0
   * - clock gates
     - 0
     - 0.2
     - +0.2
   * - logic
     - 4.3
     - 4.3
     - 0
   * - macros
     - 63.8
     - 63.8
     - 0
   * - total
     - 160.8
     - 139.0
     - -21.8 (-13.6%)

Both netlists ran the bench's peak workload in Verilator, with cell models written from the kit's
Liberty functions, and OpenSTA took every pin's activity from the load window (3,095 core cycles).
The netlists carry no wire, clock tree or scan load, so the figures compare the two designs and are
not the block's power. The clock tree below the gates idles with them, which should add to the
saving on a layout. Sign-off's power check on the routed layout gives the figure that counts: 191.5
mW with 39.9 mW in the clock tree before the gates (run 107), and 168.9 mW with 32.1 mW in the clock
tree with them (run 113).

Power grid
----------

The grid is Metal1 followpins, Metal5 straps running east-west and TopMetal1 straps running
north-south, as the flow builds it:

- Metal1 followpins, 0.44 um wide, on every row.
- Metal5 straps 2.5 um wide, one VDD and one VSS every 20 rows (75.6 um). Each lies between two rails
  and not over one, because a strap over a rail blocks that rail's via stacks along its whole length.
- TopMetal1 straps 16 um wide with 4 um between VDD and VSS, one pair every forty-eighth of the die
  width (55.65 um). The pairs so fall on the taps, and every turned macro has a VDD strap over both
  its ``VDD!`` and its ``VDDARRAY!`` pins.
- Metal1 reaches TopMetal1 through via stacks two cuts wide, which leaves Metal2 to Metal4 free for
  signals beneath the straps.
- The turned macros' Metal4 supply pins run east-west under the TopMetal1 straps, which reach them by
  via stacks. The flat code banks' Metal4 pins run north-south, so Metal5 stripes 3 um wide at a pitch
  of 30 um cross them and meet TopMetal1.
- A TopMetal1 bar for each rail along the north and south edges, in the die margin, joins every
  strap of that rail. At the south edge the VDD bar (10 um) runs outside the VSS bar (6 um), and at
  the north edge VSS runs outside. The outer rail's straps cross the inner bar, and the outer bar
  crosses the inner rail's taps, on a Metal5 bar of the outer rail 19.5 um deep. The inner rail's
  other straps end on the inner bar (run 105).

The rails enter only at six taps per rail, TopMetal1 pins 16 um wide and 10 um deep at the ends of the
straps nearest x = W/6, W/2 and 5W/6 of the die width W, on the north and south edges. Each point lies
midway between a VDD tap to its west and a VSS tap to its east, 20 um apart from centre to centre. In
the floorplan of commit bbf4bdd the VDD taps start at x = 427.20, 1317.60 and 2208.00 um and the VSS
taps at x = 447.20, 1337.60 and 2228.00 um (west edges). Sign-off feeds the IR analysis at these taps
and nowhere else.


Derived sizes and margins
=========================

The figures in this section are derived from the kit's LEF and Liberty files, from the plan's
estimates and from the runs of the runs table, each of which is named where its figure is used. The
peak power and the current per supply tap are those measured in run 113. Every other estimate is
marked as such and is replaced by the first run that measures it.

Planned size
------------

The plan estimated about 32,000 cells, and about 44,000 with two single-pass dividers of about 6,000
cells each. The first synthesis of the full RTL (run 001) gave 70,313 cells with the 16 by 16
multiplier, and run 003, with the two-pass divider, 69,371 cells. The multiplier was then set to 16 by
8, the smallest size in the allowed range, to come nearest the planned size. The corrected planned size
is about 68,000 cells (an estimate from run 003 less the smaller array).

.. list-table:: Planned size by part (estimate)
   :header-rows: 1
   :widths: 55 20 25

   * - Part
     - Cells
     - Source
   * - Divider, two passes, per pipeline
     - 13,034
     - synthesis of the divider alone (release 1.1, 11,919 before)
   * - Multiplier at 16 by 8, per pipeline
     - about 2,000
     - estimate
   * - Pipeline, all of it, each of two
     - about 30,000
     - estimate from run 003
   * - Crossbar, AHB slave, crossing, control registers, BIST and wrappers
     - about 8,000
     - estimate from run 003
   * - Block
     - about 68,000
     - estimate

Release 1.1's RTL synthesizes to 72,031 cells toward the delay target, against 62,042 for release
1.0's. The planned size is about twice the plan's estimate. The plan's 32,000 cells did not include the
dividers, and the two dividers take about 24,000 cells where the plan assumed about 12,000. The divider
in two passes carries 85 bits of state per slot from one pass to the next in a chain of registers, and
it has 1,167 flip-flops per pipeline. The remaining 12,000 cells beyond the plan's estimate are spread
over the pipelines and the uncore, for which the plan gave no breakdown. The locked limit keeps its
planned size of 64,000 cells, and sign-off's size check allows 1.5 times that, 96,000 cells. The ceiling
therefore holds with about 24,000 cells to spare.

Outline
-------

.. list-table:: Outline
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Value
     - Source
   * - RM_IHPSG13_2P_256x32, 702.83 by 136.97 um, 4 of them
     - 385,067 um2
     - kit LEF
   * - RM_IHPSG13_2P_256x16, 419.95 by 136.97 um, 4 of them
     - 230,082 um2
     - kit LEF
   * - RM_IHPSG13_1P_256x48, 596.48 by 118.78 um, 8 of them
     - 566,799 um2
     - kit LEF
   * - Macro area
     - 1,181,948 um2
     - sum
   * - Cell area at the first freeze (749c094), 66,661 cells
     - 1,057,070 um2
     - synthesis
   * - Cell area of the frozen RTL (d6263b0), 62,042 cells
     - 1,021,346 um2
     - synthesis
   * - Cell area of release 1.1's frozen RTL (cd016b5), 72,031 cells
     - 1,107,365 um2
     - synthesis
   * - Core area at 52% utilization
     - 4.318 mm2
     - derived
   * - Core height needed by the columns and code banks
     - 1451 um
     - derived
   * - Core, fixed at RTL freeze (run 007's, snapped to rows and sites)
     - 2630.88 by 1644.30 um, 4,325,956 um2, 51.8%
     - outline
   * - Die, with the margins to the core
     - 2671.20 by 1689.66 um, 4,513,420 um2, 1.58 to 1
     - outline

Utilization counts standard cells and macros over the core area, as the floorplan and sign-off's
placement figure count it. The plan's estimate of 32,000 cells at 18 um2 each (576,000 um2) gave a core
of about 2330 by 1456 um. Synthesis replaced it, and the cells take about 15.9 um2 each. The core was
sized at 52% and 1.6 to 1 from run 007's synthesis, and the outline was fixed at that core at RTL
freeze (commit 749c094), which filled the core to 51.8%. Release 1.0 froze the RTL at commit d6263b0
(62,042 cells, 1,021,346 um2), which filled the same core to 50.9%, since the clock gates took the
hold multiplexers of the gated registers away. After a freeze an RTL change needs a reason from a
report, a review or a failing test, given in its commit.

Release 1.1 freezes the RTL at commit cd016b5 (72,031 cells, 1,107,365 um2), which fills the core to
52.9%. Two of its setup fixes cost area. Synthesis toward the delay target took d6263b0's netlist
from 1,021,346 to 1,061,236 um2 (run 012), and the divider's overlapped digit selection adds about
28,000 um2 in each pipeline. The outline stays as it was fixed, so the floorplan check's utilization
ceiling is 54% from this release on. A netlist at that figure must still legalize in placement and
route with no overflow in global routing, and the release run shows both (run 118).

The core height has a lower bound. A column is 1142.78 um tall, each code bank is 118.78 um, and each
of the two channels is at least 35 um, which gives 1142.78 + 2 x 118.78 + 2 x 35 = 1451 um. The core of
the outline is 193 um taller, which leaves channels of about 132 um. A smaller cell area could not lower the
height below 1451 um, and the utilization would then fall below 52%.

Each pipeline third of the core is 876.96 um wide. It holds the outer column (137 um), the band
between the columns (250 um), the inner column (137 um) and 353 um of the EX to LA logic. That logic
has 672 um between the inner column and the data banks, of which 319 um lie in the centre third beside
the crossbar. A flat code bank of 596.48 um fits within the third. In the centre third the data pairs
take 2 x 118.78 + 2 = 240 um of width and 2 x 596.48 = 1193 um of height. With 120 um kept at the
south edge and 35 um at the north edge, 296 um of height remain, of which 148 um lie between the pairs.

Over the inner column, Metal5 has 1143 / 0.42 = 2,721 tracks running east-west. The feed-through takes
145 of them. The operand, result and control nets between the register band and the EX to LA logic are
estimated at 200 to 300 nets. Signals therefore use under a fifth of the tracks before the power straps.

Timing per stage
----------------

The core period is 7.25 ns. After the 3% setup uncertainty (0.2175 ns), 7.03 ns remain. Sign-off
applies a 5% derate, early and late, on cells and nets.

.. list-table:: Budget per stage at the slow corner (1.08 V, 125 C)
   :header-rows: 1
   :widths: 30 40 30

   * - Path
     - Budget
     - Use
   * - Register to register
     - 7.03 ns less the flip-flop's clock-to-output (0.35 to 0.41 ns) and setup (about 0.3 ns), about
       6.3 ns, or about 6.0 ns of cell and wire delay before the derate
     - OP, EX, MA, LA, WB, divider stages
   * - SRAM output to register
     - macro clock-to-output 5.15 to 5.57 ns, 5.85 ns with the derate. The macro clock is 0.6 ns early,
       so about 1.5 ns remain for the wire to the register.
     - IF, RR, MD, no logic
   * - Register to SRAM input
     - the early macro clock takes 0.6 ns from the path. The macro's setup at the slow corner is
       negative on address and data (-0.42 to -1.02 ns on the 256x48 for slews up to 0.2 ns), and
       about 6.2 ns remain. The enables need positive setup (see below).
     - fetch address, register file and bank requests
   * - Divider stage
     - two radix-4 digits, the second selected beside the first. The two-digit stages take 3.84 to
       5.43 ns and the worst stage, the residual's addition in cycle 6, 6.44 ns in synthesis of the
       divider alone, unplaced.
     - divider stages of both passes
   * - Bank request and grant in MA
     - request kind, pair and word address from registers, the arbiters at the centre of the die and
       the grant back to the pipeline, with about 700 um of wire each way. ``A_MEN`` and ``A_REN``
       follow the grant and the registered request kind.
     - crossbar grants, bank pins, MD registers
   * - Store compare in MA
     - XOR with the registered flip mask, 39-bit equality and gating with the next PC equality,
       which EX forms and registers, about 700 um of wire, the arbiter's grant and the bank's write
       enable. See the table below.
     - ``A_WEN`` of the data banks, stale watch and INJ_MEM registers
   * - Compare in WB
     - 32-bit data equality of each WB result, the select between them, beside the entry's syndrome
       compare, and gating, ending at the register file's write enable pins within the register to
       SRAM input budget. The encoder drives only the written check bits.
     - register file write enables and data
   * - Correction and forwarding in OP
     - syndrome, correction and the slip-buffer multiplexer within one stage
     - both operands

Without the early macro clock only about 0.9 ns would remain behind the SRAM output, which is why no
logic stands there and every SRAM output is registered at the macro pins.

The enable pins of the 256x48 macro need positive setup in the kit's Liberty at the slow corner,
unlike its address and data pins. The trailing store's compare reaches the endpoints in the table
below and no others. It starts from registers only, the flip mask among them, so the INJ_CMP
register and its decoder stay off these paths. The sub-word stale check ends at the same gate. It
starts from the stale watch's hit registers, which compare each held address with the bank writes a
cycle ahead. The setup values are those of the kit's Liberty at the slow corner for input and clock
slews up to 0.2 ns. The budget is what remains of 7.03 ns after the
early macro clock, the setup and 0.41 ns of flip-flop clock-to-output.

.. list-table:: Endpoints of the store compare
   :header-rows: 1
   :widths: 40 25 35

   * - Endpoint
     - Setup
     - Budget for logic and wire
   * - ``A_WEN`` of each data bank
     - 0.14 to 0.60 ns
     - 5.4 ns
   * - Stale watch hit registers of both pipelines, the INJ_MEM done path in the CSR block, and the
       trailing store's MD registers
     - about 0.3 ns (flip-flop)
     - 6.3 ns

``A_REN`` (setup -0.24 to 0.28 ns) and ``A_MEN`` (0.15 to 0.61 ns) are not reached by the compare.
They are driven by the grant and the request kind, which MA takes from registers set in EX.

Hold sets the other side of the early clock. The SRAM inputs need 0.85 to 1.06 ns of hold at the slow
corner, and a scan flip-flop gives 0.35 to 0.41 ns of clock-to-output. The early macro clock covers 0.6
ns of the difference. Delay cells cover the rest, about 0.2 ns on each register-driven SRAM input after
the 50 ps hold uncertainty. At the fast corner the macro hold falls to 0.34 to 0.42 ns and the early
clock shrinks with the tree. The delay cells are therefore sized by the hold repair at both corners.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 25 45

   * - Interface
     - Outside delay
     - Inside the block
   * - Feed-through in and out
     - 2.9 ns (40% of 7.25 ns)
     - 4.1 ns from pin to the first register and from the last register to the pin
   * - Feed-through, middle path
     - none
     - one core cycle across the die, repeaters in the channels between macros
   * - AHB-Lite
     - 4.5 ns of 10 ns
     - 5.2 ns after the 0.3 ns uncertainty
   * - fault, irq
     - 4.0 ns (55% of 7.25 ns)
     - 3.0 ns, straight from registers
   * - scan ports in shift
     - 16 ns of 40 ns
     - 22.8 ns

The AHB outputs and the event outputs come straight from registers. The feed-through carries 144 bits
at 138 MHz, 19.9 Gb/s.

Synthesis and repair targets
----------------------------

Synthesis maps the logic toward a delay target of 5.5 ns at the slow corner. It is what remains of
a register-to-register path once everything that synthesis cannot see is taken off the 7.03 ns
after the setup uncertainty.

.. list-table:: Synthesis delay target at the slow corner
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Time
     - Left
   * - Period less the 3% setup uncertainty
     - 7.03 ns
     - 7.03 ns
   * - Flip-flop clock-to-output and setup
     - 0.71 ns
     - 6.32 ns
   * - 5% late derate on about 6 ns of cells and wires
     - 0.30 ns
     - 6.02 ns
   * - Wire and buffering allowance (estimate)
     - 0.50 ns
     - 5.52 ns

The wire allowance is an estimate, and no run has measured the wires' share of the worst paths. With
it, run 118 met setup at sign-off with +0.196 ns to spare. ABC takes the target in its mapping and sizing commands.
The generic ABC pass of Yosys's script is left out, because it mapped for area without a target and
folded prefix trees into chains before the final mapping saw them. With that pass in, targets of 5.0,
5.5 and 6.5 ns gave the same netlist. Without it, 5.5 and 9.0 ns gave 67,647 and 66,415 cells, and
1,061,236 and 1,052,524 um2, on the RTL of commit d6263b0.

The kit's extraction rules are nominal. The flow times the slow corner at maximum RC and the fast
corner at minimum RC, with the nominal wire capacitance scaled by 1.12 and 0.88, which is how
sign-off reads the two corners. The scaling applies to the wire estimates of placement and global
routing, to the extracted parasitics of the routed layout, and to the slow and fast timing models
of the hand-off views. Before this the flow extracted at nominal RC, and run 115's ECO read -0.577
ns on the layout on which sign-off read -0.735 ns. In run 118 the ECO's and the hand-off view's
maximum-RC parasitics gave sign-off's slack to the tenth of a picosecond when timed with sign-off's
cell Liberty (``make compare-parasitics``). The ECO's own figure is 0.198 ns lower, because the flow
reads the kit's cell Liberty (revision 0.1.4), which is slower than the flow platform's copy (0.1.3)
that sign-off reads.

Repair holds every data net to a slew of 0.75 ns at the slow corner, 30% of the cells' 2.5 ns limit.
An input edge slows the receiving cell as well as its own net. For an ``sg13g2_nand2_1`` driving
23 fF at the slow corner, the fall delay is 0.28 ns at an input slew of 0.17 ns, 0.47 ns at 0.64 ns
and 0.63 ns at 1.26 ns. At 0.75 ns a net therefore costs its load at most about 0.2 ns. The target
is set in the flow's sessions and stays out of the SDC, so sign-off holds the design to the Liberty
limit alone.

Power
-----

Power, IR drop and current density use the peak workload at the typical corner (1.2 V, 25 C).
Sign-off's power analysis of run 113's final netlist gives 168.9 mW in the load phase, 63.9 mW of it
in the macros and 32.1 mW in the clock tree, and 145.6 mW in the multiply-and-load phase (``make
power-multiply``). The load phase therefore sets the IR drop, the current density and the tap
currents. Run 107, before the clock gates, drew 191.7 mW with 40.2 mW in the clock tree. The plan had
estimated 150 mW.

The kit's datasheets give the energy of one macro access at the typical corner, and these give the
share of the macros at 138 MHz in the peak workload. Each register file macro reads and writes in every
cycle. Each pipeline fetches once per cycle and both crossbar ports load in every cycle.

.. list-table:: Macro power in the peak workload (estimate from datasheet figures)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macros
     - Energy per access
     - Accesses per cycle
     - Power
   * - 256x32 register file data
     - 37.7 pJ
     - 8
     - 41.7 mW
   * - 256x16 register file check bits
     - 20.3 pJ
     - 8
     - 22.4 mW
   * - 256x48 code banks
     - 55.1 pJ
     - 2
     - 15.2 mW
   * - 256x48 data banks
     - 55.1 pJ
     - 2
     - 15.2 mW
   * - All macros
     -
     -
     - 94.5 mW

A register file macro that reads and writes in each cycle draws 2 x 37.7 pJ x 138 MHz = 10.4 mW, or 8.7
mA at 1.2 V, and a 256x48 bank accessed in each cycle draws 7.6 mW, or 6.3 mA. In run 107 the macros
draw 64.0 mW, about a third less than these figures, and the logic, the clock tree and the
feed-through 127.7 mW. Memory BIST accesses all macros in each cycle and draws about 93 mW of macro
power by the datasheet figures, with the logic mostly idle, and its total stays below the peak
workload. Its current falls on the code and data banks more than the peak workload's does.

IR drop
-------

The static IR drop may be 1.6% per rail at the workload's power, which is 2% at 1.25 times that power.
At the typical corner's 1.2 V that is 19.2 mV per rail. Because the block is flat and the only level,
this is the whole of its share of the chip's drop. The chip's drop on TopMetal2 is the chip's own.

Current density
---------------

Every wire and via of the grid is held to 60% of the technology LEF's DC limit at 1.25 times the peak
workload's current. The derating covers a 15-year mission profile at 150 C junction.

.. list-table:: Current density limits (technology LEF, DCCURRENTDENSITY AVERAGE)
   :header-rows: 1
   :widths: 30 25 25 20

   * - Layer
     - LEF limit
     - 60% of the limit
     - Owner
   * - Metal1
     - 1 mA/um
     - 0.6 mA/um
     - block
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.2 mA/um
     - block
   * - TopMetal1
     - 15 mA/um
     - 9 mA/um
     - block
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.24 mA a cut
     - block
   * - TopVia1
     - 1.4 mA a cut
     - 0.84 mA a cut
     - block
   * - TopVia2
     - 10 mA a cut
     - 6 mA a cut
     - chip
   * - TopMetal2
     - 16 mA/um
     - 9.6 mA/um
     - chip

At run 113's 168.9 mW each rail carries 140.8 mA at 1.2 V, and 1.25 times that is 176 mA, or 29.3 mA
per tap on an even share. The load is not even. ``make check-current-density`` on run 113's IR results
puts 26.2 to 38.6 mA on each outer tap (W/6 and 5W/6) at 1.25 times, up to 32% above an even share, and
21.5 to 24.4 mA on each middle tap.

.. list-table:: Derived sizes at 1.25 times the peak current of run 113
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Current
     - Size at 60% of the limit
   * - Outer tap, TopMetal1
     - 26.2 to 38.6 mA
     - at least 4.3 um, 16 um in the grid
   * - Middle tap, TopMetal1
     - 21.5 to 24.4 mA
     - at least 2.7 um, 16 um in the grid
   * - Chip's TopVia2 onto an outer tap
     - 26.2 to 38.6 mA
     - 5 to 7 cuts (3 or 4 at the LEF limit)
   * - Chip's TopVia2 onto a middle tap
     - 21.5 to 24.4 mA
     - 4 or 5 cuts (3 at the LEF limit)
   * - 256x32 register file macro, 8.7 mA at the workload (estimate), per rail
     - 10.9 mA
     - 46 Via4 cuts and 13 TopVia1 cuts
   * - 256x48 bank, 6.3 mA at the workload (estimate), per rail
     - 7.9 mA
     - 33 Via4 cuts
   * - Metal1 followpin, 0.44 um wide
     - up to 0.264 mA
     - sets no pitch at the average cell current density

Each tap is as wide as its 16 um strap and carries up to 144 mA at 60% of the limit, over three times
the heaviest tap's current. The TopVia2 cuts over each tap are the chip's, and the counts above are
what its TopMetal2 strap must provide.

For the followpins, the 127.7 mW of run 107 outside the macros, at 1.25 times, spreads over about 2.2
mm2 of standard cell area at about 6.0e-5 mA per um2. A followpin serves a 3.78 um row and collects
about 2.3e-4 mA per um of its length. It would reach its 0.264 mA limit only on a run of about 1.1 mm to
the nearest strap crossing. The strap pitch is therefore set by IR drop. A local cluster at ten times
the average density still allows about 230 um between TopMetal1 straps. In run 113, with the edge
bars, no grid item exceeds the limit. The worst are Metal5 straps at 59% and Metal1 followpins at 37%.


Verification
============

The self-checking testbench is written from this specification and the interface specification. Its runs
are listed here with what each covers. A run that fails on the RTL stands in ``tb/pending`` with its
figure. The Quail-LSC design review marks the findings that are open for this reason, R7 among them.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it covers
   * - isa
     - Every instruction, divide and remainder with their corner cases.
   * - stream
     - A sustained stream of single-pass instructions, sub-word stores among them. Prints
       ``FIGURE checked_per_kcycle``, counted from a counter snapshot over whole rounds after the
       pipelines fill. The target is 1000. A second phase runs a loop of 18 instructions, eight of them
       divides that each precede a single-pass instruction, and prints
       ``FIGURE divide_checked_per_kcycle`` over whole loop iterations. It fails unless the figure
       equals the loop's instructions over its turns, with one extra turn per divide.
   * - peak_workload
     - The two-phase peak workload, which gives the activity for power. Prints each phase's port loads
       and multiply passes per kcycle.
   * - replay
     - Error injection, replay and the third failure, and a flipped trailing store that meets a load of
       the other pipeline on its bank in two ties. In each pipeline a pair loops on an instruction
       whose code word the bench rewrites over AHB: 500 times on ``addi`` of 1 or 2, and 300 times on
       ``divu`` or ``remu`` of 7 by 2 for the divider's result. A rewrite between the two copies'
       fetches gives results that differ only in bits 1:0, below the word address that the compare
       also takes, so only the data equality sees it. Each case requires at least one mismatch, a
       replay for each, the exact commit count and a sum in which both words were committed. A pair
       that fails three times shows three mismatches and three replays. Once flips on byte stores that
       turn stale each count exactly one mismatch, and an INJ_CMP write swept across a firing stands.
   * - ecc
     - Single-bit and uncorrectable errors in each memory, and halts at the compare. A single-bit
       error under a divide's operand, under its code word and under a multiply's code word, counted
       once per pass of each copy that reads it. An INJ_MEM write for a register file swept across
       the firing register write stands and fires later.
   * - sharing
     - Bank conflicts, stale loads, reservations, sub-word stores and progress between pairs and
       pipelines, with a commit watchdog per pair. AHB code reads that take fetches of every pass of
       divides and multiplies in both copies, with no mismatch and one replay per read.
   * - ahb
     - The address map, sizes and errors. The AHB wait with all eight pairs storing into one word of
       one bank, with the bound of every transfer checked (see `AHB wait`_). A holder that fails its
       compares while the AHB side writes its word.
   * - reset_core
     - A core reset alone in mid-traffic, at varied phases, with an access in the first cycle after it.
       A core reset at 40 delays into an ID read, each taken twice.
       A core reset at 24 delays after a pair's halt raises ``fault``.
   * - reset_fabric
     - A fabric reset alone in mid-traffic, at varied phases, with an access in the first cycle after
       it.
   * - mbist
     - Memory BIST on every macro, and BIST runs cut by core resets of 2, 9 and 30 ns. Each SRAM
       wrapper asserts that no functional access falls in the cycle before or after a change of
       ``BIST_EN``.
   * - feedthrough
     - Every beat delivered two cycles later, through core resets too.

The pipeline RTL carries the compare latency assertion, which fails every run in which a compare comes
later than its bound (see `Multiply and divide`_).

Peak workload
-------------

A multiply pass and a load cannot share an issue, so no loop can load both crossbar ports in every
cycle while it multiplies. The peak workload therefore has two phases. Each keeps all sixteen slots
busy, keeps each pipeline's data in its own banks and toggles the feed-through on every cycle with
random data. In the first phase each slot loads on each turn, and both ports load in every cycle. In
the second every slot runs a multiply-and-load loop. Sign-off power, IR, current density and the
current per tap use the phase with the higher power, and the other phase's figures are recorded too.

Because a multiply takes several passes, the peak workload commits fewer than one instruction per cycle.
Throughput is therefore measured on the stream run. Two pipelines each commit four pairs every eight
cycles, which is one checked instruction per cycle when nothing replays and every instruction is
single-pass. A multiply or divide commits once for all its passes, so one checked instruction per cycle
holds for single-pass instructions only.

Mutants that the runs leave
---------------------------

Sign-off's mutant check on the frozen RTL (commit d6263b0) left five survivors, three of the 30
drawn over all modules and two of the 20 in control logic. Two cases of ``sharing`` were added for
them, and with these the check catches 28 of 30 and 19 of 20 (sign-off's function checks run on the
commit that added the cases). The other three survivors change no output in any mode that this
specification defines, so no port-level test can tell them from the design, and they stand as known
weaknesses of the testbench. On commit 2cf622e, with the syndrome compare and the multiplier's prefix
adders, the check again catches 28 of 30 and 19 of 20, and the same three survive, drawn there as 20,
22 and 90.

.. list-table:: Survivors of the mutant check on commit d6263b0
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Outcome
   * - 10
     - bit 1 of the AHB lock's word address inverted (``qlsc_data_xbar``)
     - Caught by ``sharing``. Three pairs each store a byte into one word and load it back at once, while
       the AHB side writes bytes into the fourth lane. With the lock on another word, a store granted
       between the AHB read and its merged write is undone by that write, and the load back differs.
       The older case with byte storers missed it, because the next store rewrote the lost byte before
       anything read it.
   * - 99
     - ``release_now`` inverted in the reservation claim (``qlsc_pipeline``)
     - Caught by ``sharing``. A pair loads a word in a loop while a pair of the other pipeline stores
       to it in 30 consecutive turns, and each of these writes falls inside the load's stale window.
       Only the reservation that the replayed load claims refuses the next write and lets a load
       through during the burst. With no claim sent, every load sees the word before or after the
       burst, never a value from inside it.
   * - 19
     - the hold term of the stale watch's next held bit stuck at 1 (``qlsc_stale_watch``)
     - Not testable, the mutant is equivalent. The term feeds only the registered hit. The mutant raises
       a hit only for a word that is not held in the next cycle, and ``stale`` is gated by the held bit.
       The stale bit that such a hit can set is cleared by the leading read that holds the word again,
       in the same cycle. ``stale`` therefore never changes, and neither does any output.
   * - 21
     - clock inverted at the clock gate of pipeline 1's slot 2 accumulator (``qlsc_clock_gate``)
     - Not testable. The gate's enable and the accumulator's data come from registers of the rising edge,
       so in func and mbist modes the accumulator loads the same value at the falling edge, half a cycle
       early. Only EX reads it, and only for the same slot, seven cycles later, because EX holds the next
       slot whenever MA holds this one. With ``test_mode`` high every gate is open, but that is shift
       mode, in which the pipeline has no defined function to check.
   * - 90
     - ``port_q`` stuck at 0 in the port A BIST enable of a register file's two-port macro
       (``qlsc_mbist_collar``)
     - Not testable. Whenever memory BIST works on port B, port A makes the same access at the same
       address. A write is the same write, and the kit's model stores the same word. A read updates only
       port A's read data, which is compared only while port A is under test, after port A's own read
       has replaced it. A silicon macro may not accept the same address on both ports in one cycle, and
       only a test of the macro itself would show that.


Model checking
==============

The commit, replay and crossbar rules and the AHB crossing are model-checked in Murphi. Two models
stand in ``model/murphi/``, and ``make model`` runs them outside CI. Rumur generates each verifier,
which is compiled with ``-O2 -mcx16``, and each run has a limit of 300 s. The models were written
alongside the first pipeline RTL rather than ahead of it. Their counterexamples were then applied to
the RTL and to this specification, and the RTL's later commits carry those fixes.
Every rule that a counterexample showed is kept as a switch in its model. One group of runs checks the
models with every rule in force, and another switches off one rule per run. A run of the second group
passes only if it stops with the error that the rule prevents, and it uses one thread, so that the
first error found is always the same one. Idle fields are undefined, so that states that differ only
in them are counted once.

The figures below come from one ``make model`` run on the models of commit afa4a91, which added the
bank request ahead of the store compare to the pipeline model. Its 21 runs gave their expected results
in 13 min 58 s on four threads of a shared machine. The pair message rows were taken again from a run
of that model's runs alone, after a fabric reset was made to clear the tag on the request wires as the
RTL does. The crossing half had passed with the tag kept as well. The seven claim-order runs come
from the model of commit 862a6e4, which added the rotating order of `Reservations`_ to the pipeline
model. On that commit the seven runs alone took 211 s on four threads, and a whole ``make model`` run
gave the expected result in all 28 runs in 14 min 16 s, with the earlier runs' state counts unchanged.
The claim-order rows below come from that whole run.

Pair message model
------------------

``pair_messages.m`` holds the messages of one pair's slip entry: leading result, trailing result, store
compare, commit and replay, with stale marks, reservations and lost banks, for two pairs on one data
word. A message that a state does not expect is an error. It also holds the AHB crossing: the request
and acknowledge with its tag, each through a two-stage synchronizer of any delay, and one reset of each
domain alone. As in the RTL, a fabric reset drops the request and clears the tag. A core reset drops
the acknowledge and keeps its tag and data. It checks that an acknowledge is never taken for another
transfer, that an OKAY access was performed exactly once, that a request raised before a core reset is
never performed after it, and that every transfer ends.

The pairs and the crossing meet only at the data bank, where a core-side access is one bank read or
write. Together they exceeded 100 million states without finishing in five minutes, so each run checks
one of them and replaces the other by a requester that can act at any time. The pair half has 24,324
states (under 1 s) and the crossing half 2,353,584 states (9 s).

The model has no time, and its events are untimed. Two timing facts enter as guards instead. The
64-cycle quiet period after a fabric reset outlasts any core-side access plus both synchronizers, and
the 256-cycle clear outlasts every synchronizer. It has one data word, word stores only and no
transient faults. The fault report's crossing is not modelled. A run makes at most three transfers and
one reset of each domain. Progress is checked only as "a commit can always still be reached".

Pipeline model
--------------

``pipeline.m`` follows one pipeline cycle by cycle: the barrel of eight phases with the four-slot
offset and the ten stages, for two pairs while the other slots stay idle (three pairs in some runs
of the claim order, see `Claim order`_). Pair 1 is checked in all 11
placements, in slots 1 to 3 of pipeline 0 and at every barrel phase of pipeline 1. The model holds the
slip entries, the deferred leading write "whatever WB holds", forwarding in OP only, the store compare
and its gate in MA, and one data bank arbitrated against the other pipeline and the AHB side. As in the
RTL, a trailing store requests the bank before its compare ends and the compare gates only its write,
and a leading read holds its word whether or not it is granted (``REQUEST_BEFORE_COMPARE``). The AHB
side makes word reads, word writes and byte writes with their lock. Reservations, stale windows and
byte stores merged in both copies are modelled, as is one transient flip at any time: of the leading or
trailing result, the leading or trailing next PC, the leading copy's corrected old word, or the
trailing store word.
The model flips the trailing store word itself in MA. It has no INJ_CMP register and no bank read
enable, so it still matches the RTL after the flip mask moved to EX and the read enable to the request
kind.

It checks that every commit equals sequential execution, that every store and AHB byte write equals a
reference word in store order, and that the leading context with its committed entry equals the
trailing context. It also checks that a store that has written always commits, that a mismatch is
counted only for the flip and never twice, that no pair halts, that a pair replays at most five times
between two commits (88 cycles, see `Reservations`_), and that an AHB data access reaches its bank
write within 51 core cycles. A bound of four replays or of 50 cycles fails, in runs made by hand on the
same models.

The model leaves out the following. The data word has two byte lanes of one bit each, each thread has
one register, and values run from 0 to 3. The programs are fixed loops of three instructions, ``sb``, ``lw``,
``addi`` for pair 0 and ``sw``, ``lw``, ``addi`` for pair 1. There is no multiply or divide, no
code bank conflict and no run stop. There is no core or fabric reset, since a core reset returns the
model to its start state. Flips hit pair 0 only, the AHB side makes one access at a time and writes
bytes to lane 1 only, and the run without reservations checks placement 0 only.

Claim order
-----------

The claim rule of `Reservations`_ is the switch ``ROTATING_ORDER`` of ``pipeline.m``. Release 1.1's
rule stays the default, so the runs above keep their meaning and their state counts. With the switch
on, the bank keeps a waiting list of pairs with the instruction each claimed for, one holder that is
designated or active, and the place after its last holder. The claims and commits of a cycle are
settled at its end. A bank that is released in a cycle is therefore free in the next, and a holder is
chosen only in a cycle that starts with the bank free. Pipeline 1's pairs take places 4 to 7 in the
order of their leading slots. Three more switches each turn one part of the rule off: the designation
(``DESIGNATE_FROM_LIST``), the skip of a pair that leaves the list in the cycle of the choice
(``SKIP_LEAVING_PAIRS``) and the claims of both pipelines in one cycle
(``CLAIMS_FROM_BOTH_PIPELINES``). The AHB stop is ``AHB_STOPS_CLAIMS``, as under release 1.1's rule.

Two pairs cannot exercise the rotation. After a release the other pair is always the first in order,
so the rotation reduces to taking turns, and no pair can be passed by a pair placed between the last
holder and itself. Three requesters are the smallest size at which a pair can wait while two others
hold the bank in turn, so the claim-order runs add a third pair. It runs pair 1's program with an
``addi`` of 3. An abstract requester that claims at any time was considered and not used. To keep the
AHB and pair bounds it would need a holder's timing, two requests four cycles apart and a commit 16
cycles after its claim, and with that timing it is a pair. With three pairs, placements 0 to 50 number
every way to put pairs 1 and 2 at two of pair 1's eleven places without sharing a slot. In 21 of them
(0 to 5, 10 to 14, 19 to 22, 27 to 29, 33, 34 and 38) pipeline 1 is in step with pipeline 0, as in
the RTL.

The AHB side sets the size that can be checked in five minutes. Three pairs in all 51 placements have
4,096,667 states without AHB traffic, while one placement with any number of AHB accesses passed 43
million states in 300 s without finishing. The three-pair runs therefore make one AHB access or none,
and a two-pair run keeps any number of accesses. Its rotation reduces to taking turns, but the list,
the designation and the AHB stop all act in it. The run with one access uses placement 19, which
reached the highest figures of both bounds among the 21 placements that the RTL has, in runs of each
of them made by hand. The two-pair run uses placement 10, the only one of the eleven that reaches 42
AHB cycles. The others reach 36 at most.

Besides the data checks of every run, the claim-order runs check the following.

- Ownership. The holder is never on the waiting list, and neither a designated or active holder nor a
  pair on the list has committed the instruction it claimed for. A reservation becomes active only at
  its holder's own claim. The model is built that way rather than checking it, and
  ``pipeline_claim_order_active_at_once`` shows what goes wrong without it.
- Order. A pair on the list records every pair that becomes the holder while it waits, and a pair that
  becomes the holder twice in one wait is an error.
- Deadlock. No pair replays more than the bound between two commits, and a held bank's holder still
  owes its instruction, so its commit frees the bank. The two-pair run also checks that every pair can
  still reach a commit from every state (``CHECK_PROGRESS``). That check more than triples a run's
  time, and it passed by hand on the three-pair run without AHB traffic too (105 s).
- Bounds. A pair's replays between two commits, and the cycles from the start of an AHB data access to
  its bank write, as in the other pipeline runs.

The table gives the lowest bounds that pass, under both rules and with the AHB stop in each. A bound
lower by one fails, in runs made by hand on the same model: four or five replays in the first two
settings, 35 AHB cycles in the second, and three replays or 41 AHB cycles in the third. Release 1.1's
figures come from runs made by hand with the same settings.

.. list-table:: Bounds at the model's size
   :header-rows: 1
   :widths: 40 30 30

   * - Setting
     - Rotating order
     - Release 1.1's rule
   * - three pairs in 51 placements, no AHB traffic
     - 5 replays (88 cycles)
     - 5 replays (88 cycles)
   * - three pairs in placement 19, one AHB access
     - 6 replays (104 cycles), 36 AHB cycles
     - 8 replays (136 cycles), 36 AHB cycles
   * - two pairs in placement 10, any AHB traffic
     - 4 replays (72 cycles), 42 AHB cycles
     - 7 replays (120 cycles), 42 AHB cycles

A pair therefore commits within 104 core cycles of its previous commit at the model's size, against 136
under release 1.1's rule, and the AHB figures do not change. Runs made by hand of each of the eleven
two-pair placements with any AHB traffic reach 4 replays and 42 AHB cycles under the rotating order,
where release 1.1's rule needs 8 replays (``pipeline_claims_stopped_for_ahb``). The derivation of
`Pair bound at full size`_ gives 11 + 2 x 65 + 16 + 16 + 16 + 14 + 16 = 219 cycles for three pairs with
one failed compare, above the 104 that the model reaches.

Without the AHB stop, the AHB figures are the same as with it in the two-pair placements that the RTL
has and in placement 19 of three pairs, in runs made by hand. The stop acts when a pair takes the bank
in the cycle after its release, after the AHB side has waited its eight cycles, and then fails a
compare.
With flips on pair 0 that needs the pair in the slot before pair 0, which the two-pair placements have
only with pipeline 1 at barrel phase 7 (placement 10), so ``pipeline_claim_order_no_ahb_stop`` runs
there. In the RTL any pair can fail a compare, and pairs 0 and 1 of one pipeline have the same timing.

The claim-order runs leave out the following besides what the pipeline model leaves out. The model has
one data word, so a pair's word and bank are the same at each of its claims. A commit is the only way
off the list, since the model has no halt, run stop or core reset. Claims, commits and releases reach
the bank in the cycle of the compare instead of two cycles later, the same for all of them. The
three-pair runs make at most one AHB access, and the runs with AHB traffic check one placement each.

Runs with every rule
--------------------

.. list-table:: Model runs that must pass
   :header-rows: 1
   :widths: 30 44 14 12

   * - Run
     - Setting
     - States
     - Time
   * - pair_messages_pairs
     - pairs and data word, with a stand-in for the crossing
     - 24,324
     - under 1 s
   * - pair_messages_crossing
     - AHB crossing, with a stand-in for the pairs
     - 2,353,584
     - 9 s
   * - pipeline
     - every rule, 11 placements
     - 21,519,474
     - 134 s
   * - pipeline_early_leading_replay
     - a leading copy's lost bank replays at once in MA, the setting of review finding R1, with a
       bound of eight replays
     - 23,989,434
     - 149 s
   * - pipeline_claims_stopped_for_ahb
     - a claim is ignored while the AHB side has waited its eight cycles, with bounds of eight replays
       and 42 cycles, release 1.1's rule (see `Reservations`_)
     - 23,697,128
     - 140 s
   * - pipeline_claim_order
     - rotating order, three pairs in 51 placements, no AHB traffic, bound of five replays
     - 4,096,667
     - 30 s
   * - pipeline_claim_order_ahb_access
     - rotating order, three pairs in placement 19, one AHB access, bounds of six replays and 36
       cycles
     - 3,667,504
     - 27 s
   * - pipeline_claim_order_two_pairs
     - rotating order, two pairs in placement 10, any AHB traffic, bounds of four replays and 42
       cycles, and every pair can still commit
     - 2,367,375
     - 47 s

Counterexamples
---------------

Each run below switches off one rule and must stop with the error named. The last column gives the
testbench case that the counterexample became, or why it has none.

.. list-table:: Model runs that must fail
   :header-rows: 1
   :widths: 24 38 10 28

   * - Run (rule switched off)
     - What the model found
     - States
     - Testbench case
   * - pair_messages_no_quiet_period (``FABRIC_QUIET_PERIOD``)
     - After a short fabric reset the acknowledge of an old access arrives while the fabric side is
       idle (second review case S4).
     - 9,528
     - ``reset_fabric``: the first core-side transfer after each reset waits at least 64 cycles.
   * - pair_messages_no_request_low (``CORE_WAITS_FOR_REQUEST_LOW``)
     - A request held through a core reset is performed after it (R7).
     - 28,184
     - ``reset_core``: a write with a 5 ns core reset at 21 phases. Passes since the bridge refuses
       accesses during the clear.
   * - pair_messages_crossing_data_reset (``CROSSING_DATA_KEPT``)
     - With the held crossing signals cleared by a fabric reset, the core side writes code word 0 with
       the cleared address and data, an access that no master made.
     - 884
     - ``reset_fabric``. Open, the run does not read code word 0 back yet.
   * - pair_messages_acknowledge_reset (``CORE_ACKNOWLEDGE_KEPT``)
     - With the acknowledge's tag and data cleared by a core reset, an acknowledge that was high when
       the reset asserted reaches the fabric side with the cleared tag. That tag is another transfer's,
       and in every second transfer it matches, so a read ends OKAY with cleared data.
     - 3,833
     - ``reset_core``: ID reads cut by a core reset end with the ID or with ERROR.
   * - pair_messages_error_never_performed (stricter check switched on)
     - A code write performed just before a core reset still gets ERROR, so "ERROR never took effect"
       cannot hold. The rule was decided instead (see `AHB-Lite slave`_).
     - 3,848
     - ``reset_core``: data and register writes cut by a core reset read their reset values.
   * - pipeline_r1_committed_entry_lost (``KEEP_COMMITTED_ENTRY``, early replay)
     - A committed ``addi`` never reaches the leading context, and every retry mismatches (R1).
     - 345,453
     - ``sharing``: every pair's counter word watched, no mismatch counted.
   * - pipeline_r2_replay_in_ma (replay in MA)
     - The trailing copy restarts ahead of its leading copy, and its compare finds no entry (R2).
     - 53,633
     - ``replay``: a flip on a trailing store gives one replay, one mismatch and no fault.
   * - pipeline_r3_stale_window (``STALE_FROM_LEADING_READ``)
     - An AHB word write at t+9, after a byte store's leading read, is erased by the store (R3).
     - 39,154
     - ``sharing``: word stores of both pipelines and AHB writes against loads of one word.
   * - pipeline_r3_no_reservations (``RESERVATIONS``)
     - A pair replays more than five times between commits (R3).
     - 1,238,876
     - ``sharing``: commit watchdog per pair.
   * - pipeline_r5_trailing_merge_no_clear (``MERGE_IN_BOTH_COPIES``, ``CLEAR_DATA_AFTER_RESET``)
     - A byte store into a word never written reads an uncorrectable word (R5). Only the missing data
       clear fails. The plan's original two-cycle lock alone gave no error in 19.1 million states, in
       one run made by hand.
     - 11,438
     - ``sharing``: a byte store to a fresh word after a core reset.
   * - pipeline_store_written_then_replayed (``GATE_STORE_BY_ALL_CAUSES``)
     - With a flipped trailing next PC, a store writes its bank in MA and replays at WB (S1).
     - 31,063
     - ``sharing``: byte stores of the other pipeline into other lanes between the two copies, and
       every lane kept.
   * - pipeline_shared_old_word_correction (``CORRECT_IN_EACH_COPY``)
     - A flip in the leading copy's corrected old word is written with valid check bits (S3).
     - 31,092
     - None. The flip needs a force inside the design, so the model alone covers it.
   * - pipeline_ahb_byte_write_unlocked (``AHB_SUBWORD_LOCK``)
     - An AHB byte write puts back the old value of a byte that a pair stored (S5).
     - 680,558
     - ``sharing``: AHB byte writes into a word whose other lanes pairs store, and no lane goes back.
   * - pipeline_uncorrectable_halts_in_decode (``UNCORRECTABLE_AT_COMPARE``)
     - A flipped leading next PC fetches an unwritten code word, and the pair halts in ID (S6).
     - 15,624
     - None. A next PC cannot be flipped from the ports, so the model alone covers it.
   * - pipeline_old_word_from_entry (``OLD_WORD_FROM_WB_STAGE``)
     - The trailing copy takes the old word from the slip entry before the entry is written, and
       the compare mismatches without any fault.
     - 39,843
     - ``stream``: sub-word stores with no mismatch.
   * - pipeline_byte_lock_against_reservation (``AHB_BYTE_WRITE_YIELDS``)
     - The AHB byte-write lock and a reservation refuse each other's writes, and the AHB access never
       ends.
     - 3,366,482
     - ``sharing``: AHB byte writes against pairs that store and hold reservations, with the
       watchdog.
   * - pipeline_claim_order_active_at_once (``DESIGNATE_FROM_LIST``)
     - A pair chosen from the list is active at once, five cycles after the AHB side took a byte write
       and before it has waited eight cycles. That holder then fails a compare and keeps the bank, so
       the byte write's read waits 36 cycles.
     - 718,846
     - Open, ``ahb``: pairs 0, 3 and 4 on one word with an AHB byte write started at each cycle
       around pair 3's commit and one INJ_CMP flip of pair 0. The byte write ends within its bound
       and 16 cycles for the flip.
   * - pipeline_claim_order_leaving_pair_chosen (``SKIP_LEAVING_PAIRS``)
     - Pair 2 commits its retried load in the cycle after pair 1 releases the bank and is designated
       in that cycle, for the load that it has just committed.
     - 180,754
     - Open, ``sharing``: pairs 0, 1 and 2 of pipeline 0 on one word, then a load polled against a
       store burst, which passes only if the next claim gets the bank.
   * - pipeline_claim_order_one_claim_per_cycle (``CLAIMS_FROM_BOTH_PIPELINES``)
     - Pair 0 and pipeline 1's pair in its slot replay in the same cycles. With pipeline 0's claim
       alone taken, the designated pair of pipeline 1 never becomes active, and neither pair commits
       again.
     - 82,620
     - Open, ``sharing``: pairs 0 and 4 on one word, with the commit watchdog.
   * - pipeline_claim_order_no_ahb_stop (``AHB_STOPS_CLAIMS``)
     - A pair takes the bank in the cycle after its release, once the AHB side has waited eight
       cycles, and then fails a compare. The byte write's read waits for that whole tenure with the
       fault and is granted after 41 cycles, so the access passes 42 cycles before its write.
     - 399,958
     - Open, ``ahb``: pairs 0 and 1 of pipeline 0 on one word, pair 1 refused in the cycle after
       pair 0's commit and flipped in its next attempt, while an AHB byte write waits for pair 0.

What had to be decided
----------------------

The models needed rules that the plan did not state. Each is folded into the section named.

- The old word of a sub-word store is recorded at the end of the leading copy's LA, because the entry
  is written too late for the trailing copy (`Stores`_).
- The read of an AHB byte or halfword write waits while its word is reserved, and once its word is
  locked its write is never refused. The plan's rule that refuses every write to a reserved word
  deadlocks against the lock (`AHB sub-word writes`_).
- Once the AHB side has waited its eight cycles for a bank, no reservation becomes active on it until
  the AHB side is granted, and claims still join the waiting list (`Reservations`_).
- Under the rotating order, "a claim from the holder changes nothing" is read as the active holder's
  claim. A designated holder's claim activates its reservation (`Reservations`_).
- A pair on the list that claims again in a cycle that starts with the bank free counts as chosen
  from its own claim, and its reservation is active from the next cycle (`Reservations`_).
- While the AHB side is stopped, a claim that would take the free bank joins the list, the bank stays
  free in that cycle, and the pair is designated from the list in a later cycle (`Reservations`_).
- The designated holder's claim counts among the claims of its cycle. If only one claim per cycle
  were taken, a designated pair that shares its slot with a pair of the other pipeline could never
  become active (`Reservations`_).
- After a reset the rotating order starts at place 1.
- Every replay comes in the compare cycle, four cycles after a leading WB that has written any
  committed entry to the leading context, so a replay never meets a committed entry. That write at
  every leading WB, a pass that is not the last included, is a required rule (`Replay`_).
- For an access in flight at a core reset, ERROR means that it may have taken effect (`AHB-Lite
  slave`_).
- The core side acts only on a request that rises after the clear has ended and after its
  synchronizer has shown the request low (`Resets`_).
- A fabric reset does not reset the held crossing signals (address, data, direction and byte lanes),
  and it clears the tag (`Clock crossing`_).
- A core reset does not reset the acknowledge's tag and data (`Clock crossing`_).
- The fabric side abandons a transfer, and the core side arms, on the same edge at which its
  synchronizer output changes.
- The trailing copy starts only after its leading copy's first issue (`Pair timing`_).
- A marked instruction replays uncounted even if its compare also differs (`Replay`_).
- With the quiet period no acknowledge with the wrong tag arrives, so the tag is a second defence
  (`Clock crossing`_).

The AHB wait is bounded at full size, because only one holder can delay the AHB side once it has waited
its eight cycles (see `AHB wait`_). The rotating order is checked at three pairs, and the bound of a
pair's delay with eight pairs on one bank rests on its derivation (see `Pair bound at full size`_).
