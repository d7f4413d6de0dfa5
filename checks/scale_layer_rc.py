# ===========================================================================
# scale_layer_rc.py : copy of a layer RC file with scaled wire values
# ===========================================================================

import re
import sys


def scale(match, factor):
    return '%s %.5e' % (match.group(1), float(match.group(2)) * factor)


def main():
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(source) as tcl:
        text = tcl.read()
    scaled = 0
    lines = []
    for line in text.replace('\\\n', ' ').splitlines():
        if re.match(r'\s*set_(layer|wire)_rc\b', line) and '-via' not in line:
            line, count = re.subn(r'(-(?:[hv]_)?(?:resistance|capacitance))\s+(\S+)',
                                  lambda match: scale(match, factor), line)
            scaled += count
        lines.append(line)
    with open(target, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('scale_layer_rc: %d values times %g in %s' % (scaled, factor, target))
    return 0 if scaled else 1


if __name__ == '__main__':
    sys.exit(main())
