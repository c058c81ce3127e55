"""Generates runs/coho_sch_units.png and runs/coho_port_units.png, the placement of each level coloured by unit.

Run from the repository with the klayout Python module and OpenROAD on the path:
$PYTHON_EXE scripts/unit_picture.py [BUILD_DIR]
$PYTHON_EXE scripts/unit_picture.py --count LEVEL DATABASE  (cells and flops by unit, no picture)
"""

import collections
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WIDTH = 900

CLOCK_TREE = re.compile(r"^(clkbuf|clkload|delaybuf|clkskew|clkslew|clkdelay)")
FLOP = re.compile(r"^(DFF|SDF)")

LEVELS = {
    "coho_port": {
        "database": "coho_port/final/coho_port.odb",
        "picture": "runs/coho_port_units.png",
        "units": [
            ("u_enq", "enqueue path", 0x4E79A7),
            ("u_flow", "flow-state table", 0xF28E2B),
            ("u_backlog", "backlog table", 0xE15759),
            ("u_prefetch", "prefetch", 0x76B7B2),
            ("u_tag", "tag update", 0x59A14F),
            ("u_cache", "candidate cache", 0xEDC948),
            ("u_grant", "grant stage", 0xB07AA1),
            ("u_regs", "configuration registers", 0xFF9DA7),
            ("pin_registers", "pin registers", 0x9C755F),
            ("clock", "clock tree", 0x8C8C8C),
        ],
        "legend": "right",
        "pins": ["signal pins", "data south, scan north"],
        "bin": 1.0,
    },
    "coho_sch": {
        "database": "coho_sch/8_final.odb",
        "picture": "runs/coho_sch_units.png",
        "units": [
            ("u_event_dist", "event distributor", 0x4E79A7),
            ("u_grant_collect", "grant collection", 0x59A14F),
            ("u_credit_acct", "credit accounting", 0xF28E2B),
            ("u_reg_bus", "register bus", 0xB07AA1),
            ("u_ring_endpoint", "ring endpoint", 0xE15759),
            ("u_vtime_gen", "virtual time", 0xEDC948),
            ("reset", "reset synchronizers", 0x9C755F),
            ("clock", "clock tree", 0x8C8C8C),
        ],
        "legend": "below",
        "pins": ["signal pins", "lanes south, ring west, scan north"],
        "bin": 1.5,
    },
}
MACRO_FILL = 0xD6DCE4
EMPTY = 0xF2F2F2
INK = 0x202020
PIN = 0x303030


def dump(database, boxes):
    environment = dict(os.environ, PICTURE_DB=database, PICTURE_BOXES=boxes)
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2",
                    os.path.join(ROOT, "scripts", "unit_boxes.tcl")], env=environment, check=True)


def read_boxes(path):
    design = {"cells": [], "macros": [], "pins": []}
    with open(path) as handle:
        for line in handle:
            kind, *fields = line.split()
            if kind in ("die", "core"):
                design[kind] = tuple(float(value) for value in fields)
            elif kind == "macro":
                design["macros"].append((fields[0], tuple(float(value) for value in fields[2:6])))
            elif kind == "cell":
                box = tuple(float(value) for value in fields[2:6])
                design["cells"].append((fields[0], fields[1], box, [int(net) for net in fields[6:]]))
            elif kind == "pin":
                design["pins"].append((fields[0], tuple(float(value) for value in fields[1:5])))
    return design


def own_unit(name, master, prefixes):
    if CLOCK_TREE.match(name):
        return "clock"
    for prefix in prefixes:
        if name.startswith(prefix + "."):
            return prefix
    if re.match(r"^u_(core|ring)_rst", name):
        return "reset"
    if FLOP.match(master) and "pin_registers" in prefixes:
        return "pin_registers"
    return None


def label_cells(design, prefixes):
    # Flops carry their unit in their names, the synthesized logic does not.
    # A logic cell takes the unit of the nearest named cell through the
    # signal nets, by majority among those at the same distance.
    cells = design["cells"]
    labels = [own_unit(name, master, prefixes) for name, master, _, _ in cells]
    net_cells = collections.defaultdict(list)
    for index, (_, _, _, nets) in enumerate(cells):
        for net in nets:
            net_cells[net].append(index)
    frontier = [index for index, label in enumerate(labels) if label and label != "clock"]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for index in frontier:
            for net in cells[index][3]:
                for neighbour in net_cells[net]:
                    if labels[neighbour] is None:
                        votes[neighbour][labels[index]] += 1
        frontier = []
        for neighbour, counter in votes.items():
            labels[neighbour] = counter.most_common(1)[0][0]
            frontier.append(neighbour)
    return labels


