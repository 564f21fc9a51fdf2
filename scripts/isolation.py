# ============================================================================
# isolation.py  Search datapath and branch clocks still outside work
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

# Clock gates fed by the root clock, by the key that --spoil-gate takes
BRANCH_GATES = {f'lane{lane}': (f'lane {lane}', f'lane_fifo[{lane}].u_fifo.u_branch_gate.u_cell')
                for lane in range(6)}
BRANCH_GATES.update({
    'order':      ('the order marks',      'u_order.u_branch_gate.u_cell'),
    'merge':      ('the merge',            'u_merge.u_branch_gate.u_cell'),
    'window':     ('the window',           'u_window.u_branch_gate.u_cell'),
    'bank0':      ('histogram bank 0',     'u_hist.bank_path[0].u_bank_gate.u_cell'),
    'bank1':      ('histogram bank 1',     'u_hist.bank_path[1].u_bank_gate.u_cell'),
    'event_buf':  ('the event buffer',     'u_event_buf.u_branch_gate.u_cell'),
    'search':     ('the search',           'u_search.u_branch_gate.u_cell'),
    'band':       ('the band unit',        'u_band.u_branch_gate.u_cell'),
    'replay':     ('the replay',           'u_replay.u_branch_gate.u_cell'),
    'downlink':   ('the downlink',         'u_downlink.u_branch_gate.u_cell'),
    'cmd_decode': ('the command decoder',  'u_cmd_decode.u_branch_gate.u_cell'),
    'config':     ('the configuration',    'u_config.u_branch_gate.u_cell'),
    'frame_ctrl': ('the frame control',    'u_frame_ctrl.u_branch_gate.u_cell'),
})
BRANCH_GATE_NAME = re.compile(r'\.u_(branch|bank)_gate\.u_cell$')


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


# ---------------------------------------------------------------- branch clock gates
def clock_root(bit, netlist, types):
    """Port that drives a clock net through buffers and inverters alone."""
    for _ in range(200):
        driver = netlist.drivers.get(netlist.canonical(bit))
        if driver is None:
            return None
        if driver[0] == 'port':
            return driver[1]
        instance = driver[1]
        if types[instance.cell].role not in ('buffer', 'inverter'):
            return None
        (pin,) = types[instance.cell].inputs
        bit = instance.pins[pin][0]
    return None


def branch_gates(netlist, types):
    """Every branch clock gate by key, with its gated clock net and root."""
    instances = {instance.name: instance for instance in netlist.instances}
    expected = {name for _, name in BRANCH_GATES.values()}
    extra = sorted(name for name, instance in instances.items()
                   if BRANCH_GATE_NAME.search(name) and name not in expected)
    if extra:
        raise IsolationError(f'branch clock gates not in the expected list: {", ".join(extra[:6])}')
    gates = {}
    for key, (label, name) in BRANCH_GATES.items():
        instance = instances.get(name)
        if instance is None:
            continue
        if instance.cell not in netlist_reader.CLOCK_GATE_CELLS:
            raise IsolationError(f'{name} is a {instance.cell}, not a clock gate')
        root = clock_root(instance.pins['CLK'][0], netlist, types)
        if root is None:
            raise IsolationError(f'the clock of {name} does not come from a port through buffers alone')
        gates[key] = (label, name, instance.pins['GCLK'][0], root)
    if len(gates) != len(BRANCH_GATES):
        missing = [name for key, (_, name) in BRANCH_GATES.items() if key not in gates]
        raise IsolationError(f'{len(gates)} of {len(BRANCH_GATES)} branch clock gates found,'
                             f' missing {", ".join(missing[:6])}')
    return gates


def leaf_clocks(netlist, gates):
    branch = {name for _, name, _, _ in gates.values()}
    return [instance.pins['GCLK'][0] for instance in netlist.instances
            if instance.cell in netlist_reader.CLOCK_GATE_CELLS and instance.name not in branch]


