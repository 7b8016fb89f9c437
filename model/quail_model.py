#!/usr/bin/env python3
# Quail-LSC reference model

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import instructions as isa  # noqa: E402
import secded  # noqa: E402

PIPELINES = 2
PAIRS = 4
SLOTS = 8
CODE_WORDS = 512
DATA_WORDS = 1024
REGISTER_WORDS = 256
DIVIDE_PASSES = 2
ID_VALUE = 0x514C5343

# fault causes
CAUSE_MISMATCH = 1
CAUSE_CODE = 2
CAUSE_REGISTER = 3
CAUSE_DATA = 4
CAUSE_ILLEGAL = 5

# AHB map
CODE_BASE = (0x0000, 0x0800)
DATA_BASE = 0x1000
CONTROL_BASE = 0x2000
CONTROL_END = 0x2080

# control and status offsets
ID = 0x00
RUN_START = 0x04
RUN_STOP = 0x08
STATUS = 0x0C
IRQ = 0x10
FAULT = 0x14
FAULT_PC = 0x18
CORE_STATUS = 0x1C
START_PC = 0x20
SNAPSHOT = 0x40
CNT_CYCLES = 0x44
CNT_COMMIT0 = 0x48
CNT_COMMIT1 = 0x4C
CNT_REPLAY = 0x50
CNT_MISMATCH = 0x54
CNT_ECC = 0x58
INJ_CMP = 0x60
INJ_MEM = 0x64
MBIST_CTRL = 0x70
MBIST_PASS = 0x74
FABRIC_REGISTERS = (FAULT, FAULT_PC, CORE_STATUS)
COUNTERS = ("cycles", "commit0", "commit1", "replay", "mismatch", "ecc")

# INJ_MEM targets
TARGET_DATA = 0
TARGET_CODE = 1


class Fault(Exception):
    def __init__(self, cause):
        super().__init__(cause)
        self.cause = cause


class Outcome:
    """What one copy of an instruction would commit."""
    __slots__ = ("decoded", "rd", "value", "next_pc", "store_index", "store_mask",
                 "store_data")

    def __init__(self, decoded):
        self.decoded = decoded
        self.rd = 0
        self.value = 0
        self.next_pc = 0
        self.store_index = None
        self.store_mask = 0
        self.store_data = 0

    def key(self):
        return (self.rd, self.value, self.next_pc, self.store_index, self.store_mask,
                self.store_data)


class Pair:
    def __init__(self, cluster, pipeline, index):
        self.cluster = cluster
        self.pipeline = pipeline
        self.index = index
        self.number = PAIRS * pipeline.index + index
        self.leading_slot = index
        self.trailing_slot = index + PAIRS
        self.pc = 0
        self.running = False
        self.halted = False
        self.failures = 0
        self.passes_left = 0
        self.turns = 0
        self.commits = 0

    def start(self, pc):
        self.pc = pc & isa.MASK
        self.running = True
        self.halted = False
        self.failures = 0
        self.passes_left = 0

    def issue(self, force_replay=False):
        """Issue one turn of the leading slot; a multiply or divide takes several turns."""
        self.turns += 1
        if self.passes_left == 0:
            decoded = self.pipeline.peek(self.pc)
            if decoded is not None and decoded.kind == isa.MULTIPLY:
                self.passes_left = self.cluster.multiply_passes
            elif decoded is not None and decoded.kind == isa.DIVIDE:
                self.passes_left = DIVIDE_PASSES
        if self.passes_left > 1:
            # every pass fetches and reads its operands again, in both copies
            self.passes_left -= 1
            try:
                self.pipeline.execute(self.leading_slot, self.pc)
                self.pipeline.execute(self.trailing_slot, self.pc)
            except Fault as fault:
                self.halt(fault.cause)
            return
        self.passes_left = 0
        self.complete(force_replay)

    def complete(self, force_replay):
        cluster = self.cluster
        try:
            leading = self.pipeline.execute(self.leading_slot, self.pc)
            trailing = self.pipeline.execute(self.trailing_slot, self.pc)
        except Fault as fault:
            self.halt(fault.cause)
            return
        if leading.decoded.kind == isa.ILLEGAL:
            self.halt(CAUSE_ILLEGAL)
            return

        mismatch = leading.key() != trailing.key()
        if cluster.take_compare_flip(self.number) or force_replay:
            mismatch = True
        if mismatch:
            cluster.counters["mismatch"] += 1
            cluster.counters["replay"] += 1
            self.failures += 1
            if self.failures >= 3:
                self.halt(CAUSE_MISMATCH)
            return

        try:
            self.commit(trailing)
        except Fault as fault:
            self.halt(fault.cause)

    def commit(self, outcome):
        cluster = self.cluster
        if outcome.store_index is not None:
            cluster.store(outcome.store_index, outcome.store_mask, outcome.store_data)
        if outcome.rd != 0:
            self.pipeline.write_register(self.trailing_slot, outcome.rd, outcome.value)
            self.pipeline.write_register(self.leading_slot, outcome.rd, outcome.value)
        self.failures = 0
        self.commits += 1
        cluster.counters["commit%d" % self.pipeline.index] += 1
        if cluster.trace is not None:
            cluster.trace.append(self.describe(outcome))
        self.pc = outcome.next_pc
        if outcome.decoded.kind == isa.STOP:
            self.running = False
            cluster.irq_pending |= 1 << self.number

    def halt(self, cause):
        self.running = False
        self.halted = True
        self.passes_left = 0
        self.cluster.record_fault(self.number, cause, self.pc)

    def describe(self, outcome):
        decoded = outcome.decoded
        text = (f"{self.cluster.cycle:8d} pair {self.number} pc {self.pc:08x} "
                f"{decoded.word:08x} {decoded.name:7s}")
        if outcome.rd:
            text += f" x{outcome.rd}={outcome.value:08x}"
        if outcome.store_index is not None:
            text += (f" mem[{4 * outcome.store_index:03x}] mask {outcome.store_mask:x}"
                     f" lanes {outcome.store_data:08x}")
        return text


