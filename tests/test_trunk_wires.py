#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow/trunk_wires.tcl"
CHECK = ROOT / "scripts/clock_layers.tcl"
OPENROAD = os.environ.get("OPENROAD", "openroad")

# A small placed block of the kit's cells, built from the LEFs alone. The port clk drives two buffers: root, whose
# net (trunk) feeds three buffers spread along the block, and side, which starts a chain of two abutting delay
# buffers, as the clock balance step builds them, whose last net feeds two buffers one above the other. Each of
# those drives one flop. The five trunk nets are clk, trunk, the chain's side_clock and delay_1_clock, and its last
# net, delay_2_clock. BLOCKAGE is replaced by extra Tcl for a case.
BUILD = """
set platform {@PLATFORM@}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
set db [ord::get_db]
set tech [$db getTech]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] trunkcase]
$block setDefUnits 1000
$block setDieArea [odb::new_Rect 0 0 21600 10800]
set site [[$db findLib asap7sc7p5t_28_L_1x_220121a] findSite asap7sc7p5t]
for {set row 0} {$row < 32} {incr row} {
  odb::dbRow_create $block row_$row $site 1080 [expr {1080 + $row * 270}] [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL 360 54
}
source $platform/openRoad/make_tracks.tcl

proc cell {master name site row} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {1080 + $site * 54}] [expr {1080 + $row * 270}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set clk [clock_net clk]
set port [odb::dbBTerm_create $clk clk]
$port setIoType INPUT
$port setSigType CLOCK
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin [$tech findLayer M4] 0 5004 84 5028
$pin setPlacementStatus PLACED
set root [cell BUFx4_ASAP7_75t_L root 20 16]
[$root findITerm A] connect $clk
set trunk [clock_net trunk]
[$root findITerm Y] connect $trunk
set feed $clk
foreach {name site} {side 238 delay_1 245 delay_2 252} {
  set buffer [cell BUFx4_ASAP7_75t_L $name $site 16]
  [$buffer findITerm A] connect $feed
  set feed [clock_net ${name}_clock]
  [$buffer findITerm Y] connect $feed
}
set column $feed
foreach {name site row net} {a 40 6 trunk b 200 10 trunk c 300 26 trunk d 250 2 column e 254 29 column} {
  set sink [cell BUFx4_ASAP7_75t_L sink_$name $site $row]
  [$sink findITerm A] connect [set $net]
  set leaf [clock_net leaf_$name]
  [$sink findITerm Y] connect $leaf
  [[cell DFFHQNx1_ASAP7_75t_L flop_$name [expr {$site + 20}] $row] findITerm CLK] connect $leaf
}
pin_access

@BLOCKAGE@

write_db {@CASE@}
"""

DRAW = """
read_db {@CASE@}
source {@SCRIPT@}
write_db {@DRAWN@}
"""

# An M3 obstruction over sink_b leaves its input pin no way up to M6.
BLOCKED = """
set box [[$block findInst sink_b] getBBox]
odb::dbObstruction_create $block [$tech findLayer M3] \\
  [expr {[$box xMin] - 200}] [expr {[$box yMin] - 200}] [expr {[$box xMax] + 200}] [expr {[$box yMax] + 200}]
"""

# Two buffers sized in place after the router's pin access, as the ECO stage's clock size step does: root at an even
# site to BUFx12f and sink_b to BUFx16f. Their stored access points lie outside the new pins, and no M1 track
# crosses the new input bars (design review J1).
RESIZED = """
[$block findInst root] swapMaster [$db findMaster BUFx12f_ASAP7_75t_L]
[$block findInst sink_b] swapMaster [$db findMaster BUFx16f_ASAP7_75t_L]
"""


def openroad(tcl, path, timeout=120):
    path.write_text(tcl)
    result = subprocess.run([OPENROAD, "-no_init", "-no_splash", "-threads", "1", "-exit", str(path)],
                            capture_output=True, text=True, timeout=timeout)
    return result.returncode, result.stdout + result.stderr


