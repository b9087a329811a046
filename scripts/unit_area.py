#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# UNITS
# Order sets the table's rows and breaks ties in the vote.
UNITS = [
    ("stream_in", ("u_stream_in.",)),
    ("warp", ("u_warp.",)),
    ("array", ("u_array.",)),
    ("phase", ("u_phase.",)),
    ("velocity", ("u_velocity.",)),
    ("stream_out", ("u_stream_out.",)),
    ("registers", ("u_registers.",)),
    ("bridges", ("u_config_bridge.", "u_coef_bridge.", "u_status_bridge.", "u_bus_down_sync.",
                 "u_bus_reset_sync.", "u_core_reset_sync.")),
]
UNIT_NAMES = [unit for unit, _ in UNITS]
CLOCK_TREE = "clock tree"
OTHER = "other"

# Cells that the tree builder and the flow's clock hooks add.
CLOCK_CELL = re.compile(r"^(clkbuf_|clkload|delaybuf_|ofe_sram_leaf_|ofe_gate_feed_)")

PORT_UNITS = [
    (re.compile(r"^s_axis_"), "stream_in"),
    (re.compile(r"^m_axis_"), "stream_out"),
    (re.compile(r"^(hsel|haddr|htrans|hwrite|hsize|hburst|hprot|hwdata|hready|hreadyout|hrdata|hresp)\b"), "bridges"),
    (re.compile(r"^irq$"), "registers"),
]

CLOCK_PINS = {"CLK", "clk"}


def unit_of_name(name):
    name = name.lstrip("\\")
    for unit, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    return None


def macro_unit(name):
    """An SRAM is its own unit, named by its wrapper instance (u_bank0 for u_bank0.u_macro)."""
    return name.lstrip("\\").split(".")[0]


def port_unit(name):
    for pattern, unit in PORT_UNITS:
        if pattern.search(name):
            return unit
    return None


# ATTRIBUTION
class Netlist:
    """Cells with masters and pin connections, the same whether read from Verilog or from an odb dump."""

    def __init__(self):
        self.master = {}
        self.macros = set()
        self.inputs = defaultdict(list)   # cell -> nets on its data inputs
        self.outputs = defaultdict(list)  # cell -> nets it drives
        self.drivers = defaultdict(list)  # net -> driving cells
        self.loads = defaultdict(list)    # net -> cells reading it on a data input
        self.ports = {}                   # port pseudo-cell -> port name

    def add_cell(self, name, master, macro=False):
        self.master[name] = master
        if macro:
            self.macros.add(name)

    def connect(self, cell, pin, net, is_output):
        if is_output:
            self.outputs[cell].append(net)
            self.drivers[net].append(cell)
        elif pin not in CLOCK_PINS:
            self.inputs[cell].append(net)
            self.loads[net].append(cell)

    def add_port(self, name, net, is_input):
        # An input port drives its net, an output port loads it.
        cell = "port:" + name
        self.ports[cell] = name
        self.connect(cell, name, net, is_input)


def vote(counts):
    best = max(counts.values())
    return next(unit for unit in UNIT_NAMES if counts.get(unit) == best)


def attribute(netlist):
    """Return cell -> unit for every cell of the netlist (ports excluded).

    Named cells keep their unit. An anonymous cell takes the majority unit of the nearest attributed cells
    that it feeds, walking backwards from registers and unit ports level by level. Cells that feed no
    attributed cell take the majority unit of their nearest attributed drivers instead.
    """
    label = {}
    blocked = set()
    for cell, master in netlist.master.items():
        if cell in netlist.macros:
            label[cell] = macro_unit(cell)
            blocked.add(cell)
        elif CLOCK_CELL.match(cell):
            label[cell] = CLOCK_TREE
            blocked.add(cell)
        else:
            unit = unit_of_name(cell)
            if unit:
                label[cell] = unit
    for cell, name in netlist.ports.items():
        unit = port_unit(name)
        if unit:
            label[cell] = unit
        else:
            blocked.add(cell)

    # Fan-out side first
    frontier = [cell for cell in label if cell not in blocked]
    while frontier:
        votes = defaultdict(Counter)
        for cell in frontier:
            for net in netlist.inputs.get(cell, ()):
                for driver in netlist.drivers.get(net, ()):
                    if driver not in label and driver not in blocked:
                        votes[driver][label[cell]] += 1
        for cell, counts in votes.items():
            label[cell] = vote(counts)
        frontier = list(votes)

    # Then the fan-in side
    frontier = [cell for cell in label if cell not in blocked]
    while frontier:
        votes = defaultdict(Counter)
        for cell in frontier:
            for net in netlist.outputs.get(cell, ()):
                for load in netlist.loads.get(net, ()):
                    if load not in label and load not in blocked:
                        votes[load][label[cell]] += 1
        for cell, counts in votes.items():
            label[cell] = vote(counts)
        frontier = list(votes)

    return {cell: label.get(cell, OTHER) for cell in netlist.master}


