#!/usr/bin/env python3
"""Fit the per-layer wire resistance and capacitance of the estimates to the
extraction of a routed layout, write them for the flow, or check written
values against another layout.

Each routed net of at least --min-length um is split by layer from the DEF,
with its vias counted by cut layer, and its totals are read from the SPEF. The
vias' resistance is known (the --rc file's set_layer_rc -via values, which are
the extraction's), so it is taken off each net's total before the fit. Least
squares over the nets then gives the ohm and fF per um of each layer.

Nets fall into four kinds:
  signal  every net that the DEF does not mark USE CLOCK;
  tree    clock nets driven by the clock tree's buffers (the tree builder's
          nets, leaves included);
  gated   clock nets driven by a clock gate's GCLK, which the estimate prices
          as signal nets;
  trunk   core_clk, the trunk's nets and the SRAM branch ahead of its tree.

Modes:
  --rc FILE                 print the fitted values of signal and tree nets
                            beside FILE's set_layer_rc values;
  --rc FILE --write OUT     the same, and write OUT, a Tcl file of the fitted
                            values that the flow reads (generated: never edit
                            it by hand);
  --rc FILE --check OUT     no fit: price each kind of net on this layout with
                            OUT's values and compare with the extraction.
A missing or unreadable input, or too few nets to fit, stops the script with
exit status 1."""

import argparse
import collections
import re
import sys

import numpy

LAYERS = ['M2', 'M3', 'M4', 'M5', 'M6', 'M7']
CUTS = {'VIA12': 'V1', 'VIA23': 'V2', 'VIA34': 'V3', 'VIA45': 'V4', 'VIA56': 'V5', 'VIA67': 'V6', 'VIA78': 'V7',
        'VIA89': 'V8'}
KINDS = ['signal', 'tree', 'gated', 'trunk']


def fail(message):
    sys.exit(f"could not run: {message}")


