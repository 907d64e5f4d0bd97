"""usage: $PYTHON_EXE scripts/unit_picture.py DEF PNG LEF... [--resolution UM_PER_PIXEL]"""

import argparse
import collections
import fnmatch
import itertools
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# units by level: legend label, instance patterns, colour
UNITS = {
    "sre_part": [
        ("lane registers (u_lane)", ["u_lane"], 0x00c0ff),
        ("checkpoint banks (u_ckpt)", ["u_ckpt"], 0x3060ff),
        ("encoder (u_encoder)", ["u_encoder"], 0xff4040),
        ("packer (u_packer)", ["u_packer"], 0xffa000),
        ("FIFO (u_fifo)", ["u_fifo"], 0xffff40),
        ("unpacker (u_unpacker)", ["u_unpacker"], 0x40ff40),
        ("decoder (u_decoder)", ["u_decoder"], 0x00a060),
        ("control and CRC (u_ctrl)", ["u_ctrl"], 0xff40ff),
    ],
    "sre_top": [
        ("spine (u_spine)", ["u_spine"], 0x3060ff),
        ("merger (u_merge)", ["u_merge"], 0xff4040),
        ("splitter (u_split)", ["u_split"], 0x40ff40),
        ("APB registers, crossings (u_apb_regs, u_cdc)", ["u_apb_regs", "u_cdc"], 0xffff40),
        ("freeze controller (u_freeze)", ["u_freeze"], 0x00e0e0),
        ("power sequencer (u_power_seq)", ["u_power_seq"], 0xff40ff),
        ("clamps (u_iso0 to u_iso7)", ["u_iso*"], 0xffa000),
        ("lane finish (u_lane_finish)", ["u_lane_finish"], 0xb070ff),
        ("clock gates, reset synchronizers", ["u_clock_gate*", "u_rst_sync", "u_prst_sync"], 0xffffff),
    ],
}
# pin groups by level: label, name pattern
PIN_GROUPS = {
    "sre_part": [("lane pins (rb_*)", "rb_*"), ("spine pins (sp_*)", "sp_*")],
    "sre_top": [("lane pins (rb_*)", "rb_*"), ("memory port", "mem_*"), ("APB", "apb_*")],
}
CLOCK_TREE = ("clock tree buffers", 0xc0c0c0)
UNATTRIBUTED = ("no unit: ports and partition pins only", 0x606060)
OUTLINE_COLOUR = 0xffffff
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
TEXT_PIXELS = 13
# DEF orientation as rotation and mirror
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FN": (2, True), "FW": (1, True), "FS": (0, True), "FE": (3, True)}


def read_lef(path, macros):
    macro = pin = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = macros.setdefault(words[1], {"class": "", "size": (0.0, 0.0), "pins": {}})
            name = words[1]
        elif macro is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            macro = pin = None
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "DIRECTION" and pin is not None:
            macro["pins"][pin] = words[1]
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:])
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))


def statements(lines, section):
    text = []
    for line in lines:
        if line.startswith("END " + section):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"cells": {}, "pins": {}, "nets": []}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(words[index]) for index in (2, 3, 6, 7)]
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                for statement in statements(lines, section):
                    if section == "COMPONENTS":
                        add_component(design, statement)
                    elif section == "PINS":
                        add_pin(design, statement)
                    else:
                        add_net(design, statement)
    return design


def add_component(design, statement):
    match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
    if match:
        name, master, x, y, orient = match.groups()
        design["cells"][name] = (master, int(x), int(y), orient)