class Pipeline:
    def __init__(self, cluster, index):
        self.cluster = cluster
        self.index = index
        self.code = [None] * CODE_WORDS
        self.registers = [[0] * REGISTER_WORDS, [0] * REGISTER_WORDS]
        self.pairs = [Pair(cluster, self, k) for k in range(PAIRS)]
        self.decoded = {}

    def clear_registers(self):
        self.registers = [[0] * REGISTER_WORDS, [0] * REGISTER_WORDS]

    def fetch(self, pc):
        code = self.code[(pc >> 2) & (CODE_WORDS - 1)]
        if code is None:
            raise Fault(CAUSE_CODE)
        word, status = secded.decode(code)
        if status == secded.UNCORRECTABLE:
            raise Fault(CAUSE_CODE)
        if status == secded.CORRECTED:
            self.cluster.counters["ecc"] += 1
        decoded = self.decoded.get(word)
        if decoded is None:
            decoded = isa.decode(word)
            self.decoded[word] = decoded
        return decoded

    def peek(self, pc):
        """Decode without counting corrections, to see whether a pass follows."""
        code = self.code[(pc >> 2) & (CODE_WORDS - 1)]
        if code is None:
            return None
        word, status = secded.decode(code)
        if status == secded.UNCORRECTABLE:
            return None
        return isa.decode(word)

    def read_register(self, slot, register, port):
        if register == 0:
            return 0
        value, status = secded.decode(self.registers[port][32 * slot + register])
        if status == secded.UNCORRECTABLE:
            raise Fault(CAUSE_REGISTER)
        if status == secded.CORRECTED:
            self.cluster.counters["ecc"] += 1
        return value

    def write_register(self, slot, register, value):
        code = secded.encode(value)
        self.registers[1][32 * slot + register] = code
        self.registers[0][32 * slot + register] = code ^ self.cluster.take_register_flip(
            self.index)

    def execute(self, slot, pc):
        cluster = self.cluster
        decoded = self.fetch(pc)
        outcome = Outcome(decoded)
        outcome.next_pc = (pc + 4) & isa.MASK
        kind = decoded.kind
        if kind in (isa.ILLEGAL, isa.FENCE, isa.STOP):
            return outcome

        a = self.read_register(slot, decoded.rs1, 0)
        b = self.read_register(slot, decoded.rs2, 1)
        outcome.rd = decoded.rd

        if kind == isa.ALU:
            if decoded.name in isa.IMMEDIATE_FORMS:
                b = decoded.imm
            outcome.value = isa.operate(decoded.name, a, b)
        elif kind in (isa.MULTIPLY, isa.DIVIDE):
            outcome.value = isa.operate(decoded.name, a, b)
        elif kind == isa.UPPER:
            outcome.value = decoded.imm if decoded.name == "lui" \
                else (pc + decoded.imm) & isa.MASK
        elif kind == isa.JAL:
            outcome.value = (pc + 4) & isa.MASK
            outcome.next_pc = (pc + decoded.imm) & isa.MASK
        elif kind == isa.JALR:
            outcome.value = (pc + 4) & isa.MASK
            outcome.next_pc = (a + decoded.imm) & isa.MASK & ~1
        elif kind == isa.BRANCH:
            if isa.branch_taken(decoded.name, a, b):
                outcome.next_pc = (pc + decoded.imm) & isa.MASK
        elif kind == isa.LOAD:
            address = (a + decoded.imm) & 0xFFF
            word = cluster.load(address >> 2)
            outcome.value = isa.load_value(decoded.name, word, address)
        elif kind == isa.STORE:
            address = (a + decoded.imm) & 0xFFF
            outcome.store_index = address >> 2
            outcome.store_mask, outcome.store_data = isa.store_lanes(decoded.name, address, b)
        if outcome.rd and kind in (isa.BRANCH, isa.STORE):
            outcome.rd = 0
        if outcome.rd == 0:
            outcome.value = 0
        return outcome


