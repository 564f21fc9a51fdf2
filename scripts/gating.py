# ============================================================================
# gating.py  Share of flops behind a clock gate
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_reader  # noqa: E402

TARGET = 0.90
PLAN = 0.98
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def trace(instance, netlist, types):
    cell = types[instance.cell]
    bits = instance.pins.get(cell.clock, [])
    if len(bits) != 1:
        return None, 0, f'clock pin {cell.clock} unconnected'
    bit = netlist.canonical(bits[0])
    gates = 0
    for _ in range(10000):
        driver = netlist.drivers.get(bit)
        if driver is None:
            if bit.startswith("1'b"):
                return None, gates, f'clock tied to {bit}'
            return None, gates, f'clock net {bit} has no driver'
        if driver[0] == 'port':
            return driver[1], gates, None
        source = driver[1]
        role = types[source.cell].role
        if role == 'clock gate':
            gates += 1
            pin = 'CLK'
        elif role in ('buffer', 'inverter'):
            (pin,) = types[source.cell].inputs
        else:
            return None, gates, f'clock passes {source.cell} {source.name}'
        inputs = source.pins.get(pin, [])
        if len(inputs) != 1:
            return None, gates, f'{source.name} pin {pin} unconnected'
        bit = netlist.canonical(inputs[0])
    return None, gates, 'clock path does not end'


def main():
    parser = argparse.ArgumentParser(description='Fraction of flops behind a clock gate.')
    source = parser.add_mutually_exclusive_group()
    source.add_argument('--netlist', default=None)
    source.add_argument('--odb', default=None)
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'checks', 'gating'))
    parser.add_argument('--list', type=int, default=200, help='ungated flops to list')
    parser.add_argument('--spoil', action='store_true', help='turn every clock gate into a buffer first')
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.work, exist_ok=True)
        if arguments.odb:
            if not os.path.isfile(arguments.odb):
                raise netlist_reader.NetlistError(f'missing file {arguments.odb}')
            path = netlist_reader.from_database(os.path.abspath(arguments.odb),
                                                os.path.join(arguments.work, 'database.v'))
        elif arguments.netlist:
            path = arguments.netlist
            if not os.path.isfile(path):
                raise netlist_reader.NetlistError(f'missing file {path}')
        else:
            raise netlist_reader.NetlistError('give NETLIST or ODB')
        if arguments.spoil:
            spoiled = os.path.join(arguments.work, 'spoiled.v')
            count = netlist_reader.bypass_clock_gates(path, spoiled)
            print(f'spoiled: {count} clock gates turned into buffers')
            path = spoiled
        netlist, types = netlist_reader.load(path)
    except (netlist_reader.NetlistError, OSError, ValueError, IndexError) as error:
        print(f'GATING FAIL: {error}')
        return 1

    flops = [instance for instance in netlist.instances if types[instance.cell].role == 'flop']
    gates = [instance for instance in netlist.instances if types[instance.cell].role == 'clock gate']
    if not flops:
        print(f'GATING FAIL: {path} holds no flops')
        return 1

    units = {}
    roots = {}
    ungated = []
    broken = []
    for flop in flops:
        root, count, problem = trace(flop, netlist, types)
        label = netlist_reader.instance_label(flop, netlist, types)
        unit = netlist_reader.unit_of(label)
        total, gated = units.get(unit, (0, 0))
        units[unit] = (total + 1, gated + (count > 0))
        if problem:
            broken.append((label, problem))
            continue
        total, gated = roots.get(root, (0, 0))
        roots[root] = (total + 1, gated + (count > 0))
        if count == 0:
            ungated.append((label, root))

    gated_total = sum(gated for _, gated in units.values())
    share = gated_total / len(flops)
    print(f'netlist {path}')
    print(f'{len(flops)} flops, {len(gates)} clock gates')
    print()
    print(f'{"unit":<28}{"flops":>8}{"gated":>8}{"share":>9}')
    for unit in sorted(units):
        total, gated = units[unit]
        print(f'{unit:<28}{total:8d}{gated:8d}{gated / total:9.1%}')
    print(f'{"all":<28}{len(flops):8d}{gated_total:8d}{share:9.1%}')
    print()
    print(f'{"clock root":<28}{"flops":>8}{"gated":>8}{"share":>9}')
    for root in sorted(roots):
        total, gated = roots[root]
        print(f'{root:<28}{total:8d}{gated:8d}{gated / total:9.1%}')
    print()
    for label, root in ungated[:arguments.list]:
        print(f'ungated {label} ({root})')
    if len(ungated) > arguments.list:
        print(f'... {len(ungated) - arguments.list} more ungated flops')
    for label, problem in broken:
        print(f'untraced {label}: {problem}')
    print()
    print(f'gated share {share:.1%}, target {TARGET:.0%}, plan {PLAN:.0%}'
          f' ({"met" if share >= PLAN else "missed"})')

    if broken:
        print(f'GATING FAIL: {len(broken)} flop clocks could not be traced to a port')
        return 1
    if share < TARGET:
        print(f'GATING FAIL: {share:.1%} of the flops are gated, below {TARGET:.0%}')
        return 1
    print('GATING PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
