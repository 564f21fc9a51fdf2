# ============================================================================
# command_latency.py  Edges from an ordered command's last word to its effect
# ============================================================================

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim  # noqa: E402

# Interface Specification, section 5.4: the mark at the sixth edge of clk
# after the accepting edge of cmd_clk, or the seventh where a synchronizer
# resolves late, and the effect at the edge after the mark.
MARK_EDGES = (6, 7)
EFFECT_MAX = 8
MINIMUM_SAMPLES = 60


class LatencyError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description='Mark and effect edges of APPLY commands at spread phases.')
    parser.add_argument('--work', default=os.path.join(netlist_sim.ROOT, 'build', 'checks', 'command_latency'))
    parser.add_argument('--effect-max', type=int, default=EFFECT_MAX,
                        help='latest effect edge allowed; a lower value shows the check fail')
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.work, exist_ok=True)
        models = netlist_sim.write_cell_models(arguments.work)
        design = netlist_sim.design()
        sources = ([models] + netlist_sim.SRAM_MODELS
                   + [os.path.join(netlist_sim.ROOT, name) for name in design['files']]
                   + [os.path.join(netlist_sim.HERE, 'command_latency_tb.sv')])
        netlist_sim.require(sources)
        directory = os.path.join(arguments.work, 'obj')
        command = ['verilator', '--binary', '--timing', '--timescale', '1ns/1ps', '-DFUNCTIONAL',
                   '-Wno-fatal', '-Wno-lint', '-Wno-style', '--top-module', 'command_latency_tb',
                   '-j', str(netlist_sim.THREADS), '--Mdir', directory]
        log = os.path.join(arguments.work, 'build.log')
        with open(log, 'w') as handle:
            built = subprocess.run(command + sources, stdout=handle, stderr=subprocess.STDOUT,
                                   timeout=netlist_sim.BUILD_SECONDS)
        binary = os.path.join(directory, 'Vcommand_latency_tb')
        if built.returncode != 0 or not os.path.isfile(binary):
            raise LatencyError(f'verilator failed, see {log}')
        run_log = os.path.join(arguments.work, 'run.log')
        with open(run_log, 'w') as handle:
            ran = subprocess.run([binary], stdout=handle, stderr=subprocess.STDOUT,
                                 timeout=netlist_sim.RUN_SECONDS)
        if ran.returncode != 0:
            raise LatencyError(f'the probe exited with {ran.returncode}, see {run_log}')

        marks, effects, samples = [], [], None
        with open(run_log) as handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0] not in ('MARK', 'EFFECT', 'SAMPLES'):
                    continue
                if len(fields) != 2 or not fields[1].isdigit():
                    raise LatencyError(f'unparsed line in {run_log}: {line.strip()!r}')
                value = int(fields[1])
                if fields[0] == 'MARK':
                    marks.append(value)
                elif fields[0] == 'EFFECT':
                    effects.append(value)
                else:
                    samples = value
        if samples is None:
            raise LatencyError(f'{run_log} has no SAMPLES line')
        if samples < MINIMUM_SAMPLES or len(marks) != samples or len(effects) != samples:
            raise LatencyError(f'{samples} commands, {len(marks)} marks and {len(effects)} effects,'
                               f' at least {MINIMUM_SAMPLES} of each expected')

        print(f'FIGURE command_mark_edges_min {min(marks)}')
        print(f'FIGURE command_mark_edges_max {max(marks)}')
        print(f'FIGURE command_effect_edges_max {max(effects)}')
        late = [value for value in marks if value not in MARK_EDGES]
        if late:
            raise LatencyError(f'{len(late)} marks outside edges {MARK_EDGES[0]} to {MARK_EDGES[1]}')
        if max(effects) > arguments.effect_max:
            raise LatencyError(f'effect at edge {max(effects)}, later than edge {arguments.effect_max}')
        print(f'LATENCY PASS: {samples} APPLY commands, marks at edges {min(marks)} to {max(marks)},'
              f' effect by edge {max(effects)}')
        return 0
    except (LatencyError, netlist_sim.SimulationError, subprocess.TimeoutExpired) as error:
        print(f'LATENCY FAIL: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
