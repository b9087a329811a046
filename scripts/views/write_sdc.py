#!/usr/bin/env python3
"""Writes a mode's SDC for hand-off: one corner, numeric port delays, nothing sourced."""

import argparse
import json
import re
import sys

SDC_COMMANDS = {
    "create_clock", "set_clock_uncertainty", "set_timing_derate", "set_case_analysis", "set_max_transition",
    "set_driving_cell", "set_load", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_clock_groups", "set_input_transition", "set_propagated_clock",
    "set_max_capacitance", "set_max_fanout", "set_clock_latency", "set_clock_transition", "set_disable_timing",
}
OBJECT_COMMANDS = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "all_clocks",
                   "all_inputs", "all_outputs", "all_registers", "current_design"}
EXCEPTIONS = {"set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups",
              "set_case_analysis", "set_disable_timing"}
HELPER = "/opt/signoff/sdc.tcl"
SCAN_FREE = "if {![info exists ::env(OFE_SCAN_FREE)]} {"


class SdcError(Exception):
    pass


def fold_branches(lines, source):
    """Keeps the branch that sign-off reads (OFE_SCAN_FREE unset) of each OFE_SCAN_FREE test."""
    kept = []
    state = None
    for number, line in lines:
        stripped = line.strip()
        if state is None:
            if stripped == SCAN_FREE:
                state = "then"
            elif "OFE_SCAN_FREE" in stripped and not stripped.startswith("#"):
                raise SdcError(f"{source}:{number}: OFE_SCAN_FREE used in a form this script does not know")
            else:
                kept.append((number, line))
        elif state == "then":
            if stripped == "} else {":
                state = "else"
            elif stripped == "}":
                state = None
            else:
                kept.append((number, line[2:] if line.startswith("  ") else line))
        elif stripped == "}":
            state = None
    if state is not None:
        raise SdcError(f"{source}: the OFE_SCAN_FREE test is not closed")
    return kept


