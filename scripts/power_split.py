#!/usr/bin/env python3
# Power of each level by kind

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

# repair_timing -hold names its buffers hold<N>, inside the module of the pin that it repairs (u_mtf/hold12).
HOLD_PATTERN = re.compile(r"(^|/)hold[0-9]+$")
REGISTER_PATTERN = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_PATTERN = re.compile(r"^(TAPCELL|DECAP|FILLER)")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "leakage_power_mw", "pad_power_mw"]

# Sums of 150,000 rows may differ from the sign-off's own sums in the last digits only, far below one nW.
TOLERANCE_MW = 1e-6
TOLERANCE_SHARE = 1e-9


class Miss(Exception):
    pass


def close(value, reference):
    return math.isclose(value, reference, rel_tol=TOLERANCE_SHARE, abs_tol=TOLERANCE_MW)


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Miss(f"{path} is missing")
    report = json.loads(path.read_text())
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Miss(f"{path} has no figures")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Miss(f"{path} lacks {', '.join(missing)}")

    # Find the macros whose power the run took from Liberty and power.macro_mw alone
    # A hardened block named there was not given the power of its own run.
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    liberty_only = set()
    for note in notes:
        found = re.search(r"the power of (.+?) is only what Liberty and power\.macro_mw state", note)
        if found:
            liberty_only.update(name.strip() for name in found.group(1).split(","))
    return report.get("top"), {name: float(figures[name]) for name in FIGURES}, liberty_only


# Read the power in mW that the configuration adds to each instance of a macro
def read_macro_power(config_root, top):
    path = config_root / "signoff" / f"{top}.toml"
    if not path.is_file():
        raise Miss(f"configuration {path} is missing")
    added = {}
    pending = [path]
    while pending:
        config = tomllib.loads(pending.pop().read_text())
        include = config.get("include", [])
        pending.extend(config_root / name for name in ([include] if isinstance(include, str) else include))
        for name, value in config.get("power", {}).get("macro_mw", {}).items():
            added[name] = float(value)
    return added


# The sign-off's clock network of sns_clk starts at the test clock mux, where the clock is generated, so the cells
# from the divider flop to the mux count as combinational logic there and here.
def read_clock_cells(path):
    if not path.is_file():
        raise Miss(f"clock tree cell list {path} is missing (make clock-skew writes it)")
    cells = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise Miss(f"{path} line {number} is not a name and a kind: {line!r}")
        cells[words[0].replace("\\", "")] = words[1]
    return cells