def add_pin(design, statement):
    match = re.match(r"\s*- (\S+) .*?\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                     r".*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
    if match and "+ USE SIGNAL" in statement:
        name = match.group(1)
        left, bottom, right, top, x, y = (int(value) for value in match.groups()[1:7])
        rotation, mirror = ORIENTATIONS[match.group(8)]
        design["pins"][name] = db.Trans(rotation, mirror, x, y) * db.Box(left, bottom, right, top)


def add_net(design, statement):
    connections = statement.partition(" + ")[0]
    use = re.search(r"\+ USE (\w+)", statement)
    pins = re.findall(r"\( (\S+) (\S+) \)", connections)
    design["nets"].append((use.group(1) if use else "SIGNAL", pins))


def unit_index(units, name):
    prefix = name.split(".")[0]
    for index, (_, patterns, _) in enumerate(units):
        if any(fnmatch.fnmatchcase(prefix, pattern) for pattern in patterns):
            return index
    return None


def attribute(design, macros, units):
    clock = len(units)
    grey = clock + 1
    cells = {name: cell for name, cell in design["cells"].items()
             if not macros[cell[0]]["class"].startswith(PHYSICAL_CLASSES)}
    unit = {}
    how = {}
    for name in cells:
        index = unit_index(units, name)
        if index is not None:
            unit[name] = index
            how[name] = "named"
    partitions = {name for name, cell in cells.items()
                  if macros[cell[0]]["class"].startswith("BLOCK") and name not in unit}

    # fan-out and fan-in over the signal nets, clock nets apart
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for use, pins in design["nets"]:
        cell_pins = [(cell, pin) for cell, pin in pins if cell in cells]
        sources = [cell for cell, pin in cell_pins if macros[cells[cell][0]]["pins"].get(pin) == "OUTPUT"]
        sinks = [cell for cell, pin in cell_pins if macros[cells[cell][0]]["pins"].get(pin) == "INPUT"]
        if use == "CLOCK":
            for cell in sources:
                if cell not in unit and cell not in partitions:
                    unit[cell] = clock
                    how[cell] = "clock"
            continue
        for source in sources:
            loads[source].extend(sinks)
            for sink in sinks:
                drivers[sink].append(source)

    # A cell without a unit of its own takes the unit of the nearest cells that it drives, the most common one
    # where they differ. Partition pins carry no unit, so a cell that drives only them or ports takes the unit
    # of its drivers instead.
    pending = [name for name in cells if name not in unit and name not in partitions]
    for neighbours, label in ((loads, "driven"), (drivers, "driver")):
        while pending:
            found = {}
            for name in pending:
                votes = collections.Counter(unit[other] for other in neighbours[name]
                                            if other in unit and unit[other] != clock)
                if votes:
                    found[name] = min(votes, key=lambda index: (-votes[index], index))
            if not found:
                break
            for name, index in found.items():
                unit[name] = index
                how[name] = label
            pending = [name for name in pending if name not in found]
    for name in pending:
        unit[name] = grey
        how[name] = "none"
    return cells, partitions, unit, how


def box(cell, macros, units_per_micron):
    master, x, y, orient = cell
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * units_per_micron), y + round(height * units_per_micron))


def add_text(shapes, text, x, y, size, halign=db.Text.HAlignLeft, valign=db.Text.VAlignCenter, rotated=False):
    shape = db.Text(text, db.Trans(db.Trans.R90 if rotated else db.Trans.R0, db.Vector(x, y)))
    shape.size = size
    shape.halign = halign
    shape.valign = valign
    shapes.insert(shape)


