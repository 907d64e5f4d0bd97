#!/usr/bin/env python3
"""Scan chains of a placed netlist, traced backward from scan_out, as constants for the scan benches."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r'^SDFH')
PLAIN_FLOP = re.compile(r'^DFFHQN')
CLAMP = re.compile(r'^AND2x')
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+|[^(){}\s,]+)\s*\)')

# buffers and inverters by their function in the simulation models: cell name to (inverts, input, output)
PASSING_CELLS = {}


def fail(message):
    print(f'scan_chains: {message}', file=sys.stderr)
    sys.exit(1)


# A buffer or inverter is a model with one input, one output and one buf or not primitive between them. Placement
# sizes cells across families (INVx3 to CKINVDCx20, for example), so names alone miss some of them.
def read_cells(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'\bspecify\b.*?\bendspecify\b', '', text, flags=re.S)
    for match in re.finditer(r'^\s*module\s+(\w+)\s*\([^)]*\)\s*;(.*?)\bendmodule\b', text, re.S | re.M):
        name, body = match.groups()
        inputs = re.findall(r'^\s*input\s+(\w+)\s*;', body, re.M)
        outputs = re.findall(r'^\s*output\s+(\w+)\s*;', body, re.M)
        statements = [line.strip() for line in body.split(';') if line.strip()]
        logic = [line for line in statements if not re.match(r'(input|output|wire|reg)\b', line)]
        if len(inputs) != 1 or len(outputs) != 1 or len(logic) != 1:
            continue
        gate = re.fullmatch(r'(buf|not)\s*\w*\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)', logic[0])
        if gate and gate.group(2) == outputs[0] and gate.group(3) == inputs[0]:
            PASSING_CELLS[name] = (gate.group(1) == 'not', inputs[0], outputs[0])
    if not any(inverts for inverts, _, _ in PASSING_CELLS.values()) or \
            not any(not inverts for inverts, _, _ in PASSING_CELLS.values()):
        fail(f'no buffer or no inverter among the models of {path}')


def passing(cell):
    return PASSING_CELLS.get(cell)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith('\\') else text


def read_module(path, module, block_cells=(), blocks=None):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    text = re.sub(r'//[^\n]*', '', text)
    start = re.search(r'^module\s+' + re.escape(module) + r'\b', text, re.M)
    if not start:
        fail(f'module {module} not found in {path}')
    end = text.find('endmodule', start.end())
    if end < 0:
        fail(f'module {module} has no end in {path}')
    body = text[start.end():end]

    statements = body.split(';')
    if blocks is None:
        blocks = {}

    instances = {}
    aliases = {}
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ('input', 'output', 'wire', 'inout'):
            continue
        if keyword == 'assign':
            match = re.match(r'assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$', statement)
            if not match:
                fail(f'unparsed assign: {statement[:80]}')
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            fail(f'unparsed statement: {statement[:80]}')
        cell, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        instances[name] = (cell, {pin: net_name(net) for pin, net in PIN.findall(pins)})
        if cell in block_cells:
            blocks[name] = (cell, pins)
    return instances, aliases


def build_drivers(instances, aliases, clamps=None):
    if not PASSING_CELLS:
        fail('no cell models read')
    drivers = {}
    for name, (cell, pins) in instances.items():
        if SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell):
            output = 'QN'
        elif passing(cell):
            output = passing(cell)[2]
        elif clamps and CLAMP.match(cell):
            output = 'Y'
        else:
            continue
        if output not in pins:
            fail(f'{cell} {name} has no {output}')
        drivers[pins[output]] = name
    return drivers


# the flop whose QN reaches the net through buffers and inverters only, and the number of inverters passed
def root_flop(net, instances, aliases, drivers):
    inverters = 0
    for _ in range(32):
        net = aliases.get(net, net)
        if net not in drivers:
            return None, 0
        name = drivers[net]
        cell, pins = instances[name]
        if SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell):
            return name, inverters
        if not passing(cell):
            return None, 0
        inverters += passing(cell)[0]
        net = pins.get(passing(cell)[1])
    return None, 0


# A clamp is an AND2 cell with one input from a clamp enable flop, through buffers and inverters only, and that
# input must be the flop's Q (an odd number of inverters after QN), or the clamp would be open while SNAP is off.
# The chain goes on through the other input, whichever pin placement gave it.
def clamp_data(name, instances, aliases, drivers, enable):
    pins = instances[name][1]
    roots = {pin: root_flop(pins.get(pin), instances, aliases, drivers) for pin in ('A', 'B')}
    enabled = [pin for pin, (flop, _) in roots.items() if re.fullmatch(enable, flop or '')]
    if len(enabled) != 1:
        return None, 'an AND2 cell that is not a clamp'
    flop, inverters = roots[enabled[0]]
    if inverters % 2 == 0:
        return None, f'a clamp enabled by the inverse of {flop}'
    return pins.get('B' if enabled == ['A'] else 'A'), None


def trace(chain, in_prefix, out_prefix, instances, aliases, drivers, limit, inner=None, enable=None):
    net = f'{out_prefix}[{chain}]'
    head = f'{in_prefix}[{chain}]'
    flops = []
    inverters = 0
    steps = 0
    while net != head:
        steps += 1
        if steps > limit:
            fail(f'chain {chain} does not end within {limit} steps')
        if net in aliases:
            net = aliases[net]
            continue
        if inner and net in inner:
            block = inner[net]
            if block['used'] is not None:
                fail(f'{block["name"]} reached twice')
            block['used'] = chain
            flops.append(block)
            inverters += block['invert']
            net = block['in']
            continue
        if net not in drivers:
            fail(f'chain {chain} stops at net {net} after {len(flops)} flops: no flop, buffer or inverter drives it')
        name = drivers[net]
        cell, pins = instances[name]
        if SCAN_FLOP.match(cell):
            flops.append(name)
            net = pins.get('SI')
            if net is None:
                fail(f'{name} has no SI')
        elif PLAIN_FLOP.match(cell):
            fail(f'chain {chain} reaches {name}, a flop without scan')
        elif CLAMP.match(cell) and enable:
            net, problem = clamp_data(name, instances, aliases, drivers, enable)
            if net is None:
                fail(f'chain {chain} reaches {name}, {problem}')
        elif CLAMP.match(cell):
            fail(f'chain {chain} reaches {name}, an AND2 cell that is not a clamp')
        else:
            inverts, input_pin, _ = passing(cell)
            inverters += inverts
            net = pins.get(input_pin)
            if net is None:
                fail(f'{name} has no {input_pin}')
        if re.fullmatch(re.escape(in_prefix) + r'\[\d+\]', net or '') and net != head:
            fail(f'chain {chain} begins at {net}, not at {head}')
    flops.reverse()
    length = sum(block['length'] if isinstance(block, dict) else 1 for block in flops)
    inverters += sum(1 for block in flops if not isinstance(block, dict))
    return [block for block in flops if not isinstance(block, dict)], length, inverters % 2


def clock_root(net, instances, drivers_any, aliases):
    for _ in range(64):
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers_any:
            return net
        name, pin = drivers_any[net]
        cell, pins = instances[name]
        net = pins.get('CLK') if pin == 'GCLK' else pins.get(passing(cell)[1])
        if net is None:
            fail(f'clock of {name} cannot be followed')
    fail(f'clock net {net} does not reach a port')


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def reference(net):
    if net.startswith('\\') or re.search(r'[^\w\[\]]', net):
        return f'dut.\\{net.lstrip(chr(92))} '
    return f'dut.{net}'


def port_nets(name, text, port):
    match = re.search(r'\.' + port + r'\(\s*(\{.*?\}|\\\S+|[^(){}\s]*)\s*\)', text, re.S)
    if not match or not match.group(1).strip():
        fail(f'{name}.{port} is not connected')
    connection = match.group(1).strip()
    parts = connection[1:-1].split(',') if connection.startswith('{') else [connection]
    return [net_name(part.strip()) for part in parts]


def read_block_chains(path):
    chains = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r'chain (\d+) length (\d+) invert (\d)', line)
                if match:
                    chains[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    if not chains:
        fail(f'no chains in {path}')
    return chains


def inner_chains(blocks, chains, in_prefix, out_prefix):
    inner = {}
    for name, (_, text) in blocks.items():
        outputs = port_nets(name, text, out_prefix)
        inputs = port_nets(name, text, in_prefix)
        if len(outputs) != len(chains) or len(inputs) != len(chains):
            fail(f'{name} has {len(outputs)} scan outputs and {len(inputs)} inputs for {len(chains)} chains')
        for position, net in enumerate(outputs):
            bit = len(outputs) - 1 - position
            length, invert = chains[bit]
            inner[net] = {'name': f'{name} chain {bit}', 'length': length, 'invert': invert,
                          'in': inputs[position], 'used': None}
    return inner


def write_forces(path, spec, blocks, netlist):
    cell, ports = spec.split(':')
    ports = ports.split(',')
    nets = []
    for name, (block_cell, text) in sorted(blocks.items(), key=lambda item: natural(item[0])):
        if block_cell != cell:
            continue
        for port in ports:
            for net in port_nets(name, text, port):
                if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", net):
                    fail(f'{name}.{port} has a constant bit {net}')
                nets.append(net)
    if not nets:
        fail(f'no instance of {cell}')
    with open(path, 'w') as out:
        print(f'// written by scripts/scan_chains.py from {netlist}', file=out)
        print(f'localparam int FORCED_NETS = {len(nets)};', file=out)
        print('task automatic force_unknown(bit unknown);', file=out)
        print('  if (unknown) begin', file=out)
        for net in nets:
            print(f"    force {reference(net).rstrip()} = 1'bx;", file=out)
        print('  end else begin', file=out)
        for net in nets:
            print(f'    release {reference(net).rstrip()} ;', file=out)
        print('  end', file=out)
        print('endtask', file=out)
    print(f'forces: {len(nets)} nets of the instances of {cell}')


def write_probes(path, probes, instances, netlist):
    with open(path, 'w') as out:
        print(f'// written by scripts/scan_chains.py from {netlist}', file=out)
        for probe in probes:
            label, pattern, pin = probe.split(':')
            names = sorted((name for name in instances if re.fullmatch(pattern, name)), key=natural,
                           reverse=True)
            names = [name for name in names if pin in instances[name][1]]
            if not names:
                fail(f'probe {label}: no instance matches {pattern} with pin {pin}')
            print(f'localparam int {label.upper()}_BITS = {len(names)};', file=out)
            concatenation = ',\n'.join(f'    dut.\\{name} .{pin}' for name in names)
            if len(names) <= 64:
                print(f'wire [{len(names) - 1}:0] {label} = {{\n{concatenation}\n}};', file=out)
            else:
                print(f'function automatic logic [{len(names) - 1}:0] {label}_now();', file=out)
                print(f'  return {{\n{concatenation}\n  }};', file=out)
                print('endfunction', file=out)
            print(f'localparam string {label.upper()}_NAMES [{len(names)}] = \'{{', file=out)
            print(',\n'.join('  "' + name.replace('\\', '\\\\') + '"' for name in names), file=out)
            print('};', file=out)
            print(f'probe {label}: {len(names)} pins, from {names[0]} to {names[-1]}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--module', required=True)
    parser.add_argument('--cells', required=True, help='cell models, for the buffers and inverters')
    parser.add_argument('--chains', help='first:last scan port index')
    parser.add_argument('--in-prefix', default='scan_in')
    parser.add_argument('--out-prefix', default='scan_out')
    parser.add_argument('--clocks', default='clk', help='clock ports in the order of the CLOCK numbers')
    parser.add_argument('--svh')
    parser.add_argument('--list', help='flop names of every chain, head first')
    parser.add_argument('--probe', action='append', default=[], help='label:instance regexp:pin')
    parser.add_argument('--probe-svh')
    parser.add_argument('--force', help='cell:output port,output port,... of every instance of the cell')
    parser.add_argument('--force-svh')
    parser.add_argument('--block', help='cell:chain list of its own netlist, for chains that pass through it')
    parser.add_argument('--pass', dest='passing',
                        help='instance regexp of the clamp enable flops, whose AND2 clamps pass a chain')
    args = parser.parse_args()

    read_cells(args.cells)
    blocks = {}
    block_cells = tuple(spec.split(':')[0] for spec in (args.force, args.block) if spec)
    instances, aliases = read_module(args.netlist, args.module, block_cells, blocks)
    if args.probe:
        write_probes(args.probe_svh, args.probe, instances, args.netlist)
    if args.force:
        write_forces(args.force_svh, args.force, blocks, args.netlist)
    if not args.chains:
        return

    first, last = (int(value) for value in args.chains.split(':'))
    drivers = build_drivers(instances, aliases, args.passing)
    inner = None
    if args.block:
        block_cell, block_list = args.block.split(':')
        inner = inner_chains({name: block for name, block in blocks.items() if block[0] == block_cell},
                             read_block_chains(block_list), args.in_prefix, args.out_prefix)
    drivers_any = {}
    for name, (cell, pins) in instances.items():
        if 'GCLK' in pins:
            drivers_any[pins['GCLK']] = (name, 'GCLK')
        elif passing(cell) and passing(cell)[2] in pins:
            drivers_any[pins[passing(cell)[2]]] = (name, passing(cell)[2])
    clocks = args.clocks.split(',')
    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
    if not scan_flops:
        fail(f'no scan flops in {args.module}')

    chains = []
    owner = {}
    for chain in range(first, last + 1):
        flops, length, invert = trace(chain, args.in_prefix, args.out_prefix, instances, aliases, drivers,
                                      4 * len(instances), inner, args.passing)
        for name in flops:
            if name in owner:
                fail(f'{name} is on chains {owner[name]} and {chain}')
            owner[name] = chain
        roots = {clock_root(instances[name][1]['CLK'], instances, drivers_any, aliases) for name in flops}
        if not flops and length:
            roots = {clocks[0]}
        if len(roots) != 1 or not roots <= set(clocks):
            fail(f'chain {chain} is clocked from {sorted(roots)}')
        chains.append((chain, flops, length, invert, clocks.index(roots.pop())))

    orphans = sorted(scan_flops - set(owner))
    if orphans:
        fail(f'{len(orphans)} scan flops on no chain, first {orphans[0]}')
    if inner:
        unused = sorted(block['name'] for block in inner.values() if block['used'] is None)
        if unused:
            fail(f'{len(unused)} chains of {args.block.split(":")[0]} reached from no port, first {unused[0]}')

    def row(values):
        return "'{" + ', '.join(str(value) for value in values) + '}'

    with open(args.svh, 'w') as out:
        print(f'// written by scripts/scan_chains.py from {args.netlist}', file=out)
        print(f'localparam int CHAINS = {len(chains)};', file=out)
        print(f'localparam int FIRST_PORT = {first};', file=out)
        print(f'localparam int LONGEST = {max(length for _, _, length, _, _ in chains)};', file=out)
        print(f'localparam int LENGTH [CHAINS] = {row(length for _, _, length, _, _ in chains)};', file=out)
        print(f'localparam bit INVERT [CHAINS] = {row(invert for _, _, _, invert, _ in chains)};', file=out)
        print(f'localparam int CLOCK [CHAINS] = {row(clock for _, _, _, _, clock in chains)};', file=out)
    if args.list:
        with open(args.list, 'w') as out:
            for chain, flops, length, invert, clock in chains:
                print(f'chain {chain} length {length} invert {invert} clock {clocks[clock]}', file=out)
                for name in flops:
                    print(f'  {name}', file=out)

    for chain, flops, length, invert, clock in chains:
        through = f', {length - len(flops)} of them in a block' if length != len(flops) else ''
        print(f'chain {chain}: {length} flops{through} on {clocks[clock]}, '
              f'{"inverting" if invert else "not inverting"}')
    print(f'{len(owner)} of {len(scan_flops)} scan flops on {len(chains)} chains')


if __name__ == '__main__':
    main()