class Cluster:
    def __init__(self, multiply_passes=4, trace=False):
        self.multiply_passes = multiply_passes
        self.trace = [] if trace else None
        self.pipelines = [Pipeline(self, p) for p in range(PIPELINES)]
        self.pairs = [pair for pipeline in self.pipelines for pair in pipeline.pairs]
        self.data = [0] * DATA_WORDS
        self.fault_record = 0
        self.fault_pc = 0
        self.core_in_reset = False
        self.reset_core()

    # resets and events

    def reset_core(self):
        """Core reset and the clear that follows it; code memory keeps its words."""
        for pipeline in self.pipelines:
            pipeline.clear_registers()
            for pair in pipeline.pairs:
                pair.running = False
                pair.halted = False
                pair.failures = 0
                pair.passes_left = 0
                pair.pc = 0
        self.data = [0] * DATA_WORDS
        self.cycle = 0
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.snapshot = dict.fromkeys(COUNTERS, 0)
        self.start_pc = [0] * (PIPELINES * PAIRS)
        self.irq_pending = 0
        self.inject_compare = 0
        self.inject_memory = 0
        self.mbist_done = False
        self.mbist_pass = 0

    def hold_core_reset(self):
        self.core_in_reset = True
        self.reset_core()

    def release_core_reset(self):
        self.core_in_reset = False

    def reset_fabric(self):
        self.fault_record = 0
        self.fault_pc = 0

    def record_fault(self, number, cause, pc):
        if not self.fault_record & 1:
            self.fault_record = 1 | (number << 1) | (cause << 4)
            self.fault_pc = pc

    def running_mask(self):
        return sum(1 << pair.number for pair in self.pairs if pair.running)

    def halted_mask(self):
        return sum(1 << pair.number for pair in self.pairs if pair.halted)

    def fault_output(self):
        return int(self.halted_mask() != 0)

    # error injection

    def take_compare_flip(self, number):
        control = self.inject_compare
        if not control & 3 or (control >> 2) & 7 != number:
            return False
        if (control >> 5) & 0x3F > 38:
            return False
        self.inject_compare &= ~1
        return True

    def take_memory_flip(self, target):
        control = self.inject_memory
        if not control >> 31 or (control >> 8) & 3 != target:
            return 0
        self.inject_memory &= ~(1 << 31)
        return (control & 0x7F) << secded.CHECK_SHIFT

    def take_register_flip(self, pipeline):
        return self.take_memory_flip(2 + pipeline)

    # memories

    def load(self, index):
        value, status = secded.decode(self.data[index])
        if status == secded.UNCORRECTABLE:
            raise Fault(CAUSE_DATA)
        if status == secded.CORRECTED:
            self.counters["ecc"] += 1
        return value

    def store(self, index, byte_mask, lanes):
        if byte_mask != 0xF:
            lanes = isa.merge(self.load(index), byte_mask, lanes)
        self.data[index] = secded.encode(lanes) ^ self.take_memory_flip(TARGET_DATA)

    def load_code(self, pipeline, words):
        for index, word in enumerate(words):
            self.pipelines[pipeline].code[index] = secded.encode(word)

    def data_words(self):
        return [secded.decode(code)[0] for code in self.data]

    # AHB slave

    def ahb_read(self, address, size=2):
        """Return (hrdata, okay); sub-word reads return the whole word."""
        return self.ahb_access(address, size, False, 0)

    def ahb_write(self, address, value, size=2):
        """Write hwdata with its bytes on the lanes of the address; return okay."""
        return self.ahb_access(address, size, True, value & isa.MASK)[1]

    def ahb_access(self, address, size, write, value):
        error = (0, False)
        address &= 0xFFFF
        if size > 2 or address & ((1 << size) - 1) or address >= CONTROL_END:
            return error
        in_data = DATA_BASE <= address < CONTROL_BASE
        if size != 2 and not in_data:
            return error
        if address >= CONTROL_BASE and address - CONTROL_BASE in FABRIC_REGISTERS:
            return self.fabric_register(address - CONTROL_BASE, write, value)
        if self.core_in_reset:
            return error

        if address < DATA_BASE:
            pipeline = self.pipelines[address >> 11]
            index = (address >> 2) & (CODE_WORDS - 1)
            if write:
                pipeline.code[index] = secded.encode(value) ^ self.take_memory_flip(
                    TARGET_CODE)
                pipeline.decoded.clear()
                return 0, True
            if pipeline.code[index] is None:
                return error
            word, status = secded.decode(pipeline.code[index])
            if status == secded.UNCORRECTABLE:
                return error
            self.counters["ecc"] += status == secded.CORRECTED
            return word, True

        if in_data:
            index = (address - DATA_BASE) >> 2
            try:
                if write:
                    byte_mask, lanes = isa.store_lanes(("sb", "sh", "sw")[size], address,
                                                       value >> (8 * (address & 3)))
                    self.store(index, byte_mask, lanes)
                    return 0, True
                return self.load(index), True
            except Fault:
                return error

        return self.core_register(address - CONTROL_BASE, write, value)

    def fabric_register(self, offset, write, value):
        if offset == FAULT:
            if write and value & 1:
                self.fault_record = 0
                self.fault_pc = 0
            return (0 if write else self.fault_record), True
        if offset == FAULT_PC:
            return (0 if write else self.fault_pc), True
        return (0 if write else int(not self.core_in_reset)), True

    def core_register(self, offset, write, value):
        if not write:
            return self.read_core_register(offset), True
        if offset == RUN_START:
            for pair in self.pairs:
                if value >> pair.number & 1 and not pair.running:
                    pair.start(self.start_pc[pair.number])
        elif offset == RUN_STOP:
            for pair in self.pairs:
                if value >> pair.number & 1:
                    pair.running = False
                    pair.passes_left = 0
        elif offset == IRQ:
            self.irq_pending &= ~value & 0xFF
        elif START_PC <= offset < START_PC + 4 * PIPELINES * PAIRS:
            self.start_pc[(offset - START_PC) >> 2] = value
        elif offset == SNAPSHOT:
            self.counters["cycles"] = self.cycle
            self.snapshot = dict(self.counters)
        elif offset == INJ_CMP:
            self.inject_compare = value & 0x7FF
        elif offset == INJ_MEM:
            self.inject_memory = value & 0x8000037F
        elif offset == MBIST_CTRL and value & 1:
            if self.running_mask():
                return 0, False
            self.memory_test()
        return 0, True

    def read_core_register(self, offset):
        if offset == ID:
            return ID_VALUE
        if offset == STATUS:
            return self.running_mask() | self.halted_mask() << 8 | self.irq_pending << 16
        if offset == IRQ:
            return self.irq_pending
        if START_PC <= offset < START_PC + 4 * PIPELINES * PAIRS:
            return self.start_pc[(offset - START_PC) >> 2]
        if CNT_CYCLES <= offset <= CNT_ECC:
            return self.snapshot[COUNTERS[(offset - CNT_CYCLES) >> 2]] & isa.MASK
        if offset == INJ_CMP:
            return self.inject_compare
        if offset == INJ_MEM:
            return self.inject_memory
        if offset == MBIST_CTRL:
            return (self.mbist_done << 1) | ((self.mbist_pass == 0xFFFF) << 2)
        if offset == MBIST_PASS:
            return self.mbist_pass
        return 0

    def memory_test(self):
        """March C- ends reading zeros, so every macro is left all zero."""
        for pipeline in self.pipelines:
            pipeline.code = [0] * CODE_WORDS
            pipeline.decoded.clear()
            pipeline.clear_registers()
        self.data = [0] * DATA_WORDS
        self.mbist_done = True
        self.mbist_pass = 0xFFFF

    # execution

    def run(self, seed=None, replay_chance=0.0, max_cycles=5_000_000, cycles=None):
        """Run until no pair runs, or for the given number of cycles.

        Without a seed, slots issue in the barrel order. With a seed, any running
        pair may issue next, at a speed drawn anew every 256 turns, and a turn
        may be replayed; neither may change the result of an order-free program.
        """
        chooser = random.Random(seed) if seed is not None else None
        start = self.cycle
        while cycles is None or self.cycle - start < cycles:
            if chooser is None:
                active = any(pair.running for pair in self.pairs)
                if not active:
                    break
                slot = self.cycle % SLOTS
                if slot < PAIRS:
                    for pipeline in self.pipelines:
                        pair = pipeline.pairs[slot]
                        if pair.running:
                            pair.issue()
            else:
                running = [pair for pair in self.pairs if pair.running]
                if not running:
                    break
                if (self.cycle - start) % 256 == 0:
                    speeds = [chooser.random() ** 4 + 0.001 for _ in self.pairs]
                pair = chooser.choices(running, [speeds[pair.number] for pair in running])[0]
                replay = pair.failures == 0 and chooser.random() < replay_chance
                pair.issue(force_replay=replay)
            self.cycle += 1
            if self.cycle - start > max_cycles:
                raise RuntimeError(f"pairs {self.running_mask():#04x} still run after "
                                   f"{max_cycles} cycles")
        return self.cycle - start


