#!/usr/bin/env python3
"""Checks that a set of corner SPEF files scales one extraction as sign-off's corners do.

Usage: spef_corners.py SLOW.spef FAST.spef TYP.spef [--slow 1.12 --fast 0.88 --typ 1.0]

Sign-off extracts once with the kit's rules and scales the capacitance alone at each corner
(slow 1.12, fast 0.88, typical 1.0), keeping the rules' resistance. A flow that writes its own
corner files should give each net the same ratios: its total capacitance at the fast corner
0.88 / 1.12 of that at the slow corner, at the typical 1.0 / 1.12, and the same resistance at
all three. The check reads every net of the three files and fails on any net whose ratio is
more than 1% off, on a net that one file lacks, and on a file it cannot read.
"""
import argparse
import sys

TOLERANCE = 0.01
MIN_CAP_PF = 1e-3


def read_spef(path):
    """Returns {net name: (total capacitance in pF, total resistance in ohm)}."""
    names = {}
    nets = {}
    c_unit = None
    r_unit = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {'PF': 1.0, 'FF': 1e-3}[unit.upper()]
            elif line.startswith('*R_UNIT'):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {'OHM': 1.0, 'KOHM': 1e3}[unit.upper()]
            elif line.startswith('*NAME_MAP'):
                section = 'map'
            elif line.startswith('*D_NET'):
                if c_unit is None or r_unit is None:
                    raise ValueError(f'{path}: *D_NET before *C_UNIT and *R_UNIT')
                fields = line.split()
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]) * c_unit, 0.0]
                section = 'net'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*CONN') or line.startswith('*CAP'):
                section = 'net'
            elif line.startswith('*END'):
                section = None
                net = None
            elif section == 'map' and line.startswith('*'):
                fields = line.split()
                if len(fields) != 2:
                    section = None
                else:
                    names[fields[0]] = fields[1]
            elif section == 'res' and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    raise ValueError(f'{path}: unparsed resistor line: {line.strip()}')
                nets[net][1] += float(fields[3]) * r_unit
    if not nets:
        raise ValueError(f'{path}: no *D_NET')
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('slow')
    parser.add_argument('fast')
    parser.add_argument('typ')
    parser.add_argument('--slow-factor', type=float, default=1.12)
    parser.add_argument('--fast-factor', type=float, default=0.88)
    parser.add_argument('--typ-factor', type=float, default=1.0)
    args = parser.parse_args()
    try:
        slow = read_spef(args.slow)
        others = {'fast': (read_spef(args.fast), args.fast_factor),
                  'typ': (read_spef(args.typ), args.typ_factor)}
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f'FAIL spef_corners: {error}')
        return 1
    failed = 0
    for corner, (nets, factor) in others.items():
        expected = factor / args.slow_factor
        missing = set(slow) ^ set(nets)
        cap_off = []
        res_off = []
        worst = None
        for name, (cap, res) in slow.items():
            if name not in nets:
                continue
            other_cap, other_res = nets[name]
            if cap >= MIN_CAP_PF:
                ratio = other_cap / cap
                if worst is None or abs(ratio / expected - 1) > abs(worst / expected - 1):
                    worst = ratio
                if abs(ratio / expected - 1) > TOLERANCE:
                    cap_off.append(name)
            if res > 0 and abs(other_res / res - 1) > TOLERANCE:
                res_off.append(name)
        line = (f'{corner}: {len(nets)} nets, capacitance {expected:.4f} of slow expected, '
                f'worst {worst if worst is not None else float("nan"):.4f}; {len(cap_off)} nets off in capacitance, {len(res_off)} in '
                f'resistance, {len(missing)} in one file only')
        if cap_off or res_off or missing or worst is None:
            failed += 1
            print(f'FAIL spef_corners {line}')
            for name in (cap_off + res_off + sorted(missing))[:5]:
                print(f'  {name}')
        else:
            print(f'PASS spef_corners {line}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
