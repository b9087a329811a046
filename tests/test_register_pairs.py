#!/usr/bin/env python3

import json
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts/register_pairs.py"

# A small RTL read: a two-word array of 4 bits that Yosys widened into one 8-bit word, two 1-bit words widened
# into one 2-bit word, and one plain flag.
RTL = {
    "modules": {
        "top": {
            "netnames": {
                "array[0]": {"hide_name": 0, "bits": [2, 3, 4, 5, 6, 7, 8, 9]},
                "flag": {"hide_name": 0, "bits": [10]},
                "valid[0]": {"hide_name": 0, "bits": [12, 13]},
                "_17_": {"hide_name": 0, "bits": [11]},
            },
            "cells": {
                **{f"_{bit}_": {"type": "$_DFFSR_PPP_", "connections": {"Q": [bit]}} for bit in (*range(2, 11), 12, 13)},
            },
        },
    },
}
READ_LOG = ("Widening base width of memory array in module top by factor 2.\n"
            "Widening base width of memory valid in module top by factor 2.\n")

FLOP = "  DFFHQNx1_ASAP7_75t_L {name} (\n    .CLK(clk),\n    .D(d{index}),\n    .QN({net})\n  );\n"
RTL_STYLE = ([f"\\array[{word}][{bit}]$_DFF_P_ " for word in range(2) for bit in range(4)]
             + ["\\flag$_DFF_P_ ", "\\valid[0]$_DFF_P_ ", "\\valid[1]$_DFF_P_ "])


def netlist(names):
    flops = "".join(FLOP.format(name=name, index=index, net=f"_{index}_") for index, name in enumerate(names))
    return f"module top(clk);\n  input clk;\n{flops}endmodule\n"


def run(folder, rtl, log, verilog):
    (folder / "rtl.json").write_text(json.dumps(rtl) if isinstance(rtl, dict) else rtl)
    (folder / "read.log").write_text(log)
    (folder / "netlist.v").write_text(verilog)
    result = subprocess.run([sys.executable, str(CHECK), str(folder / "rtl.json"), str(folder / "read.log"),
                             str(folder / "netlist.v")], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


CASES = [
    # name, RTL JSON, read log, netlist, expected exit code, text expected in the output
    ("words and bits named as the RTL", RTL, READ_LOG, netlist(RTL_STYLE), 0, "PASS"),
    ("only the flag paired, by its net", RTL, READ_LOG,
     netlist([f"_{index}_" for index in range(11)]).replace(".QN(_8_)", ".QN(flag)"), 1, "only in the RTL: 10"),
    ("widened word in the netlist", RTL, READ_LOG,
     netlist([f"\\array[0][{bit}]$_DFF_P_ " for bit in range(8)] + RTL_STYLE[8:]), 1, "array[1][0]"),
    ("widening missing from the log", RTL, "", netlist(RTL_STYLE), 1, "only in the RTL: 6"),
    ("flop missing from the netlist", RTL, READ_LOG, netlist([name for name in RTL_STYLE if "flag" not in name]), 1,
     "flag"),
    ("extra flop in the netlist", RTL, READ_LOG, netlist(RTL_STYLE + ["\\spare$_DFF_P_ "]), 1, "spare"),
    ("netlist without flops", RTL, READ_LOG, "module top(clk);\n  input clk;\nendmodule\n", 1, "no flip-flops"),
    ("RTL read without registers", {"modules": {"top": {"netnames": {}, "cells": {}}}}, READ_LOG,
     netlist(RTL_STYLE), 1, "no registers"),
    ("RTL read cut short", json.dumps(RTL)[:200], READ_LOG, netlist(RTL_STYLE), 1, "FAIL"),
    ("width no multiple of the factor", RTL, READ_LOG.replace("factor 2", "factor 3"), netlist(RTL_STYLE), 1,
     "no multiple"),
]


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        for index, (name, rtl, log, verilog, expected, text) in enumerate(CASES):
            folder = Path(scratch) / str(index)
            folder.mkdir()
            code, output = run(folder, rtl, log, verilog)
            passed = code == expected and text in output
            failures += not passed
            print(f"{name:40} exit {code} (expected {expected}) {'PASS' if passed else 'FAIL'}")
            if not passed:
                print(output)
    print(f"{len(CASES) - failures} of {len(CASES)} cases pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
