#!/usr/bin/env python3
"""Flow gate of one level: the reports and logs of its last routed stage, one line for each finding."""

import argparse
import os
import re
import sys

FIGURE = re.compile(r'^(\w+) (-?\d+(?:\.\d+)?)$')
UNMATCHED = re.compile(r'\[WARNING (STA-\d+)\] (.*(?:not found|does nothing).*)$')
VIOLATIONS = re.compile(r'\[INFO DRT-0199\]\s+Number of violations = (\d+)\.')
ROUTE_DONE = re.compile(r'\[INFO DRT-0198\] Complete detail routing\.')
# a figure of a pending slack row: 'setup -5.1 ps', 'hold WNS -2.0 ps', 'TNS -0.14 ns'
ROW_FIGURE = re.compile(r'\b(setup|hold|wns|tns)(?:\s+(wns|tns|slack))?\s+([+-]?\d+(?:\.\d+)?)\s*(ps|ns)\b', re.I)


class Gate:
    def __init__(self, level):
        self.level = level
        self.findings = 0

    # findings in the form of signoff/pending, passes as its comments
    def finding(self, check, reason):
        self.findings += 1
        print(f'{self.level}:{check}'.ljust(24), reason)

    def note(self, check, reason):
        print(f'# {self.level}:{check}'.ljust(26), reason)