def add_outline(shapes, outline, width):
    shapes.insert(db.Region(outline) - db.Region(outline.enlarged(-width, -width)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--resolution", type=float, default=0.2)
    options = parser.parse_args()

    macros = {}
    for path in options.lef_files:
        read_lef(path, macros)
    design = read_def(options.def_file)
    if design.get("name") not in UNITS:
        sys.exit("unit_picture: no units listed for design %s" % design.get("name"))
    missing = {cell[0] for cell in design["cells"].values()} - set(macros)
    if missing:
        sys.exit("unit_picture: no LEF macro for %s" % ", ".join(sorted(missing)))
    if not design["nets"]:
        sys.exit("unit_picture: %s has no nets" % options.def_file)
    units = UNITS[design["name"]]
    cells, partitions, unit, how = attribute(design, macros, units)
    scale = design["units"]
    labels = [label for label, _, _ in units] + [CLOCK_TREE[0], UNATTRIBUTED[0]]
    colours = [colour for _, _, colour in units] + [CLOCK_TREE[1], UNATTRIBUTED[1]]

    # cells of each unit by how they came to it
    kinds = ("named", "driven", "driver", "clock", "none")
    counts = collections.Counter((unit[name], how[name]) for name in unit)
    print("%-48s" % "unit" + "".join("%8s" % kind for kind in kinds))
    for index, label in enumerate(labels):
        print("%-48s" % label + "".join("%8d" % counts[(index, kind)] for kind in kinds))

    # Each text also draws a dot at its origin, so every origin is put on an outline or under a swatch.
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    canvas = layout.create_cell(design["name"])
    order = [(layout.layer(index + 1, 0), colour) for index, colour in enumerate(colours)]
    text_layer, outline, pin_layer = (layout.layer(number, 0) for number in (100, 101, 102))
    order += [(text_layer, OUTLINE_COLOUR), (outline, OUTLINE_COLOUR), (pin_layer, OUTLINE_COLOUR)]
    swatches = [(layout.layer(index + 200, 0), colour) for index, colour in enumerate(colours)]
    order += swatches
    texts = canvas.shapes(text_layer)
    pixel = round(options.resolution * scale)
    text_size = TEXT_PIXELS * pixel
    line = 2 * pixel

    # cells by unit
    outlined = [name for name, cell in cells.items() if macros[cell[0]]["class"].startswith("BLOCK")]
    for name, index in unit.items():
        if name not in outlined:
            canvas.shapes(order[index][0]).insert(box(cells[name], macros, scale))

    # die, SRAMs and partitions as outlines with their names
    x0, y0, x1, y1 = design["die"]
    add_outline(canvas.shapes(outline), db.Box(x0, y0, x1, y1), line)
    for name in outlined:
        outline_box = box(cells[name], macros, scale)
        add_outline(canvas.shapes(outline), outline_box, line)
        centre = outline_box.center()
        if name in partitions:
            add_text(texts, " " + name, outline_box.left + line // 2, centre.y, 3 * text_size)
        else:
            label = name[:-len(".u_ram")] if name.endswith(".u_ram") else name
            add_text(texts, " " + label, centre.x, outline_box.bottom + line // 2, text_size, rotated=True)

    # pins, with a label for each run of a group's pins along an edge
    edges = collections.defaultdict(list)
    for name, pin in design["pins"].items():
        canvas.shapes(pin_layer).insert(pin.enlarged(pixel, pixel))
        group = next((label for label, pattern in PIN_GROUPS[design["name"]]
                      if fnmatch.fnmatchcase(name, pattern)), None)
        if group:
            centre = pin.center()
            distance = {"W": centre.x - x0, "E": x1 - centre.x, "S": centre.y - y0, "N": y1 - centre.y}
            edge = min(distance, key=distance.get)
            edges[edge].append((centre.x if edge in "NS" else centre.y, group))
    runs = []
    for edge, pins in edges.items():
        pins.sort()
        for group, members in itertools.groupby(pins, key=lambda pin: pin[1]):
            positions = [position for position, _ in members]
            runs.append((group, edge, (positions[0] + positions[-1]) // 2))

    # each label stands off its edge on a short leader, which also covers the text's dot
    gap = text_size // 2
    leaders = canvas.shapes(outline)
    for group, edge, middle in runs:
        middle_x = middle_y = middle
        if edge == "N":
            leaders.insert(db.Box(middle_x - line // 2, y1, middle_x + line // 2, y1 + gap))
            add_text(texts, group, middle_x, y1 + gap, text_size, db.Text.HAlignCenter, db.Text.VAlignBottom)
        elif edge == "S":
            leaders.insert(db.Box(middle_x - line // 2, y0 - gap, middle_x + line // 2, y0))
            add_text(texts, group, middle_x, y0 - gap, text_size, db.Text.HAlignCenter, db.Text.VAlignTop)
        elif edge == "E":
            leaders.insert(db.Box(x1, middle_y - line // 2, x1 + gap, middle_y + line // 2))
            add_text(texts, group, x1 + gap, middle_y, text_size, db.Text.HAlignCenter, db.Text.VAlignTop,
                     rotated=True)
        else:
            leaders.insert(db.Box(x0 - gap, middle_y - line // 2, x0, middle_y + line // 2))
            add_text(texts, group, x0 - gap, middle_y, text_size, db.Text.HAlignCenter, db.Text.VAlignBottom,
                     rotated=True)

    # legend east of the die, in a frame
    step = round(1.6 * text_size)
    notes = ["%s, %s" % (design["name"], os.path.basename(options.def_file)), "",
             "", "cells named by no unit: colour of the", "unit they drive, else that of their driver"]
    rows = notes[:2] + labels + notes[2:]
    width = round(0.85 * text_size * max(len(row) + 4 for row in rows))
    left = x1 + 4 * text_size
    right = left + width
    bottom = y1 - (len(rows) + 1) * step
    add_outline(canvas.shapes(outline), db.Box(left, bottom, right, y1), line)
    y = y1 - step
    for row in rows:
        if row in labels:
            index = labels.index(row)
            swatch_x = left + text_size
            canvas.shapes(swatches[index][0]).insert(db.Box(swatch_x, y - text_size // 2, swatch_x + text_size,
                                                         y + text_size // 2))
            add_text(texts, "    " + row, swatch_x + text_size // 2, y, text_size)
        elif row:
            add_text(texts, "  " + row, left + line // 2, y, text_size)
        y -= step

    # draw
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", str(text_size / scale))
    for layer, colour in order:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = "%d/%d@1" % (info.layer, info.datatype)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    margin = 4 * text_size
    target = db.DBox(x0 - margin, y0 - margin, right + margin, y1 + margin).transformed(db.DCplxTrans(1.0 / scale))
    view.save_image_with_options(options.png_file, round(target.width() / options.resolution),
                                 round(target.height() / options.resolution), 1, 1, 0, target, False)


if __name__ == "__main__":
    main()
