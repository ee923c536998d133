#!/usr/bin/env python3
"""Bit-exact reference model of falconet-tex, from request to FP16 result."""

import argparse
import functools
import random
import sys
from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
ID_VALUE = 0x46540001
SLICES = 8
LANES = 16


# L2 tile content

def mix64(value):
    z = (value + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def tile_beat(address, beat, generation=0):
    """256 bits of beat 0..7 of the tile at a 36-bit L2 address.

    A new generation stands for new texture data written behind the same texture ID.
    """
    data = 0
    for word in range(4):
        data |= mix64((generation << 41) | (address << 5) | (beat << 2) | word) << (64 * word)
    return data


def tile_block(address, index, generation=0):
    """Compressed block 0..15 of a tile: beat b holds blocks 2b and 2b+1."""
    return (tile_beat(address, index >> 1, generation) >> (128 * (index & 1))) & ((1 << 128) - 1)


# Block decompression

def decompress(block):
    """16 texels, index {ty[1:0], tx[1:0]}, each a list of eight signed latents."""
    texels = []
    for texel in range(16):
        weight = (block >> (64 + 4 * texel)) & 15
        latents = []
        for channel in range(8):
            e0 = ((block >> (4 * channel)) & 15) * 17
            e1 = ((block >> (32 + 4 * channel)) & 15) * 17
            value = ((e0 << 4) + (e1 - e0) * weight + 8) >> 4
            latents.append(value - 128)
        texels.append(latents)
    return texels


def texel_word(latents):
    return sum((latent & 255) << (8 * channel) for channel, latent in enumerate(latents))


@functools.lru_cache(maxsize=1 << 16)
def block_texels(address, index, generation=0):
    return tuple(tuple(texel) for texel in decompress(tile_block(address, index, generation)))


def tile_address(tex_id, mip, x, y):
    return (tex_id << 20) | (mip << 16) | (((y >> 4) & 255) << 8) | ((x >> 4) & 255)


def texel_latents(tex_id, mip, x, y, generation=0):
    index = (((y >> 2) & 3) << 2) | ((x >> 2) & 3)
    return list(block_texels(tile_address(tex_id, mip, x, y), index, generation)[((y & 3) << 2) | (x & 3)])


# Footprint

@dataclass
class Tap:
    present: bool
    mip: int
    x: int
    y: int
    weight: int

    @property
    def bank(self):
        return ((self.mip & 1) << 2) | ((self.y & 1) << 1) | (self.x & 1)

    @property
    def texel(self):
        return ((self.y & 3) << 2) | (self.x & 3)

    def block_tag(self, tex_id):
        block = (((self.y >> 2) & 3) << 2) | ((self.x >> 2) & 3)
        return (tile_address(tex_id, self.mip, self.x, self.y) << 4) | block


@dataclass
class Footprint:
    m0: int
    frac: int
    taps: list
    blocks: list = field(default_factory=list)
    tap_block: list = field(default_factory=list)


def axis(coordinate, size_log2):
    """Texel pair and fraction along one axis of a mip with 2**size_log2 texels."""
    scaled = coordinate >> (24 - size_log2)
    shifted = scaled - 128
    first = (shifted >> 8) & ((1 << size_log2) - 1)
    return first, (first + 1) & ((1 << size_log2) - 1), shifted & 255


def footprint(tex_id, mips, log2_h, log2_w, lod, v, u):
    count = max(mips, 1)
    level, fraction = lod >> 8, lod & 255
    if count == 1:
        m0, frac = 0, 0
    elif level >= count - 1:
        m0, frac = count - 2, 256
    else:
        m0, frac = level, fraction

    taps = []
    for tap in range(8):
        side, dy, dx = tap >> 2, (tap >> 1) & 1, tap & 1
        mip = m0 + side
        if side == 1 and count == 1:
            taps.append(Tap(False, mip, 0, 0, 0))
            continue
        x0, x1, fx = axis(u, max(log2_w - mip, 0))
        y0, y1, fy = axis(v, max(log2_h - mip, 0))
        ax = (256 - fx, fx)[dx]
        ay = (256 - fy, fy)[dy]
        az = (256 - frac, frac)[side]
        taps.append(Tap(True, mip, (x0, x1)[dx], (y0, y1)[dy], min(255, (ax * ay * az) >> 16)))

    result = Footprint(m0, frac, taps)
    for tap in taps:
        if not tap.present:
            result.tap_block.append(0)
            continue
        tag = tap.block_tag(tex_id)
        if tag not in result.blocks:
            result.blocks.append(tag)
        result.tap_block.append(result.blocks.index(tag))
    return result


# Arithmetic

def sat8(value):
    return max(-128, min(127, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fp16(output):
    """FP16 bits of output * 2**-7 for output in -128..127 (exact)."""
    if output == 0:
        return 0
    sign = 0x8000 if output < 0 else 0
    magnitude = abs(output)
    power = magnitude.bit_length() - 1
    mantissa = (magnitude << (10 - power)) & 0x3FF
    return sign | ((power + 8) << 10) | mantissa


@dataclass
class Weights:
    w1: list = field(default_factory=lambda: [[0] * 8 for _ in range(8)])
    b1: list = field(default_factory=lambda: [0] * 8)
    w2: list = field(default_factory=lambda: [[0] * 8 for _ in range(4)])
    b2: list = field(default_factory=lambda: [0] * 4)
    shift_f: int = 8
    shift_1: int = 0
    shift_2: int = 0

    @classmethod
    def random(cls, generator):
        weights = cls()
        weights.w1 = [[generator.randint(-128, 127) for _ in range(8)] for _ in range(8)]
        weights.w2 = [[generator.randint(-128, 127) for _ in range(8)] for _ in range(4)]
        weights.b1 = [generator.randint(-2048, 2047) for _ in range(8)]
        weights.b2 = [generator.randint(-2048, 2047) for _ in range(4)]
        weights.shift_f = generator.randint(7, 9)
        weights.shift_1 = generator.randint(7, 9)
        weights.shift_2 = generator.randint(6, 8)
        return weights

    def registers(self):
        """(ring address, data) writes that load these weights."""
        writes = []
        for j in range(8):
            for half in range(2):
                data = sum((self.w1[j][4 * half + b] & 255) << (8 * b) for b in range(4))
                writes.append((0x0100 + 2 * j + half, data))
        for k in range(4):
            for half in range(2):
                data = sum((self.w2[k][4 * half + b] & 255) << (8 * b) for b in range(4))
                writes.append((0x0110 + 2 * k + half, data))
        for pair in range(4):
            writes.append((0x0118 + pair, (self.b1[2 * pair] & 0xFFFF) | ((self.b1[2 * pair + 1] & 0xFFFF) << 16)))
        for pair in range(2):
            writes.append((0x011C + pair, (self.b2[2 * pair] & 0xFFFF) | ((self.b2[2 * pair + 1] & 0xFFFF) << 16)))
        writes.append((0x011E, (self.shift_2 << 8) | (self.shift_1 << 4) | self.shift_f))
        return writes

    @classmethod
    def from_registers(cls, writes):
        weights = cls()
        for address, data in writes:
            offset = address - 0x0100
            if 0x00 <= offset < 0x10:
                for b in range(4):
                    weights.w1[offset >> 1][4 * (offset & 1) + b] = to_signed(data >> (8 * b), 8)
            elif 0x10 <= offset < 0x18:
                for b in range(4):
                    weights.w2[(offset - 0x10) >> 1][4 * (offset & 1) + b] = to_signed(data >> (8 * b), 8)
            elif 0x18 <= offset < 0x1C:
                weights.b1[2 * (offset - 0x18)] = to_signed(data, 16)
                weights.b1[2 * (offset - 0x18) + 1] = to_signed(data >> 16, 16)
            elif 0x1C <= offset < 0x1E:
                weights.b2[2 * (offset - 0x1C)] = to_signed(data, 16)
                weights.b2[2 * (offset - 0x1C) + 1] = to_signed(data >> 16, 16)
            elif offset == 0x1E:
                weights.shift_f, weights.shift_1, weights.shift_2 = data & 15, (data >> 4) & 15, (data >> 8) & 15
        return weights

    def packed(self):
        """Hex text of every weight, the form the testbench prints."""
        text = "".join(f"{value & 255:02x}" for row in self.w1 for value in row)
        text += "".join(f"{value & 255:02x}" for row in self.w2 for value in row)
        text += "".join(f"{value & 0xFFFF:04x}" for value in self.b1 + self.b2)
        return text + f"{self.shift_f:x}{self.shift_1:x}{self.shift_2:x}"

    @classmethod
    def unpacked(cls, text):
        if len(text) != 243:
            raise ValueError(f"weights need 243 hex digits, not {len(text)}")
        values = [int(text[2 * index:2 * index + 2], 16) for index in range(96)]
        weights = cls()
        weights.w1 = [[to_signed(values[8 * j + i], 8) for i in range(8)] for j in range(8)]
        weights.w2 = [[to_signed(values[64 + 8 * k + i], 8) for i in range(8)] for k in range(4)]
        biases = [to_signed(int(text[192 + 4 * index:196 + 4 * index], 16), 16) for index in range(12)]
        weights.b1, weights.b2 = biases[:8], biases[8:]
        weights.shift_f, weights.shift_1, weights.shift_2 = (int(digit, 16) for digit in text[240:243])
        return weights


def filter_taps(taps, latents, shift_f):
    outputs = []
    for channel in range(8):
        total = sum(tap.weight * texel[channel] for tap, texel in zip(taps, latents) if tap.present)
        outputs.append(sat8(total >> shift_f))
    return outputs


def perceptron(filtered, weights):
    hidden = []
    for j in range(8):
        total = weights.b1[j] + sum(weights.w1[j][i] * filtered[i] for i in range(8))
        hidden.append(max(0, sat8(total >> weights.shift_1)))
    outputs = []
    for k in range(4):
        total = weights.b2[k] + sum(weights.w2[k][i] * hidden[i] for i in range(8))
        outputs.append(sat8(total >> weights.shift_2))
    return hidden, outputs


# Descriptor table and the whole function

@dataclass
class Descriptor:
    valid: bool
    mips: int
    log2_h: int
    log2_w: int
    tex_id: int

    @classmethod
    def from_register(cls, data):
        return cls(bool((data >> 28) & 1), (data >> 24) & 15, (data >> 20) & 15, (data >> 16) & 15, data & 0xFFFF)

    def register(self):
        return (int(self.valid) << 28) | (self.mips << 24) | (self.log2_h << 20) | (self.log2_w << 16) | self.tex_id


def lookup(table, tex_id):
    """The lowest valid entry holding the ID, or None."""
    return next((entry for entry in table if entry.valid and entry.tex_id == tex_id), None)


def split_request(request):
    return request >> 80, (request >> 64) & 0xFFFF, (request >> 32) & MASK32, request & MASK32


def pixel(tex_id, mips, log2_h, log2_w, lod, v, u, weights, generation=0):
    """Result word of one sample of a known texture."""
    spread = footprint(tex_id, mips, log2_h, log2_w, lod, v, u)
    latents = [texel_latents(tex_id, tap.mip, tap.x, tap.y, generation) if tap.present else [0] * 8
               for tap in spread.taps]
    filtered = filter_taps(spread.taps, latents, weights.shift_f)
    _, outputs = perceptron(filtered, weights)
    return sum(fp16(value) << (16 * k) for k, value in enumerate(outputs))


def sample(request, table, weights, generation=0):
    """Result word of a 96-bit request; zero for an unknown texture ID."""
    tex_id, lod, v, u = split_request(request)
    entry = lookup(table, tex_id)
    if entry is None:
        return 0
    return pixel(tex_id, entry.mips, entry.log2_h, entry.log2_w, lod, v, u, weights, generation)


def adaptive_shares(counts, floor):
    """Shares in 1/256 of the L2 rate after an epoch, or None to keep the previous ones."""
    powers = []
    for count in counts:
        square, root = min(count, 255) ** 2, 0
        while (root + 1) ** 3 <= square:
            root += 1
        powers.append(root)
    total = sum(powers)
    if total == 0:
        return None
    return [floor + ((256 - 8 * floor) * power) // total for power in powers]


# Self-test

def self_test(count, seed):
    generator = random.Random(seed)
    failures = []

    def expect(condition, text):
        if not condition:
            failures.append(text)

    # FP16 of o * 2^-7
    for output, bits in ((0, 0x0000), (1, 0x2000), (-1, 0xA000), (64, 0x3800), (127, 0x3BF0), (-128, 0xBC00), (3, 0x2600)):
        expect(fp16(output) == bits, f"fp16({output}) is {fp16(output):04x}, not {bits:04x}")

    # Decompression end points
    block = (0xF << 32) | (0xF << 64)
    texels = decompress(block)
    expect(texels[0][0] == 239 - 128 and texels[1][0] == -128, f"decompress gives {texels[0][0]}, {texels[1][0]}")
    texels = decompress(0xF | (0xF << 64))
    expect(texels[0][0] == 16 - 128, f"descending end points give {texels[0][0]}")
    expect(texel_word([1, -1, 0, 0, 0, 0, 0, -128]) == 0x8000_0000_0000_FF01, "texel word packing")

    # Tile content is a function of address and beat only
    expect(tile_beat(0x123456789, 3) == tile_beat(0x123456789, 3) != tile_beat(0x123456789, 4), "tile hash")
    expect(tile_block(5, 7) == tile_beat(5, 3) >> 128, "block 7 is the high half of beat 3")
    expect(tile_beat(5, 3, 0) == tile_beat(5, 3) != tile_beat(5, 3, 1), "a new generation changes the tile")
    expect(tile_beat(0x123456789, 6) & MASK64 == mix64((0x123456789 << 5) | (6 << 2)), "word 0 of a beat")

    # Weights round trip through the register map and the printed form
    weights = Weights.random(generator)
    expect(Weights.from_registers(weights.registers()) == weights, "weights register round trip")
    expect(Weights.unpacked(weights.packed()) == weights, "weights text round trip")

    # 256x64 texture: mip 6 is 4x1, mip 8 is 1x1
    last = footprint(7, 9, 6, 8, 0x0680, 0x9000_0000, 0x3000_0000)
    expect(last.m0 == 6 and last.frac == 128, "LOD 6.5 on a 9-mip texture")
    expect(all(tap.y == 0 for tap in last.taps), "a one-texel axis puts both taps on row 0")
    expect(len({tap.bank for tap in last.taps}) == 4, "4x1 and 2x1 mips use four banks")
    for lod in (0x0800, 0x0880, 0x0900, 0x4000, 0xFFFF):
        clamped = footprint(7, 9, 6, 8, lod, 0x9000_0000, 0x3000_0000)
        expect(clamped.m0 == 7 and clamped.frac == 256, f"LOD {lod:04x} clamps to mips 7 and 8")
        expect(all(tap.weight == 0 for tap in clamped.taps[:4]), f"LOD {lod:04x} leaves no weight on mip 7")
        expect(all(tap.x == 0 and tap.y == 0 for tap in clamped.taps[4:]), "mip 8 is one texel")

    # One-mip texture (and mips 0, read as 1)
    for mips in (0, 1):
        single = footprint(9, mips, 5, 6, 0x0340, 0x1234_5678, 0x8765_4321)
        expect(single.m0 == 0 and [tap.present for tap in single.taps] == [True] * 4 + [False] * 4, "one-mip footprint")
        expect(sum(tap.weight for tap in single.taps) in range(252, 257), "one-mip weights sum to about 256")

    # Hand-checked texel coordinates: u = 0 wraps to the last texel on a 16-wide mip
    wrapped = footprint(1, 2, 4, 4, 0, 0, 0)
    expect((wrapped.taps[0].x, wrapped.taps[1].x, wrapped.taps[0].weight) == (15, 0, 64), "wrap at u = 0")

    # Random footprints: weights, banks and block list
    for _ in range(count):
        log2_w, log2_h = generator.randint(0, 12), generator.randint(0, 12)
        mips = generator.randint(0, 13)
        lod = generator.getrandbits(16) if generator.random() < 0.5 else generator.randint(0, 14 << 8)
        u, v = generator.getrandbits(32), generator.getrandbits(32)
        spread = footprint(3, mips, log2_h, log2_w, lod, v, u)
        total = sum(tap.weight for tap in spread.taps)
        expect(248 <= total <= 256, f"weights sum to {total}")
        expect(1 <= len(spread.blocks) <= 8, "block count")
        present = [tap for tap in spread.taps if tap.present]
        for first in present:
            for second in present:
                if first.bank == second.bank:
                    expect((first.mip, first.x, first.y) == (second.mip, second.x, second.y),
                           f"two texels on bank {first.bank}: w{log2_w} h{log2_h} mips{mips} lod{lod:04x}")
        expect(all(tap.mip < max(mips, 1) for tap in present), "a tap on a mip that does not exist")

    # Whole function: an identity perceptron passes the filter output through
    identity = Weights(shift_f=8, shift_1=6, shift_2=6)
    for index in range(8):
        identity.w1[index][index] = 64
    for index in range(4):
        identity.w2[index][index] = 64
    table = [Descriptor(True, 1, 0, 0, 0x0042), Descriptor(True, 3, 4, 4, 0x0042), Descriptor(False, 1, 0, 0, 0x0099)]
    request = (0x0042 << 80) | (0x0000 << 64) | (0x8000_0000 << 32) | 0x8000_0000
    latents = texel_latents(0x42, 0, 0, 0)
    expected = sum(fp16(max(0, sat8((255 * latents[k]) >> 8))) << (16 * k) for k in range(4))
    expect(sample(request, table, identity) == expected, "identity perceptron on a 1x1 texture")
    expect(sample((0x0099 << 80) | 5, table, identity) == 0, "an invalid entry gives zero")
    expect(sample((0x0043 << 80) | 5, table, identity) == 0, "an unknown ID gives zero")

    # Adaptive shares
    expect(adaptive_shares([0] * 8, 8) is None, "an idle epoch keeps the shares")
    shares = adaptive_shares([8, 0, 0, 0, 0, 0, 0, 0], 8)
    expect(shares == [200, 8, 8, 8, 8, 8, 8, 8], f"one busy slice gets {shares}")
    shares = adaptive_shares([27, 8, 8, 8, 8, 8, 8, 8], 8)
    expect(shares[0] == 8 + 192 * 9 // 37 and shares[1] == 8 + 192 * 4 // 37, f"shares {shares}")

    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=20000, help="random footprints in the self-test")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--request", help="96-bit request in hex; prints its result with the descriptor given")
    parser.add_argument("--descriptor", help="DESC register value in hex")
    parser.add_argument("--weights", help="weights as 243 hex digits (default: reset values)")
    parser.add_argument("--generation", type=int, default=0, help="generation of the texture data behind the ID")
    arguments = parser.parse_args()

    if arguments.request:
        table = [Descriptor.from_register(int(arguments.descriptor or "0", 16))]
        weights = Weights.unpacked(arguments.weights) if arguments.weights else Weights()
        print(f"{sample(int(arguments.request, 16), table, weights, arguments.generation):016x}")
        return 0

    failures = self_test(arguments.count, arguments.seed)
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    print(f"self-test: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
