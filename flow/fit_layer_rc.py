# ===========================================================================
# fit_layer_rc.py : fit wire resistance and capacitance to extraction
# ===========================================================================

import argparse
import os
import re
import sys

import numpy

LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']
CLOCK_LAYER = 'M5'

# Nets shorter than this carry little but pin access and are left out.
FIT_LENGTH_UM = 1.0
RESIDUAL_LENGTH_UM = 10.0
GUIDE_OVER_ROUTE = 2.0


# ===========================================================================
# Layout and parasitics
# ===========================================================================

def read_routes(path):
    """Routed length by layer (um), vias by cut layer, pins and use of each net."""
    via_cut = re.compile(r'(?i)^via_?(\d)')
    nets = {}
    dbu = 1000.0
    with open(path) as def_file:
        for line in def_file:
            if line.startswith('UNITS DISTANCE MICRONS'):
                dbu = float(line.split()[3])
            if line.startswith('NETS'):
                break
        net = None
        for line in def_file:
            if line.startswith('END NETS'):
                break
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == '-':
                net = {'use': 'SIGNAL', 'length': {}, 'vias': {}, 'pins': 0}
                nets[tokens[1].replace('\\', '')] = net
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token == 'USE':
                    net['use'] = tokens[index + 1]
                    index += 2
                    continue
                if token == '(':
                    net['pins'] += 1
                if token not in ('ROUTED', 'NEW', 'FIXED', 'COVER'):
                    index += 1
                    continue
                layer = tokens[index + 1]
                index += 2
                last = None
                while index < len(tokens) and tokens[index] not in ('NEW', '+', ';'):
                    token = tokens[index]
                    if token == '(':
                        close = tokens.index(')', index)
                        x = last[0] if tokens[index + 1] == '*' else int(tokens[index + 1])
                        y = last[1] if tokens[index + 2] == '*' else int(tokens[index + 2])
                        if last is not None:
                            step = (abs(x - last[0]) + abs(y - last[1])) / dbu
                            net['length'][layer] = net['length'].get(layer, 0.0) + step
                        last = (x, y)
                        index = close + 1
                    elif token == 'RECT':
                        index += 6
                    elif token == 'VIRTUAL':
                        index += 5
                    elif token in ('STYLE', 'MASK', 'TAPERRULE'):
                        index += 2
                    else:
                        match = via_cut.match(token)
                        if match:
                            cut = 'V' + match.group(1)
                            net['vias'][cut] = net['vias'].get(cut, 0) + 1
                        index += 1
    return nets


def read_spef(path):
    """Total capacitance (fF) and summed resistance (kilohm) of each net."""
    names = {}
    nets = {}
    c_scale = {'PF': 1e3, 'FF': 1.0}
    r_scale = {'OHM': 1e-3, 'KOHM': 1.0}
    c_unit = 1e3
    r_unit = 1e-3
    with open(path) as spef:
        line = spef.readline()
        while line and not line.startswith('*D_NET'):
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                c_unit = float(value) * c_scale[unit.upper()]
            elif line.startswith('*R_UNIT'):
                value, unit = line.split()[1:3]
                r_unit = float(value) * r_scale[unit.upper()]
            elif re.match(r'^\*\d+\s', line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace('\\', '')
            line = spef.readline()
        net = None
        in_resistors = False
        while line:
            if line.startswith('*D_NET'):
                key, total = line.split()[1:3]
                net = [float(total) * c_unit, 0.0]
                nets[names.get(key, key).replace('\\', '')] = net
                in_resistors = False
            elif line.startswith('*RES'):
                in_resistors = True
            elif line.startswith('*'):
                in_resistors = False
            elif in_resistors:
                fields = line.split()
                if len(fields) == 4:
                    net[1] += float(fields[3]) * r_unit
            line = spef.readline()
    return nets


def read_layer_rc(path):
    """Options of each set_layer_rc and set_wire_rc line of a layer RC file."""
    values = {}
    with open(path) as tcl:
        text = tcl.read().replace('\\\n', ' ')
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0] not in ('set_layer_rc', 'set_wire_rc'):
            continue
        options = {}
        index = 1
        while index < len(fields):
            if index + 1 < len(fields) and not fields[index + 1].startswith('-'):
                options[fields[index]] = fields[index + 1]
                index += 2
            else:
                options[fields[index]] = ''
                index += 1
        if fields[0] == 'set_layer_rc':
            name = options.get('-layer') or options.get('-via')
        else:
            name = 'clock' if '-clock' in options else 'signal'
        values[name] = options
    return values


