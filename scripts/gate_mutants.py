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


def chain_flops(instances, aliases, chain):
    drivers = scan_chains.build_drivers(instances, aliases)
    flops, _, _ = scan_chains.trace(chain, 'scan_in', 'scan_out', instances, aliases, drivers, 4 * len(instances))
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--module', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--fault', required=True,
                        choices=['cut', 'skip', 'no-hold', 'no-reset', 'clamp-direct'])
    parser.add_argument('--chain', type=int, default=0)
    parser.add_argument('--position', type=int, default=100)
    parser.add_argument('--port', default='mem_wr_valid')
    args = parser.parse_args()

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
                if scan_chains.BUFFER.match(cell) and pin == 'A':
                    pending.append(instances[name][1]['Y'])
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
                root = scan_chains.root_flop(pins.get(pin), instances, aliases, drivers) or ''
                if re.fullmatch(r'u_iso\d+\.open.*', root):
                    text = set_pin(text, name, pin, 'clamp_direct')
                    clamps += 1
                    break
        if not clamps:
            scan_chains.fail('no clamp cells')
        state = instances['u_power_seq.state_q[3]$_DFFE_PP_'][1]['QN']
        first_wire = text.index('\n wire ')
        text = (text[:first_wire] + '\n wire clamp_direct;\n INVx1_ASAP7_75t_R clamp_direct_inv (.A('
                + reference(state) + '), .Y(clamp_direct));' + text[first_wire:])
        note = f'{clamps} clamp cells enabled from u_power_seq.state_q[3] through one inverter'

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
            net = pins['A']
        text = set_pin(text, name, 'D', reference(pins['QN']))
        note = f'D of {name}, which drives {args.port}, taken from its own QN, so that reset never reaches it'

    with open(args.out, 'w') as out:
        out.write(text)
    print(f'{args.out}: {note}')


if __name__ == '__main__':
    main()
