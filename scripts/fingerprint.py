#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

VARIANTS = ["base", "eco1", "eco2", "eco3", "eco"]

# Figures read from the logs, by pattern. A pattern with a group keeps the group, one without keeps the whole line.
LINES = [
    r"\[INFO GPL-1001\] .*",
    r"\[INFO GPL-1014\] .*",
    r"original HPWL\s+\S+ u",
    r"legalized HPWL\s+\S+ u",
    r"\[INFO CTS-0036\] .*",
    r"\[INFO CTS-0010\] .*",
    r"\[INFO RSZ-\d+\] (?:Inserted|Resized|Found|Repair|Swapped|Cloned|Removed|Moved).*",
    r"(?:clock_tree|post_cts|pre_cts): (?:clock balance|clock transition pass|transition pass|tree builder on)[^:]*[^\n]{0,160}",
    r"post_cts: balance .*",
    r"\[INFO GRT-0018\] .*",
    r"\[INFO GRT-0096\] .*",
    r"\[INFO DRT-0195\] .*",
    r"Number of violations = \d+",
    r"\[INFO DRT-0198\] .*",
    r"eco: (?:round|before|after|\d+ nets|\d+ target|\d+ new|\d+ size|\d+ guarded|\d+ buffers|legalization).*",
    r"eco_route: attempt .*",
    r"eco_judge: \d+ nets routed again.*",
    r"eco_judge: worst pin .*",
    r"eco_stage: .*",
    r"(?:setup|hold) (?:WNS|slack)[^\n]*",
]
PATTERN = re.compile("|".join(f"(?:{line})" for line in LINES))
STAGE_ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([0-9a-f]{20})\s*$")


def netlist_digest(path):
    """md5 of the synthesized netlist without its source attributes, which name the checkout's folder."""
    text = path.read_text()
    return hashlib.md5(re.sub(r'\(\* src = "[^"]*" \*\)', "", text).encode()).hexdigest()


def fingerprint(work):
    rows = []
    results = work / "results/asap7/ofe/base"
    netlist = results / "1_2_yosys.v"
    if not netlist.exists():
        sys.exit(f"fingerprint: {netlist} is missing")
    rows.append(("synthesis", "netlist md5 without src attributes", netlist_digest(netlist)))
    stat = work / "reports/asap7/ofe/base/synth_stat.txt"
    if not stat.exists():
        sys.exit(f"fingerprint: {stat} is missing")
    text = stat.read_text()
    cells = re.search(r"^\s+(\d+)\s+\S+\s+cells$", text, re.M)
    area = re.search(r"Chip area for module '\\ofe': ([\d.]+)", text)
    if not cells or not area:
        sys.exit(f"fingerprint: no cell count or area in {stat}")
    rows.append(("synthesis", "cells", cells.group(1)))
    rows.append(("synthesis", "area um2", area.group(1)))
    for variant in VARIANTS:
        logs = work / "logs/asap7/ofe" / variant
        if not logs.is_dir():
            continue
        for log in sorted(path for path in logs.glob("*.log") if not path.stem.endswith(".tmp")):
            stage = f"{variant}/{log.stem}"
            text = log.read_text(errors="replace")
            for line in text.splitlines():
                row = STAGE_ROW.match(line)
                if row and row.group(1) == log.stem:
                    rows.append((stage, "odb sha1", row.group(4)))
                    rows.append((stage, "elapsed s", row.group(2)))
                    rows.append((stage, "peak MB", row.group(3)))
                    continue
                match = PATTERN.search(line)
                if match:
                    rows.append((stage, "line", " ".join(match.group(0).split())))
    return rows


# Figures that follow the machine's load, not the run's result.
UNCOMPARED = {"elapsed s", "peak MB"}


def read(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"fingerprint: {path}:{number} is not a fingerprint line")
        rows.append(tuple(fields))
    return rows


def compare(first, second):
    one = [row for row in read(first) if row[1] not in UNCOMPARED]
    two = [row for row in read(second) if row[1] not in UNCOMPARED]
    for index, (a, b) in enumerate(zip(one, two)):
        if a != b:
            print(f"first difference at line {index + 1} of the compared figures:")
            print(f"  {first}: {' | '.join(a)}")
            print(f"  {second}: {' | '.join(b)}")
            return 1
    if len(one) != len(two):
        shorter = first if len(one) < len(two) else second
        print(f"equal for {min(len(one), len(two))} figures, then {shorter} ends")
        return 1
    print(f"equal: {len(one)} figures")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, help="the flow's work folder (build/flow)")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--compare", nargs=2, metavar="FINGERPRINT")
    args = parser.parse_args()
    if args.compare:
        sys.exit(compare(*args.compare))
    if not args.work or not args.out:
        parser.error("--work and --out are needed unless --compare is given")
    rows = fingerprint(args.work)
    args.out.write_text("".join("\t".join(row) + "\n" for row in rows))
    print(f"fingerprint: {len(rows)} figures in {args.out}")


if __name__ == "__main__":
    main()
