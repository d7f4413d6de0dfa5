# ===========================================================================
# correlation.py : estimated against extracted delay, and stage margins
# ===========================================================================

import argparse
import glob
import os
import re
import statistics
import sys


# ===========================================================================
# Inputs
# ===========================================================================

def read_paths(path):
    """Rows of a path file of correlation.tcl, keyed by position."""
    rows = []
    with open(path) as paths:
        for line in paths:
            if line.startswith('#'):
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) < 6:
                rows.append(None)
                continue
            rows.append({'start': fields[0], 'end': fields[1], 'slack': float(fields[2]),
                         'arrival': float(fields[3]), 'delay': float(fields[4]),
                         'pins': fields[5]})
    return rows


def read_endpoint_slacks(path):
    """Endpoint setup slack in ps, from an endpoint file or sign-off's facts."""
    with open(path) as table:
        rows = [line.rstrip('\n').split('\t') for line in table
                if not line.startswith('#') and line.strip()]

    # Sign-off's facts hold rows of many kinds; only their slack rows count
    # (slack, side, role, port, ns, endpoint, start).
    slacks = {}
    if any(fields[0] == 'slack' for fields in rows):
        for fields in rows:
            if fields[0] == 'slack' and fields[1] == 'max' and fields[2] == 'setup':
                slack = 1000.0 * float(fields[4])
                slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
        return slacks

    # An endpoint file: endpoint and slack in ps on every row
    for fields in rows:
        if len(fields) != 2:
            raise ValueError('%s: cannot parse %r' % (path, '\t'.join(fields)))
        slacks[fields[0]] = float(fields[1])
    return slacks


def read_stage_wns(path):
    """Worst setup slack in ps from a stage's own report."""
    if os.path.isdir(path):
        # The ECO keeps one folder a pass; its slow-corner pass gives setup.
        passes = sorted(glob.glob(os.path.join(path, '*SS')))
        if not passes:
            raise ValueError('%s holds no SS pass' % path)
        folder = passes[-1]
        path = os.path.join(folder, 'after.txt')
        if not os.path.exists(path):
            path = os.path.join(folder, 'before.txt')
    with open(path) as report:
        text = report.read()
    match = (re.search(r'^worst slack max\s+(-?[0-9.]+)', text, re.M)
             or re.search(r'^worst setup slack \(ps\)\s+(-?[0-9.]+)', text, re.M))
    if not match:
        raise ValueError('%s gives no setup slack' % path)
    return float(match.group(1))


def read_margins(path):
    margins = {}
    with open(path) as tcl:
        for line in tcl:
            match = re.match(r'\s*set\s+(?:::)?setup_margin\((\w+)\)\s+(-?[0-9.]+)', line)
            if match:
                margins[match.group(1)] = float(match.group(2))
    return margins


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, int(round(share * (len(ordered) - 1)))))
    return ordered[index]


# ===========================================================================
# Checks
# ===========================================================================

