# ============================================================================
# netlist.py  Flat gate-level netlist reader with cell roles
# ============================================================================

import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

# The typical corner's Liberty files, as flow/libs.mk names them (exported
# by make).
STANDARD_LIBERTY = os.environ.get('TBS_CELL_LIB_TYP', '')
MACRO_LIBERTIES = os.environ.get('TBS_SRAM_LIBS_TYP', '').split()
CLOCK_GATE_CELLS = ('sg13g2_slgcp_1', 'sg13g2_lgcp_1')


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------- cell roles
class CellType:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.role = 'logic'
        self.clock = None
        self.functions = {}


def cell_types():
    types = {}
    if not STANDARD_LIBERTY or len(MACRO_LIBERTIES) != 2:
        raise SystemExit('FAIL TBS_CELL_LIB_TYP and TBS_SRAM_LIBS_TYP are not set: '
                         'run through make, which reads flow/libs.mk')
    library = liberty.read(STANDARD_LIBERTY)
    for group in library.children('cell'):
        cell = CellType(group.args[0])
        for pin in group.children('pin'):
            direction = pin.attr('direction')
            if direction == 'input':
                cell.inputs.add(pin.args[0])
            elif direction in ('output', 'inout'):
                cell.outputs.add(pin.args[0])
                text = pin.attr('function')
                if text:
                    cell.functions[pin.args[0]] = liberty.parse_function(text)
        flops = group.children('ff')
        if cell.name in CLOCK_GATE_CELLS:
            cell.role = 'clock gate'
            cell.clock = 'CLK'
        elif flops:
            cell.role = 'flop'
            tree = liberty.parse_function(flops[0].attr('clocked_on'))
            if tree[0] != 'pin':
                raise NetlistError(f'{cell.name}: clock {flops[0].attr("clocked_on")} is not a plain pin')
            cell.clock = tree[1]
        elif group.children('latch') or group.children('statetable'):
            cell.role = 'latch'
        elif len(cell.inputs) == 1 and len(cell.outputs) == 1 and cell.functions:
            (pin,) = cell.inputs
            (output,) = cell.outputs
            function = cell.functions.get(output)
            if function == ('pin', pin):
                cell.role = 'buffer'
            elif function == ('not', ('pin', pin)):
                cell.role = 'inverter'
        types[cell.name] = cell
    for path in MACRO_LIBERTIES:
        library = liberty.read(path)
        for group in library.children('cell'):
            cell = CellType(group.args[0])
            cell.role = 'macro'
            for pin in group.children('pin') + group.children('bus'):
                direction = pin.attr('direction')
                (cell.inputs if direction == 'input' else cell.outputs).add(pin.args[0])
            types[cell.name] = cell
    return types


# ---------------------------------------------------------------- Verilog reader
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}
        self.drivers = {}
        self.loads = {}

    def canonical(self, bit):
        seen = set()
        while bit in self.aliases and bit not in seen:
            seen.add(bit)
            bit = self.aliases[bit]
        return bit


def constant_bits(text):
    width, value = text.split("'")
    base = value.lstrip('sS')[0].lower()
    digits = value.lstrip('sS')[1:].replace('_', '')
    number = int(digits, {'b': 2, 'h': 16, 'd': 10, 'o': 8}[base])
    return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    items = TOKEN.findall(text)
    netlist = Netlist()
    position = 0
    modules = 0

    def name_of(token):
        return token[1:] if token.startswith('\\') else token

    def expression():
        nonlocal position
        token = items[position]
        if token == '{':
            position += 1
            bits = []
            while items[position] != '}':
                if items[position] == ',':
                    position += 1
                    continue
                bits += expression()
            position += 1
            return bits
        if "'" in token:
            position += 1
            return constant_bits(token)
        name = name_of(token)
        position += 1
        if position < len(items) and items[position] == '[':
            high = int(items[position + 1])
            if items[position + 2] == ':':
                low = int(items[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f'{name}[{index}]' for index in range(high, low + step, step)]
            position += 3
            return [f'{name}[{high}]']
        width = netlist.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f'{name}[{index}]' for index in range(high, low + step, step)]

    while position < len(items):
        token = items[position]
        if token == 'module':
            modules += 1
            if modules > 1:
                raise NetlistError(f'{path} holds more than one module')
            netlist.top = name_of(items[position + 1])
            while items[position] != ';':
                position += 1
            position += 1
        elif token in ('input', 'output', 'inout', 'wire'):
            position += 1
            width = None
            if items[position] == '[':
                width = (int(items[position + 1]), int(items[position + 3]))
                position += 5
            while items[position] != ';':
                if items[position] != ',':
                    name = name_of(items[position])
                    if width:
                        netlist.widths[name] = width
                    if token != 'wire':
                        netlist.ports[name] = token
                position += 1
            position += 1
        elif token == 'assign':
            position += 1
            left = expression()
            if items[position] != '=':
                raise NetlistError(f'{path}: cannot read assign near {items[position:position + 6]}')
            position += 1
            right = expression()
            if items[position] != ';' or len(left) != len(right):
                raise NetlistError(f'{path}: cannot read assign to {left[:2]}')
            position += 1
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        elif token == 'endmodule':
            position += 1
        else:
            cell = name_of(token)
            name = name_of(items[position + 1])
            if items[position + 2] != '(':
                raise NetlistError(f'{path}: cannot read statement {items[position:position + 6]}')
            position += 3
            instance = Instance(cell, name)
            while items[position] != ')':
                if items[position] == ',':
                    position += 1
                    continue
                if items[position] != '.':
                    raise NetlistError(f'{path}: {name} has a connection by order')
                pin = items[position + 1]
                position += 3
                instance.pins[pin] = [] if items[position] == ')' else expression()
                position += 1
            position += 2
            netlist.instances.append(instance)
    if netlist.top is None:
        raise NetlistError(f'{path} holds no module')
    return netlist


