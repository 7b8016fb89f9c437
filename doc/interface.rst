=========================
Quail-LSC interface
=========================

Quail-LSC is seen from outside through four interfaces: a 144-bit feed-through stream on the core
clock, a 32-bit AHB-Lite slave on the fabric clock, the ``fault`` and ``irq`` event outputs on the core
clock, and the scan and test pins. Software sees the code memory of each pipeline, the data memory and
a set of control and status registers through the AHB-Lite slave. This document gives the ports, the
registers and the rules that a testbench needs, and the outcome wherever two requests meet on one
address or resource. How the design works is described in the Quail-LSC specification.

Port timing budgets are outside delays. They are counted from the mean clock arrival at the block's
registers. Side names the die edge of the pin.


Ports
=====

Feed-through
------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 26 22

   * - Name
     - Width
     - Direction
     - Clock
     - Budget
     - Side
   * - ft_in_valid
     - 1
     - input
     - clk_core
     - 2.9 ns input delay
     - west, Metal5
   * - ft_in_data
     - 144
     - input
     - clk_core
     - 2.9 ns input delay
     - west, Metal5
   * - ft_out_valid
     - 1
     - output
     - clk_core
     - 2.9 ns output delay
     - east, Metal5
   * - ft_out_data
     - 144
     - output
     - clk_core
     - 2.9 ns output delay
     - east, Metal5

``ft_out_valid`` and ``ft_out_data`` equal ``ft_in_valid`` and ``ft_in_data`` of two core cycles
earlier. The stream has no back-pressure. The two feed-through registers have no reset, so the stream
passes through a core reset without a gap and is not affected by a fabric reset. After power-up
``ft_out_valid`` is unknown until the second rising edge of ``clk_core``.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 26 22

   * - Name
     - Width
     - Direction
     - Clock
     - Budget
     - Side
   * - hsel
     - 1
     - input
     - clk_fabric
     - 4.5 ns input delay
     - south
   * - haddr
     - 16
     - input
     - clk_fabric
     - 4.5 ns input delay
     - south
   * - htrans
     - 2
     - input
     - clk_fabric
     - 4.5 ns input delay
     - south
   * - hwrite
     - 1
     - input
     - clk_fabric
     - 4.5 ns input delay
     - south
   * - hsize
     - 3
     - input
     - clk_fabric
     - 4.5 ns input delay
     - south
   * - hwdata
     - 32
     - input
     - clk_fabric
     - 4.5 ns input delay
     - south
   * - hready
     - 1
     - input
     - clk_fabric
     - 4.5 ns input delay
     - south
   * - hreadyout
     - 1
     - output
     - clk_fabric
     - 4.5 ns output delay
     - south
   * - hresp
     - 1
     - output
     - clk_fabric
     - 4.5 ns output delay
     - south
   * - hrdata
     - 32
     - output
     - clk_fabric
     - 4.5 ns output delay
     - south

The AHB outputs come straight from registers.

Events
------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 26 22

   * - Name
     - Width
     - Direction
     - Clock
     - Budget
     - Side
   * - fault
     - 1
     - output
     - clk_core
     - 4.0 ns output delay
     - south
   * - irq
     - 8
     - output
     - clk_core
     - 4.0 ns output delay
     - south

``fault`` is high while any pair is halted by a fault. It rises within two core cycles of the compare
that halts the pair and falls within two core cycles of the RUN_START that clears the last halted bit,
or at the first core clock edge after a core reset asserts. ``irq[i]`` is the pending bit of pair i in
the IRQ register. Both come straight from registers, fall at the first core clock edge after a core
reset asserts, and stay 0 until the core side runs again.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 26 22

   * - Name
     - Width
     - Direction
     - Clock
     - Budget
     - Side
   * - clk_core
     - 1
     - input
     - itself
     - 7.25 ns period (func, mbist), 40 ns (shift)
     - south
   * - rst_core_n
     - 1
     - input
     - asynchronous
     - 2.9 ns (func, mbist), 16 ns (shift)
     - south
   * - clk_fabric
     - 1
     - input
     - itself
     - 10 ns period (func, mbist), 40 ns (shift)
     - south
   * - rst_fabric_n
     - 1
     - input
     - asynchronous
     - 2.9 ns (func, mbist), 16 ns (shift)
     - south

