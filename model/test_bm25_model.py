"""Self-test of the reference models."""

import itertools
import os
import sys
import tempfile
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bm25_model as model
import cycle_model
from bm25_model import (
    HEAP_DEPTH,
    OP_BASE_WRITE,
    OP_IDF_WRITE,
    OP_STATUS_READ,
    OP_WEIGHT_WRITE,
    OP_WINDOW_END,
    SCORE_MAX,
    Bm25Unit,
    command_beat,
    posting_beat,
    posting_word,
    score,
)


# helpers

def load_weights(unit, entries):
    """Write a table given as {index: weight}, every other entry zero."""
    for address in range(model.SRAM_WORDS):
        word = 0
        for entry in range(4):
            word |= entries.get(4 * address + entry, 0) << (16 * entry)
        unit.beat(*command_beat(OP_WEIGHT_WRITE, address=address, word=word))


def weight_index(tf, lnorm):
    return (tf << model.LNORM_W) | lnorm


def loaded_unit(entries=None, idf=None):
    unit = Bm25Unit()
    load_weights(unit, entries or {})
    for slot, value in (idf or {}).items():
        unit.beat(*command_beat(OP_IDF_WRITE, slot=slot, idf=value))
    return unit


def window_end(unit):
    unit.beat(*command_beat(OP_WINDOW_END))
    return unit.output()


def decode(beats):
    return [(tdata & 0xFFFFFFFF, (tdata >> 32) & 0xFFFF) for tdata, _, _ in beats]


def expect_list(beats, expected_top):
    """Check a result packet and that its head matches (doc ID, score) pairs."""
    assert len(beats) == HEAP_DEPTH, f"{len(beats)} beats, expected {HEAP_DEPTH}"
    for position, (tdata, tuser, tlast) in enumerate(beats):
        assert tuser == 0, f"beat {position} has tuser {tuser}"
        assert tlast == int(position == HEAP_DEPTH - 1), f"beat {position} has tlast {tlast}"
        assert tdata >> 48 == 0, f"beat {position} has nonzero bits [63:48]"
    entries = decode(beats)
    assert entries[: len(expected_top)] == expected_top, f"got {entries[:len(expected_top)]}, expected {expected_top}"
    return entries


def expect_raises(error, action):
    try:
        action()
    except error:
        return
    raise AssertionError(f"{error.__name__} was not raised")


# scoring and saturation

def test_score_function():
    assert score(0x1000, 0x1000) == 0x1000
    assert score(3, 0x0555) == 0
    assert score(0xFFFF, 0xFFFF) == SCORE_MAX
    assert score(0x1000, 0xFFFF) == 0xFFFF
    assert score(0x2000, 0x8000) == SCORE_MAX
    assert score(0x1FFF, 0x8000) == 0xFFF8
    expect_raises(ValueError, lambda: score(0x10000, 1))


def test_product_saturates():
    index = weight_index(15, 63)
    unit = loaded_unit({index: 0xFFFF}, {31: 0xFFFF})
    unit.beat(*posting_beat([(0x1234, 15, 63)], 31))
    expect_list(window_end(unit), [(0x1234, SCORE_MAX), (0, 0)])


def test_accumulator_saturates():
    index = weight_index(1, 2)
    unit = loaded_unit({index: 0x4000}, {0: 0x1000})
    per_posting = score(0x4000, 0x1000)
    assert per_posting == 0x4000

    # three postings reach 0xC000, the fourth and fifth saturate
    unit.beat(*posting_beat([(0x0010, 1, 2)] * 3, 0))
    unit.beat(*posting_beat([(0x0010, 1, 2)] * 2, 0))
    unit.beat(*posting_beat([(0x0011, 1, 2)] * 3, 0))
    expect_list(window_end(unit), [(0x0010, SCORE_MAX), (0x0011, 0xC000), (0, 0)])


