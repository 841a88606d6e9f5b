#!/usr/bin/env python3
"""Write a copy of exp_compact with one byte of its keep-old compare stuck at 1."""

import argparse
import sys

MODULE_LINE = "module exp_compact #("
COMPARE_LINE = "keep_old[p] = (2'(p >> 4) == e4_offset[5:4]) & (4'(p) < e4_offset[3:0]);"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="rtl/exp_compact.sv")
    parser.add_argument("--byte", type=int, required=True, help="byte of the slot bus, 0 to 63")
    parser.add_argument("--module", required=True, help="name of the mutated module")
    parser.add_argument("--out", required=True)
    parser.add_argument("--header", required=True, help="include file that names the byte for the cover")
    args = parser.parse_args()

    if not 0 <= args.byte < 64:
        sys.exit(f"byte {args.byte} is not on the 64-byte slot bus")

    with open(args.rtl) as source:
        lines = source.read().split("\n")

    # Each line must be found exactly once, or the copy would not be the mutant we mean
    for wanted in (MODULE_LINE, COMPARE_LINE):
        count = sum(line.strip() == wanted for line in lines)
        if count != 1:
            sys.exit(f"{args.rtl}: expected the line '{wanted}' once, found it {count} times")

    mutated = []
    for number, line in enumerate(lines, start=1):
        if line.strip() == MODULE_LINE:
            line = line.replace("module exp_compact", f"module {args.module}")
        elif line.strip() == COMPARE_LINE:
            line = line.replace("(4'(p) < e4_offset[3:0])", f"((p == {args.byte}) | (4'(p) < e4_offset[3:0]))")
            print(f"{args.rtl}:{number}: compare of byte {args.byte} stuck at 1")
        mutated.append(line)

    with open(args.out, "w") as target:
        target.write("\n".join(mutated))

    with open(args.header, "w") as header:
        header.write(f"`define MUTANT_BYTE {args.byte}\n")


if __name__ == "__main__":
    main()
