# =============================================================================
# gen_cases.py
# Test vectors for the testbench, from the model
# =============================================================================
"""Write the testbench's vector files.

    python3 model/gen_cases.py [--seed N] [OUTPUT_FOLDER]

Every file holds 512-bit words for $readmemh. The first word is the
number of records, and each record is three words.

encode.hex, one accepted block each:
    word 0  block data
    word 1  [63:0] mask, [79:64] tags, [83:80] code (7 raw), [85:84] mode
    word 2  data written on the channel

tagline.hex, one raw block's tag update each:
    word 0  tag line before
    word 1  [63:0] mask, [79:64] tags, [84:80] block within the line
    word 2  tag line after
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wbu_model as m  # noqa: E402

DEFAULT_SEED = 1


# -----------------------------------------------------------------------------
# Block makers
# -----------------------------------------------------------------------------

def block_from_words(values, size):
    block = []
    for value in values:
        block += m.int_to_bytes(value % (1 << (8 * size)), size)
    return block


def base_delta_block(rng, base_size, delta_size, edge=None, place=None, base=None):
    """A block of base-size words within delta_size of word 0.

    edge, when given, is the delta of word place.
    """
    count = m.BLOCK_BYTES // base_size
    limit = 1 << (8 * delta_size - 1)
    if base is None:
        base = rng.randrange(1 << (8 * base_size))
    values = [base]
    for k in range(1, count):
        values.append(base + rng.randrange(-limit, limit))
    if edge is not None:
        values[place] = base + edge
    return block_from_words(values, base_size)


def random_mask(rng):
    kind = rng.randrange(5)
    if kind == 0:
        return m.FULL_MASK & ~(1 << rng.randrange(64))
    if kind == 1:
        return (0xFFFF << (16 * rng.randrange(4))) & m.FULL_MASK
    if kind == 2:
        return 1 << rng.randrange(64)
    return rng.randrange(1 << 64)


# -----------------------------------------------------------------------------
# Encoder cases
# -----------------------------------------------------------------------------

def encoder_blocks(rng):
    full = m.FULL_MASK
    cases = []

    # zero and repeat
    cases.append(([0] * 64, full))
    cases.append(([0] * 64, full & ~(1 << 63)))
    cases.append(([0] * 64, 0))
    for _ in range(4):
        cases.append((m.int_to_bytes(rng.randrange(1, 1 << 64), 8) * 8, full))
    cases.append((m.int_to_bytes(0xFFFFFFFFFFFFFFFF, 8) * 8, full))
    almost = m.int_to_bytes(0x1111222233334444, 8) * 8
    almost[63] ^= 1
    cases.append((almost, full))

    # base-delta: random fits and the edges of each delta width
    for code, (base_size, delta_size) in m.BASE_DELTA.items():
        limit = 1 << (8 * delta_size - 1)
        for _ in range(6):
            cases.append((base_delta_block(rng, base_size, delta_size), full))
        count = m.BLOCK_BYTES // base_size
        for edge in (limit - 1, -limit, limit, -limit - 1):
            place = rng.randrange(1, count)
            cases.append((base_delta_block(rng, base_size, delta_size, edge, place), full))
        top = 1 << (8 * base_size)
        for base in (top - 1, 0, top // 2 - 1, top // 2):
            cases.append((base_delta_block(rng, base_size, delta_size, 1, count - 1, base), full))
            cases.append((base_delta_block(rng, base_size, delta_size, -1, count - 1, base), full))

    # near misses between neighbouring encodings
    for _ in range(6):
        block = base_delta_block(rng, 8, 1)
        block[8 * rng.randrange(1, 8) + 7] ^= 0x40
        cases.append((block, full))
        block = base_delta_block(rng, 4, 2)
        block[4 * rng.randrange(1, 16) + 3] ^= 0x01
        cases.append((block, full))

    # incompressible
    for _ in range(20):
        cases.append(([rng.randrange(256) for _ in range(64)], full))

    # partial writes go raw
    for _ in range(24):
        kind = rng.randrange(3)
        if kind == 0:
            block = base_delta_block(rng, 8, 1)
        elif kind == 1:
            block = [0] * 64
        else:
            block = [rng.randrange(256) for _ in range(64)]
        cases.append((block, random_mask(rng)))
    return cases


def encoder_records(rng):
    records = []
    for block, mask in encoder_blocks(rng):
        tag = rng.randrange(1 << 16)
        mode, code, out, _ = m.encode_block(block, mask, tag)
        side = mask | (tag << 64) | (code << 80) | (mode << 84)
        records.append((m.bytes_to_int(block), side, m.bytes_to_int(out)))
    return records


# -----------------------------------------------------------------------------
# Tag-line cases
# -----------------------------------------------------------------------------

def tagline_records(rng):
    masks = [m.FULL_MASK, 0, 1 << 15, 1 << 16, 1 << 47, 1 << 48, 1 << 63,
             0xFFFF << 16, 0x8001 << 15]
    masks += [random_mask(rng) for _ in range(23)]
    records = []
    for index, mask in enumerate(masks):
        line = rng.randrange(1 << 512)
        block = index % 32 if index < 32 else rng.randrange(32)
        tag = rng.randrange(1 << 16)
        after = m.merge_tags(line, block, mask, tag)
        records.append((line, mask | (tag << 64) | (block << 80), after))
    return records


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def write_records(path, command, records):
    with open(path, "w") as handle:
        handle.write("// generated by %s\n" % command)
        handle.write("%0128x\n" % len(records))
        for record in records:
            for word in record:
                handle.write("%0128x\n" % word)


def main(argv):
    seed = DEFAULT_SEED
    folder = "tests/cases"
    args = list(argv[1:])
    if "--seed" in args:
        place = args.index("--seed")
        seed = int(args[place + 1])
        del args[place:place + 2]
    if args:
        folder = args[0]
    os.makedirs(folder, exist_ok=True)
    command = "python3 model/gen_cases.py --seed %d %s" % (seed, folder)
    rng = random.Random(seed)
    encode = encoder_records(rng)
    tagline = tagline_records(rng)
    write_records(os.path.join(folder, "encode.hex"), command, encode)
    write_records(os.path.join(folder, "tagline.hex"), command, tagline)
    print("%d encoder and %d tag-line records written to %s" % (len(encode), len(tagline), folder))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
