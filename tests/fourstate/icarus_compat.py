#!/usr/bin/env python3
# Icarus source list

import argparse
import pathlib
import sys

# Icarus 13 rejects these constructs, so the bench compiles scratch copies of
# the files with an equivalent form. The RTL itself is left unchanged.
REWRITES = [
    (
        "rtl/spine/bsd_tables_parse.sv",
        "enum variable assigned from a conditional of two enum labels",
        "state       <= (table_count == groups - 3'd1) ? FINISH : CURRENT;",
        "state       <= state_t'((table_count == groups - 3'd1) ? FINISH : CURRENT);",
    ),
    (
        "rtl/engine/bsd_eng_slots.sv",
        "variable index on the outer packed dimension followed by a part-select",
        "assign fifo_waddr = {bs_slot, wr_ptr[bs_slot][4:0]};",
        "assign fifo_waddr = {bs_slot, 5'(wr_ptr[bs_slot])};",
    ),
    (
        "rtl/engine/bsd_eng_limits.sv",
        "variable indices on the outer dimensions of a 4-D packed array",
        "      limit_cur[length] = bank_limit[current][(length-1)/2][(length-1)%2];\n"
        "      base_cur[length] = bank_base[current][(length-1)/2][(length-1)%2];\n",
        "      limit_cur[length] = bank_limit_flat[420*current + 21*(length-1) +: 21];\n"
        "      base_cur[length] = bank_base_flat[180*current + 9*(length-1) +: 9];\n",
    ),
    (
        "rtl/engine/bsd_eng_limits.sv",
        "flat copies of the bank arrays for the rewrite above",
        "  // present the current bank to the Huffman step\n",
        "  // present the current bank to the Huffman step\n"
        "  logic [$bits(bank_limit)-1:0] bank_limit_flat;\n"
        "  logic [$bits(bank_base)-1:0] bank_base_flat;\n"
        "  assign bank_limit_flat = bank_limit;\n"
        "  assign bank_base_flat = bank_base;\n",
    ),
    (
        "rtl/engine/bsd_eng_mtf.sv",
        "indexed part-select (+:) on the middle dimension of a 3-D packed array (read)",
        "    assign shadow_word[j] = shadow[j][32*read_word +: 32];\n",
        "    logic [2047:0] shadow_flat;\n"
        "    assign shadow_flat = shadow[j];\n"
        "    assign shadow_word[j] = shadow_flat[256*read_word +: 256];\n",
    ),
    (
        "rtl/engine/bsd_eng_mtf.sv",
        "indexed part-select (+:) on the outer dimension of a 2-D packed array (write)",
        "      list[32*write_word +: 32] <= restore_data;\n",
        "      for (int k = 0; k < 32; k++) begin\n"
        "        list[32*write_word + k] <= restore_data[8*k +: 8];\n"
        "      end\n",
    ),
]

RTL_FOLDERS = ["rtl/common", "rtl/engine", "rtl/spine"]
MODEL_FILES = ["sim/macros/*.v", "sim/macros/thermal_sensor_model.sv"]
PACKAGE = "sim/macros/thermal_sensor_pkg.sv"


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=pathlib.Path, required=True)
    parser.add_argument("--scratch", type=pathlib.Path, required=True)
    parser.add_argument("--bench", type=pathlib.Path, required=True)
    args = parser.parse_args()

    root = args.root.resolve()
    scratch = args.scratch.resolve()
    scratch.mkdir(parents=True, exist_ok=True)

    # apply the rewrites to scratch copies
    copies = {}
    for relative, construct, old, new in REWRITES:
        if relative not in copies:
            copies[relative] = (root / relative).read_text()
        text = copies[relative]
        count = text.count(old)
        if count == 0:
            print(f"icarus_compat: {relative}: not found, file may have changed ({construct})")
            continue
        if count > 1:
            sys.exit(f"icarus_compat: {relative}: {count} matches for one rewrite ({construct})")
        print(f"icarus_compat: {relative}:{line_of(text, text.index(old))}: {construct}")
        copies[relative] = text.replace(old, new)

    rewritten = {}
    for relative, text in copies.items():
        if text != (root / relative).read_text():
            target = scratch / pathlib.Path(relative).name
            target.write_text(text)
            rewritten[relative] = target

    # list the sources, package first
    sources = [root / PACKAGE]
    for folder in RTL_FOLDERS:
        for path in sorted((root / folder).glob("*.sv")):
            relative = str(path.relative_to(root))
            sources.append(rewritten.get(relative, path))
    for pattern in MODEL_FILES:
        sources.extend(sorted(root.glob(pattern)))
    sources.append(args.bench.resolve())

    (scratch / "sources.f").write_text("".join(f"{path}\n" for path in sources))
    print(f"icarus_compat: {len(sources)} sources, {len(rewritten)} scratch copies")


if __name__ == "__main__":
    main()