def fill(text, **values):
    for key, value in values.items():
        text = text.replace(f"@{key}@", str(value))
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--script", type=Path, default=SCRIPT, help="drawing script under test")
    parser.add_argument("--work", type=Path, default=ROOT / "build/trunkchk", help="folder for the cases")
    args = parser.parse_args()
    platform = Path(os.environ.get("PLATFORM_DIR",
                                   Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
    if not (platform / "lef/asap7_tech_1x_201209.lef").exists():
        sys.exit(f"test_trunk_wires: no ASAP7 LEF under {platform}")
    args.work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    def judge(name, ok, detail):
        nonlocal passed, failed
        print(f"{'ok' if ok else 'MISS'}: {name}")
        if not ok:
            print("    " + "\n    ".join(detail.strip().splitlines()[-12:]))
        passed += ok
        failed += not ok

    def draw(name, blockage):
        case = args.work / f"{name}.odb"
        drawn = args.work / f"{name}_drawn.odb"
        for old in (case, drawn):
            old.unlink(missing_ok=True)
        code, output = openroad(fill(BUILD, PLATFORM=platform, BLOCKAGE=blockage, CASE=case),
                                args.work / f"{name}_build.tcl")
        if code or not case.exists():
            sys.exit(f"test_trunk_wires: could not build the {name} case:\n{output[-3000:]}")
        code, output = openroad(fill(DRAW, CASE=case, SCRIPT=args.script.resolve(), DRAWN=drawn),
                                args.work / f"{name}_draw.tcl")
        return code, output, drawn

    # OPEN BLOCK
    # Every trunk net is drawn, and the clock-layer report finds nothing on them (the leaf nets are not routed).
    code, output, drawn = draw("open", "")
    summary = re.search(r"^trunk_wires: (\d+) of (\d+) trunk nets drawn as fixed wiring \((\d+) on a vertical M7 spine,"
                        r" (\d+) on a horizontal M6 spine", output, re.M)
    judge("open block: every trunk net drawn", code == 0 and drawn.exists() and summary is not None
          and summary.group(1) == summary.group(2) == "5", output)
    # The last chain net's pins spread in y, the others' in x.
    judge("open block: each spine along its net's longer spread",
          summary is not None and summary.group(3, 4) == ("1", "4"), output)
    if code == 0 and drawn.exists():
        result = subprocess.run([OPENROAD, "-no_init", "-no_splash", "-threads", "1", "-exit", str(CHECK)],
                                env=dict(os.environ, CHECK_ODB=str(drawn)), capture_output=True, text=True,
                                timeout=120)
        report = result.stdout + result.stderr
        rows = {name: re.search(rf"^{name}\s+.*\s(ok|FAIL)$", report, re.M) for name in ("clk", "trunk", "side_clock", "delay_1_clock", "delay_2_clock")}
        trunk_failures = [line for line in report.splitlines()
                          if line.startswith("FAIL ") and not line.endswith(" not routed")]
        judge("open block: clock-layer report passes every trunk net",
              all(row is not None and row.group(1) == "ok" for row in rows.values()) and not trunk_failures
              and re.search(r"^clock_layers: FAIL \(5 problems on 5 trunk nets; clock nets not routed: 5\)",
                            report, re.M) is not None, report)

    # RESIZED BUFFERS
    # Every trunk net is drawn, the resized buffers' inputs on their bars' centre lines, and the report passes.
    code, output, drawn = draw("resized", RESIZED)
    summary = re.search(r"^trunk_wires: (\d+) of (\d+) trunk nets drawn as fixed wiring", output, re.M)
    judge("resized buffers: every trunk net drawn", code == 0 and drawn.exists() and summary is not None
          and summary.group(1) == summary.group(2) == "5", output)
    if code == 0 and drawn.exists():
        result = subprocess.run([OPENROAD, "-no_init", "-no_splash", "-threads", "1", "-exit", str(CHECK)],
                                env=dict(os.environ, CHECK_ODB=str(drawn)), capture_output=True, text=True,
                                timeout=120)
        report = result.stdout + result.stderr
        judge("resized buffers: clock-layer report passes every trunk net",
              re.search(r"^clock_layers: FAIL \(5 problems on 5 trunk nets; clock nets not routed: 5\)",
                        report, re.M) is not None
              and re.search(r"^trunk\s+root \(BUFx12f_ASAP7_75t_L\).*\sok$", report, re.M) is not None, report)

    # BLOCKED PIN
    # The drawing must stop with an error that names the net, and write nothing.
    code, output, drawn = draw("blocked", BLOCKED)
    named = re.search(r"trunk nets could not be drawn: trunk\b", output)
    judge("blocked pin: the drawing stops and names the net", code != 0 and named is not None
          and not drawn.exists(), output)

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
