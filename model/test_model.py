# Reference model checks

import filecmp
import subprocess
import sys
from pathlib import Path

import pytest

from casefiles import meta_words, read_case, replica_lines, run_case
from forwarder import (SELECT_MAP, SELECT_MASK_HIGH, SELECT_MASK_LOW, SELECT_PORT, SELECT_VARIANTS,
                       Forwarder, Header, Replica, Scoreboard, UnwrittenEntry, bits_of,
                       choose_variant, crc16, engine_of, hash_byte, port_word, table_address,
                       table_number)

MODEL = Path(__file__).resolve().parent
CASES = MODEL.parent / "tests" / "cases"
CASE_NAMES = ["basic", "workload", "latency", "order", "miss", "drops", "variants", "variants1",
              "variants2", "variants3", "stress", "sweep", "flows", "lossy", "random"]


def load_entry(forwarder, address, mask_positions, port, label):
    mask = bits_of(mask_positions)
    forwarder.write(SELECT_MASK_LOW, address, mask & ((1 << 128) - 1))
    forwarder.write(SELECT_MASK_HIGH, address, mask >> 128)
    forwarder.write(SELECT_PORT, address, port_word(port, label))


# CRC and dispatch

def test_crc_of_hand_worked_entropies():
    # worked bit by bit from 0xFFFF, entropy bit 19 first
    assert crc16(0x00000) == 0xC0D1
    assert crc16(0xFFFFF) == 0xF1EF
    # x^23 + x^22 + x^21 mod 0x1021, plus the all-zero CRC above
    assert crc16(0x000E0) == 0x3DFF


def test_crc_catalogue_check_value():
    # CRC-16/CCITT-FALSE of ASCII "123456789"
    assert crc16(int.from_bytes(b"123456789", "big"), width=72) == 0x29B1


def test_engine_and_hash_byte():
    assert engine_of(0x00000) == 6
    assert hash_byte(0x00000) == 0xD1
    assert engine_of(0xFFFFF) == 7
    assert hash_byte(0xFFFFF) == 0xEF


# table layout

def test_table_layout():
    assert table_number(0, 0) == 0
    assert table_number(2, 3) == 11
    assert table_address(0, 0, 0) == 0
    assert table_address(2, 3, 11) == 187
    assert table_address(3, 3, 15) == 255
    assert port_word(0xABC, 0x12345) == 0xABC12345


def test_map_nibble_selects_table():
    forwarder = Forwarder()
    forwarder.write(SELECT_MAP, 9, 0xFEDCBA9876543210)
    for set_id in range(4):
        for variant in range(4):
            assert forwarder.tables.neighbor(9, set_id, variant) == 4 * set_id + variant


def test_variants_register_codes():
    forwarder = Forwarder()
    assert [forwarder.tables.variant_count(set_id) for set_id in range(4)] == [1, 1, 1, 1]
    forwarder.write(SELECT_VARIANTS, 0, 0b11_10_01_00)
    assert [forwarder.tables.variant_count(set_id) for set_id in range(4)] == [1, 2, 3, 4]


def test_unwritten_word_is_an_error():
    forwarder = Forwarder()
    forwarder.write(SELECT_MAP, 5, 0)
    with pytest.raises(UnwrittenEntry):
        forwarder.forward(Header(bits_of([5]), 0x12345, 0, 0))


# mask-and-clear loop

def test_mask_lacking_its_own_bit():
    # bit 0 maps to neighbor 0, whose mask is {1, 2}
    forwarder = Forwarder()
    forwarder.write(SELECT_MAP, 0, 0)
    forwarder.write(SELECT_MAP, 2, 0)
    load_entry(forwarder, 0, [1, 2], 0x123, 0x45678)

    outcome = forwarder.forward(Header(bits_of([0, 2]), 0x00001, 0, 7))

    assert outcome.replicas == [Replica(bits_of([2]), 0x45678, 0x123, 7)]
    assert outcome.misses == 1
    assert forwarder.miss_count == 1
    assert forwarder.drop_count == 0


def test_empty_mask_counts_a_miss_and_ends():
    forwarder = Forwarder()
    forwarder.write(SELECT_MAP, 40, 5)
    load_entry(forwarder, 5, [], 1, 1)

    outcome = forwarder.forward(Header(bits_of([40]), 0x00002, 0, 0))

    assert outcome.replicas == []
    assert forwarder.miss_count == 1


def test_replicas_leave_in_bit_order():
    forwarder = Forwarder()
    for bit, neighbor in ((3, 2), (130, 1), (255, 2)):
        forwarder.write(SELECT_MAP, bit, neighbor)
    load_entry(forwarder, 1, [130], 0x001, 0x00011)
    load_entry(forwarder, 2, [3, 255], 0x002, 0x00022)

    outcome = forwarder.forward(Header(bits_of([3, 130, 255]), 0x00003, 0, 1))

    assert [replica.bits for replica in outcome.replicas] == [bits_of([3, 255]), bits_of([130])]
    assert [replica.port for replica in outcome.replicas] == [0x002, 0x001]


