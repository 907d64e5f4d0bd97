#!/usr/bin/env python3
"""usage: check_floorplan.py DEF SETTINGS [--stage floorplan|place]"""

import glob
import os
import re
import sys

DIE_UM = (104.3, 167.1)
CORE_UM = (100.0, 162.8)
SIZE_SLACK_UM = 0.5
UTILIZATION = {"floorplan": (0.60, 0.66), "place": (0.60, 0.70)}
SRAM = "fakeram_256x64"
SRAM_HALO_UM = 3.0
PACKAGE = "rtl/sre_pkg.sv"
SIGNAL_PIN_LAYER = "M5"
SUPPLY_PIN_LAYER = "M6"
SUPPLY_LAYERS = {"M1", "M2", "M5", "M6"}
SIGNAL_TOP_LAYER = 5
SUPPLIES = ("VDD_SNAP", "VSS")
FIRST_STAGE = re.compile(r"stage1")


class Failed(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise Failed("section %s missing" % section)
    return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Failed("no UNITS or DIEAREA in %s" % path)
    scale = float(units.group(1))
    design = {"scale": scale, "die": [int(v) / scale for v in die.groups()]}

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise Failed("no rows")
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in rows:
        x, y = int(x), int(y)
        boxes.append((x, y, x + int(count_x) * int(step_x), y + max(int(count_y) * int(step_y), 270)))
    design["rows"] = [min(b[0] for b in boxes) / scale, min(b[1] for b in boxes) / scale,
                      max(b[2] for b in boxes) / scale, max(b[3] for b in boxes) / scale]

    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        components[unescape(words[1])] = {
            "master": words[2],
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for item in statements(text, "PINS"):
        name = unescape(item.split()[1])
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", item)
        pins[name] = {
            "layers": set(re.findall(r"\+ LAYER (\S+)", item)),
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "special": "+ SPECIAL" in item,
        }
    design["pins"] = pins

    nets = {}
    routed_layers = set()
    for item in statements(text, "NETS"):
        name = unescape(item.split()[1])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])]
        routed_layers |= set(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))
    design["nets"] = nets
    design["signal_layers"] = routed_layers

    supply_layers = set()
    for item in statements(text, "SPECIALNETS"):
        # vias are written with width 0 and via stacks pad M3 and M4 with DRCFILL shapes
        for layer, width, shape in re.findall(r"(?:ROUTED|NEW) (M\d+) (\d+)(?: \+ SHAPE (\w+))?", item):
            if width != "0" and shape != "DRCFILL":
                supply_layers.add(layer)
    design["supply_layers"] = supply_layers
    return design


def read_sizes(masters):
    lefs = glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef"))
    sizes = {}
    for path in lefs:
        with open(path) as handle:
            for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", handle.read(),
                                                  re.S | re.M):
                sizes[name] = (float(width), float(height))
    missing = sorted(set(masters) - set(sizes))
    if missing:
        raise Failed("no LEF size for %s" % ", ".join(missing[:5]))
    return sizes


def read_chain_count():
    with open(PACKAGE) as handle:
        match = re.search(r"PART_SCAN_CHAINS\s*=\s*(\d+)", handle.read())
    if not match:
        raise Failed("no PART_SCAN_CHAINS in %s" % PACKAGE)
    return int(match.group(1))


def read_settings(path):
    with open(path) as handle:
        text = handle.read()
    settings = dict(re.findall(r"^set ::(\w+\(\w+\)) (.*)$", text, re.M))
    for key in ("place(layers)", "floorplan(sram_halo)", "floorplan(core)"):
        if key not in settings:
            raise Failed("setting %s missing in %s" % (key, path))
    return settings


