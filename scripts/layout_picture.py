import os
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

from unit_area import CLOCK_TREE, OTHER, UNIT_NAMES, Netlist, attribute

# COLOURS
COLOURS = {
    "stream_in": 0x9467bd, "warp": 0xbcbd22, "array": 0xd62728, "phase": 0x2ca02c, "velocity": 0x1f77b4,
    "stream_out": 0x17becf, "registers": 0xe377c2, "bridges": 0x8c564b, CLOCK_TREE: 0x000000,
    OTHER: 0xc7c7c7, "macro": 0x505050, "text": 0x000000, "macro_text": 0xffffff, "die": 0x000000,
}
LABELS = {
    "stream_in": "u_stream_in", "warp": "u_warp", "array": "u_array", "phase": "u_phase",
    "velocity": "u_velocity", "stream_out": "u_stream_out", "registers": "u_registers",
    "bridges": "bridges, syncs", CLOCK_TREE: "clock tree", OTHER: "unattributed",
}
STAGES = {"1_synth": "synthesis", "2_": "floorplan", "3_": "placed", "4_": "clock tree", "5_": "routed",
          "6_": "routed, final"}


def read_boxes(path):
    netlist = Netlist()
    boxes = {}
    die = source = outline = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "die":
                die = db.DBox(*map(float, fields[1:5]))
            elif fields[0] == "odb":
                source = fields[1]
            elif fields[0] == "outline" and len(fields) % 2 == 1 and len(fields) >= 9:
                values = list(map(float, fields[1:]))
                outline = db.DPolygon([db.DPoint(x, y) for x, y in zip(values[0::2], values[1::2])])
            elif fields[0] == "port":
                name, direction, net = fields[1:4]
                netlist.add_port(name, net, direction == "INPUT")
            elif fields[0] == "cell" and len(fields) >= 8 and (len(fields) - 8) % 3 == 0:
                name, master, kind = fields[1:4]
                netlist.add_cell(name, master, kind == "macro")
                boxes[name] = db.DBox(*map(float, fields[4:8]))
                for index in range(8, len(fields), 3):
                    pin, direction, net = fields[index:index + 3]
                    netlist.connect(name, pin, net, direction == "OUTPUT")
            else:
                sys.exit(f"layout_picture: {path}:{number}: cannot parse: {line[:120].rstrip()}")
    if die is None or outline is None or source is None or not boxes:
        sys.exit(f"layout_picture: {path} lacks the die, the outline, the source or any cell")
    return netlist, boxes, die, outline, source


def legend_box(die, outline):
    """The largest corner of the die's box outside the outline (the notch of the L), else a strip to its right."""
    dbu = 0.001
    spare = db.Region(db.Box(die.to_itype(dbu))) - db.Region(outline.to_itype(dbu))
    pieces = sorted((piece.bbox().to_dtype(dbu) for piece in spare.merged().each()), key=lambda box: -box.area())
    if pieces and pieces[0].width() > 60 and pieces[0].height() > 50:
        return pieces[0], die
    strip = db.DBox(die.right + 4, die.bottom, die.right + 110, die.top)
    return strip, die + strip


def title_of(source):
    """A title from PICTURE_TITLE, else from the database's path (run folder and stage)."""
    if os.environ.get("PICTURE_TITLE"):
        return os.environ["PICTURE_TITLE"]
    run = next((f"run {part[1:]}" for part in reversed(source.split("/")) if re.fullmatch(r"r\d+", part)), None)
    name = os.path.basename(source)
    stage = next((label for prefix, label in STAGES.items() if name.startswith(prefix)), None)
    words = ["ofe", run or "run not named", name + (f" ({stage})" if stage else "")]
    return ", ".join(words)


def main(boxes_path, png_path, width=1000):
    netlist, boxes, die, outline, source = read_boxes(boxes_path)
    units = attribute(netlist)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ofe")
    layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(COLOURS)}

    # CELLS
    counts = Counter()
    for name, box in boxes.items():
        if name in netlist.macros:
            top.shapes(layers["macro"]).insert(box)
            text = db.DText(units[name], db.DTrans(db.DTrans.R90, box.center().x, box.center().y))
            text.size = 4.0
            text.font = 2
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            top.shapes(layers["macro_text"]).insert(text)
        else:
            counts[units[name]] += 1
            top.shapes(layers[units[name]]).insert(box)
    points = list(outline.each_point_hull())
    top.shapes(layers["die"]).insert(db.DPath(points + points[:1], 0.4))

    # LEGEND
    # Coordinates are in um. Each unit's entry gives its count of placed cells.
    area, frame = legend_box(die, outline)
    entries = [unit for unit in UNIT_NAMES + [CLOCK_TREE, OTHER] if counts[unit]] + ["macro"]
    rows = (len(entries) + 1) // 2
    row_pitch = min(7.5, (area.height() - 24) / rows)
    for index, unit in enumerate(entries):
        x = area.left + 5 + (index // rows) * 58
        y = area.top - 6 - (index % rows) * row_pitch
        top.shapes(layers[unit]).insert(db.DBox(x, y - 2, x + 6, y + 2))
        label = "SRAM macro" if unit == "macro" else f"{LABELS[unit]} {counts[unit]:,}"
        text = db.DText(label, db.DTrans(db.DVector(x + 8, y)))
        text.size = 3.0
        text.font = 2
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layers["text"]).insert(text)

    # SCALE AND TITLE
    bar_x = area.left + 5
    bar_y = area.top - 6 - rows * row_pitch - 6
    top.shapes(layers["text"]).insert(db.DBox(bar_x, bar_y, bar_x + 50, bar_y + 1.2))
    scale = db.DText("50 um", db.DTrans(db.DVector(bar_x + 53, bar_y + 0.6)))
    scale.size = 3.6
    scale.font = 2
    scale.valign = db.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(scale)
    size = db.DText(f"die {die.width():.2f} x {die.height():.2f} um", db.DTrans(db.DVector(bar_x, bar_y - 7)))
    size.size = 3.6
    size.font = 2
    top.shapes(layers["text"]).insert(size)
    title = db.DText(title_of(source), db.DTrans(db.DVector(frame.left + 1, frame.top + 4)))
    title.size = 5.0
    title.font = 2
    top.shapes(layers["text"]).insert(title)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, True)
    view.max_hier()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        name = layout.get_info(properties.layer_index()).name
        properties.fill_color = COLOURS[name]
        properties.frame_color = COLOURS[name]
        properties.dither_pattern = 0
        properties.width = 1 if name in ("text", "macro_text") else 0
        view.set_layer_properties(iterator, properties)
        iterator.next()

    frame = db.DBox(frame.left - 3, frame.bottom - 3, frame.right + 3, frame.top + 12)
    view.zoom_box(frame)
    height = int(width * frame.height() / frame.width())
    view.save_image(png_path, width, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
