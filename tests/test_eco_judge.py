#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RULES = "/opt/orfs/flow/platforms/asap7/rcx_patterns.rules"

EXTRACT = """
read_db {{{odb}}}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file {{{rules}}}
write_spef {{{spef}}}
"""

NETS = """
read_db {{{odb}}}
foreach net [[ord::get_db_block] getNets] {{
  if {{[$net getSigType] eq "SIGNAL"}} {{ puts "NET [$net getName]" }}
}}
"""


def openroad(script, log):
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
                            capture_output=True, text=True, timeout=1800)
    log.write_text(result.stdout + result.stderr)
    return result


def judge(folder, grade, mark="63.0", limit="69.0"):
    command = ["make", "--no-print-directory", "-C", str(ROOT), "eco-judge", f"ECO_JUDGE_DIR={folder}",
               f"GRADE_DIR={grade}", f"ECO_MARK={mark}", f"ECO_JUDGE_LIMIT={limit}", "NUM_CORES=2"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    verdict = folder / "eco_judge.txt"
    lines = verdict.read_text().splitlines() if verdict.exists() else None
    return result.returncode, lines, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", type=Path, help="routed database, with its .sdc beside it")
    parser.add_argument("--grade", type=Path, default=ROOT / "build/grade", help="graded Liberty folder")
    parser.add_argument("--work", type=Path, default=ROOT / "build/layoutchk/judge", help="folder for the cases")
    args = parser.parse_args()
    odb = args.odb.resolve()
    sdc = odb.with_suffix(".sdc")
    grade = args.grade.resolve()
    work = args.work.resolve()
    for path in (odb, sdc, grade):
        if not path.exists():
            sys.exit(f"{path} does not exist")
    work.mkdir(parents=True, exist_ok=True)

    spef = work / "extracted.spef"
    if not spef.exists():
        script = work / "extract.tcl"
        script.write_text(EXTRACT.format(odb=odb, rules=RULES, spef=spef))
        if openroad(script, script.with_suffix(".log")).returncode or not spef.exists():
            sys.exit(f"could not extract {spef}")
    script = work / "nets.tcl"
    script.write_text(NETS.format(odb=odb))
    result = openroad(script, script.with_suffix(".log"))
    nets = re.findall(r"^NET (\S+)$", result.stdout, re.M)
    if result.returncode or not nets:
        sys.exit("could not list the nets of the database")

    def case_folder(name, changed=True, parasitics=True):
        folder = work / name
        folder.mkdir(exist_ok=True)
        for path in folder.iterdir():
            path.unlink()
        (folder / "6_final.odb").symlink_to(odb)
        (folder / "6_final.sdc").symlink_to(sdc)
        if parasitics:
            (folder / "6_final.spef").symlink_to(spef)
        if changed:
            (folder / "eco_changed_nets.txt").write_text("\n".join(nets + ["no_such_net"]) + "\n")
        return folder

    passed = failed = 0

    def report(name, ok, detail):
        nonlocal passed, failed
        print(f"{'ok' if ok else 'MISS'}: {name}: {detail}")
        passed += ok
        failed += not ok

    # The gcd case's own transitions reach about 145 ps at SS, so its clean case takes marks above them.
    code, lines, output = judge(case_folder("clean"), grade, mark="300.0", limit="300.0")
    counted = re.search(r"eco_judge: (\d+) nets routed again, (\d+) of them in the result", output)
    ok = code == 0 and lines == [] and counted and int(counted.group(2)) == len(nets)
    report("every net changed, under the marks", ok, f"exit {code}, {lines if lines is None else len(lines)} lines,"
           f" {counted.group(0) if counted else 'no count line'}")
    if not ok:
        print(output[-3000:])

    code, lines, output = judge(case_folder("low_mark"), grade, mark="1.0", limit="300.0")
    changed = [line for line in lines or [] if line.startswith("changed ")]
    report("a mark of 1 ps lists the changed nets", code == 0 and len(changed) > 0,
           f"exit {code}, {len(changed)} changed lines")

    code, lines, output = judge(case_folder("low_limit"), grade, mark="300.0", limit="1.0")
    over = [line for line in lines or [] if line.startswith("limit ")]
    report("a limit of 1 ps lists the pins", code == 0 and len(over) > 0, f"exit {code}, {len(over)} limit lines")

    code, lines, output = judge(case_folder("no_list", changed=False), grade)
    report("no list of changed nets", code != 0 and "eco_changed_nets.txt is missing" in output, f"exit {code}")

    code, lines, output = judge(case_folder("no_parasitics", parasitics=False), grade)
    report("no parasitics", code != 0, f"exit {code}")

    print(f"{passed} of {passed + failed} cases as expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
