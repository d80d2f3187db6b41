#!/usr/bin/env python3
"""Endpoint slacks of the layout timer set beside sign-off's, worst first."""

import argparse
import re
import sys


def layout_slacks(path):
    slacks = {}
    row = re.compile(r'^(\S+)\s+\([^)]*\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)')
    for line in open(path):
        match = row.match(line)
        if match:
            name = match.group(1)
            value = float(match.group(4))
            slacks[name] = min(value, slacks.get(name, value))
    if not slacks:
        sys.exit(f'FAIL: no endpoint slacks in {path}')
    return slacks


def signoff_slacks(path, side):
    slacks = {}
    wanted = 'max' if side == 'setup' else 'min'
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if fields[0] != 'slack' or len(fields) < 6 or fields[1] != wanted:
            continue
        name = fields[5]
        value = float(fields[4]) * 1000.0
        slacks[name] = min(value, slacks.get(name, value))
    if not slacks:
        sys.exit(f'FAIL: no {side} slacks in {path}')
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--side', choices=['setup', 'hold'], required=True)
    parser.add_argument('--layout', action='append', required=True, help='NAME=end-format report')
    parser.add_argument('--signoff', required=True, help="sign-off's sta.tsv of the mode and corner")
    parser.add_argument('--worst', type=int, default=10)
    args = parser.parse_args()

    reference = signoff_slacks(args.signoff, args.side)
    runs = []
    for entry in args.layout:
        name, path = entry.split('=', 1)
        runs.append((name, layout_slacks(path)))

    print(f'{args.side}: sign-off worst {min(reference.values()):.1f} ps over {len(reference)} endpoints')
    for name, slacks in runs:
        common = [end for end in reference if end in slacks]
        if not common:
            sys.exit(f'FAIL: {name} shares no endpoint with sign-off')
        differences = sorted(slacks[end] - reference[end] for end in common)
        worst_end = min(slacks, key=slacks.get)
        middle = differences[len(differences) // 2]
        print(f'{name}: worst {slacks[worst_end]:.1f} ps at {worst_end}; {len(common)} endpoints shared; '
              f'layout minus sign-off median {middle:+.1f}, range {differences[0]:+.1f} to {differences[-1]:+.1f} ps')

    print(f'worst {args.worst} endpoints of sign-off, slack in ps')
    print('endpoint'.ljust(60) + ' sign-off ' + ' '.join(name.rjust(10) for name, _ in runs))
    for end in sorted(reference, key=reference.get)[:args.worst]:
        values = ' '.join((f'{slacks[end]:10.1f}' if end in slacks else '         -') for _, slacks in runs)
        print(f'{end[:60].ljust(60)} {reference[end]:8.1f} {values}')


if __name__ == '__main__':
    main()