Both resets are active low. Each asserts asynchronously and releases through a two-flop synchronizer on
its own clock. The logic behind it therefore leaves reset on the second rising edge of its clock after
the pin rises. In this document a reset ends at that edge. In ``test_mode`` the synchronizers are
bypassed.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 26 22

   * - Name
     - Width
     - Direction
     - Clock
     - Budget
     - Side
   * - test_mode
     - 1
     - input
     - static
     - 2.9 ns (func, mbist), 16 ns (shift)
     - south
   * - scan_en
     - 1
     - input
     - clk_core, clk_fabric
     - 2.9 ns (func, mbist), 16 ns (shift)
     - south
   * - scan_in
     - 8
     - input
     - clk_core (0 to 6), clk_fabric (7)
     - 2.9 ns (func, mbist), 16 ns (shift)
     - south
   * - scan_out
     - 8
     - output
     - clk_core (0 to 6), clk_fabric (7)
     - 2.9 ns (func, mbist), 16 ns (shift)
     - south

``test_mode`` is 0 in func and mbist modes and 1 in shift mode. It bypasses the reset synchronizers and
opens the clock gates. ``scan_en`` selects the scan path of the scan flip-flops. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``. In the RTL ``scan_out`` is tied to 0 and ``scan_en`` and ``scan_in``
are not read, and the flow stitches the chains.

Supply
------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 26 22

   * - Name
     - Width
     - Direction
     - Clock
     - Budget
     - Side
   * - VDD
     - 1
     - supply
     -
     - 1.08 V slow, 1.2 V typical, 1.32 V fast
     - north and south, TopMetal1, three taps each
   * - VSS
     - 1
     - supply
     -
     - ground
     - north and south, TopMetal1, three taps each

The taps stand at x = W/6, W/2 and 5W/6 of the die width W, with VDD and VSS side by side, VDD just
west of each point and VSS just east of it. The chip connects its TopMetal2 straps to them. The current
per tap is given in the specification (Derived sizes and margins, Current density).


AHB-Lite protocol
=================

The slave samples a transfer at a rising edge of ``clk_fabric`` when ``hsel``, ``htrans[1]`` and
``hready`` are high. IDLE and BUSY transfers get a zero-wait OKAY response. The slave has no
``hburst``, ``hprot`` or ``hmastlock`` input, and a SEQ transfer is treated as a NONSEQ transfer.

Every transfer may have wait states, with ``hreadyout`` low. Their number is not fixed. A transfer to
the code memory, the data memory or a core-side register crosses to the core clock and back, and the
slave holds ``hreadyout`` low until the core side has answered. A data memory access waits for its bank
at most eight core cycles while no pair holds the bank's reservation. A reservation holder wins even
then, but no reservation becomes active on the bank until the access is granted. A data transfer
therefore ends within 399 ns of its address phase with any number of pairs on the bank, and within
631 ns if the holder fails its compare twice (Quail-LSC specification, AHB wait).

A write is not posted. OKAY means that the write has taken effect, and ERROR means that it has not,
except where `Requests that meet`_ states otherwise. An ERROR response takes two cycles, the first with
``hreadyout`` low and ``hresp`` high, the second with both high.

Byte lanes are little-endian. A write of byte a of a word uses ``hwdata[8a+7:8a]``, and a halfword write
at offset 2 uses ``hwdata[31:16]``. A byte or halfword read returns the whole corrected word on
``hrdata``, with the addressed bytes on their lanes. ``hrdata`` is defined only in the last cycle of an
OKAY read.

While ``rst_fabric_n`` is low or the fabric-side reset has not ended, no transfer is sampled,
``hreadyout`` is high and ``hresp`` is OKAY.

A transfer ends with ERROR, and has no effect, when any of these holds:

