# ============================================================================
# isolation.py  Search datapath stillness outside a search
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_reader  # noqa: E402
import netlist_sim  # noqa: E402

UNIT_PREFIX = 'u_search.'
BAND_LATENCY_CYCLES = 450
LATENCY_MARGIN_CYCLES = 10
MINIMUM_WINDOW_CYCLES = 256
MINIMUM_FOUND = 0.99
RESULTS = os.path.join(netlist_sim.ROOT, 'build', 'flow', 'results', 'ihp-sg13g2', 'tbs', 'base')


class IsolationError(Exception):
    pass


# ---------------------------------------------------------------- search cones
def group_of(label):
    name = re.sub(r'\$_.*$', '', label)
    name = re.sub(r'\[\d+\]$', '', name)
    return name


def search_nets(netlist, types):
    """Nets that only search registers can move: their outputs and the
    combinational logic whose whole fan-in is those registers."""
    registers = {}
    for instance in netlist.instances:
        if types[instance.cell].role != 'flop':
            continue
        label = netlist_reader.instance_label(instance, netlist, types)
        if label.startswith(UNIT_PREFIX):
            for pin in ('Q', 'Q_N'):
                for bit in instance.pins.get(pin, []):
                    registers[netlist.canonical(bit)] = group_of(label)
    if not registers:
        raise IsolationError(f'no flop named {UNIT_PREFIX}* in the netlist')

    # Each net's source registers, or None once anything else feeds it.
    sources = {}

    def origin(bit, depth=0):
        bit = netlist.canonical(bit)
        if bit in sources:
            return sources[bit]
        if bit in registers:
            sources[bit] = {registers[bit]}
            return sources[bit]
        if bit.startswith("1'b"):
            return set()
        driver = netlist.drivers.get(bit)
        sources[bit] = None
        if driver is None or driver[0] != 'cell' or depth > 400:
            return None
        instance = driver[1]
        cell = types[instance.cell]
        if cell.role not in ('logic', 'buffer', 'inverter'):
            return None
        found = set()
        for pin in cell.inputs:
            for source in instance.pins.get(pin, []):
                upstream = origin(source, depth + 1)
                if upstream is None:
                    return None
                found |= upstream
        sources[bit] = found
        return found

    def short(group):
        return group[len(UNIT_PREFIX):].split('.')[0]

    nets = {}
    for bit in registers:
        nets[bit] = short(registers[bit])
    for instance in netlist.instances:
        cell = types[instance.cell]
        if cell.role not in ('logic', 'buffer', 'inverter'):
            continue
        for pin in cell.outputs:
            for bit in instance.pins.get(pin, []):
                found = origin(bit)
                if found:
                    nets[netlist.canonical(bit)] = '+'.join(sorted({short(group) for group in found}))
    return registers, nets


def saif_name(bit, netlist):
    match = re.match(r'^(.*)\[(\d+)\]$', bit)
    if match and match.group(1) in netlist.widths:
        return f'{match.group(1)}\\[{match.group(2)}\\]'
    return bit


# ---------------------------------------------------------------- windows
def windows(binary, work, spoil):
    figures, verdict, _ = netlist_sim.run(binary, ['+test=idle'], os.path.join(work, 'idle.log'))
    if 'idle_start_ns' not in figures or 'idle_end_ns' not in figures:
        raise IsolationError('the idle run printed no window')
    idle = (figures['idle_start_ns'], figures['idle_end_ns'], verdict)

    figures, verdict, _ = netlist_sim.run(binary, ['+test=workload'], os.path.join(work, 'workload.log'))
    if 'workload_start_ns' not in figures or 'first_packet_ns' not in figures:
        raise IsolationError('the workload run printed no start or first packet')
    cycles = BAND_LATENCY_CYCLES + LATENCY_MARGIN_CYCLES
    end = figures['first_packet_ns'] - cycles * netlist_sim.CLOCK_PERIOD_NS
    accumulate = (figures['workload_start_ns'], end, verdict)
    if spoil:
        accumulate = (end, figures['first_packet_ns'], verdict)
    return {'idle': idle, 'accumulate': accumulate}


