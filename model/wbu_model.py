# =============================================================================
# wbu_model.py
# Reference model of the writeback unit
# =============================================================================
"""Reference model of the swamphen-wbu writeback unit.

Run ``python3 model/wbu_model.py check`` to exercise the model on its own
(the Reed-Solomon code against random one- and two-byte errors, and the
encoder against hand-made blocks).
"""

import random
import sys

# -----------------------------------------------------------------------------
# Sizes and codes
# -----------------------------------------------------------------------------

BLOCK_BYTES = 64
FULL_MASK = (1 << 64) - 1
ADDR_MASK = (1 << 26) - 1
PAYLOAD_LIMIT = 56

MODE_RAW = 0
MODE_ZERO = 1
MODE_REPEAT = 2
MODE_BASE_DELTA = 3

CODE_ZERO = 0
CODE_REPEAT = 1
CODE_B8D1 = 2
CODE_B4D1 = 3
CODE_B8D2 = 4
CODE_B4D2 = 5
CODE_B8D4 = 6
CODE_RAW = 7

# code: (base bytes, delta bytes), in order of payload size
BASE_DELTA = {
    CODE_B8D1: (8, 1),
    CODE_B4D1: (4, 1),
    CODE_B8D2: (8, 2),
    CODE_B4D2: (4, 2),
    CODE_B8D4: (8, 4),
}

PAYLOAD_BYTES = {
    CODE_ZERO: 0,
    CODE_REPEAT: 8,
    CODE_B8D1: 16,
    CODE_B4D1: 20,
    CODE_B8D2: 24,
    CODE_B4D2: 36,
    CODE_B8D4: 40,
}

CODE_MODE = {
    CODE_ZERO: MODE_ZERO,
    CODE_REPEAT: MODE_REPEAT,
    CODE_B8D1: MODE_BASE_DELTA,
    CODE_B4D1: MODE_BASE_DELTA,
    CODE_B8D2: MODE_BASE_DELTA,
    CODE_B4D2: MODE_BASE_DELTA,
    CODE_B8D4: MODE_BASE_DELTA,
    CODE_RAW: MODE_RAW,
}

# -----------------------------------------------------------------------------
# GF(2^8), polynomial 0x11D
# -----------------------------------------------------------------------------

FIELD_POLY = 0x11D
EXP = [0] * 512
LOG = [0] * 256

_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def gf_pow(a, n):
    if a == 0:
        return 0
    return EXP[(LOG[a] * n) % 255]


def poly_mul(p, q):
    """Multiply polynomials held highest degree first."""
    out = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        for j, b in enumerate(q):
            out[i + j] ^= gf_mul(a, b)
    return out


def poly_eval(p, x):
    """Evaluate a polynomial held highest degree first (Horner)."""
    y = 0
    for coefficient in p:
        y = gf_mul(y, x) ^ coefficient
    return y


# -----------------------------------------------------------------------------
# Reed-Solomon RS(255,251), roots alpha^0 to alpha^3, shortened to 64 bytes
# -----------------------------------------------------------------------------

CHECK_BYTES = 4
MESSAGE_BYTES = BLOCK_BYTES - CHECK_BYTES

GENERATOR = [1]
for _root in range(CHECK_BYTES):
    GENERATOR = poly_mul(GENERATOR, [1, EXP[_root]])


def rs_check_bytes(message):
    """Check bytes of a 60-byte message, byte 0 the highest-degree term.

    Returns four bytes, the first the coefficient of x^3 of
    m(x) x^4 mod g(x).
    """
    assert len(message) == MESSAGE_BYTES
    remainder = list(message) + [0] * CHECK_BYTES
    for i in range(MESSAGE_BYTES):
        factor = remainder[i]
        if factor:
            for j in range(1, len(GENERATOR)):
                remainder[i + j] ^= gf_mul(GENERATOR[j], factor)
    return remainder[MESSAGE_BYTES:]


def rs_encode(message):
    return list(message) + rs_check_bytes(message)


def rs_syndromes(codeword):
    return [poly_eval(codeword, EXP[j]) for j in range(CHECK_BYTES)]


