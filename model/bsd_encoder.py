# Block-sort chunk encoder

import heapq
from dataclasses import dataclass

import numpy as np

from bsd_model import GROUP_SIZE, MAX_LENGTH, CodeTable


class BitWriter:
    def __init__(self):
        self.data = bytearray()
        self.value = 0
        self.count = 0

    def write(self, value, width):
        self.value = (self.value << width) | value
        self.count += width
        while self.count >= 8:
            self.count -= 8
            self.data.append((self.value >> self.count) & 0xFF)
        self.value &= (1 << self.count) - 1

    @property
    def bits(self):
        return len(self.data) * 8 + self.count

    def finish(self):
        if self.count:
            self.write(0, 8 - self.count)
        return bytes(self.data)


def mtf_symbols(data, in_use):
    """Move-to-front and zero-run coding, EOB last."""
    order = list(in_use)
    symbols = []
    run = 0

    def flush(run):
        run -= 1
        while True:
            symbols.append(run & 1)
            if run < 2:
                break
            run = (run - 2) >> 1

    for value in data:
        if order[0] == value:
            run += 1
            continue
        if run:
            flush(run)
            run = 0
        index = order.index(value)
        del order[index]
        order.insert(0, value)
        symbols.append(index + 1)
    if run:
        flush(run)
    symbols.append(len(in_use) + 1)
    return symbols