def read_hex(path, count):
    """Read a $readmemh file of 32-bit words, skipping // comments."""
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    if len(words) != count:
        raise ValueError(f"{path}: {len(words)} words, expected {count}")
    return words


def main():
    parser = argparse.ArgumentParser(description="Run a test program on the model.")
    parser.add_argument("stem", help="path without suffix, e.g. tests/cases/isa")
    parser.add_argument("--trace", action="store_true", help="print every commit")
    parser.add_argument("--multiply-passes", type=int, default=4)
    arguments = parser.parse_args()

    cluster = Cluster(arguments.multiply_passes, trace=arguments.trace)
    meta = read_hex(arguments.stem + ".meta", 16)
    for pipeline in range(PIPELINES):
        words = read_hex(f"{arguments.stem}.p{pipeline}.hex", CODE_WORDS)
        for index, word in enumerate(words):
            cluster.ahb_write(CODE_BASE[pipeline] + 4 * index, word)
    if os.path.exists(arguments.stem + ".data.hex"):
        for index, word in enumerate(read_hex(arguments.stem + ".data.hex", DATA_WORDS)):
            cluster.ahb_write(DATA_BASE + 4 * index, word)
    for number in range(PIPELINES * PAIRS):
        cluster.ahb_write(CONTROL_BASE + START_PC + 4 * number, 0x200 * (number % PAIRS))
    cluster.ahb_write(CONTROL_BASE + RUN_START, meta[0])
    cycles = cluster.run()
    if cluster.trace is not None:
        print("\n".join(cluster.trace))

    expected = read_hex(arguments.stem + ".expect.hex", DATA_WORDS)
    actual = [cluster.ahb_read(DATA_BASE + 4 * index)[0] for index in range(DATA_WORDS)]
    wrong = [index for index in range(DATA_WORDS) if expected[index] != actual[index]]
    for index in wrong[:10]:
        print(f"model: data word {4 * index:03x} is {actual[index]:08x}, "
              f"expected {expected[index]:08x}")

    # compare the counts of the meta file
    counts = (cluster.counters["commit0"], cluster.counters["commit1"], cluster.irq_pending,
              cluster.halted_mask(), cluster.fault_record, cluster.fault_pc)
    names = ("commits 0", "commits 1", "irq", "halted", "FAULT", "FAULT_PC")
    for name, value, wanted in zip(names, counts, meta[1:7]):
        print(f"model: {name} {value:#x}, expected {wanted:#x}")
        if value != wanted:
            wrong.append(name)
    print(f"model: {cycles} cycles in barrel order")
    print("model: FAIL" if wrong else "model: PASS")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