def port_bits(netlist, name):
    width = netlist.widths.get(name)
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f'{name}[{index}]' for index in range(high, low + step, step)]


def connect(netlist, types):
    for name, direction in netlist.ports.items():
        for bit in port_bits(netlist, name):
            key = netlist.canonical(bit)
            if direction == 'input':
                netlist.drivers[key] = ('port', name, bit)
            else:
                netlist.loads.setdefault(key, []).append(('port', name, bit))
    unknown = sorted({instance.cell for instance in netlist.instances if instance.cell not in types})
    if unknown:
        raise NetlistError(f'cells without Liberty: {", ".join(unknown[:8])}')
    for instance in netlist.instances:
        cell = types[instance.cell]
        for pin, bits in instance.pins.items():
            for bit in bits:
                key = netlist.canonical(bit)
                if pin in cell.outputs:
                    netlist.drivers[key] = ('cell', instance, pin)
                elif pin in cell.inputs:
                    netlist.loads.setdefault(key, []).append(('cell', instance, pin))
                else:
                    raise NetlistError(f'{instance.name}: {instance.cell} has no pin {pin}')
    return netlist


def load(path, types=None):
    types = types or cell_types()
    return connect(read_verilog(path), types), types


def from_database(odb, output):
    script = output + '.tcl'
    with open(script, 'w') as handle:
        handle.write(f'read_db {{{odb}}}\nwrite_verilog {{{output}}}\n')
    result = subprocess.run(['openroad', '-no_init', '-no_splash', '-threads', '2', '-exit', script],
                            capture_output=True, text=True, timeout=900)
    if result.returncode != 0 or not os.path.isfile(output):
        raise NetlistError(f'openroad could not write the netlist of {odb}:\n{result.stdout[-2000:]}')
    return output


def bypass_clock_gates(path, output):
    """A copy of the netlist with every clock gate turned into a buffer."""
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(r'\b(%s)\s+(\\\S+|\w+)\s*\((.*?)\);' % '|'.join(CLOCK_GATE_CELLS), re.S)

    def replace(match):
        pins = dict(re.findall(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)', match.group(3), re.S))
        if 'CLK' not in pins or 'GCLK' not in pins:
            raise NetlistError(f'clock gate {match.group(2)} lacks CLK or GCLK')
        return f'sg13g2_buf_1 {match.group(2)} (.A({pins["CLK"]} ), .X({pins["GCLK"]} ));'

    text, count = pattern.subn(replace, text)
    if count == 0:
        raise NetlistError(f'{path} holds no clock gate')
    with open(output, 'w') as handle:
        handle.write(text)
    return count


# ---------------------------------------------------------------- names
def instance_label(instance, netlist, types):
    if not re.match(r'^_\d+_$', instance.name):
        return instance.name
    for pin in ('Q', 'Q_N'):
        bits = instance.pins.get(pin)
        if bits and not re.match(r'^(_\d+_|net\d+)', bits[0]):
            return bits[0]
    return instance.name


def unit_of(label):
    if re.match(r'^_\d+_$', label):
        return 'unnamed'
    head = re.split(r'[.\\]', label, maxsplit=1)[0]
    return re.sub(r'\[\d+\]$', '', head)
