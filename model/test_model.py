#!/usr/bin/env python3
# Reference model self-test

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import instructions as isa  # noqa: E402
import quail_model as model  # noqa: E402
import secded  # noqa: E402

# hand-computed results; python3 model/test_model.py --expect NAME=VALUE replaces one
EXPECTED = {
    "add_wrap": 0x80000000,
    "sub_below_zero": 0xFFFFFFFF,
    "sra_negative": 0xF8000000,
    "sltu_against_minus_one": 1,
    "mulh_min_min": 0x40000000,
    "mulhsu_minus_one": 0xFFFFFFFF,
    "mulhu_all_ones": 0xFFFFFFFE,
    "div_by_zero": 0xFFFFFFFF,
    "divu_by_zero": 0xFFFFFFFF,
    "rem_by_zero": 0xFFFFFFF9,
    "div_overflow": 0x80000000,
    "rem_overflow": 0,
    "div_negative_dividend": 0xFFFFFFFD,
    "rem_negative_dividend": 0xFFFFFFFF,
    "lb_sign": 0xFFFFFF80,
    "lh_sign": 0xFFFF80FF,
    "lhu_zero_extend": 0x000080FF,
    "sb_merge": 0x80FF7801,
    "check_bits_all_ones": 0x03,
}

# pair 0: addi x5, x0, 42; sw x5, 16(x0); ecall
PROGRAM = (0x02A00293, 0x00502823, 0x00000073)

# pair 0: addi x5, x0, 42; divu x6, x5, x5; ecall
DIVIDE_PROGRAM = (0x02A00293, 0x0252D333, 0x00000073)


def check(name, actual):
    assert actual == EXPECTED[name], f"{name}: {actual:#x}, expected {EXPECTED[name]:#x}"


def test_alu():
    check("add_wrap", isa.operate("add", 0x7FFFFFFF, 1))
    check("sub_below_zero", isa.operate("sub", 0, 1))
    check("sra_negative", isa.operate("sra", 0x80000000, 4))
    check("sltu_against_minus_one", isa.operate("sltu", 5, 0xFFFFFFFF))


def test_multiply():
    check("mulh_min_min", isa.operate("mulh", 0x80000000, 0x80000000))
    check("mulhsu_minus_one", isa.operate("mulhsu", 0xFFFFFFFF, 0xFFFFFFFF))
    check("mulhu_all_ones", isa.operate("mulhu", 0xFFFFFFFF, 0xFFFFFFFF))


def test_divide():
    minus_seven = 0xFFFFFFF9
    check("div_by_zero", isa.operate("div", 7, 0))
    check("divu_by_zero", isa.operate("divu", 7, 0))
    check("rem_by_zero", isa.operate("rem", minus_seven, 0))
    check("div_overflow", isa.operate("div", 0x80000000, 0xFFFFFFFF))
    check("rem_overflow", isa.operate("rem", 0x80000000, 0xFFFFFFFF))
    check("div_negative_dividend", isa.operate("div", minus_seven, 2))
    check("rem_negative_dividend", isa.operate("rem", minus_seven, 2))


def test_sub_word():
    word = 0x80FF7F01
    check("lb_sign", isa.load_value("lb", word, 3))
    check("lh_sign", isa.load_value("lh", word, 2))
    check("lhu_zero_extend", isa.load_value("lhu", word, 3))
    mask, lanes = isa.store_lanes("sb", 1, 0x12345678)
    check("sb_merge", isa.merge(word, mask, lanes))


def test_decode():
    assert isa.decode(0x00000073).name == "ecall"
    assert isa.decode(0x00100073).name == "ebreak"
    assert isa.decode(0x00000000).kind == isa.ILLEGAL
    assert isa.decode(0xB0002373).kind == isa.ILLEGAL
    assert isa.decode(0x02A00293).name == "addi"


def test_secded():
    check("check_bits_all_ones", secded.check_bits(0xFFFFFFFF))
    code = secded.encode(0x12345678)
    for bit in range(39):
        assert secded.decode(code ^ (1 << bit)) == (0x12345678, secded.CORRECTED)
    assert secded.decode(code ^ 0x3)[1] == secded.UNCORRECTABLE
    assert secded.decode(code ^ (1 << 38) ^ 1)[1] == secded.UNCORRECTABLE


def test_secded_rows_match_rtl():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    for name in ("qlsc_secded_enc.sv", "qlsc_secded_dec.sv"):
        with open(os.path.join(root, "rtl", name)) as handle:
            text = handle.read()
        block = text[text.index("ROW_MASK"):]
        block = block[:block.index("};")]
        rows = tuple(int(value, 16) for value in re.findall(r"32'h([0-9A-Fa-f_]+)", block))
        assert rows == secded.ROW_MASK, f"rtl/{name} rows differ from model/secded.py"


