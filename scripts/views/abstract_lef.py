#!/usr/bin/env python3
"""Turns OpenROAD's abstract of the block into the hand-off LEF: the same pins, obstructions over the L only."""

import argparse
import sys


def l_rects(width, height, notch_x, notch_y):
    return [(0.0, 0.0, width, notch_y), (0.0, notch_y, notch_x, height)]


def clip(rect, bounds):
    x0, y0, x1, y1 = rect
    pieces = []
    for bx0, by0, bx1, by1 in bounds:
        piece = (max(x0, bx0), max(y0, by0), min(x1, bx1), min(y1, by1))
        if piece[2] > piece[0] and piece[3] > piece[1]:
            pieces.append(piece)
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="write_abstract_lef output")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--notch", nargs=2, type=float, required=True, metavar=("X", "Y"))
    parser.add_argument("--exact", nargs="*", default=["M8", "M9"],
                        help="layers whose own shapes stay, so that the top can route and connect between them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.abstract) as handle:
        lines = handle.read().splitlines()
    start = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    end = [index for index, line in enumerate(lines) if line.strip() == "END ofe"]
    if len(start) != 1 or len(end) != 1 or not start[0] < end[0]:
        print(f"abstract_lef: {args.abstract}: expected one OBS section inside MACRO ofe", file=sys.stderr)
        return 1

    # LAYERS AND THEIR SHAPES
    layers = {}
    layer = None
    for line in lines[start[0] + 1:end[0]]:
        words = line.strip().rstrip(";").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = layers.setdefault(words[1], [])
        elif words[0] == "RECT" and layer is not None and len(words) == 5:
            layer.append(tuple(float(word) for word in words[1:]))
        elif words == ["END"]:
            break
        else:
            print(f"abstract_lef: cannot read obstruction line: {line.strip()}", file=sys.stderr)
            return 1
    if not layers:
        print(f"abstract_lef: {args.abstract}: no obstruction layers", file=sys.stderr)
        return 1

    # OBSTRUCTIONS
    # OpenROAD writes the notch's own blockage into every layer, so each layer is redrawn over the L alone.
    outline = l_rects(args.die[0], args.die[1], *args.notch)
    obstruction = ["  OBS"]
    for name, shapes in layers.items():
        rects = [piece for shape in shapes for piece in clip(shape, outline)]
        if not rects:
            continue
        if name not in args.exact:
            rects = outline
        obstruction.append(f"    LAYER {name} ;")
        obstruction += [f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in rects]
    obstruction.append("  END")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines[:start[0]] + obstruction + lines[end[0]:]) + "\n")
    print(f"abstract_lef: {len(layers)} layers, {', '.join(args.exact)} kept as drawn, the rest over the L")
    return 0


if __name__ == "__main__":
    sys.exit(main())
