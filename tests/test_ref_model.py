"""Checks of the reference model against the code's own properties."""

import itertools
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402
import iecc_ref as ref  # noqa: E402

ONES = ref.WORD_MASK
rng = random.Random(0x1ECC)
SAMPLE_WORDS = [0, ONES, 0x5555555555555555, 0xAAAAAAAAAAAAAAAA]
SAMPLE_WORDS += [rng.getrandbits(64) for _ in range(12)]


def flip(data, check, k):
    if k < 64:
        return data ^ (1 << k), check
    return data, check ^ (1 << (k - 64))


# Columns

def test_columns_follow_the_selection_rule():
    assert len(ref.COLUMNS) == 64
    assert ref.COLUMNS[:5] == (0x07, 0x0B, 0x0D, 0x0E, 0x13)
    assert ref.COLUMNS[56:] == (0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57)
    assert [c.bit_count() for c in ref.COLUMNS] == [3] * 56 + [5] * 8
    assert list(ref.COLUMNS[:56]) == sorted(ref.COLUMNS[:56])


def test_columns_are_distinct_with_odd_weight():
    check_columns = [1 << j for j in range(8)]
    every_column = list(ref.COLUMNS) + check_columns
    assert len(set(every_column)) == 72
    assert all(c.bit_count() % 2 == 1 for c in every_column)


def test_check_bit_is_parity_of_its_row():
    for data in SAMPLE_WORDS:
        check = ref.encode(data)
        for j in range(8):
            row = [i for i in range(64) if ref.COLUMNS[i] >> j & 1]
            assert check >> j & 1 == sum(data >> i & 1 for i in row) % 2


def test_encode_is_linear():
    for a, b in zip(SAMPLE_WORDS, reversed(SAMPLE_WORDS)):
        assert ref.encode(a ^ b) == ref.encode(a) ^ ref.encode(b)


# Decode

def test_clean_words_decode_ok():
    for data in SAMPLE_WORDS:
        result = ref.decode(data, ref.encode(data))
        assert result.outcome == ref.Outcome.OK
        assert result.data == data


def test_every_single_error_is_corrected():
    for data in SAMPLE_WORDS:
        check = ref.encode(data)
        for k in range(72):
            result = ref.decode(*flip(data, check, k))
            expected = ref.Outcome.CORRECTED_DATA if k < 64 else ref.Outcome.CORRECTED_CHECK
            assert result.outcome == expected, k
            assert result.bit == k
            assert result.data == data
            assert result.status == ref.Status.CORRECTED


def test_every_double_error_is_detected_and_passed_raw():
    for data in SAMPLE_WORDS[:6]:
        check = ref.encode(data)
        for a, b in itertools.combinations(range(72), 2):
            stored = flip(*flip(data, check, a), b)
            result = ref.decode(*stored)
            assert result.outcome == ref.Outcome.UNCORRECTABLE, (a, b)
            assert result.data == stored[0]


def test_beat_status_is_the_worse_word():
    low, high = rng.getrandbits(64), rng.getrandbits(64)
    beat = ref.join_beat(low, high)
    check = ref.encode_beat(beat)
    assert ref.decode_beat(beat, check).status == ref.Status.OK
    assert ref.decode_beat(beat ^ 1 << 70, check).status == ref.Status.CORRECTED
    assert ref.decode_beat(beat ^ 0b11, check ^ 1 << 8).status == ref.Status.UNCORRECTABLE
    assert ref.decode_beat(beat ^ 0b1, check ^ 0b11 << 8).status == ref.Status.UNCORRECTABLE
    assert ref.worse_status(ref.Status.CORRECTED, ref.Status.OK) == ref.Status.CORRECTED


# Poison

def test_poisoned_check_byte_is_uncorrectable():
    for data in SAMPLE_WORDS:
        result = ref.decode(data, ref.encode(data) ^ ref.POISON)
        assert result.outcome == ref.Outcome.UNCORRECTABLE
        assert result.data == data


def test_rmw_poisons_only_an_uncorrectable_half_it_does_not_overwrite():
    old = ref.join_beat(rng.getrandbits(64), rng.getrandbits(64))
    check = ref.encode_beat(old)
    bad_low = old ^ 0b11
    new = ref.join_beat(rng.getrandbits(64), rng.getrandbits(64))

    merged = ref.rmw_merge(bad_low, check, new, 0x0001)
    assert merged.poisoned == (0,)
    assert ref.decode_beat(merged.data, merged.check).status == ref.Status.UNCORRECTABLE
    assert merged.old.status == ref.Status.UNCORRECTABLE

    merged = ref.rmw_merge(bad_low, check, new, 0x01FF)
    assert merged.poisoned == ()
    assert ref.decode_beat(merged.data, merged.check).status == ref.Status.OK

    merged = ref.rmw_merge(old ^ 1 << 5, check, new, 0x0100)
    assert merged.poisoned == ()
    assert merged.old.status == ref.Status.CORRECTED
    assert merged.data == ref.merge_bytes(old, new, 0x0100)