- ``hsize`` is above 2,
- ``hsize`` is not 2 (word) outside the data memory,
- the address is not aligned to ``hsize``,
- the address is unmapped (0x2080 to 0xFFFF),
- it goes to the code memory, the data memory or a core-side register while ``CORE_STATUS.ready`` is 0,
- it goes to the code memory or the data memory while memory BIST runs,
- a read of the code memory or the data memory finds an uncorrectable word,
- a byte or halfword write to the data memory finds an uncorrectable old word,
- it writes 1 to ``MBIST_CTRL[0]`` while any pair runs.


Address map
===========

The slave decodes ``haddr[15:0]``. Addresses above 0xFFFF do not exist in the block.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Range
     - Contents
     - Sizes
   * - 0x0000 to 0x07FF
     - pipeline 0 code, 512 words. Word n is at 4n, bank 0 holds words 0 to 255.
     - word
   * - 0x0800 to 0x0FFF
     - pipeline 1 code, laid out as pipeline 0 code
     - word
   * - 0x1000 to 0x1FFF
     - data memory, 1024 words. Bank n holds bytes 0x1000 + 0x400n to 0x13FF + 0x400n.
     - byte, halfword, word
   * - 0x2000 to 0x207F
     - control and status registers
     - word
   * - 0x2080 to 0xFFFF
     - unmapped
     - ERROR

A code write takes the 32-bit instruction word, and the slave adds its check bits. A code read returns
the corrected word. A thread's data address a (bits 11 to 0 of a load or store address) is AHB address
0x1000 + a.


Registers
=========

The registers start at 0x2000. All registers are 32 bits wide and are accessed as words. Registers
marked fabric are in the fabric domain. They answer even while the core is in reset. A fabric reset
returns FAULT and FAULT_PC to their reset values, while CORE_STATUS shows the core side's state through
a fabric reset too. All other registers are in the core domain. A core reset
returns them to their reset values, and they answer with ERROR while ``CORE_STATUS.ready`` is 0.

Pair index i is 4 times the pipeline plus the pair within the pipeline. Pairs 0 to 3 are in pipeline 0
and pairs 4 to 7 in pipeline 1.

.. list-table:: Register summary
   :header-rows: 1
   :widths: 10 18 12 12 14 34

   * - Offset
     - Name
     - Access
     - Domain
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - core
     - 0x514C5343
     - block identity
   * - 0x04
     - RUN_START
     - WO
     - core
     - 0
     - start pairs
   * - 0x08
     - RUN_STOP
     - WO
     - core
     - 0
     - stop pairs
   * - 0x0C
     - STATUS
     - RO
     - core
     - 0
     - running, halted and pending bits
   * - 0x10
     - IRQ
     - W1C
     - core
     - 0
     - interrupt pending bits
   * - 0x14
     - FAULT
     - RO, W1C
     - fabric
     - 0
     - first fault record
   * - 0x18
     - FAULT_PC
     - RO
     - fabric
     - 0
     - PC of the first fault
   * - 0x1C
     - CORE_STATUS
     - RO
     - fabric
     - 0
     - core side ready
   * - 0x20 + 4i
     - START_PC[i]
     - RW
     - core
     - 0
     - start PC of pair i, i = 0 to 7
   * - 0x40
     - SNAPSHOT
     - WO
     - core
     - 0
     - copies the counters
   * - 0x44
     - CNT_CYCLES
     - RO
     - core
     - 0
     - core cycles
   * - 0x48
     - CNT_COMMIT0
     - RO
     - core
     - 0
     - commits of pipeline 0
   * - 0x4C
     - CNT_COMMIT1
     - RO
     - core
     - 0
     - commits of pipeline 1
   * - 0x50
     - CNT_REPLAY
     - RO
     - core
     - 0
     - replays
   * - 0x54
     - CNT_MISMATCH
     - RO
     - core
     - 0
     - mismatches
   * - 0x58
     - CNT_ECC
     - RO
     - core
     - 0
     - corrected single-bit errors
   * - 0x60
     - INJ_CMP
     - RW
     - core
     - 0
     - compare injection
   * - 0x64
     - INJ_MEM
     - RW
     - core
     - 0
     - check-bit injection
   * - 0x70
     - MBIST_CTRL
     - RW
     - core
     - 0
     - memory BIST start and state
   * - 0x74
     - MBIST_PASS
     - RO
     - core
     - 0
     - pass bit per macro

