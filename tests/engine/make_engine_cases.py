#!/usr/bin/env python3
# Engine unit cases from the reference model

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bsd_casefile import read_stim
from bsd_encoder import make_chunk
from bsd_model import decode_chunk, engine_tables
from bsd_source import bwt, english_text

CHUNK_TAG = 0x43484E4B
END_TAG = 0x454E4421

# hold modes of the bench: 0 send the whole body, 1 abort after 16 bytes, 2 abort before the last word
HOLD_NONE = 0
HOLD_EARLY = 1
HOLD_LAST_WORD = 2
ABORTED = 8


class Chunk:
    def __init__(self, slot, header, body, pace=0, hold=HOLD_NONE):
        self.slot = slot
        self.entries = engine_tables(header).entries()
        self.body = bytes(body)
        self.pace = pace
        self.hold = hold
        if hold == HOLD_EARLY:
            self.expect, self.cause, self.symbols = b"", ABORTED, 0
        elif hold == HOLD_LAST_WORD:
            # the engine decodes every code that fits before the held word, then takes the abort
            kept = (len(body) - 1) // 8 * 8
            result = decode_chunk(header, body[:kept])
            self.expect, self.cause, self.symbols = result.output, ABORTED, result.symbols
        else:
            result = decode_chunk(header, body)
            self.expect, self.cause, self.symbols = result.output, result.cause, result.symbols


def line(value):
    return f"{value & ((1 << 128) - 1):032x}"


def write_case(path, chunks):
    lines = []
    for chunk in chunks:
        lines.append(line((CHUNK_TAG << 96) | (chunk.slot << 94) | (len(chunk.entries) << 80)
                          | (len(chunk.body) << 60) | (len(chunk.expect) << 40) | (chunk.cause << 36)
                          | (chunk.symbols << 12) | (chunk.pace << 4) | (chunk.hold << 2)))
        for target, addr, data in chunk.entries:
            lines.append(line((target << 8) | addr))
            lines.append(line(data))
        for data in (chunk.body, chunk.expect):
            for offset in range(0, len(data), 16):
                lines.append(line(int.from_bytes(data[offset:offset + 16], "little")))
    lines.append(line(END_TAG << 96))
    with open(path, "w") as handle:
        handle.write("// made by tests/engine/make_engine_cases.py\n")
        handle.write("\n".join(lines) + "\n")


def from_model_case(name, streams=None, pace=0):
    """Fold a top-level case onto one engine: stream s runs in slot s[1:0], in file order."""
    rng = random.Random(name)
    chunks = []
    for stream, header, body in read_stim(os.path.join(ROOT, "tests", "cases", name, "stim.hex")):
        if streams is None or stream in streams:
            chunks.append(Chunk(stream & 3, header, body, pace=rng.choice((0, pace))))
    return chunks


def source_block(rng, size):
    last, _ = bwt(english_text(rng.randrange(1 << 30), size))
    return last


def directed_cases():
    rng = random.Random(2024)
    cases = {}

    # slow feeds: streams starve, so the engine saves and restores lists
    chunks = []
    for index in range(16):
        slot = index % 4
        if slot == 1:
            header, body = make_chunk(source_block(rng, rng.randint(5, 120)))
            chunks.append(Chunk(slot, header, body, pace=rng.choice((0, 2))))
        else:
            header, body = make_chunk(source_block(rng, rng.randint(2000, 5000)))
            chunks.append(Chunk(slot, header, body, pace=rng.choice((60, 90, 120, 150))))
    cases["starve"] = chunks

    # bursty feeds on slots 0 and 2 and one-code chunks on slot 1, so a switch returns to a list still in a shadow
    chunks = []
    for index in range(40):
        if index % 10 == 0:
            header, body = make_chunk(source_block(rng, rng.randint(6000, 9000)))
            chunks.append(Chunk(0, header, body, pace=rng.choice((120, 160, 200))))
        if index % 10 == 5:
            header, body = make_chunk(source_block(rng, rng.randint(6000, 9000)))
            chunks.append(Chunk(2, header, body, pace=rng.choice((120, 160, 200))))
        size = 0 if index % 2 else rng.randint(1, 20)
        header, body = make_chunk(source_block(rng, size) if size else b"")
        chunks.append(Chunk(1, header, body))
    cases["bursts"] = chunks

    # aborts: of the decoding slot, and of a slot that never had enough bits to be scheduled
    chunks = []
    header, body = make_chunk(source_block(rng, 3000))
    chunks.append(Chunk(2, header, body, hold=HOLD_LAST_WORD))
    header, body = make_chunk(source_block(rng, 300))
    chunks.append(Chunk(2, header, body))
    header, body = make_chunk(source_block(rng, 2000))
    chunks.append(Chunk(1, header, body, hold=HOLD_EARLY))
    header, body = make_chunk(source_block(rng, 300))
    chunks.append(Chunk(1, header, body))
    cases["abort"] = chunks
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="directory for the case files")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    cases = {
        "basic": from_model_case("basic", pace=8),
        "body_ends": from_model_case("body_ends", pace=8),
        "bad_headers": from_model_case("bad_headers", pace=8),
        "big_header": from_model_case("big_header"),
        "switches": from_model_case("switches", pace=8),
        "runs": from_model_case("runs"),
        "workload": from_model_case("workload", streams=(0, 1, 2, 3)),
    }
    cases.update(directed_cases())
    for name, chunks in cases.items():
        write_case(os.path.join(args.out, name + ".hex"), chunks)
        causes = sorted(set(chunk.cause for chunk in chunks))
        print(f"{name}: {len(chunks)} chunks, {sum(len(c.expect) for c in chunks)} bytes, "
              f"{sum(c.symbols for c in chunks)} symbols, causes {causes}")


if __name__ == "__main__":
    main()
