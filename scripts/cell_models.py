# ============================================================================
# cell_models.py  Simulation models of the kit cells from Liberty
# ============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

# The typical corner's cell Liberty, as flow/libs.mk names it (exported by
# make); a run outside make names it with --liberty.
DEFAULT_LIBERTY = os.environ.get('TBS_CELL_LIB_TYP', '')
SELF_TEST_SEED = 7
SELF_TEST_STEPS = 400

# ---------------------------------------------------------------- clock gates
# Liberty gives the gates only as a state table, which no generic rule turns
# into Verilog. Their models are written out here, and the table in the
# Liberty file must still read exactly as below, or generation stops.
CLOCK_GATES = {
    'sg13g2_slgcp_1': {
        'table': ['L L L : - : L', 'L L H : - : H', 'L H L : - : H', 'L H H : - : H', 'H - - : - : N'],
        'model': '''\
module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input  CLK;
  input  GATE;
  input  SCE;
  reg    int_GATE;
  always @(CLK or GATE or SCE)
    if (!CLK) int_GATE = GATE | SCE;
  assign GCLK = CLK & int_GATE;
endmodule
''',
    },
    'sg13g2_lgcp_1': {
        'table': ['L L : - : L', 'L H : - : H', 'H - : - : N'],
        'model': '''\
module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  output GCLK;
  input  CLK;
  input  GATE;
  reg    int_GATE;
  always @(CLK or GATE)
    if (!CLK) int_GATE = GATE;
  assign GCLK = CLK & int_GATE;
endmodule
''',
    },
}


class ModelError(Exception):
    pass


# ---------------------------------------------------------------- cell reading
class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.group = group
        self.inputs = []
        self.outputs = []
        self.inouts = []
        self.functions = {}
        self.tristate = {}
        for pin in group.children('pin'):
            name = pin.args[0]
            direction = pin.attr('direction')
            if direction == 'input':
                self.inputs.append(name)
            elif direction == 'output':
                self.outputs.append(name)
                text = pin.attr('function') or pin.attr('state_function')
                if text is not None:
                    self.functions[name] = liberty.parse_function(text)
                if pin.attr('three_state') is not None:
                    self.tristate[name] = liberty.parse_function(pin.attr('three_state'))
            elif direction == 'inout':
                self.inouts.append(name)
            elif direction != 'internal':
                raise ModelError(f'{self.name}: pin {name} has direction {direction!r}')
        self.flops = group.children('ff')
        self.latches = group.children('latch')
        self.tables = group.children('statetable')
        if self.name in CLOCK_GATES:
            self.kind = 'clock gate'
        elif self.tables:
            raise ModelError(f'{self.name} has a state table but no written model')
        elif len(self.flops) + len(self.latches) > 1:
            raise ModelError(f'{self.name} has more than one storage group')
        elif self.flops:
            self.kind = 'flop'
        elif self.latches:
            self.kind = 'latch'
        elif self.outputs:
            self.kind = 'combinational'
        else:
            self.kind = 'physical'
        for name in self.outputs:
            if name not in self.functions:
                raise ModelError(f'{self.name}: output {name} has no function')

    def storage(self):
        return (self.flops or self.latches)[0]


def table_rows(text):
    return [' '.join(row.split()) for row in text.split(',') if row.strip()]


def literal(text, cell):
    # Clocks, enables, clears and presets are single pins, possibly negated.
    tree = liberty.parse_function(text)
    if tree[0] == 'pin':
        return tree[1], 1
    if tree[0] == 'not' and tree[1][0] == 'pin':
        return tree[1][1], 0
    raise ModelError(f'{cell}: {text!r} is not a single pin')


def clear_value(text, cell):
    value = {'L': 0, 'H': 1}.get(text)
    if value is None:
        raise ModelError(f'{cell}: clear_preset_var {text!r} is not L or H')
    return value


