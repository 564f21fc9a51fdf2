# ============================================================================
# netlist_sim.py  Bench runs on a netlist and their activity
# ============================================================================

import hashlib
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
KIT = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
SRAM_MODELS = [
    os.path.join(KIT, 'sg13g2_sram', 'verilog', name) for name in (
        'RM_IHPSG13_2P_512x32_c2_bm_bist.v',
        'RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v',
        'RM_IHPSG13_1P_512x64_c2_bm_bist.v',
        'RM_IHPSG13_1P_core_behavioral_bm_bist.v',
    )
]
CLOCK_PERIOD_NS = 8.695
THREADS = 2
BUILD_SECONDS = 1800
RUN_SECONDS = 900


class SimulationError(Exception):
    pass


def design():
    with open(os.path.join(ROOT, 'design.json')) as handle:
        return json.load(handle)


def bench_files():
    bench = design()['bench']
    return [os.path.join(ROOT, name) for name in bench['files']]


def require(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise SimulationError(f'missing file {path}')


def write_cell_models(work):
    path = os.path.join(work, 'cells.v')
    if not cell_models.DEFAULT_LIBERTY:
        raise SimulationError('TBS_CELL_LIB_TYP is not set: run through make, which reads flow/libs.mk')
    cell_models.generate(cell_models.DEFAULT_LIBERTY, path)
    return path


# ---------------------------------------------------------------- build
def build(netlist, work):
    os.makedirs(work, exist_ok=True)
    models = write_cell_models(work)
    sources = [models] + SRAM_MODELS + [netlist] + bench_files() + [os.path.join(HERE, 'power_dump.sv')]
    require(sources)
    directory = os.path.join(work, 'obj_power_dump')
    command = ['verilator', '--binary', '--timing', '--timescale', '1ns/1ps', '-DFUNCTIONAL',
               '-Wno-fatal', '-Wno-lint', '-Wno-style', '--top-module', 'power_dump',
               '-j', str(THREADS), '--Mdir', directory, '--trace-saif', '--trace-underscore']
    binary = os.path.join(directory, 'Vpower_dump')

    # A binary built from the same sources and command is used again.
    digest = hashlib.sha256(' '.join(command + sources).encode())
    for path in sources:
        with open(path, 'rb') as handle:
            digest.update(handle.read())
    stamp = os.path.join(directory, 'sources.sha256')
    if os.path.isfile(binary) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == digest.hexdigest():
                return binary

    log = os.path.join(work, 'build_power_dump.log')
    with open(log, 'w') as handle:
        result = subprocess.run(command + sources, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=BUILD_SECONDS)
    if result.returncode != 0 or not os.path.isfile(binary):
        raise SimulationError(f'verilator failed, see {log}')
    with open(stamp, 'w') as handle:
        handle.write(digest.hexdigest() + '\n')
    return binary


# ---------------------------------------------------------------- runs
def run(binary, plusargs, log):
    command = [binary] + plusargs + [f'+period_ns={CLOCK_PERIOD_NS}']
    with open(log, 'w') as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
    with open(log) as handle:
        lines = handle.read().splitlines()
    figures = {}
    verdict = None
    for line in lines:
        fields = line.split()
        if line.startswith('FIGURE ') or line.startswith('DUMP '):
            if len(fields) == 3:
                try:
                    figures[fields[1]] = float(fields[2])
                except ValueError:
                    raise SimulationError(f'unparsed line in {log}: {line!r}')
        if line.startswith('DUMP FAIL'):
            raise SimulationError(f'{log}: {line}')
        if line.startswith('BENCH PASS'):
            verdict = 'PASS'
        elif line.startswith('BENCH FAIL'):
            verdict = 'FAIL'
    if result.returncode != 0:
        raise SimulationError(f'{os.path.basename(binary)} {" ".join(plusargs)} exited with {result.returncode},'
                              f' see {log}')
    return figures, verdict, lines


# ---------------------------------------------------------------- activity
def extract_saif(raw, scope, start_ns, end_ns, output):
    """Writes the SAIF of one scope alone, with the window as its duration.

    Verilator counts toggles from $dumpvars on but T0, T1 and DURATION from
    time 0. The time before the window is taken off T0, and a net that is 1
    at the start and never toggles loses the toggle counted for its first
    value."""
    with open(raw) as handle:
        text = handle.read()
    scale = re.search(r'\(TIMESCALE\s+(\d+)\s*(ps|ns|fs)\)', text)
    if not scale:
        raise SimulationError(f'{raw} has no TIMESCALE')
    per_ns = {'fs': 1e6, 'ps': 1e3, 'ns': 1.0}[scale.group(2)] / int(scale.group(1))
    before = int(round(start_ns * per_ns))
    length = int(round((end_ns - start_ns) * per_ns))

    path = scope.split('/')
    lines = text.splitlines()
    stack = []
    level = 0
    start_line = None
    for number, line in enumerate(lines):
        match = re.match(r'\s*\(INSTANCE\s+(\S+)\s*$', line)
        if match:
            stack.append((match.group(1), level))
            if [name for name, _ in stack] == path:
                start_line = number
                break
        level += balance(line)
        while stack and level <= stack[-1][1]:
            stack.pop()
    if start_line is None:
        raise SimulationError(f'{raw} has no instance {scope}')

    level = 0
    body = []
    for line in lines[start_line:]:
        body.append(line)
        level += balance(line)
        if level == 0:
            break
    if level != 0:
        raise SimulationError(f'{raw} ends inside {scope}')

    net = re.compile(r'^(\s*\(\S+\s+)\(T0 (\d+)\) \(T1 (\d+)\) (\(TZ \d+\) \(TX \d+\) \(TB \d+\)) \(TC (\d+)\)(.*)$')
    fixed = []
    for line in body:
        match = net.match(line)
        if match:
            low = int(match.group(2)) - before
            high = int(match.group(3))
            toggles = int(match.group(5))
            if low < 0:
                raise SimulationError(f'{raw}: T0 shorter than the time before the window')
            if toggles == 1 and high == length:
                toggles = 0
            line = f'{match.group(1)}(T0 {low}) (T1 {high}) {match.group(4)} (TC {toggles}){match.group(6)}'
        fixed.append(line)
    fixed[0] = re.sub(r'\(INSTANCE\s+\S+', f'(INSTANCE {path[-1]}', fixed[0], count=1)

    with open(output, 'w') as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n'
                     '(PROGRAM_NAME "Verilator")\n(DIVIDER / )\n'
                     f'(TIMESCALE {scale.group(1)} {scale.group(2)})\n(DURATION {length})\n')
        handle.write('\n'.join(fixed) + '\n)\n')
    return output


def balance(line):
    clean = line.replace('\\(', '').replace('\\)', '')
    return clean.count('(') - clean.count(')')


def toggles(saif):
    counts = {}
    with open(saif) as handle:
        lines = handle.read().splitlines()
    level = 0
    net = re.compile(r'^\s*\((\S+)\s+\(T0 \d+\) \(T1 \d+\) .* \(TC (\d+)\)')
    for line in lines:
        if level == 3:
            match = net.match(line)
            if match:
                counts[match.group(1)] = int(match.group(2))
        level += balance(line)
    return counts
