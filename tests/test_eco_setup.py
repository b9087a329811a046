#!/usr/bin/env python3

import argparse
import os
import re
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RULES = "/opt/orfs/flow/platforms/asap7/rcx_patterns.rules"
TIMEOUT = 900

EXTRACT = """
read_db {{{odb}}}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file {{{rules}}}
write_spef {{{spef}}}
"""

# The worst setup slack at SS as the ECO session reads it, at a period of 1000 ps.
PROBE = """
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_db {{{odb}}}
read_sdc {{{sdc}}}
source {{{root}/flow/layer_rc.tcl}}
set_propagated_clock [all_clocks]
read_spef {{{spef}}}
puts "WORST [sta::time_sta_ui [sta::worst_slack_cmd max]]"
"""

SLACK = re.compile(r"^eco: ([^:\n]+): setup (-?\d+\.\d) ps", re.M)
VERDICT = re.compile(r"eco: round 1 ends with setup (-\d+\.\d) ps at (\S+) from (\S+)")


def run(command, log, **options):
    """Runs a command in a process group of its own, so that a time-out also ends the OpenROAD under make."""
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True,
                                   **options)
        try:
            code = process.wait(timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    return code, Path(log).read_text()


def openroad(script, text):
    script.write_text(text)
    return run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
               script.with_suffix(".log"), env=dict(os.environ, PLATFORM_DIR="/opt/orfs/flow/platforms/asap7"))


def session(folder, out, grade, cores):
    command = ["make", "--no-print-directory", "-C", str(ROOT), "eco-session", f"ECO_SESSION_IN={folder}",
               f"ECO_SESSION_OUT={out}", f"GRADE_DIR={grade}", f"NUM_CORES={cores}"]
    out.mkdir(parents=True, exist_ok=True)
    for path in out.iterdir():
        path.unlink()
    code, text = run(command, out / "make.log")
    return code, text, dict(SLACK.findall(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", type=Path, help="routed database in LVT and SLVT, with its .sdc beside it")
    parser.add_argument("--grade", type=Path, default=ROOT / "build/grade", help="graded Liberty folder")
    parser.add_argument("--work", type=Path, default=ROOT / "build/layoutchk/setup", help="folder for the cases")
    parser.add_argument("--cores", default=os.environ.get("NUM_CORES", "4"))
    args = parser.parse_args()
    odb = args.odb.resolve()
    sdc = odb.with_suffix(".sdc")
    grade = args.grade.resolve()
    work = args.work.resolve()
    for path in (odb, sdc, grade):
        if not path.exists():
            sys.exit(f"{path} does not exist")
    work.mkdir(parents=True, exist_ok=True)

    # PARASITICS AND THE CASE'S OWN SLACK
    spef = work / "extracted.spef"
    if not spef.exists():
        code, _ = openroad(work / "extract.tcl", EXTRACT.format(odb=odb, rules=RULES, spef=spef))
        if code or not spef.exists():
            sys.exit(f"could not extract {spef}")
    routed_sdc = sdc.read_text()
    if len(re.findall(r"-period [0-9.]+", routed_sdc)) != 1:
        sys.exit(f"{sdc} does not hold exactly one clock period")

    def constraints(period, extra=""):
        return re.sub(r"-period [0-9.]+", f"-period {period:.1f}", routed_sdc) + extra

    libs = sorted(str(path) for vt in ("LVT", "SLVT", "RVT") for path in (grade / "SS").glob(f"asap7sc7p5t_*_{vt}_*"))
    libs += sorted(str(path) for path in (grade / "SS").glob("fakeram*.lib"))
    probe_sdc = work / "probe.sdc"
    probe_sdc.write_text(constraints(1000.0))
    code, text = openroad(work / "probe.tcl", PROBE.format(libs=" ".join(libs), odb=odb, sdc=probe_sdc, root=ROOT,
                                                             spef=spef))
    worst = re.search(r"^WORST (-?[0-9.]+)$", text, re.M)
    if code or not worst:
        sys.exit(f"could not read the case's slack, see {work / 'probe.log'}")
    critical = 1000.0 - float(worst.group(1))
    print(f"case: worst path {critical:.1f} ps at SS")

    def case_folder(name, text):
        folder = work / name
        folder.mkdir(exist_ok=True)
        for path in folder.iterdir():
            path.unlink()
        (folder / "6_final.odb").symlink_to(odb)
        (folder / "6_final.spef").symlink_to(spef)
        (folder / "6_final.sdc").write_text(text)
        return folder

    passed = failed = 0

    def report(name, ok, detail, text):
        nonlocal passed, failed
        print(f"{'ok' if ok else 'MISS'}: {name}: {detail}")
        if not ok:
            print("\n".join(line for line in text.splitlines() if line.startswith(("eco:", "Error", "[ERROR")))[-4000:])
        passed += ok
        failed += not ok

    # TAKEN BACK
    # 60 ps of slack at the opening keeps the worst path's nets above the 50 ps guard, open to the repair, and a
    # 40 ps transition limit makes the repair chain BUFx4f on them (about 95 ps on the worst path).
    folder = case_folder("chain", constraints(critical + 60.0, "set_max_transition 40 [current_design]\n"))
    code, text, slack = session(folder, work / "chain_out", grade, args.cores)
    opening = float(slack.get("before", "nan"))
    repaired = float(slack.get("after the transition repair", "nan"))
    ending = float(list(slack.values())[-1]) if slack else float("nan")
    taken = len(re.findall(r"^eco: .* buffers taken back", text, re.M))
    report("the repair's chains are taken back", code == 0 and opening >= 0 and repaired < 0 and ending >= 0
           and taken > 0, f"exit {code}, setup {opening} ps before, {repaired} ps after the transition repair,"
           f" {ending} ps at the end ({list(slack)[-1] if slack else 'no slack line'}), {taken} nets taken back", text)

    # OPENED BELOW ZERO
    folder = case_folder("negative", constraints(critical - 10.0))
    code, text, slack = session(folder, work / "negative_out", grade, args.cores)
    verdict = VERDICT.search(text)
    written = (work / "negative_out" / "eco_placed.odb").exists()
    report("a round that ends below zero stops the stage with its worst path",
           code not in (0, None) and verdict is not None and not written,
           f"exit {code}, " + (f"'{verdict.group(0)}'" if verdict else "no verdict line")
           + (", database written" if written else ""), text)

    print(f"{passed} of {passed + failed} cases as expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
