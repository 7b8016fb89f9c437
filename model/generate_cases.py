#!/usr/bin/env python3
# Test program generator

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import quail_model as model  # noqa: E402

GENERATOR = "model/generate_cases.py"
TOOL_PREFIX = "riscv64-unknown-elf-"
RANDOM_SEEDS = (1, 2, 3, 4, 5, 6)
REPLAY_CHANCE = 0.05

# Code of both pipelines and the initial data all start at address 0 of their
# own memories, so the three sections share one address range on purpose.
LINKER_SCRIPT = """\
SECTIONS {
  .text0 0 : AT(0x00000) { *(.text0) }
  .text1 0 : AT(0x10000) { *(.text1) }
  .data  0 : AT(0x20000) { *(.data) }
  /DISCARD/ : { *(.text) *(.bss) }
}
"""

META_LABELS = (
    "pairs to start, bit 4*pipeline+pair",
    "commits, pipeline 0",
    "commits, pipeline 1",
    "irq pending at the end",
    "pairs halted by a fault",
    "FAULT register",
    "FAULT_PC register",
) + tuple(f"commits, pair {number}" for number in range(8)) + (
    "issue turns of the longest pair, 8 core cycles each",
)


def multiply_passes(top="rtl/quail_lsc.sv"):
    """Passes of a multiply with the array size that the top level sets."""
    widths = {}
    with open(top) as handle:
        for line in handle:
            fields = line.replace(",", " ").split()
            if len(fields) >= 5 and fields[:2] == ["parameter", "int"] and fields[3] == "=":
                widths[fields[2]] = int(fields[4])
    if "MUL_A_WIDTH" not in widths or "MUL_B_WIDTH" not in widths:
        raise SystemExit(f"generate_cases: no MUL_A_WIDTH and MUL_B_WIDTH in {top}")
    return (32 // widths["MUL_A_WIDTH"]) * (32 // widths["MUL_B_WIDTH"])


def run_tool(arguments):
    result = subprocess.run(arguments, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit(f"generate_cases: {' '.join(arguments)} failed")
    return result.stdout


def section_words(elf, section, binary, limit):
    run_tool([TOOL_PREFIX + "objcopy", "-O", "binary", "-j", section, elf, binary])
    with open(binary, "rb") as handle:
        content = handle.read()
    if len(content) % 4:
        content += bytes(4 - len(content) % 4)
    words = [int.from_bytes(content[i:i + 4], "little") for i in range(0, len(content), 4)]
    if len(words) > limit:
        raise SystemExit(f"generate_cases: {section} holds {len(words)} words, "
                         f"more than {limit}")
    return words


def assemble(source, work):
    """Assemble and link one program; return code, data and the pair mask."""
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "sections.ld")
    with open(script, "w") as handle:
        handle.write(LINKER_SCRIPT)
    objectfile = os.path.join(work, "program.o")
    elf = os.path.join(work, "program.elf")
    run_tool([TOOL_PREFIX + "as", "-march=rv32im", "-mabi=ilp32", "-mno-relax",
              "-I", os.path.dirname(source), "-o", objectfile, source])
    run_tool([TOOL_PREFIX + "ld", "-m", "elf32lriscv", "--no-relax", "-T", script,
              "-o", elf, objectfile])

    code = []
    for pipeline in range(model.PIPELINES):
        words = section_words(elf, f".text{pipeline}",
                              os.path.join(work, f"text{pipeline}.bin"), model.CODE_WORDS)
        code.append(words + [0] * (model.CODE_WORDS - len(words)))
    data = section_words(elf, ".data", os.path.join(work, "data.bin"), model.DATA_WORDS)

    mask = None
    for line in run_tool([TOOL_PREFIX + "nm", elf]).splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[2] == "pairs_to_start":
            mask = int(fields[0], 16)
    if mask is None or not 0 < mask < 0x100:
        raise SystemExit(f"generate_cases: {source} sets no pairs_to_start in 1..0xff")
    return code, data, mask


def write(cluster, address, value):
    if not cluster.ahb_write(address, value):
        raise SystemExit(f"generate_cases: AHB write of {address:#06x} ended with ERROR")


def simulate(code, data, mask, passes, seed=None):
    """Load and start a program through the AHB map, as the testbench does."""
    cluster = model.Cluster(multiply_passes=passes)
    for pipeline in range(model.PIPELINES):
        for index, word in enumerate(code[pipeline]):
            write(cluster, model.CODE_BASE[pipeline] + 4 * index, word)
    for index, word in enumerate(data):
        write(cluster, model.DATA_BASE + 4 * index, word)
    control = model.CONTROL_BASE
    for number in range(model.PIPELINES * model.PAIRS):
        write(cluster, control + model.START_PC + 4 * number, 0x200 * (number % model.PAIRS))
    write(cluster, control + model.RUN_START, mask)
    cluster.run(seed=seed, replay_chance=0.0 if seed is None else REPLAY_CHANCE)
    write(cluster, control + model.SNAPSHOT, 1)

    memory = [cluster.ahb_read(model.DATA_BASE + 4 * index) for index in range(model.DATA_WORDS)]
    if not all(okay for _, okay in memory):
        raise SystemExit("generate_cases: a data word could not be read back")
    status = cluster.ahb_read(control + model.STATUS)[0]
    return {
        "memory": [value for value, _ in memory],
        "commit0": cluster.ahb_read(control + model.CNT_COMMIT0)[0],
        "commit1": cluster.ahb_read(control + model.CNT_COMMIT1)[0],
        "irq": status >> 16 & 0xFF,
        "halted": status >> 8 & 0xFF,
        "fault": cluster.ahb_read(control + model.FAULT)[0],
        "fault_pc": cluster.ahb_read(control + model.FAULT_PC)[0],
        "pair_commits": [pair.commits for pair in cluster.pairs],
        "turns": max(pair.turns for pair in cluster.pairs),
        "cycles": cluster.cycle,
    }


def write_hex(path, title, words):
    with open(path, "w") as handle:
        handle.write(f"// {title}, generated by {GENERATOR}\n")
        for word in words:
            handle.write(f"{word:08x}\n")


def generate(source, out, work):
    name = os.path.basename(source)[:-2]
    print(f"generate_cases: {name}: assembling")
    code, data, mask = assemble(source, os.path.join(work, name))

    passes = multiply_passes()
    print(f"generate_cases: {name}: running the model in barrel order, "
          f"{passes} passes a multiply")
    result = simulate(code, data, mask, passes)
    for seed in RANDOM_SEEDS:
        other = simulate(code, data, mask, passes, seed)
        for key in ("memory", "commit0", "commit1", "irq", "halted", "pair_commits"):
            if other[key] != result[key]:
                raise SystemExit(f"generate_cases: {name}: {key} depends on the order of "
                                 f"issue (seed {seed}), the program is not order-free")
    print(f"generate_cases: {name}: same result in {len(RANDOM_SEEDS)} random orders "
          f"with replays; commits {result['commit0']} and {result['commit1']}, "
          f"about {result['cycles']} cycles")

    source_name = f"tests/cases/{name}.S"
    os.makedirs(out, exist_ok=True)
    for pipeline in range(model.PIPELINES):
        write_hex(os.path.join(out, f"{name}.p{pipeline}.hex"),
                  f"{name} pipeline {pipeline} code from {source_name}", code[pipeline])
    if data:
        write_hex(os.path.join(out, f"{name}.data.hex"),
                  f"{name} initial data from {source_name}",
                  data + [0] * (model.DATA_WORDS - len(data)))
    write_hex(os.path.join(out, f"{name}.expect.hex"),
              f"{name} data memory at the end, from {source_name}", result["memory"])

    values = (mask, result["commit0"], result["commit1"], result["irq"], result["halted"],
              result["fault"], result["fault_pc"]) + tuple(result["pair_commits"]) \
        + (result["turns"],)
    with open(os.path.join(out, f"{name}.meta"), "w") as handle:
        handle.write(f"// {name} run and counts, from {source_name}, "
                     f"generated by {GENERATOR}\n")
        for value, label in zip(values, META_LABELS):
            handle.write(f"{value:08x} // {label}\n")


def main():
    parser = argparse.ArgumentParser(description="Assemble test programs and write their "
                                     "code, data and expected results.")
    parser.add_argument("sources", nargs="+", help="tests/cases/NAME.S files")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    parser.add_argument("--work", default="build/cases/work", help="scratch folder")
    arguments = parser.parse_args()
    for source in arguments.sources:
        generate(source, arguments.out, arguments.work)
    print(f"generate_cases: {len(arguments.sources)} programs written to {arguments.out}")


if __name__ == "__main__":
    main()
