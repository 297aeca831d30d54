#!/usr/bin/env python3
"""Power of the clock network from the sign-off power report's table of
instances: the trunk, taps, tree buffers, SRAM branch and clock gates with
their copies. The registers' own clock pins are not counted."""

import argparse
import csv
import re
import sys

CLOCK_CELL = re.compile(r'^(clock_trunk_|clock_tap_|clkbuf_|sram_clock_root|sram_delay_)')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('table', help='instances.tsv of a sign-off power run')
    args = parser.parse_args()
    totals = {'clock network': [0, 0.0], 'clock gates': [0, 0.0], 'whole block': [0, 0.0]}
    try:
        rows = list(csv.DictReader(open(args.table), delimiter='\t'))
    except OSError as error:
        sys.exit(f"could not run: {error}")
    if not rows or 'total_w' not in rows[0]:
        sys.exit(f"could not run: no total_w column in {args.table}")
    for row in rows:
        power = float(row['total_w'])
        totals['whole block'][0] += 1
        totals['whole block'][1] += power
        if row['cell'].startswith('ICG'):
            key = 'clock gates'
        elif CLOCK_CELL.match(row['instance']):
            key = 'clock network'
        else:
            continue
        totals[key][0] += 1
        totals[key][1] += power
    for key, (count, power) in totals.items():
        print(f"{key:14s} {count:7d} cells {power * 1e3:8.2f} mW")


if __name__ == '__main__':
    main()
