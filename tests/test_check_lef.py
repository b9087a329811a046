#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts/views/check_lef.py"


def add_obstruction(text, width, height, notch_x, notch_y):
    rect = f"      RECT {notch_x + 10:.3f} {notch_y + 10:.3f} {notch_x + 20:.3f} {notch_y + 20:.3f} ;"
    return text.replace("  OBS\n", "  OBS\n    LAYER M3 ;\n" + rect + "\n", 1)


def move_pin_inward(text, width, height, notch_x, notch_y):
    return re.sub(r"(PIN clk\n.*?RECT +)0 ", r"\g<1>5 ", text, count=1, flags=re.S)


def pin_on_notch_edge(text, width, height, notch_x, notch_y):
    rect = f"RECT {notch_x - 0.084:.3f} {notch_y + 20:.3f} {notch_x:.3f} {notch_y + 20.024:.3f} ;"
    return re.sub(r"(PIN clk\n.*?)RECT [^;]*;", lambda match: match.group(1) + rect, text, count=1, flags=re.S)


def wrong_size(text, width, height, notch_x, notch_y):
    return re.sub(r"SIZE [0-9.]+ BY [0-9.]+", f"SIZE {width:.2f} BY {height + 1.08:.2f}", text, count=1)


def supply_off_m9(text, width, height, notch_x, notch_y):
    return re.sub(r"(PIN VDD\n.*?LAYER )M9", r"\g<1>M8", text, count=1, flags=re.S)


def unknown_line(text, width, height, notch_x, notch_y):
    return text.replace("  OBS\n", "  DENSITY\n  OBS\n", 1)


def no_macro(text, width, height, notch_x, notch_y):
    return text.replace("MACRO ofe", "MACRO other", 1).replace("END ofe", "END other", 1)


# Each case damages one thing in a copy of the hand-off LEF; the check must pass on the original and fail on each
# copy with the message given.
CASES = {
    "obstruction in the notch": (add_obstruction, "enters the notch"),
    "signal pin off the edge": (move_pin_inward, "is not on the die edge"),
    "pin on a notch edge": (pin_on_notch_edge, "touches the notch"),
    "wrong size": (wrong_size, "expected"),
    "supply pin on M8": (supply_off_m9, "expected M9 alone"),
    "unknown line": (unknown_line, "unexpected line"),
    "no macro": (no_macro, "no MACRO ofe"),
}


def run(lef, die, notch):
    command = [sys.executable, str(CHECK), str(lef), "--die", *map(str, die), "--notch", *map(str, notch)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("--notch", nargs=2, type=float, required=True)
    args = parser.parse_args()

    failures = 0
    code, output = run(args.lef, args.die, args.notch)
    if code != 0:
        print(f"FAIL original: the check fails on {args.lef}\n{output}")
        return 1
    print(f"ok   original passes")

    text = Path(args.lef).read_text()
    with tempfile.TemporaryDirectory() as folder:
        for name, (damage, message) in CASES.items():
            damaged = damage(text, *args.die, *args.notch)
            if damaged == text:
                print(f"FAIL {name}: the damage did not apply")
                failures += 1
                continue
            copy = Path(folder) / "damaged.lef"
            copy.write_text(damaged)
            code, output = run(copy, args.die, args.notch)
            if code == 1 and message in output:
                print(f"ok   {name}: {output.strip().splitlines()[0]}")
            else:
                print(f"FAIL {name}: exit {code}, no '{message}'\n{output}")
                failures += 1
    print(f"{len(CASES) - failures} of {len(CASES)} damaged copies caught")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
