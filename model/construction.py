from . import aes
from .ghash import ghash

MASK64 = (1 << 64) - 1
COUNTER_ALL_ONES = MASK64
LANES = 8

STATUS_GOOD = 0
STATUS_ILLEGAL_LENGTH = 1
STATUS_TABLE_ERROR = 2
STATUS_COUNTER_EXHAUSTED = 3

KIND_PAGE = 0
KIND_DEVICE_STATE = 1


def legal_length(length):
    return 64 <= length <= 4096 and length % 64 == 0


def seed(counter, identifier, engine_id, kind, tag_mask, offset):
    return ((counter & MASK64) << 64) | ((identifier & (2**52 - 1)) << 12) | ((engine_id & 3) << 10) \
        | ((kind & 1) << 9) | ((tag_mask & 1) << 8) | (offset & 0xFF)


def data_seed(counter, identifier, engine_id, kind, block):
    return seed(counter, identifier, engine_id, kind, 0, block)


def tag_mask_seed(counter, identifier, engine_id, kind):
    return seed(counter, identifier, engine_id, kind, 1, 0)


def ghash_key(key):
    return aes.encrypt_int(key, 0)


def header_blocks(identifier, counter, sequence, kind, length):
    first = ((identifier & (2**52 - 1)) << 64) | (counter & MASK64)
    second = ((sequence & MASK64) << 64) | ((kind & 1) << 16) | (length & 0x1FFF)
    return first, second


def lane_of(page):
    lane = 0
    for i in range(52):
        if (page >> i) & 1:
            lane ^= 1 << (i % 3)
    return lane


def counter_address(table_base, engine_id, page):
    return (table_base + ((engine_id & 3) * 2**52 + (page & (2**52 - 1))) * 8) & MASK64


def trailer(tag, sequence, identifier, kind, status):
    return ((tag & (2**128 - 1)) << 128) | ((sequence & MASK64) << 64) | ((identifier & (2**52 - 1)) << 12) \
        | ((kind & 1) << 3) | (status & 7)


def error_trailer(sequence, identifier, kind, status):
    return trailer(0, sequence, identifier, kind, status)


def split_trailer(value):
    return {
        "tag": value >> 128,
        "sequence": (value >> 64) & MASK64,
        "identifier": (value >> 12) & (2**52 - 1),
        "reserved": (value >> 4) & 0xFF,
        "kind": (value >> 3) & 1,
        "status": value & 7,
    }


def encrypt_record(key, engine_id, identifier, kind, sequence, counter, plaintext_blocks):
    """Ciphertext blocks and tag of one record under counter (the value after the increment)."""
    length = 16 * len(plaintext_blocks)
    if not legal_length(length):
        raise ValueError(f"illegal record length {length}")
    if not 1 <= counter <= MASK64:
        raise ValueError("counter must be 1 to all ones")
    ciphertext = [block ^ aes.encrypt_int(key, data_seed(counter, identifier, engine_id, kind, i))
                  for i, block in enumerate(plaintext_blocks)]
    tag = record_tag(key, engine_id, identifier, kind, sequence, counter, ciphertext)
    return ciphertext, tag


def record_tag(key, engine_id, identifier, kind, sequence, counter, ciphertext_blocks):
    length = 16 * len(ciphertext_blocks)
    header = header_blocks(identifier, counter, sequence, kind, length)
    y = ghash(ghash_key(key), list(header) + list(ciphertext_blocks))
    return y ^ aes.encrypt_int(key, tag_mask_seed(counter, identifier, engine_id, kind))


def decrypt_record(key, engine_id, identifier, kind, sequence, counter, ciphertext_blocks, tag):
    """Plaintext blocks, or ValueError if the tag does not match."""
    if record_tag(key, engine_id, identifier, kind, sequence, counter, ciphertext_blocks) != tag:
        raise ValueError("tag mismatch")
    return [block ^ aes.encrypt_int(key, data_seed(counter, identifier, engine_id, kind, i))
            for i, block in enumerate(ciphertext_blocks)]