def read_layout(def_file, extracted_file, estimates):
    """Fitted nets of one layout, with their extraction and estimated lengths."""
    routes = read_routes(def_file)
    extracted = read_spef(extracted_file)
    steiner = read_spef(os.path.join(estimates, 'steiner.spef'))
    guide_vias = read_spef(os.path.join(estimates, 'guide_vias.spef'))
    guide_layers = [layer for layer in LAYERS
                    if os.path.exists(os.path.join(estimates, 'guide_%s.spef' % layer))]
    guides = {layer: read_spef(os.path.join(estimates, 'guide_%s.spef' % layer))
              for layer in guide_layers}

    names = [name for name, net in routes.items()
             if net['use'] == 'SIGNAL' and name in extracted and name in steiner
             and name in guide_vias and sum(net['length'].values()) >= FIT_LENGTH_UM]
    if not names or not guide_layers:
        sys.exit('fit_layer_rc: no net of %s has both extraction and estimates in %s'
                 % (def_file, estimates))
    return {
        'name': os.path.basename(os.path.normpath(estimates)),
        'def': def_file,
        'extracted': extracted_file,
        'guide_layers': guide_layers,
        'vias': [routes[name]['vias'] for name in names],
        'capacitance': numpy.array([extracted[name][0] for name in names]),
        'resistance': numpy.array([extracted[name][1] for name in names]),
        'routed': numpy.array([[routes[name]['length'].get(layer, 0.0) for layer in LAYERS]
                               for name in names]),
        'pins': numpy.array([float(routes[name]['pins']) for name in names]),
        'guide_c': numpy.array([[guides[layer][name][0] for layer in guide_layers] for name in names]),
        'guide_r': numpy.array([[guides[layer][name][1] for layer in guide_layers] for name in names]),
        'guide_via_r': numpy.array([guide_vias[name][1] for name in names]),
        'steiner_c': numpy.array([steiner[name][0] for name in names]),
        'steiner_r': numpy.array([steiner[name][1] for name in names]),
    }


def pool(layouts):
    """Rows of several layouts of one netlist, one after the other."""
    guide_layers = layouts[0]['guide_layers']
    for layout in layouts[1:]:
        if layout['guide_layers'] != guide_layers:
            sys.exit('fit_layer_rc: %s has guides on %s, but %s on %s'
                     % (layout['name'], ' '.join(layout['guide_layers']),
                        layouts[0]['name'], ' '.join(guide_layers)))
    rows = {'guide_layers': guide_layers,
            'vias': [vias for layout in layouts for vias in layout['vias']]}
    for key in ('capacitance', 'resistance', 'routed', 'pins', 'guide_c', 'guide_r',
                'guide_via_r', 'steiner_c', 'steiner_r'):
        rows[key] = numpy.concatenate([layout[key] for layout in layouts])
    return rows


# ===========================================================================
# Fits
# ===========================================================================

def least_squares(matrix, target):
    solution, _, _, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
    return solution


def residuals(predicted, measured, lengths):
    """Median and 95th percentile of the relative error, and the sum ratio."""
    long_nets = lengths >= RESIDUAL_LENGTH_UM
    error = (predicted[long_nets] - measured[long_nets]) / measured[long_nets]
    return {
        'nets': int(long_nets.sum()),
        'median': float(numpy.median(error)),
        'p95': float(numpy.percentile(numpy.abs(error), 95)),
        'sum': float(predicted.sum() / measured.sum()),
    }