def read_instances(path):
    if not path.is_file():
        raise Miss(f"{path} is missing")
    rows = []
    with path.open(newline="") as channel:
        reader = csv.reader(channel, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise Miss(f"{path} has the columns {header}, not {COLUMNS}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(COLUMNS):
                raise Miss(f"{path} line {number} has {len(fields)} fields: {fields}")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Miss(f"{path} line {number} does not parse: {fields}")
            if not math.isclose(total, internal + switching + leakage, rel_tol=1e-6, abs_tol=1e-15):
                raise Miss(f"{path} line {number}: total is not the sum of its parts: {fields}")
            rows.append((fields[0], fields[1], leakage * 1e3, total * 1e3))
    if not rows:
        raise Miss(f"{path} lists no instance")
    return rows


def split_level(level, folder, clock_path, config_root, block_power):
    print(f"power_split: {level} from {folder}")
    top, figures, liberty_only = read_report(folder)
    added_per_macro = read_macro_power(config_root, top)
    clock_cells = read_clock_cells(clock_path)
    rows = read_instances(folder / "power" / "instances.tsv")
    print(f"power_split: {level} {len(rows)} instances, {len(clock_cells)} clock tree cells, "
          f"power.macro_mw {added_per_macro}")

    # Sort each instance into its part
    parts = {part: 0.0 for part in ["clock", "registers", "combinational", "hold", "physical", "macros"]}
    leakage = {part: 0.0 for part in parts}
    counts = {part: 0 for part in parts}
    added = 0.0
    added_names = {}
    found_clock = set()
    for name, cell, leak, total in rows:
        if name in clock_cells and clock_cells[name] != "divider":
            part = "clock"
            found_clock.add(name)
        elif not STANDARD_CELL.search(cell):
            part = "macros"
            if cell in added_per_macro:
                extra = added_per_macro[cell]
            elif cell in block_power and cell not in liberty_only:
                extra = block_power[cell]
            else:
                extra = 0.0
            added += extra
            if extra:
                added_names[cell] = added_names.get(cell, 0) + 1
        elif REGISTER_PATTERN.match(cell):
            part = "registers"
        elif PHYSICAL_PATTERN.match(cell):
            part = "physical"
        elif HOLD_PATTERN.search(name):
            part = "hold"
            if not cell.startswith("BUF"):
                raise Miss(f"{name} is named as a hold buffer but is a {cell}")
        else:
            part = "combinational"
        parts[part] += total
        leakage[part] += leak
        counts[part] += 1
    lost = sorted(name for name, kind in clock_cells.items() if kind != "divider" and name not in found_clock)
    if lost:
        raise Miss(f"{len(lost)} clock tree cells are not in the power report, such as {lost[:3]}")
    parts["macros"] += added
    for cell, count in sorted(added_names.items()):
        each = added_per_macro.get(cell, block_power.get(cell))
        source = "power.macro_mw" if cell in added_per_macro else "its own run"
        print(f"power_split: {level} adds {each:.3f} mW to each of {count} {cell} ({source})")
    for cell in sorted(set(block_power) & liberty_only - set(added_per_macro)):
        print(f"power_split: {level} counts {cell} at its Liberty power alone, as the report's note says")

    # Compare the parts with the sign-off's own figures
    misses = []
    checks = [
        ("clock network", parts["clock"], figures["clock_power_mw"]),
        ("registers", parts["registers"], figures["sequential_power_mw"]),
        ("combinational with hold buffers, taps, decap and fill",
         parts["combinational"] + parts["hold"] + parts["physical"], figures["combinational_power_mw"]),
        ("macros", parts["macros"], figures["macro_power_mw"]),
        ("leakage", sum(leakage.values()), figures["leakage_power_mw"]),
        ("sum of the parts", sum(parts.values()) + figures["pad_power_mw"], figures["power_mw"]),
    ]
    for label, measured, reported in checks:
        if close(measured, reported):
            print(f"power_split: pass  {level} {label} {measured:.4f} mW, report {reported:.4f} mW")
        else:
            print(f"power_split: MISS  {level} {label} {measured:.4f} mW, report {reported:.4f} mW")
            misses.append(f"{level} {label}")

    # Print the split
    total = figures["power_mw"]
    print(f"power_split: {level} power at TT on the workload, {total:.3f} mW")
    print(f"  {'part':<40} {'cells':>7} {'mW':>9} {'share':>7} {'leakage mW':>11}")
    for part, label in [("clock", "clock network"), ("registers", "registers"),
                        ("combinational", "combinational logic, hold buffers aside"), ("hold", "hold buffers"),
                        ("physical", "taps, decap and fill"), ("macros", "macros")]:
        print(f"  {label:<40} {counts[part]:>7} {parts[part]:>9.3f} {100 * parts[part] / total:>6.1f}% "
              f"{leakage[part]:>11.4f}")
    print(f"  {'pads':<40} {'':>7} {figures['pad_power_mw']:>9.3f}")
    print(f"  {'total':<40} {len(rows):>7} {sum(parts.values()) + figures['pad_power_mw']:>9.3f} "
          f"{'':>7} {sum(leakage.values()):>11.4f}")
    return top, total, misses


def main():
    parser = argparse.ArgumentParser(description="Power of each level by kind")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FOLDER",
                        help="each level's sign-off folder, hardened blocks first")
    parser.add_argument("--cells", default="build/checks/cells", help="folder of the clock tree cell lists")
    parser.add_argument("--config-root", default=".", help="project root of the sign-off configurations")
    arguments = parser.parse_args()

    misses = []
    block_power = {}
    for argument in arguments.levels:
        level, _, folder = argument.partition("=")
        if not folder:
            print(f"power_split: give LEVEL=FOLDER, not {argument}")
            return 2
        try:
            top, total, level_misses = split_level(level, Path(folder),
                                                   Path(arguments.cells) / f"{level}_clock_cells.txt",
                                                   Path(arguments.config_root), block_power)
            block_power[top] = total
            misses.extend(level_misses)
        except Miss as miss:
            print(f"power_split: MISS  {level}: {miss}")
            misses.append(str(miss))
    print("POWER SPLIT FAIL" if misses else "POWER SPLIT PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