# ---------------------------------------------------------------- Verilog
def header(cell):
    ports = cell.outputs + cell.inouts + cell.inputs
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    for name in cell.outputs:
        lines.append(f'  output {name};')
    for name in cell.inouts:
        lines.append(f'  inout  {name};')
    for name in cell.inputs:
        lines.append(f'  input  {name};')
    return lines


def output_assigns(cell, spoil):
    lines = []
    for index, name in enumerate(cell.outputs):
        expression = liberty.verilog(cell.functions[name])
        if spoil and index == 0:
            expression = f'~{expression}'
        if name in cell.tristate:
            expression = f"{liberty.verilog(cell.tristate[name])} ? 1'bz : {expression}"
        lines.append(f'  assign {name} = {expression};')
    return lines


def flop_body(cell):
    ff = cell.storage()
    state, inverse = ff.args[0], ff.args[1]
    clock, clock_level = literal(ff.attr('clocked_on'), cell.name)
    edges = [f"{'posedge' if clock_level else 'negedge'} {clock}"]
    conditions = []
    for attribute, value in (('clear', 0), ('preset', 1)):
        text = ff.attr(attribute)
        if text is None:
            continue
        pin, level = literal(text, cell.name)
        edges.append(f"{'posedge' if level else 'negedge'} {pin}")
        conditions.append((f"{'' if level else '!'}{pin}", value))
    next_state = liberty.verilog(liberty.parse_function(ff.attr('next_state')))
    lines = [f'  reg {state}, {inverse};', f"  always @({' or '.join(edges)})"]
    branches = []
    if len(conditions) == 2:
        both = ' && '.join(condition for condition, _ in conditions)
        first = clear_value(ff.attr('clear_preset_var1'), cell.name)
        second = clear_value(ff.attr('clear_preset_var2'), cell.name)
        branches.append((both, f"{state} <= 1'b{first}; {inverse} <= 1'b{second};"))
    for condition, value in conditions:
        branches.append((condition, f"{state} <= 1'b{value}; {inverse} <= 1'b{1 - value};"))
    keyword = 'if'
    for condition, action in branches:
        lines.append(f'    {keyword} ({condition}) begin {action} end')
        keyword = 'else if'
    action = f'{state} <= {next_state}; {inverse} <= ~({next_state});'
    lines.append(f'    else begin {action} end' if branches else f'    begin {action} end')
    return lines


def latch_body(cell):
    latch = cell.storage()
    state, inverse = latch.args[0], latch.args[1]
    enable = liberty.verilog(liberty.parse_function(latch.attr('enable')))
    data = liberty.verilog(liberty.parse_function(latch.attr('data_in')))
    used = set()
    for attribute in ('enable', 'data_in', 'clear', 'preset'):
        if latch.attr(attribute) is not None:
            used |= liberty.pins_of(liberty.parse_function(latch.attr(attribute)))
    lines = [f'  reg {state}, {inverse};', f"  always @({' or '.join(sorted(used))})"]
    keyword = 'if'
    for attribute, value in (('clear', 0), ('preset', 1)):
        text = latch.attr(attribute)
        if text is None:
            continue
        condition = liberty.verilog(liberty.parse_function(text))
        lines.append(f"    {keyword} ({condition}) begin {state} = 1'b{value}; {inverse} = 1'b{1 - value}; end")
        keyword = 'else if'
    lines.append(f'    {keyword} ({enable}) begin {state} = {data}; {inverse} = ~({data}); end')
    return lines