def test_weight_entry_select():
    unit = loaded_unit({weight_index(2, 4): 0x0011, weight_index(2, 5): 0x0022,
                        weight_index(2, 6): 0x0033, weight_index(2, 7): 0x0044}, {3: 0x1000})
    unit.beat(*posting_beat([(100, 2, 4), (101, 2, 5), (102, 2, 6), (103, 2, 7)], 3))
    expect_list(window_end(unit), [(103, 0x44), (102, 0x33), (101, 0x22), (100, 0x11)])


# ranking

def test_ties_by_lower_doc():
    index = weight_index(3, 3)
    unit = loaded_unit({index: 0x1000}, {5: 0x2000})
    docs = [0x0107, 0x0003, 0xFFF8, 0x0100, 0x0004, 0x8001]
    unit.beat(*posting_beat([(doc, 3, 3) for doc in docs], 5))
    expected = [(doc, 0x2000) for doc in sorted(docs)]
    expect_list(window_end(unit), expected + [(0, 0), (1, 0)])


def test_zero_score_documents_fill_the_list():
    unit = loaded_unit({weight_index(1, 1): 0x1000}, {0: 0x1000})
    unit.beat(*posting_beat([(0, 1, 1), (2, 1, 1), (40, 1, 1)], 0))
    entries = expect_list(window_end(unit), [(0, 0x1000), (2, 0x1000), (40, 0x1000), (1, 0), (3, 0)])
    assert entries[-1] == (HEAP_DEPTH - 2, 0)


def test_more_than_heap_depth_documents():
    unit = loaded_unit({weight_index(0, 1): 1 << 12}, {0: 1})
    # doc d gets score d % 7 + 1 through repeated postings
    beats = []
    for doc in range(3 * HEAP_DEPTH):
        beats.extend([(doc, 0, 1)] * (doc % 7 + 1))
    for start in range(0, len(beats), 16):
        unit.beat(*posting_beat(beats[start:start + 16], 0))
    ranked = sorted(range(3 * HEAP_DEPTH), key=lambda doc: (-(doc % 7 + 1), doc))[:HEAP_DEPTH]
    expect_list(window_end(unit), [(doc, doc % 7 + 1) for doc in ranked])


def test_empty_window():
    unit = loaded_unit()
    unit.beat(*command_beat(OP_BASE_WRITE, base=0x00100000))
    entries = expect_list(window_end(unit), [])
    assert entries == [(0x00100000 + doc, 0) for doc in range(HEAP_DEPTH)]


def test_accumulators_clear_after_window():
    unit = loaded_unit({weight_index(1, 0): 0x1000}, {0: 0x1000})
    unit.beat(*posting_beat([(7, 1, 0)], 0))
    expect_list(window_end(unit), [(7, 0x1000)])
    assert decode(window_end(unit)) == [(doc, 0) for doc in range(HEAP_DEPTH)]


# base, IDF and weight ordering

def test_base_change_between_window_ends():
    unit = loaded_unit({weight_index(1, 0): 0x1000}, {0: 0x1000})
    unit.beat(*command_beat(OP_BASE_WRITE, base=0x1000))
    unit.beat(*posting_beat([(9, 1, 0)], 0))
    unit.beat(*command_beat(OP_WINDOW_END))
    unit.beat(*command_beat(OP_BASE_WRITE, base=0x2000))
    unit.beat(*command_beat(OP_WINDOW_END))
    beats = unit.output()
    expect_list(beats[:HEAP_DEPTH], [(0x1009, 0x1000), (0x1000, 0)])
    expect_list(beats[HEAP_DEPTH:], [(0x2000, 0), (0x2001, 0)])


def test_doc_id_wraps():
    unit = loaded_unit({weight_index(1, 0): 0x1000}, {0: 0x1000})
    unit.beat(*command_beat(OP_BASE_WRITE, base=0xFFFFFFF0))
    unit.beat(*posting_beat([(0x0020, 1, 0)], 0))
    expect_list(window_end(unit), [(0x00000010, 0x1000), (0xFFFFFFF0, 0)])