# Address map

def legal_bases():
    bases = [1, 2, 0x1000, 0x8000, ref.BASE_LIMIT - 1, ref.BASE_LIMIT]
    bases += [rng.randrange(1, ref.BASE_LIMIT) for _ in range(20)]
    return bases


def test_base_limit_is_the_largest_legal_base():
    assert ref.is_legal_base(ref.BASE_LIMIT)
    assert not ref.is_legal_base(ref.BASE_LIMIT + 1)
    assert not ref.is_legal_base(0)
    assert ref.carve_end(ref.BASE_LIMIT) <= 1 << 37 < ref.carve_end(ref.BASE_LIMIT + 1)


def test_address_error_starts_at_carve_base():
    for base in legal_bases():
        top = ref.carve_base(base)
        assert not ref.is_address_error(top - 16, base)
        assert not ref.is_address_error(top - 1, base)
        assert ref.is_address_error(top, base)
        assert ref.is_address_error(ref.ADDRESS_MASK, base)


def test_carve_out_never_overlaps_data():
    for base in legal_bases():
        top = ref.carve_base(base)
        for addr in (0, 16, top // 2 & ~0xF, top - 64, top - 16):
            line = ref.ecc_line_address(addr, base)
            assert top <= line and line + 64 <= ref.carve_end(base) <= 1 << 37
            assert addr >> 37 == 0
            for h in (0, 1):
                byte = ref.check_byte_address(addr, base, h)
                assert line <= byte < line + 64


def test_check_bytes_have_their_own_place():
    base = 0x10
    seen = {}
    for addr in range(0, 2 * 4096, 16):
        for h in (0, 1):
            byte = ref.check_byte_address(addr, base, h)
            assert byte not in seen, (hex(addr), h, seen.get(byte))
            seen[byte] = (addr, h)
    assert len(seen) == 2 * 4096 // 8


def test_bank_fields_rebuild_the_ecc_line():
    for base in legal_bases()[:8]:
        for _ in range(50):
            addr = rng.randrange(0, ref.carve_base(base)) & ~0xF
            tag, set_index, word = ref.cache_tag(addr), ref.cache_set(addr), ref.macro_word(addr)
            expected = ref.ecc_line_address(addr, base) + 16 * word
            assert ref.memory_address(base, tag, set_index, word) == expected


def test_check_byte_positions():
    assert ref.check_byte_positions(0x000) == (0, 1)
    assert ref.check_byte_positions(0x030) == (6, 7)
    assert ref.check_byte_positions(0x040) == (8, 9)
    assert ref.check_byte_positions(0x070) == (14, 15)
    assert ref.macro_word(0x180) == 3
    assert ref.cache_set(0x3E00) == 31
    assert ref.cache_tag(0x4000) == 1


# Write classes

@pytest.mark.parametrize(
    "wstrb, expected",
    [
        (0x0000, ref.WriteClass.EMPTY),
        (0xFFFF, ref.WriteClass.FULL),
        (0x00FF, ref.WriteClass.FULL),
        (0xFF00, ref.WriteClass.FULL),
        (0x0001, ref.WriteClass.PARTIAL),
        (0x01FF, ref.WriteClass.PARTIAL),
        (0xFF80, ref.WriteClass.PARTIAL),
    ],
)
def test_write_class(wstrb, expected):
    assert ref.write_class(wstrb) == expected


# Channel behaviour

def enabled_channel(base=0x100):
    channel = ref.Channel()
    assert not channel.register_write(0x04, base)
    assert not channel.register_write(0x00, 1)
    return channel


def test_write_then_read_returns_the_data():
    channel = enabled_channel()
    data = rng.getrandbits(128)
    issued = channel.write(0x1230, data, 0xFFFF)
    assert issued == [ref.ControllerBeat(True, 0x1230, data, 0xFFFF)]
    response, _ = channel.read(0x1230)
    assert response == ref.ReadResponse(data, ref.Status.OK)


def test_partial_write_is_a_read_modify_write():
    channel = enabled_channel()
    old = rng.getrandbits(128)
    new = rng.getrandbits(128)
    channel.write(0x40, old, 0xFFFF)
    issued = channel.write(0x40, new, 0x8001)
    merged = ref.merge_bytes(old, new, 0x8001)
    assert issued == [
        ref.ControllerBeat(False, 0x40, 0, 0),
        ref.ControllerBeat(True, 0x40, merged, 0xFFFF),
    ]
    assert channel.read(0x40)[0] == ref.ReadResponse(merged, ref.Status.OK)


def test_poison_survives_to_later_reads():
    channel = enabled_channel()
    channel.write(0x80, rng.getrandbits(128), 0xFFFF)
    channel.corrupt(0x80, data_flip=0b11 << 64)
    channel.write(0x80, 0, 0x0100)
    assert channel.uncorr_count == 1
    for _ in range(2):
        assert channel.read(0x80)[0].status == ref.Status.UNCORRECTABLE
    assert channel.uncorr_count == 3


def test_address_errors_and_the_first_failure_log():
    channel = enabled_channel(base=0x1)
    response, issued = channel.read(0x1000)
    assert response == ref.ReadResponse(0, ref.Status.ADDRESS_ERROR)
    assert issued == []
    assert channel.write(0x1010, 1, 0xFFFF) == []
    assert channel.addr_err_count == 2
    assert channel.register_read(0x18) == 0x1000
    assert channel.register_read(0x1C) == 3 << 8 | 1 << 31

    channel.write(0x20, 5, 0xFFFF)
    channel.read(0x20, flip=1)
    assert channel.corr_count == 1
    assert channel.register_read(0x1C) >> 8 & 3 == 3

    channel.register_write(0x1C, 1 << 31)
    assert channel.register_read(0x18) == 0
    assert channel.register_read(0x1C) == 0
    channel.read(0x20, flip=1)
    assert channel.register_read(0x18) == 0x20
    assert channel.register_read(0x1C) == 1 << 8 | 1 << 31


def test_counters_saturate_and_clear_on_write():
    channel = enabled_channel(base=0x1)
    channel.addr_err_count = ref.COUNTER_MAX - 1
    for _ in range(3):
        channel.read(0x2000)
    assert channel.register_read(0x14) == ref.COUNTER_MAX
    channel.register_write(0x14, 0)
    assert channel.register_read(0x14) == 0


def test_register_errors():
    channel = ref.Channel()
    assert channel.register_write(0x00, 1)
    assert channel.register_write(0x04, 0)
    assert channel.register_write(0x04, ref.BASE_LIMIT + 1)
    assert not channel.register_write(0x04, ref.BASE_LIMIT)
    assert not channel.register_write(0x00, 1)
    assert channel.register_write(0x04, 0x100)

    channel.read(0x0)
    channel.register_write(0x00, 0)
    assert channel.register_read(0x08) >> 4 & 1
    assert channel.register_write(0x04, 0x100)
    channel.register_write(0x00, 2)
    assert not channel.register_write(0x04, 0x100)

    engine = ref.Engine()
    assert engine.apb_read(0x100) == (0, True)
    assert engine.apb_write(0xFFC, 0)
    assert not engine.apb_write(0x0E4, 0x10)
    assert engine.channels[7].cfg_base == 0x10


def test_closed_port_takes_nothing():
    with pytest.raises(ref.PortClosed):
        ref.Channel().read(0)


def test_reset_without_flush_leaves_written_beats_open():
    channel = enabled_channel()
    channel.write(0x00, 1, 0xFFFF)
    channel.write(0x10, 2, 0xFFFF)
    channel.register_write(0x00, 3)
    channel.write(0x20, 3, 0xFFFF)
    channel.mclk_reset()
    channel.register_write(0x04, 0x100)
    channel.register_write(0x00, 1)
    assert channel.read(0x00)[0] == ref.ReadResponse(1, ref.Status.OK)
    assert channel.read(0x20)[0] == ref.ReadResponse(None, None)
    channel.write(0x20, 4, 0xFFFF)
    assert channel.read(0x20)[0] == ref.ReadResponse(4, ref.Status.OK)


# Vector files

@pytest.mark.parametrize("name", sorted(gen_cases.render()))
def test_vector_file_is_current(name):
    path = ROOT / "tests" / "cases" / name
    assert path.exists(), f"{path} is missing, run {gen_cases.COMMAND}"
    stale = f"{path} is stale, run {gen_cases.COMMAND}"
    assert path.read_text() == gen_cases.render()[name], stale


def test_decode_vectors_agree_with_the_code():
    text = gen_cases.render()["hsiao_decode.hex"]
    lines = [line for line in text.splitlines() if not line.startswith("//")]
    assert len(lines) == gen_cases.DECODE_COUNT
    seen = set()
    for line in lines:
        value = int(line, 16)
        outcome = value >> 136
        corrected = value >> 72 & ONES
        check = value >> 64 & 0xFF
        data = value & ONES
        distance = (corrected ^ data).bit_count() + (ref.encode(corrected) ^ check).bit_count()
        assert distance == outcome if outcome < 2 else distance > 1
        if outcome == 2:
            assert corrected == data
        seen.add(outcome)
    assert seen == {0, 1, 2}
