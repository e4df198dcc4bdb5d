# Engine table images

import pytest

from bsd_encoder import encode, extreme_lengths, make_chunk, make_incomplete, write_body, write_header
from bsd_model import (TARGET_LIMITS, TARGET_LIST, TARGET_SELECTORS, TARGET_START, TARGET_SYMORDER, decode_chunk,
                       engine_tables)
from bsd_source import bwt, log_text


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def decode_from_images(images, body):
    """Decode with nothing but the tbl_ words, by the E2 and E3 formulas."""
    n_selectors = field(images.start, 0, 11)
    n_in_use = field(images.start, 11, 9)
    order = [field(images.lists[k // 16], 8 * (k % 16), 8) for k in range(n_in_use)]
    selectors = [field(images.selectors[i // 21], 3 * (i % 21), 3) for i in range(n_selectors)]

    def pair(table, length):
        number = 20 * table + length - 1
        word = field(images.limits[number // 2], 32 * (number % 2), 32)
        return field(word, 0, 21), field(word, 21, 9)

    bits = int.from_bytes(body, "big") << 20
    total = len(body) * 8
    position = 0
    output = bytearray()
    run = 0
    weight = 1
    symbols = 0
    while True:
        table = selectors[symbols // 50]
        window = (bits >> (total - position)) & 0xFFFFF
        limits = [0] + [pair(table, length)[0] for length in range(1, 21)]
        length = next(length for length in range(1, 21) if window < limits[length])
        index = pair(table, length)[1] + ((window - limits[length - 1]) >> (20 - length))
        symbol = field(images.symorder[19 * table + index // 14], 9 * (index % 14), 9)
        position += length
        symbols += 1
        if symbol < 2:
            run += weight << symbol
            weight <<= 1
            continue
        output += bytes([order[0]]) * run
        run = 0
        weight = 1
        if symbol == n_in_use + 1:
            return bytes(output), symbols
        value = order.pop(symbol - 1)
        order.insert(0, value)
        output.append(value)


def sample(seed, size):
    return bwt(log_text(seed, size))[0]


CHUNKS = {
    "small": dict(data=sample(1, 300)),
    "six tables": dict(data=sample(2, 20000)),
    "two tables": dict(data=sample(3, 3000), groups=2),
    "all bytes": dict(data=bytes(range(256)) * 4 + sample(4, 3000)),
    "incomplete": dict(data=sample(5, 5000), adjust=make_incomplete),
}


@pytest.mark.parametrize("name", sorted(CHUNKS))
def test_images_decode_like_model(name):
    options = dict(CHUNKS[name])
    header, body = make_chunk(options.pop("data"), **options)
    images = engine_tables(header)
    expected = decode_chunk(header, body)
    output, symbols = decode_from_images(images, body)
    print(f"{name}: {len(images.entries())} table entries, {symbols} symbols")
    assert expected.cause == 0
    assert (output, symbols) == (expected.output, expected.symbols)


def test_images_with_extreme_lengths():
    data = sample(6, 4000)
    encoding = encode(data)
    frequencies = [encoding.symbols.count(symbol) for symbol in range(encoding.nsym)]
    header, body = make_chunk(data, lengths=[extreme_lengths(frequencies)] * encoding.groups)
    assert decode_from_images(engine_tables(header), body)[0] == data


def test_image_addresses_stay_in_slot_region():
    data = bytes(range(256)) * 2 + sample(7, 65000)
    header, _ = make_chunk(data[:65536], groups=6)
    images = engine_tables(header)
    assert max(images.symorder) <= 113 and max(images.limits) <= 59
    assert max(images.selectors) <= 62 and max(images.lists) <= 15
    assert all(word < 1 << 126 for word in images.symorder.values())
    assert all(word < 1 << 63 for word in images.selectors.values())
    targets = [entry[0] for entry in images.entries()]
    assert targets[-1] == TARGET_START and targets.count(TARGET_START) == 1
    assert {TARGET_SYMORDER, TARGET_LIMITS, TARGET_SELECTORS, TARGET_LIST} <= set(targets)


def test_limit_word_layout():
    encoding = encode(sample(8, 2000), groups=2)
    header, _ = write_header(encoding)
    images = engine_tables(header)
    table = images.code_tables[1]
    # table 1, length 3 is pair 22: word 11, low half
    word = images.limits[11] & 0xFFFFFFFF
    assert word == (table.idx0[3] << 21) | table.limits[3]
    # table 0, length 20 is pair 19: word 9, high half
    assert images.limits[9] >> 32 == (images.code_tables[0].idx0[20] << 21) | images.code_tables[0].limits[20]


def test_start_word():
    encoding = encode(sample(9, 2500))
    header, _ = write_header(encoding)
    images = engine_tables(header)
    assert images.start == len(encoding.selectors) | (len(encoding.in_use) << 11)
    rejected = engine_tables(write_header(encoding, groups_field=7)[0])
    assert rejected.start == 1 << 20 and rejected.entries() == [(TARGET_START, 0, 1 << 20)]
    assert write_body(encoding)[0]
