# ============================================================================
# liberty_compare.py  Two Liberty revisions compared on the used cells
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

DELAY_TABLES = ('cell_rise', 'cell_fall')
SLEW_TABLES = ('rise_transition', 'fall_transition')
CONSTRAINT_TABLES = ('rise_constraint', 'fall_constraint')
POWER_TABLES = ('rise_power', 'fall_power', 'power')


def numbers(group):
    values = group.attrs.get('values')
    if not values:
        return []
    text = ' '.join(' '.join(item) if isinstance(item, list) else item for item in values)
    return [float(word) for word in re.findall(r'[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?', text)]


def key_of(group):
    parts = []
    for name in ('related_pin', 'timing_type', 'timing_sense', 'when', 'related_pg_pin'):
        value = group.attr(name)
        if value is not None:
            parts.append(f'{name}={value}')
    return ','.join(parts)


def cell_tables(cell):
    tables = {}
    for pin in cell.groups:
        if pin.kind not in ('pin', 'bus'):
            continue
        for arc in pin.groups:
            if arc.kind not in ('timing', 'internal_power'):
                continue
            for table in arc.groups:
                if table.kind in DELAY_TABLES + SLEW_TABLES + CONSTRAINT_TABLES + POWER_TABLES:
                    tables[(pin.args[0], arc.kind, key_of(arc), table.kind)] = numbers(table)
    return tables


def cell_scalars(cell):
    scalars = {'area': float(cell.attr('area', 'nan'))}
    leakage = cell.attr('cell_leakage_power')
    if leakage is not None:
        scalars['leakage'] = float(leakage)
    for pin in cell.groups:
        if pin.kind == 'pin' and pin.attr('capacitance') is not None:
            scalars[f'cap {pin.args[0]}'] = float(pin.attr('capacitance'))
    return scalars


def capacitance_ranges(cell):
    ranges = {}
    for pin in cell.groups:
        if pin.kind != 'pin' or pin.attr('capacitance') is None:
            continue
        for edge in ('rise', 'fall'):
            value = pin.attr(f'{edge}_capacitance_range')
            nominal = float(pin.attr(f'{edge}_capacitance', pin.attr('capacitance')))
            if value:
                low, high = (float(item) for item in value)
                ranges[(pin.args[0], edge)] = (low / nominal, high / nominal)
    return ranges


def used_masters(netlist):
    masters = set()
    pattern = re.compile(r'^\s*(sg13g2_\w+)\s+\\?\S+\s*\(')
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                masters.add(match.group(1))
    if not masters:
        sys.exit(f'FAIL no sg13g2 cells in {netlist}')
    return masters


def compare(old_path, new_path, masters):
    old = {cell.args[0]: cell for cell in liberty.read(old_path).children('cell')}
    new = {cell.args[0]: cell for cell in liberty.read(new_path).children('cell')}
    missing = sorted(name for name in masters if name not in old or name not in new)
    if missing:
        sys.exit(f'FAIL cells missing from a file: {" ".join(missing)}')
    summary = {kind: [0, 0, 0.0, 0.0, ''] for kind in ('delay', 'slew', 'constraint', 'power')}
    scalar_changes = {'area': 0, 'leakage': 0, 'cap': 0}
    changed_cells = set()
    worst_delay = []
    spread = {'old': [0, 0, 1.0, 1.0], 'new': [0, 0, 1.0, 1.0]}
    for name in sorted(masters):
        for label, cells in (('old', old), ('new', new)):
            for low, high in capacitance_ranges(cells[name]).values():
                entry = spread[label]
                entry[0] += 1
                if low != high:
                    entry[1] += 1
                entry[2] = min(entry[2], low)
                entry[3] = max(entry[3], high)
        old_tables = cell_tables(old[name])
        new_tables = cell_tables(new[name])
        if set(old_tables) != set(new_tables):
            changed_cells.add(name)
        for key in set(old_tables) & set(new_tables):
            kind = ('delay' if key[3] in DELAY_TABLES else 'slew' if key[3] in SLEW_TABLES
                    else 'constraint' if key[3] in CONSTRAINT_TABLES else 'power')
            first, second = old_tables[key], new_tables[key]
            entry = summary[kind]
            entry[0] += 1
            if first == second:
                continue
            changed_cells.add(name)
            entry[1] += 1
            if len(first) != len(second):
                entry[4] = 'shape'
                continue
            largest = max(abs(a - b) for a, b in zip(first, second))
            relative = max(abs(a - b) / max(abs(a), 1e-9) for a, b in zip(first, second))
            if largest > entry[2]:
                entry[2] = largest
            if relative > entry[3]:
                entry[3] = relative
            if kind in ('delay', 'constraint'):
                worst_delay.append((largest, name, key))
        old_scalars, new_scalars = cell_scalars(old[name]), cell_scalars(new[name])
        for key in set(old_scalars) | set(new_scalars):
            if old_scalars.get(key) != new_scalars.get(key):
                changed_cells.add(name)
                scalar_changes[key.split()[0]] += 1
    return summary, scalar_changes, changed_cells, sorted(worst_delay, reverse=True), spread


def main():
    parser = argparse.ArgumentParser(description='Compare two Liberty revisions on the cells a netlist uses.')
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--label', default='')
    parser.add_argument('--worst', type=int, default=5)
    arguments = parser.parse_args()
    for path in (arguments.old, arguments.new, arguments.netlist):
        if not os.path.isfile(path):
            sys.exit(f'FAIL missing input {path}')

    masters = used_masters(arguments.netlist)
    summary, scalars, changed, worst, spread = compare(arguments.old, arguments.new, masters)
    label = arguments.label or os.path.basename(arguments.new)
    print(f'LIBCMP {label} cells used {len(masters)}, differing {len(changed)}')
    for kind, (count, differing, largest, relative, note) in summary.items():
        unit = 'pJ' if kind == 'power' else 'ns'
        print(f'LIBCMP {label} {kind:10s} tables {count:6d} differing {differing:6d} '
              f'largest {largest:.4f} {unit} ({100 * relative:.1f}%) {note}')
    for key, count in scalars.items():
        print(f'LIBCMP {label} {key:10s} values differing {count}')
    for side, path in (('old', arguments.old), ('new', arguments.new)):
        count, ranged, low, high = spread[side]
        print(f'LIBCMP {label} {side} capacitance ranges {count}, of them min < max {ranged}, '
              f'from {100 * low:.0f}% to {100 * high:.0f}% of the rise or fall capacitance')
    for largest, name, key in worst[:arguments.worst]:
        print(f'LIBCMP {label} worst {largest:.4f} ns {name} {key[0]} {key[2]} {key[3]}')


if __name__ == '__main__':
    main()
