# ============================================================================
# power.py  Idle, partial and full-load power against the targets
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_reader  # noqa: E402
import netlist_sim  # noqa: E402

RUNS = [('idle', 'idle'), ('partial', 'partial'), ('workload', 'full')]
IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.40
IDLE_BUDGET = 0.10
MINIMUM_ANNOTATION = 0.95
STANDARD_CELL_GROUPS = ('Sequential', 'Combinational', 'Clock')
ALL_GROUPS = STANDARD_CELL_GROUPS + ('Macro', 'Pad')
CLOCKS = ('clk', 'cmd_clk')
OPENROAD_SECONDS = 1800
TABLE_COLUMNS = ('load', 'test', 'verdict', 'start_ns', 'end_ns', 'clk_mhz', 'cmd_clk_mhz', 'annotated_pct',
                 'corner', 'voltage_v', 'temperature_c', 'parasitics', 'libraries',
                 'group', 'internal_mw', 'switching_mw', 'leakage_mw', 'total_mw')


class PowerError(Exception):
    pass


# ---------------------------------------------------------------- activity
def activities(netlist, work, simulation):
    binary = netlist_sim.build(netlist, simulation)
    results = {}
    for test, label in RUNS:
        figures, verdict, _ = netlist_sim.run(binary, [f'+test={test}'], os.path.join(work, f'{test}.log'))
        start = figures.get(f'{test}_start_ns')
        end = figures.get(f'{test}_end_ns')
        if start is None or end is None or end <= start:
            raise PowerError(f'run {test} printed no window ({test}_start_ns, {test}_end_ns)')
        raw = os.path.join(work, f'{test}_raw.saif')
        plusargs = [f'+test={test}', f'+dump_file={raw}', f'+dump_from_ns={start}', f'+dump_to_ns={end}']
        dumped, _, _ = netlist_sim.run(binary, plusargs, os.path.join(work, f'{test}_dump.log'))
        if 'START' not in dumped or 'END' not in dumped or not os.path.isfile(raw):
            raise PowerError(f'run {test} wrote no activity over its window')
        saif = netlist_sim.extract_saif(raw, 'power_dump/bench/dut', start, end,
                                        os.path.join(work, f'{test}.saif'))
        os.remove(raw)
        results[label] = {'test': test, 'saif': saif, 'verdict': verdict, 'start': start, 'end': end}
    return results


# ---------------------------------------------------------------- report_power
def power_reports(odb, sdc, spef, runs, work):
    environment = dict(os.environ)
    environment['POWER_ODB'] = odb
    environment['POWER_SDC'] = sdc
    environment['POWER_SPEF'] = spef or ''
    environment['POWER_SAIFS'] = ' '.join(f'{label} {runs[label]["saif"]}' for _, label in RUNS)
    log = os.path.join(work, 'report_power.log')
    script = os.path.join(netlist_sim.HERE, 'power.tcl')
    command = ['openroad', '-no_init', '-no_splash', '-threads', str(netlist_sim.THREADS), '-exit', script]
    with open(log, 'w') as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                timeout=OPENROAD_SECONDS)
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0:
        raise PowerError(f'openroad exited with {result.returncode}, see {log}')
    return parse_reports(lines, log)


def section(lines, kind, run, log):
    try:
        first = lines.index(f'{kind} {run} begin')
        last = lines.index(f'{kind} {run} end')
    except ValueError:
        raise PowerError(f'{log} has no {kind.lower()} section for {run}')
    return lines[first + 1:last]


def parse_reports(lines, log):
    parasitics = next((line.split(' ', 1)[1] for line in lines if line.startswith('PARASITICS ')), None)
    if parasitics is None:
        raise PowerError(f'{log} does not say which parasitics were used')
    libraries = [line.split(' ', 1)[1] for line in lines if line.startswith('LIBERTY ')]
    if not libraries:
        raise PowerError(f'{log} does not say which Liberty files were read')
    reports = {'parasitics': parasitics, 'libraries': libraries}
    number = r'(-?[0-9.]+(?:e[-+]?[0-9]+)?)'
    for _, label in RUNS:
        counts = {}
        for line in section(lines, 'ANNOTATION', label, log):
            match = re.match(r'^(\w+)\s+(\d+)$', line.strip())
            if match:
                counts[match.group(1)] = int(match.group(2))
            elif line.strip() and not line.startswith('Annotated'):
                raise PowerError(f'unparsed annotation line in {log}: {line!r}')
        if 'saif' not in counts or 'unannotated' not in counts:
            raise PowerError(f'no annotation counts for {label} in {log}')
        groups = {}
        for line in section(lines, 'REPORT', label, log):
            match = re.match(rf'^(\w+)\s+{number}\s+{number}\s+{number}\s+{number}\s+[0-9.]+%$', line.strip())
            if match and match.group(1) in ALL_GROUPS + ('Total',):
                groups[match.group(1)] = [float(match.group(index)) for index in range(2, 6)]
        missing = [name for name in ALL_GROUPS + ('Total',) if name not in groups]
        if missing:
            raise PowerError(f'report_power for {label} lacks the groups {", ".join(missing)} in {log}')
        reports[label] = {'annotated': counts['saif'], 'unannotated': counts['unannotated'], 'groups': groups}
    return reports


