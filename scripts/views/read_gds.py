#!/usr/bin/env python3
"""Reads the block's GDS in KLayout and checks its top cell and extent."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"read_gds: FAIL: top cells {tops}, expected {args.top}")
        return 1
    top = layout.cell(args.top)
    box = top.dbbox()
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())

    # The die boundary is drawn, so the extent is the die unless something sticks out of it.
    errors = []
    if box.left < -0.001 or box.bottom < -0.001 or box.right > args.size[0] + 0.001 or box.top > args.size[1] + 0.001:
        errors.append(f"extent {box} leaves the {args.size[0]} x {args.size[1]} um die")
    print(f"read_gds: {args.gds}: top {args.top}, extent {box}, {layout.cells()} cells, "
          f"empty cells: {', '.join(empty) or 'none'}")
    for error in errors:
        print(f"read_gds: {error}")
    print(f"read_gds: {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
