# ===========================================================================
# path_parasitics.py : stage and net tables of listed paths
# ===========================================================================

import argparse
import collections
import csv
import heapq
import math
import os
import re
import sys

SOURCES = ['extracted', 'placement', 'global_route']
LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']


# ===========================================================================
# Inputs
# ===========================================================================

def plain(name):
    return name.replace('\\', '')


def read_table(path):
    with open(path) as table:
        return list(csv.DictReader(table, delimiter='\t'))


def read_stages(folder):
    """Rows of path_parasitics.tcl by source, path and stage."""
    stages = {}
    for source in SOURCES:
        for row in read_table(os.path.join(folder, source + '.tsv')):
            if row['stage'] == 'missing':
                raise ValueError('%s: path %s was not found' % (source, row['path']))
            stages.setdefault(int(row['path']), {}).setdefault(source, []).append(row)
    return stages


def read_routes(path, nets):
    """Routed length (um) by layer and vias by cut layer of the named nets."""
    via_cut = re.compile(r'(?i)^via_?(\d)')
    point = re.compile(r'\( (\S+) (\S+)(?: \S+)? \)')
    dbu = 1000.0
    routes = {}
    with open(path) as def_file:
        for line in def_file:
            if line.startswith('UNITS DISTANCE MICRONS'):
                dbu = float(line.split()[3])
            if line.startswith('NETS'):
                break
        route = None
        for line in def_file:
            if line.startswith('END NETS'):
                break
            tokens = line.split()
            if tokens and tokens[0] == '-':
                name = plain(tokens[1])
                route = None
                if name in nets:
                    route = routes[name] = {'layers': collections.Counter(),
                                            'vias': collections.Counter()}
                continue
            if route is None or len(tokens) < 3:
                continue
            tokens = line.replace(';', ' ').split()
            if tokens[0] == 'NEW':
                layer = tokens[1]
            elif tokens[:2] == ['+', 'ROUTED']:
                layer = tokens[2]
            else:
                continue

            # Patches (RECT) add no length.
            last = None
            for x, y in point.findall(line.split('RECT')[0]):
                x = last[0] if x == '*' else int(x)
                y = last[1] if y == '*' else int(y)
                if last is not None:
                    route['layers'][layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
                last = (x, y)
            match = via_cut.match(tokens[-1])
            if match:
                route['vias']['V' + match.group(1)] += 1
    return routes


def read_spef(path, nets):
    """Resistors, ground and coupling capacitance of the named nets."""
    c_scale = {'PF': 1e3, 'FF': 1.0}
    r_scale = {'OHM': 1.0, 'KOHM': 1e3}
    c_unit, r_unit = 1e3, 1.0
    names = {}
    parasitics = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith('*D_NET'):
                break
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                c_unit = float(value) * c_scale[unit.upper()]
            elif line.startswith('*R_UNIT'):
                value, unit = line.split()[1:3]
                r_unit = float(value) * r_scale[unit.upper()]
            elif re.match(r'^\*\d+\s', line):
                key, name = line.split(None, 1)
                names[key] = plain(name.strip())

        def node(text):
            key, _, pin = text.partition(':')
            name = names.get(key, plain(key))
            return name + ':' + plain(pin) if pin else name

        net = None
        section = None
        while line:
            if line.startswith('*D_NET'):
                name = node(line.split()[1])
                net = None
                if name in nets:
                    net = parasitics[name] = {'ground': 0.0, 'coupling': 0.0,
                                              'resistors': collections.defaultdict(list)}
                section = None
            elif net is not None:
                if line.startswith('*'):
                    section = line.split()[0]
                else:
                    fields = line.split()
                    if section == '*CAP' and len(fields) == 3:
                        net['ground'] += float(fields[2]) * c_unit
                    elif section == '*CAP' and len(fields) == 4:
                        net['coupling'] += float(fields[3]) * c_unit
                    elif section == '*RES' and len(fields) == 4:
                        start, end = node(fields[1]), node(fields[2])
                        ohms = float(fields[3]) * r_unit
                        net['resistors'][start].append((end, ohms))
                        net['resistors'][end].append((start, ohms))
            line = spef.readline()
    return parasitics


def resistance(net, driver, load):
    """Least resistance (ohm) from the driver's node to the load's."""
    if net is None:
        return float('nan')
    best = {driver: 0.0}
    queue = [(0.0, driver)]
    while queue:
        ohms, here = heapq.heappop(queue)
        if here == load:
            return ohms
        if ohms > best.get(here, float('inf')):
            continue
        for there, step in net['resistors'].get(here, []):
            if ohms + step < best.get(there, float('inf')):
                best[there] = ohms + step
                heapq.heappush(queue, (ohms + step, there))
    return float('nan')


def spef_node(pin):
    """A pin of the timing report (inst/pin, or a port) as a SPEF node."""
    instance, slash, name = pin.rpartition('/')
    return instance + ':' + name if slash else pin


# ===========================================================================
# Report
# ===========================================================================

def layer_text(layers):
    return ' '.join('%s %.1f' % (layer, layers[layer]) for layer in LAYERS
                    if layers.get(layer, 0.0) >= 0.05)


def report_path(index, path, nets, steiner, guides, routes, spefs):
    rows = []
    reference = float(path['extracted'][0]['delay_ps'])
    errors = ['%s %.1f ps (%+.2f%%)' % (source, float(path[source][0]['delay_ps']),
                                         100 * (float(path[source][0]['delay_ps']) / reference - 1))
              for source in SOURCES[1:]]
    first = path['extracted'][0]
    rows.append('path %d: %s to %s' % (index, first['driver'], path['extracted'][-1]['load']))
    rows.append('  delay extracted %.1f ps, %s' % (reference, ', '.join(errors)))

    # -----------------------------------------------------------------------
    # Stages
    # -----------------------------------------------------------------------

    # An estimate can pass other pins of a cell (a full adder's carry on the
    # way to its sum), so its stages are matched by driver.
    by_driver = {source: {row['driver']: row for row in path[source]} for source in SOURCES}
    drivers = [row['driver'] for row in path['extracted']]
    for source in SOURCES[1:]:
        others = [row['driver'] for row in path[source] if row['driver'] not in drivers]
        if others:
            rows.append('  %s also passes %s' % (source, ' '.join(others)))

    def figure(source, stage, key):
        row = by_driver[source].get(drivers[stage])
        return float(row[key]) if row else float('nan')

    def triple(stage, key, form='%7.1f'):
        return ''.join(form % figure(source, stage, key) for source in SOURCES)

    # A star marks an estimate that leaves the cell on the other edge.
    def cell_triple(stage):
        text = ''
        for source in SOURCES:
            row = by_driver[source].get(drivers[stage])
            other = row is not None and row['edge'] != path['extracted'][stage]['edge']
            text += '%6.1f%s' % (figure(source, stage, 'cell_ps'), '*' if other else ' ')
        return text

    rows.append('  %-3s %-44s %-22s %15s %3s | %-21s | %-21s | %-21s | %-21s | %-21s'
                % ('#', 'driver', 'cell', 'x, y (um)', 'fo', 'cell ps ext  pl  gr',
                   'slew ps', 'total fF', 'wire ps', 'load slew ps'))
    sums = collections.Counter()
    for stage, row in enumerate(path['extracted']):
        rows.append('  %-3d %-44s %-22s %15s %3s | %s | %s | %s | %s | %s'
                    % (stage + 1, row['driver'][-44:], row['cell'][:22],
                       '%.1f, %.1f' % (float(row['x_um']), float(row['y_um'])), row['fanout'],
                       cell_triple(stage), triple(stage, 'slew_ps'),
                       triple(stage, 'total_ff'), triple(stage, 'wire_ps'),
                       triple(stage, 'load_slew_ps')))
        for source in SOURCES[1:]:
            for key in ('cell_ps', 'wire_ps'):
                difference = figure(source, stage, key) - float(row[key])
                if not math.isnan(difference):
                    sums[source, key] += difference
    for source in SOURCES[1:]:
        rows.append('  %s less extracted: cells %+.1f ps, wires %+.1f ps'
                    % (source, sums[source, 'cell_ps'], sums[source, 'wire_ps']))

    # -----------------------------------------------------------------------
    # Nets
    # -----------------------------------------------------------------------

    rows.append('  %-3s %-28s %-21s %6s %-21s %7s %13s  %s'
                % ('#', 'net', 'R to load ohm ext pl gr', 'cpl %', 'wire fF  ext  pl  gr',
                   'hpwl', 'steiner h/v', 'guide and route (um) by layer, route vias'))
    for stage, row in enumerate(path['extracted']):
        name = row['net']
        driver, load = spef_node(row['driver']), spef_node(row['load'])
        ohms = ''.join('%7.0f' % resistance(spefs[source].get(name), driver, load)
                       for source in SOURCES)
        extracted = spefs['extracted'].get(name)
        coupling = (100 * extracted['coupling'] / (extracted['ground'] + extracted['coupling'])
                    if extracted and extracted['ground'] + extracted['coupling'] > 0 else float('nan'))
        # A source that timed another path has no lengths for this net.
        tree = steiner.get(name, {'steiner_h_um': 'nan', 'steiner_v_um': 'nan'})
        guide = {layer: float(guides[name][layer]) for layer in LAYERS if layer in guides.get(name, {})}
        guide_text = layer_text(guide) if nets[name]['guides'] != '0' else 'none'
        route = routes.get(name, {'layers': {}, 'vias': {}})
        cuts = ' '.join('%s %d' % item for item in sorted(route['vias'].items()))
        rows.append('  %-3d %-28s %s %6.1f %s %7.1f %6.1f/%-6.1f  guide %s'
                    % (stage + 1, name[-28:], ohms, coupling, triple(stage, 'wire_ff'),
                       float(nets[name]['hpwl_um']), float(tree['steiner_h_um']),
                       float(tree['steiner_v_um']), guide_text))
        rows.append('  %-3s %-28s %21s %6s %21s %7s %13s  route %s (%s)'
                    % ('', '', '', '', '', '', '', layer_text(route['layers']), cuts or 'no vias'))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--dir', required=True, help='output folder of path_parasitics.tcl')
    parser.add_argument('--spef', required=True, help='extracted SPEF')
    parser.add_argument('--def', dest='def_file', required=True, help='routed DEF')
    parser.add_argument('--limit', type=float, default=0.0,
                        help='percent; only paths that an estimate misses by more')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    stages = read_stages(arguments.dir)
    nets = {row['net']: row for row in read_table(os.path.join(arguments.dir, 'nets.tsv'))}
    steiner = {row['net']: row for row in read_table(os.path.join(arguments.dir, 'steiner.tsv'))}
    guides = {row['net']: row for row in read_table(os.path.join(arguments.dir, 'guides.tsv'))}

    def error(path, source):
        return float(path[source][0]['delay_ps']) / float(path['extracted'][0]['delay_ps']) - 1

    chosen = {index: path for index, path in sorted(stages.items())
              if max(abs(error(path, source)) for source in SOURCES[1:]) * 100 > arguments.limit}
    wanted = {row['net'] for path in chosen.values() for row in path['extracted']}
    spefs = {'extracted': read_spef(arguments.spef, wanted)}
    for source in SOURCES[1:]:
        spefs[source] = read_spef(os.path.join(arguments.dir, source + '.spef'), wanted)
    routes = read_routes(arguments.def_file, wanted)

    rows = ['stage delays and nets under extraction (ext), the placement estimate (pl) and the '
            'global-route estimate (gr); %d paths of %d' % (len(chosen), len(stages)), '']
    for index, path in chosen.items():
        rows += report_path(index, path, nets, steiner, guides, routes, spefs)
        rows.append('')
    text = '\n'.join(rows) + '\n'
    with open(arguments.report, 'w') as report:
        report.write(text)
    sys.stdout.write('path_parasitics: %d paths in %s\n' % (len(chosen), arguments.report))
    return 0


if __name__ == '__main__':
    sys.exit(main())