def model(cell, spoil=False):
    if cell.kind == 'clock gate':
        expected = CLOCK_GATES[cell.name]['table']
        found = table_rows(cell.tables[0].attr('table'))
        if found != expected:
            raise ModelError(f'{cell.name}: the state table has changed to {found}')
        text = CLOCK_GATES[cell.name]['model']
        if spoil:
            text = text.replace('GCLK = CLK & int_GATE', 'GCLK = CLK & ~int_GATE')
        return text
    lines = header(cell)
    if cell.kind == 'flop':
        lines += flop_body(cell)
    elif cell.kind == 'latch':
        lines += latch_body(cell)
    lines += output_assigns(cell, spoil)
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def generate(library_path, output_path, spoil=None):
    library = liberty.read(library_path)
    cells = [Cell(group) for group in library.children('cell')]
    if not cells:
        raise ModelError(f'{library_path} holds no cells')
    rule = '// ' + '=' * 76
    text = [
        rule,
        f'// {os.path.basename(output_path)}  Kit cell models, generated by scripts/cell_models.py',
        rule,
        f'// Generated from {os.path.basename(library_path)}. Do not edit.',
        '',
        '/* verilator lint_off UNOPTFLAT */',
        '/* verilator lint_off COMBDLY */',
        '/* verilator lint_off LATCH */',
        '/* verilator lint_off MULTIDRIVEN */',
        '/* verilator lint_off PINMISSING */',
        '',
    ]
    for cell in cells:
        text.append(model(cell, spoil == cell.name))
    with open(output_path, 'w') as handle:
        handle.write('\n'.join(text))
    return cells


# ---------------------------------------------------------------- reference
class Reference:
    """Liberty semantics of one cell, stepped with whole input vectors."""

    def __init__(self, cell):
        self.cell = cell
        self.state = {}
        self.previous = None

    def value(self, tree, values):
        try:
            return liberty.evaluate(tree, values)
        except liberty.LibertyError:
            return None

    def update(self, inputs):
        cell = self.cell
        values = dict(inputs)
        values.update({name: value for name, value in self.state.items() if value is not None})
        if cell.kind == 'flop':
            ff = cell.storage()
            state, inverse = ff.args[0], ff.args[1]
            clear = ff.attr('clear')
            preset = ff.attr('preset')
            cleared = clear is not None and liberty.evaluate(liberty.parse_function(clear), inputs)
            preset_on = preset is not None and liberty.evaluate(liberty.parse_function(preset), inputs)
            clock = liberty.parse_function(ff.attr('clocked_on'))
            rose = (self.previous is not None and liberty.evaluate(clock, self.previous) == 0
                    and liberty.evaluate(clock, inputs) == 1)
            if cleared and preset_on:
                self.state = {state: clear_value(ff.attr('clear_preset_var1'), cell.name),
                              inverse: clear_value(ff.attr('clear_preset_var2'), cell.name)}
            elif cleared:
                self.state = {state: 0, inverse: 1}
            elif preset_on:
                self.state = {state: 1, inverse: 0}
            elif rose:
                captured = liberty.evaluate(liberty.parse_function(ff.attr('next_state')), self.previous)
                self.state = {state: captured, inverse: 1 - captured}
        elif cell.kind == 'latch':
            latch = cell.storage()
            state, inverse = latch.args[0], latch.args[1]
            clear = latch.attr('clear')
            preset = latch.attr('preset')
            if clear is not None and liberty.evaluate(liberty.parse_function(clear), inputs):
                self.state = {state: 0, inverse: 1}
            elif preset is not None and liberty.evaluate(liberty.parse_function(preset), inputs):
                self.state = {state: 1, inverse: 0}
            elif liberty.evaluate(liberty.parse_function(latch.attr('enable')), inputs):
                data = liberty.evaluate(liberty.parse_function(latch.attr('data_in')), inputs)
                self.state = {state: data, inverse: 1 - data}
        elif cell.kind == 'clock gate':
            table = cell.tables[0]
            columns = table.args[0].split()
            target = table.args[1].split()[0]
            for row in table_rows(table.attr('table')):
                condition, _, result = [part.split() for part in row.split(':')]
                if all(want == '-' or inputs[name] == (want == 'H') for name, want in zip(columns, condition)):
                    if result[0] in ('L', 'H'):
                        self.state = {target: int(result[0] == 'H')}
                    break
        self.previous = dict(inputs)
        values = dict(inputs)
        values.update({name: value for name, value in self.state.items() if value is not None})
        outputs = {}
        for name in cell.outputs:
            if name in cell.tristate and self.value(cell.tristate[name], values):
                outputs[name] = None
            else:
                outputs[name] = self.value(cell.functions[name], values)
        return outputs


