#!/usr/bin/env python3
"""Copy of a SPEF with the dclk trunk nets' parasitics as the ECO stage's clock trunk rule is expected to give them.

The ECO stage routes the dclk trunk nets (the clock mux's output net, the root buffer's net, the stops' nets and the
side buffers' nets) at the minimum width and 0.072 um from their neighbours on M4 to M7, three times the minimum
spacing on M4 and M5. The clock refit lines the taps up before that route, so it needs the trunk's delays with the
spaced wires. This script writes a copy of the flow's SPEF in which every resistor of a net whose name matches one of
the given patterns is multiplied by --resistance and every capacitance of it (the net's total, its ground and its
coupling capacitors) by --capacitance. The factors are an estimate, from a trial of the rule (runs record 21); the
route gives the real values, which the checks after the ECO stage read.

Usage: trunk_spef.py INPUT OUTPUT --resistance R --capacitance C PATTERN...
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('input')
    parser.add_argument('output')
    parser.add_argument('--resistance', type=float, required=True)
    parser.add_argument('--capacitance', type=float, required=True)
    parser.add_argument('patterns', nargs='+', help='regular expressions matched against whole net names')
    args = parser.parse_args()
    patterns = [re.compile(pattern) for pattern in args.patterns]

    indices = {}
    in_name_map = False
    in_net = False
    section = ''
    scaled = set()
    with open(args.input) as source, open(args.output, 'w') as target:
        for line in source:
            if line.startswith('*NAME_MAP'):
                in_name_map = True
            elif in_name_map and line.startswith('*') and len(line) > 1 and line[1].isdigit():
                index, name = line.split(None, 1)
                name = name.strip().replace('\\', '')
                if any(pattern.fullmatch(name) for pattern in patterns):
                    indices[index] = name
            elif in_name_map and line.strip() and not line.startswith('*'):
                in_name_map = False
            if line.startswith('*D_NET'):
                fields = line.split()
                in_net = fields[1] in indices
                section = ''
                if in_net:
                    scaled.add(indices[fields[1]])
                    fields[2] = f'{float(fields[2]) * args.capacitance:.6g}'
                    line = ' '.join(fields) + '\n'
            elif line.startswith('*END'):
                in_net = False
            elif line.startswith('*CONN'):
                section = 'CONN'
            elif line.startswith('*CAP'):
                section = 'CAP'
            elif line.startswith('*RES'):
                section = 'RES'
            elif in_net and section in ('CAP', 'RES') and line.strip():
                fields = line.split()
                if section == 'RES' and len(fields) == 4:
                    fields[3] = f'{float(fields[3]) * args.resistance:.6g}'
                elif section == 'CAP' and len(fields) in (3, 4):
                    fields[-1] = f'{float(fields[-1]) * args.capacitance:.6g}'
                else:
                    sys.exit(f'trunk_spef: unparsed {section} line in {args.input}: {line.strip()}')
                line = ' '.join(fields) + '\n'
            target.write(line)

    missing = [pattern.pattern for pattern in patterns if not any(pattern.fullmatch(name) for name in scaled)]
    if missing:
        sys.exit(f'trunk_spef: no net of {args.input} matches {" ".join(missing)}')
    print(f'trunk_spef: {len(scaled)} nets scaled: {" ".join(sorted(scaled))}')


if __name__ == '__main__':
    main()
