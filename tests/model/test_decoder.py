# Decoder outcomes, encoder round trips and CRC

import random

import pytest

from bsd_encoder import (BitWriter, encode, extreme_lengths, make_chunk, make_incomplete, mtf_symbols,
                         padding_bits, selector_mtf, write_body, write_header)
from bsd_model import (BAD_CODE, BAD_HEADER, EXTRA_DATA, MAX_OUTPUT, NO_SELECTOR, OVERSIZE, TRUNCATED, CodeTable,
                       crc32c, decode_chunk, kraft_sum, parse_header, stream_results)
from bsd_source import bwt, english_text, record_text


def text(seed, size):
    return bwt(english_text(seed, size))[0]


def replay(in_use, symbols, limit=MAX_OUTPUT):
    """Bytes and symbol count of a symbol list by plain list work, and whether it passed the limit."""
    order = list(in_use)
    output = bytearray()
    run = 0
    weight = 1
    for count, symbol in enumerate(symbols, start=1):
        if symbol <= 1:
            run += weight * (symbol + 1)
            weight *= 2
            if len(output) + run > limit:
                return bytes(output + bytes([order[0]]) * (limit - len(output))), count, True
            continue
        output += bytes([order[0]]) * run
        run = 0
        weight = 1
        if symbol == len(order) + 1:
            return bytes(output), count, False
        if len(output) == limit:
            return bytes(output), count, True
        value = order.pop(symbol - 1)
        order.insert(0, value)
        output.append(value)
    raise AssertionError("no EOB")


def test_crc32c_check_value():
    assert crc32c(b"123456789") == 0xE3069283
    assert crc32c(b"") == 0


def test_mtf_runs_are_bijective_base_two():
    for length in range(1, 70):
        symbols = mtf_symbols(b"a" * length, [ord("a")])
        value = sum((symbol + 1) << position for position, symbol in enumerate(symbols[:-1]))
        assert value == length


ROUND_TRIP = {
    "empty": b"",
    "one byte": b"Z",
    "all bytes": bytes(range(256)) * 3,
    "text 2k": text(1, 2000),
    "text 20k": text(2, 20000),
    "records 64k": bwt(record_text(3, 65536))[0],
    "runs": b"\x00" * 1000 + b"ab" * 40 + b"\x00" * 33 + b"c" * 65,
    "full run": b"\x41" * 65536,
}


@pytest.mark.parametrize("name", sorted(ROUND_TRIP))
def test_round_trip(name):
    data = ROUND_TRIP[name]
    encoding = encode(data)
    header, _ = write_header(encoding)
    body, _ = write_body(encoding)
    result = decode_chunk(header, body)
    print(f"{name}: {len(data)} bytes, {encoding.groups} tables, {result.symbols} symbols")
    assert result.cause == 0
    assert result.output == data
    assert result.symbols == len(encoding.symbols)
    assert result.crc == crc32c(data)


@pytest.mark.parametrize("groups", range(2, 7))
def test_round_trip_forced_groups(groups):
    data = text(10 + groups, 5000)
    encoding = encode(data, groups=groups)
    header, _ = write_header(encoding)
    assert parse_header(header).groups == groups
    assert decode_chunk(header, write_body(encoding)[0]).output == data


def test_round_trip_extra_bytes_in_use():
    data = text(20, 3000)
    encoding = encode(data, extra_in_use=range(256))
    header, _ = write_header(encoding)
    assert parse_header(header).nsym == 258
    assert decode_chunk(header, write_body(encoding)[0]).output == data


def test_round_trip_extreme_lengths():
    data = text(21, 4000)
    encoding = encode(data)
    frequencies = [encoding.symbols.count(symbol) for symbol in range(encoding.nsym)]
    lengths = extreme_lengths(frequencies)
    assert min(lengths) == 1 and max(lengths) == 20
    assert kraft_sum(lengths) <= 1 << 20
    header, body = make_chunk(data, lengths=[lengths] * encoding.groups)
    assert decode_chunk(header, body).output == data


