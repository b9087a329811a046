#!/usr/bin/env python3
import argparse
import importlib.util
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
spec = importlib.util.spec_from_file_location("slew_compare", HERE / "slew_compare.py")
slew_compare = importlib.util.module_from_spec(spec)
spec.loader.exec_module(slew_compare)


def dump(label, spef, args, libs):
    out = args.out / f"{label}.tsv"
    env = dict(os.environ,
               SLEW_LIBS=" ".join(str(lib) for lib in libs),
               SLEW_ODB=str(args.odb), SLEW_SDC=str(args.sdc), SLEW_SPEF=str(spef),
               SLEW_PARASITICS="spef", SLEW_PROPAGATED="1",
               SLEW_LAYER_RC=str(HERE.parent / "flow" / "layer_rc.tcl"),
               SLEW_OUT=str(out), PLATFORM_DIR=args.platform)
    script = args.out / f"{label}.tcl"
    script.write_text(slew_compare.DUMP_TCL)
    log = args.out / f"{label}.log"
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
                                env=env, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode or "nets written to" not in log.read_text():
        sys.exit(f"extraction_spread: the {label} session failed (see {log})")
    return slew_compare.read_table(out)


def main():
    parser = argparse.ArgumentParser(
        description="Worst transition of every net at SS with two extractions of one routed database.")
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--flow-spef", type=Path, required=True, help="the flow's own extraction")
    parser.add_argument("--signoff-spef", type=Path, required=True, help="sign-off's extraction at SS")
    parser.add_argument("--libs", type=Path, required=True, help="folder of the SS Liberty files")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--low", type=float, default=50.0, help="nets whose sign-off transition is above this (ps)")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    args = parser.parse_args()
    for path in (args.odb, args.sdc, args.flow_spef, args.signoff_spef, args.libs):
        if not path.exists():
            sys.exit(f"extraction_spread: {path} is missing")
    args.out.mkdir(parents=True, exist_ok=True)
    libs = [path for pattern in ("asap7sc7p5t_*_LVT_*", "asap7sc7p5t_*_SLVT_*", "asap7sc7p5t_*_RVT_*", "fakeram*.lib")
            for path in sorted(args.libs.glob(pattern)) if path.name.endswith((".lib", ".lib.gz"))]
    if len(libs) != 17:
        sys.exit(f"extraction_spread: {len(libs)} Liberty files in {args.libs}, 17 expected")

    flow = dump("flow", args.flow_spef, args, libs)
    signoff = dump("signoff", args.signoff_spef, args, libs)
    nets = [name for name in signoff if name in flow and not signoff[name][3] and signoff[name][0] > args.low]
    if len(nets) < 20:
        sys.exit(f"extraction_spread: only {len(nets)} data nets above {args.low:g} ps")
    delta = sorted((signoff[name][0] - flow[name][0], name) for name in nets)
    values = [value for value, _ in delta]
    print(f"data nets above {args.low:g} ps in sign-off's extraction: {len(nets)}")
    print(f"sign-off minus flow (ps): min {values[0]:+.3f}, median {slew_compare.percentile(values, 0.5):+.3f},"
          f" 99% {slew_compare.percentile(values, 0.99):+.3f}, max {values[-1]:+.3f}")
    worst_signoff = max(nets, key=lambda name: signoff[name][0])
    worst_flow = max(nets, key=lambda name: flow[name][0])
    print(f"worst in sign-off's: {worst_signoff} {signoff[worst_signoff][0]:.3f} (flow {flow[worst_signoff][0]:.3f})")
    print(f"worst in the flow's: {worst_flow} {flow[worst_flow][0]:.3f} (sign-off {signoff[worst_flow][0]:.3f})")
    for value, name in delta[-5:]:
        print(f"  {name}: flow {flow[name][0]:.3f}, sign-off {signoff[name][0]:.3f} ({value:+.3f})")


if __name__ == "__main__":
    main()
