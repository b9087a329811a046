#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import statistics
import subprocess
import sys
from pathlib import Path

# Database, parasitics, and whether the clocks are propagated, as the step's own repair saw them.
STAGES = {
    "place": ("3_place", "placement", 0),
    "cts": ("4_cts", "placement", 1),
    "grt": ("5_1_grt", "global_routing", 1),
    "routed": ("6_final", "spef", 1),
}

DUMP_TCL = r"""
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SLEW_ODB)
read_sdc $::env(SLEW_SDC)
source $::env(SLEW_LAYER_RC)
if {$::env(SLEW_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
if {$::env(SLEW_PARASITICS) eq "spef"} {
  read_spef $::env(SLEW_SPEF)
} else {
  estimate_parasitics -$::env(SLEW_PARASITICS)
}

# SLEW BY NET
set slew [dict create]
set clock [dict create]
set pins [dict create]
set driver [dict create]
foreach pin [get_pins -hierarchical *] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set name [$net getName]
  dict incr pins $name
  if {[$iterm isOutputSignal]} {
    dict set driver $name [[[$iterm getInst] getMaster] getName]
  }
  set value [get_property $pin slew_max]
  if {$value eq ""} {
    continue
  }
  if {![dict exists $slew $name] || $value > [dict get $slew $name]} {
    dict set slew $name $value
  }
  if {[get_property $pin is_clock]} {
    dict set clock $name 1
  }
}
foreach port [get_ports *] {
  set net [[sta::sta_to_db_port $port] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set name [$net getName]
  # A port's own slew_max property holds the fall transition alone; its pin holds the worst of both.
  set value [get_property [sta::get_port_pin $port] slew_max]
  if {$value ne "" && (![dict exists $slew $name] || $value > [dict get $slew $name])} {
    dict set slew $name $value
  }
}

# LOAD BY NET
set scene [lindex [sta::scenes] 0]
set out [open $::env(SLEW_OUT) w]
puts $out "net\tslew_ps\tload_ff\twire_ff\tclock\tpins\tdriver"
foreach net [get_nets *] {
  set name [[sta::sta_to_db_net $net] getName]
  if {![dict exists $slew $name]} {
    continue
  }
  set load [expr {[sta::Net_capacitance $net $scene max] * 1e15}]
  set wire [expr {[sta::Net_wire_capacitance $net $scene max] * 1e15}]
  set pin_count [expr {[dict exists $pins $name] ? [dict get $pins $name] : 0}]
  set cell [expr {[dict exists $driver $name] ? [dict get $driver $name] : "port"}]
  puts $out [format "%s\t%.3f\t%.4f\t%.4f\t%d\t%d\t%s" $name [dict get $slew $name] $load $wire \
               [dict exists $clock $name] $pin_count $cell]
}
close $out
puts "slew_compare: [dict size $slew] nets written to $::env(SLEW_OUT)"
"""


def dump(stage, args, libs):
    prefix, parasitics, propagated = STAGES[stage]
    out = args.out / f"{stage}.tsv"
    if out.exists() and not args.again:
        return out
    env = dict(os.environ,
               SLEW_LIBS=" ".join(str(lib) for lib in libs),
               SLEW_ODB=str(args.results / f"{prefix}.odb"),
               SLEW_SDC=str(args.results / f"{prefix}.sdc"),
               SLEW_SPEF=str(args.results / f"{prefix}.spef"),
               SLEW_PARASITICS=parasitics,
               SLEW_PROPAGATED=str(propagated),
               SLEW_LAYER_RC=str(Path(__file__).resolve().parent.parent / "flow" / "layer_rc.tcl"),
               SLEW_OUT=str(out) + ".part",
               PLATFORM_DIR=args.platform)
    for key in ("SLEW_ODB", "SLEW_SDC") + (("SLEW_SPEF",) if parasitics == "spef" else ()):
        if not Path(env[key]).is_file():
            sys.exit(f"slew_compare: {env[key]} is missing")
    script = args.out / f"{stage}.tcl"
    script.write_text(DUMP_TCL)
    with open(args.out / f"{stage}.log", "w") as log:
        result = subprocess.run([args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                 str(script)], env=env, stdout=log, stderr=subprocess.STDOUT)
    finished = "nets written to" in (args.out / f"{stage}.log").read_text()
    if result.returncode != 0 or not finished or not Path(env["SLEW_OUT"]).is_file():
        sys.exit(f"slew_compare: the {stage} session failed (see {args.out / (stage + '.log')})")
    Path(env["SLEW_OUT"]).rename(out)
    return out


def read_table(path):
    table = {}
    with open(path) as lines:
        header = next(lines).rstrip("\n").split("\t")
        if header != ["net", "slew_ps", "load_ff", "wire_ff", "clock", "pins", "driver"]:
            sys.exit(f"slew_compare: {path} has an unexpected header")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 7 or fields[4] not in ("0", "1"):
                    raise ValueError
                table[fields[0]] = (float(fields[1]), float(fields[2]), float(fields[3]), fields[4] == "1",
                                    int(fields[5]), fields[6])
            except ValueError:
                sys.exit(f"slew_compare: {path} line {number} is not parsed")
    if not table:
        sys.exit(f"slew_compare: {path} holds no nets")
    return table


def percentile(values, fraction):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, round(fraction * (len(ordered) - 1))))
    return ordered[index]