def test_idf_write_ordering():
    unit = loaded_unit({weight_index(2, 0): 0x1000}, {4: 0x0100})
    unit.beat(*posting_beat([(1, 2, 0)], 4))
    unit.beat(*command_beat(OP_IDF_WRITE, slot=4, idf=0x0200))
    unit.beat(*posting_beat([(2, 2, 0)], 4))
    unit.beat(*posting_beat([(3, 2, 0)], 5))
    expect_list(window_end(unit), [(2, 0x0200), (1, 0x0100), (0, 0), (3, 0)])


def test_weight_write_ordering():
    index = weight_index(5, 9)
    unit = loaded_unit({index: 0x1000}, {0: 0x1000})
    unit.beat(*posting_beat([(1, 5, 9)], 0))
    unit.beat(*command_beat(OP_WEIGHT_WRITE, address=index // 4, word=0x3000 << (16 * (index % 4))))
    unit.beat(*posting_beat([(2, 5, 9)], 0))
    expect_list(window_end(unit), [(2, 0x3000), (1, 0x1000)])


def test_unknown_weight_raises():
    unit = Bm25Unit()
    unit.beat(*command_beat(OP_IDF_WRITE, slot=0, idf=1))
    unit.beat(*command_beat(OP_WEIGHT_WRITE, address=0, word=0x0001_0002_0003_0004))
    unit.beat(*posting_beat([(1, 0, 0)], 0))
    expect_raises(model.UnknownWeight, lambda: unit.beat(*posting_beat([(2, 0, 0), (3, 0, 4)], 0)))

    # the refused beat leaves no trace
    unit.beat(*command_beat(OP_IDF_WRITE, slot=0, idf=0x1000))
    unit.beat(*posting_beat([(2, 0, 0)], 0))
    expect_list(window_end(unit), [(2, 4), (0, 0), (1, 0)])


def test_invalid_postings_and_ignored_bits():
    unit = loaded_unit({weight_index(1, 1): 0x1000}, {2: 0x1000})
    noisy = posting_word(5, 1, 1) | (0x1F << 27)
    invalid = posting_word(6, 1, 1, valid=0)
    tdata, tuser = posting_beat([noisy, invalid], 2)
    unit.beat(tdata, tuser | 0xC0)
    unit.beat(*command_beat(0x00, ignored=(1 << 512) - 1))
    unit.beat(*command_beat(0x7F))
    unit.beat(*command_beat(OP_IDF_WRITE, slot=2, idf=0, ignored=(1 << 512) - 1))
    assert unit.idf[2] == 0
    unit.beat(command_beat(OP_WINDOW_END, ignored=0x1234 << 100)[0], 0x3F)
    expect_list(unit.output(), [(5, 0x1000), (0, 0)])


def test_reset_keeps_weights():
    unit = loaded_unit({weight_index(1, 1): 0x1000}, {2: 0x1000})
    unit.beat(*command_beat(OP_BASE_WRITE, base=77))
    unit.beat(*posting_beat([(5, 1, 1)], 2))
    unit.reset()
    assert unit.idf == [0] * 32
    assert unit.base == 0
    assert unit.status() == (0, 0, 0)
    unit.beat(*command_beat(OP_IDF_WRITE, slot=2, idf=0x2000))
    unit.beat(*posting_beat([(6, 1, 1)], 2))
    expect_list(window_end(unit), [(6, 0x2000), (0, 0)])


# BIST and status

def test_status_packet_layout():
    unit = loaded_unit()
    unit.beat(*command_beat(OP_STATUS_READ))
    assert unit.output() == [(0, 1, 0), (0, 1, 1)]

    unit.bist(faults={0, 63, 64, 79})
    unit.beat(*command_beat(OP_STATUS_READ))
    assert unit.output() == [((1 << 63) | 1, 1, 0), ((1 << 15) | 1 | (1 << 16) | (1 << 17), 1, 1)]
    assert unit.status() == ((1 << 79) | (1 << 64) | (1 << 63) | 1, 1, 1)


def test_clean_bist_zeroes_weights():
    unit = loaded_unit({weight_index(1, 1): 0x1000}, {2: 0x1000})
    unit.beat(*posting_beat([(5, 1, 1)], 2))
    unit.bist()
    assert unit.status() == (0, 1, 0)
    assert unit.weights == [0] * model.SRAM_WORDS
    unit.beat(*command_beat(OP_IDF_WRITE, slot=2, idf=0x1000))
    unit.beat(*posting_beat([(5, 1, 1)], 2))
    unit.beat(*command_beat(OP_STATUS_READ))
    unit.beat(*command_beat(OP_WINDOW_END))
    beats = unit.output()
    assert beats[:2] == [(0, 1, 0), (1 << 16, 1, 1)]
    assert decode(beats[2:]) == [(doc, 0) for doc in range(HEAP_DEPTH)]


def test_aborted_bist_leaves_weights_unknown():
    unit = loaded_unit()
    unit.bist(faults={12}, aborted=True)
    assert unit.status() == (1 << 12, 0, 1)
    unit.beat(*command_beat(OP_IDF_WRITE, slot=0, idf=1))
    expect_raises(model.UnknownWeight, lambda: unit.beat(*posting_beat([(1, 0, 0)], 0)))


def test_weight_macro_fault_leaves_weights_unknown():
    unit = loaded_unit()
    unit.bist(faults={3})
    assert unit.weights == [0] * model.SRAM_WORDS
    unit.bist(faults={10 * 5 + 9})
    assert unit.weights == [None] * model.SRAM_WORDS


# package parsing and self-check

def test_package_constants():
    assert HEAP_DEPTH >= 16 and HEAP_DEPTH <= 48
    assert (OP_WEIGHT_WRITE, OP_IDF_WRITE, OP_BASE_WRITE, OP_WINDOW_END, OP_STATUS_READ) == (1, 2, 3, 4, 5)
    assert model.UNIT_MACROS == 80


def test_package_parse_fails_loudly():
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "bm25_pkg.sv")
        with open(path, "w", encoding="utf-8") as handle:
            handle.write("package bm25_pkg;\n  localparam int HEAP_DEPTH = $clog2(64);\nendpackage\n")
        expect_raises(model.PackageError, lambda: model.read_package(path))
        expect_raises(model.PackageError, lambda: model.read_package(os.path.join(folder, "missing.sv")))


def test_check_fails_on_wrong_value():
    unit = loaded_unit({weight_index(1, 0): 0x1000}, {0: 0x1000})
    unit.beat(*posting_beat([(7, 1, 0)], 0))
    beats = window_end(unit)
    expect_raises(AssertionError, lambda: expect_list(beats, [(7, 0x1001)]))
    expect_raises(AssertionError, lambda: expect_list(beats[:-1], [(7, 0x1000)]))


# cycle model

def test_cycle_model_short_run():
    result = cycle_model.simulate(cycles=3000, forward=3, credit_return=4, depth=32, seed=5)
    assert 12.0 < result.postings_per_cycle <= 16.0
    assert result.postings_written <= result.postings_accepted


def test_cycle_model_limits():
    one_bank = cycle_model.simulate(4000, source=itertools.repeat([0x0040 * k for k in range(16)]))
    assert abs(one_bank.postings_written / 4000 - 0.5) < 0.01
    one_partition = cycle_model.simulate(4000, source=itertools.repeat([0x0008 * k for k in range(16)]))
    assert abs(one_partition.postings_written / 4000 - 2.0) < 0.02


def test_cycle_model_latency():
    assert cycle_model.lone_posting_latency(forward=3) == 12


if __name__ == "__main__":
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
