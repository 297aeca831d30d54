#!/usr/bin/env python3
"""Hold cells of each stage database of a layout, and the finished layout's cells by stage and end."""

import argparse
import collections
import sys

from hold_tables import STAGES, category, origins, read_layout

SCRIPT = "hold_summary"


def stage_counts(tables):
    print(f"{'stage':<18} {'hold':>6} {'HB':>6} {'buffers':>7} {'added':>6} {'removed':>7} {'area um2':>9}")
    previous = {}
    for stage in STAGES:
        cells = tables[stage]
        delay = sum(1 for cell in cells.values() if cell["master"].startswith("HB"))
        added = len(cells.keys() - previous.keys())
        removed = len(previous.keys() - cells.keys())
        area = sum(cell["area_um2"] for cell in cells.values())
        print(f"{stage:<18} {len(cells):>6} {delay:>6} {len(cells) - delay:>7} {added:>6} {removed:>7} {area:>9.2f}")
        previous = cells


def final_cells(tables):
    final = tables["13_finish"]
    first = origins(tables)
    count = collections.Counter()
    area = collections.Counter()
    for name, cell in final.items():
        key = (first[name], category(cell))
        count[key] += 1
        area[key] += cell["area_um2"]
    for stage in STAGES:
        keys = sorted(key for key in count if key[0] == stage)
        if keys:
            print(f"  {stage:<18} {'all':<20} {sum(count[key] for key in keys):>6} "
                  f"{sum(area[key] for key in keys):>9.2f} um2")
        for key in keys:
            print(f"  {'':<18} {key[1]:<20} {count[key]:>6} {area[key]:>9.2f} um2")
    totals = collections.Counter()
    for (stage, kind), number in count.items():
        totals[kind] += number
    print("  by end: " + ", ".join(f"{kind} {number}" for kind, number in sorted(totals.items())))
    masters = collections.Counter(cell["master"] for cell in final.values())
    print("  by master: " + ", ".join(f"{master} {number}" for master, number in sorted(masters.items())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", help="folders of stage tables from hold_cells.tcl")
    args = parser.parse_args()
    layouts = {folder: read_layout(SCRIPT, folder) for folder in args.layouts}
    for folder, tables in layouts.items():
        print(f"hold cells of {folder}")
        stage_counts(tables)
        print("cells of 13_finish by the stage that added them and the end that they guard")
        final_cells(tables)
        print()


if __name__ == "__main__":
    sys.exit(main())