def main():
    parser = argparse.ArgumentParser(description='Toggles of the search datapath outside a search.')
    parser.add_argument('--netlist', default=None)
    parser.add_argument('--odb', default=os.path.join(RESULTS, '3_place.odb'),
                        help='database whose netlist is simulated when no netlist is given')
    parser.add_argument('--work', default=os.path.join(netlist_sim.ROOT, 'build', 'checks', 'isolation'))
    parser.add_argument('--list', type=int, default=20, help='toggling nets to list per window')
    parser.add_argument('--spoil', action='store_true',
                        help='judge the first search in place of the accumulate phase, to see the check fail')
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.work, exist_ok=True)
        if not arguments.netlist:
            netlist_sim.require([arguments.odb])
            arguments.netlist = netlist_reader.from_database(os.path.abspath(arguments.odb),
                                                             os.path.join(arguments.work, 'database.v'))
        netlist_sim.require([arguments.netlist])
        parsed, types = netlist_reader.load(arguments.netlist)
        registers, nets = search_nets(parsed, types)
        binary = netlist_sim.build(os.path.abspath(arguments.netlist),
                                   os.path.join(netlist_sim.ROOT, 'build', 'checks', 'sim'))
        spans = windows(binary, arguments.work, arguments.spoil)
        counts = {}
        for name, (start, end, _) in spans.items():
            if (end - start) < MINIMUM_WINDOW_CYCLES * netlist_sim.CLOCK_PERIOD_NS:
                raise IsolationError(f'the {name} window {start:.0f} to {end:.0f} ns is too short to judge')
            test = 'idle' if name == 'idle' else 'workload'
            raw = os.path.join(arguments.work, f'{name}_raw.saif')
            plusargs = [f'+test={test}', f'+dump_file={raw}', f'+dump_from_ns={start}', f'+dump_to_ns={end}']
            netlist_sim.run(binary, plusargs, os.path.join(arguments.work, f'{name}_dump.log'))
            saif = netlist_sim.extract_saif(raw, 'power_dump/bench/dut', start, end,
                                            os.path.join(arguments.work, f'{name}.saif'))
            os.remove(raw)
            counts[name] = netlist_sim.toggles(saif)
    except (IsolationError, netlist_reader.NetlistError, netlist_sim.SimulationError, OSError,
            subprocess.TimeoutExpired) as error:
        print(f'ISOLATION FAIL: {error}')
        return 1

    register_groups = sorted(set(registers.values()))
    print(f'netlist {arguments.netlist}')
    print(f'{len(registers)} register outputs in {len(register_groups)} registers of {UNIT_PREFIX[:-1]},'
          f' {len(nets) - len(registers)} nets driven by them alone')
    failures = []
    print()
    print(f'{"window":<12}{"from (ns)":>12}{"to (ns)":>12}{"bench":>7}{"nets":>8}{"found":>8}'
          f'{"toggling":>10}{"toggles":>10}')
    details = {}
    for name, (start, end, verdict) in spans.items():
        found = 0
        moving = []
        for bit, group in nets.items():
            value = counts[name].get(saif_name(bit, parsed))
            if value is None:
                continue
            found += 1
            if value:
                moving.append((value, bit, group))
        total = sum(value for value, _, _ in moving)
        print(f'{name:<12}{start:12.1f}{end:12.1f}{verdict or "none":>7}{len(nets):8d}{found:8d}'
              f'{len(moving):10d}{total:10d}')
        details[name] = moving
        if found < MINIMUM_FOUND * len(nets):
            failures.append(f'{name}: only {found} of {len(nets)} nets have activity in the dump')
        if moving:
            failures.append(f'{name}: {len(moving)} search nets toggle {total} times')
        if verdict != 'PASS':
            failures.append(f'{name}: the bench run did not pass on this netlist ({verdict or "no verdict"})')
    for name, moving in details.items():
        if not moving:
            continue
        print()
        by_group = {}
        for value, _, group in moving:
            by_group[group] = by_group.get(group, 0) + value
        print(f'{name} toggles by source register')
        for group, value in sorted(by_group.items(), key=lambda item: -item[1])[:arguments.list]:
            print(f'  {group:<60}{value:10d}')
        print(f'{name} toggling nets')
        for value, bit, group in sorted(moving, reverse=True)[:arguments.list]:
            print(f'  {bit:<60}{value:10d}')
    print()
    for failure in failures:
        print(f'ISOLATION FAIL: {failure}')
    if failures:
        return 1
    print('ISOLATION PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
