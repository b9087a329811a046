#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

RTL_FLOP = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE|DLATCH|DLATCHSR|SR)_")
NETLIST_FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_\w+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)")
WIDENING = re.compile(r"^Widening base width of memory (\S+) in module \S+ by factor (\d+)\.")
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
WORD_BIT = re.compile(r"^(.*)\[(\d+)\]\[(\d+)\]$")
ENUMERATED = re.compile(r"^_\d+_")


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def widening_factors(read_log):
    factors = {}
    for line in read_log.read_text().splitlines():
        found = WIDENING.match(line)
        if found:
            factors[found.group(1)] = int(found.group(2))
    return factors


def bit_names(netnames):
    """Public names of every bit, as NAME[index] for buses, from Yosys JSON."""
    names = {}
    for name, net in netnames.items():
        if net.get("hide_name", 0):
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        for position, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            if len(bits) == 1 and offset == 0:
                label = name
            else:
                index = offset + (len(bits) - 1 - position if net.get("upto", 0) else position)
                label = f"{name}[{index}]"
            names.setdefault(bit, []).append((label, name, len(bits)))
    return names


def unwiden(label, net_name, width, factors):
    """Names a bit of a widened memory word by the RTL's own word and bit."""
    found = WORD_BIT.match(label)
    if not found:
        return label
    memory, word, bit = found.group(1), int(found.group(2)), int(found.group(3))
    factor = factors.get(memory)
    if not factor or net_name != f"{memory}[{word}]":
        return label
    if width % factor:
        raise ValueError(f"{net_name}: width {width} is no multiple of the widening factor {factor}")
    word_width = width // factor
    if word_width == 1:
        return f"{memory}[{word * factor + bit}]"
    return f"{memory}[{word * factor + bit // word_width}][{bit % word_width}]"


def rtl_registers(rtl_json, factors):
    design = json.loads(rtl_json.read_text())
    registers = {}
    for module in design["modules"].values():
        if module.get("attributes", {}).get("blackbox"):
            continue
        names = bit_names(module.get("netnames", {}))
        for cell_name, cell in module.get("cells", {}).items():
            if not RTL_FLOP.match(cell["type"]):
                continue
            outputs = cell["connections"].get("Q", [])
            if len(outputs) != 1:
                raise ValueError(f"{cell_name}: {cell['type']} with {len(outputs)} Q bits")
            labels = {unwiden(label, net, width, factors) for label, net, width in names.get(outputs[0], [])}
            registers[cell_name] = labels or {plain(cell_name)}
    if not registers:
        raise ValueError(f"{rtl_json}: no registers")
    return registers


def netlist_flops(netlist):
    text = re.sub(r"/\*.*?\*/", "", netlist.read_text(), flags=re.DOTALL)
    flops = {}
    for master, instance, body in INSTANCE.findall(text):
        if not NETLIST_FLOP.match(master):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        outputs = [pins[pin] for pin in ("Q", "QN") if pin in pins]
        if not outputs:
            raise ValueError(f"{instance}: {master} with no Q or QN")
        name = plain(instance)
        flops[name] = {CELL_SUFFIX.sub("", name), *outputs}
    if not flops:
        raise ValueError(f"{netlist}: no flip-flops")
    return flops


def readable(label):
    return (ENUMERATED.match(label) is not None, label.count("."), len(label), label)


def main():
    parser = argparse.ArgumentParser(description="Pair the RTL's registers with the netlist's flip-flops by name.")
    parser.add_argument("rtl_json", type=Path, help="Yosys JSON of sign-off's RTL read")
    parser.add_argument("read_log", type=Path, help="Yosys log of that read (memory widening)")
    parser.add_argument("netlist", type=Path, help="mapped Verilog netlist")
    parser.add_argument("--limit", type=int, default=50, help="unpaired names printed a side")
    args = parser.parse_args()

    try:
        factors = widening_factors(args.read_log)
        registers = rtl_registers(args.rtl_json, factors)
        flops = netlist_flops(args.netlist)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL: {error}")
        return 1

    netlist_names = set().union(*flops.values())
    rtl_names = set().union(*registers.values())
    rtl_only = sorted(min(labels, key=readable) for labels in registers.values() if not labels & netlist_names)
    netlist_only = sorted(name for name, labels in flops.items() if not labels & rtl_names)

    print(f"RTL registers {len(registers)}, netlist flip-flops {len(flops)}, widened memories {len(factors)}")
    for side, names in (("RTL", rtl_only), ("netlist", netlist_only)):
        print(f"only in the {side}: {len(names)}")
        for name in names[:args.limit]:
            print(f"  {name}")
    if rtl_only or netlist_only:
        print("FAIL: unpaired registers")
        return 1
    print("PASS: every register paired")
    return 0


if __name__ == "__main__":
    sys.exit(main())
