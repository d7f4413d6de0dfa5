# ===========================================================================
# layer_rc_spread.py : spread of layer RC values between fits
# ===========================================================================

import argparse
import re
import sys

# Options each command may carry, and those that take no value
OPTIONS = {
    'set_layer_rc': ('-layer', '-via', '-resistance', '-capacitance'),
    'set_wire_rc': ('-signal', '-clock', '-layer', '-resistance', '-capacitance',
                    '-h_resistance', '-h_capacitance', '-v_resistance', '-v_capacitance'),
}
FLAGS = ('-signal', '-clock')
NAMES = ('-layer', '-via')
NAME = re.compile(r'^[A-Za-z][A-Za-z0-9_]*$')


# ===========================================================================
# Layer values files
# ===========================================================================

def fail(path, number, message):
    sys.exit('layer_rc_spread: %s:%d: %s' % (path, number, message))


def parse_command(path, number, fields):
    command = fields[0]
    if command not in OPTIONS:
        fail(path, number, 'unknown command %s' % command)
    options = {}
    index = 1
    while index < len(fields):
        option = fields[index]
        if option not in OPTIONS[command]:
            fail(path, number, '%s takes no option %s' % (command, option))
        if option in options:
            fail(path, number, '%s given twice' % option)
        if option in FLAGS:
            options[option] = ''
            index += 1
            continue
        if index + 1 >= len(fields):
            fail(path, number, '%s has no value' % option)
        argument = fields[index + 1]
        if option in NAMES:
            if not NAME.match(argument):
                fail(path, number, '%s %s is not a layer name' % (option, argument))
            options[option] = argument
        else:
            try:
                options[option] = float(argument)
            except ValueError:
                fail(path, number, '%s %s is not a number' % (option, argument))
            if options[option] != options[option] or abs(options[option]) == float('inf'):
                fail(path, number, '%s %s is not a finite number' % (option, argument))
        index += 2
    return command, options


def read_values(path):
    """Each resistance and capacitance of a file, by row name and quantity."""
    values = {}

    def store(number, row, quantity, number_value):
        if (row, quantity) in values:
            fail(path, number, '%s %s set twice' % (row, quantity))
        values[(row, quantity)] = number_value

    try:
        with open(path) as tcl:
            lines = tcl.read().split('\n')
    except OSError as error:
        sys.exit('layer_rc_spread: %s' % error)
    number = 0
    while number < len(lines):
        start = number + 1
        line = lines[number]
        number += 1
        while line.endswith('\\'):
            if number >= len(lines):
                fail(path, start, 'continuation at the end of the file')
            line = line[:-1] + ' ' + lines[number]
            number += 1
        fields = line.split()
        if not fields or fields[0].startswith('#'):
            continue
        command, options = parse_command(path, start, fields)

        if command == 'set_layer_rc':
            if ('-layer' in options) == ('-via' in options):
                fail(path, start, 'set_layer_rc needs one of -layer and -via')
            if '-resistance' not in options:
                fail(path, start, 'set_layer_rc has no -resistance')
            row = options.get('-layer') or options.get('-via')
            kind = 'layer' if '-layer' in options else 'via'
            store(start, (kind, row), 'R', options['-resistance'])
            if '-capacitance' in options:
                store(start, (kind, row), 'C', options['-capacitance'])
            continue

        # set_wire_rc: the signal values by direction, or the clock's layer
        if '-signal' in options and '-clock' not in options:
            if set(options) != {'-signal', '-h_resistance', '-h_capacitance',
                                '-v_resistance', '-v_capacitance'}:
                fail(path, start, 'set_wire_rc -signal needs the four values by direction')
            for direction, label in (('h', 'Horiz.'), ('v', 'Vert.')):
                store(start, ('signal', label), 'R', options['-%s_resistance' % direction])
                store(start, ('signal', label), 'C', options['-%s_capacitance' % direction])
        elif '-clock' in options and '-signal' not in options:
            if set(options) != {'-clock', '-layer'}:
                fail(path, start, 'set_wire_rc -clock needs -layer alone')
        else:
            fail(path, start, 'set_wire_rc needs one of -signal and -clock')
    return values