def raster(design, labels, size):
    # Each square of the grid takes the unit with the most cell area in it
    x0, y0, x1, y1 = design["die"]
    area = collections.defaultdict(collections.Counter)
    for (_, _, box, _), label in zip(design["cells"], labels):
        if label is None:
            continue
        column = int(((box[0] + box[2]) / 2 - x0) / size)
        row = int(((box[1] + box[3]) / 2 - y0) / size)
        area[(column, row)][label] += (box[2] - box[0]) * (box[3] - box[1])
    squares = {}
    for key, counter in area.items():
        if sum(counter.values()) > 0.1 * size * size:
            squares[key] = counter.most_common(1)[0][0]
    return squares, int((x1 - x0) / size) + 1, int((y1 - y0) / size) + 1


def text(layout, cell, layer, string, x, y, height, anchor="left", upright=False):
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, layout.dbu, height / 0.8)
    if upright:
        region = region.transformed(db.Trans(db.Trans.R90))
    box = region.bbox()
    if anchor == "centre":
        dx = int(x / layout.dbu) - (box.left + box.right) // 2
        dy = int(y / layout.dbu) - (box.bottom + box.top) // 2
    else:
        dx = int(x / layout.dbu)
        dy = int(y / layout.dbu) - (box.bottom + box.top) // 2
    cell.shapes(layer).insert(region.moved(dx, dy))


