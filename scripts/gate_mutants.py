#!/usr/bin/env python3
"""Copies of a placed netlist with one known fault each, for showing that the gate-level checks fail."""

import argparse
import re

import scan_chains


def statement_span(text, instance):
    escaped = '\\' + instance + ' '
    start = text.find(escaped)
    if start < 0:
        match = re.search(r'\s' + re.escape(instance) + r'\s*\(', text)
        if not match:
            scan_chains.fail(f'instance {instance} not found')
        start = match.start() + 1
    return start, text.index(';', start)


def set_pin(text, instance, pin, net):
    start, end = statement_span(text, instance)
    statement = text[start:end]
    changed, count = re.subn(r'\.' + pin + r'\(\s*(\\\S+\s|[^()\s]+)\s*\)', f'.{pin}({net})', statement)
    if count != 1:
        scan_chains.fail(f'{instance} has {count} pins {pin}')
    return text[:start] + changed + text[end:]


def reference(net):
    return '\\' + net + ' ' if re.search(r'[^\w\[\]]', net) else net


def chain_clamp(instances, aliases, chain):
    drivers = scan_chains.build_drivers(instances, aliases, clamps=True)
    net = f'scan_out[{chain}]'
    for _ in range(64):
        net = aliases.get(net, net)
        if net not in drivers:
            break
        name = drivers[net]
        cell, pins = instances[name]
        if scan_chains.CLAMP.match(cell):
            return name, drivers
        if not scan_chains.passing(cell):
            break
        net = pins[scan_chains.passing(cell)[1]]
    scan_chains.fail(f'scan_out[{chain}] is not driven by a clamp through buffers')


def enable_pin(name, instances, aliases, drivers):
    for pin in ('A', 'B'):
        flop, _ = scan_chains.root_flop(instances[name][1].get(pin), instances, aliases, drivers)
        if re.fullmatch(r'u_iso\d+\.open.*', flop or ''):
            return pin
    scan_chains.fail(f'{name} has no input from a clamp enable copy')


def add_cell(text, line):
    first_wire = text.index('\n wire ')
    return text[:first_wire] + '\n' + line + text[first_wire:]