def main():
    parser = argparse.ArgumentParser(
        description="Compares the transition that each repair step of a run saw with the extracted one, at SS.")
    parser.add_argument("--results", type=Path, required=True, help="results folder of the run")
    parser.add_argument("--libs", type=Path, required=True, help="folder of the SS Liberty files")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--limit", type=float, default=70.0, help="data transition limit (ps)")
    parser.add_argument("--low", type=float, default=55.0, help="band of extracted slew (ps)")
    parser.add_argument("--high", type=float, default=75.0)
    parser.add_argument("--threads", type=int, default=1, help="threads of each session")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--again", action="store_true", help="dump stages whose table exists")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    # The first Liberty read sets the units of the SDC (ps and fF), so a cell library goes ahead of the SRAMs'
    # views, which are in ns and pF.
    libs = [path for pattern in ("asap7sc7p5t_*_LVT_*", "asap7sc7p5t_*_SLVT_*", "asap7sc7p5t_*_RVT_*", "fakeram*.lib")
            for path in sorted(args.libs.glob(pattern)) if path.name.endswith((".lib", ".lib.gz"))]
    if len(libs) != 17:
        sys.exit(f"slew_compare: {len(libs)} Liberty files in {args.libs}, 17 expected")

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        paths = dict(zip(STAGES, pool.map(lambda stage: dump(stage, args, libs), STAGES)))
    tables = {stage: read_table(path) for stage, path in paths.items()}
    routed = tables["routed"]

    # STATISTICS
    print(f"Data nets with an extracted slew of {args.low:g} to {args.high:g} ps, limit {args.limit:g} ps")
    print("common: nets of the same name; unchanged: also the same pin count and driving cell")
    print(f"{'step':6} {'nets':9} {'count':>6} {'d50':>7} {'d95':>7} {'d99':>7} {'r50':>6} {'r95':>6} {'r99':>6} "
          f"{'c99':>6} {'slew%':>6} {'cap%':>6}")
    for stage in ("place", "cts", "grt"):
        estimate = tables[stage]
        common = [name for name, (slew, _, _, clock, _, _) in routed.items()
                  if args.low <= slew <= args.high and not clock and name in estimate
                  and estimate[name][0] > 0 and estimate[name][1] > 0]
        unchanged = [name for name in common if estimate[name][4:] == routed[name][4:]]
        for label, nets in (("common", common), ("unchanged", unchanged)):
            if len(nets) < 20:
                sys.exit(f"slew_compare: only {len(nets)} {label} nets in the band for {stage}")
            delta = [routed[name][0] - estimate[name][0] for name in nets]
            ratio = [routed[name][0] / estimate[name][0] for name in nets]
            load = [routed[name][1] / estimate[name][1] for name in nets]
            # The repair aims at limit * (1 - margin / 100): the 99th percentile must fit both as an addition
            # and as a factor.
            slew_margin = max(100 * percentile(delta, 0.99) / args.limit, 100 * (1 - 1 / percentile(ratio, 0.99)))
            cap_margin = 100 * (1 - 1 / percentile(load, 0.99))
            print(f"{stage:6} {label:9} {len(nets):6d} {statistics.median(delta):7.2f} {percentile(delta, 0.95):7.2f} "
                  f"{percentile(delta, 0.99):7.2f} {statistics.median(ratio):6.3f} {percentile(ratio, 0.95):6.3f} "
                  f"{percentile(ratio, 0.99):6.3f} {percentile(load, 0.99):6.3f} {max(0.0, slew_margin):6.1f} "
                  f"{max(0.0, cap_margin):6.1f}")

    # Forward view: of the nets that a repair aiming at limit * (1 - margin / 100) left within 10 ps under its
    # aim, how many end over the limit once extracted. The margin is the smallest that keeps them under 1%.
    print()
    print(f"Data nets estimated within 10 ps under the repair aim, and the share of them over {args.limit:g} ps "
          "once extracted")
    margins = range(0, 51)
    undecided = []
    shown = (0, 5, 10, 15, 20, 30, 40)
    print(f"{'step':6} " + " ".join(f"{f'{margin}%':>14}" for margin in shown) + f" {'margin':>7}")
    for stage in ("place", "cts", "grt"):
        estimate = tables[stage]
        pairs = [(estimate[name][0], slew) for name, (slew, _, _, clock, _, _) in routed.items()
                 if not clock and name in estimate]
        cells = {}
        derived = None
        for margin in margins:
            aim = args.limit * (1 - margin / 100)
            band = [extracted for estimated, extracted in pairs if aim - 10 < estimated <= aim]
            over = sum(1 for extracted in band if extracted > args.limit)
            if not band:
                sys.exit(f"slew_compare: no nets under the aim of {aim:.1f} ps for {stage}")
            cells[margin] = f"{over}/{len(band)} {100 * over / len(band):.2f}%"
            if derived is None and over <= 0.01 * len(band):
                derived = margin
        if derived is None:
            undecided.append(stage)
        print(f"{stage:6} " + " ".join(f"{cells[margin]:>14}" for margin in shown)
              + f" {'none' if derived is None else derived:>7}")

    over = sum(1 for slew, _, _, clock, _, _ in routed.values() if slew > args.limit and not clock)
    print(f"routed data nets over {args.limit:g} ps: {over}")
    if undecided:
        sys.exit(f"slew_compare: no margin up to {margins[-1]}% holds for {', '.join(undecided)}")


if __name__ == "__main__":
    main()
