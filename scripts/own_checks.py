#!/usr/bin/env python3
"""usage: own_checks.py prepare|timing|clock|vt|utilization|clamps ... (see --help of each)"""

import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")
FILL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_\w+$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PARTITION = "sre_part"
SRAM = "fakeram_256x64"
CLAMP_NAME = re.compile(r"^u_iso(\d+)\.gen_clamp\[(\d+)\]\.u_and$")
CLAMP_CELL = re.compile(r"^AND2x\d+_ASAP7_75t_(R|L|SL)$")
CLAMP_ENABLE = re.compile(r"^u_iso(\d+)\.open(_spine)?_q")
PASS_CELL = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_(R|L|SL)$")


class Failed(Exception):
    pass


# pending rows of the project's own checks: KEY REASON, with KEY as CHECK/ITEM and * allowed
def read_pending(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            key, _, reason = line.strip().partition(" ")
            rows.append((key, reason.strip()))
    return rows


class Verdict:
    def __init__(self, check, pending_path):
        self.check = check
        self.rows = [row for row in read_pending(pending_path) if ":" not in row[0]
                     and row[0].split("/")[0] == check]
        self.used = set()
        self.failed = []
        self.open = []

    def judge(self, item, ok, text):
        key = "%s/%s" % (self.check, item)
        if ok:
            return "pass"
        for pattern, reason in self.rows:
            if fnmatch.fnmatchcase(key, pattern):
                self.used.add(pattern)
                self.open.append("%s: %s (pending: %s)" % (key, text, reason))
                return "open"
        self.failed.append("%s: %s" % (key, text))
        return "FAIL"

    def finish(self):
        for line in self.open:
            print("open  " + line)
        for line in self.failed:
            print("FAIL  " + line)
        stale = [pattern for pattern, _ in self.rows if pattern not in self.used]
        for pattern in stale:
            print("FAIL  pending row %s matches no miss, so it must be removed" % pattern)
        if self.failed or stale:
            print("%s: FAIL" % self.check)
            return 1
        print("%s: %s" % (self.check, "OPEN (every miss is pending)" if self.open else "PASS"))
        return 0


def need(path):
    if not os.path.isfile(path):
        raise Failed("%s is missing" % path)
    return path


# netlists
def tokens(text):
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|[()\[\]{}.,;=:]|\S", text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, module):
    """{instances: {name: (master, {pin: [nets]})}, ports: {name: (direction, [bits])}, assigns: [(a, b)]}"""
    text = open(need(path)).read()
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        raise Failed("%s: no module %s" % (path, module))
    end = text.find("\nendmodule", start.end())
    if end < 0:
        raise Failed("%s: module %s has no end" % (path, module))
    body = text[start.end():end]
    header_end = body.find(";")
    design = {"instances": {}, "ports": {}, "assigns": []}
    for statement in body[header_end + 1:].split(";"):
        words = statement.split(None, 1)
        if not words:
            continue
        kind = words[0]
        if kind in ("input", "output", "inout"):
            match = re.match(r"\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*$", words[1])
            if not match:
                raise Failed("%s: unread port statement %r" % (path, statement.strip()[:80]))
            high, low, name = match.groups()
            name = clean(name)
            bits = [name] if high is None else ["%s[%d]" % (name, bit) for bit in
                                                 range(int(high), int(low) - 1 if int(high) >= int(low) else int(low) + 1,
                                                       -1 if int(high) >= int(low) else 1)]
            design["ports"][name] = (kind, bits)
        elif kind == "wire":
            continue
        elif kind == "assign":
            match = re.match(r"\s*(\S+)\s*=\s*(\S+)\s*$", words[1])
            if not match:
                raise Failed("%s: unread assign %r" % (path, statement.strip()[:80]))
            design["assigns"].append((clean(match.group(1)), clean(match.group(2))))
        else:
            parts = tokens(statement)
            if len(parts) < 3 or parts[2] != "(":
                raise Failed("%s: unread statement %r" % (path, statement.strip()[:80]))
            master, name = parts[0], clean(parts[1])
            pins = {}
            index = 3
            while index < len(parts) and parts[index] == ".":
                pin = parts[index + 1]
                if parts[index + 2] != "(":
                    raise Failed("%s: unread connection of %s" % (path, name))
                index += 3
                nets = []
                while parts[index] != ")":
                    if parts[index] not in ("{", "}", ","):
                        nets.append(clean(parts[index]))
                    index += 1
                pins[pin] = nets
                index += 1
                if index < len(parts) and parts[index] == ",":
                    index += 1
            if index != len(parts) - 1 or parts[index] != ")":
                raise Failed("%s: unread connections of %s" % (path, name))
            design["instances"][name] = (master, pins)
    return design


def read_directions(paths):
    """{cell: {pin: direction}} from Liberty files"""
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(need(path), "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions[cell] = {}
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    pin = None
    return directions


def liberty_files(corner="TT"):
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for kind, stamp in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            files.append(os.path.join(KIT, "lib", "NLDM", "asap7sc7p5t_%s_%s_%s_nldm_%s.lib.gz" % (kind, flavour, corner, stamp)))
        files.append(os.path.join(KIT, "lib", "NLDM", "asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib" % (flavour, corner)))
    return files


def command_prepare(args):
    """netlist copy for the timer: fill and tap cells out, renamed nets in"""
    renames = {}
    with open(need(args.renamed)) as handle:
        for line in handle:
            if line.strip():
                old, new = line.split()
                renames[old] = new
    pattern = re.compile(r"(?<![\w\\$.\[])(%s)(?![\w$\[])" % "|".join(re.escape(name) for name in renames)) if renames else None
    found = set()
    dropped = 0
    with open(need(args.netlist)) as source, open(args.out, "w") as target:
        for line in source:
            match = re.match(r"^ (\S+) \S+ \(\);$", line)
            if match and PHYSICAL_ONLY.match(match.group(1)):
                dropped += 1
                continue
            if pattern:
                # an instance keeps its name: only net references and declarations are renamed
                instance = re.match(r"^ (\S+) (\S+) \(", line)
                if instance and instance.group(1) not in ("wire", "input", "output", "assign"):
                    head, rest = line[:instance.end()], line[instance.end():]
                else:
                    head, rest = "", line
                def swap(hit):
                    found.add(hit.group(1))
                    return renames[hit.group(1)]
                line = head + pattern.sub(swap, rest)
            target.write(line)
    missing = sorted(set(renames) - found)
    if missing:
        raise Failed("%s: renamed nets not found: %s" % (args.netlist, " ".join(missing[:5])))
    print("prepare: %s, %d fill and tap cells left out, %d nets renamed" % (args.out, dropped, len(found)))
    return 0


# flat timing
def read_summary(folder):
    values = {}
    for line in open(need(os.path.join(folder, "summary.txt"))):
        key, _, value = line.strip().partition(" ")
        values[key] = value
    return values


def sdc_warnings(log):
    """warnings printed while the mode's constraints were read: objects that match nothing and the like"""
    found = []
    reading = False
    for line in open(need(log), errors="replace"):
        if line.startswith("flat_timing: reading"):
            reading = True
        elif line.startswith("flat_timing: constraints read"):
            return found
        elif reading and re.match(r"(Warning|Error)", line):
            found.append(line.strip())
    raise Failed("%s: the constraints were not read to the end" % log)


def read_groups(path):
    """worst slack of each path group, the first end under each group's heading"""
    groups = {"max": {}, "min": {}}
    group = None
    for line in open(need(path)):
        heading = re.match(r"(max|min)_delay/\S+ group (.+)$", line.strip())
        if heading:
            group = heading.groups()
            continue
        slack = re.search(r"\s(-?[\d.]+) \((MET|VIOLATED)\)$", line.rstrip())
        if slack and group:
            groups[group[0]][group[1]] = float(slack.group(1))
            group = None
    if not groups["max"] or not groups["min"]:
        raise Failed("%s: no path groups" % path)
    return groups


def command_timing(args):
    verdict = Verdict("flat-timing", args.pending)
    rows = []
    for folder in args.sessions:
        log = os.path.join(folder, "sta.log")
        values = read_summary(folder)
        for key in ("mode", "corner", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "unconstrained_endpoints",
                    "false_path_endpoints", "unannotated_drivers", "partly_annotated_drivers", "registers",
                    "unclocked_registers", "unconstrained_registers", "open_gate_pins", "open_gate_endpoints"):
            if key not in values:
                raise Failed("%s: no %s in summary.txt" % (folder, key))
        mode, corner = values["mode"], values["corner"]
        unmatched = sdc_warnings(log)
        errors = [line.strip() for line in open(log, errors="replace") if line.startswith("Error")]
        # a SPEF that does not fit the netlist is read with warnings only
        misfits = [line.strip() for line in open(log, errors="replace") if re.match(r"Warning 16[0-9][0-9]: .*\.spef", line)]
        item = "%s/%s" % (mode, corner)
        groups = read_groups(os.path.join(folder, "ends.rpt"))
        ports = ("input_ports", "output_ports")
        def worst(delay, inside):
            found = [slack for group, slack in groups[delay].items() if (group in ports) != inside]
            return min(found) if found else float("nan")
        setup, hold = worst("max", True), worst("min", True)
        port_setup, port_hold = worst("max", False), worst("min", False)
        unconstrained = int(values["unconstrained_endpoints"].split()[0])
        registers = int(values["registers"])
        unclocked = int(values["unclocked_registers"].split()[0])
        unconstrained_registers = int(values["unconstrained_registers"])
        unannotated = int(values["unannotated_drivers"].split()[0]) + int(values["partly_annotated_drivers"])
        findings = [line.strip().split(None, 1)[1] for line in open(os.path.join(folder, "summary.txt"))
                    if line.startswith("check_setup ")]
        results = [
            verdict.judge(item + "/check_setup", not findings, "; ".join(findings)),
            verdict.judge(item + "/parasitics", unannotated == 0 and not misfits,
                          "%d loaded drivers without parasitics, first: %s; %s partly annotated; %d SPEF warnings, first: %s"
                          % (unannotated, values["unannotated_drivers"].split()[1:2], values["partly_annotated_drivers"],
                             len(misfits), misfits[:1])),
            verdict.judge(item + "/setup", not setup < 0, "setup WNS %.1f ps between registers" % setup),
            verdict.judge(item + "/hold", not hold < 0, "hold WNS %.1f ps between registers" % hold),
            verdict.judge(item + "/port-setup", not port_setup < 0, "setup WNS %.1f ps from or to a port" % port_setup),
            verdict.judge(item + "/port-hold", not port_hold < 0, "hold WNS %.1f ps from or to a port" % port_hold),
            verdict.judge(item + "/unconstrained", unconstrained == 0,
                          "%d unconstrained endpoints, %d of them registers (%s)"
                          % (unconstrained, unconstrained_registers, os.path.join(folder, "unconstrained.txt"))),
            verdict.judge(item + "/unclocked", registers > 0 and unclocked == 0,
                          "%d of %d registers without an active clock edge, first: %s"
                          % (unclocked, registers, values["unclocked_registers"].split()[1:2])),
            verdict.judge(item + "/constraints", not unmatched,
                          "%d warnings while reading the constraints, first: %s" % (len(unmatched), unmatched[:1])),
            verdict.judge(item + "/errors", not errors, "%d errors in %s, first: %s" % (len(errors), log, errors[:1])),
        ]
        result = "FAIL" if "FAIL" in results else "open" if "open" in results else "pass"
        rows.append((mode, corner, setup, hold, float(values["setup_tns_ps"]), port_setup, port_hold, registers,
                     unclocked, unconstrained, int(values["false_path_endpoints"]), int(values["open_gate_pins"]),
                     len(unmatched), result))
    print("Slack in ps between registers and on paths from or to a port; TNS over all paths.")
    print("%-8s %-6s %9s %9s %10s %10s %10s %9s %9s %13s %11s %10s %9s  %s" % (
        "mode", "corner", "setup", "hold", "setup TNS", "port setup", "port hold", "registers", "unclocked",
        "unconstrained", "false only", "open gates", "unmatched", "result"))
    for row in rows:
        print("%-8s %-6s %9.1f %9.1f %10.1f %10.1f %10.1f %9d %9d %13d %11d %10d %9d  %s" % row)
    return verdict.finish()


# insertion delay and skew
def command_clock(args):
    verdict = Verdict("clock-tree", args.pending)
    for folder in args.sessions:
        corner = read_summary(folder)["corner"]
        groups = {}
        count = 0
        for line in open(need(os.path.join(folder, "clock.txt"))):
            fields = line.split()
            if len(fields) != 5:
                raise Failed("%s: unread line %r" % (os.path.join(folder, "clock.txt"), line.strip()))
            level, kind, early, late, pin = fields
            groups.setdefault((level, kind), []).append((float(late), pin))
            count += 1
        if count == 0:
            raise Failed("%s: no clock sinks" % folder)
        every = sorted(arrival for values in groups.values() for arrival in values)
        late_sink, early_sink = every[-1], every[0]
        print("corner %s, clk pin to %d flop and SRAM clock pins (ps)" % (corner, count))
        print("%-10s %-9s %6s %8s %8s %8s %8s" % ("level", "sinks", "count", "min", "max", "mean", "spread"))
        order = sorted(groups, key=lambda key: (key[0] != "top", int(re.sub(r"\D", "", key[0]) or 0), key[1]))
        for level, kind in order:
            values = [arrival for arrival, _ in groups[(level, kind)]]
            print("%-10s %-9s %6d %8.1f %8.1f %8.1f %8.1f" % (level, kind, len(values), min(values), max(values),
                                                              sum(values) / len(values), max(values) - min(values)))
        for arrival, pin in every[:3]:
            print("  early %7.1f  %s" % (arrival, pin))
        for arrival, pin in every[-3:]:
            print("  late  %7.1f  %s" % (arrival, pin))
        skew = late_sink[0] - early_sink[0]
        print("insertion %.1f ps at %s, skew %.1f ps (earliest %.1f ps at %s)" % (late_sink[0], late_sink[1], skew,
                                                                                 early_sink[0], early_sink[1]))
        verdict.judge(corner + "/insertion", late_sink[0] <= args.max_insertion,
                      "insertion %.1f ps over %.0f ps at %s" % (late_sink[0], args.max_insertion, late_sink[1]))
        verdict.judge(corner + "/skew", skew <= args.max_skew, "skew %.1f ps over %.0f ps" % (skew, args.max_skew))
    return verdict.finish()


# threshold flavours
def cell_counts(path, module):
    design = read_netlist(path, module)
    counts = {"R": 0, "L": 0, "SL": 0}
    macros = {}
    for name, (master, _) in design["instances"].items():
        if PHYSICAL_ONLY.match(master):
            continue
        flavour = FLAVOUR.search(master)
        if flavour:
            counts[flavour.group(1)] += 1
        else:
            macros[master] = macros.get(master, 0) + 1
    return counts, macros


def command_vt(args):
    verdict = Verdict("vt-share", args.pending)
    part, part_macros = cell_counts(args.partition, PARTITION)
    top, top_macros = cell_counts(args.top, "sre_top")
    unknown = set(part_macros) - {SRAM} | set(top_macros) - {PARTITION}
    if unknown:
        raise Failed("cells of no known flavour: %s" % ", ".join(sorted(unknown)))
    copies = top_macros.get(PARTITION, 0)
    if copies != 8:
        raise Failed("%s: %d partitions, not 8" % (args.top, copies))
    design = {flavour: top[flavour] + copies * part[flavour] for flavour in part}
    print("%-22s %9s %9s %9s %9s %7s  %s" % ("level", "cells", "RVT", "LVT", "SLVT", "SLVT %", "result"))
    for name, counts in (("sre_part", part), ("sre_top", top), ("design (top + 8 parts)", design)):
        total = sum(counts.values())
        if total == 0:
            raise Failed("%s: no cells counted" % name)
        share = 100.0 * counts["SL"] / total
        result = verdict.judge(name.split()[0], share <= args.limit, "SLVT %.2f%% of %d cells, over %.0f%%" % (share, total, args.limit))
        print("%-22s %9d %9d %9d %9d %7.2f  %s" % (name, total, counts["R"], counts["L"], counts["SL"], share, result))
    return verdict.finish()


# utilization
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(need(path)):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
                continue
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = float(match.group(1)) * float(match.group(2))
                macro = None
    return sizes


def read_placement(path):
    """core box from the rows, the summed row area, and the placed components"""
    units = None
    rows = []
    cells = []
    section = False
    with open(need(path)) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                    continue
            match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            if match:
                rows.append(tuple(int(value) for value in match.groups()[1:]))
                continue
            if line.startswith("COMPONENTS "):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if section:
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    cells.append(match.group(2))
    if units is None or not rows or not cells:
        raise Failed("%s: units, rows or components missing" % path)
    return units, rows, cells


def command_utilization(args):
    verdict = Verdict("utilization", args.pending)
    sizes = read_sizes([os.path.join(KIT, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % tag) for tag in ("R", "L", "SL")]
                       + [os.path.join(KIT, "lef", SRAM + ".lef"), args.partition_lef])
    site_height = 0.27
    print("%-9s %-12s %9s %10s %10s %10s %11s %11s  %s" % ("level", "stage", "cells", "cell um2", "macro um2", "core um2",
                                                            "with macros", "cells/rows", "result"))
    for level, paths in (("sre_part", args.partition), ("sre_top", args.top)):
        for path in paths:
            units, rows, masters = read_placement(path)
            stage = os.path.splitext(os.path.basename(path))[0]
            left = min(row[0] for row in rows) / units
            bottom = min(row[1] for row in rows) / units
            right = max(row[0] + (row[2] - 1) * row[4] for row in rows) / units + 0.054
            top = max(row[1] for row in rows) / units + site_height
            core = (right - left) * (top - bottom)
            row_area = sum(row[2] * 0.054 * site_height for row in rows)
            cell_area = macro_area = 0.0
            count = 0
            for master in masters:
                if FILL_ONLY.match(master):
                    continue
                if master not in sizes:
                    raise Failed("%s: no LEF size for %s" % (path, master))
                if master in (SRAM, PARTITION):
                    macro_area += sizes[master]
                else:
                    cell_area += sizes[master]
                    count += 1
            with_macros = (cell_area + macro_area) / core
            over_rows = cell_area / row_area
            result = "report"
            if level == "sre_part":
                result = verdict.judge("sre_part/" + stage, 100 * with_macros <= args.partition_limit,
                                       "%.1f%% of the core, over %.0f%%" % (100 * with_macros, args.partition_limit))
            print("%-9s %-12s %9d %10.0f %10.0f %10.0f %10.1f%% %10.1f%%  %s" % (level, stage, count, cell_area, macro_area,
                                                                             core, 100 * with_macros, 100 * over_rows, result))
    return verdict.finish()


# clamps on every partition output
def command_clamps(args):
    verdict = Verdict("clamps", args.pending)
    directions = read_directions(liberty_files())
    part = read_netlist(args.partition, PARTITION)
    top = read_netlist(args.top, "sre_top")
    outputs = [bit for name, (kind, bits) in sorted(part["ports"].items()) if kind == "output" for bit in bits]
    widths = {name: len(bits) for name, (kind, bits) in part["ports"].items()}
    directions[PARTITION] = {name: kind for name, (kind, _) in part["ports"].items()}

    # nets joined by assigns are one net
    alias = {}
    def find(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net
    for left, right in top["assigns"]:
        alias[find(left)] = find(right)

    loads = {}
    drivers = {}
    for name, (master, pins) in top["instances"].items():
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in directions:
            raise Failed("%s: no pin directions for %s" % (args.top, master))
        for pin, nets in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise Failed("%s: %s has no pin %s" % (args.top, master, pin))
            if master == PARTITION:
                if len(nets) != widths[pin]:
                    raise Failed("%s: %s.%s has %d bits, not %d" % (args.top, name, pin, len(nets), widths[pin]))
                bits = [pin] if len(nets) == 1 and widths[pin] == 1 else ["%s[%d]" % (pin, widths[pin] - 1 - i) for i in range(len(nets))]
            else:
                bits = [pin]
            for bit, net in zip(bits, nets):
                if re.match(r"\d+'", net):
                    continue
                net = find(net)
                if direction == "output":
                    drivers.setdefault(net, []).append((name, master, bit))
                else:
                    loads.setdefault(net, []).append((name, master, bit))
    for port, (kind, bits) in top["ports"].items():
        for bit in bits:
            net = find(bit)
            if kind == "output":
                loads.setdefault(net, []).append((bit, "port", bit))
            else:
                drivers.setdefault(net, []).append((bit, "port", bit))

    def enable_source(net, depth=0):
        for name, master, pin in drivers.get(net, []):
            if CLAMP_ENABLE.match(name):
                return name
            if PASS_CELL.match(master) and depth < 20:
                inputs = [nets[0] for pin_name, nets in top["instances"][name][1].items()
                          if directions[master].get(pin_name) == "input"]
                if len(inputs) == 1:
                    return enable_source(find(inputs[0]), depth + 1)
        return None

    partitions = sorted((name for name, (master, _) in top["instances"].items() if master == PARTITION),
                        key=lambda name: int(re.sub(r"\D", "", name)))
    if len(partitions) != 8:
        raise Failed("%s: %d partitions, not 8" % (args.top, len(partitions)))
    print("%-8s %8s %8s %8s %8s  %s" % ("instance", "outputs", "clamped", "unloaded", "other", "result"))
    for partition in partitions:
        index = int(re.sub(r"\D", "", partition))
        pins = top["instances"][partition][1]
        connected = {}
        for pin, nets in pins.items():
            bits = [pin] if widths[pin] == 1 else ["%s[%d]" % (pin, widths[pin] - 1 - i) for i in range(len(nets))]
            connected.update(zip(bits, nets))
        clamped = unloaded = 0
        misses = []
        for bit in outputs:
            net = connected.get(bit)
            if net is None or re.match(r"\d+'", net):
                unloaded += 1
                print("  %s/%s: not connected" % (partition, bit))
                continue
            net = find(net)
            others = [load for load in loads.get(net, [])]
            if not others:
                unloaded += 1
                print("  %s/%s: net %s has no load" % (partition, bit, net))
                continue
            for name, master, pin in others:
                clamp = CLAMP_NAME.match(name)
                if not (clamp and CLAMP_CELL.match(master) and pin == "A" and int(clamp.group(1)) == index):
                    misses.append("%s/%s reaches %s %s/%s" % (partition, bit, master, name, pin))
                    continue
                enable = top["instances"][name][1].get("B", [None])[0]
                source = enable_source(find(enable)) if enable else None
                if source is None or int(CLAMP_ENABLE.match(source).group(1)) != index:
                    misses.append("%s/%s: clamp %s is enabled from %s" % (partition, bit, name, source or "no clamp register"))
                    continue
                clamped += 1
        for miss in misses[:args.show]:
            print("  " + miss)
        if len(misses) > args.show:
            print("  ... %d more" % (len(misses) - args.show))
        result = verdict.judge(partition, not misses, "%d loads that are no clamp input, first: %s" % (len(misses), misses[:1]))
        print("%-8s %8d %8d %8d %8d  %s" % (partition, len(outputs), clamped, unloaded, len(misses), result))
    return verdict.finish()


def command_unclamp(args):
    """netlist copy with one clamp taken out and its data input joined straight to its output"""
    text = open(need(args.netlist)).read()
    pattern = re.compile(r"^ AND2x\d+_ASAP7_75t_\w+ %s +\(\.A\((\S+?)\),\s*\.B\((\S+?)\),\s*\.Y\((\S+?)\)\);\n"
                         % re.escape("\\" + args.clamp), re.M)
    match = pattern.search(text)
    if not match:
        raise Failed("%s: no clamp %s" % (args.netlist, args.clamp))
    data, _, output = match.groups()
    text = text[:match.start()] + text[match.end():]
    end = text.rfind("endmodule")
    text = text[:end] + " assign %s = %s;\n" % (output, data) + text[end:]
    open(args.out, "w").write(text)
    print("unclamp: %s without %s, %s joined to %s" % (args.out, args.clamp, output, data))
    return 0


def main():
    parser = argparse.ArgumentParser(prog="own_checks.py")
    commands = parser.add_subparsers(dest="command", required=True)

    prepare = commands.add_parser("prepare")
    prepare.add_argument("netlist")
    prepare.add_argument("--renamed", required=True)
    prepare.add_argument("--out", required=True)

    unclamp = commands.add_parser("unclamp")
    unclamp.add_argument("netlist")
    unclamp.add_argument("--clamp", required=True)
    unclamp.add_argument("--out", required=True)

    for name in ("timing", "clock", "vt", "utilization", "clamps"):
        command = commands.add_parser(name)
        command.add_argument("--pending", default="signoff/pending")
        if name in ("timing", "clock"):
            command.add_argument("sessions", nargs="+")
        if name == "clock":
            command.add_argument("--max-insertion", type=float, required=True)
            command.add_argument("--max-skew", type=float, required=True)
        if name in ("vt", "clamps"):
            command.add_argument("--partition", required=True)
            command.add_argument("--top", required=True)
        if name == "vt":
            command.add_argument("--limit", type=float, required=True)
        if name == "utilization":
            command.add_argument("--partition", nargs="+", required=True)
            command.add_argument("--top", nargs="+", required=True)
            command.add_argument("--partition-lef", required=True)
            command.add_argument("--partition-limit", type=float, required=True)
        if name == "clamps":
            command.add_argument("--show", type=int, default=10)

    args = parser.parse_args()
    try:
        return globals()["command_" + args.command](args)
    except (Failed, OSError, ValueError, KeyError) as error:
        print("%s: FAIL (%s)" % (args.command, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
