# ============================================================================
# scan_shift.py  Shift simulation through every stitched scan chain
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim  # noqa: E402

CHAINS = 8
SHIFT_PERIOD_NS = 40.0
MARGIN = 96
SEED = 11
RESULTS = os.path.join(netlist_sim.ROOT, 'build', 'flow', 'results', 'ihp-sg13g2', 'tbs', 'base')


class ScanError(Exception):
    pass


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                raise ScanError(f'{path}:{number}: unparsed line {line.strip()!r}')
            # The database escapes brackets and dots, and the netlist does not.
            name = re.sub(r'\\(.)', r'\1', fields[1])
            chains.setdefault(int(fields[0]), []).append(name)
    if sorted(chains) != list(range(CHAINS)):
        raise ScanError(f'{path} records chains {sorted(chains)}, not 0 to {CHAINS - 1}')
    return chains


def escaped(name):
    return name if re.match(r'^[A-Za-z_][A-Za-z0-9_$]*$', name) else f'\\{name} '


def bench(chains, patterns, length):
    passes = len(patterns)
    lines = [
        '`timescale 1ns / 1ps',
        '',
        'module scan_shift_tb;',
        "  logic         clk = 1'b0;",
        "  logic         cmd_clk = 1'b0;",
        "  logic [7:0]   scan_in = '0;",
        '  logic [7:0]   scan_out;',
        '  logic [5:0]   ev_ready;',
        '  logic         dl_valid;',
        '  logic [63:0]  dl_data;',
        '  logic         cmd_ready;',
        f'  logic [{length - 1}:0] pattern [{passes}][{CHAINS}];',
        '',
        '  tbs dut (',
        "    .clk (clk), .rst_n (1'b1), .cmd_clk (cmd_clk), .cmd_rst_n (1'b1),",
        "    .ev_valid (6'd0), .ev_ready (ev_ready), .ev_data (192'd0),",
        "    .dl_valid (dl_valid), .dl_ready (1'b0), .dl_data (dl_data),",
        "    .cmd_valid (1'b0), .cmd_ready (cmd_ready), .cmd_data (32'd0),",
        "    .scan_en (1'b1), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)",
        '  );',
        '',
        '  task automatic show_chains(int load);',
    ]
    for chain in range(CHAINS):
        bits = ', '.join(f'dut.{escaped(name)}.IQ' for name in chains[chain])
        lines.append(f'    $display("Q %0d {chain} %b", load, {{{bits}}});')
    lines += ['  endtask', '', '  initial begin']
    for load in range(passes):
        for chain in range(CHAINS):
            value = int(''.join(str(bit) for bit in reversed(patterns[load][chain])), 2)
            lines.append(f"    pattern[{load}][{chain}] = {length}'h{value:x};")
    half = SHIFT_PERIOD_NS / 2
    lines += [
        f'    #{half};',
        f'    for (int load = 0; load < {passes}; load++) begin',
        f'      for (int t = 0; t < {length}; t++) begin',
        f'        for (int c = 0; c < {CHAINS}; c++) scan_in[c] = pattern[load][c][t];',
        f"        #{half} clk = 1'b1; cmd_clk = 1'b1;",
        f"        #{half} clk = 1'b0; cmd_clk = 1'b0;",
        '        $display("S %0d %0d %b", load, t, scan_out);',
        '      end',
        '      show_chains(load);',
        '    end',
        '    $display("DONE");',
        '    $finish;',
        '  end',
        'endmodule',
    ]
    return '\n'.join(lines) + '\n'


def loads(chains, length, generator):
    """A random load, then one load per bit of each register's position."""
    width = max(len(chain) for chain in chains.values()).bit_length()
    patterns = [{chain: [generator.randint(0, 1) for _ in range(length)] for chain in range(CHAINS)}]
    for bit in range(width):
        patterns.append({chain: [((length - 1 - t) >> bit) & 1 for t in range(length)] for chain in range(CHAINS)})
    return patterns


