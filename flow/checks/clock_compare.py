#!/usr/bin/env python3
import argparse
import re
import sys

REGISTERS = re.compile(r'^(slow|fast)\s+registers\s+(\d+)\s+latency\s+([-0-9.]+) to\s+([-0-9.]+), mean\s+([-0-9.]+)\s+skew\s+([-0-9.]+)$')
PORTS = re.compile(r'^(slow|fast)\s+port registers\s+(\d+)\s+latency\s+([-0-9.]+) to\s+([-0-9.]+)\s+from the mean\s+([-+0-9.]+)\s+([-+0-9.]+)$')
ENGINE = re.compile(r'^(slow|fast)\s+(g_engine\[\d\]\.u_engine)\s+pin\s+([-0-9.]+) \+ inside\s+([-0-9.]+) =\s+([-0-9.]+)\s+from the mean\s+([-+0-9.]+)$')


def read_report(path):
    figures = {}
    with open(path) as file:
        for line in file:
            line = line.rstrip()
            match = REGISTERS.match(line)
            if match:
                corner = match.group(1)
                figures[(corner, 'register count')] = float(match.group(2))
                figures[(corner, 'register skew')] = float(match.group(6))
                figures[(corner, 'register mean')] = float(match.group(5))
                continue
            match = PORTS.match(line)
            if match:
                corner = match.group(1)
                figures[(corner, 'port registers earliest')] = float(match.group(3))
                figures[(corner, 'port registers latest')] = float(match.group(4))
                continue
            match = ENGINE.match(line)
            if match:
                figures[(match.group(1), match.group(2) + ' arrival')] = float(match.group(5))
    for corner in ('slow', 'fast'):
        if (corner, 'register skew') not in figures:
            sys.exit(f'{path}: no register line at the {corner} corner')
        if (corner, 'port registers latest') not in figures:
            sys.exit(f'{path}: no port register line at the {corner} corner')
        engines = [key for key in figures if key[0] == corner and key[1].startswith('g_engine')]
        if len(engines) != 8:
            sys.exit(f'{path}: {len(engines)} engine lines at the {corner} corner, not 8')
    return figures


def main():
    parser = argparse.ArgumentParser(description='Clock arrivals of two layouts of one level, side by side.')
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--limit', type=float, required=True, help='ps')
    args = parser.parse_args()

    before = read_report(args.before)
    after = read_report(args.after)
    worst = 0.0
    failed = []
    print(f'{"corner":6s} {"figure":34s} {"before":>8s} {"after":>8s} {"change":>7s}')
    for key in sorted(before):
        if key not in after:
            sys.exit(f'{args.after}: no {key[1]} at the {key[0]} corner')
        corner, figure = key
        change = after[key] - before[key]
        if figure == 'register count':
            print(f'{corner:6s} {figure:34s} {before[key]:8.0f} {after[key]:8.0f} {change:+7.0f}')
            continue
        print(f'{corner:6s} {figure:34s} {before[key]:8.1f} {after[key]:8.1f} {change:+7.1f}')
        if figure == 'register mean':
            continue
        worst = max(worst, abs(change))
        if abs(change) > args.limit:
            failed.append(f'{figure} at the {corner} corner moved {change:+.1f} ps')
    if failed:
        print('FAIL: ' + '; '.join(failed))
        sys.exit(1)
    print(f'PASS: engine arrivals, port registers and register skew within {args.limit} ps (worst {worst:.1f} ps)')


if __name__ == '__main__':
    main()