def test_round_trip_maximal_header():
    rng = random.Random(5)
    data = bytearray(range(256))
    while len(data) < MAX_OUTPUT:
        value = rng.getrandbits(8)
        if value != data[-1]:
            data.append(value)
    header, body = make_chunk(bytes(data), groups=6, selectors=[number % 6 for number in range(1311)])
    parsed = parse_header(header)
    print(f"maximal header: {len(header)} bytes")
    assert (parsed.groups, parsed.nsym, parsed.n_selectors) == (6, 258, 1311)
    assert len(header) > 1024
    result = decode_chunk(header, body)
    assert result.cause == 0 and result.output == bytes(data) and result.symbols == 65537


def test_canonical_codes_follow_length_then_symbol():
    table = CodeTable([3, 2, 3, 3, 2])
    assert table.codes == [0b100, 0b00, 0b101, 0b110, 0b01]
    assert table.order == [1, 4, 0, 2, 3]
    assert table.limits[2] == 0b10 << 18 and table.limits[3] == 0b111 << 17
    assert not table.complete


# Body ends

def tail_encoding(padding):
    for size in range(500, 900):
        encoding = encode(text(30, size))
        if padding_bits(encoding) == padding:
            return encoding
    raise AssertionError("no such chunk")


@pytest.mark.parametrize("padding", (0, 7))
def test_eob_at_end_of_body(padding):
    encoding = tail_encoding(padding)
    header, _ = write_header(encoding)
    body, bits = write_body(encoding)
    assert len(body) * 8 - bits == padding
    result = decode_chunk(header, body)
    assert result.cause == 0 and result.symbols == len(encoding.symbols)


def test_eight_bits_after_eob_is_extra_data():
    encoding = tail_encoding(0)
    header, _ = write_header(encoding)
    body, _ = write_body(encoding)
    result = decode_chunk(header, body + b"\x00")
    assert result.cause == EXTRA_DATA
    assert result.output == replay(encoding.in_use, encoding.symbols)[0]
    assert result.symbols == len(encoding.symbols)