Offsets 0x5C, 0x68, 0x6C, 0x78 and 0x7C are reserved. They read as 0 and ignore writes, with OKAY.
They are in the core domain and answer with ERROR while ``CORE_STATUS.ready`` is 0. In every
register, bits that are not listed read as 0 and ignore writes. A write-only register reads as 0. A
write to a read-only register or field is ignored with OKAY.

ID (0x00)
---------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 15 45

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 31:0
     - id
     - RO
     - 0x514C5343
     - The characters QLSC in ASCII.

RUN_START (0x04)
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 15 45

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 7:0
     - start
     - WO
     - 0
     - Writing 1 to bit i starts pair i at START_PC[i] and clears its halted bit. The bit is ignored
       while pair i runs or memory BIST runs. Writing 0 has no effect.

A start keeps the pair's registers as they stand, and the program sets up the registers that it needs.
Its leading copy issues first and its trailing copy four cycles later.

RUN_STOP (0x08)
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 15 45

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 7:0
     - stop
     - WO
     - 0
     - Writing 1 to bit i makes pair i stop issuing new instructions. Its instructions in flight
       complete or replay, and a replay after the stop does not issue again. The running bit clears
       when nothing of the pair is in flight. Writing 0 has no effect.

STATUS (0x0C)
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 15 45

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 7:0
     - running
     - RO
     - 0
     - Bit i is 1 from the start of pair i until it has stopped, by ECALL, EBREAK, RUN_STOP or a halt.
   * - 15:8
     - halted
     - RO
     - 0
     - Bit 8+i is 1 while pair i is halted by a fault, until its next RUN_START.
   * - 23:16
     - irq_pending
     - RO
     - 0
     - The pending bits of the IRQ register.

IRQ (0x10)
----------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 15 45

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 7:0
     - pending
     - RO, W1C
     - 0
     - Bit i is set when pair i commits ECALL or EBREAK and stops. Writing 1 clears it. ``irq[i]`` equals
       bit i.

FAULT (0x14, fabric)
--------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 15 45

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - valid
     - RO, W1C
     - 0
     - 1 when the record holds a fault. Writing 1 clears valid, pair and cause, and FAULT_PC, which
       then all read 0. Writing 0 has no effect.
   * - 3:1
     - pair
     - RO
     - 0
     - Pair index i of the first fault.
   * - 7:4
     - cause
     - RO
     - 0
     - Cause of the first fault, from the table below.

The record keeps the first fault after the record was last cleared. Later faults show only in STATUS
and on ``fault``. The record survives a core reset, and a fabric reset clears it. A fault that occurs
while the fabric side is in reset is recorded once the reset has ended, because the core side holds
its report until the fabric side acknowledges it. A fault that halts its pair less than about two
fabric cycles before a core reset is recorded whole or not at all.

.. list-table:: Fault causes
   :header-rows: 1
   :widths: 12 88

   * - Cause
     - Meaning
   * - 1
     - Three consecutive mismatches of the pair.
   * - 2
     - Uncorrectable code word.
   * - 3
     - Uncorrectable register word.
   * - 4
     - Uncorrectable data word.
   * - 5
     - Illegal instruction.

When one instruction meets several causes, the lowest of causes 2 to 5 is recorded, and cause 1 only
when none of them applies.

FAULT_PC (0x18, fabric)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 15 45

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 31:0
     - pc
     - RO
     - 0
     - PC of the instruction at which the first fault halted its pair. Valid while FAULT.valid is 1.

CORE_STATUS (0x1C, fabric)
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 15 45

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - ready
     - RO
     - 0
     - 1 when the core side is out of reset, its register file and data clear has ended and the fabric
       side has seen it through its synchronizer. Rises 261 core cycles after a core reset ends, plus
       two to three fabric cycles. Falls within three fabric cycles of a core reset.

START_PC[i] (0x20 + 4i)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 15 45

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 31:0
     - pc
     - RW
     - 0
     - Start PC of pair i. All 32 bits are kept. Fetch uses bits 10 to 2.

SNAPSHOT (0x40)
---------------

