MASK128 = (1 << 128) - 1
REDUCTION = 0xE1 << 120


def multiply(x, y):
    """Product in GF(2^128) with the bit order of GCM (bit 0 of the field element is bit 127 here)."""
    product = 0
    v = y
    for i in range(127, -1, -1):
        if (x >> i) & 1:
            product ^= v
        if v & 1:
            v = (v >> 1) ^ REDUCTION
        else:
            v >>= 1
    return product


def ghash(h, blocks):
    y = 0
    for block in blocks:
        y = multiply(y ^ block, h)
    return y


def blocks_of(data):
    """Split bytes into 128-bit blocks, zero padding the last one."""
    padded = data + bytes(-len(data) % 16)
    return [int.from_bytes(padded[i:i + 16], "big") for i in range(0, len(padded), 16)]
