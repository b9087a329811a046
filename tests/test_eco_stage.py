#!/usr/bin/env python3

import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STAGE = ROOT / "scripts/eco_stage.sh"
FAKE = ROOT / "tests/eco/fake_make.py"

CHANGED = "changed u_a/n1 u_a/g1/A 64.20 mark 63.0"
LIMIT = "limit u_b/n2 u_b/g2/A 69.40"

# name, plan, expected exit status (0 or not), calls, text that the output must hold
CASES = [
    ("second round passes its judge", {}, 0,
     ["round 1 base eco1", "round 2 eco1 eco", "judge 2"], "round 2 passes its judge"),
    ("a changed net over the mark brings a third round", {"verdicts": {"2": [CHANGED]}}, 0,
     ["round 1 base eco1", "round 2 eco1 eco", "judge 2", "round 3 eco2 eco", "judge 3"], "round 3 passes"),
    ("a pin over the limit after the fourth round fails the stage",
     {"verdicts": {"2": [LIMIT], "3": [LIMIT], "4": [LIMIT]}}, 1,
     ["round 1 base eco1", "round 2 eco1 eco", "judge 2", "round 3 eco2 eco", "judge 3", "round 4 eco3 eco",
      "judge 4"], "u_b/g2/A 69.40"),
    ("changed nets under the limit after the fourth round are listed",
     {"verdicts": {"2": [CHANGED], "3": [CHANGED], "4": [CHANGED]}}, 0,
     ["round 1 base eco1", "round 2 eco1 eco", "judge 2", "round 3 eco2 eco", "judge 3", "round 4 eco3 eco",
      "judge 4"], "u_a/g1/A 64.20"),
    ("a round that changes nothing ends the rounds, and a pin over the limit fails",
     {"verdicts": {"2": [LIMIT], "3": [LIMIT]}, "unchanged": ["3"]}, 1,
     ["round 1 base eco1", "round 2 eco1 eco", "judge 2", "round 3 eco2 eco", "judge 3"], "u_b/g2/A 69.40"),
    ("a judge that writes no verdict fails the stage", {"silent": ["2"]}, 1,
     ["round 1 base eco1", "round 2 eco1 eco", "judge 2"], "wrote no"),
    ("a round that fails stops the stage", {"fail": ["2"]}, 1,
     ["round 1 base eco1", "round 2 eco1 eco"], ""),
]


def main():
    failed = 0
    for name, plan, expected, calls, text in CASES:
        with tempfile.TemporaryDirectory() as work:
            root = Path(work)
            result = subprocess.run([str(STAGE)], env=dict(os.environ, ECO_ROOT=str(root), MAKE=str(FAKE),
                                                           FAKE_ECO_PLAN=json.dumps(plan)),
                                    capture_output=True, text=True, timeout=60)
            output = result.stdout + result.stderr
            seen = (root / "calls.txt").read_text().splitlines() if (root / "calls.txt").exists() else []
            problems = []
            if (result.returncode == 0) != (expected == 0):
                problems.append(f"exit {result.returncode}")
            if seen != calls:
                problems.append(f"calls {seen}")
            if text and text not in output:
                problems.append(f"no '{text}' in the output")
            rounds = [call for call in calls if call.startswith("round ")]
            last = rounds[-1].split()[1] if rounds else None
            final = root / "results/asap7/ofe/eco/round.txt"
            if expected == 0 and (not final.exists() or final.read_text().strip() != last):
                problems.append("variant eco does not hold the last round")
            print(f"{'ok' if not problems else 'MISS'}: {name}" + (f": {'; '.join(problems)}" if problems else ""))
            if problems:
                print(output)
                failed += 1
    print(f"{len(CASES) - failed} of {len(CASES)} cases as expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
