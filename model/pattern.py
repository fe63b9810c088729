# ===========================================================================
# pattern.py : procedural record fill shared with the testbench
# ===========================================================================

MASK64 = (1 << 64) - 1


def splitmix64(x):
    z = (x + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def fill_record(seed, index, group, stride, offset, salt=0):
    """Record number index of a filled region, as (key bytes, value).

    Key bytes 0 to 7 hold the seed and bytes 16 to 23 the number
    offset + (index // group) * stride, both most significant byte first, so
    a region is sorted whenever stride is positive. The value hashes the
    seed, the salt and the index, so regions that share keys differ in value.
    """
    number = (offset + (index // group) * stride) & MASK64
    key = seed.to_bytes(8, "big") + bytes(8) + number.to_bytes(8, "big")
    value = splitmix64((seed + (salt << 32) + index) & MASK64)
    return key, value


def hashed_record(seed, index, group, stride, offset, salt=0, flip=False):
    """Record number index of a hashed region, as (key bytes, value).

    Every key byte comes from a hash of the seed and the number
    offset + (index // group) * stride, three 64-bit words most significant
    byte first, so every key bit takes both values over a few regions.
    flip inverts every key bit. Records of one number share their key, and
    the value is that of fill_record.
    """
    number = (offset + (index // group) * stride) & MASK64
    words = [splitmix64((seed + (part << 56) + number) & MASK64) for part in range(3)]
    key = b"".join(word.to_bytes(8, "big") for word in words)
    if flip:
        key = bytes(byte ^ 0xFF for byte in key)
    value = splitmix64((seed + (salt << 32) + index) & MASK64)
    return key, value