def test_truncated_body_keeps_decoded_bytes():
    encoding = encode(text(31, 6000))
    header, _ = write_header(encoding)
    body, _ = write_body(encoding)
    full = decode_chunk(header, body)
    for cut in (1, 2, 5, len(body) // 2):
        result = decode_chunk(header, body[:-cut])
        assert result.cause == TRUNCATED
        assert full.output.startswith(result.output)
        assert 0 < result.symbols < full.symbols


def test_truncated_inside_first_code():
    encoding = encode(b"", extra_in_use=range(256), lengths=[[9] * 258] * 2)
    header, _ = write_header(encoding)
    body, bits = write_body(encoding)
    assert bits == 9
    result = decode_chunk(header, body[:1])
    assert (result.cause, result.symbols, result.output) == (TRUNCATED, 0, b"")


def test_oversize_by_literal():
    data = text(32, MAX_OUTPUT + 500)
    encoding = encode(data)
    header, _ = write_header(encoding)
    result = decode_chunk(header, write_body(encoding)[0])
    output, symbols, oversize = replay(encoding.in_use, encoding.symbols)
    assert oversize and result.cause == OVERSIZE
    assert result.output == data[:MAX_OUTPUT]
    assert result.symbols == symbols


def test_oversize_by_run():
    encoding = encode(b"\x07" * 70000)
    header, _ = write_header(encoding)
    result = decode_chunk(header, write_body(encoding)[0])
    assert result.cause == OVERSIZE
    assert result.output == b"\x07" * MAX_OUTPUT
    assert result.symbols == replay(encoding.in_use, encoding.symbols)[1] == 16


def test_output_of_exactly_65536_is_legal():
    for data in (b"\x07" * 65535 + b"\x08", b"\x07" * 65536, text(33, 65536)):
        header, body = make_chunk(data)
        result = decode_chunk(header, body)
        assert result.cause == 0 and result.output == data


def test_too_few_selectors():
    encoding = encode(text(34, 8000))
    header, _ = write_header(encoding, selector_codes=selector_mtf(encoding.selectors[:-2], encoding.groups))
    result = decode_chunk(header, write_body(encoding)[0])
    count = len(encoding.selectors) - 2
    assert result.cause == NO_SELECTOR
    assert result.symbols == 50 * count
    assert replay(encoding.in_use, encoding.symbols)[0].startswith(result.output)


def test_unused_code_drops_pending_run():
    encoding = encode(text(35, 8000), adjust=make_incomplete)
    position = next(index for index in range(100, len(encoding.symbols)) if encoding.symbols[index - 1] <= 1
                    and encoding.symbols[index - 2] > 1)
    header, _ = write_header(encoding)
    body, _ = write_body(encoding, corrupt_at=position)
    result = decode_chunk(header, body)
    kept = encoding.symbols[:position - 1] + [encoding.nsym - 1]
    assert result.cause == BAD_CODE
    assert result.symbols == position
    assert result.output == replay(encoding.in_use, kept)[0]


def test_unused_prefix_at_end_mark_is_bad_code():
    encoding = encode(text(36, 3000), adjust=make_incomplete)
    tables = encoding.tables()
    writer = BitWriter()
    stop = len(encoding.symbols) // 2
    for position, symbol in enumerate(encoding.symbols[:stop]):
        table = tables[encoding.selectors[position // 50]]
        writer.write(table.codes[symbol], table.lengths[symbol])
    ones = -writer.bits % 8
    ones += 16 if ones < 4 else 8
    writer.write((1 << ones) - 1, ones)
    body = writer.finish()
    header, _ = write_header(encoding)
    assert 12 <= ones < 20
    assert decode_chunk(header, body).cause == BAD_CODE
    assert decode_chunk(header, body[:-1]).cause == TRUNCATED


# Illegal headers

def legal():
    encoding = encode(text(40, 3000), groups=3)
    return encoding, write_header(encoding)


def header_variants():
    encoding, (header, offsets) = legal()
    codes = selector_mtf(encoding.selectors, encoding.groups)

    def lengths_with(value):
        lengths = [list(table) for table in encoding.lengths]
        lengths[1][4] = value
        return lengths

    over_full = [list(table) for table in encoding.lengths]
    longest = max(range(encoding.nsym), key=lambda symbol: over_full[0][symbol])
    over_full[0][longest] -= 1
    return {
        "0 tables": write_header(encoding, groups_field=0)[0],
        "1 table": write_header(encoding, groups_field=1)[0],
        "7 tables": write_header(encoding, groups_field=7)[0],
        "0 selectors": write_header(encoding, selector_codes=[])[0],
        "1,400 selectors": write_header(encoding, selector_codes=(codes + [0] * 1400)[:1400])[0],
        "32,767 selectors": write_header(encoding, selector_count_field=32767)[0],
        "selector equal to table count": write_header(encoding, selector_codes=[3] + codes[1:])[0],
        "length 0": write_header(encoding, lengths=lengths_with(0))[0],
        "length 21": write_header(encoding, lengths=lengths_with(21))[0],
        "over-full": write_header(encoding, lengths=over_full)[0],
        "cut in last table": header[:(offsets[-1] + 30) // 8],
        "empty symbol map": bytes(8),
    }


@pytest.mark.parametrize("name", sorted(header_variants()))
def test_illegal_header(name):
    encoding, _ = legal()
    header = header_variants()[name]
    result = decode_chunk(header, write_body(encoding)[0])
    print(f"{name}: {result.note}")
    assert (result.cause, result.output, result.symbols, result.crc) == (BAD_HEADER, b"", 0, 0)


# Stream-level results

def test_stream_results_ignore_interleaving():
    rng = random.Random(50)
    chunks = []
    for stream in (0, 3, 3, 9, 9, 9, 15):
        chunks.append((stream, *make_chunk(text(60 + len(chunks), rng.randint(10, 2000)))))
    reference = stream_results(chunks)
    for _ in range(5):
        queues = {}
        for chunk in chunks:
            queues.setdefault(chunk[0], []).append(chunk)
        shuffled = []
        while queues:
            stream = rng.choice(sorted(queues))
            shuffled.append(queues[stream].pop(0))
            if not queues[stream]:
                del queues[stream]
        results = stream_results(shuffled)
        assert {stream: [(r.output, r.crc, r.cause) for r in items] for stream, items in results.items()} == \
            {stream: [(r.output, r.crc, r.cause) for r in items] for stream, items in reference.items()}
