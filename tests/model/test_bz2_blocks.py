# Decoder against blocks of the bz2 module

import bz2
import random

import numpy as np
import pytest

from bsd_model import decode_chunk
from bsd_source import english_text, log_text, record_text

BLOCK_MAGIC = 0x314159265359
END_MAGIC = 0x177245385090


class Bits:
    def __init__(self, data, position=0):
        self.value = int.from_bytes(data, "big")
        self.total = len(data) * 8
        self.position = position

    def peek(self, position, count):
        return (self.value >> (self.total - position - count)) & ((1 << count) - 1)

    def read(self, count):
        value = self.peek(self.position, count)
        self.position += count
        return value


def realign(bits, first, last):
    """Bits [first, last) of the stream as bytes, MSB first, zero padded."""
    count = last - first
    value = bits.peek(first, count) << (-count % 8)
    return value.to_bytes((count + 7) // 8, "big")


def split_block(stream):
    bits = Bits(stream)
    assert bits.read(24) == int.from_bytes(b"BZh", "big")
    bits.read(8)
    assert bits.read(48) == BLOCK_MAGIC
    bits.read(32)
    assert bits.read(1) == 0, "randomised block"
    origin = bits.read(24)
    header_start = bits.position

    # walk the header to find where the body starts
    in_use16 = bits.read(16)
    used = sum(bin(bits.read(16)).count("1") for block in range(16) if in_use16 & (0x8000 >> block))
    groups = bits.read(3)
    selectors = bits.read(15)
    for _ in range(selectors):
        while bits.read(1):
            pass
    for _ in range(groups):
        bits.read(5)
        for _ in range(used + 2):
            while bits.read(1):
                bits.read(1)
    body_start = bits.position

    # the end-of-stream magic follows EOB directly, then the stream CRC and padding
    for padding in range(8):
        end_magic = bits.total - padding - 32 - 48
        if bits.peek(end_magic, 48) == END_MAGIC:
            break
    else:
        raise AssertionError("no end-of-stream magic, more than one block?")
    return realign(bits, header_start, body_start), realign(bits, body_start, end_magic), origin


def inverse_bwt(last, origin):
    column = np.frombuffer(last, dtype=np.uint8)
    following = np.argsort(column, kind="stable").tolist()
    output = bytearray()
    position = following[origin]
    for _ in range(len(last)):
        output.append(last[position])
        position = following[position]
    return bytes(output)


def undo_initial_runs(data):
    output = bytearray()
    previous = None
    count = 0
    position = 0
    while position < len(data):
        value = data[position]
        position += 1
        output.append(value)
        count = count + 1 if value == previous else 1
        previous = value
        if count == 4:
            output += bytes([value]) * data[position]
            position += 1
            previous = None
            count = 0
    return bytes(output)


def sample_inputs():
    rng = random.Random(7)
    runs = bytearray()
    while len(runs) < 30000:
        runs += bytes([rng.choice(b"\x00\x00\x00ab\xff")]) * rng.choice((1, 2, 3, 4, 5, 6, 40, 300, 1000))
    return {
        "english_24k": english_text(11, 24 * 1024),
        "english_60k": english_text(12, 60 * 1024),
        "records_40k": record_text(13, 40 * 1024),
        "log_32k": log_text(14, 32 * 1024),
        "random_20k": bytes(rng.getrandbits(8) for _ in range(20 * 1024)),
        "runs_30k": bytes(runs),
        "narrow_20k": bytes(rng.choice(b"xy") for _ in range(20 * 1024)),
    }


INPUTS = sample_inputs()


@pytest.mark.parametrize("name", sorted(INPUTS))
def test_bz2_block_decodes(name):
    original = INPUTS[name]
    header, body, origin = split_block(bz2.compress(original, 9))
    result = decode_chunk(header, body)
    print(f"{name}: header {len(header)} bytes, body {len(body)} bytes, {result.symbols} symbols, "
          f"{result.length} BWT bytes")
    assert result.cause == 0, result.summary()
    assert undo_initial_runs(inverse_bwt(result.output, origin)) == original


def test_bz2_block_detects_corruption():
    header, body, _ = split_block(bz2.compress(INPUTS["english_24k"], 9))
    good = decode_chunk(header, body)
    damaged = bytearray(body)
    damaged[len(damaged) // 2] ^= 0x10
    result = decode_chunk(header, bytes(damaged))
    print(f"damaged body: {result.summary()}")
    assert result.cause != 0 or result.output != good.output
