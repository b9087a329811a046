#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts/clock_layers.tcl"
CASES_DIR = ROOT / "build/layoutchk"
ROUTED = "results/asap7/gcd/base/5_route.odb"

# Finds a trunk net (a clock net driven by a buffer whose sinks are all buffers), its driver's output pin and one
# sink's input pin, and the tech via from each layer to the next.
PICK = """
proc is_buffer {inst} { return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] }
set trunk ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || [llength [$net getBTerms]]} continue
  set sinks [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  set buffers [lmap iterm $sinks { expr {[is_buffer [$iterm getInst]] ? $iterm : [continue]} }]
  if {[llength $sinks] && [llength $sinks] == [llength $buffers]} { set trunk $net; set sink [lindex $sinks 0]; break }
}
if {$trunk eq ""} { error "no trunk net in the database" }
set tech [[ord::get_db] getTech]
proc via_up {from} {
  foreach via [[[ord::get_db] getTech] getVias] {
    if {[[$via getBottomLayer] getName] eq $from} { return $via }
  }
  error "no via up from $from"
}
proc pin_center {iterm layer_name} {
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] eq $layer_name} {
      return [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
    }
  }
  error "no $layer_name shape on [[$iterm getInst] getName]"
}
proc stack_at {encoder iterm jog_layer jog} {
  # One via stack from the pin's M1 shape up to M6, with a jog of the given length on one layer.
  lassign [pin_center $iterm M1] x y
  set tech [[ord::get_db] getTech]
  $encoder newPath [$tech findLayer M1] ROUTED
  $encoder addPoint $x $y
  foreach layer {M1 M2 M3 M4 M5} {
    $encoder addTechVia [via_up $layer]
    if {[[via_up $layer] getTopLayer] eq [$tech findLayer $jog_layer]} {
      set y [expr {$y + $jog}]
      $encoder addPoint $x $y
    }
  }
}
proc stacks {net jog_layer jog} {
  # Replaces the net's wiring by a bare via stack at each of its pins.
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach iterm [$net getITerms] { stack_at $encoder $iterm $jog_layer $jog }
  $encoder end
  return $encoder
}
proc stub {net iterm length} {
  # A via from the pin's M1 shape to M2 and an M2 wire of the given length (database units).
  lassign [pin_center $iterm M1] x y
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [[[ord::get_db] getTech] findLayer M1] ROUTED
  $encoder addPoint $x $y
  $encoder addTechVia [via_up M1]
  $encoder addPoint [expr {$x + $length}] $y
  $encoder end
}
"""

# Each case edits a copy of the database that passes. The check must still pass where the edit is allowed and
# fail, exiting 1, where it is not; the failing cases must name the net in a FAIL line.
CASES = {
    "via stacks at every pin of a trunk net": ("PASS", "stacks $trunk M3 0"),
    "via stacks with a 0.1 um jog on M3": ("PASS", "stacks $trunk M3 100"),
    "via stacks with a 0.3 um jog on M3": ("FAIL", "stacks $trunk M3 300"),
    "two via stacks on one pin": ("FAIL", """
        stacks $trunk M3 0
        set encoder [odb::dbWireEncoder]
        $encoder append [$trunk getWire]
        stack_at $encoder $sink M3 0
        $encoder end
    """),
    "via stacks and an M2 stub of 0.3 um at a buffer input": ("FAIL", "stacks $trunk M3 0\nstub $trunk $sink 300"),
    "M3 wire away from any pin": ("FAIL", """
        set box [lindex [[lindex [$trunk getITerms] 0] getGeometries] 0 1]
        set x [expr {[$box xMin] + 2000}]
        set y [expr {[$box yMin] + 2000}]
        set encoder [odb::dbWireEncoder]
        $encoder append [$trunk getWire]
        $encoder newPath [$tech findLayer M6] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia [via_up M5]
        $encoder addTechVia [via_up M4]
        $encoder addTechVia [via_up M3]
        $encoder addPoint $x [expr {$y + 3000}]
        $encoder end
    """),
    "landing of 1.5 um at a buffer input": ("FAIL", "stub $trunk $sink 1500"),
    "clock gate on a leaf net": ("FAIL", """
        set leaf ""
        foreach net [$block getNets] {
          if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
          foreach iterm [$net getITerms] {
            if {[string match DFF* [[[$iterm getInst] getMaster] getName]]} { set leaf $net }
          }
          if {$leaf ne ""} break
        }
        set master ""
        foreach lib [[ord::get_db] getLibs] {
          foreach candidate [$lib getMasters] {
            if {$master eq "" && [string match ICGx1_* [$candidate getName]]} { set master $candidate }
          }
        }
        set gate [odb::dbInst_create $block $master test_clock_gate]
        [$gate findITerm CLK] connect $leaf
        set trunk $leaf
    """),
}


