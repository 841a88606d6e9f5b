#!/usr/bin/env python3
"""Write a copy of exp_compact or exp_packer with one of its surviving mutants."""

import argparse
import sys

# Keep-old compare of the compaction, stuck at 1 for one byte
KEEP_OLD_LINE = "keep_old[p] = (2'(p >> 4) == e4_offset[5:4]) & (4'(p) < e4_offset[3:0]);"
KEEP_OLD_TERM = "(4'(p) < e4_offset[3:0])"

# Wide select of the 12-byte layout at start 8 (e3_wide_select[136]), stuck at 0 at
# pin A bit 1 of one AND: thread 3, lane 14, byte 2, which is byte q = 46 of the pass
WIDE_SELECT_LINE = "layout_bytes[n-1][w][u][8*place +: 8] = {8{select}} & e3_lanes[32*lane + 8*part +: 8];"
WIDE_SELECT_MASK = " & ((n == 3 && w == 2 && u == 8 && q == 46) ? 8'hFD : 8'hFF);"

# Valid of the packer's first stage, its input stuck at 1 below the reset
PACKER_VALID_LINE = "e2_valid <= e1_valid;"

# Port that carries the stuck byte when it is left free
SCAN_PORT_LINE = "input  logic                     scan_en,"


def replace_once(lines, wanted, rewrite, path):
    """Rewrite the one line whose text is wanted, or stop."""
    found = [number for number, line in enumerate(lines) if line.strip() == wanted]
    if len(found) != 1:
        sys.exit(f"{path}: expected the line '{wanted}' once, found it {len(found)} times")
    number = found[0]
    lines[number] = rewrite(lines[number])
    return number + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="rtl/exp_compact.sv or rtl/exp_packer.sv")
    parser.add_argument("--mutant", choices=("keep-old", "wide-select", "packer-valid"), default="keep-old")
    parser.add_argument("--byte", help="keep-old: byte of the slot bus, 0 to 63, or 'free' for a port")
    parser.add_argument("--module", required=True, help="name of the mutated module")
    parser.add_argument("--out", required=True)
    parser.add_argument("--header", required=True, help="include file that tells the miter which mutant it has")
    args = parser.parse_args()

    with open(args.rtl) as source:
        lines = source.read().split("\n")

    original = "exp_packer" if args.mutant == "packer-valid" else "exp_compact"
    rename = lambda line: line.replace(f"module {original}", f"module {args.module}")
    replace_once(lines, f"module {original} #(", rename, args.rtl)

    if args.mutant == "keep-old":
        if args.byte == "free":
            stuck = "(p == mutant_byte)"
            add_port = lambda line: line + "\n  input  logic [5:0]               mutant_byte,"
            replace_once(lines, SCAN_PORT_LINE, add_port, args.rtl)
            define = "`define MUTANT_BYTE_FREE\n"
            what = "compare of the byte on port mutant_byte stuck at 1"
        elif args.byte is not None and args.byte.isdigit() and int(args.byte) < 64:
            stuck = f"(p == {int(args.byte)})"
            define = f"`define MUTANT_BYTE {int(args.byte)}\n"
            what = f"compare of byte {int(args.byte)} stuck at 1"
        else:
            sys.exit(f"--byte {args.byte}: give a byte of the 64-byte slot bus or 'free'")
        stick = lambda line: line.replace(KEEP_OLD_TERM, f"({stuck} | {KEEP_OLD_TERM})")
        number = replace_once(lines, KEEP_OLD_LINE, stick, args.rtl)

    elif args.mutant == "wide-select":
        stick = lambda line: line.replace(";", WIDE_SELECT_MASK)
        number = replace_once(lines, WIDE_SELECT_LINE, stick, args.rtl)
        define = "`define MUTANT_WIDE_SELECT\n"
        what = "select of thread 3, lane 14, bit 17 in the 12-byte layout at start 8 stuck at 0"

    else:
        stick = lambda line: line.replace("e1_valid;", "1'b1;")
        number = replace_once(lines, PACKER_VALID_LINE, stick, args.rtl)
        define = "`define MUTANT_PACKER_VALID\n"
        what = "input of e2_valid stuck at 1"

    print(f"{args.rtl}:{number}: {what}")

    with open(args.out, "w") as target:
        target.write("\n".join(lines))

    with open(args.header, "w") as header:
        header.write(define)


if __name__ == "__main__":
    main()