Any write copies all six counters into their snapshot registers in one core cycle, which keeps the
snapshot consistent across counters. The written value is ignored.

Counters (0x44 to 0x58)
-----------------------

Each counter is 32 bits, counts from 0 after a core reset and wraps. A read returns the snapshot, not
the live count.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 15 45

   * - Offset
     - Counter
     - Access
     - Reset
     - Counts
   * - 0x44
     - CNT_CYCLES
     - RO
     - 0
     - Core cycles since the core reset ended, the clear included.
   * - 0x48
     - CNT_COMMIT0
     - RO
     - 0
     - Checked instructions committed by pipeline 0. A multiply counts once.
   * - 0x4C
     - CNT_COMMIT1
     - RO
     - 0
     - The same for pipeline 1.
   * - 0x50
     - CNT_REPLAY
     - RO
     - 0
     - Replays of any cause in both pipelines, the compare that halts a pair on its third mismatch
       included.
   * - 0x54
     - CNT_MISMATCH
     - RO
     - 0
     - Compare mismatches at WB and store mismatches in MA, the halting third one included.
   * - 0x58
     - CNT_ECC
     - RO
     - 0
     - Single-bit corrections in all memories, from fetches, operand reads, loads, old-word reads of
       sub-word stores, AHB reads and the reads of AHB byte and halfword writes. Each correction
       counts, and a stored error read by both copies of a load counts twice.

Each pass of a multiply or divide makes the reads of a single-pass instruction again, in both copies.
It fetches the instruction word and reads each operand that it uses from the register file. One stored
error therefore counts once for each pass of each copy that reads it. The table gives the counts for a
multiply of P passes (8 at the 16 by 8 array) and for a divide, which has two passes.

.. list-table:: Corrections counted for one stored single-bit error
   :header-rows: 1
   :widths: 52 16 16 16

   * - Error
     - Single-pass
     - Divide
     - Multiply
   * - In the instruction's code word
     - 2
     - 4
     - 2P
   * - In an operand register of one context
     - 1
     - 2
     - P

The leading copy's first pass takes an operand from the slip buffer instead when the instruction just
before it wrote that register, and that operand is neither read from the register file nor counted.
Later passes and the trailing copy always read the register file. A fetch that loses its bank to the AHB
side reads and counts nothing. A replay makes the replayed instruction's reads again, and they count
again. The leading copy of the next instruction fetches its word before the compare of an ECALL,
EBREAK, halt or replay kills it, so a correction there counts once. The old word of a byte or halfword
store is read once and counts once, though both copies correct it.

INJ_CMP (0x60)
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 15 45

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - once
     - RW
     - 0
     - Flip one bit in the next compare of the pair. Clears when the flip is applied.
   * - 1
     - repeat
     - RW
     - 0
     - Flip the bit in every compare of the pair until you clear this bit.
   * - 4:2
     - pair
     - RW
     - 0
     - Pair index i.
   * - 10:5
     - bit
     - RW
     - 0
     - Bit 0 to 38 of the trailing copy's encoded compared word. Values 39 to 63 are reserved.

The flip applies to the trailing copy's word at the pair's next compare, which is the encoded result at
WB or, for a store, the encoded store word in MA. For a store, INJ_CMP is read one core cycle ahead of
that compare, in the store's EX. The compare then mismatches and counts as a failure. A byte or
halfword store found stale in its MA replays uncounted, and ``once`` stays set for the pair's next
compare. A flipped store compare leaves the bank unwritten. With ``repeat`` set, the third consecutive compare
halts the pair with cause 1.

INJ_MEM (0x64)
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 15 45

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 6:0
     - mask
     - RW
     - 0
     - XORed into the seven check bits of the target write.
   * - 9:8
     - target
     - RW
     - 0
     - 0 the data memory writes of the next core cycle that has one, 1 the next code memory write, 2
       the next register file write of pipeline 0, 3 the next register file write of pipeline 1.
   * - 31
     - armed
     - RW
     - 0
     - Arms the injection. Clears when it is applied.

