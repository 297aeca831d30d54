#!/usr/bin/env python3
"""Least insertion delay of a clock that the floorplan allows, against routed layouts."""

import argparse
import os
import re
import subprocess
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_layer_rc import fail, read_def, read_directions, read_layer_rc, read_values  # noqa: E402

TRUNK_NET = re.compile(r'^(core_clk|clock_trunk_(feed_)?\d+_net|clock_tap_(driver|repeater|root)_\d+_net)$')
LAYERS = {'M6': ['V1', 'V2', 'V3', 'V4', 'V5'], 'M7': ['V1', 'V2', 'V3', 'V4', 'V5', 'V6']}
STAGES = 12
MIDDLE = 6
SEGMENTS = 10
TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'clock_bound.tcl')


def read_trunk_spef(path, names):
    """Total capacitance (fF), sum of resistors (ohm) and pin count of the named nets."""
    nets = {}
    name_map = {}
    c_scale = None
    current = None
    section = None
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == '*C_UNIT':
                    scales = {'PF': 1000.0, 'FF': 1.0}
                    if fields[2].upper() not in scales:
                        fail(f"unexpected {line.strip()} in {path}")
                    c_scale = float(fields[1]) * scales[fields[2].upper()]
                elif fields[0] == '*R_UNIT' and fields[2].upper() != 'OHM':
                    fail(f"unexpected {line.strip()} in {path}")
                elif fields[0] == '*D_NET':
                    name = name_map.get(fields[1], fields[1])
                    current = None
                    if name in names:
                        if c_scale is None:
                            fail(f"no *C_UNIT ahead of the nets in {path}")
                        current = nets[name] = [float(fields[2]) * c_scale, 0.0, 0]
                    section = None
                elif fields[0] in ('*NAME_MAP', '*CONN', '*RES'):
                    section = fields[0]
                elif fields[0].startswith('*') and not fields[0][1:].isdigit() and fields[0] not in ('*I', '*P', '*N'):
                    section = None
                elif section == '*NAME_MAP':
                    name_map[fields[0]] = fields[1]
                elif current is not None and section == '*CONN' and fields[0] in ('*I', '*P'):
                    current[2] += 1
                elif current is not None and section == '*RES':
                    if len(fields) != 4:
                        raise ValueError
                    current[1] += float(fields[3])
            except (IndexError, ValueError):
                fail(f"unparsed line in {path}: {line.strip()[:80]}")
    return nets


def fit_trunk(def_file, spef_file, cuts, min_length):
    """Ohm and fF per um of M6 and M7, and per pin, of the trunk's nets."""
    routed, dbu = read_def(def_file)
    names = {name for name in routed if TRUNK_NET.match(name)}
    extracted = read_trunk_spef(spef_file, names)
    rows = []
    for name in sorted(names):
        lengths = {layer: routed[name].lengths.get(layer, 0) / dbu for layer in LAYERS}
        if name not in extracted or sum(lengths.values()) < min_length:
            continue
        via_r = sum(count * cuts[cut] for cut, count in routed[name].cuts.items())
        capacitance, resistance, pins = extracted[name]
        rows.append((name, lengths['M6'], lengths['M7'], pins, capacitance, resistance - via_r))
    if len(rows) < 8:
        fail(f"only {len(rows)} trunk nets of at least {min_length:g} um on M6 and M7 in {def_file} and {spef_file}")
    matrix = numpy.array([[m6, m7, pins] for _, m6, m7, pins, _, _ in rows])
    capacitance = numpy.array([row[4] for row in rows])
    resistance = numpy.array([row[5] for row in rows])
    fit_c = numpy.linalg.lstsq(matrix, capacitance, rcond=None)[0]
    fit_r = numpy.linalg.lstsq(matrix, resistance, rcond=None)[0]
    if min(fit_c[:2]) <= 0 or min(fit_r[:2]) <= 0:
        fail(f"the trunk fit gives no positive wire values: R {fit_r} C {fit_c}")
    spread_c = numpy.sqrt(numpy.mean((matrix @ fit_c - capacitance) ** 2)) / numpy.mean(capacitance)
    spread_r = numpy.sqrt(numpy.mean((matrix @ fit_r - resistance) ** 2)) / numpy.mean(resistance)
    return {'M6': (fit_r[0], fit_c[0]), 'M7': (fit_r[1], fit_c[1]), 'pin': (fit_r[2], fit_c[2]),
            'nets': len(rows), 'length': matrix[:, :2].sum(), 'spread': (spread_r, spread_c)}