def value(options, key):
    return float(options[key]) if key in options else float('nan')


def lengths(rows):
    """Route length, guide resistance without vias, guide selection and Steiner tree."""
    net_length = rows['routed'].sum(axis=1)
    guide_r = rows['guide_r'] - rows['guide_via_r'][:, None]

    # Nets whose guides are more than GUIDE_OVER_ROUTE times their route are
    # left out of the global-route fit. The ECO's incremental global routes
    # leave overlapping guides on a few, up to six times the route, and with
    # them in the fit three layers' capacitance came out below zero.
    with_guides = rows['guide_c'].sum(axis=1) <= GUIDE_OVER_ROUTE * net_length

    horizontal = rows['steiner_c']
    vertical = numpy.maximum(rows['steiner_r'] - horizontal, 0.0)
    tree = numpy.column_stack([horizontal, vertical])
    return net_length, guide_r, with_guides, tree


def fit(rows, current):
    capacitance = rows['capacitance']
    resistance = rows['resistance']
    routed = rows['routed']
    guide_layers = rows['guide_layers']
    guide_c = rows['guide_c']
    guide_via_r = rows['guide_via_r']
    net_length, guide_r, with_guides, tree = lengths(rows)

    # -----------------------------------------------------------------------
    # Routed wire, per layer
    # -----------------------------------------------------------------------

    # What each um of routed wire carries, with the kit's vias taken out of
    # the resistance. Layers without wire keep no value here.
    via_resistance = {name: value(options, '-resistance')
                      for name, options in current.items() if '-via' in options}
    via_part = numpy.array([sum(count * via_resistance.get(cut, 0.0) for cut, count in vias.items())
                            for vias in rows['vias']])
    with_wire = [index for index in range(len(LAYERS)) if routed[:, index].sum() > 0]
    routed_c = numpy.full(len(LAYERS), numpy.nan)
    routed_r = numpy.full(len(LAYERS), numpy.nan)
    routed_c[with_wire] = least_squares(routed[:, with_wire], capacitance)
    routed_r[with_wire] = least_squares(routed[:, with_wire], resistance - via_part)

    # -----------------------------------------------------------------------
    # Global-route estimate, per layer
    # -----------------------------------------------------------------------

    # The layer values serve the estimates from the guides, which are laid
    # on other layers and lengths than the route and carry fewer vias. They
    # are therefore fitted to each net's guide length on each layer, with
    # the vias of the guides at the kit's values.
    fitted_c = least_squares(guide_c[with_guides], capacitance[with_guides])
    fitted_r = least_squares(guide_r[with_guides], (resistance - guide_via_r)[with_guides])

    layer_values = {}
    for index, layer in enumerate(LAYERS):
        before = current.get(layer, {})
        entry = {
            'routed_um': float(routed[:, index].sum()),
            'guide_um': float(guide_c[:, guide_layers.index(layer)].sum()) if layer in guide_layers else 0.0,
            'routed_r': float(routed_r[index]),
            'routed_c': float(routed_c[index]),
            'r_before': value(before, '-resistance'),
            'c_before': value(before, '-capacitance'),
            'fitted': layer in guide_layers,
        }
        if entry['fitted']:
            entry['r'] = float(fitted_r[guide_layers.index(layer)])
            entry['c'] = float(fitted_c[guide_layers.index(layer)])
        else:
            entry['r'] = entry['r_before']
            entry['c'] = entry['c_before']
        layer_values[layer] = entry

    old_c = numpy.array([layer_values[layer]['c_before'] for layer in guide_layers])
    old_r = numpy.array([layer_values[layer]['r_before'] for layer in guide_layers])
    kept = with_guides
    guide_fit = {
        'c_before': residuals((guide_c @ old_c)[kept], capacitance[kept], net_length[kept]),
        'c_after': residuals((guide_c @ fitted_c)[kept], capacitance[kept], net_length[kept]),
        'r_before': residuals((guide_r @ old_r + guide_via_r)[kept], resistance[kept], net_length[kept]),
        'r_after': residuals((guide_r @ fitted_r + guide_via_r)[kept], resistance[kept], net_length[kept]),
        'left_out': int((~kept).sum()),
    }

    # -----------------------------------------------------------------------
    # Placement estimate
    # -----------------------------------------------------------------------

    # Steiner trees are shorter than the route and carry no vias, so the
    # placement values are fitted to them directly, by direction, on trees
    # of RESIDUAL_LENGTH_UM and more, whose wire delay matters. The
    # resistance fit takes the via stacks of pin access as a term of their
    # own for each pin, which the estimate then leaves out: a path passes
    # only two of them. Fitted with the length alone, the stacks went into
    # the vertical value, which priced the long vertical runs on M5 and M7
    # at twice their resistance.
    pins = rows['pins']
    long_tree = tree.sum(axis=1) >= RESIDUAL_LENGTH_UM
    signal_c = least_squares(tree[long_tree], capacitance[long_tree])
    signal_r_with_pins = least_squares(numpy.column_stack([tree, pins])[long_tree], resistance[long_tree])
    signal_r = signal_r_with_pins[:2]
    wire_resistance = resistance - signal_r_with_pins[2] * pins

    # The former placement values are either one value or one a direction.
    old_signal = current.get('signal', {})
    def by_direction(kind):
        both = value(old_signal, '-' + kind)
        return numpy.array([value(old_signal, '-h_' + kind) if '-h_' + kind in old_signal else both,
                            value(old_signal, '-v_' + kind) if '-v_' + kind in old_signal else both])
    old_signal_c = by_direction('capacitance')
    old_signal_r = by_direction('resistance')
    tree_length = tree.sum(axis=1)
    signal_fit = {
        'c_before': residuals(tree @ old_signal_c, capacitance, net_length),
        'c_after': residuals(tree @ signal_c, capacitance, net_length),
        'r_before': residuals(tree @ old_signal_r, wire_resistance, net_length),
        'r_after': residuals(tree @ signal_r, wire_resistance, net_length),
        'pin_r': float(signal_r_with_pins[2]),
        'detour': float(net_length.sum() / tree_length.sum()),
        'r_before_value': old_signal_r,
        'c_before_value': old_signal_c,
    }
    return {
        'nets': len(capacitance),
        'layer_values': layer_values,
        'guide_fit': guide_fit,
        'guide_c': fitted_c,
        'guide_r': fitted_r,
        'signal_c': signal_c,
        'signal_r': signal_r,
        'signal_fit': signal_fit,
    }


