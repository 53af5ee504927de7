#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py: virus power of a level by class of cell
# ==============================================================================
"""Sort the sign-off command's per-instance power into classes of cells.

The classes follow the netlist, not the names alone: the clock network is
every cell between a clock port and the registers' clock pins, the spine's
distribution is every buffer between a spine data register and the tiles,
and the tile's rotating network is the logic in the fan-in of the network
registers. Everything else goes by the name that the flow's step gave it.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*;\s*$', re.S)
PIN      = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)')
OUTPUTS  = {'Y', 'Q', 'QN', 'GCLK', 'CON', 'SN', 'H', 'L'}
SKIP     = ('module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign', 'supply')


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    """Instances as {name: (master, {pin: net})}, from one flat module."""
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    instances = {}
    for statement in text.split(';'):
        statement = statement.strip()
        if not statement or statement.startswith(SKIP):
            continue
        match = INSTANCE.match(statement + ';')
        if not match:
            continue
        master, name, body = match.groups()
        pins = {pin: clean(net) for pin, net in PIN.findall(body) if net.strip()}
        instances[clean(name)] = (master, pins)
    if not instances:
        sys.exit(f'power_breakdown: no instance read from {path}')
    return instances


def is_register(master):
    return master.startswith(('SDF', 'DFF', 'DHL', 'DLL', 'ASYNC'))


def is_gate(master):
    return master.startswith('ICG')


def is_buffer(master):
    return master.startswith(('BUF', 'HB', 'CKINV', 'INV'))


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
def classify(level, instances):
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    # Clock network: back from every register and gate clock pin
    clock = set()
    stack = [pins['CLK'] for master, pins in instances.values()
             if (is_register(master) or is_gate(master)) and 'CLK' in pins]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        master, pins = instances[driver]
        if is_register(master):
            continue
        clock.add(driver)
        for pin, source in pins.items():
            if pin not in OUTPUTS and pin != 'ENA' and pin != 'SE':
                stack.append(source)

    # Spine distribution: forward through buffers from the spine data registers
    spine = set()
    if level == 'top':
        stack = [net for name, (master, pins) in instances.items()
                 if is_register(master) and name.startswith('u_spine.g_spine')
                 for pin, net in pins.items() if pin in OUTPUTS]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                if is_buffer(master) and name not in clock:
                    spine.add(name)
                    stack.extend(n for p, n in pins.items() if p in OUTPUTS)

    # Rotating network: back from the network registers' data pins
    network = set()
    if level == 'tile':
        stack = [pins[pin] for name, (master, pins) in instances.items()
                 if is_register(master) and name.startswith('u_network.')
                 for pin in ('D',) if pin in pins]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                continue
            master, pins = instances[driver]
            if is_register(master) or driver in clock:
                continue
            network.add(driver)
            stack.extend(n for p, n in pins.items() if p not in OUTPUTS)

    classes = {}
    for name, (master, pins) in instances.items():
        base = name.split('/')[-1]
        if master.startswith(('FILLER', 'TAPCELL', 'DECAP')) or base.startswith(('PHY_', 'TAP_', 'FILLER')):
            kind = 'physical cells'
        elif base.startswith('spare_'):
            kind = 'spare cells'
        elif is_gate(master):
            kind = 'clock gates'
        elif name in clock:
            kind = 'clock tree buffers'
        elif is_register(master):
            kind = 'registers'
        elif base.startswith('hold'):
            kind = 'hold buffers'
        elif base.startswith(('input', 'output', 'port_buffer')):
            kind = 'port buffers'
        elif base.startswith('spine_tap'):
            kind = 'spine taps'
        elif name in spine:
            kind = 'spine trunk repeaters'
        elif base.startswith(('rebuffer', 'split', 'load_slew', 'max_length', 'max_cap', 'wire')):
            kind = 'timing and slew repair buffers'
        elif name in network:
            kind = 'rotating network logic'
        elif master.startswith('TIE'):
            kind = 'tie cells'
        else:
            kind = 'other logic'
        classes[name] = kind
    return classes


# ------------------------------------------------------------------------------
# Register clock pins
# ------------------------------------------------------------------------------
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    """Transitions a second of each pin, as the power check set them."""
    rates = {}
    for line in open(path):
        match = ACTIVITY.match(line)
        if match:
            rates[match.group(1).replace('\\', '')] = float(match.group(2))
    if not rates:
        sys.exit(f'power_breakdown: no activity read from {path}')
    return rates


def clock_pin_energy(registers, rates):
    """Internal energy of one clock transition of a register, in joules.

    Taken from the registers whose clock runs while data, scan input and
    output stand still: their internal power is their clock pin's alone.
    """
    samples = []
    for name, internal in registers:
        clock = rates.get(name + '.CLK', 0.0)
        still = all(rates.get(name + pin, 0.0) == 0.0 for pin in ('.D', '.SI', '.QN', '.Q'))
        if clock > 1e8 and still:
            samples.append(internal / clock)
    if len(samples) < 5:
        sys.exit(f'power_breakdown: {len(samples)} registers with a running clock and still data, too few to '
                 f'price a clock pin')
    samples.sort()
    return samples[len(samples) // 2], len(samples)


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
ORDER = ['register clock pins (estimate)', 'registers', 'clock tree buffers', 'clock gates', 'rotating network logic', 'other logic',
         'spine taps', 'spine trunk repeaters', 'timing and slew repair buffers', 'hold buffers',
         'port buffers', 'tie cells', 'spare cells', 'physical cells']


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', choices=['tile', 'top'], required=True)
    parser.add_argument('--instances', required=True, help='power/instances.tsv of a sign-off run')
    parser.add_argument('--netlist', required=True, help='final netlist of the same layout')
    parser.add_argument('--report', required=True, help='report.json of the same run')
    parser.add_argument('--activity', required=True, help='activity/activity.tcl of the same run')
    parser.add_argument('--csv', help='write the table here as well')
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    classes = classify(args.level, instances)
    figures = json.load(open(args.report))['figures']

    rates = read_activity(args.activity)
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    register_internal = []
    unknown = []
    lines = open(args.instances).read().splitlines()
    if not lines or not lines[0].startswith('instance\tcell\tinternal_w'):
        sys.exit(f'power_breakdown: {args.instances} has no header')
    for line in lines[1:]:
        fields = line.split('\t')
        if len(fields) != 6:
            sys.exit(f'power_breakdown: unparsed line in {args.instances}: {line}')
        name = fields[0]
        try:
            internal, switching, leakage = (float(x) * 1e3 for x in fields[2:5])
        except ValueError:
            sys.exit(f'power_breakdown: unparsed figures in {args.instances}: {line}')
        if name not in classes:
            if fields[1] == 'vce_tile':
                kind = 'tiles (macros)'
            elif internal == switching == leakage == 0.0:
                kind = 'physical cells'
            else:
                unknown.append(name)
                continue
        else:
            kind = classes[name]
        if kind == 'registers':
            register_internal.append((name, internal / 1e3))
        entry = sums[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
    if unknown:
        sys.exit(f'power_breakdown: {len(unknown)} instances not in the netlist, first {unknown[:3]}')

    # The registers' clock pins come out of their internal power
    energy, still = clock_pin_energy(register_internal, rates)
    pins = sum(rates.get(name + '.CLK', 0.0) for name, _ in register_internal) * energy * 1e3
    sums['register clock pins (estimate)'] = [len(register_internal), pins, 0.0, 0.0]
    sums['registers'][1] -= pins

    total = [sum(entry[i] for entry in sums.values()) for i in range(4)]
    order = ORDER + sorted(k for k in sums if k not in ORDER)
    rows = [('class', 'cells', 'internal_mw', 'switching_mw', 'leakage_mw', 'total_mw', 'share_pct')]
    for kind in order:
        if kind not in sums or kind == 'tiles (macros)':
            continue
        count, internal, switching, leakage = sums[kind]
        own = total[1] + total[2] + total[3] - sum(sums['tiles (macros)'][1:]) if 'tiles (macros)' in sums \
            else total[1] + total[2] + total[3]
        power = internal + switching + leakage
        rows.append((kind, count, f'{internal:.3f}', f'{switching:.3f}', f'{leakage:.4f}', f'{power:.3f}',
                     f'{100 * power / own:.1f}'))
    own_internal = total[1] - sums['tiles (macros)'][1] if 'tiles (macros)' in sums else total[1]
    own_switching = total[2] - sums['tiles (macros)'][2] if 'tiles (macros)' in sums else total[2]
    own_leakage = total[3] - sums['tiles (macros)'][3] if 'tiles (macros)' in sums else total[3]
    rows.append(('level own cells', sum(e[0] for k, e in sums.items()
                                        if k not in ('tiles (macros)', 'register clock pins (estimate)')),
                 f'{own_internal:.3f}', f'{own_switching:.3f}', f'{own_leakage:.4f}',
                 f'{own_internal + own_switching + own_leakage:.3f}', '100.0'))

    # The command's own figures, to show that the sums agree with them
    macro = figures.get('macro_power_mw', 0.0)
    level_own = figures['power_mw'] - macro
    if abs(level_own - (own_internal + own_switching + own_leakage)) > 0.01 * level_own:
        sys.exit(f'power_breakdown: classes sum to {own_internal + own_switching + own_leakage:.3f} mW, '
                 f'the run gives {level_own:.3f} mW for the level\'s own cells')

    width = [max(len(str(row[i])) for row in rows) for i in range(len(rows[0]))]
    for row in rows:
        print('  '.join(str(v).ljust(width[i]) if i == 0 else str(v).rjust(width[i]) for i, v in enumerate(row)))
    print(f'clock pins: {energy * 1e15:.3f} fJ a transition, from {still} registers with a running clock '
          f'and still data; the registers row holds the rest of their power')
    print(f'run: power {figures["power_mw"]:.3f} mW, macros {macro:.3f} mW, internal '
          f'{figures["internal_power_mw"]:.3f}, switching {figures["switching_power_mw"]:.3f}, leakage '
          f'{figures["leakage_power_mw"]:.4f}, clock group {figures["clock_power_mw"]:.3f}, sequential group '
          f'{figures["sequential_power_mw"]:.3f}, combinational group {figures["combinational_power_mw"]:.3f}')
    if args.csv:
        with open(args.csv, 'w') as out:
            out.write('# written by scripts/power_breakdown.py\n')
            for row in rows:
                out.write(','.join(str(v) for v in row) + '\n')


if __name__ == '__main__':
    main()