def read_derates(path):
    """The design-wide set_timing_derate lines of a constraints file."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    lines = []
    for line in text.splitlines():
        if re.match(r'\s*set_timing_derate\s+-(early|late)\s+[0-9.]+\s+-(cell|net)_delay\s*$', line):
            lines.append(line.strip())
    for kind in ('cell', 'net'):
        if not any('-late' in line and f'-{kind}_delay' in line for line in lines):
            fail(f"no design-wide late {kind} derate in {path}")
    return lines


def spef_header(top):
    return '\n'.join(['*SPEF "IEEE 1481-1998"', f'*DESIGN "{top}"', '*DATE "0"', '*VENDOR "groyne"',
                      '*PROGRAM "clock_bound.py"', '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"',
                      '*DIVIDER /', '*DELIMITER :', '*BUS_DELIMITER [ ]', '*T_UNIT 1 PS', '*C_UNIT 1 FF',
                      '*R_UNIT 1 OHM', '*L_UNIT 1 HENRY', '', ''])


def write_net(handle, net, pins, caps, resistors):
    total = sum(c for _, c in caps)
    handle.write(f'*D_NET {net} {total:.6g}\n*CONN\n')
    for pin, direction in pins:
        handle.write(f'*I {pin} {direction}\n')
    handle.write('*CAP\n')
    for index, (node, capacitance) in enumerate(caps, 1):
        handle.write(f'{index} {node} {capacitance:.6g}\n')
    handle.write('*RES\n')
    for index, (a, b, resistance) in enumerate(resistors, 1):
        handle.write(f'{index} {a} {b} {resistance:.6g}\n')
    handle.write('*END\n\n')


def wire_net(handle, net, driver, load, length, ohm, ff, end_r, end_c):
    """A distributed wire between two pins, with a via stack and pin access at each end."""
    piece = length / SEGMENTS
    nodes = [f'{net}:{index}' for index in range(SEGMENTS + 1)]
    if end_r == 0:
        nodes[0], nodes[-1] = driver, load
    caps = [(node, ff * piece) for node in nodes]
    caps[0] = (nodes[0], end_c + ff * piece / 2)
    caps[-1] = (nodes[-1], end_c + ff * piece / 2)
    resistors = [(first, second, ohm * piece) for first, second in zip(nodes, nodes[1:])]
    if end_r != 0:
        resistors = [(driver, nodes[0], end_r)] + resistors + [(nodes[-1], load, end_r)]
    write_net(handle, net, [(driver, 'O'), (load, 'I')], caps, resistors)


def comb_net(handle, net, driver, loads, arm, ohm, ff):
    """A leaf net: the driver in the middle of a wire of two arms, the loads spread along both."""
    pins = [(driver, 'O')] + [(load, 'I') for load in loads]
    caps, resistors = [], []
    for half in (loads[:len(loads) // 2], loads[len(loads) // 2:]):
        previous = driver
        piece = arm / len(half)
        for load in half:
            resistors.append((previous, load, ohm * piece))
            caps.append((load, ff * piece))
            previous = load
    write_net(handle, net, pins, caps, resistors)


def run_tool(environment, log):
    tool = os.environ.get('ROUTER')
    if not tool:
        fail("ROUTER must name the layout tool")
    threads = os.environ.get('THREADS', '4')
    env = dict(os.environ, **environment)
    try:
        result = subprocess.run(tool.split() + ['-threads', threads, '-exit', TCL], env=env,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        fail(f"{tool}: {error}")
    with open(log, 'w') as handle:
        handle.write(result.stdout)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or 'DONE' not in lines:
        errors = [line for line in lines if line.startswith('[ERROR')] or \
            [line for line in lines if line.startswith('ERROR') or 'Error' in line]
        fail(f"timing session failed ({log}): {errors[-1] if errors else (lines[-1] if lines else 'no output')}")
    return lines


def pin_figures(lines):
    figures = {}
    for line in lines:
        if line.startswith('PIN '):
            fields = line.split()
            try:
                figures[fields[1]] = (float(fields[2]), float(fields[3]))
            except (IndexError, ValueError):
                fail(f"unparsed line of a timing session: {line}")
    return figures


def time_fixture(args, work, name, top, liberty, write, input_slew, derates):
    netlist = os.path.join(work, f'{name}.v')
    spef = os.path.join(work, f'{name}.spef')
    pins = os.path.join(work, f'{name}.pins')
    write(netlist, spef, pins)
    lines = run_tool({'BOUND_MODE': 'fixture', 'BOUND_LEF': ' '.join(args.lef), 'BOUND_LIBERTY': ' '.join(liberty),
                      'BOUND_NETLIST': netlist, 'BOUND_TOP': top, 'BOUND_SPEF': spef, 'BOUND_PINS': pins,
                      'BOUND_INPUT_SLEW': f'{input_slew:g}', 'BOUND_DERATES': '; '.join(derates)},
                     os.path.join(work, f'{name}.log'))
    return pin_figures(lines)


# repeated wire
def chain_writer(chains, wires, cuts):
    def write(netlist, spef, pins):
        with open(netlist, 'w') as v, open(spef, 'w') as p, open(pins, 'w') as m:
            ports = [f'in_{index}' for index in range(len(chains))]
            v.write(f'module chains ({", ".join(ports)});\n')
            for port in ports:
                v.write(f'  input {port};\n')
            p.write(spef_header('chains'))
            for index, (layer, buffer, spacing) in enumerate(chains):
                ohm, ff = wires[layer]
                pin_r, pin_c = wires['pin']
                end_r = pin_r + sum(cuts[cut] for cut in LAYERS[layer])
                previous = f'in_{index}'
                for stage in range(STAGES + 1):
                    net = f'c{index}_n{stage}'
                    output = f'.Y({net})' if stage < STAGES else '.Y()'
                    if stage < STAGES:
                        v.write(f'  wire {net};\n')
                    v.write(f'  {buffer} c{index}_u{stage} (.A({previous}), {output});\n')
                    if stage < STAGES:
                        wire_net(p, net, f'c{index}_u{stage}:Y', f'c{index}_u{stage + 1}:A', spacing, ohm, ff,
                                 end_r, pin_c)
                    previous = net
                for stage in (MIDDLE - 1, MIDDLE, MIDDLE + 1):
                    m.write(f'c{index}_u{stage}/A\n')
            v.write('endmodule\n')
    return write


def sweep(args, work, wires, cuts, derates):
    chains = [(layer, buffer, spacing) for layer in LAYERS for buffer in args.buffers for spacing in args.spacings]
    write = chain_writer(chains, wires, cuts)
    results = {}
    for corner, liberty in (('ss', args.liberty_ss), ('tt', args.liberty_tt)):
        figures = time_fixture(args, work, f'chains_{corner}', 'chains', liberty, write, args.input_slew, derates)
        for index, chain in enumerate(chains):
            try:
                before, here, after = [figures[f'c{index}_u{stage}/A'] for stage in (MIDDLE - 1, MIDDLE, MIDDLE + 1)]
            except KeyError as error:
                fail(f"no figures for chain {index} at {corner}: {error}")
            delay = after[0] - here[0]
            if abs(delay - (here[0] - before[0])) > 0.5:
                fail(f"chain {chain} at {corner} is not steady by stage {MIDDLE}")
            slew = max(before[1], here[1], after[1])
            results.setdefault(chain, {})[corner] = (delay, slew)
    table = []
    for (layer, buffer, spacing), corners in results.items():
        delay, slew = corners['ss']
        table.append({'layer': layer, 'buffer': buffer, 'spacing': spacing, 'delay': delay,
                      'ps_per_um': delay / spacing, 'slew': slew, 'slew_tt': corners['tt'][1]})
    return table


# gate and leaf
def gate_writer(gates, leaf_buffer, flop, wire, gate_wire, leaf_arm, leaf_pins):
    def write(netlist, spef, pins):
        ohm, ff = wire
        with open(netlist, 'w') as v, open(spef, 'w') as p, open(pins, 'w') as m:
            ports = [f'in_{index}' for index in range(len(gates))]
            v.write(f'module gates ({", ".join(ports + ["tie"])});\n  input tie;\n')
            for port in ports:
                v.write(f'  input {port};\n')
            p.write(spef_header('gates'))
            for index, gate in enumerate(gates):
                v.write(f'  wire g{index}_gclk, g{index}_leaf;\n')
                v.write(f'  {gate} g{index} (.CLK(in_{index}), .ENA(tie), .SE(tie), .GCLK(g{index}_gclk));\n')
                v.write(f'  {leaf_buffer} g{index}_b (.A(g{index}_gclk), .Y(g{index}_leaf));\n')
                wire_net(p, f'g{index}_gclk', f'g{index}:GCLK', f'g{index}_b:A', gate_wire, ohm, ff, 0.0, 0.0)
                loads = []
                for flop_index in range(leaf_pins):
                    name = f'g{index}_r{flop_index}'
                    v.write(f'  {flop} {name} (.CLK(g{index}_leaf), .D(tie), .SE(tie), .SI(tie), .QN());\n')
                    loads.append(f'{name}:CLK')
                    m.write(f'{name}/CLK\n')
                comb_net(p, f'g{index}_leaf', f'g{index}_b:Y', loads, leaf_arm, ohm, ff)
                m.write(f'g{index}/CLK\ng{index}_b/A\n')
            v.write('endmodule\n')
    return write


def gate_and_leaf(args, work, derates, input_slew, clock_wire):
    write = gate_writer(args.gates, args.leaf_buffer, args.flop, clock_wire, args.gate_wire, args.leaf_wire / 2,
                        args.leaf_pins)
    results = {}
    for corner, liberty in (('ss', args.liberty_ss), ('tt', args.liberty_tt)):
        figures = time_fixture(args, work, f'gates_{corner}', 'gates', liberty, write, input_slew, derates)
        for index, gate in enumerate(args.gates):
            try:
                start = figures[f'g{index}/CLK'][0]
                leaf = figures[f'g{index}_b/A']
                flops = [figures[f'g{index}_r{flop}/CLK'] for flop in range(args.leaf_pins)]
            except KeyError as error:
                fail(f"no figures for gate {gate} at {corner}: {error}")
            results.setdefault(gate, {})[corner] = {
                'gate': leaf[0] - start, 'gate_slew': leaf[1],
                'leaf': max(arrival for arrival, _ in flops) - leaf[0], 'leaf_slew': max(slew for _, slew in flops)}
    return results


# routed layouts
def measure_layout(args, work, name, database, spef):
    lines = run_tool({'BOUND_MODE': 'layout', 'BOUND_LIBERTY': ' '.join(args.liberty_ss), 'BOUND_DB': database,
                      'BOUND_SDC': args.sdc, 'BOUND_SPEF': spef, 'BOUND_CLOCK': args.clock},
                     os.path.join(work, f'layout_{name}.log'))
    port = None
    taps = {}
    sinks = []
    elsewhere = []
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == 'PORT':
                port = (float(fields[2]), float(fields[3]))
            elif fields[0] == 'TAP':
                taps[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == 'SINK':
                sinks.append((fields[1], fields[2], float(fields[3]), float(fields[4]), float(fields[5]),
                              fields[6] == '1'))
            elif fields[0] == 'ELSEWHERE':
                elsewhere.append((fields[1], float(fields[2])))
        except (IndexError, ValueError):
            fail(f"unparsed line of the {name} session: {line}")
    if port is None or not taps or not sinks:
        fail(f"the {name} session gave no port, taps or sinks")
    regions = []
    for tap in sorted(taps, key=lambda text: int(text.rsplit('_', 1)[1])):
        members = [sink for sink in sinks if sink[0] == tap]
        if not members:
            fail(f"{tap} of {name} reaches no register")
        far = max(members, key=lambda sink: abs(sink[2] - port[0]) + abs(sink[3] - port[1]))
        late = max(members, key=lambda sink: sink[4])
        regions.append({'tap': tap, 'at': taps[tap], 'registers': len(members), 'far': far, 'latest': late,
                        'spans': [(abs(sink[2] - port[0]), abs(sink[3] - port[1])) for sink in members]})
    return port, regions, elsewhere


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True, help='routed DEF for the trunk fit')
    parser.add_argument('--spef', required=True, help='its sign-off extraction at SS')
    parser.add_argument('--rc', required=True, help="the platform's set_layer_rc file (via resistance)")
    parser.add_argument('--fitted', required=True, help='the fitted wire values of the flow (leaf and gate nets)')
    parser.add_argument('--lef', nargs='+', required=True, help='the technology LEF first, then the cell LEFs')
    parser.add_argument('--liberty-ss', nargs='+', required=True)
    parser.add_argument('--liberty-tt', nargs='+', required=True)
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--clock', default='core_clk')
    parser.add_argument('--layout', nargs=3, action='append', default=[], metavar=('NAME', 'ODB', 'SPEF'))
    parser.add_argument('--work', required=True)
    parser.add_argument('--limit', type=float, default=350.0, help='insertion delay limit (ps)')
    parser.add_argument('--slew-limit', type=float, default=60.0, help='clock slew limit at TT (ps)')
    parser.add_argument('--min-length', type=float, default=20.0)
    parser.add_argument('--buffers', nargs='+', default=[f'BUF{size}_ASAP7_75t_SL' for size in
                        ('x4f', 'x6f', 'x8', 'x10', 'x12', 'x12f', 'x16f', 'x24')])
    parser.add_argument('--spacings', nargs='+', type=float, default=[float(s) for s in range(40, 401, 20)])
    parser.add_argument('--input-slew', type=float, default=30.0)
    parser.add_argument('--gates', nargs='+', default=[f'ICG{size}_ASAP7_75t_SL' for size in
                        ('x1', 'x2', 'x2p67DC', 'x3', 'x4', 'x4DC', 'x5', 'x5p33DC', 'x6p67DC', 'x8DC')])
    parser.add_argument('--gate-wire', type=float, default=5.0, help='clock gate to its leaf buffer (um)')
    parser.add_argument('--leaf-buffer', default='BUFx12f_ASAP7_75t_SL')
    parser.add_argument('--flop', default='SDFHx1_ASAP7_75t_L')
    parser.add_argument('--leaf-pins', type=int, default=12)
    parser.add_argument('--leaf-wire', type=float, default=30.0, help='leaf net wire, buffer in the middle (um)')
    parser.error = fail
    args = parser.parse_args()

    for path in [args.def_file, args.spef, args.rc, args.fitted, args.sdc] + args.lef + args.liberty_ss + \
            args.liberty_tt + [path for layout in args.layout for path in layout[1:]]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"no such file, or empty: {path}")
    os.makedirs(args.work, exist_ok=True)
    _, cuts = read_layer_rc(args.rc)
    for layer in LAYERS.values():
        for cut in layer:
            if cut not in cuts:
                fail(f"no via resistance for {cut} in {args.rc}")
    derates = read_derates(args.sdc)
    _, fitted_wires = read_values(args.fitted)
    clock_wire = fitted_wires['clock']['H']

    # trunk wire
    wires = fit_trunk(args.def_file, args.spef, cuts, args.min_length)
    print(f"trunk fit: {wires['nets']} nets, {wires['length']:.0f} um on M6 and M7, "
          f"rms misfit R {wires['spread'][0]:.1%} C {wires['spread'][1]:.1%}")
    for layer in ('M6', 'M7', 'pin'):
        unit = 'um' if layer != 'pin' else 'pin'
        print(f"  {layer:4s} {wires[layer][0]:7.3f} ohm/{unit}  {wires[layer][1]:7.4f} fF/{unit}")
    for layer, stack in LAYERS.items():
        print(f"  via stack to {layer}: {sum(cuts[cut] for cut in stack):.1f} ohm at each end")
    print(f"  derates: {'; '.join(derates)}")

    # sweep
    table = sweep(args, args.work, wires, cuts, derates)
    best = min(table, key=lambda row: row['ps_per_um'])
    within = [row for row in table if row['slew_tt'] <= args.slew_limit]
    best_within = min(within, key=lambda row: row['ps_per_um']) if within else None
    with open(os.path.join(args.work, 'chains.csv'), 'w') as handle:
        handle.write('layer,buffer,spacing_um,stage_ps,ps_per_um,slew_ss_ps,slew_tt_ps\n')
        for row in table:
            handle.write(f"{row['layer']},{row['buffer']},{row['spacing']:g},{row['delay']:.3f},"
                         f"{row['ps_per_um']:.5f},{row['slew']:.2f},{row['slew_tt']:.2f}\n")
    shown = args.spacings[::2]
    for layer in LAYERS:
        print(f"\nps/um on {layer} by spacing (um), and the least with its spacing and slew at SS")
        print(f"{'buffer':9s}" + ''.join(f"{spacing:6.0f}" for spacing in shown) + '   least   um  slew')
        for buffer in args.buffers:
            rows = {row['spacing']: row for row in table if row['layer'] == layer and row['buffer'] == buffer}
            least = min(rows.values(), key=lambda row: row['ps_per_um'])
            print(f"{buffer.split('_')[0]:9s}" + ''.join(f"{rows[spacing]['ps_per_um']:6.3f}" for spacing in shown) +
                  f"  {least['ps_per_um']:6.4f} {least['spacing']:4.0f} {least['slew']:5.1f}")
    print("\nleast per layer:")
    for layer in LAYERS:
        row = min((row for row in table if row['layer'] == layer), key=lambda row: row['ps_per_um'])
        print(f"  {layer} {row['buffer']} at {row['spacing']:.0f} um: {row['ps_per_um']:.4f} ps/um, "
              f"slew {row['slew']:.1f} ps SS, {row['slew_tt']:.1f} ps TT")
    print(f"best: {best['layer']} {best['buffer']} at {best['spacing']:.0f} um, {best['ps_per_um']:.4f} ps/um, "
          f"stage {best['delay']:.1f} ps, slew {best['slew']:.1f} ps SS, {best['slew_tt']:.1f} ps TT "
          f"({'within' if best['slew_tt'] <= args.slew_limit else 'over'} {args.slew_limit:g} ps at TT)")
    if best_within:
        print(f"best within {args.slew_limit:g} ps at TT: {best_within['layer']} {best_within['buffer']} at "
              f"{best_within['spacing']:.0f} um, {best_within['ps_per_um']:.4f} ps/um, slew "
              f"{best_within['slew']:.1f} ps SS, {best_within['slew_tt']:.1f} ps TT")
    else:
        print(f"no point within {args.slew_limit:g} ps at TT")

    # gate and leaf stages
    stages = gate_and_leaf(args, args.work, derates, best['slew'], clock_wire)
    print(f"\ngate stages (CLK at {best['slew']:.1f} ps of slew, {args.gate_wire:g} um to a {args.leaf_buffer}):")
    for gate, corners in stages.items():
        print(f"  {gate:22s} {corners['ss']['gate']:6.1f} ps, slew {corners['ss']['gate_slew']:5.1f} ps")
    gate = min(stages, key=lambda name: stages[name]['ss']['gate'])
    gate_delay = stages[gate]['ss']['gate']
    leaf = stages[gate]['ss']
    print(f"best gate: {gate}, {gate_delay:.1f} ps")
    print(f"leaf stage: {args.leaf_buffer} to {args.leaf_pins} {args.flop} clock pins on {args.leaf_wire:g} um "
          f"(buffer in the middle): {leaf['leaf']:.1f} ps, register slew {leaf['leaf_slew']:.1f} ps SS, "
          f"{stages[gate]['tt']['leaf_slew']:.1f} ps TT")
    fixed = gate_delay + leaf['leaf']

    # regions
    # The bound prices the whole distance at the least figure of either layer.
    # The split bound prices x and y each on the layer of that direction.
    per_layer = {layer: min(row['ps_per_um'] for row in table if row['layer'] == layer) for layer in LAYERS}
    directions = read_directions(args.lef[0])
    along = {direction: min(per_layer[layer] for layer in LAYERS if directions[layer] == direction)
             for direction in 'HV'}
    for name, database, spef in args.layout:
        port, regions, elsewhere = measure_layout(args, args.work, name, database, spef)
        print(f"\n{name}: bound = distance x {best['ps_per_um']:.4f} ps/um + {gate_delay:.1f} + {leaf['leaf']:.1f} ps; "
              f"split: x at {along['H']:.4f}, y at {along['V']:.4f} ps/um")
        print(f"{'tap':13s} {'at (um)':>13s} {'regs':>6s} {'far um':>7s} {'bound':>7s} {'split':>7s} {'latest':>7s} "
              f"{'diff':>6s} {'latest um':>10s}")
        for region in regions:
            distance = max(dx + dy for dx, dy in region['spans'])
            late = region['latest']
            late_distance = abs(late[2] - port[0]) + abs(late[3] - port[1])
            region['distance'] = distance
            region['bound'] = distance * best['ps_per_um'] + fixed
            region['split'] = max(dx * along['H'] + dy * along['V'] for dx, dy in region['spans']) + fixed
            print(f"{region['tap']:13s} {region['at'][0]:6.1f},{region['at'][1]:6.1f} {region['registers']:6d} "
                  f"{distance:7.1f} {region['bound']:7.1f} {region['split']:7.1f} {late[4]:7.1f} "
                  f"{late[4] - region['bound']:6.1f} {late_distance:10.1f}")
        far = max(regions, key=lambda region: region['distance'])
        late = max(regions, key=lambda region: region['latest'][4])
        print(f"farthest register: {far['far'][1]} ({far['tap']}), {far['distance']:.1f} um, "
              f"{'gated' if far['far'][5] else 'not gated'}, bound {far['bound']:.1f} ps "
              f"({args.limit - far['bound']:.1f} ps under {args.limit:g}), split bound "
              f"{max(region['split'] for region in regions):.1f} ps, arrives {far['far'][4]:.1f} ps")
        print(f"latest register: {late['latest'][1]} ({late['tap']}), {late['latest'][4]:.1f} ps, "
              f"{'gated' if late['latest'][5] else 'not gated'}")
        print(f"registers: {sum(region['registers'] for region in regions)} under the taps, "
              f"{len(elsewhere)} elsewhere" + (f" (latest {max(arrival for _, arrival in elsewhere):.1f} ps)"
                                               if elsewhere else ''))

if __name__ == '__main__':
    main()