def layout_residuals(layout, result):
    """Residuals of one layout's own nets under the pooled values."""
    net_length, guide_r, kept, tree = lengths(layout)
    capacitance = layout['capacitance']
    resistance = layout['resistance']
    wire_resistance = resistance - result['signal_fit']['pin_r'] * layout['pins']
    return [
        ('global route C', residuals((layout['guide_c'] @ result['guide_c'])[kept],
                                     capacitance[kept], net_length[kept])),
        ('global route R', residuals((guide_r @ result['guide_r'] + layout['guide_via_r'])[kept],
                                     resistance[kept], net_length[kept])),
        ('placement C', residuals(tree @ result['signal_c'], capacitance, net_length)),
        ('placement R', residuals(tree @ result['signal_r'], wire_resistance, net_length)),
    ]


# ===========================================================================
# Command line
# ===========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file')
    parser.add_argument('--extracted')
    parser.add_argument('--estimates')
    parser.add_argument('--layout', nargs=3, action='append', metavar=('DEF', 'SPEF', 'FOLDER'),
                        help='one layout of a pooled fit, its extraction and its folder of estimates; '
                        'the single fit of each layout is written to that folder')
    parser.add_argument('--current', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--verify', help='folder of estimates made with the written values')
    parser.add_argument('--verify-layouts', action='store_true',
                        help='each layout folder holds estimates made with the written values')
    arguments = parser.parse_args()
    single = (arguments.def_file, arguments.extracted, arguments.estimates)
    if arguments.layout:
        if any(single) or arguments.verify:
            parser.error('--layout excludes --def, --extracted, --estimates and --verify')
        names = [os.path.basename(os.path.normpath(folder)) for _, _, folder in arguments.layout]
        if len(set(names)) != len(names):
            parser.error('layout folders must have names of their own: %s' % ' '.join(names))
        if arguments.verify_layouts:
            return verify_pooled(arguments)
        return fit_pooled(arguments)
    if not all(single):
        parser.error('either --def, --extracted and --estimates, or --layout, are required')
    if arguments.verify_layouts:
        parser.error('--verify-layouts needs --layout')
    if arguments.verify:
        return verify(arguments)

    layout = read_layout(arguments.def_file, arguments.extracted, arguments.estimates)
    current = read_layer_rc(arguments.current)
    result = fit(pool([layout]), current)
    source = ['Generated by flow/fit_layer_rc.py (make rc-fit) from the extraction of',
              '%s.' % arguments.def_file,
              'Do not edit: run make rc-fit again.']
    title = ['layer RC fit of %s' % arguments.def_file,
             'extraction %s, %d signal nets of %.0f um and more'
             % (arguments.extracted, result['nets'], FIT_LENGTH_UM)]
    write_layer_rc(arguments.out, source, current, result)
    write_report(arguments.report, title, result)
    return 0


def fit_pooled(arguments):
    current = read_layer_rc(arguments.current)
    layouts = []
    for def_file, extracted, folder in arguments.layout:
        layout = read_layout(def_file, extracted, folder)
        layouts.append(layout)

        # Single fit of this layout, for the spread between layouts
        result = fit(pool([layout]), current)
        source = ['Generated by flow/fit_layer_rc.py (make rc-fit-pooled) as the single fit',
                  'of %s.' % def_file,
                  'Do not edit: run make rc-fit-pooled again.']
        title = ['layer RC fit of %s alone' % def_file,
                 'extraction %s, %d signal nets of %.0f um and more'
                 % (extracted, result['nets'], FIT_LENGTH_UM)]
        write_layer_rc(os.path.join(folder, 'layer_rc.tcl'), source, current, result)
        write_report(os.path.join(folder, 'fit.txt'), title, result, echo=False)

    result = fit(pool(layouts), current)
    source = ['Generated by flow/fit_layer_rc.py (make rc-fit-pooled) from the nets of',
              'these layouts together:']
    source += ['    %s' % layout['def'] for layout in layouts]
    source += ['Do not edit: run make rc-fit-pooled again.']
    title = ['pooled layer RC fit of %d layout%s, %d signal nets of %.0f um and more'
             % (len(layouts), '' if len(layouts) == 1 else 's', result['nets'], FIT_LENGTH_UM),
             '%-16s %7s  %s' % ('layout', 'nets', 'layout and extraction')]
    title += ['%-16s %7d  %s %s' % (layout['name'], len(layout['capacitance']), layout['def'],
                                    layout['extracted'])
              for layout in layouts]
    closing = ['', 'residuals of each layout under the pooled values, nets of %.0f um and more'
               % RESIDUAL_LENGTH_UM,
               '%-22s %-16s %7s %10s %10s %8s' % ('estimate', 'layout', 'nets', 'median', 'p95 abs', 'sum')]
    for layout in layouts:
        for label, fit_result in layout_residuals(layout, result):
            closing.append('%-22s %-16s %7d %+9.1f%% %9.1f%% %8.3f'
                           % (label, layout['name'], fit_result['nets'], 100 * fit_result['median'],
                              100 * fit_result['p95'], fit_result['sum']))
    write_layer_rc(arguments.out, source, current, result)
    write_report(arguments.report, title, result, closing)
    return 0


# ===========================================================================
# Outputs
# ===========================================================================

def write_layer_rc(path, source, current, result):
    layer_values = result['layer_values']
    signal_c = result['signal_c']
    signal_r = result['signal_r']
    rule = '# ' + '-' * 75
    lines = [
        '# ' + '=' * 75,
        '# layer_rc.tcl : wire resistance and capacitance for pre-route estimates',
        '# ' + '=' * 75,
        '',
    ]
    lines += ['# ' + line for line in source]
    lines += [
        '',
        '# Units are those of the first Liberty: kilohm and fF per um.',
        '',
        rule,
        '# Signal layers',
        rule,
        '',
        '# Fitted to the guide length of each net on each layer, for the',
        '# estimates from global routes.',
        '',
    ]
    for layer in LAYERS:
        entry = layer_values[layer]
        if not entry['fitted']:
            lines.append('# %s carries no signal route, so it keeps its former values.' % layer)
        lines.append('set_layer_rc -layer %s -resistance %.5e -capacitance %.5e'
                     % (layer, entry['r'], entry['c']))
    lines += ['', rule, '# Supply layers', rule, '',
              '# The technology LEF gives M8 and M9 no resistance, which stops drop',
              "# analysis. These are the extraction rules' sheet values."]
    for layer in ('M8', 'M9'):
        lines.append('set_layer_rc -layer %s -resistance %s' % (layer, current[layer]['-resistance']))
    lines += ['', rule, '# Vias', rule, '']
    for name in sorted(name for name, options in current.items() if '-via' in options):
        lines.append('set_layer_rc -via %s -resistance %s' % (name, current[name]['-resistance']))
    lines += ['', rule, '# Placement estimates', rule, '',
              '# Fitted by direction to the Steiner length of each net of 10 um and',
              '# more. The resistance leaves out the via stacks of pin access, which',
              '# the fit takes as a term of their own for each pin.']
    lines.append('set_wire_rc -signal -h_resistance %.5e -h_capacitance %.5e \\'
                 % (signal_r[0], signal_c[0]))
    lines.append('    -v_resistance %.5e -v_capacitance %.5e' % (signal_r[1], signal_c[1]))
    lines.append('set_wire_rc -clock -layer %s' % CLOCK_LAYER)
    with open(path + '.new', 'w') as out:
        out.write('\n'.join(lines) + '\n')
    os.replace(path + '.new', path)


def write_report(path, title, result, closing=(), echo=True):
    layer_values = result['layer_values']
    guide_fit = result['guide_fit']
    signal_c = result['signal_c']
    signal_r = result['signal_r']
    signal_fit = result['signal_fit']

    def fit_rows(label, fit):
        return ['%-22s %-7s %7d %+9.1f%% %9.1f%% %8.3f'
                % (label, stage, fit[key]['nets'], 100 * fit[key]['median'],
                   100 * fit[key]['p95'], fit[key]['sum'])
                for stage, key in (('before', label.split()[-1].lower() + '_before'),
                                   ('after', label.split()[-1].lower() + '_after'))]

    rows = list(title)
    rows += ['',
             'per layer (kilohm/um, fF/um): routed wire from extraction, former and fitted values',
             '%-6s %9s %9s %10s %10s %10s %10s %10s %10s'
             % ('layer', 'routed', 'guides', 'r_routed', 'r_before', 'r_fitted',
                'c_routed', 'c_before', 'c_fitted')]
    for layer in LAYERS:
        entry = layer_values[layer]
        rows.append('%-6s %9.0f %9.0f %10.4e %10.4e %10.4e %10.4e %10.4e %10.4e'
                    % (layer, entry['routed_um'], entry['guide_um'], entry['routed_r'],
                       entry['r_before'], entry['r'], entry['routed_c'], entry['c_before'],
                       entry['c']))
    rows += ['',
             'placement values: before horizontal r %.4e c %.4e, vertical r %.4e c %.4e; '
             'fitted horizontal r %.4e c %.4e, vertical r %.4e c %.4e; route over Steiner length %.3f'
             % (signal_fit['r_before_value'][0], signal_fit['c_before_value'][0],
                signal_fit['r_before_value'][1], signal_fit['c_before_value'][1], signal_r[0],
                signal_c[0], signal_r[1], signal_c[1], signal_fit['detour']),
             'pin access vias, left out of the placement values: %.4e kilohm a pin; '
             'placement R residuals are of the wire alone' % signal_fit['pin_r'],
             '',
             'residuals, estimated against extracted, nets of %.0f um and more; '
             'global route without the %d nets whose guides are over %.0f times their route'
             % (RESIDUAL_LENGTH_UM, guide_fit['left_out'], GUIDE_OVER_ROUTE),
             '%-22s %-7s %7s %10s %10s %8s' % ('estimate', 'values', 'nets', 'median', 'p95 abs', 'sum')]
    rows += fit_rows('global route C', guide_fit)
    rows += fit_rows('global route R', guide_fit)
    rows += fit_rows('placement C', signal_fit)
    rows += fit_rows('placement R', signal_fit)
    rows += closing
    text = '\n'.join(rows) + '\n'
    with open(path, 'w') as report:
        report.write(text)
    if echo:
        sys.stdout.write(text)


# ===========================================================================
# Estimates with the written values
# ===========================================================================

def verify_rows(def_file, extracted_file, folder):
    """Residuals of the estimates in a folder against extraction, by net use."""
    routes = read_routes(def_file)
    extracted = read_spef(extracted_file)
    rows = []
    for label, file_name in (('placement', 'placement.spef'), ('global route', 'global_route.spef')):
        estimate = read_spef(os.path.join(folder, file_name))
        for use in ('SIGNAL', 'CLOCK'):
            names = [name for name, net in routes.items()
                     if net['use'] == use and name in extracted and name in estimate]
            length = numpy.array([sum(routes[name]['length'].values()) for name in names])
            for index, quantity in ((0, 'C'), (1, 'R')):
                fit = residuals(numpy.array([estimate[name][index] for name in names]),
                                numpy.array([extracted[name][index] for name in names]), length)
                rows.append('%-22s %-7s %7d %+9.1f%% %9.1f%% %8.3f'
                            % ('%s %s' % (label, quantity), use.lower(), fit['nets'],
                               100 * fit['median'], 100 * fit['p95'], fit['sum']))
    return rows


def verify_header(values):
    return ['', 'estimates with %s, against extracted, nets of %.0f um and more; '
            'the placement estimate leaves out the vias of pin access, which extraction holds'
            % (values, RESIDUAL_LENGTH_UM),
            '%-22s %-7s %7s %10s %10s %8s' % ('estimate', 'wires', 'nets', 'median', 'p95 abs', 'sum')]


def append_report(path, rows):
    text = '\n'.join(rows) + '\n'
    with open(path, 'a') as report:
        report.write(text)
    sys.stdout.write(text)


def verify(arguments):
    """Nets of the estimates that the written values give, against extraction."""
    rows = verify_header(arguments.out)
    rows += verify_rows(arguments.def_file, arguments.extracted, arguments.verify)
    append_report(arguments.report, rows)
    return 0


def verify_pooled(arguments):
    """The same on each layout, with the estimates in its own folder."""
    rows = []
    for def_file, extracted, folder in arguments.layout:
        rows += verify_header('%s on %s' % (arguments.out, os.path.basename(os.path.normpath(folder))))
        rows += verify_rows(def_file, extracted, folder)
    append_report(arguments.report, rows)
    return 0


if __name__ == '__main__':
    sys.exit(main())
