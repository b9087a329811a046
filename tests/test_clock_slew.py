#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("SS", "TT", "FF")
RULES = "/opt/orfs/flow/platforms/asap7/rcx_patterns.rules"

# The platform's extraction rules hold one process corner, so the three files come out the same.
EXTRACT = """
read_db {{{odb}}}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file {{{rules}}}
write_spef {{{spef}}}
"""

# The leaf buffer with the most register clock pins on its output net.
PICK_LEAF = """
proc is_buffer {inst} { return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] }
set leaf ""
set most 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {$driver ne "" && [is_buffer $driver] && [llength $registers] > $most} {
    set leaf $net
    set buffer $driver
    set most [llength $registers]
    set register [lindex $registers 0]
  }
}
if {$leaf eq ""} { error "no leaf clock net in the database" }
"""

EDITS = {
    "weak": """
        set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
        $buffer swapMaster $weak
        puts "EDITED [$leaf getName] [$buffer getName]"
    """,
    "detached": """
        set floating [odb::dbNet_create $block test_floating_clock]
        $register disconnect
        $register connect $floating
        puts "EDITED [$leaf getName] [[$register getInst] getName]"
    """,
}


def openroad(script, log):
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
                            capture_output=True, text=True, timeout=1800)
    log.write_text(result.stdout + result.stderr)
    return result


def extract(odb, spef_dir, work):
    spef_dir.mkdir(parents=True, exist_ok=True)
    for corner in CORNERS:
        spef = spef_dir / f"{corner}.spef"
        script = work / f"extract_{corner}.tcl"
        script.write_text(EXTRACT.format(odb=odb, rules=RULES, spef=spef))
        result = openroad(script, script.with_suffix(".log"))
        if result.returncode or not spef.exists():
            sys.exit(f"could not extract {spef}, see {script.with_suffix('.log')}")


def edit(source, target, name):
    script = target.with_suffix(".tcl")
    script.write_text(f"read_db {{{source}}}\nset block [ord::get_db_block]\n{PICK_LEAF}\n{EDITS[name]}\n"
                      f"write_db {{{target}}}\n")
    result = openroad(script, target.with_suffix(".log"))
    edited = re.findall(r"^EDITED (\S+) (\S+)", result.stdout, re.M)
    if result.returncode or not target.exists() or not edited:
        sys.exit(f"could not edit the copy, see {target.with_suffix('.log')}")
    return edited[0]


def run_check(case_dir, odb, spef_dir, grade, sdc):
    report = case_dir / "clock_slew.txt"
    command = ["make", "--no-print-directory", "-C", str(ROOT), "clock-slew", f"CHECK_ODB={odb}",
               f"CLOCK_SLEW_SPEF_DIR={spef_dir}", f"CLOCK_SLEW_REPORT={report}", f"GRADE_DIR={grade}"]
    result = subprocess.run(command, env=dict(os.environ, CHECK_SDC=str(sdc)), capture_output=True, text=True,
                            timeout=3 * 3600)
    output = result.stdout + result.stderr
    verdicts = re.findall(r"^clock_slew: (PASS|FAIL)\b", output, re.M)
    failures = [line for line in output.splitlines() if re.match(r"FAIL |clock_slew: FAIL", line)]
    return result.returncode, (verdicts[-1] if verdicts else None), failures, output


def class_rows(output):
    # Rows of the class table at each corner, as {corner: {class: (nets, pins, over)}}.
    rows = {}
    corner = None
    for line in output.splitlines():
        heading = re.match(r"^Clock transitions of .* at (\S+), parasitics", line)
        if heading:
            corner = heading.group(1)
            rows[corner] = {}
            continue
        row = re.match(r"^(pin net|trunk|clock-gate output|leaf|SRAM pin)\s+(\d+)\s+(\d+)\s+(\d+)\s", line)
        if row and corner:
            rows[corner][row.group(1)] = tuple(int(value) for value in row.group(2, 3, 4))
    return rows