def code_lengths(frequencies, max_length=MAX_LENGTH):
    """Huffman lengths, halving the weights until the longest code fits."""
    weights = [max(frequency, 1) for frequency in frequencies]
    while True:
        lengths = [0] * len(weights)
        heap = [(weight, symbol, [symbol]) for symbol, weight in enumerate(weights)]
        heapq.heapify(heap)
        serial = len(weights)
        while len(heap) > 1:
            weight_a, _, leaves_a = heapq.heappop(heap)
            weight_b, _, leaves_b = heapq.heappop(heap)
            for leaf in leaves_a + leaves_b:
                lengths[leaf] += 1
            heapq.heappush(heap, (weight_a + weight_b, serial, leaves_a + leaves_b))
            serial += 1
        if max(lengths) <= max_length:
            return lengths
        weights = [1 + weight // 2 for weight in weights]


def default_groups(symbol_count):
    for limit, groups in ((200, 2), (600, 3), (1200, 4), (2400, 5)):
        if symbol_count < limit:
            return groups
    return 6


def make_incomplete(lengths):
    """Lengthen the longest code below 20 bits, so the table leaves codes unused."""
    lengths = list(lengths)
    candidates = [symbol for symbol, length in enumerate(lengths) if length < MAX_LENGTH]
    symbol = max(candidates, key=lambda symbol: (lengths[symbol], symbol))
    lengths[symbol] += 1
    return lengths


def extreme_lengths(frequencies):
    """Lengths 1, 2, 3 ... by falling frequency, the rest at 20 bits."""
    nsym = len(frequencies)
    ranking = sorted(range(nsym), key=lambda symbol: (-frequencies[symbol], symbol))
    short = 0
    while short + 1 < nsym and nsym - short - 1 <= (1 << (MAX_LENGTH - short - 1)):
        short += 1
    short = min(short, MAX_LENGTH - 1)
    lengths = [MAX_LENGTH] * nsym
    for rank, symbol in enumerate(ranking[:short]):
        lengths[symbol] = rank + 1
    return lengths


@dataclass
class Encoding:
    in_use: list
    symbols: list
    groups: int
    selectors: list
    lengths: list

    @property
    def nsym(self):
        return len(self.in_use) + 2

    def tables(self):
        return [CodeTable(lengths) for lengths in self.lengths]


def choose_tables(symbols, nsym, groups, iterations=4, max_length=MAX_LENGTH, selectors=None):
    symbol_array = np.asarray(symbols, dtype=np.int64)
    group_count = (len(symbols) + GROUP_SIZE - 1) // GROUP_SIZE
    group_index = np.arange(len(symbols)) // GROUP_SIZE
    histogram = np.bincount(group_index * nsym + symbol_array, minlength=group_count * nsym)
    histogram = histogram.reshape(group_count, nsym)
    frequencies = histogram.sum(axis=0)

    # split the alphabet into ranges of equal frequency as first tables
    lengths = []
    remaining = len(symbols)
    first = 0
    for part in range(groups, 0, -1):
        target = remaining // part
        last = first - 1
        total = 0
        while total < target and last < nsym - 1:
            last += 1
            total += int(frequencies[last])
        if last > first and part != groups and part != 1 and (groups - part) % 2 == 1:
            total -= int(frequencies[last])
            last -= 1
        lengths.append([0 if first <= symbol <= last else 15 for symbol in range(nsym)])
        first = last + 1
        remaining -= total

    # refine: assign each group of 50 to its cheapest table, rebuild
    for _ in range(iterations):
        if selectors is None:
            costs = histogram @ np.asarray(lengths, dtype=np.int64).T
            chosen = np.argmin(costs, axis=1)
        else:
            chosen = np.asarray(selectors)
        table_frequencies = np.zeros((groups, nsym), dtype=np.int64)
        np.add.at(table_frequencies, chosen, histogram)
        lengths = [code_lengths(table_frequencies[table].tolist(), max_length) for table in range(groups)]
    return [int(table) for table in chosen], lengths


def encode(data, groups=None, extra_in_use=(), selectors=None, lengths=None, adjust=None,
           max_length=MAX_LENGTH, iterations=4):
    in_use = sorted(set(data) | set(extra_in_use)) or [0]
    symbols = mtf_symbols(data, in_use)
    nsym = len(in_use) + 2
    if groups is None:
        groups = default_groups(len(symbols))
    chosen, built = choose_tables(symbols, nsym, groups, iterations, max_length, selectors)
    if lengths is None:
        lengths = built
    if adjust is not None:
        lengths = [adjust(table_lengths) for table_lengths in lengths]
    return Encoding(in_use, symbols, groups, chosen, [list(table) for table in lengths])


def selector_mtf(selectors, groups):
    order = list(range(groups))
    coded = []
    for table in selectors:
        index = order.index(table)
        del order[index]
        order.insert(0, table)
        coded.append(index)
    return coded


def write_header(encoding, groups_field=None, selector_count_field=None, selector_codes=None, lengths=None,
                 detours=None):
    """Header bytes and the bit offset of each table; the overrides allow illegal headers.

    detours maps (table, symbol) to lengths that the walk passes through before it reaches the symbol's own.
    """
    writer = BitWriter()

    # write the symbol map
    blocks = [0] * 16
    for value in encoding.in_use:
        blocks[value >> 4] |= 0x8000 >> (value & 15)
    writer.write(sum(0x8000 >> block for block in range(16) if blocks[block]), 16)
    for mask in blocks:
        if mask:
            writer.write(mask, 16)

    # write the counts and the unary selectors
    if selector_codes is None:
        selector_codes = selector_mtf(encoding.selectors, encoding.groups)
    writer.write(encoding.groups if groups_field is None else groups_field, 3)
    writer.write(len(selector_codes) if selector_count_field is None else selector_count_field, 15)
    for index in selector_codes:
        writer.write(((1 << index) - 1) << 1, index + 1)

    # write each table as a start value and steps
    offsets = []
    detours = detours or {}
    for table, table_lengths in enumerate(encoding.lengths if lengths is None else lengths):
        offsets.append(writer.bits)
        current = table_lengths[0]
        writer.write(current, 5)
        for symbol, length in enumerate(table_lengths):
            for target in (*detours.get((table, symbol), ()), length):
                while current < target:
                    writer.write(0b10, 2)
                    current += 1
                while current > target:
                    writer.write(0b11, 2)
                    current -= 1
            writer.write(0, 1)
    return writer.finish(), offsets


def write_body(encoding, corrupt_at=None):
    """Body bytes and the bit count up to the end of EOB."""
    tables = encoding.tables()
    writer = BitWriter()
    for position, symbol in enumerate(encoding.symbols):
        if position == corrupt_at:
            writer.write((1 << MAX_LENGTH) - 1, MAX_LENGTH)
            continue
        table = tables[encoding.selectors[position // GROUP_SIZE]]
        writer.write(table.codes[symbol], table.lengths[symbol])
    bits = writer.bits
    return writer.finish(), bits


def make_chunk(data, **options):
    encoding = encode(data, **options)
    header, _ = write_header(encoding)
    body, _ = write_body(encoding)
    return header, body


def padding_bits(encoding):
    _, bits = write_body(encoding)
    return -bits % 8

