# ============================================================================
# xcheck.py  Four-state simulation of control outputs after reset
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_reader  # noqa: E402
import netlist_sim  # noqa: E402

KIT_VERILOG = os.path.join(netlist_sim.KIT, 'sg13g2_stdcell', 'verilog')
Q_DELAY_NS = 0.1
RESULTS = os.path.join(netlist_sim.ROOT, 'build', 'flow', 'results', 'ihp-sg13g2', 'tbs', 'base')
KNOWN_LINE = re.compile(r'^(XCHECK |.*\$finish called|VCD info)')


class XcheckError(Exception):
    pass


def delayed_kit_models(types, output):
    """The kit models, with every flop behind a wrapper that delays Q.

    Icarus lets a flop behind a gated or buffered clock see data that
    changed on the same edge. A small delay on Q keeps that data until
    every clock has risen."""
    with open(os.path.join(KIT_VERILOG, 'sg13g2_stdcell.v')) as handle:
        text = handle.read()
    flops = sorted(name for name, cell in types.items() if cell.role == 'flop')
    wrappers = ['`timescale 1ns / 10ps', '']
    for name in flops:
        text, count = re.subn(rf'^module {name}\s*\(', f'module {name}__kit (', text, flags=re.M)
        if count != 1:
            raise XcheckError(f'the kit models hold {count} modules named {name}')
        cell = types[name]
        ports = sorted(cell.outputs) + sorted(cell.inputs)
        wrappers.append(f'module {name} ({", ".join(ports)});')
        for pin in sorted(cell.outputs):
            wrappers.append(f'  output {pin};')
            wrappers.append(f'  wire   {pin}_kit;')
            wrappers.append(f'  assign #{Q_DELAY_NS} {pin} = {pin}_kit;')
        for pin in sorted(cell.inputs):
            wrappers.append(f'  input  {pin};')
        connections = [f'.{pin}({pin}_kit)' for pin in sorted(cell.outputs)]
        connections += [f'.{pin}({pin})' for pin in sorted(cell.inputs)]
        wrappers.append(f'  {name}__kit kit_cell ({", ".join(connections)});')
        wrappers.append('endmodule')
        wrappers.append('')
    with open(output, 'w') as handle:
        handle.write(text + '\n' + '\n'.join(wrappers))
    return output


def spoil(path, output):
    """A copy of the netlist whose dl_valid register never resets."""
    parsed, types = netlist_reader.load(path)
    target = parsed.canonical('dl_valid')
    driver = parsed.drivers.get(target)
    while driver and driver[0] == 'cell' and types[driver[1].cell].role in ('buffer', 'inverter'):
        (pin,) = types[driver[1].cell].inputs
        driver = parsed.drivers.get(parsed.canonical(driver[1].pins[pin][0]))
    if not driver or driver[0] != 'cell' or 'RESET_B' not in driver[1].pins:
        raise XcheckError('no resettable register drives dl_valid')
    name = driver[1].name
    with open(path) as handle:
        text = handle.read()
    escaped = re.escape(name if re.match(r'^[A-Za-z_][A-Za-z0-9_$]*$', name) else f'\\{name}')
    pattern = re.compile(rf'({escaped}\s*\((?:[^;]*?))\.RESET_B\s*\(\s*[^()]*?\s*\)', re.S)
    text, count = pattern.subn(r"\1.RESET_B(1'b1)", text, count=1)
    if count != 1:
        raise XcheckError(f'could not tie the reset of {name}')
    with open(output, 'w') as handle:
        handle.write(text)
    print(f'spoiled: the reset of {name} (dl_valid) is tied high')
    return output


def main():
    parser = argparse.ArgumentParser(description='Control outputs after reset in a four-state simulation.')
    parser.add_argument('--netlist', default=os.path.join(RESULTS, '1_2_yosys.v'))
    parser.add_argument('--work', default=os.path.join(netlist_sim.ROOT, 'build', 'checks', 'xcheck'))
    parser.add_argument('--spoil', action='store_true', help='tie the reset of the dl_valid register high')
    arguments = parser.parse_args()

    try:
        netlist_sim.require([arguments.netlist])
        os.makedirs(arguments.work, exist_ok=True)
        types = netlist_reader.cell_types()
        netlist = os.path.abspath(arguments.netlist)
        if arguments.spoil:
            netlist = spoil(netlist, os.path.join(arguments.work, 'spoiled.v'))
        models = delayed_kit_models(types, os.path.join(arguments.work, 'kit_cells.v'))
        sources = [models, os.path.join(KIT_VERILOG, 'sg13g2_udp.v')] + netlist_sim.SRAM_MODELS
        sources += [netlist, os.path.join(netlist_sim.HERE, 'xcheck_tb.sv')]
        netlist_sim.require(sources)
        image = os.path.join(arguments.work, 'xcheck.vvp')
        compiled = subprocess.run(['iverilog', '-g2012', '-DFUNCTIONAL', '-s', 'xcheck_tb', '-o', image] + sources,
                                  capture_output=True, text=True, timeout=netlist_sim.BUILD_SECONDS)
        with open(os.path.join(arguments.work, 'compile.log'), 'w') as handle:
            handle.write(compiled.stdout + compiled.stderr)
        if compiled.returncode != 0:
            raise XcheckError(f'iverilog failed, see {arguments.work}/compile.log')
        run = subprocess.run(['vvp', '-n', image], capture_output=True, text=True,
                             timeout=netlist_sim.RUN_SECONDS)
        with open(os.path.join(arguments.work, 'run.log'), 'w') as handle:
            handle.write(run.stdout + run.stderr)
        if run.returncode != 0:
            raise XcheckError(f'vvp exited with {run.returncode}')
    except (XcheckError, netlist_reader.NetlistError, netlist_sim.SimulationError, OSError,
            subprocess.TimeoutExpired) as error:
        print(f'XCHECK FAIL: {error}')
        return 1

    summary = None
    problems = []
    for line in (run.stdout + run.stderr).splitlines():
        if not line.strip():
            continue
        if not KNOWN_LINE.match(line):
            problems.append(f'unparsed line {line!r}')
            continue
        match = re.match(r'^XCHECK DONE unknowns (\d+) packets (\d+) status (\d+)$', line)
        if match:
            summary = [int(value) for value in match.groups()]
        elif line.startswith('XCHECK unknown'):
            print(line)
        elif line.startswith('XCHECK stall') or line.startswith('XCHECK TIMEOUT'):
            problems.append(line)
    print(f'netlist {arguments.netlist}')
    if summary is None:
        problems.append('the simulation did not finish')
    else:
        unknowns, packets, status_packets = summary
        print(f'unknown control outputs {unknowns}, packets {packets}, status packets {status_packets}')
        if unknowns:
            problems.append(f'{unknowns} unknown control outputs after reset')
        if status_packets == 0:
            problems.append('no status packet reached dl_data, so its check did not run')
    for problem in problems:
        print(f'XCHECK FAIL: {problem}')
    if problems:
        return 1
    print('XCHECK PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
