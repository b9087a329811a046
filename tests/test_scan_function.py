#!/usr/bin/env python3
"""Cases for scripts/check_scan_function.py: the kit's form and a two-term multiplexer pass; a function that is
not a scan multiplexer, an expression the script cannot parse, a file without scan flops and a missing file fail."""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts/check_scan_function.py"

CELL = """  cell (SDFHx1_ASAP7_75t_L) {{
    ff (IQN,IQNN) {{
      clocked_on : "CLK";
      next_state : "{state}";
    }}
  }}
"""


def library(*states, name="SDFHx1_ASAP7_75t_L"):
    return "library (test) {\n" + "".join(CELL.format(state=state).replace("SDFHx1_ASAP7_75t_L", name)
                                          for state in states) + "}\n"


CASES = [
    ("kit form", library("(!D * !SE) + (!D * !SI) + (SE * !SI)"), 0, "redundant term (!D * !SI)"),
    ("two-term inverse", library("(!D * !SE) + (SE * !SI)"), 0, "!(SE ? SI : D)"),
    ("plain multiplexer", library("(D * !SE) + (SE * SI)"), 0, "= SE ? SI : D"),
    ("SI inverted", library("(!D * !SE) + (SE * SI)"), 1, "is not a scan multiplexer"),
    ("unparsed", library("(!D * !SE) + (SE * !SI"), 1, "unbalanced"),
    ("unknown pin", library("(!D * !SE) + (SE * !TI)"), 1, "unknown pin TI"),
    ("no scan flop", library("!D", name="DFFHQNx1_ASAP7_75t_L"), 1, "no scan flop"),
]


def run(paths):
    result = subprocess.run([sys.executable, str(CHECK), *map(str, paths)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for label, text, expected, phrase in CASES:
            path = Path(folder) / f"{label.replace(' ', '_')}.lib"
            path.write_text(text)
            code, output = run([path])
            good = code == expected and phrase in output
            failures += not good
            print(f"{'ok  ' if good else 'FAIL'} {label}: exit {code}, expected {expected}")
        code, output = run([Path(folder) / "missing.lib"])
        good = code == 1 and "missing" in output
        failures += not good
        print(f"{'ok  ' if good else 'FAIL'} missing file: exit {code}, expected 1")
    print(f"test_scan_function: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