def measured_length(pattern, outputs):
    count = len(pattern)
    for delay in range(count - MARGIN // 2):
        if all(outputs[t] == pattern[t - delay] for t in range(delay, count)):
            return delay + 1
    return None


def main():
    parser = argparse.ArgumentParser(description='Shift a pattern through every scan chain.')
    parser.add_argument('--netlist', default=os.path.join(RESULTS, '6_final.v'))
    parser.add_argument('--chains', default=os.path.join(RESULTS, 'scan_chains.txt'))
    parser.add_argument('--work', default=os.path.join(netlist_sim.ROOT, 'build', 'checks', 'scan_shift'))
    arguments = parser.parse_args()

    try:
        netlist_sim.require([arguments.netlist, arguments.chains])
        chains = read_chains(arguments.chains)
        longest = max(len(chain) for chain in chains.values())
        length = longest + MARGIN
        patterns = loads(chains, length, random.Random(SEED))
        os.makedirs(arguments.work, exist_ok=True)
        testbench = os.path.join(arguments.work, 'scan_shift_tb.sv')
        with open(testbench, 'w') as handle:
            handle.write(bench(chains, patterns, length))

        models = netlist_sim.write_cell_models(arguments.work)
        sources = [models] + netlist_sim.SRAM_MODELS + [os.path.abspath(arguments.netlist), testbench]
        directory = os.path.join(arguments.work, 'obj')
        command = ['verilator', '--binary', '--timing', '--timescale', '1ns/1ps', '-DFUNCTIONAL',
                   '-Wno-fatal', '-Wno-lint', '-Wno-style', '--top-module', 'scan_shift_tb',
                   '-j', str(netlist_sim.THREADS), '--Mdir', directory] + sources
        log = os.path.join(arguments.work, 'build.log')
        with open(log, 'w') as handle:
            built = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                   timeout=netlist_sim.BUILD_SECONDS)
        if built.returncode != 0:
            raise ScanError(f'verilator failed, see {log}')
        run = subprocess.run([os.path.join(directory, 'Vscan_shift_tb')], capture_output=True, text=True,
                             timeout=netlist_sim.RUN_SECONDS)
        with open(os.path.join(arguments.work, 'shift.log'), 'w') as handle:
            handle.write(run.stdout + run.stderr)
        if run.returncode != 0:
            raise ScanError(f'the shift simulation exited with {run.returncode}')
    except (ScanError, netlist_sim.SimulationError, OSError, subprocess.TimeoutExpired) as error:
        print(f'SCAN FAIL: {error}')
        return 1

    outputs = {chain: [] for chain in range(CHAINS)}
    held = {}
    done = False
    for line in run.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ['S'] and len(fields) == 4 and len(fields[3]) == CHAINS:
            if fields[1] == '0':
                for chain in range(CHAINS):
                    outputs[chain].append(fields[3][CHAINS - 1 - chain])
        elif fields[:1] == ['Q'] and len(fields) == 4:
            held[(int(fields[1]), int(fields[2]))] = fields[3]
        elif fields == ['DONE']:
            done = True
        elif line.strip() and not line.startswith('- '):
            print(f'SCAN FAIL: unparsed simulator line {line!r}')
            return 1
    if not done or any(len(outputs[chain]) != length for chain in range(CHAINS)):
        print('SCAN FAIL: the shift simulation did not finish')
        return 1

    # After a load of n cycles, position p holds the bit shifted in at n - 1 - p.
    misplaced = {chain: [] for chain in range(CHAINS)}
    for chain in range(CHAINS):
        for position in range(len(chains[chain])):
            for load, pattern in enumerate(patterns):
                values = held.get((load, chain), '')
                if len(values) != len(chains[chain]):
                    print(f'SCAN FAIL: no register values for chain {chain} after load {load}')
                    return 1
                if values[position] != str(pattern[chain][length - 1 - position]):
                    misplaced[chain].append(position)
                    break

    failures = 0
    print(f'netlist {arguments.netlist}')
    print(f'chains  {arguments.chains}')
    print(f'{len(patterns)} loads of {length} shift cycles at {SHIFT_PERIOD_NS:.0f} ns, scan_en and test_mode high')
    print()
    print(f'{"chain":<7}{"recorded":>10}{"measured":>10}{"misplaced":>11}  verdict')
    for chain in range(CHAINS):
        pattern = patterns[0][chain]
        seen = [int(bit) if bit in '01' else None for bit in outputs[chain]]
        measured = measured_length(pattern, seen)
        recorded = len(chains[chain])
        wrong = misplaced[chain]
        ok = measured == recorded and not wrong
        failures += not ok
        shown = 'none' if measured is None else str(measured)
        print(f'{chain:<7}{recorded:10d}{shown:>10}{len(wrong):11d}  {"pass" if ok else "FAIL"}')
        for position in wrong[:5]:
            print(f'        position {position}: {chains[chain][position]} does not hold its bit')
    print()
    if failures:
        print(f'SCAN FAIL: {failures} of {CHAINS} chains differ from the stitching record')
        return 1
    print(f'SCAN PASS: {sum(len(chain) for chain in chains.values())} registers in {CHAINS} chains')
    return 0


if __name__ == '__main__':
    sys.exit(main())
