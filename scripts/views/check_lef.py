#!/usr/bin/env python3
"""Checks the block's abstract LEF against the L outline: size, pins on the die edge and the free notch."""

import argparse
import re
import sys


def parse_lef(path, macro_name):
    """Returns the macro's size, its pins ({name: {direction, use, shapes}}) and its obstruction shapes.

    A shape is (layer, x0, y0, x1, y1). Every line inside the macro must be understood, so that a
    construct this reader does not know fails the check rather than being skipped.
    """
    size = None
    pins = {}
    obstructions = []
    macro_found = False
    section = None
    pin = None
    port = False
    layer = None
    with open(path) as lef:
        lines = [line.split("#", 1)[0].strip() for line in lef]

    inside = False
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        words = line.rstrip(";").split()
        if not inside:
            if words[:2] == ["MACRO", macro_name]:
                inside = macro_found = True
            continue

        if words[0] == "END" and len(words) == 2 and words[1] == macro_name:
            inside = False
        elif section is None:
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
                layer = None
            elif words[0] in ("CLASS", "ORIGIN", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                pass
            else:
                raise ValueError(f"{path}:{number}: unexpected line in macro: {line}")
        elif section == "pin":
            if words[0] == "PORT":
                port = True
            elif words[0] == "END" and port:
                port = False
            elif words[0] == "END":
                section = None
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] in ("SHAPE", "CLASS") or words[0].startswith("ANTENNA"):
                pass
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                pin["shapes"].append(shape(layer, words, path, number))
            else:
                raise ValueError(f"{path}:{number}: unexpected line in pin: {line}")
        elif section == "obs":
            if words[0] == "END":
                section = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                obstructions.append(shape(layer, words, path, number))
            else:
                raise ValueError(f"{path}:{number}: unexpected line in obstruction: {line}")

    if not macro_found:
        raise ValueError(f"{path}: no MACRO {macro_name}")
    if inside or section is not None:
        raise ValueError(f"{path}: MACRO {macro_name} is not closed")
    if size is None:
        raise ValueError(f"{path}: MACRO {macro_name} has no SIZE")
    return size, pins, obstructions


def shape(layer, words, path, number):
    if layer is None:
        raise ValueError(f"{path}:{number}: shape before any LAYER")
    values = [float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+(e-?[0-9]+)?", word)]
    if words[0] == "RECT" and len(values) != 4 or len(values) < 4 or len(values) % 2:
        raise ValueError(f"{path}:{number}: cannot read shape: {' '.join(words)}")
    xs, ys = values[0::2], values[1::2]
    return (layer, min(xs), min(ys), max(xs), max(ys))


def edge_of(shape_box, width, height, notch, tolerance):
    """The die edge that a pin shape touches, or None. The notch's two edges count as edges too."""
    _, x0, y0, x1, y1 = shape_box
    notch_x, notch_y = notch
    if x0 <= tolerance:
        return "west"
    if y0 <= tolerance:
        return "south"
    if x1 >= width - tolerance and y1 <= notch_y + tolerance:
        return "east"
    if y1 >= height - tolerance and x1 <= notch_x + tolerance:
        return "north"
    if abs(x1 - notch_x) <= tolerance and y1 > notch_y:
        return "notch west"
    if abs(y1 - notch_y) <= tolerance and x1 > notch_x:
        return "notch south"
    return None


def check(path, macro_name, die, notch, supply_layer, tolerance=0.001):
    size, pins, obstructions = parse_lef(path, macro_name)
    width, height = die
    notch_x, notch_y = notch
    errors = []

    if abs(size[0] - width) > tolerance or abs(size[1] - height) > tolerance:
        errors.append(f"SIZE {size[0]} BY {size[1]}, expected {width} BY {height}")

    def in_notch(box, touching):
        _, x0, y0, x1, y1 = box
        if touching:
            return x1 >= notch_x - tolerance and y1 >= notch_y - tolerance
        return x1 > notch_x + tolerance and y1 > notch_y + tolerance

    # Obstructions may end on the notch's edges; pins may not touch them.
    for box in obstructions:
        if in_notch(box, touching=False):
            errors.append(f"obstruction on {box[0]} at ({box[1]}, {box[2]}) ({box[3]}, {box[4]}) enters the notch")
        if box[1] < -tolerance or box[2] < -tolerance or box[3] > width + tolerance or box[4] > height + tolerance:
            errors.append(f"obstruction on {box[0]} at ({box[1]}, {box[2]}) ({box[3]}, {box[4]}) leaves the die")

    if not pins:
        errors.append("no pins")
    for name, pin in sorted(pins.items()):
        if not pin["shapes"]:
            errors.append(f"pin {name} has no shape")
        for box in pin["shapes"]:
            if in_notch(box, touching=True):
                errors.append(f"pin {name} on {box[0]} at ({box[1]}, {box[2]}) ({box[3]}, {box[4]}) touches the notch")
            if pin["use"] not in ("POWER", "GROUND") and edge_of(box, width, height, notch, tolerance) is None:
                errors.append(f"pin {name} on {box[0]} at ({box[1]}, {box[2]}) is not on the die edge")

    supplies = {pin["use"] for pin in pins.values() if pin["use"] in ("POWER", "GROUND")}
    if supplies != {"POWER", "GROUND"}:
        errors.append(f"supply pins: {', '.join(sorted(supplies)) or 'none'}, expected POWER and GROUND")
    for name, pin in sorted(pins.items()):
        layers = {box[0] for box in pin["shapes"]}
        if pin["use"] in ("POWER", "GROUND") and layers != {supply_layer}:
            errors.append(f"supply pin {name} on {', '.join(sorted(layers))}, expected {supply_layer} alone")
    return errors, len(pins), len(obstructions)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", default="ofe")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--notch", nargs=2, type=float, required=True, metavar=("X", "Y"))
    parser.add_argument("--supply-layer", default="M9")
    args = parser.parse_args()

    try:
        errors, pin_count, obstruction_count = check(args.lef, args.macro, args.die, args.notch, args.supply_layer)
    except (OSError, ValueError) as error:
        print(f"check_lef: FAIL: {error}")
        return 1
    for error in errors:
        print(f"check_lef: {error}")
    verdict = "FAIL" if errors else "PASS"
    print(f"check_lef: {verdict}: {args.lef}, {pin_count} pins, {obstruction_count} obstruction shapes, "
          f"{len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