def activity(counts, bit, netlist):
    for name in (bit, netlist.canonical(bit)):
        value = counts.get(saif_name(name, netlist))
        if value is not None:
            return value
    return None


def spoil_gate(path, instance, output):
    """A copy of the netlist with the test pin of one clock gate tied high."""
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(r'(\\%s\s+\()(.*?)(\);)' % re.escape(instance), re.S)
    match = pattern.search(text)
    if match is None:
        raise IsolationError(f'{path} holds no instance {instance}')
    pins, count = re.subn(r'\.SCE\(\s*[^)]*?\s*\)', ".SCE(1'b1)", match.group(2))
    if count != 1:
        raise IsolationError(f'{instance} has {count} SCE pins')
    with open(output, 'w') as handle:
        handle.write(text[:match.start(2)] + pins + text[match.end(2):])
    return output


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
    parser = argparse.ArgumentParser(description='Toggles of the search datapath outside a search'
                                                 ' and of the branch clocks at idle.')
    parser.add_argument('--netlist', default=None)
    parser.add_argument('--odb', default=os.path.join(RESULTS, '3_place.odb'),
                        help='database whose netlist is simulated when no netlist is given')
    parser.add_argument('--work', default=os.path.join(netlist_sim.ROOT, 'build', 'checks', 'isolation'))
    parser.add_argument('--sim-work', default=None,
                        help='folder of the simulation binary, build/checks/sim unless a gate is spoiled')
    parser.add_argument('--list', type=int, default=20, help='toggling nets to list per window')
    parser.add_argument('--spoil', action='store_true',
                        help='judge the first search in place of the accumulate phase, to see the check fail')
    parser.add_argument('--spoil-gate', choices=sorted(BRANCH_GATES),
                        help='simulate a copy of the netlist with SCE of this branch clock gate tied to 1')
    arguments = parser.parse_args()
    if not arguments.sim_work:
        arguments.sim_work = (os.path.join(arguments.work, 'sim') if arguments.spoil_gate else
                              os.path.join(netlist_sim.ROOT, 'build', 'checks', 'sim'))

    try:
        os.makedirs(arguments.work, exist_ok=True)
        if not arguments.netlist:
            netlist_sim.require([arguments.odb])
            arguments.netlist = netlist_reader.from_database(os.path.abspath(arguments.odb),
                                                             os.path.join(arguments.work, 'database.v'))
        netlist_sim.require([arguments.netlist])
        if arguments.spoil_gate:
            instance = BRANCH_GATES[arguments.spoil_gate][1]
            arguments.netlist = spoil_gate(arguments.netlist, instance,
                                           os.path.join(arguments.work, 'spoiled.v'))
            print(f'spoiled: SCE of {instance} tied to 1\'b1 in {arguments.netlist}')
        parsed, types = netlist_reader.load(arguments.netlist)
        registers, nets = search_nets(parsed, types)
        gates = branch_gates(parsed, types)
        leaves = leaf_clocks(parsed, gates)
        binary = netlist_sim.build(os.path.abspath(arguments.netlist), os.path.abspath(arguments.sim_work))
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

    # branch clocks at idle
    print()
    print(f'branch clock gates in the idle window: {len(gates)} of {len(BRANCH_GATES)} found')
    print(f'{"gate":<42}{"gated clock":<58}{"root":>6}{"toggles":>10}')
    for key, (label, name, clock, root) in gates.items():
        value = activity(counts['idle'], clock, parsed)
        print(f'{name:<42}{clock:<58}{root:>6}{"none" if value is None else value:>10}')
        if value is None:
            failures.append(f'idle: branch clock of {label} ({clock}) has no activity in the dump')
        elif value:
            failures.append(f'idle: branch clock of {label} ({name}) toggles {value} times')
    leaf_counts = [activity(counts['idle'], clock, parsed) for clock in leaves]
    print(f'{len(leaves)} leaf clock gates, not judged: {sum(1 for value in leaf_counts if value)} toggle'
          f' in the idle window, {sum(1 for value in leaf_counts if value is None)} not in the dump')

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