A data memory write is a pair's store or an AHB write. When several data banks are written in the
core cycle in which target 0 fires, each of those writes takes the flip. A code memory write is an AHB
write. A register file write is any port A write of that pipeline, the deferred leading writes
included, and the flip goes into the rs1 set only, so only reads of the first operand see it. A mask
with one bit set gives a word that the next read corrects and counts. A mask with two bits set gives an
uncorrectable word. A mask of three or more bits is outside what the code guarantees.

MBIST_CTRL (0x70)
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 15 45

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - start, running
     - write 1 to start, read running
     - 0
     - Writing 1 starts memory BIST on all macros. Reads 1 while it runs. A start while BIST runs is
       ignored. A start while any pair runs ends with ERROR.
   * - 1
     - done
     - RO
     - 0
     - 1 from the end of a BIST run until the next start or a core reset.
   * - 2
     - pass
     - RO
     - 0
     - 1 when done is 1 and every macro passed.

BIST runs March C- on port A of all 16 macros, then on port B of the 8 two-port macros of the register
files. It takes about 5,120 core cycles. It leaves every macro holding zero words, which are valid code
words. You load the code again afterwards.

MBIST_PASS (0x74)
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 15 45

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 5:0
     - pipeline 0
     - RO
     - 0
     - Bit 0 rs1 data, 1 rs1 check bits, 2 rs2 data, 3 rs2 check bits, 4 code bank 0, 5 code bank 1.
   * - 11:6
     - pipeline 1
     - RO
     - 0
     - The same order for pipeline 1.
   * - 15:12
     - data banks
     - RO
     - 0
     - Bit 12+n for data bank n.

A pass bit is valid when MBIST_CTRL.done is 1.


Programs and threads
====================

Instruction set
---------------

- The pipelines run RV32IM without CSR instructions and without privilege levels.
- FENCE is a no-op.
- ECALL and EBREAK commit, stop the pair and set its IRQ pending bit.
- Any encoding that RV32IM does not define, CSR instructions, FENCE.I, MRET and WFI among them, halts
  the pair with cause 5 at its compare.
- Fetch uses PC[10:2] as the word address in the pipeline's own code memory. PC[31:11] and PC[1:0] are
  ignored, so a jump beyond 2 KB wraps. PC[1:0] stay in the PC and show in AUIPC and link values. A
  branch or jump to a target with bit 1 set raises no exception.
- A load or store uses address[11:0] as the byte address in the 4 KB data memory, and address[31:12]
  is ignored. A misaligned halfword or word access is aligned down, and its low address bits are
  ignored.
- Registers x1 to x31 of every context are 0 after a core reset. The data memory is 0 after the clear.
  The code memory keeps its contents over a core reset and is undefined at power-up.
- Divide and remainder give the RISC-V results for a zero divisor and for signed overflow.

Running a pair
--------------

To run a program you write its code over AHB, write the start PC of each pair to START_PC[i] and
write a mask of the pairs to RUN_START. A pair that reaches ECALL or EBREAK stops and raises
``irq[i]``, which you clear by writing 1 to bit i of IRQ. A pair that halts with a fault raises
``fault``, and the first fault stands in FAULT and FAULT_PC. You restart a halted pair with RUN_START,
which clears its halted bit.

A pair replays at its compare when its two copies disagree, when a request or fetch loses its bank, when
a load or sub-word store is stale, or when a write is refused. A replay restarts the pair from the
replayed instruction. Each replay counts in CNT_REPLAY, and a mismatch also counts in CNT_MISMATCH. The
third consecutive mismatch, with no commit in between, halts the pair with cause 1.


Requests that meet
==================

The tables below give the outcome wherever requests can meet on one address or resource. "Order free"
means that either order can occur and both outcomes are correct.

Memory banks
------------

A pair's request is granted or lost in the cycle in which it is made, and a loss replays the pair at its
compare without counting a failure. At that replay the pair claims the bank's reservation for its next
attempt and takes it if it is free. A trailing store requests its bank, before its word and next PC are
compared, only when all of the following hold:

- its PC, word address and byte mask agree with its leading copy's,
- no request or fetch of either copy has lost its bank,
- neither copy carries a stale mark or a refused write,
- neither copy has read an uncorrectable code, register or data word (fault causes 2 to 4), the old
  word of a byte or halfword store included.

