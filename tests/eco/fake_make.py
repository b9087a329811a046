#!/usr/bin/env python3
# Stands in for make in the ECO stage's test: a round writes a marker into its variant's folders, and the judge
# writes the verdict that FAKE_ECO_PLAN gives for the round whose result it reads.
import json
import os
import sys
from pathlib import Path

root = Path(os.environ["ECO_ROOT"])
plan = json.loads(os.environ["FAKE_ECO_PLAN"])
arguments = dict(argument.split("=", 1) for argument in sys.argv[1:] if "=" in argument)
target = [argument for argument in sys.argv[1:] if "=" not in argument and not argument.startswith("-")][0]
log = root / "calls.txt"

if target == "eco-round":
    number = arguments["ECO_ROUND"]
    with log.open("a") as stream:
        stream.write(f"round {number} {Path(arguments['ECO_ROUND_IN']).name} {arguments['ECO_ROUND_VARIANT']}\n")
    if str(number) in plan.get("fail", []):
        sys.exit(2)
    for kind in ("results", "logs", "reports"):
        folder = root / kind / "asap7/ofe" / arguments["ECO_ROUND_VARIANT"]
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "round.txt").write_text(number + "\n")
    if str(number) in plan.get("unchanged", []):
        (root / "results/asap7/ofe" / arguments["ECO_ROUND_VARIANT"] / "eco_unchanged").touch()
elif target == "eco-judge":
    folder = Path(arguments["ECO_JUDGE_DIR"])
    number = (folder / "round.txt").read_text().strip()
    with log.open("a") as stream:
        stream.write(f"judge {number}\n")
    if number in plan.get("silent", []):
        sys.exit(0)
    lines = plan.get("verdicts", {}).get(number, [])
    (folder / "eco_judge.txt").write_text("".join(line + "\n" for line in lines))
else:
    sys.exit(f"fake_make: unknown target {target}")