class Check:
    def __init__(self):
        self.misses = []
        self.passes = 0

    def expect(self, condition, text):
        if condition:
            self.passes += 1
        else:
            self.misses.append(text)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(design, sizes, settings, stage):
    result = Check()
    die = design["die"]
    core = [float(v) for v in settings["floorplan(core)"].strip("{}").split()]
    rows = design["rows"]
    result.expect(rows[0] >= core[0] - 0.01 and rows[1] >= core[1] - 0.01 and rows[2] <= core[2] + 0.01
                  and rows[3] <= core[3] + 0.01, "rows reach beyond the core of the settings")
    width, height = die[2] - die[0], die[3] - die[1]
    result.expect(abs(width - DIE_UM[0]) <= SIZE_SLACK_UM + 0.5 and abs(height - DIE_UM[1]) <= SIZE_SLACK_UM + 0.5,
                  "die is %.3f x %.3f um, planned about %g x %g" % (width, height, *DIE_UM))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    result.expect(abs(core_width - CORE_UM[0]) <= SIZE_SLACK_UM and abs(core_height - CORE_UM[1]) <= SIZE_SLACK_UM,
                  "core is %.3f x %.3f um, planned %g x %g" % (core_width, core_height, *CORE_UM))

    # utilization of cells, taps and macros over the core
    components = design["components"]
    # before placement only the macros and taps stand
    unplaced = [name for name, c in components.items()
                if c["at"] is None and (stage == "place" or c["master"] == SRAM or c["master"].startswith("TAPCELL"))]
    result.expect(not unplaced, "%d instances unplaced, such as %s" % (len(unplaced), unplaced[:3]))
    # fill and decap cells are no part of the utilization
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values()
               if not c["master"].startswith(("FILLER", "DECAP")))
    utilization = area / (core_width * core_height)
    low, high = UTILIZATION[stage]
    result.expect(low <= utilization <= high,
                  "utilization %.1f%% outside %.0f%% to %.0f%%" % (100 * utilization, 100 * low, 100 * high))

    # macros: two columns of three, west mirrored, checkpoint banks north of the FIFO
    srams = {name: c for name, c in components.items() if c["master"] == SRAM}
    result.expect(len(srams) == 6, "%d %s instead of 6" % (len(srams), SRAM))
    sram_width = sizes[SRAM][0]
    middle = (core[0] + core[2]) / 2
    boxes = {}
    for name, sram in srams.items():
        x, y = sram["at"]
        boxes[name] = (x, y, x + sizes[SRAM][0], y + sizes[SRAM][1])
        west = x + sram_width / 2 < middle
        result.expect(sram["orient"] == ("FN" if west else "N"),
                      "%s is %s, its pins must face the logic (%s)" % (name, sram["orient"], "FN" if west else "N"))
        result.expect(abs(x - core[0]) < 0.06 if west else abs(x + sram_width - core[2]) < 0.06,
                      "%s is not flush with the %s core edge" % (name, "west" if west else "east"))
        result.expect(("_lo" in name) == west, "%s is in the %s column" % (name, "west" if west else "east"))
        result.expect(boxes[name][3] <= core[3] + 0.01 and y >= core[1] - 0.01, "%s leaves the core" % name)
    for column in (True, False):
        names = [n for n in srams if (boxes[n][0] < middle) == column]
        fifo = [n for n in names if "fifo" in n]
        ckpt = [n for n in names if "ckpt" in n]
        result.expect(len(fifo) == 1 and len(ckpt) == 2, "column %s holds %s" % ("west" if column else "east", names))
        if len(fifo) == 1 and ckpt:
            result.expect(all(boxes[fifo[0]][1] < boxes[n][1] for n in ckpt),
                          "%s is not south of the checkpoint banks" % fifo[0])

    # keep-outs: no cell inside an SRAM halo
    halo = float(settings["floorplan(sram_halo)"])
    result.expect(halo >= SRAM_HALO_UM, "SRAM halo %.3f um under %.1f" % (halo, SRAM_HALO_UM))
    grown = [(b[0] - SRAM_HALO_UM + 0.01, b[1] - SRAM_HALO_UM + 0.01, b[2] + SRAM_HALO_UM - 0.01,
              b[3] + SRAM_HALO_UM - 0.01) for b in boxes.values()]
    inside = []
    for name, c in components.items():
        if c["master"] == SRAM or c["at"] is None:
            continue
        w, h = sizes[c["master"]]
        box = (c["at"][0], c["at"][1], c["at"][0] + w, c["at"][1] + h)
        if any(overlap(box, g) for g in grown):
            inside.append(name)
    result.expect(not inside, "%d cells in SRAM keep-outs, such as %s" % (len(inside), inside[:3]))

    # pins: sides, order, layers
    pins = design["pins"]
    top, bottom = die[3], die[1]
    pin_left = core[0] + sram_width
    pin_right = core[2] - sram_width
    signal = {n: p for n, p in pins.items() if not p["special"]}
    unplaced_pins = [n for n, p in signal.items() if p["at"] is None]
    result.expect(not unplaced_pins, "pins unplaced: %s" % unplaced_pins[:5])
    for name, pin in signal.items():
        if pin["at"] is None:
            continue
        x, y = pin["at"]
        north = abs(y - top) < 0.5
        south = abs(y - bottom) < 0.5
        result.expect(pin["layer"] == SIGNAL_PIN_LAYER, "%s on %s" % (name, pin["layer"]))
        result.expect(north if name.startswith("rb_") else south,
                      "%s on the %s edge" % (name, "north" if north else "south" if south else "east or west"))
        result.expect(pin_left <= x <= pin_right, "%s at x %.3f lies over an SRAM column" % (name, x))
    def bit(name):
        return int(re.search(r"\[(\d+)\]", name).group(1))
    def lane(name):
        return bit(name) // 8 if name.startswith(("rb_rdata", "rb_wdata")) else bit(name)
    lane_pins = [n for n in signal if n.startswith("rb_") and signal[n]["at"]]
    result.expect(len(lane_pins) == 288, "%d lane pins instead of 288" % len(lane_pins))
    order = sorted(lane_pins, key=lambda n: signal[n]["at"][0])
    lanes = [lane(n) for n in order]
    result.expect(lanes == sorted(lanes), "lane pins out of lane order along the outer edge")
    for name in lane_pins:
        west = signal[name]["at"][0] < middle
        result.expect(west == (lane(name) < 8), "%s in the %s half" % (name, "west" if west else "east"))
    for name in [n for n in signal if n.startswith(("sp_in_data", "sp_out_data")) and signal[n]["at"]]:
        west = signal[name]["at"][0] < middle
        result.expect(west == (bit(name) < 64), "%s in the %s half" % (name, "west" if west else "east"))
    if "clk" in signal and signal["clk"]["at"]:
        result.expect(abs(signal["clk"]["at"][0] - middle) < 1.0, "clk at x %.3f, not at the middle of the inner edge"
                      % signal["clk"]["at"][0])
    else:
        result.expect(False, "no clk pin")

    # routing layers
    for supply in SUPPLIES:
        result.expect(supply in pins and pins[supply]["layers"] == {SUPPLY_PIN_LAYER},
                      "%s pins on %s" % (supply, sorted(pins.get(supply, {}).get("layers", []))))
    result.expect(design["supply_layers"] and design["supply_layers"] <= SUPPLY_LAYERS,
                  "supply wires on %s" % sorted(design["supply_layers"]))
    high_signal = [l for l in design["signal_layers"] if int(l[1:]) > SIGNAL_TOP_LAYER]
    result.expect(not high_signal, "signal wires on %s" % high_signal)
    top_layer = settings["place(layers)"].split("-")[-1]
    result.expect(top_layer == "M%d" % SIGNAL_TOP_LAYER, "the flow routes signals up to %s" % top_layer)

    # scan chains
    chains = read_chain_count()
    ports = len([n for n in pins if n.startswith("scan_in[")])
    result.expect(ports == chains, "%d scan_in pins for PART_SCAN_CHAINS = %d" % (ports, chains))
    plain = [n for n, c in components.items() if c["master"].startswith("DFFHQN")]
    result.expect(not plain, "%d flops not swapped to scan flops, such as %s" % (len(plain), plain[:3]))
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    if stage == "place":
        readers = {}
        loads = {}
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                readers.setdefault((inst, pin), net)
                loads.setdefault(net, []).append((inst, pin))

        # the next scan input or scan output behind a net, through buffers and inverters that repair added
        def following(net, port):
            found, queue, visited = [], [net], set()
            while queue:
                current = queue.pop()
                if current in visited:
                    continue
                visited.add(current)
                for inst, pin in loads.get(current, []):
                    if inst == "PIN" and pin == port:
                        found.append(("PIN", pin))
                    elif pin == "SI":
                        found.append((inst, pin))
                    elif pin == "A" and re.match(r"(BUF|INV|HB)", components.get(inst, {}).get("master", "")):
                        out = readers.get((inst, "Y"))
                        if out:
                            queue.append(out)
            return found

        lengths = []
        seen = set()
        for chain in range(chains):
            port = "scan_out[%d]" % chain
            net = readers.get(("PIN", "scan_in[%d]" % chain))
            length, last, ended = 0, None, False
            while net is not None and length <= len(scan_flops):
                ahead = following(net, port)
                if ahead == [("PIN", port)]:
                    ended = True
                    break
                flops = [inst for inst, pin in ahead if pin == "SI"]
                if len(flops) != 1:
                    break
                last = flops[0]
                seen.add(last)
                length += 1
                net = readers.get((last, "QN"))
            result.expect(ended, "chain %d does not run from scan_in[%d] to scan_out[%d]" % (chain, chain, chain))
            result.expect(last is None or not FIRST_STAGE.search(last),
                          "chain %d ends on a synchronizer's first stage %s" % (chain, last))
            lengths.append(length)
        result.expect(max(lengths) - min(lengths) <= 1, "chain lengths %s differ" % lengths)
        result.expect(seen == scan_flops, "%d scan flops in no chain" % len(scan_flops - seen))
        print("chains: %s flops" % lengths)
    print("utilization %.1f%%, die %.3f x %.3f um, core %.3f x %.3f um"
          % (100 * utilization, width, height, core_width, core_height))
    return result


def main(argv):
    if len(argv) < 3:
        print(__doc__)
        return 2
    stage = argv[argv.index("--stage") + 1] if "--stage" in argv else "place"
    try:
        design = read_def(argv[1])
        sizes = read_sizes({c["master"] for c in design["components"].values()})
        settings = read_settings(argv[2])
        result = check(design, sizes, settings, stage)
    except (Failed, OSError, KeyError, ValueError, AttributeError) as error:
        print("check_floorplan: cannot check %s: %s" % (argv[1], error))
        print("FAIL")
        return 1
    for miss in result.misses[:40]:
        print("miss: %s" % miss)
    if len(result.misses) > 40:
        print("... %d misses in all" % len(result.misses))
    print("%d passed, %d failed" % (result.passes, len(result.misses)))
    return 1 if result.misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