def run_program(compare_control=0, memory_control=0):
    cluster = model.Cluster()
    for index, word in enumerate(PROGRAM):
        assert cluster.ahb_write(model.CODE_BASE[0] + 4 * index, word)
    control = model.CONTROL_BASE
    assert cluster.ahb_write(control + model.INJ_CMP, compare_control)
    assert cluster.ahb_write(control + model.INJ_MEM, memory_control)
    assert cluster.ahb_write(control + model.RUN_START, 1)
    cluster.run()
    assert cluster.ahb_write(control + model.SNAPSHOT, 1)
    return cluster


def read(cluster, offset):
    value, okay = cluster.ahb_read(model.CONTROL_BASE + offset)
    assert okay
    return value


def test_program():
    cluster = run_program()
    assert cluster.ahb_read(model.DATA_BASE + 16) == (42, True)
    assert read(cluster, model.CNT_COMMIT0) == 3
    assert read(cluster, model.STATUS) == 0x010000


def test_replay_changes_nothing():
    cluster = run_program(compare_control=0x1 | (0 << 2) | (7 << 5))
    assert cluster.ahb_read(model.DATA_BASE + 16) == (42, True)
    assert read(cluster, model.CNT_COMMIT0) == 3
    assert read(cluster, model.CNT_MISMATCH) == 1
    assert read(cluster, model.INJ_CMP) & 1 == 0


def test_third_mismatch_halts():
    cluster = run_program(compare_control=0x2)
    assert read(cluster, model.STATUS) == 0x000100
    assert read(cluster, model.FAULT) == 0x1 | (model.CAUSE_MISMATCH << 4)
    assert read(cluster, model.FAULT_PC) == 0
    assert read(cluster, model.CNT_MISMATCH) == 3
    assert read(cluster, model.CNT_REPLAY) == 3


def test_data_check_flip():
    single = run_program(memory_control=(1 << 31) | 0x04)
    assert single.ahb_read(model.DATA_BASE + 16) == (42, True)
    assert read(single, model.CNT_ECC) == 0
    assert single.ahb_write(model.CONTROL_BASE + model.SNAPSHOT, 1)
    assert read(single, model.CNT_ECC) == 1
    double = run_program(memory_control=(1 << 31) | 0x06)
    assert double.ahb_read(model.DATA_BASE + 16) == (0, False)


def test_divide_passes():
    cluster = model.Cluster()
    control = model.CONTROL_BASE
    for index, word in enumerate(DIVIDE_PROGRAM):
        if index == 1:
            assert cluster.ahb_write(control + model.INJ_MEM, (1 << 31) | (1 << 8) | 0x04)
        assert cluster.ahb_write(model.CODE_BASE[0] + 4 * index, word)
    assert cluster.ahb_write(control + model.RUN_START, 1)
    cluster.run()
    assert cluster.ahb_write(control + model.SNAPSHOT, 1)

    # two passes, each fetching the corrected word in both copies
    assert cluster.pairs[0].turns == 4
    assert read(cluster, model.CNT_ECC) == 4
    assert read(cluster, model.CNT_COMMIT0) == 3


def test_ahb_errors():
    cluster = model.Cluster()
    assert not cluster.ahb_write(model.CODE_BASE[0] + 1, 0, size=0)
    assert not cluster.ahb_write(model.DATA_BASE + 2, 0, size=2)
    assert not cluster.ahb_write(model.CONTROL_END, 0)
    assert not cluster.ahb_write(model.DATA_BASE, 0, size=3)
    assert cluster.ahb_write(model.DATA_BASE + 3, 0xAB000000, size=0)
    assert cluster.ahb_read(model.DATA_BASE) == (0xAB000000, True)
    assert cluster.ahb_read(model.CONTROL_BASE + model.ID) == (model.ID_VALUE, True)
    cluster.hold_core_reset()
    assert cluster.ahb_read(model.DATA_BASE) == (0, False)
    assert not cluster.ahb_write(model.CONTROL_BASE + model.RUN_START, 1)
    assert cluster.ahb_read(model.CONTROL_BASE + model.CORE_STATUS) == (0, True)
    cluster.release_core_reset()
    assert cluster.ahb_read(model.DATA_BASE) == (0, True)


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


def main(arguments):
    for argument in arguments:
        if not argument.startswith("--expect="):
            raise SystemExit(f"usage: {sys.argv[0]} [--expect=NAME=VALUE ...]")
        name, value = argument[len("--expect="):].split("=")
        if name not in EXPECTED:
            raise SystemExit(f"test_model: no expected value named {name}")
        EXPECTED[name] = int(value, 0)
        print(f"test_model: expecting {name} = {EXPECTED[name]:#x}")

    passed = failed = 0
    for test in TESTS:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"test_model: FAIL {test.__name__} {error}")
        else:
            passed += 1
            print(f"test_model: pass {test.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