def read_layer_rc(path):
    """set_layer_rc lines of a Tcl file: {layer: (ohm/um, fF/um)} and {cut: ohm}."""
    layers, cuts = {}, {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    for line in text.splitlines():
        match = re.match(r'\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)', line)
        if match:
            layers[match.group(1)] = (float(match.group(2)) * 1000.0, float(match.group(3)))
        match = re.match(r'\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)', line)
        if match:
            cuts[match.group(1)] = float(match.group(2)) * 1000.0
    if not layers or not cuts:
        fail(f"no set_layer_rc -layer and -via lines in {path}")
    return layers, cuts


def read_directions(path):
    directions = {}
    layer = None
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    for line in handle:
        match = re.match(r'\s*LAYER\s+(\S+)\s*$', line)
        if match:
            layer = match.group(1)
        match = re.match(r'\s*DIRECTION\s+(HORIZONTAL|VERTICAL)', line)
        if match and layer:
            directions[layer] = 'H' if match.group(1) == 'HORIZONTAL' else 'V'
    missing = [layer for layer in LAYERS if layer not in directions]
    if missing:
        fail(f"no direction for {' '.join(missing)} in {path}")
    return directions


class Net:
    __slots__ = ('lengths', 'cuts', 'clock', 'gated')

    def __init__(self):
        self.lengths = collections.Counter()
        self.cuts = collections.Counter()
        self.clock = False
        self.gated = False


def read_def(path):
    """Routed length (dbu) by layer, vias by cut, and the USE CLOCK mark of every net."""
    nets = {}
    dbu = None
    current = None
    in_nets = False
    previous = None
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        for line in handle:
            if dbu is None:
                match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
                if match:
                    dbu = float(match.group(1))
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
                current = Net()
                nets[fields[1]] = current
                line = ' '.join(fields[2:])
            if current is None:
                continue
            if 'GCLK )' in line:
                current.gated = True
            if '+ USE CLOCK' in line:
                current.clock = True
            match = re.search(r'(?:ROUTED|NEW)\s+(M\d+)\s+(?:\d+\s+)?(.*)', line)
            if not match:
                continue
            layer = match.group(1)
            rest = match.group(2)
            previous = None
            for x, y in re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', rest):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == '*' else int(x), previous[1] if y == '*' else int(y))
                current.lengths[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
            via = re.search(r'\)\s+(VIA\d\d)\b', rest)
            if via:
                if via.group(1) not in CUTS:
                    fail(f"unknown via {via.group(1)} in {path}")
                current.cuts[CUTS[via.group(1)]] += 1
            elif re.search(r'\)\s+[A-Za-z]\w*\s*(;|$)', rest) and 'RECT' not in rest:
                fail(f"unparsed via in {path}: {line.strip()[:120]}")
    if dbu is None or not nets:
        fail(f"no units or no nets in {path}")
    return nets, dbu


def read_spef(path):
    """Total capacitance (fF) and the sum of resistors (ohm) of every net."""
    names = {}
    totals = {}
    c_scale = None
    current = None
    section = None
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        for line in handle:
            if line.startswith('*C_UNIT'):
                number, unit = line.split()[1:3]
                c_scale = float(number) * {'PF': 1000.0, 'FF': 1.0}[unit.upper()]
            elif line.startswith('*R_UNIT'):
                if line.split()[2].upper() != 'OHM':
                    fail(f"unexpected {line.strip()} in {path}")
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
        fail(f"no units or no nets in {path}")
    return totals


def kind_of(name, net):
    if not net.clock:
        return 'signal'
    if name == 'core_clk' or name.startswith('clock_trunk') or name.startswith('sram_'):
        return 'trunk'
    if net.gated:
        return 'gated'
    return 'tree'


def collect(def_file, spef_file, min_length):
    nets, dbu = read_def(def_file)
    totals = read_spef(spef_file)
    rows = {kind: [] for kind in KINDS}
    for name, net in nets.items():
        key = name if name in totals else name.replace('\\', '')
        if key not in totals:
            continue
        microns = {layer: value / dbu for layer, value in net.lengths.items()}
        routed = sum(microns.get(layer, 0.0) for layer in LAYERS)
        if routed < min_length:
            continue
        rows[kind_of(name, net)].append((name, microns, net.cuts, totals[key][0], totals[key][1]))
    return rows


def fit(rows, cuts, what):
    if len(rows) < 10 * len(LAYERS):
        fail(f"only {len(rows)} {what} nets to fit")
    matrix = numpy.array([[microns.get(layer, 0.0) for layer in LAYERS] for _, microns, _, _, _ in rows])
    capacitance = numpy.array([c for _, _, _, c, _ in rows])
    via_r = numpy.array([sum(count * cuts[cut] for cut, count in vias.items()) for _, _, vias, _, _ in rows])
    resistance = numpy.array([r for _, _, _, _, r in rows]) - via_r
    used = matrix.sum(axis=0)
    fit_c, fit_r = numpy.zeros(len(LAYERS)), numpy.zeros(len(LAYERS))
    columns = [index for index in range(len(LAYERS)) if used[index] > 0.001 * used.sum()]
    fit_c[columns] = numpy.linalg.lstsq(matrix[:, columns], capacitance, rcond=None)[0]
    fit_r[columns] = numpy.linalg.lstsq(matrix[:, columns], resistance, rcond=None)[0]
    values = {}
    for index, layer in enumerate(LAYERS):
        values[layer] = (fit_r[index], fit_c[index], used[index])
    return values, via_r.sum(), used.sum()


def by_direction(values, via_total, length, directions):
    """Ohm and fF per um by direction, the vias spread over the length."""
    result = {}
    for direction in 'HV':
        layers = [layer for layer in LAYERS if directions[layer] == direction and values[layer][2] > 0]
        weight = sum(values[layer][2] for layer in layers)
        r = sum(values[layer][0] * values[layer][2] for layer in layers) / weight + via_total / length
        c = sum(values[layer][1] * values[layer][2] for layer in layers) / weight
        result[direction] = (r, c)
    return result


def print_fit(title, values, estimate, count, length):
    print(f"{title}: {count} nets, {length / 1000.0:.1f} mm routed on M2 to M7")
    print(f"{'layer':6s} {'share':>6s} {'est fF/um':>10s} {'fit fF/um':>10s} {'ratio':>6s} "
          f"{'est ohm/um':>11s} {'fit ohm/um':>11s} {'ratio':>6s}")
    for layer in LAYERS:
        r, c, used = values[layer]
        est_r, est_c = estimate[layer]
        if used == 0:
            print(f"{layer:6s} {0:6.1%} {est_c:10.4f} {'-':>10s} {'-':>6s} {est_r:11.2f} {'-':>11s} {'-':>6s}")
            continue
        print(f"{layer:6s} {used / length:6.1%} {est_c:10.4f} {c:10.4f} {c / est_c:6.2f} "
              f"{est_r:11.2f} {r:11.2f} {r / est_r:6.2f}")


def write_values(path, args, signal, signal_wire, tree, tree_wire):
    def tcl(value):
        return f"{value:.6g}"
    lines = [
        "# Generated by scripts/compare_layer_rc.py (make fit-rc); do not edit by hand.",
        f"# Fitted to {args.label}: its routed DEF and the sign-off",
        f"# extraction at SS, nets of at least {args.min_length:g} um. Units are the estimate's: kohm and",
        "# fF per um.",
        "",
        "# Signal nets, per layer, for estimates from global routes.",
        "set fitted_layer_rc {",
    ]
    for layer in LAYERS:
        r, c, _ = signal[layer]
        lines.append(f"    {layer} {{{tcl(r / 1000.0)} {tcl(c)}}}")
    lines.append("}")
    lines += [
        "",
        "# Signal nets, and the nets behind clock gates, which the estimate prices as",
        "# signals, by direction with the vias spread over the length, for estimates",
        "# from the placement.",
        f"set fitted_signal_wire {{H {{{tcl(signal_wire['H'][0] / 1000.0)} {tcl(signal_wire['H'][1])}}} "
        f"V {{{tcl(signal_wire['V'][0] / 1000.0)} {tcl(signal_wire['V'][1])}}}}}",
        "",
        "# The clock tree's nets (leaves included), by direction with the vias spread",
        "# over the length. The placement estimate prices clock nets by the clock",
        "# routing layers, so the tree stages set these on them.",
        f"set fitted_clock_wire {{H {{{tcl(tree_wire['H'][0] / 1000.0)} {tcl(tree_wire['H'][1])}}} "
        f"V {{{tcl(tree_wire['V'][0] / 1000.0)} {tcl(tree_wire['V'][1])}}}}}",
        "",
        "# The clock tree's nets per layer, for the record only.",
        "set fitted_clock_layer_rc {",
    ]
    for layer in LAYERS:
        r, c, _ = tree[layer]
        lines.append(f"    {layer} {{{tcl(r / 1000.0)} {tcl(c)}}}")
    lines.append("}")
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def read_values(path):
    """The fitted file back: per-layer signal values and per-direction wires (ohm, fF per um)."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    layers = {}
    block = re.search(r'set fitted_layer_rc \{(.*?)\n\}', text, re.S)
    if not block:
        fail(f"no fitted_layer_rc in {path}")
    for layer, r, c in re.findall(r'(M\d)\s+\{(\S+)\s+(\S+)\}', block.group(1)):
        layers[layer] = (float(r) * 1000.0, float(c))
    wires = {}
    for name in ('signal', 'clock'):
        match = re.search(rf'set fitted_{name}_wire \{{H \{{(\S+) (\S+)\}} V \{{(\S+) (\S+)\}}\}}', text)
        if not match:
            fail(f"no fitted_{name}_wire in {path}")
        values = [float(value) for value in match.groups()]
        wires[name] = {'H': (values[0] * 1000.0, values[1]), 'V': (values[2] * 1000.0, values[3])}
    if sorted(layers) != LAYERS:
        fail(f"fitted_layer_rc in {path} does not hold {' '.join(LAYERS)}")
    return layers, wires


def check(rows, cuts, values_path, directions, estimate):
    layers, wires = read_values(values_path)
    print(f"values of {values_path} on this layout, no fit:")
    print(f"{'nets':8s} {'count':>6s} {'mm':>7s} {'model':>12s} {'C ratio':>8s} {'R ratio':>8s} "
          f"{'C spread':>9s} {'R spread':>9s}")
    for kind in KINDS:
        if not rows[kind]:
            continue
        for model in ('platform', 'fitted layer', 'fitted wire'):
            predicted_c, predicted_r, extracted_c, extracted_r = [], [], [], []
            length = 0.0
            for _, microns, vias, c, r in rows[kind]:
                via_r = sum(count * cuts[cut] for cut, count in vias.items())
                if model == 'fitted wire':
                    wire = wires['clock' if kind in ('tree', 'trunk') else 'signal']
                    pc = sum(microns.get(layer, 0.0) * wire[directions[layer]][1] for layer in LAYERS)
                    pr = sum(microns.get(layer, 0.0) * wire[directions[layer]][0] for layer in LAYERS)
                else:
                    table = estimate if model == 'platform' else layers
                    pc = sum(microns.get(layer, 0.0) * table[layer][1] for layer in LAYERS)
                    pr = sum(microns.get(layer, 0.0) * table[layer][0] for layer in LAYERS) + via_r
                predicted_c.append(pc)
                predicted_r.append(pr)
                extracted_c.append(c)
                extracted_r.append(r)
                length += sum(microns.get(layer, 0.0) for layer in LAYERS)
            pc, pr = numpy.array(predicted_c), numpy.array(predicted_r)
            ec, er = numpy.array(extracted_c), numpy.array(extracted_r)
            spread_c = numpy.std(pc / ec - 1.0)
            spread_r = numpy.std(pr / numpy.maximum(er, 1e-9) - 1.0)
            print(f"{kind:8s} {len(ec):6d} {length / 1000.0:7.1f} {model:>12s} {pc.sum() / ec.sum():8.3f} "
                  f"{pr.sum() / er.sum():8.3f} {spread_c:9.1%} {spread_r:9.1%}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--rc', required=True, help="Tcl file with the platform's set_layer_rc lines")
    parser.add_argument('--lef', help='technology LEF, for the layer directions (with --write or --check)')
    parser.add_argument('--min-length', type=float, default=20.0)
    parser.add_argument('--write', help='write the fitted values to this Tcl file')
    parser.add_argument('--check', help='price this layout with the fitted values of this file, without a fit')
    parser.add_argument('--label', default='one routed layout', help='what the layout is, for the written file')
    args = parser.parse_args()
    if (args.write or args.check) and not args.lef:
        fail("--write and --check need --lef")

    estimate, cuts = read_layer_rc(args.rc)
    for cut in CUTS.values():
        if cut not in cuts and cut not in ('V7', 'V8'):
            fail(f"no via resistance for {cut} in {args.rc}")
    cuts.setdefault('V7', 0.0)
    cuts.setdefault('V8', 0.0)
    rows = collect(args.def_file, args.spef, args.min_length)
    counts = ', '.join(f"{len(rows[kind])} {kind}" for kind in KINDS)
    print(f"nets of at least {args.min_length:g} um: {counts}")

    if args.check:
        check(rows, cuts, args.check, read_directions(args.lef), estimate)
        return

    signal, signal_vias, signal_length = fit(rows['signal'] + rows['gated'], cuts, 'signal')
    tree, tree_vias, tree_length = fit(rows['tree'], cuts, 'clock tree')
    print_fit('signal nets and nets behind clock gates', signal, estimate,
              len(rows['signal']) + len(rows['gated']), signal_length)
    print_fit('clock tree nets', tree, estimate, len(rows['tree']), tree_length)
    if args.write:
        directions = read_directions(args.lef)
        signal_wire = by_direction(signal, signal_vias, signal_length, directions)
        tree_wire = by_direction(tree, tree_vias, tree_length, directions)
        for title, wire in (('signal', signal_wire), ('clock tree', tree_wire)):
            print(f"{title} by direction, vias included: " + ', '.join(
                f"{d} {wire[d][0]:.2f} ohm/um {wire[d][1]:.4f} fF/um" for d in 'HV'))
        write_values(args.write, args, signal, signal_wire, tree, tree_wire)
        print(f"wrote {args.write}")


if __name__ == '__main__':
    main()