def run_check(odb):
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(CHECK)],
                            env=dict(os.environ, CHECK_ODB=str(odb)), capture_output=True, text=True, timeout=1800)
    verdict = re.findall(r"^clock_layers: (PASS|FAIL)", result.stdout, re.M)
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    return result.returncode, (verdict[-1] if verdict else None), failures, result.stdout + result.stderr


def edit(source, target, tcl):
    script = target.with_suffix(".tcl")
    script.write_text(f"read_db {{{source}}}\nset block [ord::get_db_block]\n{PICK}\n{tcl}\n"
                      f"puts \"EDITED [$trunk getName]\"\nwrite_db {{{target}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=600)
    edited = re.findall(r"^EDITED (\S+)", result.stdout, re.M)
    if result.returncode or not target.exists() or not edited:
        sys.exit(f"could not edit the copy:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return edited[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("passing", nargs="?", help="routed database whose clock trunks are on M6 and M7")
    parser.add_argument("failing", nargs="?", help="routed database with trunks on lower layers")
    parser.add_argument("--work", type=Path, default=CASES_DIR / "test", help="folder for the edited copies")
    args = parser.parse_args()
    if args.passing is None:
        passing, failing = CASES_DIR / "trunk" / ROUTED, CASES_DIR / "stock" / ROUTED
        if not (passing.exists() and failing.exists()):
            subprocess.run([str(ROOT / "tests/build_layout_cases.sh")], check=True)
    else:
        passing = Path(args.passing).resolve()
        failing = Path(args.failing).resolve() if args.failing else None
    for odb in (passing, failing):
        if odb is not None and not odb.exists():
            sys.exit(f"{odb} does not exist")

    passed = failed = 0

    def judge(name, ok, expected, code, verdict, failures):
        nonlocal passed, failed
        print(f"{'ok' if ok else 'MISS'}: {name}: expected {expected}, got {verdict}, exit {code}")
        for line in failures[:3]:
            print(f"    {line}")
        passed += ok
        failed += not ok

    base_code, base_verdict, base_failures, output = run_check(passing)
    judge(f"routed with M6-M7 trunks ({passing})", base_verdict == "PASS" and base_code == 0, "PASS", base_code,
          base_verdict, base_failures)
    if base_verdict != "PASS":
        print(output[-3000:])
    if failing is not None:
        code, verdict, failures, _ = run_check(failing)
        judge(f"routed with the platform's clock layers ({failing})", verdict == "FAIL" and code == 1, "FAIL", code,
              verdict, failures)

    # Each edit is judged by the FAIL lines that it adds, so that a base with failures of its own still tests the
    # rule: an allowed edit adds none, a forbidden one adds a line that names the edited net and exits 1.
    args.work.mkdir(parents=True, exist_ok=True)
    for index, (case, (expected, tcl)) in enumerate(CASES.items()):
        copy = args.work / f"clock_case{index}.odb"
        net = edit(passing, copy, tcl)
        code, verdict, failures, _ = run_check(copy)
        added = [line for line in failures if line not in base_failures]
        if expected == "PASS":
            ok = not added and code == base_code and verdict is not None
        else:
            ok = verdict == "FAIL" and code == 1 and any(line.startswith(f"FAIL {net}") for line in added)
        judge(f"{case} ({net})", ok, expected, code, verdict, added)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