def chain_flops(instances, aliases, chain):
    drivers = scan_chains.build_drivers(instances, aliases)
    flops, _, _ = scan_chains.trace(chain, 'scan_in', 'scan_out', instances, aliases, drivers, 4 * len(instances))
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--module', required=True)
    parser.add_argument('--cells', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--fault', required=True,
                        choices=['cut', 'skip', 'no-hold', 'no-reset', 'clamp-direct', 'clamp-inverted',
                                 'clamp-gated', 'clamp-lag'])
    parser.add_argument('--chain', type=int, default=0)
    parser.add_argument('--position', type=int, default=100)
    parser.add_argument('--port', default='mem_wr_valid')
    args = parser.parse_args()

    scan_chains.read_cells(args.cells)
    instances, aliases = scan_chains.read_module(args.netlist, args.module)
    with open(args.netlist) as handle:
        text = handle.read()

    if args.fault in ('cut', 'skip'):
        flops = chain_flops(instances, aliases, args.chain)
        victim = flops[args.position]
        if args.fault == 'cut':
            text = set_pin(text, victim, 'SI', "1'b0")
            note = f'SI of {victim} (chain {args.chain}, flop {args.position}) tied low'
        else:
            source = instances[flops[args.position - 2]][1]['QN']
            text = set_pin(text, victim, 'SI', reference(source))
            note = f'SI of {victim} (chain {args.chain}, flop {args.position}) taken from flop {args.position - 2}'

    elif args.fault == 'no-hold':
        # every cell input that test_mode reaches through buffers, partitions aside, is tied low
        loads = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin not in ('Y', 'QN', 'GCLK'):
                    loads.setdefault(net, []).append((name, cell, pin))
        pending = ['test_mode']
        tied = []
        while pending:
            net = pending.pop()
            for name, cell, pin in loads.get(net, []):
                kind = scan_chains.passing(cell)
                if kind and not kind[0] and pin == kind[1]:
                    pending.append(instances[name][1][kind[2]])
                elif not cell.startswith('sre_part'):
                    tied.append((name, pin))
        if not tied:
            scan_chains.fail('test_mode reaches no cell')
        for name, pin in tied:
            text = set_pin(text, name, pin, "1'b0")
        note = f'test_mode tied low at {len(tied)} cell inputs of the top'

    elif args.fault == 'clamp-direct':
        # not a fault: every clamp takes its enable from the sequencer's clamp_open bit, as a copy without the lag
        drivers = scan_chains.build_drivers(instances, aliases)
        clamps = 0
        for name, (cell, pins) in instances.items():
            if not scan_chains.CLAMP.match(cell):
                continue
            for pin in ('A', 'B'):
                root = scan_chains.root_flop(pins.get(pin), instances, aliases, drivers)[0] or ''
                if re.fullmatch(r'u_iso\d+\.open.*', root):
                    text = set_pin(text, name, pin, 'clamp_direct')
                    clamps += 1
                    break
        if not clamps:
            scan_chains.fail('no clamp cells')
        state = instances['u_power_seq.state_q[3]$_DFFE_PP_'][1]['QN']
        text = add_cell(text, ' wire clamp_direct;\n INVx1_ASAP7_75t_R clamp_direct_inv (.A('
                        + reference(state) + '), .Y(clamp_direct));')
        note = f'{clamps} clamp cells enabled from u_power_seq.state_q[3] through one inverter'

    elif args.fault == 'clamp-lag':
        # the clamp enable copies load the sequencer's clamp bit itself, so they follow it one cycle late
        copies = sorted(name for name, (cell, _) in instances.items()
                        if re.fullmatch(r'u_iso\d+\.open.*', name) and scan_chains.PLAIN_FLOP.match(cell))
        if not copies:
            scan_chains.fail('no clamp enable copies')
        for name in copies:
            text = set_pin(text, name, 'D', 'clamp_lag')
        state = instances['u_power_seq.state_q[3]$_DFFE_PP_'][1]['QN']
        text = add_cell(text, ' wire clamp_lag;\n INVx1_ASAP7_75t_R clamp_lag_inv (.A(' + reference(state)
                        + '), .Y(clamp_lag));')
        note = f'{len(copies)} clamp enable copies loaded from u_power_seq.state_q[3], one cycle behind it'

    elif args.fault in ('clamp-inverted', 'clamp-gated'):
        clamp, drivers = chain_clamp(instances, aliases, args.chain)
        pin = enable_pin(clamp, instances, aliases, drivers)
        enable = reference(instances[clamp][1][pin])
        text = set_pin(text, clamp, pin, 'clamp_fault')
        if args.fault == 'clamp-inverted':
            cell = f' INVx1_ASAP7_75t_R clamp_fault_inv (.A({enable}), .Y(clamp_fault));'
            note = f'enable of {clamp} (scan_out[{args.chain}]) inverted once more'
        else:
            cell = f' OR2x2_ASAP7_75t_R clamp_fault_or (.A({enable}), .B(test_mode), .Y(clamp_fault));'
            note = f'enable of {clamp} (scan_out[{args.chain}]) ORed with test_mode'
        text = add_cell(text, ' wire clamp_fault;\n' + cell)

    else:
        drivers = scan_chains.build_drivers(instances, aliases)
        net = aliases.get(args.port, args.port)
        while net in aliases:
            net = aliases[net]
        for _ in range(16):
            if net not in drivers:
                scan_chains.fail(f'{args.port} is not driven by a flop through buffers')
            name = drivers[net]
            cell, pins = instances[name]
            if scan_chains.SCAN_FLOP.match(cell) or scan_chains.PLAIN_FLOP.match(cell):
                break
            if not scan_chains.passing(cell):
                scan_chains.fail(f'{args.port} is not driven by a flop through buffers')
            net = pins[scan_chains.passing(cell)[1]]
        text = set_pin(text, name, 'D', reference(pins['QN']))
        note = f'D of {name}, which drives {args.port}, taken from its own QN, so that reset never reaches it'

    with open(args.out, 'w') as out:
        out.write(text)
    print(f'{args.out}: {note}')


if __name__ == '__main__':
    main()