def convert(text, source, corner, arrivals, means, keep_clock_driver):
    lines = fold_branches(list(enumerate(text.splitlines(), 1)), source)
    objects = {}
    references = {}
    clock_ports = set()
    out = []
    previous = ""

    for number, line in lines:
        stripped = line.strip()
        where = f"{source}:{number}"
        if not stripped or stripped.startswith("#"):
            out.append(line)
            previous = stripped
            continue

        words = stripped.split()
        if words[0] == "source":
            if words[1:] != [HELPER]:
                raise SdcError(f"{where}: sources {' '.join(words[1:])}, which the hand-off cannot carry")
            out.append("# Clocks propagate through the built tree.")
            out.append("set_propagated_clock [all_clocks]")
            previous = ""
            continue

        match = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", stripped)
        if match:
            name, clock = match.groups()
            if clock not in arrivals:
                raise SdcError(f"{where}: no clock arrival measured for {clock} at {corner}")
            references[name] = clock
            continue
        match = re.fullmatch(r"set (\w+) (\[(\w+) .*\])", stripped)
        if match:
            if match.group(3) not in OBJECT_COMMANDS:
                raise SdcError(f"{where}: {match.group(3)} is not an object query")
            objects[match.group(1)] = substitute(match.group(2), objects, where)
            continue

        # A virtual clock's latency given as a clock's mean arrival becomes that corner's measured number.
        match = re.fullmatch(r"set_clock_latency \[mean_clock_arrival (\w+)\] (.*)", stripped)
        if match:
            clock, rest = match.groups()
            if clock not in means:
                raise SdcError(f"{where}: no mean clock arrival measured for {clock} at {corner}")
            stripped = f"set_clock_latency {means[clock]:.2f} {rest}"

        command = words[0]
        if command not in SDC_COMMANDS:
            raise SdcError(f"{where}: {command} is not a command this script carries")
        if command in EXCEPTIONS and not previous.startswith("#"):
            raise SdcError(f"{where}: {command} has no comment with its reason")

        match = re.match(r"(set_(?:input|output)_delay) \{\*\}\$(\w+) (.*)$", stripped)
        if match:
            command, name, rest = match.groups()
            if name not in references:
                raise SdcError(f"{where}: ${name} is not a clock arrival")
            clock = references[name]
            delay = re.fullmatch(r"(-max|-min) (-?[0-9.]+) (.*)", rest)
            if not delay:
                raise SdcError(f"{where}: a port delay needs -max or -min and one number")
            side, value, targets = delay.groups()
            # The analysis takes the reference pin's late arrival for a -max delay and its early one for -min.
            early, late = arrivals[clock]
            arrival = late if side == "-max" else early
            value = float(value) + arrival if command == "set_input_delay" else float(value) - arrival
            stripped = f"{command} -clock {clock} {side} {value:.2f} {targets}"

        stripped = substitute(stripped, objects, where)
        for query in re.findall(r"\[([A-Za-z_]\w*)[\s\]]", stripped):
            if query not in OBJECT_COMMANDS:
                raise SdcError(f"{where}: [{query} ...] is not an object query")

        if command == "create_clock":
            # A virtual clock names no port.
            for names in re.findall(r"\[get_ports \{?([\w ]+)\}?\]", stripped):
                clock_ports.update(names.split())
        if command == "set_driving_cell":
            ports = set(re.findall(r"\[get_ports \{([\w ]+)\}\]|\[get_ports (\w+)\]", stripped)[0][0].split()) \
                if "[get_ports" in stripped else set()
            if ports & clock_ports:
                if ports - clock_ports:
                    raise SdcError(f"{where}: one set_driving_cell names clock and data ports")
                if not keep_clock_driver:
                    out.append("# The clock ports get no driving cell here, because the timing model would count "
                               "its delay into every arc.")
                    previous = ""
                    continue

        out.append(line[:len(line) - len(line.lstrip())] + stripped)
        previous = stripped

    if not references:
        raise SdcError(f"{source}: no port delay counts from a clock arrival")
    unused = set(arrivals) - set(references.values())
    if unused:
        raise SdcError(f"{source}: arrivals measured for {', '.join(sorted(unused))}, which no port delay uses")
    return out


def substitute(text, objects, where):
    def replace(match):
        if match.group(1) not in objects:
            raise SdcError(f"{where}: ${match.group(1)} is not defined")
        return objects[match.group(1)]

    text = re.sub(r"\$(\w+)", replace, text)
    if "$" in text:
        raise SdcError(f"{where}: a variable is left: {text}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="the project's SDC of the mode")
    parser.add_argument("--arrivals", required=True, help="clock arrivals from scripts/views/clock_arrival.tcl")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--database", required=True, help="the database that the arrivals were measured on")
    parser.add_argument("--model", action="store_true", help="leave out the clock ports' driving cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.arrivals) as handle:
            measured = json.load(handle)
        if measured.get("corner") != args.corner:
            raise SdcError(f"{args.arrivals} is for corner {measured.get('corner')}, not {args.corner}")
        arrivals = {clock: (float(value["early_ps"]), float(value["late_ps"]))
                    for clock, value in measured["clocks"].items()}
        references = {clock: value["reference"] for clock, value in measured["clocks"].items()}
        means = {clock: float(value["mean_ps"]) for clock, value in measured["clocks"].items()}
        with open(args.sdc) as handle:
            body = convert(handle.read(), args.sdc, args.corner, arrivals, means, not args.model)
    except (OSError, ValueError, KeyError, SdcError) as error:
        print(f"write_sdc: {error}", file=sys.stderr)
        return 1

    header = [f"# Generated by scripts/views/write_sdc.py from {args.sdc} and {args.database}. Do not edit.",
              f"# Corner {args.corner}. The project's port budgets count from the clock pin of a register near the "
              "mean clock arrival.",
              "# Each -max delay below includes that pin's late arrival, and each -min delay its early one."]
    header += [f"#   {clock}: {references[clock]}, {early:.2f} to {late:.2f} ps"
               for clock, (early, late) in sorted(arrivals.items())]
    header.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + body) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
