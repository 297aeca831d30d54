#!/usr/bin/env python3
"""Hold slack at the fakeram inputs in the sign-off's timing table of one corner and mode."""

import argparse
import csv
import sys

from hold_tables import fail

SCRIPT = "fakeram_hold"


def fakerams(path):
    names = set()
    try:
        handle = open(path)
    except OSError as error:
        fail(SCRIPT, str(error))
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, [None])[:2] != ["instance", "cell"]:
            fail(SCRIPT, f"{path} has no header line")
        for row in reader:
            if len(row) < 2:
                fail(SCRIPT, f"{path}:{reader.line_num}: unparsed line {row!r}")
            if row[1].startswith("fakeram"):
                names.add(row[0])
    if not names:
        fail(SCRIPT, f"{path} holds no fakeram")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="the sign-off's timing table (sta.tsv) at FF")
    parser.add_argument("--instances", required=True, help="the sign-off's power table, for the fakerams' names")
    parser.add_argument("--under", type=float, default=20.0, help="count the ends under this slack (ps)")
    args = parser.parse_args()

    macros = fakerams(args.instances)
    slacks = []
    try:
        handle = open(args.timing)
    except OSError as error:
        fail(SCRIPT, str(error))
    with handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "min", "hold"]:
                continue
            try:
                slack = float(fields[4]) * 1000
                end = fields[5]
            except (IndexError, ValueError):
                fail(SCRIPT, f"{args.timing}:{number}: unparsed line {line.strip()!r}")
            if end.rpartition("/")[0] in macros:
                slacks.append(slack)
    if not slacks:
        fail(SCRIPT, f"{args.timing} times no hold end at a fakeram")
    slacks.sort()
    under = sum(1 for slack in slacks if slack < args.under)
    print(f"{args.timing}: {len(slacks)} hold ends at {len(macros)} fakerams, worst {slacks[0]:+.1f} ps, "
          f"{under} under {args.under:g} ps")


if __name__ == "__main__":
    sys.exit(main())