def control_pins(cell):
    if cell.kind == 'flop':
        return {literal(cell.storage().attr('clocked_on'), cell.name)[0]}
    if cell.kind == 'latch':
        return liberty.pins_of(liberty.parse_function(cell.storage().attr('enable')))
    if cell.kind == 'clock gate':
        return {'CLK'}
    return set()


def async_pins(cell):
    pins = set()
    if cell.kind in ('flop', 'latch'):
        for attribute in ('clear', 'preset'):
            text = cell.storage().attr(attribute)
            if text is not None:
                pins.add(literal(text, cell.name))
    return pins


def vectors(cell, generator):
    if cell.kind == 'combinational':
        count = len(cell.inputs)
        return [{name: (index >> bit) & 1 for bit, name in enumerate(cell.inputs)} for index in range(1 << count)]
    controls = control_pins(cell)
    asynchronous = dict(async_pins(cell))
    # An edge model of an asynchronous clear sees no edge at time 0, so the
    # clears start inactive and are then asserted once.
    current = {name: 0 for name in cell.inputs}
    for name, active in asynchronous.items():
        current[name] = 1 - active
    sequence = [dict(current)]
    for name, active in asynchronous.items():
        current[name] = active
    sequence.append(dict(current))
    for name, active in asynchronous.items():
        current[name] = 1 - active
    sequence.append(dict(current))
    for step in range(SELF_TEST_STEPS):
        if step % 2:
            for name in controls:
                current[name] = 1 - current[name] if generator.random() < 0.8 else current[name]
        else:
            for name in cell.inputs:
                if name in controls:
                    continue
                if name in asynchronous:
                    active = asynchronous[name]
                    current[name] = active if generator.random() < 0.08 else 1 - active
                else:
                    current[name] = generator.randint(0, 1)
        sequence.append(dict(current))
    return sequence