def draw(level, settings, design, labels):
    x0, y0, x1, y1 = design["die"]
    die_width = x1 - x0
    die_height = y1 - y0
    legend_right = settings["legend"] == "right"
    margin = 0.06 * die_height
    picture_width = die_width * (1.5 if legend_right else 1.0) + 2 * margin
    scale = WIDTH / picture_width
    step = settings["bin"]
    squares, columns, rows = raster(design, labels, step)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(level)
    layers = {}
    colours = {}
    for number, (key, _, colour) in enumerate(settings["units"], 10):
        layers[key] = layout.layer(number, 0)
        colours[key] = colour
    for name, colour in (("empty", EMPTY), ("macro", MACRO_FILL), ("ink", INK), ("pin", PIN), ("frame", INK)):
        layers[name] = layout.layer(len(layers) + 10, 0)
        colours[name] = colour

    def box(layer, left, bottom, right, top_edge):
        top.shapes(layers[layer]).insert(db.DBox(left, bottom, right, top_edge))

    # Placement
    box("empty", *design["core"])
    for row in range(rows):
        run_start = None
        run_label = None
        for column in range(columns + 1):
            label = squares.get((column, row))
            if label != run_label:
                if run_label is not None:
                    box(run_label, x0 + run_start * step, y0 + row * step,
                        x0 + column * step, y0 + (row + 1) * step)
                run_start = column
                run_label = label

    # Macros and partitions
    text_height = 12.0 / scale
    for name, (left, bottom, right, top_edge) in design["macros"]:
        box("macro", left, bottom, right, top_edge)
        top.shapes(layers["frame"]).insert(db.DPath([db.DPoint(left, bottom), db.DPoint(right, bottom),
                                                     db.DPoint(right, top_edge), db.DPoint(left, top_edge),
                                                     db.DPoint(left, bottom)], 1.5 / scale))
        if level == "coho_sch":
            caption = name
        else:
            match = re.match(r"u_(flow|backlog)\.g_(?:bank|macro)\\\[(\d)", name)
            caption = ("flow bank " if match.group(1) == "flow" else "backlog ") + match.group(2)
        centre_x = (left + right) / 2
        centre_y = (bottom + top_edge) / 2
        if level == "coho_port":
            text(layout, top, layers["ink"], caption, centre_x, centre_y, text_height, "centre", upright=True)
        else:
            text(layout, top, layers["ink"], caption, centre_x, centre_y, text_height * 1.3, "centre")

    # Die outline and pins, drawn outward from the edge so that they show
    outline = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)]
    top.shapes(layers["frame"]).insert(db.DPath(outline, 1.5 / scale))
    tick = 6.0 / scale
    width = 0.8 / scale
    for _, (left, bottom, right, top_edge) in design["pins"]:
        centre_x = (left + right) / 2
        centre_y = (bottom + top_edge) / 2
        if bottom <= y0 + 0.5:
            box("pin", centre_x - width / 2, y0 - tick, centre_x + width / 2, y0)
        elif top_edge >= y1 - 0.5:
            box("pin", centre_x - width / 2, y1, centre_x + width / 2, y1 + tick)
        elif left <= x0 + 0.5:
            box("pin", x0 - tick, centre_y - width / 2, x0, centre_y + width / 2)
        else:
            box("pin", x1, centre_y - width / 2, x1 + tick, centre_y + width / 2)

    # Legend
    entries = [(key, caption) for key, caption, _ in settings["units"]]
    entries.append(("macro", "partition" if level == "coho_sch" else "register file"))
    entries.append(("pin", settings["pins"][0]))
    swatch = 13.0 / scale
    line = 20.0 / scale
    if legend_right:
        left = x1 + margin
        for number, (key, caption) in enumerate(entries):
            centre_y = y1 - number * line - swatch / 2
            box(key, left, centre_y - swatch / 2, left + swatch, centre_y + swatch / 2)
            text(layout, top, layers["ink"], caption, left + swatch * 1.5, centre_y, text_height)
        text(layout, top, layers["ink"], settings["pins"][1], left + swatch * 1.5, centre_y - line, text_height)
        picture_box = db.DBox(x0 - margin, y0 - margin, x0 - margin + picture_width, y1 + margin)
    else:
        per_row = 4
        column_width = die_width / per_row
        for number, (key, caption) in enumerate(entries):
            left = x0 + (number % per_row) * column_width
            centre_y = y0 - margin - (number // per_row) * line - swatch / 2
            box(key, left, centre_y - swatch / 2, left + swatch, centre_y + swatch / 2)
            if key == "pin":
                caption += ": " + settings["pins"][1]
            text(layout, top, layers["ink"], caption, left + swatch * 1.5, centre_y, text_height)
        legend_rows = (len(entries) + per_row - 1) // per_row
        picture_box = db.DBox(x0 - margin, y0 - margin - legend_rows * line - margin / 2,
                              x0 - margin + picture_width, y1 + margin)

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    order = ["empty"] + [key for key, _, _ in settings["units"]] + ["macro", "frame", "pin", "ink"]
    for key in order:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layers[key])
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    height = int(round(WIDTH * picture_box.height() / picture_box.width()))
    picture = os.path.join(ROOT, settings["picture"])
    view.save_image_with_options(picture, WIDTH, height, 0, 2, 0, picture_box, False)
    print(f"wrote {picture} ({WIDTH} x {height}, {os.path.getsize(picture)} bytes)")


def read_level(level, database, scratch):
    boxes = os.path.join(scratch, level + ".boxes")
    dump(database, boxes)
    design = read_boxes(boxes)
    prefixes = [key for key, _, _ in LEVELS[level]["units"] if key.startswith("u_")]
    if level == "coho_port":
        prefixes.append("pin_registers")
    return design, label_cells(design, prefixes)


def count(level, database, scratch):
    design, labels = read_level(level, database, scratch)
    cells = collections.Counter()
    flops = collections.Counter()
    for (_, master, _, _), label in zip(design["cells"], labels):
        cells[label or "other"] += 1
        flops[label or "other"] += bool(FLOP.match(master))
    print(f"{level}: {len(design['cells'])} cells, {sum(flops.values())} flops, {len(design['macros'])} macros")
    for label, number in cells.most_common():
        print(f"  {label:16s} {number:7d} cells {flops[label]:6d} flops")


def main():
    with tempfile.TemporaryDirectory() as scratch:
        if len(sys.argv) == 4 and sys.argv[1] == "--count":
            count(sys.argv[2], sys.argv[3], scratch)
            return
        build = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build")
        for level, settings in LEVELS.items():
            design, labels = read_level(level, os.path.join(build, settings["database"]), scratch)
            counts = collections.Counter(label or "other" for label in labels)
            print(level, ", ".join(f"{key} {number}" for key, number in counts.most_common()))
            draw(level, settings, design, labels)


if __name__ == "__main__":
    main()
