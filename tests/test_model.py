import os
import random
import sys

import pytest
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))

from model import aes, ghash  # noqa: E402
from model import construction as c  # noqa: E402
from model.engine import (OKAY, SLVERR, STATUS_COUNTER_EXHAUSTED, STATUS_LENGTH_ERROR,  # noqa: E402
                          STATUS_READY, STATUS_TABLE_ERROR, Beat, CounterTable, Engine, ProtocolError,
                          check_egress)

KEY_A = 0x2B7E151628AED2A6ABF7158809CF4F3C
KEY_B = 0x000102030405060708090A0B0C0D0E0F
TABLE_A = 0x0000_0010_0000_0000
TABLE_B = 0x0000_0020_0000_0000


def colliding_pages(count, lane=0, index=0x12):
    """Pages of one lane that share one counter-cache index."""
    pages = []
    page = index
    while len(pages) < count:
        if c.lane_of(page) == lane:
            pages.append(page)
        page += 256
    return pages


def committed_engine(key=KEY_A, table_base=TABLE_A, sequence_start=0, table=None, engine_id=0):
    engine = Engine(engine_id=engine_id, table=table)
    assert engine.load_key(key, table_base, sequence_start) == OKAY
    return engine


# AES

def test_aes_fips197_appendix_c1():
    # The AES standard (FIPS-197), Appendix C.1, AES-128 (Nk=4, Nr=10)
    key = bytes.fromhex("000102030405060708090a0b0c0d0e0f")
    plaintext = bytes.fromhex("00112233445566778899aabbccddeeff")
    trace = []
    assert aes.encrypt_block(key, plaintext, trace).hex() == "69c4e0d86a7b0430d8cdb78070b4c55a"
    assert trace[0].hex() == "00102030405060708090a0b0c0d0e0f0"
    assert trace[9].hex() == "bd6e7c3df2b5779e0b61216e8b10b689"


def test_aes_fips197_appendix_b():
    # The AES standard (FIPS-197), Appendix B, cipher example, and Appendix A.1, key expansion
    key = bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c")
    plaintext = bytes.fromhex("3243f6a8885a308d313198a2e0370734")
    trace = []
    assert aes.encrypt_block(key, plaintext, trace).hex() == "3925841d02dc09fbdc118597196a0b32"
    assert trace[0].hex() == "193de3bea0f4e22b9ac68d2ae9f84808"
    assert bytes(aes.expand_key(key)[10]).hex() == "d014f9a8c9ee2589e13f0cc8b6630ca6"


def test_aes_sbox_corners():
    assert aes.SBOX[0x00] == 0x63
    assert aes.SBOX[0x53] == 0xED


# GHASH

def gcm_encrypt(key, iv, plaintext, aad):
    """GCM (NIST SP 800-38D) built from the model's AES and GF(2^128) multiply, 96-bit IV."""
    key_int = int.from_bytes(key, "big")
    h = aes.encrypt_int(key_int, 0)
    j0 = (int.from_bytes(iv, "big") << 32) | 1
    ciphertext = b""
    for i, block in enumerate(range(0, len(plaintext), 16)):
        counter_block = (j0 & ~0xFFFFFFFF) | ((j0 + 1 + i) & 0xFFFFFFFF)
        pad = aes.encrypt_int(key_int, counter_block).to_bytes(16, "big")
        chunk = plaintext[block:block + 16]
        ciphertext += bytes(a ^ b for a, b in zip(chunk, pad))
    lengths = ((8 * len(aad)) << 64) | (8 * len(ciphertext))
    s = ghash.ghash(h, ghash.blocks_of(aad) + ghash.blocks_of(ciphertext) + [lengths])
    tag = s ^ aes.encrypt_int(key_int, j0)
    return ciphertext + tag.to_bytes(16, "big")


@pytest.mark.parametrize("seed", range(6))
def test_ghash_against_aesgcm(seed):
    generator = random.Random(seed)
    key = generator.randbytes(16)
    iv = generator.randbytes(12)
    aad = generator.randbytes(generator.choice([0, 5, 16, 32, 40]))
    plaintext = generator.randbytes(generator.choice([0, 1, 16, 31, 64, 100]))
    assert gcm_encrypt(key, iv, plaintext, aad) == AESGCM(key).encrypt(iv, plaintext, aad)


def test_gf_multiply_identity_and_commutes():
    generator = random.Random(7)
    one = 1 << 127
    for _ in range(20):
        x = generator.getrandbits(128)
        y = generator.getrandbits(128)
        assert ghash.multiply(x, one) == x
        assert ghash.multiply(x, y) == ghash.multiply(y, x)


# CONSTRUCTION