# ---------------------------------------------------------------- conditions
def nominal_conditions(libraries):
    cells = [path for path in libraries if os.path.basename(path).startswith('sg13g2_stdcell_')]
    if len(cells) != 1:
        raise PowerError(f'report_power read {len(cells)} standard-cell libraries, not one')
    with open(cells[0]) as handle:
        head = handle.read(20000)
    values = []
    for key in ('nom_voltage', 'nom_temperature'):
        match = re.search(rf'\b{key}\s*:\s*(-?[0-9.]+)', head)
        if not match:
            raise PowerError(f'{cells[0]} gives no {key}')
        values.append(float(match.group(1)))
    corner = os.path.basename(cells[0])[len('sg13g2_stdcell_'):].rsplit('.', 1)[0]
    return corner, values[0], values[1]


# The clock rates come from the activity itself, so they are those that the
# power was computed with.
def clock_rates(saif):
    with open(saif) as handle:
        head = handle.read(2000)
    scale = re.search(r'\(TIMESCALE\s+(\d+)\s*(ps|ns|fs)\)', head)
    duration = re.search(r'\(DURATION\s+(\d+)\)', head)
    if not scale or not duration:
        raise PowerError(f'{saif} has no TIMESCALE or DURATION')
    seconds = int(duration.group(1)) * int(scale.group(1)) * {'fs': 1e-15, 'ps': 1e-12, 'ns': 1e-9}[scale.group(2)]
    counts = netlist_sim.toggles(saif)
    rates = {}
    for clock in CLOCKS:
        if not counts.get(clock) or seconds <= 0:
            raise PowerError(f'{saif} has no toggles on {clock}')
        rates[clock] = counts[clock] / 2 / seconds / 1e6
    return rates


# ---------------------------------------------------------------- table
def write_table(path, runs, reports, conditions, rates):
    corner, voltage, temperature = conditions
    libraries = ' '.join(os.path.basename(name).rsplit('.', 1)[0] for name in reports['libraries'])
    rows = []
    for _, label in RUNS:
        run = runs[label]
        report = reports[label]
        share = 100.0 * report['annotated'] / max(1, report['annotated'] + report['unannotated'])
        for group in ALL_GROUPS + ('Total',):
            fields = [label, run['test'], run['verdict'] or 'none', f'{run["start"]:.1f}', f'{run["end"]:.1f}',
                      f'{rates[label]["clk"]:.3f}', f'{rates[label]["cmd_clk"]:.3f}', f'{share:.2f}',
                      corner, f'{voltage:g}', f'{temperature:g}', reports['parasitics'], libraries, group]
            fields += [f'{watts * 1e3:.7g}' for watts in report['groups'][group]]
            if any(',' in field for field in fields):
                raise PowerError(f'a field of the power table holds a comma: {fields}')
            rows.append(','.join(fields))
    with open(path, 'w') as handle:
        handle.write('# power.csv  Written by scripts/power.py from report_power.log\n')
        handle.write(','.join(TABLE_COLUMNS) + '\n')
        handle.write('\n'.join(rows) + '\n')
    return path