def rs_decode(received):
    """Correct up to two byte errors in a 64-byte codeword.

    Returns (corrected bytes, error positions), or None when the word
    has more errors than the code can correct.
    """
    word = list(received)
    length = len(word)
    syndromes = rs_syndromes(word)
    if not any(syndromes):
        return word, []

    # Berlekamp-Massey, locator held lowest degree first
    locator = [1]
    previous = [1]
    order = 0
    shift = 1
    previous_discrepancy = 1
    for step in range(CHECK_BYTES):
        discrepancy = syndromes[step]
        for i in range(1, order + 1):
            if i < len(locator):
                discrepancy ^= gf_mul(locator[i], syndromes[step - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_div(discrepancy, previous_discrepancy)
        candidate = locator + [0] * max(0, len(previous) + shift - len(locator))
        for i, coefficient in enumerate(previous):
            candidate[i + shift] ^= gf_mul(scale, coefficient)
        if 2 * order <= step:
            previous = locator
            order = step + 1 - order
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    if len(locator) - 1 != order or order > CHECK_BYTES // 2:
        return None

    # Chien search over the shortened positions
    positions = []
    for index in range(length):
        degree = length - 1 - index
        inverse = EXP[(255 - degree) % 255]
        value = 0
        for i, coefficient in enumerate(locator):
            value ^= gf_mul(coefficient, gf_pow(inverse, i))
        if value == 0:
            positions.append(index)
    if len(positions) != order:
        return None

    # Forney, first consecutive root alpha^0
    evaluator = [0] * CHECK_BYTES
    for i, syndrome in enumerate(syndromes):
        for j, coefficient in enumerate(locator):
            if i + j < CHECK_BYTES:
                evaluator[i + j] ^= gf_mul(syndrome, coefficient)
    for index in positions:
        degree = length - 1 - index
        locator_x = EXP[degree % 255]
        inverse = EXP[(255 - degree) % 255]
        numerator = 0
        for i, coefficient in enumerate(evaluator):
            numerator ^= gf_mul(coefficient, gf_pow(inverse, i))
        derivative = 0
        for i in range(1, len(locator), 2):
            derivative ^= gf_mul(locator[i], gf_pow(inverse, i - 1))
        if derivative == 0:
            return None
        word[index] ^= gf_mul(locator_x, gf_div(numerator, derivative))
    if any(rs_syndromes(word)):
        return None
    return word, positions


# -----------------------------------------------------------------------------
# Blocks as byte lists and integers
# -----------------------------------------------------------------------------

def bytes_to_int(block):
    """Little-endian: byte i holds bits 8i+7 to 8i."""
    value = 0
    for i, byte in enumerate(block):
        value |= byte << (8 * i)
    return value


def int_to_bytes(value, count=BLOCK_BYTES):
    return [(value >> (8 * i)) & 0xFF for i in range(count)]


def words(block, size):
    count = BLOCK_BYTES // size
    return [bytes_to_int(block[size * k:size * (k + 1)]) for k in range(count)]


def fits_signed(value, size):
    limit = 1 << (8 * size - 1)
    return -limit <= value < limit


# -----------------------------------------------------------------------------
# Fit detection and packing
# -----------------------------------------------------------------------------

def signed(value, size):
    top = 1 << (8 * size)
    return value - top if value >= top // 2 else value


def base_delta_payload(block, base_size, delta_size):
    values = words(block, base_size)
    modulus = 1 << (8 * base_size)
    base = values[0]
    payload = int_to_bytes(base, base_size)
    for value in values:
        delta = signed((value - base) % modulus, base_size)
        if not fits_signed(delta, delta_size):
            return None
        payload += int_to_bytes(delta % (1 << (8 * delta_size)), delta_size)
    return payload


def choose_encoding(block, mask=FULL_MASK):
    """Smallest encoding of a block, with its payload, or (CODE_RAW, None)."""
    if mask != FULL_MASK:
        return CODE_RAW, None
    if not any(block):
        return CODE_ZERO, []
    values = words(block, 8)
    if all(value == values[0] for value in values):
        return CODE_REPEAT, int_to_bytes(values[0], 8)
    for code, (base_size, delta_size) in BASE_DELTA.items():
        payload = base_delta_payload(block, base_size, delta_size)
        if payload is not None:
            assert len(payload) == PAYLOAD_BYTES[code] <= PAYLOAD_LIMIT
            return code, payload
    return CODE_RAW, None


def pack(code, payload, tag):
    message = [code, 0, tag & 0xFF, (tag >> 8) & 0xFF]
    message += payload
    message += [0] * (MESSAGE_BYTES - len(message))
    return rs_encode(message)


def unpack(packed):
    """Block and tag of a packed block; the inverse of pack."""
    code = packed[0]
    tag = packed[2] | (packed[3] << 8)
    payload = packed[4:MESSAGE_BYTES]
    if code == CODE_ZERO:
        return [0] * BLOCK_BYTES, tag
    if code == CODE_REPEAT:
        return payload[:8] * 8, tag
    base_size, delta_size = BASE_DELTA[code]
    base = bytes_to_int(payload[:base_size])
    modulus = 1 << (8 * base_size)
    block = []
    offset = base_size
    for _ in range(BLOCK_BYTES // base_size):
        delta = signed(bytes_to_int(payload[offset:offset + delta_size]), delta_size)
        offset += delta_size
        block += int_to_bytes((base + delta) % modulus, base_size)
    return block, tag


def encode_block(block, mask, tag):
    """What the unit writes on the channel for one accepted block.

    Returns (mode, code, channel data bytes, channel mask).
    """
    code, payload = choose_encoding(block, mask)
    if code == CODE_RAW:
        return MODE_RAW, CODE_RAW, list(block), mask
    return CODE_MODE[code], code, pack(code, payload, tag), FULL_MASK


# -----------------------------------------------------------------------------
# Tag region
# -----------------------------------------------------------------------------

def line_address(tag_base, addr):
    return (tag_base + (addr >> 5)) & ADDR_MASK


def granules_written(mask):
    """Granule g is written where the mask sets a byte of 16g to 16g+15."""
    return [bool((mask >> (16 * g)) & 0xFFFF) for g in range(4)]


def merge_tags(line, addr, mask, tag):
    """Tag line after one raw block's update."""
    block = addr & 31
    for g, written in enumerate(granules_written(mask)):
        if written:
            shift = 16 * block + 4 * g
            line &= ~(0xF << shift)
            line |= ((tag >> (4 * g)) & 0xF) << shift
    return line


# -----------------------------------------------------------------------------
# Mode metadata
# -----------------------------------------------------------------------------

def metadata_key(slice_index, addr):
    return (slice_index << 21) | ((addr >> 5) & 0x1FFFFF)


def metadata_bank(slice_index, addr):
    return ((addr >> 5) & 3) ^ slice_index


def metadata_index(addr):
    return (addr >> 7) & 0xFF


def metadata_tag(slice_index, addr):
    return (slice_index << 11) | ((addr >> 15) & 0x7FF)


def set_mode(line, addr, mode):
    shift = 2 * (addr & 31)
    return (line & ~(3 << shift)) | (mode << shift)


def get_mode(line, addr):
    return (line >> (2 * (addr & 31))) & 3


def mode_message(line_number, written, modes):
    """md_data: modes[63:0], written mask[31:0], line[20:0]."""
    return (modes << 53) | (written << 21) | (line_number & 0x1FFFFF)


# -----------------------------------------------------------------------------
# Fabric packets
# -----------------------------------------------------------------------------

PACKET_FILL_REQUEST = 1
PACKET_EVICTION = 2
PACKET_FLUSH_DONE = 3
PACKET_FILL = 1
PACKET_CONFIG = 2

REGISTER_TAG_BASE = 0
REGISTER_ENABLES = 1
REGISTER_FLUSH = 2


def header(kind, bank=0, buffer=0, epoch=0, key=0):
    return (kind & 0xF) | ((bank & 3) << 4) | ((buffer & 1) << 6) \
        | ((epoch & 0xF) << 7) | ((key & 0x7FFFFF) << 11)


def config_header(register):
    return PACKET_CONFIG | ((register & 0xF) << 4)


def parse_header(beat):
    return {
        "type": beat & 0xF,
        "bank": (beat >> 4) & 3,
        "buffer": (beat >> 6) & 1,
        "epoch": (beat >> 7) & 0xF,
        "key": (beat >> 11) & 0x7FFFFF,
        "spare": beat >> 34,
    }


# -----------------------------------------------------------------------------
# Whole-unit expectation
# -----------------------------------------------------------------------------

class Unit:
    """Architectural state seen at the ports after traffic has settled.

    Channel memory starts with a pattern chosen by the caller, and the
    fabric's metadata memory starts all raw.
    """

    def __init__(self, initial=None):
        self.initial = initial or (lambda slice_index, addr: 0)
        self.tag_base = 0
        self.channel = [dict() for _ in range(4)]
        self.metadata = {}

    def read(self, slice_index, addr):
        memory = self.channel[slice_index]
        if addr not in memory:
            memory[addr] = self.initial(slice_index, addr)
        return memory[addr]

    def write(self, slice_index, addr, data, mask):
        old = self.read(slice_index, addr)
        for i in range(BLOCK_BYTES):
            if (mask >> i) & 1:
                old &= ~(0xFF << (8 * i))
                old |= data & (0xFF << (8 * i))
        self.channel[slice_index][addr] = old

    def accept(self, slice_index, addr, block, mask, tag):
        mode, code, out, out_mask = encode_block(block, mask, tag)
        self.write(slice_index, addr, bytes_to_int(out), out_mask)
        if mode == MODE_RAW and mask:
            line = line_address(self.tag_base, addr)
            value = self.read(slice_index, line)
            self.channel[slice_index][line] = merge_tags(value, addr, mask, tag)
        key = metadata_key(slice_index, addr)
        self.metadata[key] = set_mode(self.metadata.get(key, 0), addr, mode)
        return mode, code, out, out_mask


# -----------------------------------------------------------------------------
# Self-check
# -----------------------------------------------------------------------------

def check_rs(rng, cases):
    for _ in range(cases):
        message = [rng.randrange(256) for _ in range(MESSAGE_BYTES)]
        codeword = rs_encode(message)
        assert not any(rs_syndromes(codeword)), "codeword not a multiple of g(x)"
        errors = rng.choice((1, 2))
        damaged = list(codeword)
        places = rng.sample(range(BLOCK_BYTES), errors)
        for place in places:
            damaged[place] ^= rng.randrange(1, 256)
        result = rs_decode(damaged)
        assert result is not None, "uncorrected error at %s" % places
        assert result[0] == codeword, "miscorrected error at %s" % places
        assert sorted(result[1]) == sorted(places)


def check_encoder(rng, cases):
    tag = 0xA5C3
    zero = [0] * BLOCK_BYTES
    assert encode_block(zero, FULL_MASK, tag)[:2] == (MODE_ZERO, CODE_ZERO)
    assert encode_block(zero, FULL_MASK - 1, tag)[:2] == (MODE_RAW, CODE_RAW)
    repeat = int_to_bytes(0x0123456789ABCDEF, 8) * 8
    assert encode_block(repeat, FULL_MASK, tag)[:2] == (MODE_REPEAT, CODE_REPEAT)
    for code, (base_size, delta_size) in BASE_DELTA.items():
        base = 0x8000_0000_0000_0000 if base_size == 8 else 0x8000_0000
        limit = 1 << (8 * delta_size - 1)
        for edge, expect_fit in ((limit - 1, True), (-limit, True), (limit, False)):
            block = []
            for k in range(BLOCK_BYTES // base_size):
                value = base + (edge if k == 3 else k)
                block += int_to_bytes(value % (1 << (8 * base_size)), base_size)
            got = choose_encoding(block)[0]
            if expect_fit:
                assert got <= code, "code %d edge %d gave %d" % (code, edge, got)
            else:
                assert got > code, "code %d edge %d gave %d" % (code, edge, got)
    for _ in range(cases):
        block = [rng.randrange(256) for _ in range(BLOCK_BYTES)]
        mode, code, out, out_mask = encode_block(block, FULL_MASK, tag)
        if code != CODE_RAW:
            assert unpack(out) == (block, tag)
    for code, (base_size, delta_size) in BASE_DELTA.items():
        for _ in range(cases // 8):
            base = rng.randrange(1 << (8 * base_size))
            limit = 1 << (8 * delta_size - 1)
            block = int_to_bytes(base, base_size)
            for _ in range(BLOCK_BYTES // base_size - 1):
                value = (base + rng.randrange(-limit, limit)) % (1 << (8 * base_size))
                block += int_to_bytes(value, base_size)
            mode, got, out, _ = encode_block(block, FULL_MASK, tag)
            assert got <= code
            assert unpack(out) == (block, tag)
            assert not any(rs_syndromes(out))


def check_tags():
    line = 0
    line = merge_tags(line, 5, FULL_MASK, 0x4321)
    assert (line >> 80) & 0xFFFF == 0x4321
    line = merge_tags(line, 5, 1 << 20, 0xFFFF)
    assert (line >> 80) & 0xFFFF == 0x43F1
    line = merge_tags(line, 5, 0, 0xFFFF)
    assert (line >> 80) & 0xFFFF == 0x43F1


def main(argv):
    if len(argv) < 2 or argv[1] != "check":
        print("usage: wbu_model.py check [--cases N] [--seed N]")
        return 2
    cases = 2000
    seed = 1
    if "--cases" in argv:
        cases = int(argv[argv.index("--cases") + 1])
    if "--seed" in argv:
        seed = int(argv[argv.index("--seed") + 1])
    rng = random.Random(seed)
    check_rs(rng, cases)
    check_encoder(rng, cases)
    check_tags()
    print("model check passed: %d Reed-Solomon cases with one or two byte errors corrected" % cases)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
