def _xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def _multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = _xtime(a)
        b >>= 1
    return product


def _build_sbox():
    inverse = [0] * 256
    for a in range(1, 256):
        for b in range(1, 256):
            if _multiply(a, b) == 1:
                inverse[a] = b
                break
    sbox = []
    for a in range(256):
        b = inverse[a]
        s = b
        for shift in range(1, 5):
            s ^= ((b << shift) | (b >> (8 - shift))) & 0xFF
        sbox.append(s ^ 0x63)
    return sbox


SBOX = _build_sbox()
ROUND_CONSTANTS = [0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0x1B, 0x36]


def expand_key(key):
    """Return the 11 round keys of an AES-128 key (16 bytes) as lists of 16 bytes."""
    if len(key) != 16:
        raise ValueError("AES-128 key must be 16 bytes")
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    for i in range(4, 44):
        word = list(words[i - 1])
        if i % 4 == 0:
            word = word[1:] + word[:1]
            word = [SBOX[b] for b in word]
            word[0] ^= ROUND_CONSTANTS[i // 4 - 1]
        words.append([a ^ b for a, b in zip(words[i - 4], word)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(11)]


def _shift_rows(state):
    # state is column major, byte r + 4c is row r of column c
    return [state[(r + 4 * (c + r)) % 16] for c in range(4) for r in range(4)]


def _mix_columns(state):
    mixed = []
    for c in range(4):
        a = state[4 * c:4 * c + 4]
        for r in range(4):
            mixed.append(_multiply(a[r], 2) ^ _multiply(a[(r + 1) % 4], 3) ^ a[(r + 2) % 4] ^ a[(r + 3) % 4])
    return mixed


def encrypt_block(key, block, trace=None):
    """AES-128 cipher of one 16-byte block. trace, if a list, gets the state at the start of every round."""
    if len(block) != 16:
        raise ValueError("AES block must be 16 bytes")
    round_keys = expand_key(key)
    state = [a ^ b for a, b in zip(block, round_keys[0])]
    for round_number in range(1, 11):
        if trace is not None:
            trace.append(bytes(state))
        state = [SBOX[b] for b in state]
        state = _shift_rows(state)
        if round_number != 10:
            state = _mix_columns(state)
        state = [a ^ b for a, b in zip(state, round_keys[round_number])]
    return bytes(state)


def encrypt_int(key, block):
    """AES-128 on 128-bit integers, byte b0 in bits 127:120."""
    return int.from_bytes(encrypt_block(key.to_bytes(16, "big"), block.to_bytes(16, "big")), "big")