def spef_without_net(source, target, net):
    # Drops the net's *D_NET section, as a file extracted before the net existed would be.
    text = source.read_text()
    index = re.search(rf"^\*(\d+) {re.escape(net)}$", text, re.M)
    if not index:
        sys.exit(f"{net} is not in the name map of {source}")
    section = re.compile(rf"^\*D_NET \*{index.group(1)} .*?^\*END\n", re.M | re.S)
    trimmed, count = section.subn("", text)
    if count != 1:
        sys.exit(f"found {count} sections for {net} in {source}")
    target.write_text(trimmed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", type=Path, help="routed database whose clock pins all pass at the three corners")
    parser.add_argument("spef_dir", type=Path, help="folder with its SS.spef, TT.spef and FF.spef")
    parser.add_argument("--extract", action="store_true", help="extract the parasitics into spef_dir if missing")
    parser.add_argument("--sdc", type=Path, help="constraints of the database (default: its .sdc beside it)")
    parser.add_argument("--grade", type=Path, default=ROOT / "build/grade", help="graded Liberty folder")
    parser.add_argument("--work", type=Path, default=ROOT / "build/layoutchk/slew", help="folder for the cases")
    args = parser.parse_args()
    odb = args.odb.resolve()
    spef_dir = args.spef_dir.resolve()
    grade = args.grade.resolve()
    sdc = (args.sdc or odb.with_suffix(".sdc")).resolve()
    work = args.work.resolve()
    for path in (odb, sdc, grade):
        if not path.exists():
            sys.exit(f"{path} does not exist")
    work.mkdir(parents=True, exist_ok=True)
    if args.extract and not all((spef_dir / f"{corner}.spef").exists() for corner in CORNERS):
        extract(odb, spef_dir, work)

    passed = failed = 0

    def judge(name, ok, expected, code, verdict, lines):
        nonlocal passed, failed
        print(f"{'ok' if ok else 'MISS'}: {name}: expected {expected}, got {verdict}, exit {code}")
        for line in lines[:3]:
            print(f"    {line}")
        passed += ok
        failed += not ok

    def case(name, *, odb=odb, spef_dir=spef_dir, grade=grade, sdc=sdc, reason):
        # Each failing case must fail for its own reason: a FAIL line that matches the pattern.
        case_dir = work / re.sub(r"\W+", "_", name).strip("_")
        case_dir.mkdir(parents=True, exist_ok=True)
        code, verdict, failures, output = run_check(case_dir, odb, spef_dir, grade, sdc)
        (case_dir / "output.txt").write_text(output)
        hits = [line for line in failures if re.search(reason, line)]
        judge(name, verdict == "FAIL" and code != 0 and bool(hits), "FAIL", code, verdict, hits or failures)
        return output

    # PASSING DATABASE
    base_dir = work / "base"
    base_dir.mkdir(parents=True, exist_ok=True)
    code, verdict, failures, output = run_check(base_dir, odb, spef_dir, grade, sdc)
    (base_dir / "output.txt").write_text(output)
    rows = class_rows(output)
    counted = all(corner in rows and rows[corner].get("leaf", (0, 0, 0))[1] > 0 for corner in CORNERS)
    judge(f"routed database with its own parasitics ({odb})", verdict == "PASS" and code == 0 and counted, "PASS",
          code, verdict, failures)
    if verdict != "PASS":
        print(output[-3000:])
    for corner in CORNERS:
        for title, (nets, pins, over) in rows.get(corner, {}).items():
            print(f"    {corner} {title}: {nets} nets, {pins} pins, {over} over")

    # MISSING AND BROKEN PARASITICS
    partial = work / "spef_no_tt"
    partial.mkdir(exist_ok=True)
    for corner in ("SS", "FF"):
        shutil.copyfile(spef_dir / f"{corner}.spef", partial / f"{corner}.spef")
    (partial / "TT.spef").unlink(missing_ok=True)
    case("TT parasitics missing", spef_dir=partial, reason=r"no readable parasitics for TT")

    empty = work / "spef_empty_ss"
    empty.mkdir(exist_ok=True)
    for corner in ("TT", "FF"):
        shutil.copyfile(spef_dir / f"{corner}.spef", empty / f"{corner}.spef")
    (empty / "SS.spef").write_text("")
    case("SS parasitics empty", spef_dir=empty, reason=r"no readable parasitics for SS")

    truncated = work / "spef_truncated_ff"
    truncated.mkdir(exist_ok=True)
    for corner in ("SS", "TT"):
        shutil.copyfile(spef_dir / f"{corner}.spef", truncated / f"{corner}.spef")
    text = (spef_dir / "FF.spef").read_text()
    (truncated / "FF.spef").write_text(text[: len(text) * 6 // 10])
    case("FF parasitics cut off at 60%", spef_dir=truncated,
         reason=r"read_spef|lack parasitics|register clock pins are not")

    # WEAK LEAF BUFFER AND DETACHED REGISTER
    weak_odb = work / "weak_leaf.odb"
    leaf_net, buffer = edit(odb, weak_odb, "weak")
    case(f"leaf buffer {buffer} swapped to BUFx2 ({leaf_net})", odb=weak_odb,
         reason=r"clock pins over 40\.0 ps")

    trimmed = work / "spef_no_leaf"
    trimmed.mkdir(exist_ok=True)
    for corner in CORNERS:
        spef_without_net(spef_dir / f"{corner}.spef", trimmed / f"{corner}.spef", leaf_net)
    case(f"parasitics without leaf net {leaf_net}", spef_dir=trimmed, reason=r"clock nets lack parasitics")

    detached_odb = work / "detached.odb"
    _, register = edit(odb, detached_odb, "detached")
    case(f"register {register} clocked from a net outside the tree", odb=detached_odb,
         reason=r"register clock pins are not on the network")

    # CONSTRAINTS, LIBRARIES AND DATABASE
    clockless = work / "no_clock.sdc"
    clockless.write_text("\n".join(line for line in sdc.read_text().splitlines() if "clock" not in line) + "\n")
    case("constraints without clocks", sdc=clockless, reason=r"no clock network found")

    stray = work / "stray_clock.sdc"
    netlist = odb.parent / "1_2_yosys.v"
    ports = re.findall(r"^\s*input\s+(\w+)\s*;", netlist.read_text(), re.M) if netlist.exists() else []
    data_port = next((port for port in ports if port not in ("clk", "reset")), None)
    if data_port is None:
        judge("clock on a data port", False, "FAIL", None, "no data port found", [])
    else:
        stray.write_text(sdc.read_text() + f"create_clock -name stray -period 1000 [get_ports {data_port}]\n")
        case(f"extra clock on data port {data_port}", sdc=stray, reason=r"clock stray reaches no register")

    clock_port = re.search(r"^create_clock .*\[get_ports \{?(\w+)\}?\]", sdc.read_text(), re.M)
    if clock_port is None:
        judge("generated clock on the first buffer's input", False, "FAIL", None, "no clock port in the SDC", [])
    else:
        generated = work / "generated_clock.sdc"
        generated.write_text(sdc.read_text() + f"create_generated_clock -name divided -source [get_ports "
                             f"{clock_port.group(1)}] -divide_by 2 [get_pins -of_objects [get_nets "
                             f"{clock_port.group(1)}] -filter {{direction == input}}]\n")
        case("generated clock on the first buffer's input", sdc=generated, reason=r"clock divided has no port")

    partial_grade = work / "grade_no_ff"
    partial_grade.mkdir(exist_ok=True)
    for corner in ("SS", "TT"):
        link = partial_grade / corner
        if not link.exists():
            link.symlink_to(grade / corner)
    case("graded Liberty without FF", grade=partial_grade, reason=r"no .* library in .*FF")

    case("database missing", odb=work / "missing.odb", reason=r"corners not passed: SS TT FF")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