def read_lines(gate, path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        gate.finding('report', f'{path} cannot be read ({error.strerror})')
        return None


# a stage's reports are written after its database, so an older one is left from an earlier run
def check_dates(gate, paths, database):
    if not os.path.exists(database):
        gate.finding('report', f'{database} is missing, so the age of the reports is not known')
        return
    for path in paths:
        if os.path.exists(path) and os.path.getmtime(path) + 1 < os.path.getmtime(database):
            gate.finding('report', f'{path} is older than {database}')


# the figures at the head of a stage report, up to its first line that is not a figure
def head_figures(gate, path, stage):
    lines = read_lines(gate, path)
    if lines is None:
        return None
    if not lines or lines[0] != f'stage {stage}':
        gate.finding('report', f'{path} does not begin with "stage {stage}"')
        return None
    figures = {}
    for line in lines[1:]:
        match = FIGURE.match(line)
        if not match:
            break
        figures[match.group(1)] = float(match.group(2))
    return figures


# the figures that a pending slack row lists, by kind, the lowest of each kind
def row_figures(reason):
    figures = {}
    for match in ROW_FIGURE.finditer(reason):
        words = {match.group(1).lower(), (match.group(2) or '').lower()}
        kind = 'tns' if 'tns' in words else 'hold' if 'hold' in words else 'setup'
        value = float(match.group(3)) * (1000 if match.group(4).lower() == 'ns' else 1)
        figures[kind] = min(value, figures.get(kind, value))
    return figures


def figure_kind(name):
    if name == 'tns_ps':
        return 'tns'
    return 'hold' if name.startswith('hold_wns_ps') else 'setup'


def check_slack(gate, paths, stage, pending, source):
    negative = []
    for path in paths:
        stage_name = os.path.basename(path).removesuffix('.rpt')
        if not stage_name.startswith(stage):
            gate.finding('report', f'{path} is not a report of stage {stage}')
            continue
        figures = head_figures(gate, path, stage_name)
        if figures is None:
            continue
        missing = [name for name in ('wns_ps', 'tns_ps', 'hold_wns_ps') if name not in figures]
        if missing:
            gate.finding('report', f'{path} has no {", ".join(missing)}')
            continue
        for name, value in figures.items():
            if (name.startswith('wns_ps') or name.startswith('hold_wns_ps') or name == 'tns_ps') and value < 0:
                negative.append((name, value, os.path.basename(path)))
    names = ', '.join(os.path.basename(path) for path in paths)

    # A row waives a negative figure only down to the row's own figure of that kind.
    listed = None
    if 'slack' in pending:
        listed = row_figures(pending['slack'])
        if not listed:
            gate.finding('report', f'the row {gate.level}:slack of {source} gives no figure in ps or ns '
                                   f'after setup, hold, WNS or TNS, so it waives nothing')
            listed = {}
    waived = []
    for name, value, report in negative:
        text = f'{name} {value:g} ({report})'
        kind = figure_kind(name)
        if listed is None:
            gate.finding('slack', f'{text}, not listed in {source}')
        elif kind not in listed:
            gate.finding('slack', f'{text}, and {source} lists no {kind} figure')
        elif round(value, 1) < round(listed[kind], 1):
            gate.finding('slack', f'{text}, below the {listed[kind]:g} ps that {source} lists for {kind}')
        else:
            waived.append(text)
    if not negative:
        gate.note('slack', f'no negative slack in {names}')
    elif len(waived) == len(negative):
        figures = ', '.join(f'{kind} {value:g} ps' for kind, value in sorted(listed.items()))
        gate.note('slack', f'{", ".join(waived)}, within the figures of {source} ({figures})')


def read_checks(gate, path, stage):
    lines = read_lines(gate, path)
    if lines is None:
        return None
    if not lines or lines[0] != f'stage {stage}':
        gate.finding('report', f'{path} does not begin with "stage {stage}"')
        return None
    figures = {}
    lists = {}
    current = None
    for number, line in enumerate(lines[1:], 2):
        if line.startswith('  ') and current:
            lists.setdefault(current, []).append(line.strip())
            continue
        words = line.split()
        if len(words) == 2 and re.fullmatch(r'\d+', words[1]):
            current = words[0]
            figures[current] = int(words[1])
        elif len(words) == 3 and words[0] == 'supply_grid' and words[2] in ('joined', 'open'):
            current = None
            figures.setdefault('supply_grid', {})[words[1]] = words[2]
        else:
            gate.finding('report', f'{path} line {number} is not understood: {line[:60]}')
            return None
    needed = ('clocks', 'unconstrained_endpoints', 'excepted_endpoints', 'unused_inputs', 'open_endpoints',
              'routed_nets', 'unrouted_nets', 'open_supply_pins', 'supply_nets', 'macros', 'macro_faults')
    missing = [name for name in needed if name not in figures]
    if missing:
        gate.finding('report', f'{path} has no {", ".join(missing)}')
        return None
    for name in ('open_endpoints', 'unrouted_nets', 'macro_faults'):
        if len(lists.get(name, [])) != figures[name]:
            gate.finding('report', f'{path} counts {figures[name]} {name} and lists {len(lists.get(name, []))}')
            return None
    figures['lists'] = lists
    return figures


def check_figures(gate, figures, path):
    name = os.path.basename(path)
    if figures['clocks'] == 0:
        gate.finding('unconstrained', f'no clock is defined ({name}), so nothing is timed')

    by_source = {}
    for line in figures['lists'].get('open_endpoints', []):
        endpoint, _, source = line.partition(' from ')
        by_source.setdefault(source or 'no start point', []).append(endpoint)
    for source, endpoints in sorted(by_source.items(), key=lambda item: -len(item[1])):
        gate.finding('unconstrained', f'{len(endpoints)} untimed endpoints reached from {source}, '
                                      f'first {endpoints[0]} ({name})')
    if not by_source:
        gate.note('unconstrained', f'{figures["unconstrained_endpoints"]} untimed endpoints, of which '
                                   f'{figures["excepted_endpoints"]} behind false paths from input ports and '
                                   f'{figures["unused_inputs"]} unused inputs')

    if figures['unrouted_nets']:
        gate.finding('unrouted', f'{figures["unrouted_nets"]} nets without a wire, first '
                                 f'{figures["lists"]["unrouted_nets"][0]} ({name})')
    elif figures['routed_nets'] == 0:
        gate.finding('unrouted', f'no routed net at all ({name})')
    else:
        gate.note('unrouted', f'{figures["routed_nets"]} signal nets routed')

    grids = figures.get('supply_grid', {})
    supply_faults = []
    if figures['open_supply_pins']:
        first = figures['lists'].get('open_supply_pins', ['?'])[0]
        supply_faults.append(f'{figures["open_supply_pins"]} supply pins on no net, first {first}')
    if figures['supply_nets'] == 0 or len(grids) != figures['supply_nets']:
        supply_faults.append(f'{len(grids)} of {figures["supply_nets"]} supply nets checked')
    supply_faults += [f'the shapes of {net} are not all joined' for net, state in sorted(grids.items())
                      if state != 'joined']
    for fault in supply_faults:
        gate.finding('supplies', f'{fault} ({name})')
    if not supply_faults:
        gate.note('supplies', f'{", ".join(sorted(grids))} joined, every supply pin on a net')

    for fault in figures['lists'].get('macro_faults', []):
        gate.finding('macros', f'{fault} ({name})')
    if not figures['macro_faults']:
        gate.note('macros', f'{figures["macros"]} macros placed legally')


def check_drc(gate, report, log):
    lines = read_lines(gate, report)
    log_lines = read_lines(gate, log)
    if lines is None or log_lines is None:
        return
    types = {}
    for number, line in enumerate(lines, 1):
        match = re.match(r'violation type: (.+)$', line)
        if match:
            types[match.group(1)] = types.get(match.group(1), 0) + 1
        elif line.strip() and not line[0].isspace():
            gate.finding('report', f'{report} line {number} is not understood: {line[:60]}')
            return
    done = [number for number, line in enumerate(log_lines) if ROUTE_DONE.search(line)]
    counts = [int(match.group(1)) for match in map(VIOLATIONS.search, log_lines[:done[-1]] if done else [])
              if match]
    if not counts:
        gate.finding('drc', f'{log} does not show a finished detailed route')
        return
    last = counts[-1]
    total = sum(types.values())
    if total:
        kinds = ', '.join(f'{count} {kind}' for kind, count in sorted(types.items(), key=lambda item: -item[1]))
        gate.finding('drc', f'{total} router violations in {os.path.basename(report)}: {kinds}')
    if last:
        gate.finding('drc', f'the detailed route ends with {last} violations ({os.path.basename(log)})')
    if not total and not last:
        gate.note('drc', f'no router violation ({os.path.basename(report)} and {os.path.basename(log)})')


# every SRAM clock pin hung off the tree behind its own buffer, early by the flow's fitted window
def check_macro_clocks(gate, path, count, low, high):
    lines = read_lines(gate, path)
    if lines is None:
        return
    early = {}
    for line in lines:
        match = re.match(r'^early_ps (\S+) (-?\d+(?:\.\d+)?)$', line)
        if match:
            early[match.group(1)] = float(match.group(2))
    outside = [f'{pin} {value:.1f}' for pin, value in sorted(early.items()) if not low <= value <= high]
    if len(early) != count:
        gate.finding('macro_clocks', f'{len(early)} of {count} SRAM clock pins hung off the tree in {path}')
    elif outside:
        gate.finding('macro_clocks', f'{len(outside)} SRAM clock pins outside {low:g} to {high:g} ps early, '
                     f'such as {outside[0]}')
    else:
        gate.note('macro_clocks', f'{count} SRAM clock pins {min(early.values()):.1f} to {max(early.values()):.1f} ps '
                  'before the registers\' mean arrival')


def check_logs(gate, logs):
    unmatched = []
    for log in logs:
        lines = read_lines(gate, log)
        if lines is None:
            continue
        for line in lines:
            if line.startswith('[ERROR'):
                gate.finding('report', f'{os.path.basename(log)} holds an error: {line[:100]}')
            match = UNMATCHED.search(line)
            if match:
                unmatched.append(f'{match.group(2)} ({os.path.basename(log)})')
    for text in dict.fromkeys(unmatched):
        gate.finding('unmatched', text)
    if not unmatched:
        gate.note('unmatched', f'every constraint matches, in {", ".join(os.path.basename(log) for log in logs)}')


def read_pending(gate, path, level):
    pending = {}
    lines = read_lines(gate, path)
    if lines is None:
        return pending
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith('#'):
            continue
        # The sign-off's own rows are level:check. A miss that only this gate sees, such as the layout tool's own
        # slack where the sign-off's passes, stands under flow-check/level/check, which the sign-off leaves alone.
        match = re.match(r'(\w+):(\w+)\s+(\S.*)$', line) or re.match(r'flow-check/(\w+)/(\w+)\s+(\S.*)$', line)
        if not match:
            gate.finding('report', f'{path} line {number} is not "level:check   reason" or '
                                   f'"flow-check/level/check   reason"')
            continue
        if match.group(1) == level:
            pending[match.group(2)] = match.group(3)
    return pending


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True, help='sre_part or sre_top')
    parser.add_argument('--build', required=True, help='the level\'s build folder, for its databases')
    parser.add_argument('--stage', required=True, help='last routed stage, whose reports are read')
    parser.add_argument('--timing', action='append', required=True, help='stage report with slack figures')
    parser.add_argument('--figures', required=True, help='report of scripts/report_flow_checks.tcl')
    parser.add_argument('--drc', required=True, help='router violation report')
    parser.add_argument('--route-log', required=True)
    parser.add_argument('--log', action='append', default=[], help='stage logs that read the constraints')
    parser.add_argument('--pending', default='signoff/pending')
    parser.add_argument('--clock-report', help='clock report of the last routed stage, with the SRAM clock pins')
    parser.add_argument('--macro-clocks', type=int, default=0, help='SRAM clock pins that must be hung off the tree')
    parser.add_argument('--macro-early', type=float, nargs=2, default=[0.0, 0.0], metavar=('MIN', 'MAX'),
                        help='ps before the registers\' mean arrival')
    args = parser.parse_args()

    gate = Gate(args.level)
    pending = read_pending(gate, args.pending, args.level)
    database = os.path.join(args.build, f'{args.stage}.odb')

    check_dates(gate, args.timing + [args.figures], database)
    check_slack(gate, args.timing, args.stage, pending, args.pending)
    figures = read_checks(gate, args.figures, args.stage)
    if figures:
        check_figures(gate, figures, args.figures)
    check_drc(gate, args.drc, args.route_log)
    check_logs(gate, [args.route_log] + args.log)
    if args.macro_clocks:
        if not args.clock_report:
            gate.finding('report', '--macro-clocks needs --clock-report')
        else:
            check_macro_clocks(gate, args.clock_report, args.macro_clocks, *args.macro_early)

    print(f'flow-check {args.level}: {gate.findings} findings' + (', FAIL' if gate.findings else ', pass'))
    sys.exit(1 if gate.findings else 0)


if __name__ == '__main__':
    main()
