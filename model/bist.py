POLY = 0x100B
SEED = 0xFFFF
PATTERNS = 129
ADDRESSES = 256

# (words, width) of each macro type
MEMORIES = {
    "coefficient 256x64": (256, 64),
    "predictor 64x64": (64, 64),
    "deskew 256x32": (256, 32),
}


def pattern_index(step):
    """Index sent on the 7-bit pattern port for pattern 0..128 of the sequence."""
    return step % 128


def pattern(index, width=64):
    """Thermometer word of a 7-bit pattern index, low `width` bits of the 64-bit word."""
    if index <= 64:
        word = (1 << index) - 1
    else:
        word = ((1 << 64) - 1) & ~((1 << (index - 64)) - 1)
    return word & ((1 << width) - 1)


def fold(word, width):
    folded = 0
    for part in range((width + 15) // 16):
        folded ^= (word >> (16 * part)) & 0xFFFF
    return folded


def misr_step(signature, word, width):
    shifted = (signature << 1) & 0xFFFF
    if signature & 0x8000:
        shifted ^= POLY
    return shifted ^ fold(word, width)


def march_operations():
    """Controller's operations, one a cycle: (is_write, address, pattern index).

    Element 0 writes pattern 0 everywhere. Element s = 1 to 128 reads pattern
    s - 1 and writes pattern s at each address in turn. Element 129 reads
    pattern 128. Addresses always ascend.
    """
    for element in range(PATTERNS + 1):
        for address in range(ADDRESSES):
            if element > 0:
                yield False, address, pattern_index(element - 1)
            if element < PATTERNS:
                yield True, address, pattern_index(element)


def march(words):
    """Operations that reach a memory of `words` words."""
    for is_write, address, index in march_operations():
        if address < words:
            yield is_write, address, index


def run(words, width, stuck=None, alias_bit=None):
    """Signature, fail flag and read count after the whole sequence.

    `stuck` optionally gives (address, bit, value) of one stuck cell, and
    `alias_bit` an address bit stuck at 0 in the decoder, for fault tests.
    """
    memory = [0] * words
    signature = SEED
    fail = False
    reads = 0
    for is_write, address, index in march(words):
        cell = address & ~(1 << alias_bit) if alias_bit is not None else address
        if is_write:
            memory[cell] = pattern(index, width)
            continue
        data = memory[cell]
        if stuck is not None and stuck[0] == cell:
            mask = 1 << stuck[1]
            data = (data | mask) if stuck[2] else (data & ~mask)
        fail |= data != pattern(index, width)
        signature = misr_step(signature, data, width)
        reads += 1
    return signature, fail, reads


def expected_signature(words, width):
    return run(words, width)[0]


if __name__ == "__main__":
    print(f"{sum(1 for _ in march_operations())} operations a group")
    for name, (words, width) in MEMORIES.items():
        signature, _, reads = run(words, width)
        aliased, fail, _ = run(words, width, alias_bit=3)
        print(f"{name}: {reads} reads, 0x{signature:04X}; "
              f"address bit 3 stuck at 0: 0x{aliased:04X}, fail {int(fail)}")