def self_test_bench(cells, stimulus):
    lines = ['module cell_self_test;']
    for index, cell in enumerate(cells):
        for name in cell.inputs:
            lines.append(f'  reg  c{index}_{name};')
        for name in cell.outputs:
            lines.append(f'  wire c{index}_{name};')
        pins = [f'.{name}(c{index}_{name})' for name in cell.inputs + cell.outputs]
        lines.append(f"  {cell.name} u{index} ({', '.join(pins)});")
    lines.append('  initial begin')
    for index, cell in enumerate(cells):
        outputs = ', '.join(f'c{index}_{name}' for name in cell.outputs)
        pattern = ' '.join('%b' for _ in cell.outputs)
        for step, vector in enumerate(stimulus[index]):
            assigns = ' '.join(f"c{index}_{name} = 1'b{value};" for name, value in vector.items())
            lines.append(f'    {assigns} #1 $display("R {index} {step} {pattern}", {outputs});')
    lines.append('    $display("DONE");')
    lines.append('    $finish;')
    lines.append('  end')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def self_test(library_path, models_path, work, names):
    library = liberty.read(library_path)
    cells = []
    for name in names:
        group = library.child('cell', name)
        if group is None:
            raise ModelError(f'{name} is not in {library_path}')
        cells.append(Cell(group))
    generator = random.Random(SELF_TEST_SEED)
    stimulus = [vectors(cell, generator) for cell in cells]
    bench = os.path.join(work, 'cell_self_test.sv')
    with open(bench, 'w') as handle:
        handle.write(self_test_bench(cells, stimulus))
    build = os.path.join(work, 'obj_self_test')
    shutil.rmtree(build, ignore_errors=True)
    command = ['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '--top-module', 'cell_self_test', '-j', '2', '--Mdir', build, models_path, bench]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise ModelError('verilator failed on the self-test:\n' + result.stderr[-3000:])
    run = subprocess.run([os.path.join(build, 'Vcell_self_test')], capture_output=True, text=True, timeout=120)
    if run.returncode != 0 or 'DONE' not in run.stdout:
        raise ModelError('the self-test simulation did not finish:\n' + run.stdout[-2000:] + run.stderr[-2000:])

    seen = {}
    for line in run.stdout.splitlines():
        if line.startswith('R '):
            fields = line.split()
            seen[(int(fields[1]), int(fields[2]))] = fields[3:]
        elif line.strip() and line.strip() != 'DONE' and not line.startswith('- '):
            raise ModelError(f'unparsed simulator line: {line!r}')

    failures = 0
    compared = 0
    for index, cell in enumerate(cells):
        reference = Reference(cell)
        mismatches = 0
        for step, vector in enumerate(stimulus[index]):
            expected = reference.update(vector)
            got = seen.get((index, step))
            if got is None or len(got) != len(cell.outputs):
                raise ModelError(f'{cell.name}: no simulator output for step {step}')
            for name, value in zip(cell.outputs, got):
                if expected[name] is None:
                    continue
                compared += 1
                if value not in ('0', '1') or int(value) != expected[name]:
                    mismatches += 1
                    if mismatches <= 3:
                        print(f'MISMATCH {cell.name} step {step} {name}: model {value}, Liberty {expected[name]}'
                              f' for {vector}')
        status = 'PASS' if mismatches == 0 else 'FAIL'
        print(f'{status} {cell.name:<18} {cell.kind:<14} {len(stimulus[index]):4d} steps, {mismatches} mismatches')
        failures += mismatches > 0
    print(f'{len(cells) - failures} passed, {failures} failed ({compared} output values compared)')
    return failures == 0


# ---------------------------------------------------------------- command line
SELF_TEST_CELLS = [
    'sg13g2_a21oi_1', 'sg13g2_a221oi_1', 'sg13g2_a22oi_1', 'sg13g2_mux2_1', 'sg13g2_mux4_1',
    'sg13g2_nand2b_1', 'sg13g2_nor4_1', 'sg13g2_xnor2_1', 'sg13g2_o21ai_1', 'sg13g2_tiehi',
    'sg13g2_ebufn_2', 'sg13g2_dfrbpq_1', 'sg13g2_dfrbp_1', 'sg13g2_sdfrbpq_1', 'sg13g2_sdfbbp_1',
    'sg13g2_dlhq_1', 'sg13g2_dlhrq_1', 'sg13g2_dllrq_1', 'sg13g2_slgcp_1', 'sg13g2_lgcp_1',
]


def main():
    parser = argparse.ArgumentParser(description='Verilog models of the kit cells from Liberty.')
    parser.add_argument('--liberty', default=DEFAULT_LIBERTY)
    parser.add_argument('--output', default='build/checks/cells.v')
    parser.add_argument('--self-test', action='store_true', help='simulate the models against Liberty')
    parser.add_argument('--spoil', metavar='CELL', help='invert the first output of CELL, to see the self-test fail')
    arguments = parser.parse_args()
    if not arguments.liberty:
        sys.exit('FAIL no Liberty: give --liberty, or run through make, which reads flow/libs.mk')

    try:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        cells = generate(arguments.liberty, arguments.output, arguments.spoil)
        kinds = {}
        for cell in cells:
            kinds[cell.kind] = kinds.get(cell.kind, 0) + 1
        summary = ', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))
        print(f'{arguments.output}: {len(cells)} cells ({summary})')
        if arguments.self_test:
            work = os.path.dirname(os.path.abspath(arguments.output))
            if not self_test(arguments.liberty, arguments.output, work, SELF_TEST_CELLS):
                return 1
    except (ModelError, liberty.LibertyError, OSError, subprocess.TimeoutExpired) as error:
        print(f'FAIL cell_models: {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