# ===========================================================================
# Tables
# ===========================================================================

def labelled(argument):
    label, separator, path = argument.partition('=')
    if not separator or not label or not path:
        raise argparse.ArgumentTypeError('%s is not LABEL=FILE' % argument)
    return label, path


def move(value, base):
    return 100.0 * (value - base) / base if base != 0.0 else float('inf')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--fit', type=labelled, action='append', required=True,
                        metavar='LABEL=FILE', help='single fit on one layout')
    parser.add_argument('--pooled', type=labelled, metavar='LABEL=FILE',
                        help='fit on the nets of the single fits\' layouts together')
    parser.add_argument('--other', type=labelled, action='append', default=[],
                        metavar='LABEL=FILE', help='other values, such as those in the flow')
    arguments = parser.parse_args()

    columns = arguments.other + arguments.fit + ([arguments.pooled] if arguments.pooled else [])
    labels = [label for label, _ in columns]
    if len(set(labels)) != len(labels):
        parser.error('labels must differ: %s' % ' '.join(labels))
    values = {label: read_values(path) for label, path in columns}

    # Every file must carry the same rows.
    rows = set(values[labels[0]])
    for label, path in columns[1:]:
        if set(values[label]) != rows:
            missing = sorted(rows ^ set(values[label]))
            sys.exit('layer_rc_spread: %s and %s differ in their rows: %s'
                     % (columns[0][1], path,
                        ', '.join('%s %s' % (row[1], quantity) for row, quantity in missing)))

    # Wire layers and the placement values, as fitted, in the order of the
    # first file
    table_rows = [(row, quantity) for row, quantity in values[labels[0]]
                  if row[0] == 'signal' or (row[0] == 'layer' and (row, 'C') in rows)]
    fits = [label for label, _ in arguments.fit]

    width = max([10] + [len(label) + 2 for label in labels])
    out = ['Layer values in kilohm and fF per um. The spread is that of the single fits '
           '(%s), max - min over mean.' % ', '.join(fits), '']
    rule = '  '.join(['======', '==='] + ['=' * width] * len(labels) + ['=' * 8])
    out += [rule,
            '  '.join(['%-6s' % 'Layer', '   '] + ['%-*s' % (width, label) for label in labels]
                      + ['%8s' % 'Spread']),
            rule]
    for key in table_rows:
        row, quantity = key
        spread = '-'
        if len(fits) > 1:
            single = [values[label][key] for label in fits]
            mean = sum(single) / len(single)
            if mean != 0.0:
                spread = '%.1f%%' % (100.0 * (max(single) - min(single)) / mean)
        out.append('  '.join(['%-6s' % row[1], '%-3s' % quantity]
                             + ['%-*.4f' % (width, values[label][key]) for label in labels]
                             + ['%8s' % spread]))
    out += [rule, '']

    # Largest moves of each single fit, from the pooled and the other values
    bases = ([arguments.pooled[0]] if arguments.pooled else []) + [label for label, _ in arguments.other]
    if bases:
        out += ['Largest moves of each single fit from the values of another column, in the rows above.', '']
        fit_width = max([8] + [len(label) + 2 for label in fits])
        base_width = max([8] + [len(label) + 2 for label in bases])
        rule = '  '.join(['=' * fit_width, '=' * base_width, '=' * 18, '=' * 18])
        out += [rule,
                '  '.join(['%-*s' % (fit_width, 'Fit'), '%-*s' % (base_width, 'From'),
                           '%-18s' % 'Largest move', '%-18s' % 'Next largest']),
                rule]
        for label in fits:
            for base in bases:
                moves = sorted(((move(values[label][key], values[base][key]), key) for key in table_rows),
                               key=lambda pair: -abs(pair[0]))
                cells = ['%+.1f%% (%s %s)' % (percent, key[0][1], key[1]) for percent, key in moves[:2]]
                out.append('  '.join(['%-*s' % (fit_width, label), '%-*s' % (base_width, base)]
                                     + ['%-18s' % cell for cell in cells]))
        out += [rule]
    sys.stdout.write('\n'.join(line.rstrip() for line in out) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
