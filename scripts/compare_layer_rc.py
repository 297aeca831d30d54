#!/usr/bin/env python3
"""Compare the per-layer wire resistance and capacitance that placement and
global routing estimate with what the extraction gives on a routed layout.

Each routed signal net of at least --min-length um is split by layer from the
DEF, and least squares over all such nets gives the ohm and fF per um of each
layer that best explain the SPEF's net totals (via resistance lands on the
layers that the nets use)."""

import argparse
import collections
import re
import sys

import numpy


def read_layer_rc(path):
    values = {}
    for line in open(path):
        match = re.match(r'\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)', line)
        if match:
            # kohm and fF per um
            values[match.group(1)] = (float(match.group(2)) * 1000.0, float(match.group(3)))
    if not values:
        sys.exit(f"could not run: no set_layer_rc lines in {path}")
    return values


def read_def_lengths(path):
    nets = {}
    current = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('NETS '):
                in_nets = True
                continue
            if line.startswith('END NETS'):
                break
            if not in_nets:
                continue
            fields = line.split()
            if not fields:
                continue
            if fields[0] == '-':
                current = fields[1]
                nets[current] = collections.Counter()
                continue
            match = re.search(r'(?:ROUTED|NEW)\s+(M\d+)\s+(?:\d+\s+)?(.*)', line)
            if not match or current is None:
                continue
            layer = match.group(1)
            previous = None
            for x, y in re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', match.group(2)):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == '*' else int(x), previous[1] if y == '*' else int(y))
                nets[current][layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
    if not nets:
        sys.exit(f"could not run: no routed nets in {path}")
    return nets


def read_spef_totals(path):
    names = {}
    totals = {}
    c_scale = None
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('*C_UNIT'):
                number, unit = line.split()[1:3]
                c_scale = float(number) * {'PF': 1000.0, 'FF': 1.0}[unit.upper()]
            elif line.startswith('*R_UNIT'):
                if line.split()[2].upper() != 'OHM':
                    sys.exit(f"could not run: unexpected {line.strip()}")
            elif line.startswith('*D_NET'):
                fields = line.split()
                current = names.get(fields[1], fields[1])
                totals[current] = [float(fields[2]) * c_scale, 0.0]
                section = None
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*CAP') or line.startswith('*CONN') or line.startswith('*END'):
                section = None
            elif section == 'res':
                fields = line.split()
                if len(fields) == 4:
                    totals[current][1] += float(fields[3])
            elif current is None and re.match(r'\*\d+\s', line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
    if c_scale is None or not totals:
        sys.exit(f"could not run: no units or nets in {path}")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--rc', required=True, help="Tcl file with the estimate's set_layer_rc lines")
    parser.add_argument('--dbu', type=float, default=1000.0)
    parser.add_argument('--min-length', type=float, default=20.0)
    args = parser.parse_args()

    estimate = read_layer_rc(args.rc)
    lengths = read_def_lengths(args.def_file)
    totals = read_spef_totals(args.spef)

    layers = sorted({layer for counts in lengths.values() for layer in counts if layer in estimate and layer != 'M1'})
    rows, capacitance, resistance = [], [], []
    for name, counts in lengths.items():
        key = name if name in totals else name.replace('\\', '')
        microns = {layer: value / args.dbu for layer, value in counts.items()}
        if key not in totals or sum(microns.values()) < args.min_length or name.startswith('clk'):
            continue
        rows.append([microns.get(layer, 0.0) for layer in layers])
        capacitance.append(totals[key][0])
        resistance.append(totals[key][1])
    if len(rows) < 10 * len(layers):
        sys.exit(f"could not run: only {len(rows)} nets of at least {args.min_length} um matched the SPEF")

    matrix = numpy.array(rows)
    fit_c = numpy.linalg.lstsq(matrix, numpy.array(capacitance), rcond=None)[0]
    fit_r = numpy.linalg.lstsq(matrix, numpy.array(resistance), rcond=None)[0]
    print(f"{len(rows)} signal nets of at least {args.min_length:g} um")
    print(f"{'layer':6s} {'est fF/um':>10s} {'ext fF/um':>10s} {'ratio':>6s} {'est ohm/um':>11s} {'ext ohm/um':>11s} {'ratio':>6s}")
    for index, layer in enumerate(layers):
        est_r, est_c = estimate[layer]
        print(f"{layer:6s} {est_c:10.4f} {fit_c[index]:10.4f} {fit_c[index] / est_c:6.2f} "
              f"{est_r:11.2f} {fit_r[index]:11.2f} {fit_r[index] / est_r:6.2f}")


if __name__ == '__main__':
    main()
