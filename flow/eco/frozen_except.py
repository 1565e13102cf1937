#!/usr/bin/env python3
import argparse
import re
import sys

BEGIN = "# BEGIN except, written by flow/eco/frozen_except.py from the patch record"
END = "# END except"


def names_from_record(record, cones):
    """Added flops and removed start cells, as sign-off prints them."""
    added = []
    with open(cones) as file:
        text = file.read()
    block = re.search(r"set eco_new_registers \{(.*?)\n\}", text, re.S).group(1)
    for line in block.strip().splitlines():
        added.append(line.split()[0].strip("{}"))
    removed = []
    with open(record) as file:
        for line in file:
            if line.startswith("removed "):
                removed.append(line.split()[1])
    plain = lambda name: name.replace("\\", "")
    return sorted(plain(name) for name in added), sorted(plain(name) for name in removed)


def block_lines(added, removed):
    lines = [BEGIN, "except = ["]
    for name in added + removed:
        lines.append(f'  "{name}",')
    lines.append("]")
    lines.append(END)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True)
    parser.add_argument("--cones", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()

    added, removed = names_from_record(args.record, args.cones)
    wanted = block_lines(added, removed)
    with open(args.config) as file:
        text = file.read()
    match = re.search(re.escape(BEGIN) + r".*?" + re.escape(END), text, re.S)
    if match is None:
        print(f"FAIL: {args.config} has no except block between its markers")
        return 1
    if args.write:
        with open(args.config, "w") as file:
            file.write(text[:match.start()] + "\n".join(wanted) + text[match.end():])
        print(f"wrote {len(added)} added flops and {len(removed)} removed cells into {args.config}")
        return 0
    present = match.group(0).splitlines()
    if present != wanted:
        missing = sorted(set(wanted) - set(present))
        extra = sorted(set(present) - set(wanted))
        print(f"FAIL: the except list differs from the patch record: {len(missing)} missing, {len(extra)} not in the record")
        for line in (missing + extra)[:10]:
            print(f"  {line.strip()}")
        return 1
    print(f"PASS: the except list names the {len(added)} added flops and {len(removed)} removed cells of the patch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