def compare_paths(extracted, estimated, limit):
    """Relative error of each path's delay, estimated against extracted."""
    errors = []
    missing = 0
    other_pins = 0
    worst = None
    for reference, estimate in zip(extracted, estimated):
        if reference is None:
            continue
        if estimate is None:
            missing += 1
            continue
        if estimate['pins'] != reference['pins']:
            other_pins += 1
        error = (estimate['delay'] - reference['delay']) / reference['delay']
        errors.append(error)
        if worst is None or abs(error) > abs(worst[0]):
            worst = (error, reference)
    missing += len(extracted) - len(estimated)
    over = sum(1 for error in errors if abs(error) > limit)
    return {
        'paths': len(errors),
        'missing': missing,
        'other_pins': other_pins,
        'median': statistics.median(errors),
        'median_abs': statistics.median(abs(error) for error in errors),
        'p95_abs': percentile([abs(error) for error in errors], 0.95),
        'worst': worst,
        'over': over,
        'pass': missing == 0 and over == 0,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--extracted', required=True, help='path file of the extracted session')
    parser.add_argument('--estimate', action='append', default=[], metavar='NAME=FILE')
    parser.add_argument('--limit', type=float, default=5.0, help='percent')
    parser.add_argument('--signoff', help='endpoint slacks of the extracted layout')
    parser.add_argument('--stage', action='append', default=[], metavar='NAME=REPORT')
    parser.add_argument('--stage-wns', action='append', default=[], metavar='NAME=PS')
    parser.add_argument('--stage-endpoints', action='append', default=[], metavar='NAME=FILE')
    parser.add_argument('--margins', help='settings file with setup_margin(STAGE)')
    parser.add_argument('--endpoint-count', type=int, default=1000)
    parser.add_argument('--critical', type=float, default=10.0,
                        help='ps from the sign-off WNS within which an endpoint is critical')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    limit = arguments.limit / 100.0
    rows = []
    failed = False

    # -----------------------------------------------------------------------
    # Estimated against extracted delay
    # -----------------------------------------------------------------------

    extracted = read_paths(arguments.extracted)
    rows.append('path delay, clock pin of the launch register to endpoint, estimated against '
                'extracted, on the %d worst paths at SS' % len(extracted))
    rows.append('%-14s %6s %8s %9s %9s %9s %9s %6s  %s'
                % ('estimate', 'paths', 'missing', 'median', '|median|', 'p95 |e|', 'worst',
                   'over', 'result'))
    worst_lines = []
    for entry in arguments.estimate:
        name, path = entry.split('=', 1)
        result = compare_paths(extracted, read_paths(path), limit)
        failed |= not result['pass']
        rows.append('%-14s %6d %8d %+8.2f%% %8.2f%% %8.2f%% %+8.2f%% %6d  %s'
                    % (name, result['paths'], result['missing'], 100 * result['median'],
                       100 * result['median_abs'], 100 * result['p95_abs'],
                       100 * result['worst'][0], result['over'],
                       'PASS' if result['pass'] else 'FAIL'))
        error, reference = result['worst']
        worst_lines.append('  %-12s worst %+.2f%%: %s to %s, extracted %.1f ps'
                           % (name, 100 * error, reference['start'], reference['end'],
                              reference['delay']))
    rows += worst_lines
    rows.append('limit %.1f%% on every path' % arguments.limit)

    # -----------------------------------------------------------------------
    # Stage slack against sign-off
    # -----------------------------------------------------------------------

    if arguments.signoff:
        signoff = read_endpoint_slacks(arguments.signoff)
        signoff_wns = min(signoff.values())
        margins = read_margins(arguments.margins) if arguments.margins else {}
        worst_ends = sorted(signoff, key=signoff.get)[:arguments.endpoint_count]
        critical_ends = [end for end in worst_ends
                         if signoff[end] <= signoff_wns + arguments.critical]

        stage_wns = {}
        for entry in arguments.stage_wns:
            name, number = entry.split('=', 1)
            stage_wns[name] = float(number) if number else None
        for entry in arguments.stage:
            name, path = entry.split('=', 1)
            stage_wns[name] = read_stage_wns(path)
        endpoints = {}
        for entry in arguments.stage_endpoints:
            name, path = entry.split('=', 1)
            endpoints[name] = read_endpoint_slacks(path)

        rows.append('')
        rows.append('setup slack (ps) of each stage against sign-off at SS, WNS %.2f; loss is the '
                    "stage's slack less sign-off's" % signoff_wns)
        rows.append('%-8s %9s %9s %9s %9s %9s %9s %9s %9s %9s  %s'
                    % ('stage', 'wns', 'loss', 'retimed', 'loss', 'critical', 'median', 'p99',
                       'max', 'margin', 'result'))
        for name in stage_wns:
            wns = stage_wns[name]
            margin = margins.get(name)
            if wns is None or margin is None:
                rows.append('%-8s %9s  no figure or no margin  FAIL' % (name, '--'))
                failed = True
                continue
            losses = [wns - signoff_wns]
            line = '%-8s %9.2f %9.2f' % (name, wns, losses[0])
            if name in endpoints:
                slacks = endpoints[name]
                retimed = min(slacks.values())
                losses.append(retimed - signoff_wns)
                critical = [slacks[end] - signoff[end] for end in critical_ends if end in slacks]
                losses.append(max(critical))
                spread = [slacks[end] - signoff[end] for end in worst_ends if end in slacks]
                line += ' %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f' % (
                    retimed, losses[1], losses[2], statistics.median(spread),
                    percentile(spread, 0.99), max(spread))
            else:
                line += ' %9s %9s %9s %9s %9s %9s' % ('--', '--', '--', '--', '--', '--')
            within = max(losses) <= margin
            failed |= not within
            rows.append(line + ' %9.1f  %s' % (margin, 'PASS' if within else 'FAIL'))
        if endpoints:
            rows.append('retimed: WNS from each stage\'s database with the current layer values; '
                        'critical: its largest loss at the %d sign-off endpoints within %.0f ps '
                        'of the WNS; median, p99 and max: its loss at the %d worst'
                        % (len(critical_ends), arguments.critical, len(worst_ends)))
            rows.append('each loss of a stage must be within its margin')

    rows.append('')
    rows.append('correlation %s' % ('FAIL' if failed else 'PASS'))
    text = '\n'.join(rows) + '\n'
    with open(arguments.report, 'w') as report:
        report.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