def test_seed_and_header_fields():
    assert c.data_seed(0x1122334455667788, 0xABCDE12345678, 2, 1, 0x5A) == \
        0x1122334455667788_ABCDE12345678_000 | (2 << 10) | (1 << 9) | 0x5A
    assert c.tag_mask_seed(1, 0x3, 0, 0) == (1 << 64) | (0x3 << 12) | (1 << 8)
    first, second = c.header_blocks(0xFFFFFFFFFFFFF, 5, 0x77, 1, 4096)
    assert first == (0xFFFFFFFFFFFFF << 64) | 5
    assert second == (0x77 << 64) | (1 << 16) | 4096


def test_lane_hash():
    assert c.lane_of(0) == 0
    assert c.lane_of(0b111) == 7
    assert c.lane_of(0b1001) == 0
    assert c.lane_of(1 << 51) == 1
    assert c.lane_of(1 << 50) == 4
    assert c.lane_of(2**52 - 1) == 6


def test_counter_address():
    assert c.counter_address(0x1000, 0, 5) == 0x1028
    assert c.counter_address(0, 3, 0) == 3 * 2**55
    assert c.counter_address(2**64 - 8, 0, 2) == 8


@pytest.mark.parametrize("blocks,kind", [(4, c.KIND_PAGE), (8, c.KIND_DEVICE_STATE), (256, c.KIND_PAGE)])
def test_record_round_trip(blocks, kind):
    generator = random.Random(blocks)
    plaintext = [generator.getrandbits(128) for _ in range(blocks)]
    ciphertext, tag = c.encrypt_record(KEY_A, 2, 0x12345, kind, 99, 7, plaintext)
    assert c.decrypt_record(KEY_A, 2, 0x12345, kind, 99, 7, ciphertext, tag) == plaintext
    assert ciphertext != plaintext

    h = aes.encrypt_int(KEY_A, 0)
    header = c.header_blocks(0x12345, 7, 99, kind, 16 * blocks)
    mask = aes.encrypt_int(KEY_A, c.tag_mask_seed(7, 0x12345, 2, kind))
    assert tag == ghash.ghash(h, list(header) + ciphertext) ^ mask


@pytest.mark.parametrize("field", ["block", "sequence", "counter", "kind"])
def test_tag_detects_change(field):
    plaintext = [i for i in range(4)]
    ciphertext, tag = c.encrypt_record(KEY_A, 0, 0x40, 0, 5, 3, plaintext)
    arguments = dict(identifier=0x40, kind=0, sequence=5, counter=3)
    if field == "block":
        ciphertext = [ciphertext[0] ^ 1] + ciphertext[1:]
    else:
        arguments[field] ^= 1
    with pytest.raises(ValueError):
        c.decrypt_record(KEY_A, 0, arguments["identifier"], arguments["kind"], arguments["sequence"],
                         arguments["counter"], ciphertext, tag)


def test_trailer_layout():
    value = c.trailer(0xAB << 120, 0x1234, 0x5678, 1, 0)
    fields = c.split_trailer(value)
    assert fields == {"tag": 0xAB << 120, "sequence": 0x1234, "identifier": 0x5678, "reserved": 0,
                      "kind": 1, "status": 0}


# ENGINE