# ---------------------------------------------------------------- verdict
def main():
    parser = argparse.ArgumentParser(description='Standard-cell power at idle, partial and full load.')
    parser.add_argument('--odb', default=None)
    parser.add_argument('--netlist', default=None)
    parser.add_argument('--sdc', default=os.path.join(netlist_sim.ROOT, 'constraints', 'tbs.sdc'))
    parser.add_argument('--spef', default=None)
    parser.add_argument('--work', default=os.path.join(netlist_sim.ROOT, 'build', 'checks', 'power'))
    parser.add_argument('--spoil', action='store_true',
                        help='simulate the netlist with every clock gate turned into a buffer')
    arguments = parser.parse_args()

    try:
        for name in ('odb', 'sdc'):
            if not getattr(arguments, name):
                raise PowerError(f'{name.upper()} is not given')
        inputs = [arguments.odb, arguments.sdc] + [path for path in (arguments.netlist, arguments.spef) if path]
        netlist_sim.require([os.path.abspath(path) for path in inputs])
        os.makedirs(arguments.work, exist_ok=True)
        table = os.path.join(arguments.work, 'power.csv')
        if os.path.exists(table):
            os.remove(table)
        if not arguments.netlist:
            arguments.netlist = netlist_reader.from_database(os.path.abspath(arguments.odb),
                                                             os.path.join(arguments.work, 'database.v'))
        if arguments.spoil:
            spoiled = os.path.join(arguments.work, 'spoiled.v')
            count = netlist_reader.bypass_clock_gates(arguments.netlist, spoiled)
            print(f'spoiled: {count} clock gates turned into buffers in the simulated netlist')
            arguments.netlist = spoiled
        simulation = os.path.join(netlist_sim.ROOT, 'build', 'checks', 'sim')
        if arguments.spoil:
            simulation = os.path.join(arguments.work, 'sim')
        runs = activities(os.path.abspath(arguments.netlist), arguments.work, simulation)
        reports = power_reports(os.path.abspath(arguments.odb), os.path.abspath(arguments.sdc),
                                os.path.abspath(arguments.spef) if arguments.spef else None, runs, arguments.work)
        conditions = nominal_conditions(reports['libraries'])
        rates = {label: clock_rates(runs[label]['saif']) for _, label in RUNS}
        write_table(table, runs, reports, conditions, rates)
    except (PowerError, netlist_sim.SimulationError, netlist_reader.NetlistError, OSError,
            subprocess.TimeoutExpired) as error:
        print(f'POWER FAIL: {error}')
        return 1

    failures = []
    print(f'netlist     {arguments.netlist}')
    print(f'database    {arguments.odb}')
    print(f'parasitics  {reports["parasitics"]}')
    print(f'corner      {conditions[0]} ({conditions[1]:g} V, {conditions[2]:g} C), '
          f'{", ".join(os.path.basename(name) for name in reports["libraries"])}')
    clocks = [f'{label} {rates[label]["clk"]:.1f} and {rates[label]["cmd_clk"]:.1f}' for _, label in RUNS]
    print(f'clocks      clk and cmd_clk (MHz): {", ".join(clocks)}')
    print(f'table       {table}')
    print()
    print(f'{"load":<9}{"bench":<7}{"window (ns)":>22}{"internal":>11}{"switching":>11}{"leakage":>10}'
          f'{"cells":>10}{"macros":>10}{"annotated":>11}')
    print(f'{"":<9}{"":<7}{"":>22}{"(mW)":>11}{"(mW)":>11}{"(mW)":>10}{"(mW)":>10}{"(mW)":>10}{"":>11}')
    standard = {}
    for _, label in RUNS:
        run = runs[label]
        report = reports[label]
        groups = report['groups']
        internal, switching, leakage, total = [sum(groups[name][index] for name in STANDARD_CELL_GROUPS)
                                               for index in range(4)]
        standard[label] = total
        share = report['annotated'] / max(1, report['annotated'] + report['unannotated'])
        window = f'{run["start"]:.0f} to {run["end"]:.0f}'
        print(f'{label:<9}{run["verdict"] or "none":<7}{window:>22}{internal * 1e3:11.4f}{switching * 1e3:11.4f}'
              f'{leakage * 1e3:10.4f}{total * 1e3:10.4f}{groups["Macro"][3] * 1e3:10.4f}{share:10.1%}')
        if run['verdict'] != 'PASS':
            failures.append(f'the {run["test"]} run did not pass on this netlist ({run["verdict"] or "no verdict"})')
        if share < MINIMUM_ANNOTATION:
            failures.append(f'{label}: only {share:.1%} of the pins have activity')

    full = standard['full']
    if full <= 0:
        print('POWER FAIL: full-load power is zero')
        return 1
    idle_ratio = standard['idle'] / full
    partial_ratio = standard['partial'] / full
    print()
    print(f'{"ratio":<22}{"measured":>10}{"limit":>10}{"verdict":>10}')
    for name, value, limit in (('idle / full', idle_ratio, IDLE_LIMIT),
                               ('partial / full', partial_ratio, PARTIAL_LIMIT),
                               ('idle / full (budget)', idle_ratio, IDLE_BUDGET)):
        verdict = 'pass' if value <= limit else 'miss'
        print(f'{name:<22}{value:10.1%}{limit:10.0%}{verdict:>10}')
    if idle_ratio > IDLE_LIMIT:
        failures.append(f'idle is {idle_ratio:.1%} of full load, above {IDLE_LIMIT:.0%}')
    if partial_ratio > PARTIAL_LIMIT:
        failures.append(f'partial load is {partial_ratio:.1%} of full load, above {PARTIAL_LIMIT:.0%}')
    print()
    print('Cells are the Sequential, Combinational and Clock groups of report_power: internal, switching')
    print('and leakage power of every standard cell, with the switching power of the nets that they drive.')
    print('The Macro group (the eight SRAMs and the nets that their outputs drive) is shown apart.')
    for failure in failures:
        print(f'POWER FAIL: {failure}')
    if not failures:
        print('POWER PASS')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
