#!/usr/bin/env python3
"""Power of a level by kind of cell, from sign-off's per-instance power
table (build/signoff/<design>/power/instances.tsv). The kinds follow the
instance names that each step of the flow gives, as flow/cell_growth.tcl
counts them; every other cell came from synthesis. Blocks (the tiles in
the top) are counted apart."""
import csv
import fnmatch
import sys

KINDS = [
    ("port buffers", ["input_*", "output_*", "input[0-9]*", "output[0-9]*"]),
    ("clock tree", ["clkbuf_*", "clkload*", "cts_*", "reg_clk_delay*", "tile_clk_trunk*",
                    "tree_clk_delay*", "u_tile*_clk_buf*", "u_tile*_clk_delay*"]),
    ("hold buffers", ["hold[0-9]*"]),
    ("repeaters", ["split[0-9]*", "wire[0-9]*", "max_length[0-9]*", "load_slew[0-9]*",
                   "max_cap[0-9]*", "fanout[0-9]*"]),
    ("timing repair", ["rebuffer[0-9]*", "gate_clone[0-9]*", "clone[0-9]*", "sizeup*"]),
]


def kind_of(name, cell, blocks):
    if cell in blocks:
        return "blocks"
    for kind, patterns in KINDS:
        if any(fnmatch.fnmatchcase(name, p) for p in patterns):
            return kind
    return "from synthesis"


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: power_by_kind.py instances.tsv [BLOCK_CELL ...]")
    blocks = set(sys.argv[2:])
    totals = {}
    rows = 0
    with open(sys.argv[1], newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            name = row["instance"].replace("\\", "")
            kind = kind_of(name, row["cell"], blocks)
            totals[kind] = totals.get(kind, 0.0) + float(row["total_w"])
            rows += 1
    if rows == 0:
        sys.exit("power_by_kind: no instance in " + sys.argv[1])
    whole = sum(totals.values())
    for kind in [k for k, _ in KINDS] + ["from synthesis", "blocks"]:
        if kind in totals:
            print(f"{kind:16s} {totals[kind] * 1e3:9.3f} mW {100 * totals[kind] / whole:6.2f} %")
    print(f"{'all':16s} {whole * 1e3:9.3f} mW")


if __name__ == "__main__":
    main()