def all_seeds(engine):
    seeds = []
    for key, sequence, lane, identifier, kind, counter in engine.counters_used:
        record = next(r for r in engine.records if r.sequence == sequence and r.key == key)
        for i in range(record.length // 16):
            seeds.append((key, c.data_seed(counter, identifier, engine.engine_id, kind, i)))
        seeds.append((key, c.tag_mask_seed(counter, identifier, engine.engine_id, kind)))
    return seeds


def test_pad_seeds_unique_across_commits():
    first, second = colliding_pages(2)
    other = colliding_pages(1, lane=5, index=0x80)[0]
    engine = committed_engine(KEY_A, TABLE_A, 0)
    for page in (first, first, second, first, other):
        engine.command(page, 64)
    assert engine.load_key(KEY_B, TABLE_B, 1000) == OKAY
    for page in (first, second, second):
        engine.command(page, 128)
    assert engine.load_key(KEY_A, TABLE_A, 2000) == OKAY
    for page in (first, second, first, other):
        engine.command(page, 64)

    seeds = all_seeds(engine)
    assert len(seeds) == len(set(seeds))
    used_a = [counter for key, _, _, page, _, counter in engine.counters_used if key == KEY_A and page == first]
    assert used_a == [1, 2, 3, 4, 5]
    used_b = [counter for key, _, _, page, _, counter in engine.counters_used if key == KEY_B and page == second]
    assert used_b == [1, 2]
    assert engine.table.memory[c.counter_address(TABLE_B, 0, second)] == 2
    assert [r.sequence for r in engine.records][-4:] == [2000, 2001, 2002, 2003]


def test_core_reset_loses_dirty_counters_and_burns_key():
    engine = committed_engine()
    engine.command(0x12, 64)
    engine.core_reset()
    assert engine.read("STATUS") & STATUS_READY == 0
    assert engine.command(0x12, 64) is None
    assert engine.table.memory == {}
    assert engine.write("CTRL", 1) == SLVERR
    with pytest.raises(ProtocolError):
        engine.load_key(KEY_A, TABLE_A, 0)


def test_register_rules():
    engine = Engine()
    assert engine.write("CTRL", 2) == SLVERR
    assert engine.write("CTRL", 1) == SLVERR
    assert engine.load_key(KEY_A, TABLE_A, 0) == OKAY
    assert engine.read("WRITTEN") == 0
    assert engine.write("CTRL", 3) == SLVERR
    assert engine.write("CTRL", 2) == OKAY
    engine.core_reset_assert()
    assert engine.write("KEY0", 1) == SLVERR
    engine.core_reset_release()
    assert engine.read("ID") == 0x4D454501


def test_flush_leaves_entries_clean():
    first, second = colliding_pages(2)
    engine = committed_engine()
    engine.command(first, 64)
    engine.command(first, 64)
    assert engine.write("CTRL", 2) == OKAY
    assert engine.table.memory[c.counter_address(TABLE_A, 0, first)] == 2
    requests = len(engine.table_requests)
    engine.command(first, 64)
    assert len(engine.table_requests) == requests
    engine.command(second, 64)
    assert [r.write for r in engine.table_requests[requests:]] == [True, False]


def test_error_trailer_illegal_length():
    engine = committed_engine(sequence_start=41)
    record = engine.command(0x12, 4160)
    assert record.status == c.STATUS_ILLEGAL_LENGTH
    assert record.trailer == c.error_trailer(41, 0x12, 0, 1)
    assert engine.table_requests == []
    assert engine.read("STATUS") & STATUS_LENGTH_ERROR
    assert engine.command(0x12, 64).sequence == 42
    assert engine.write("STATUS", STATUS_LENGTH_ERROR) == OKAY
    assert engine.read("STATUS") & STATUS_LENGTH_ERROR == 0


def test_error_trailer_table_read_error():
    table = CounterTable(faults=[("read", 0x12)])
    engine = committed_engine(table=table)
    record = engine.command(0x12, 64, kind=c.KIND_DEVICE_STATE)
    assert record.trailer == c.error_trailer(0, 0x12, 1, c.STATUS_TABLE_ERROR)
    assert record.ciphertext == []
    assert engine.read("STATUS") & STATUS_TABLE_ERROR
    assert engine.command(0x12, 64).counter == 1


def test_error_trailer_write_back_error_keeps_victim():
    first, second = colliding_pages(2)
    table = CounterTable(faults=[("write", first)])
    engine = committed_engine(table=table)
    engine.command(first, 64)
    record = engine.command(second, 64)
    assert record.status == c.STATUS_TABLE_ERROR
    assert not any(not r.write for r in engine.table_requests[1:])
    assert engine.command(first, 64).counter == 2
    assert engine.command(second, 64).counter == 1
    assert engine.table.memory[c.counter_address(TABLE_A, 0, first)] == 2


def test_error_trailer_counter_exhausted():
    table = CounterTable(memory={c.counter_address(TABLE_A, 0, 0x12): c.COUNTER_ALL_ONES - 1})
    engine = committed_engine(table=table)
    assert engine.command(0x12, 64).counter == c.COUNTER_ALL_ONES
    record = engine.command(0x12, 64)
    assert record.status == c.STATUS_COUNTER_EXHAUSTED
    assert c.split_trailer(record.trailer)["tag"] == 0
    assert engine.read("STATUS") & STATUS_COUNTER_EXHAUSTED


def test_purge_error_forbids_recommit():
    table = CounterTable(faults=[("write", 0x12)])
    engine = committed_engine(table=table)
    engine.command(0x12, 64)
    assert engine.load_key(KEY_B, TABLE_B, 0) == OKAY
    assert engine.read("STATUS") & STATUS_TABLE_ERROR
    with pytest.raises(ProtocolError):
        engine.load_key(KEY_A, TABLE_A, 0)


def test_egress_order_freedom():
    engine = committed_engine()
    engine.command(0x12, 64)
    engine.command(0x1, 64)
    expected = list(engine.egress)
    lane_of_second = expected[5].lane
    interleaved = [expected[5], expected[0], expected[6], expected[1], expected[2], expected[3],
                   expected[4], expected[7], expected[8], expected[9]]
    assert lane_of_second != expected[0].lane
    assert check_egress(expected, interleaved) == []
    swapped = expected[:4] + expected[5:9] + [expected[9], expected[4]]
    assert check_egress(expected, swapped) != []
    early = [expected[4]] + expected[:4] + expected[5:]
    assert check_egress(expected, early) != []
    assert isinstance(expected[0], Beat)
