# ============================================================================
# gate_compare.py  Cell models on a netlist, against the RTL
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import netlist_sim  # noqa: E402

RESULTS = os.path.join(netlist_sim.ROOT, 'build', 'flow', 'results', 'ihp-sg13g2', 'tbs', 'base')
MINIMUM_PACKETS = 20


class CompareError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description='Netlist with the generated cell models against the RTL.')
    parser.add_argument('--netlist', default=os.path.join(RESULTS, '1_2_yosys.v'))
    parser.add_argument('--work', default=os.path.join(netlist_sim.ROOT, 'build', 'checks', 'gate_compare'))
    parser.add_argument('--spoil', metavar='CELL', help='invert the first output of CELL in the models')
    arguments = parser.parse_args()

    try:
        netlist_sim.require([arguments.netlist])
        os.makedirs(arguments.work, exist_ok=True)
        models = os.path.join(arguments.work, 'cells.v')
        cell_models.generate(cell_models.DEFAULT_LIBERTY, models, arguments.spoil)

        # The netlist's top is renamed, so that both designs build together.
        with open(arguments.netlist) as handle:
            text = handle.read()
        text, count = re.subn(r'^(\s*module\s+)tbs(\s*\()', r'\1tbs_gates\2', text, flags=re.M)
        if count != 1:
            raise CompareError(f'{arguments.netlist} holds {count} modules named tbs')
        renamed = os.path.join(arguments.work, 'tbs_gates.v')
        with open(renamed, 'w') as handle:
            handle.write(text)

        rtl = [os.path.join(netlist_sim.ROOT, name) for name in netlist_sim.design()['files']]
        sources = [models] + netlist_sim.SRAM_MODELS + rtl + [renamed, os.path.join(netlist_sim.HERE,
                                                                                  'gate_compare_tb.sv')]
        netlist_sim.require(sources)
        directory = os.path.join(arguments.work, 'obj')
        command = ['verilator', '--binary', '--timing', '--timescale', '1ns/1ps', '-DFUNCTIONAL',
                   '-Wno-fatal', '-Wno-lint', '-Wno-style', '--top-module', 'gate_compare_tb',
                   '-j', str(netlist_sim.THREADS), '--Mdir', directory] + sources
        log = os.path.join(arguments.work, 'build.log')
        with open(log, 'w') as handle:
            built = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                   timeout=netlist_sim.BUILD_SECONDS)
        if built.returncode != 0:
            raise CompareError(f'verilator failed, see {log}')
        run = subprocess.run([os.path.join(directory, 'Vgate_compare_tb')], capture_output=True, text=True,
                             timeout=netlist_sim.RUN_SECONDS)
        with open(os.path.join(arguments.work, 'run.log'), 'w') as handle:
            handle.write(run.stdout + run.stderr)
        if run.returncode != 0:
            raise CompareError(f'the comparison exited with {run.returncode}')
    except (CompareError, cell_models.ModelError, netlist_sim.SimulationError, OSError,
            subprocess.TimeoutExpired) as error:
        print(f'COMPARE FAIL: {error}')
        return 1

    summary = None
    problems = []
    for line in run.stdout.splitlines():
        match = re.match(r'^COMPARE DONE cycles (\d+) accepted (\d+) packets (\d+) commands (\d+) mismatches (\d+)$',
                         line)
        if match:
            summary = [int(value) for value in match.groups()]
        elif line.startswith('COMPARE mismatch'):
            print(line)
        elif line.strip() and not line.startswith('- '):
            problems.append(f'unparsed simulator line {line!r}')
    print(f'netlist {arguments.netlist}')
    if summary is None:
        problems.append('the comparison did not finish')
    else:
        cycles, accepted, packets, commands, mismatches = summary
        print(f'{cycles} cycles, {accepted} events, {packets} packets, {commands} command words,'
              f' {mismatches} mismatches')
        if mismatches:
            problems.append(f'{mismatches} output differences between the RTL and the netlist')
        if packets < MINIMUM_PACKETS:
            problems.append(f'only {packets} packets left the design, too few to judge dl_data')
    for problem in problems:
        print(f'COMPARE FAIL: {problem}')
    if problems:
        return 1
    print('COMPARE PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
