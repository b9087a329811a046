#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts/check_floorplan.tcl"
CONFIG = ROOT / "flow/config.mk"

# Each case damages one thing in a copy of a placed or routed database. The named item of
# scripts/check_floorplan.tcl must pass on the original and fail on the copy, the check must exit 1 on the copy,
# and the copy's report line must show every count listed with the case.
CASES = {
    "turned": ("macro turned R90", "orientation", """
        foreach inst [$block getInsts] {
          if {[[$inst getMaster] isBlock] && [string match *linebuf* [$inst getName]]} { set macro $inst }
        }
        $macro setPlacementStatus PLACED
        $macro setOrient R90
    """, []),
    "pin": ("pin on a notch edge", "notch", """
        set die [$block getDieArea]
        set x [expr {[$die xMax] / 2}]
        set y [expr {[$die yMax] * 3 / 4}]
        foreach bterm [$block getBTerms] {
          if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]]} break
        }
        set bpin [lindex [$bterm getBPins] 0]
        set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x - 84}] $y $x [expr {$y + 24}]
        $bpin setPlacementStatus FIRM
    """, ["pins"]),
    "shapes": ("wire, via, patch, supply wire, supply via and fill in the notch", "notch", """
        set die [$block getDieArea]
        set x [expr {[$die xMax] * 3 / 4}]
        set y [expr {[$die yMax] * 3 / 4}]
        set tech [[ord::get_db] getTech]
        proc via_up {from} {
          foreach via [[[ord::get_db] getTech] getVias] {
            if {[[$via getBottomLayer] getName] eq $from} { return $via }
          }
          error "no via up from $from"
        }
        foreach net [$block getNets] {
          if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} break
        }
        set encoder [odb::dbWireEncoder]
        if {[$net getWire] eq "NULL"} { $encoder begin [odb::dbWire_create $net] } else { $encoder append [$net getWire] }
        $encoder newPath [$tech findLayer M3] ROUTED
        $encoder addPoint $x $y
        $encoder addPoint $x [expr {$y + 1000}]
        $encoder addTechVia [via_up M3]
        $encoder addRect -100 -100 100 100
        $encoder end
        set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
        odb::dbSBox_create $swire [$tech findLayer M8] [expr {$x + 2000}] $y [expr {$x + 6000}] [expr {$y + 400}] STRIPE
        odb::dbSBox_create $swire [via_up M8] [expr {$x + 2200}] [expr {$y + 200}] STRIPE
        odb::dbFill_create $block 0 0 [$tech findLayer M4] $x [expr {$y + 3000}] [expr {$x + 1000}] [expr {$y + 3100}]
    """, ["wires", "vias", "patches", "supply wires", "supply vias", "fills"]),
    "slvt": ("SLVT twins for 30% of the combinational cells", "flavours", """
        set logic [lmap inst [$block getInsts] {
          set master [$inst getMaster]
          expr {[$master getType] eq "CORE" && ![$master isSequential] ? $inst : [continue]}
        }]
        set swapped 0
        foreach inst $logic {
          if {$swapped >= 0.3 * [llength $logic]} break
          if {![regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} continue
          set master [[ord::get_db] findMaster $twin]
          if {$master eq "NULL"} continue
          $inst swapMaster $master
          incr swapped
        }
        if {$swapped < 0.3 * [llength $logic]} { error "only $swapped of [llength $logic] cells have an SLVT twin" }
    """, []),
}


def run_check(odb):
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(CHECK)],
                            env=dict(os.environ, CHECK_ODB=str(odb), CHECK_CONFIG=str(CONFIG), CHECK_PENDING=""),
                            capture_output=True, text=True, timeout=600)
    items = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in ("PASS", "FAIL"):
            items[words[1]] = words[0]
            items[words[1] + " line"] = line
    return result.returncode, items


def damage(source, target, tcl):
    script = target.with_suffix(".tcl")
    script.write_text(f"read_db {{{source}}}\nset block [ord::get_db_block]\n{tcl}\nwrite_db {{{target}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=600)
    if result.returncode or not target.exists():
        sys.exit(f"could not damage the copy:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="placed or routed database that passes the check")
    parser.add_argument("--only", action="append", choices=CASES, help="run only this case (repeatable)")
    args = parser.parse_args()
    source = Path(args.odb).resolve()
    if not source.exists():
        sys.exit(f"{source} does not exist: run the flow first")
    chosen = args.only or list(CASES)
    skipped = [key for key in CASES if key not in chosen]
    if skipped:
        print(f"cases not run (--only): {', '.join(skipped)}")

    _, original = run_check(source)
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for key in chosen:
            case, item, tcl, counts = CASES[key]
            damaged = Path(folder) / f"{key}.odb"
            damage(source, damaged, tcl)
            code, items = run_check(damaged)
            line = items.get(item + " line", "")
            found = {kind: int(number) for kind, number in re.findall(
                r"\b(supply wires|supply vias|cells|rows|pins|wires|vias|patches|fills|blockages) (\d+)", line)}
            missing = [kind for kind in counts if not found.get(kind)]
            ok = original.get(item) == "PASS" and items.get(item) == "FAIL" and code == 1 and not missing
            print(f"{'ok' if ok else 'MISS'}: {case}: {item} {original.get(item)} on the original, "
                  f"{items.get(item)} on the copy, exit {code}"
                  + (f", no {', '.join(missing)} counted" if missing else ""))
            print(f"    {line or 'no line for ' + item}")
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
