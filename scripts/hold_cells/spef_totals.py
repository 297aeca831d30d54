#!/usr/bin/env python3
"""Wire capacitance and resistance summed over every net of one or more extractions of a layout."""

import argparse
import sys

from hold_tables import fail

SCRIPT = "spef_totals"
SCALE = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def totals(path):
    units = {}
    nets = 0
    capacitance = resistance = 0.0
    section = None
    try:
        handle = open(path)
    except OSError as error:
        fail(SCRIPT, str(error))
    with handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            try:
                if fields[0] in ("*C_UNIT", "*R_UNIT"):
                    units[fields[0]] = float(fields[1]) * SCALE[fields[2].upper()]
                elif fields[0] == "*D_NET":
                    capacitance += float(fields[2])
                    nets += 1
                    section = None
                elif fields[0] in ("*CONN", "*CAP", "*RES"):
                    section = fields[0]
                elif fields[0] == "*END":
                    section = None
                elif section == "*RES":
                    if len(fields) != 4:
                        raise ValueError(line)
                    resistance += float(fields[3])
            except (IndexError, KeyError, ValueError):
                fail(SCRIPT, f"{path}:{number}: unparsed line {line.strip()!r}")
    if set(units) != {"*C_UNIT", "*R_UNIT"} or nets == 0:
        fail(SCRIPT, f"{path} gives no units or no nets")
    return nets, capacitance * units["*C_UNIT"], resistance * units["*R_UNIT"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", nargs="+")
    args = parser.parse_args()
    first = None
    for path in args.spef:
        nets, capacitance, resistance = totals(path)
        line = f"{path}: {nets} nets, {capacitance * 1e12:.1f} pF, {resistance / 1e6:.3f} Mohm summed"
        if first:
            line += (f" ({100 * (capacitance / first[0] - 1):+.1f}% capacitance, "
                     f"{100 * (resistance / first[1] - 1):+.1f}% resistance against the first)")
        else:
            first = (capacitance, resistance)
        print(line)


if __name__ == "__main__":
    sys.exit(main())