# LIBERTY
def read_liberty(paths):
    """Return master -> (area, register, {pin: direction})."""
    cells = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)', re.M)
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [(match.start(), match.group(1)) for match in cell_pattern.finditer(text)]
        if not starts:
            sys.exit(f"unit_area: no cell in {path}")
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            area = re.search(r"\barea\s*:\s*([-+\d.eE]+)", body)
            if not area:
                sys.exit(f"unit_area: no area for {name} in {path}")
            register = bool(re.search(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(", body, re.M))
            pins = {}
            for pin in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body[pin.end():pin.end() + 4000])
                if direction:
                    pins.setdefault(pin.group(1), direction.group(1))
            cells[name] = (float(area.group(1)), register, pins)
    return cells


def liberty_files(folder):
    paths = sorted(Path(folder).glob("*.lib")) + sorted(Path(folder).glob("*.lib.gz"))
    if not paths:
        sys.exit(f"unit_area: no Liberty in {folder}")
    return paths


# VERILOG
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(rf"^\s*(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
                         rf"({IDENTIFIER}(?:\s*,\s*{IDENTIFIER})*)\s*$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(")


def net_key(text):
    """Escaped names keep their backslash, so a wire called \\a[3] never meets bit 3 of bus a."""
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def split_concatenation(text):
    text = text.strip()
    if not (text.startswith("{") and text.endswith("}")):
        return [text]
    return [part for part in (item.strip() for item in text[1:-1].split(" , ")) if part]


def read_verilog(path, liberty):
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        sys.exit(f"unit_area: expected one module in {path}, found {len(modules)}")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]

    netlist = Netlist()
    directions = {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            if kind == "inout":
                sys.exit(f"unit_area: inout port {names} is not handled")
            for name in (item.strip() for item in names.split(",")):
                if kind == "wire":
                    continue
                if high is None:
                    directions[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        directions[f"{name}[{bit}]"] = kind
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            sys.exit(f"unit_area: cannot parse statement: {statement.strip()[:200]}")
        master, name, pins_text = instance.groups()
        name = name.lstrip("\\")
        if master not in liberty:
            sys.exit(f"unit_area: {master} ({name}) is in no Liberty file")
        macro = master.startswith("fakeram")
        netlist.add_cell(name, master, macro)
        pins = liberty[master][2]
        connections = list(CONNECTION.finditer(pins_text))
        for index, connection in enumerate(connections):
            end = connections[index + 1].start() if index + 1 < len(connections) else len(pins_text)
            value = pins_text[connection.end():end].rstrip().rstrip(",").rstrip()
            if not value.endswith(")"):
                sys.exit(f"unit_area: cannot parse pin {connection.group(1)} of {name}")
            pin = connection.group(1)
            if pin not in pins:
                sys.exit(f"unit_area: pin {pin} of {master} has no direction in Liberty")
            for part in split_concatenation(value[:-1]):
                if not part or re.fullmatch(r"\d+'[bhd][0-9a-fA-FxzXZ_]+", part):
                    continue
                netlist.connect(name, pin, net_key(part), pins[pin] == "output")

    for port, kind in directions.items():
        netlist.add_port(port, port, kind == "input")
    return netlist


# TABLE
def unit_rows(netlist, units, liberty):
    rows = {}
    for cell, master in netlist.master.items():
        area, register, _ = liberty[master]
        row = rows.setdefault(units[cell], [0, 0, 0.0])
        row[0] += 1
        row[1] += register
        row[2] += area
    order = UNIT_NAMES + [CLOCK_TREE, OTHER]
    macros = sorted(unit for unit in rows if unit not in order)
    return [(unit, *rows[unit]) for unit in order + macros if unit in rows]


def rst_table(rows, title):
    standard = [row for row in rows if row[0] in UNIT_NAMES + [CLOCK_TREE, OTHER]]
    macros = [row for row in rows if row not in standard]

    def total(name, group):
        return (name, sum(row[1] for row in group), sum(row[2] for row in group), sum(row[3] for row in group))

    whole = total("total", rows)
    lines = [
        f".. list-table:: {title}",
        "   :header-rows: 1",
        "   :widths: 30 15 15 20 10",
        "",
        "   * - unit",
        "     - cells",
        "     - flops",
        "     - area (um2)",
        "     - share",
    ]
    for unit, cells, flops, area in standard + [total("standard cells", standard)] + macros + [whole]:
        lines += [
            f"   * - {unit}",
            f"     - {cells:,}",
            f"     - {flops:,}",
            f"     - {area:,.1f}",
            f"     - {100 * area / whole[3]:.1f}%",
        ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Tabulate cells, flops and area by unit of a synthesized netlist.")
    parser.add_argument("netlist", help="synthesized Verilog (1_2_yosys.v)")
    parser.add_argument("--liberty", required=True, help="folder of the aged SS Liberty")
    parser.add_argument("--title", required=True, help="table caption, naming the run")
    parser.add_argument("--out", required=True, help="RST file to write")
    args = parser.parse_args()

    liberty = read_liberty(liberty_files(args.liberty))
    netlist = read_verilog(args.netlist, liberty)
    units = attribute(netlist)
    rows = unit_rows(netlist, units, liberty)
    Path(args.out).write_text(rst_table(rows, args.title))

    standard = [row for row in rows if row[0] in UNIT_NAMES + [CLOCK_TREE, OTHER]]
    unattributed = sum(row[1] for row in rows if row[0] == OTHER)
    print(f"cells {sum(row[1] for row in rows)}, standard cells {sum(row[3] for row in standard):.1f} um2, "
          f"with macros {sum(row[3] for row in rows):.1f} um2, unattributed cells {unattributed}")


if __name__ == "__main__":
    main()
