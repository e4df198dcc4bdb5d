# Synthetic source data and its BWT

import random

import numpy as np

SYLLABLES = ("ta", "re", "on", "in", "er", "an", "th", "st", "al", "ed", "ing", "ou", "ly", "ca", "pro", "con",
             "de", "mo", "ri", "sa", "ter", "ment", "ble", "ve", "ho", "la", "ne", "si", "tu", "com", "ex", "ma")
CITIES = ("Cork", "Macroom", "Bandon", "Kinsale", "Mallow", "Tralee", "Galway", "Sligo", "Ennis", "Athlone")
STATES = ("open", "closed", "pending", "shipped", "returned")
LEVELS = ("INFO", "INFO", "INFO", "DEBUG", "WARN", "ERROR")


def vocabulary(rng, count):
    words = set()
    while len(words) < count:
        words.add("".join(rng.choice(SYLLABLES) for _ in range(rng.choice((1, 1, 2, 2, 2, 3, 3, 4)))))
    return sorted(words)


def english_text(seed, size):
    rng = random.Random(seed)
    words = vocabulary(rng, 1500)
    rng.shuffle(words)
    weights = [1.0 / (rank + 1) for rank in range(len(words))]
    text = []
    length = 0
    while length < size:
        count = rng.randint(5, 22)
        sentence = rng.choices(words, weights, k=count)
        sentence[0] = sentence[0].capitalize()
        for position in range(1, count - 1):
            if rng.random() < 0.08:
                sentence[position] += ","
        line = " ".join(sentence) + rng.choice((".", ".", ".", "?", "!")) + rng.choice((" ", " ", " ", "\n"))
        text.append(line)
        length += len(line)
    return "".join(text).encode()[:size]


def record_text(seed, size):
    rng = random.Random(seed)
    names = [word.capitalize() for word in vocabulary(rng, 300)]
    lines = ["id,date,customer,city,amount,status\n"]
    length = len(lines[0])
    serial = 100000 + rng.randint(0, 5000)
    while length < size:
        serial += rng.randint(1, 3)
        line = (f"{serial},2024-{rng.randint(1, 12):02d}-{rng.randint(1, 28):02d},{rng.choice(names)} "
                f"{rng.choice(names)},{rng.choice(CITIES)},{rng.randint(1, 99999) / 100:.2f},{rng.choice(STATES)}\n")
        lines.append(line)
        length += len(line)
    return "".join(lines).encode()[:size]


def log_text(seed, size):
    rng = random.Random(seed)
    words = vocabulary(rng, 200)
    lines = []
    length = 0
    seconds = rng.randint(0, 86400)
    while length < size:
        seconds += rng.randint(0, 4)
        line = (f"{seconds // 3600 % 24:02d}:{seconds // 60 % 60:02d}:{seconds % 60:02d} {rng.choice(LEVELS):5s} "
                f"unit{rng.randint(0, 15)} {' '.join(rng.choices(words, k=rng.randint(2, 7)))} "
                f"value={rng.randint(0, 4095)} state=0x{rng.getrandbits(16):04x}\n")
        lines.append(line)
        length += len(line)
    return "".join(lines).encode()[:size]


def bwt(data):
    """Last column of the sorted cyclic rotations, by prefix doubling."""
    text = np.frombuffer(bytes(data), dtype=np.uint8).astype(np.int64)
    count = len(text)
    if count == 0:
        return b"", 0
    index = np.arange(count)
    rank = text.copy()
    step = 1
    while True:
        second = rank[(index + step) % count]
        key = rank * (count + 256) + second
        order = np.argsort(key, kind="stable")
        sorted_key = key[order]
        new_rank = np.empty(count, dtype=np.int64)
        new_rank[order] = np.concatenate(([0], np.cumsum(sorted_key[1:] != sorted_key[:-1])))
        rank = new_rank
        step *= 2
        if rank.max() == count - 1 or step >= count:
            break
    last = text[(order - 1) % count].astype(np.uint8).tobytes()
    origin = int(np.nonzero(order == 0)[0][0])
    return last, origin


def workload_source(stream, size=65536):
    seed = 1000 + stream
    kind = stream % 4
    if kind in (0, 2):
        return english_text(seed, size)
    if kind == 1:
        return record_text(seed, size)
    return log_text(seed, size)