A trailing store that does not request takes no part in arbitration and writes nothing. Its cause
decides the pair's outcome at the compare, as for any other instruction.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Both pipelines request one data bank in one cycle, neither holding its reservation, and the
       AHB side has not waited eight core cycles.
     - The pipelines take turns on each bank. The pipeline that lost the bank's previous tie of this
       kind wins, and the other pair replays. A tie that a reservation holder or the waiting AHB side
       settles does not change the turn.
   * - A pair that holds the bank's reservation, and any other requester.
     - The holder wins. The other requester loses, or waits if it is the AHB side, even after eight
       cycles. Once the AHB side has waited eight cycles for a bank, no reservation becomes active on
       it until the AHB side is granted, and claims still join the waiting list.
   * - The AHB side and a pipeline on one data bank, no reservation held by that pipeline's pair.
     - The pipeline wins until the AHB side has waited eight core cycles. Then the AHB side wins and
       the pipeline's pair replays.
   * - A write refused by a reservation or an AHB lock, and another request to the bank.
     - The refused write takes no part. The other request is granted as if it were alone.
   * - A trailing store whose word or next PC differs from its leading copy's, or a byte or halfword
       store found stale in its trailing MA, and another request to the bank.
     - The store takes part as a write and writes nothing if it is granted. A request that it beats
       loses and replays, and a tie with it changes the turn. The store's pair replays for its mismatch
       (counted) or its stale mark (uncounted), whether the store was granted or not.
   * - The AHB side and a fetch on one code bank.
     - The same as for a data bank. A fetch that loses replays its pair. A bank that no running pair
       fetches from serves the AHB side at once.
   * - Two ports of one register file set.
     - Never on one address in one cycle. Port A writes the slot in WB and port B reads the slot in RR.

Same word
---------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A store from any pair, or an AHB write, to a word between the two reads of another pair's load.
     - The load is stale. Its pair replays and reads the new word at its next attempt, under a
       reservation.
   * - An AHB read of a word that a pair stores.
     - Order free. The read returns the whole word from before or after the store.
   * - Word stores of two pairs to one word.
     - Order free. Each store commits, and the word holds the one granted last.
   * - A byte or halfword store of one pair, and any other write to the same word between its read
       and its write.
     - The store does not write. Its pair replays and merges its bytes into the new word at its next
       attempt, so both writes stand.
   * - Byte or halfword stores of two pairs to different bytes of one word.
     - Order free. Both bytes land, because the stale rule replays whichever store would overwrite the
       other.
   * - An AHB byte or halfword write, and a pair's store to the same word while the AHB side holds its
       lock.
     - The pair's write is refused and the pair replays. The AHB write lands, and the pair's store
       lands after it, so both stand.
   * - An AHB byte or halfword write to a word that a pair has reserved.
     - The AHB side waits to read until the reservation is released.
   * - A pair reserves a word after an AHB byte or halfword write has read it.
     - The AHB write lands. The holder's write to the word is refused once, or its load turns stale
       once, and its next attempt succeeds.
   * - An AHB full-word write to a reserved word.
     - The AHB side waits until the reservation is released.
   * - A store from a pair that does not hold the reservation to a reserved word.
     - Refused. The pair replays and claims the reservation when it is free.
   * - An AHB byte or halfword write whose old word is uncorrectable.
     - ERROR. The word is unchanged. A full-word write replaces it.
   * - An AHB write to a code word that a running pair executes.
     - Not supported. The two copies can fetch different words, which counts as a mismatch. Reload a
       code bank only while no running pair fetches from it. An AHB write to a code word that no
       running pair executes is supported in any bank.