# drops

def test_drops_do_no_lookup():
    # no table is written, so any lookup would raise
    forwarder = Forwarder()
    for number, (bits, set_id) in enumerate(((1, 4), (1, 4095), (0, 0), (0, 3))):
        outcome = forwarder.forward(Header(bits, 0x00004, set_id, number))
        assert outcome.dropped
        assert outcome.replicas == []
    assert forwarder.drop_count == 4
    assert forwarder.miss_count == 0


# variant choice

def test_mod_three_near_255():
    assert [choose_variant(value, 3) for value in (250, 251, 252, 253, 254, 255)] == [1, 2, 0, 1, 2, 0]
    assert choose_variant(255, 4) == 3
    assert choose_variant(255, 2) == 1
    assert choose_variant(255, 1) == 0


def test_hash_255_picks_variant_zero_of_three():
    # set 1 gets three variants, each sending bit 8 to its own neighbor and label
    forwarder = Forwarder()
    forwarder.write(SELECT_VARIANTS, 0, 0b10 << 2)
    word = 0
    for variant in range(3):
        word |= (variant + 1) << 4 * table_number(1, variant)
    forwarder.write(SELECT_MAP, 8, word)
    for variant in range(3):
        load_entry(forwarder, table_address(1, variant, variant + 1), [8], 0x100, variant)

    outcome = forwarder.forward(Header(bits_of([8]), 0x000E0, 1, 0))

    assert outcome.hash_value == 0xFF
    assert outcome.variant == 0
    assert outcome.replicas[0].label == 0


# per-flow order

def flow_outcomes():
    forwarder = Forwarder()
    for bit in (1, 2):
        forwarder.write(SELECT_MAP, bit, bit)
        load_entry(forwarder, bit, [bit], bit, bit)
    first = forwarder.forward(Header(bits_of([1, 2]), 0x00000, 0, 0))
    second = forwarder.forward(Header(bits_of([1]), 0x00000, 0, 1))
    other = forwarder.forward(Header(bits_of([2]), 0xFFFFF, 0, 2))
    return [first, second, other]


def test_scoreboard_accepts_legal_interleaving():
    outcomes = flow_outcomes()
    scoreboard = Scoreboard(outcomes)
    assert scoreboard.observe(6, outcomes[0].replicas[0].pack())
    assert scoreboard.observe(7, outcomes[2].replicas[0].pack())
    assert scoreboard.observe(6, outcomes[0].replicas[1].pack())
    assert scoreboard.observe(6, outcomes[1].replicas[0].pack())
    assert scoreboard.finish(), scoreboard.errors


def test_scoreboard_rejects_overtaking_in_a_flow():
    outcomes = flow_outcomes()
    scoreboard = Scoreboard(outcomes)
    assert scoreboard.observe(6, outcomes[0].replicas[0].pack())
    assert not scoreboard.observe(6, outcomes[1].replicas[0].pack())
    assert "same flow" in scoreboard.errors[0]


def test_scoreboard_rejects_wrong_port_and_loss():
    outcomes = flow_outcomes()
    scoreboard = Scoreboard(outcomes)
    assert not scoreboard.observe(5, outcomes[2].replicas[0].pack())
    assert not scoreboard.finish()
    assert len(scoreboard.errors) == 4


# generated cases

def test_cases_regenerate_identically(tmp_path):
    subprocess.run([sys.executable, str(MODEL / "gen_cases.py"), str(tmp_path)], check=True)
    generated = sorted(path.name for path in tmp_path.iterdir())
    assert generated == sorted(f"{name}.{kind}.hex" for name in CASE_NAMES
                               for kind in ("meta", "tables", "headers", "replicas"))
    for name in generated:
        assert filecmp.cmp(tmp_path / name, CASES / name, shallow=False), f"{name} differs"


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_replay(name):
    meta, writes, headers, replicas = read_case(CASES, name)

    forwarder, outcomes = run_case(writes, headers)

    assert [header.handle & 0xFFFF for header in headers] == list(range(len(headers)))
    assert meta == meta_words(writes, headers, forwarder, outcomes)
    assert meta[5] == 1 and meta[6] == 0 and meta[7] == 0
    assert [f"{value:088x}" for value in replicas] == replica_lines(outcomes)

    scoreboard = Scoreboard(outcomes)
    for value in replicas:
        assert scoreboard.observe(value >> 320 & 0xFFFF, value & ((1 << 320) - 1)), scoreboard.errors
    assert scoreboard.finish(), scoreboard.errors
