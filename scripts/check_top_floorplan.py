#!/usr/bin/env python3
"""usage: check_top_floorplan.py DEF [--stage floorplan|place]"""

import glob
import os
import re
import subprocess
import sys

SETTINGS = "flow/sre_top/settings.tcl"
PARTITION = "sre_part"
MAX_CHANNEL_UM = 12.0
SPINE_UTILIZATION = {"floorplan": (0.0, 0.70), "place": (0.05, 0.70)}
SIGNAL_TOP_LAYER = 7
LANE_LAYERS = {"M5", "M7"}
EAST_LAYERS = {"M4", "M6"}
LANE_WIDTHS = {"rb_rdata": 128, "rb_wdata": 128, "rb_shift": 16, "rb_load": 16}
SPINE_PORTS = re.compile(r"^(clk|mem_\w+)$")
EAST_PORTS = re.compile(r"^(pclk|prst_n|rst_n|apb_\w+|frz_\w+|pwr_\w+|test_mode|scan_en|scan_in|scan_out)$")
SUPPLIES = {"VDD", "VDD_SNAP", "VSS"}
STRAY_CELLS = 0.01


class Failed(Exception):
    pass


def settings():
    script = ("source %s\n"
              "foreach key [lsort [array names ::floorplan]] { puts \"floorplan.$key $::floorplan($key)\" }\n"
              "foreach key [lsort [array names ::place]] { puts \"place.$key $::place($key)\" }\n" % SETTINGS)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in text.splitlines():
        key, _, value = line.partition(" ")
        values[key] = value
    return values