Control
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - RUN_START for a running pair, a stopping pair included.
     - Ignored with OKAY. The pair goes on.
   * - RUN_START for a halted pair.
     - The halted bit clears and the pair starts at START_PC[i].
   * - RUN_START while memory BIST runs.
     - Ignored with OKAY. No pair starts.
   * - RUN_START while ``CORE_STATUS.ready`` is 0.
     - ERROR. No pair starts.
   * - RUN_STOP for a pair that does not run.
     - No effect.
   * - RUN_STOP in the cycle in which the pair commits ECALL or EBREAK.
     - The pair stops and its IRQ pending bit is set.
   * - MBIST_CTRL start while any pair runs.
     - ERROR. BIST does not start.
   * - MBIST_CTRL start while BIST runs.
     - Ignored with OKAY. The run goes on.
   * - An AHB access to the code or data memory while BIST runs.
     - ERROR.
   * - A write to INJ_CMP or INJ_MEM while it is armed.
     - The new value replaces the old one, armed or not as written.
   * - INJ_CMP armed for a pair that does not run.
     - Stays armed until that pair's next compare.
   * - A write to INJ_CMP or INJ_MEM in the core cycle in which the injection fires.
     - The written value stands. A register-file flip written in that cycle can fire from the second
       core cycle after it.
   * - INJ_MEM armed for the data memory, with a store and an AHB write pending.
     - The flip goes into whichever write is granted first, and into every other data write granted in
       the same core cycle.
   * - A write of 1 to an IRQ bit in the cycle in which the same pair sets it.
     - The bit stays set.
   * - A write of 1 to FAULT.valid in the cycle in which a new fault reaches the record.
     - The new fault is recorded.
   * - Faults in both pipelines in one core cycle.
     - The record takes the one from pipeline 0.

Reset in the middle of an access
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access under way
     - Outcome
   * - An AHB transfer to the core side that the core side has not answered when a core reset asserts.
     - ERROR, which here means that the access may have taken effect. A data write and a register write
       are undone by the reset anyway. A code write may or may not have taken effect, and you write it
       again.
   * - An AHB transfer to the core side that the core side has answered when a core reset asserts.
     - The transfer ends with its own answer (OKAY with its read data, or ERROR) if the acknowledge
       reaches the fabric side, which it can do up to two fabric cycles after the reset asserts.
       Otherwise it ends with ERROR as above. A read never ends OKAY with data other than its own.
   * - A fetch or an AHB code write, at a core reset.
     - The macro access of that cycle completes. No code word other than the one being written changes.
   * - A pair's store or an AHB byte or halfword write, at a core reset.
     - The data memory is cleared after the reset. The AHB side's lock is released.
   * - Memory BIST, at a core reset.
     - BIST stops. MBIST_CTRL and MBIST_PASS read 0. The code memory is undefined and must be loaded
       again.
   * - The feed-through stream, at a core reset.
     - Every beat is delivered two cycles later, without a gap.
   * - An AHB transfer to the core side, at a fabric reset.
     - The held address, data, direction and byte lanes keep their values through the fabric reset,
       and the tag is cleared. The core side performs exactly that access, or nothing if its request
       had not reached the core side, so a write may have taken effect. Its answer is ignored.
   * - A write to a fabric-side register, at a fabric reset.
     - The register returns to its reset value.
   * - Both resets at once.
     - As at power-up, except that the code memory keeps its contents.

First access after a reset
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Outcome
   * - A transfer to a fabric-side register in the first cycle after a fabric reset ends.
     - Accepted and answered normally.
   * - A transfer to the core side in the first cycle after a fabric reset ends.
     - Accepted. It waits with ``hreadyout`` low until 64 fabric cycles have passed since the reset
       ended and the acknowledge of any earlier access is low, then completes normally.
   * - A transfer to the core side after a core reset, while ``CORE_STATUS.ready`` is 0.
     - ERROR, with no effect. The register file clear and the data clear both end 260 core cycles
       after the core reset ends, and ``CORE_STATUS.ready`` rises one core cycle later.
   * - A transfer to the core side that starts after a core reset has asserted, before
       ``CORE_STATUS.ready`` has fallen at the fabric side.
     - ERROR, with no effect. The core side performs no request that reaches it while it is in reset or
       clearing.
   * - The first transfer to the core side after ``CORE_STATUS.ready`` has risen.
     - Completes normally. Counters, registers and data memory read their reset values.
   * - A request that the fabric side raised before a core reset.
     - Never performed after the reset. The core side acts only on a request that rises after the clear
       has ended and after it has seen the request low.
   * - A feed-through beat in the first cycle after a core reset.
     - Delivered two cycles later like any other.
