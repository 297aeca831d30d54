#!/usr/bin/env python3
"""Area and leakage of a finished layout's hold cells, and their power in the sign-off's power table."""

import argparse
import collections
import csv
import gzip
import re
import sys

from hold_tables import category, fail, origins, read_layout

SCRIPT = "hold_cost"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PREFIX = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
LEAKAGE_UNIT = re.compile(r'leakage_power_unit\s*:\s*"?(\d+)\s*([munpf]?)W"?')
LEAKAGE = re.compile(r"leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*([-0-9.eE+]+)")
AREA = re.compile(r"\barea\s*:\s*([0-9.eE+-]+)")
CELL = re.compile(r"\n\s*cell\s*\(")


def read_power(path, cells):
    """Leakage and total power of the hold cells, and the leakage of every instance."""
    found = {}
    block_leakage = 0.0
    try:
        handle = open(path)
    except OSError as error:
        fail(SCRIPT, str(error))
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != COLUMNS:
            fail(SCRIPT, f"{path} has no header line")
        for row in reader:
            if len(row) != len(COLUMNS):
                fail(SCRIPT, f"{path}:{reader.line_num}: unparsed line {row!r}")
            try:
                leakage, total = float(row[4]), float(row[5])
            except ValueError:
                fail(SCRIPT, f"{path}:{reader.line_num}: unparsed line {row!r}")
            block_leakage += leakage
            if row[0] in cells:
                if cells[row[0]]["master"] != row[1]:
                    fail(SCRIPT, f"{row[0]} is {row[1]} in {path} and {cells[row[0]]['master']} in the layout")
                found[row[0]] = (leakage, total)
    missing = cells.keys() - found.keys()
    if missing:
        fail(SCRIPT, f"{len(missing)} hold cells missing from {path}, {sorted(missing)[0]} among them")
    return found, block_leakage


# The kit's cells carry one leakage group for each input state and supply
# pin, and the VSS groups read 0, so the leakage is given both as the mean of
# every group and as the mean of the non-zero ones.
def read_liberty(paths, masters):
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            fail(SCRIPT, str(error))
        unit = LEAKAGE_UNIT.search(text)
        if not unit:
            fail(SCRIPT, f"{path} gives no leakage power unit")
        scale = int(unit.group(1)) * PREFIX[unit.group(2)]
        for master in masters - found.keys():
            start = re.search(rf'\n\s*cell\s*\(\s*"?{re.escape(master)}"?\s*\)', text)
            if not start:
                continue
            end = CELL.search(text, start.end())
            body = text[start.end():end.start() if end else len(text)]
            values = [float(value) * scale for value in LEAKAGE.findall(body)]
            area = AREA.search(body)
            nonzero = [value for value in values if value != 0]
            if not values or not nonzero or not area:
                fail(SCRIPT, f"{master} in {path} has no area or leakage groups")
            found[master] = (float(area.group(1)), sum(values) / len(values), sum(nonzero) / len(nonzero))
    missing = masters - found.keys()
    if missing:
        fail(SCRIPT, f"no Liberty cell for {sorted(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, help="folder of stage tables from hold_cells.tcl")
    parser.add_argument("--power", required=True, help="the sign-off's power table of the layout's instances")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the corner of the power table")
    args = parser.parse_args()

    tables = read_layout(SCRIPT, args.tables)
    final = tables["13_finish"]
    first = origins(tables)
    power, block_leakage = read_power(args.power, final)
    masters = collections.Counter(cell["master"] for cell in final.values())
    liberty = read_liberty(args.liberty, set(masters))

    print(f"hold cells of {args.tables}, by the stage that added them and the end that they guard")
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, cell in final.items():
        group = groups[(first[name], category(cell))]
        group[0] += 1
        group[1] += cell["area_um2"]
        group[2] += power[name][0]
    for (stage, kind), (count, area, leakage) in sorted(groups.items()):
        print(f"  {stage:<18} {kind:<20} {count:>6} {area:>8.2f} um2 {leakage * 1e6:>7.2f} uW")

    area = sum(cell["area_um2"] for cell in final.values())
    leakage = sum(value[0] for value in power.values())
    total = sum(value[1] for value in power.values())
    print(f"total: {len(final)} hold cells, {area:.2f} um2, leakage {leakage * 1e6:.1f} uW of the block's "
          f"{block_leakage * 1e3:.3f} mW, power on the workload {total * 1e3:.3f} mW")

    print("Liberty leakage by master")
    mean_all = mean_nonzero = 0.0
    for master, count in sorted(masters.items()):
        cell_area, every, nonzero = liberty[master]
        print(f"  {master:<22} {count:>6} cells, area {cell_area:.5f} um2, leakage {every * 1e9:.3f} nW "
              f"(mean of every group), {nonzero * 1e9:.3f} nW (mean of the non-zero groups)")
        mean_all += count * every
        mean_nonzero += count * nonzero
    print(f"total by the Liberty: leakage {mean_all * 1e6:.1f} uW by the mean of every group, "
          f"{mean_nonzero * 1e6:.1f} uW by the non-zero groups")


if __name__ == "__main__":
    sys.exit(main())