def number(values, key):
    return float(values["floorplan." + key])


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|REGIONS|GROUPS|SPECIALNETS|NETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [item.strip() for item in match.group(2).split(";") if item.strip()]
    return found


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    parts = sections(text)
    design = {"die": die, "cells": {}, "pins": {}, "regions": {}, "groups": {}, "wires": set()}
    for item in parts.get("COMPONENTS", []):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["cells"][name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    for item in parts.get("PINS", []):
        name = re.match(r"- (\S+)", item).group(1).replace("\\", "")
        layer = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if layer and place:
            x, y = int(place.group(2)), int(place.group(3))
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            box = ((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units)
            design["pins"][name] = (layer.group(1), x / units, y / units, box)
    for item in parts.get("REGIONS", []):
        match = re.match(r"- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", item)
        if match:
            design["regions"][match.group(1)] = [int(value) / units for value in match.groups()[1:]]
    for item in parts.get("GROUPS", []):
        words = item.split()
        design["groups"][words[1]] = [word.replace("\\", "") for word in words[2:] if not word.startswith("+")
                                      and word not in design["regions"]]
    for item in parts.get("NETS", []):
        design["wires"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))
    return design


def cell_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef")):
        for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            sizes[match.group(1)] = float(match.group(2)) * float(match.group(3))
    return sizes


class Report:
    def __init__(self):
        self.failures = []

    def expect(self, condition, text):
        if not condition:
            self.failures.append(text)


def check(design, values, stage):
    report = Report()
    near = lambda a, b: abs(a - b) < 0.002
    width = number(values, "part_width")
    height = number(values, "part_height")
    channel = number(values, "channel")
    die_width = number(values, "die_width")
    die_height = number(values, "die_height")

    # die
    report.expect(near(design["die"][2], die_width) and near(design["die"][3], die_height),
                  "die is %.3f x %.3f um, settings give %.3f x %.3f" % (design["die"][2], design["die"][3], die_width, die_height))

    # partitions, rows and orientations
    partitions = {name: cell for name, cell in design["cells"].items() if cell[0] == PARTITION}
    report.expect(sorted(partitions) == ["u_part%d" % index for index in range(8)],
                  "partitions are %s, not u_part0 to u_part7" % sorted(partitions))
    for index in range(8):
        cell = partitions.get("u_part%d" % index)
        if cell is None:
            continue
        x = number(values, "west_margin") + (index % 4) * (width + channel)
        y = number(values, "north_row_y") if index < 4 else number(values, "south_row_y")
        orient = "N" if index < 4 else "FS"
        report.expect(near(cell[1], x) and near(cell[2], y) and cell[3] == orient,
                      "u_part%d at (%.3f, %.3f) %s, planned (%.3f, %.3f) %s" % (index, cell[1], cell[2], cell[3], x, y, orient))

    # channels
    for row in (range(4), range(4, 8)):
        placed = sorted(partitions[name][1] for name in ["u_part%d" % index for index in row] if name in partitions)
        for left, right in zip(placed, placed[1:]):
            gap = right - left - width
            report.expect(0 < gap <= MAX_CHANNEL_UM, "channel of %.3f um between partitions at x %.3f and %.3f" % (gap, left, right))

    # pins by interface
    spine = (number(values, "spine_y"), number(values, "north_row_y"))
    for name, (layer, x, y, box) in design["pins"].items():
        base = re.sub(r"\[\d+\]$", "", name)
        report.expect(box[0] >= 0 and box[1] >= 0 and box[2] <= die_width + 0.001 and box[3] <= die_height + 0.001,
                      "pin %s reaches outside the die (%.3f %.3f %.3f %.3f)" % ((name,) + box))
        if name in SUPPLIES:
            report.expect(layer == "M9", "supply pin %s on %s, not M9" % (name, layer))
            continue
        report.expect(int(layer[1:]) <= SIGNAL_TOP_LAYER, "pin %s on %s, above M%d" % (name, layer, SIGNAL_TOP_LAYER))
        if base in LANE_WIDTHS:
            partition = int(re.search(r"\[(\d+)\]", name).group(1)) // LANE_WIDTHS[base]
            cell = partitions.get("u_part%d" % partition)
            edge = die_height if partition < 4 else 0.0
            inside = cell is not None and cell[1] <= x <= cell[1] + width
            report.expect(layer in LANE_LAYERS and near(box[3] if edge else box[1], edge) and inside,
                          "lane pin %s at (%.3f, %.3f) on %s, not over u_part%d's outer edge" % (name, x, y, layer, partition))
        elif SPINE_PORTS.match(base):
            report.expect(layer in EAST_LAYERS and near(box[2], die_width) and spine[0] <= y <= spine[1],
                          "pin %s at (%.3f, %.3f) on %s, not on the east edge within the spine" % (name, x, y, layer))
        elif EAST_PORTS.match(base):
            report.expect(layer in EAST_LAYERS and near(box[2], die_width) and not spine[0] <= y <= spine[1],
                          "pin %s at (%.3f, %.3f) on %s, not on the east edge beside the spine" % (name, x, y, layer))
        else:
            report.failures.append("pin %s belongs to no interface" % name)

    # lane strip fences
    for index in range(8):
        region = design["regions"].get("lane_%d" % index)
        members = design["groups"].get("lane_%d" % index, [])
        report.expect(region is not None and len(members) > 0, "lane strip lane_%d missing or empty" % index)
        if region is None or stage != "place":
            continue
        outside = [name for name in members if name in design["cells"]
                   and not (region[0] <= design["cells"][name][1] <= region[2] and region[1] <= design["cells"][name][2] <= region[3])]
        report.expect(not outside, "lane_%d: %d cells outside the fence, first %s" % (index, len(outside), outside[:1]))

    # routing layers
    report.expect(values.get("place.layers") == "M2-M%d" % SIGNAL_TOP_LAYER,
                  "signal layers are %s, not M2-M%d" % (values.get("place.layers"), SIGNAL_TOP_LAYER))
    high = [layer for layer in design["wires"] if int(layer[1:]) > SIGNAL_TOP_LAYER]
    report.expect(not high, "signal wires on %s" % high)

    # utilization of the spine and cells in the channels
    sizes = cell_sizes()
    spine_area = die_width * (spine[1] - spine[0])
    used = 0.0
    stray = 0
    logic = 0
    for name, (master, x, y, orient) in design["cells"].items():
        if master == PARTITION or master.startswith("TAPCELL"):
            continue
        logic += 1
        if spine[0] <= y < spine[1]:
            used += sizes.get(master, 0.0)
        elif number(values, "lane_strip") <= y < die_height - number(values, "lane_strip"):
            stray += 1
    low, top = SPINE_UTILIZATION[stage]
    report.expect(low <= used / spine_area <= top, "spine utilization %.3f outside %.2f to %.2f" % (used / spine_area, low, top))
    report.expect(stray <= STRAY_CELLS * max(logic, 1),
                  "%d of %d cells in the channels and margins, more than %.0f%%" % (stray, logic, 100 * STRAY_CELLS))
    return report, used / spine_area, stray, logic


def main(argv):
    if len(argv) < 2:
        print(__doc__)
        return 2
    stage = argv[argv.index("--stage") + 1] if "--stage" in argv else "place"
    try:
        design = read_def(argv[1])
        values = settings()
        report, utilization, stray, logic = check(design, values, stage)
    except (OSError, KeyError, AttributeError, ValueError, subprocess.CalledProcessError) as error:
        print("check_top_floorplan: cannot check %s: %s" % (argv[1], error))
        return 1
    for failure in report.failures:
        print("FAIL " + failure)
    print("check_top_floorplan: %s, %d cells, spine utilization %.3f, %d cells in channels and margins: %s"
          % (argv[1], logic, utilization, stray, "FAIL" if report.failures else "PASS"))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
