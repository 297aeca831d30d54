#!/usr/bin/env python3
"""Hold cells that one stage added, cut into the repair's calls as its log reports them."""

import argparse
import collections
import pathlib
import re
import sys

from hold_tables import STAGES, category, fail, read_table

SCRIPT = "hold_batches"
FOUND = re.compile(r"Found (\d+) endpoints with hold violations\.$")
NONE = re.compile(r"No hold violations found\.$")
PADDED = re.compile(r"(\d+) endpoints meet hold too narrowly\b")
INSERTED = re.compile(r"Inserted (\d+) hold buffers\.$")
# Every line that speaks of hold repair must be one of the above.
HOLD_LINE = re.compile(r"hold buffer|hold violation|meet hold")


def read_calls(path):
    """Each call that inserted hold buffers: (inserted, ends found failing, ends padded)."""
    calls = []
    ends = padded = 0
    try:
        handle = open(path)
    except OSError as error:
        fail(SCRIPT, str(error))
    with handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            if not HOLD_LINE.search(line):
                continue
            if match := FOUND.search(line):
                ends = int(match.group(1))
            elif NONE.search(line):
                ends = 0
            elif match := PADDED.search(line):
                padded = int(match.group(1))
            elif match := INSERTED.search(line):
                calls.append((int(match.group(1)), ends, padded))
                ends = padded = 0
            else:
                fail(SCRIPT, f"{path}:{number}: unparsed line {line!r}")
    if not calls:
        fail(SCRIPT, f"{path} reports no hold buffers inserted")
    return calls


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, help="folder of stage tables from hold_cells.tcl")
    parser.add_argument("--stage", required=True, choices=STAGES[1:])
    parser.add_argument("--log", required=True, help="the stage's log")
    args = parser.parse_args()

    calls = read_calls(args.log)
    folder = pathlib.Path(args.tables)
    previous = STAGES[STAGES.index(args.stage) - 1]
    now = read_table(SCRIPT, folder / f"{args.stage}.tsv")
    before = read_table(SCRIPT, folder / f"{previous}.tsv")
    final = read_table(SCRIPT, folder / "13_finish.tsv")

    # Repair numbers its hold buffers from a counter that other cells share,
    # so the calls are cut by rank, not by number.
    added = sorted((name for name in now.keys() - before.keys() if re.fullmatch(r"hold\d+", name)),
                   key=lambda name: int(name[4:]))
    inserted = sum(call[0] for call in calls)
    if len(added) != inserted:
        fail(SCRIPT, f"{len(added)} hold buffers added in {args.stage}, its log reports {inserted}")

    print(f"{folder} {args.stage}: {inserted} hold buffers in {len(calls)} calls, "
          f"{len(now.keys() - before.keys())} hold cells added in all")
    start = 0
    for index, (count, ends, padded) in enumerate(calls, start=1):
        cells = [now[name] for name in added[start:start + count]]
        start += count
        kept = sum(1 for cell in cells if cell["name"] in final)
        kinds = collections.Counter(category(cell) for cell in cells)
        masters = collections.Counter(cell["master"] for cell in cells)
        reason = f"{ends} ends failing" + (f", {padded} ends padded" if padded else "")
        print(f"call {index}: {count} inserted for {reason}, {kept} in 13_finish: "
              + ", ".join(f"{kind} {number}" for kind, number in kinds.most_common()))
        print("  " + ", ".join(f"{master} {number}" for master, number in sorted(masters.items())))
    others = collections.Counter(now[name]["master"] for name in now.keys() - before.keys() - set(added))
    if others:
        print("other hold cells added: "
              + ", ".join(f"{master} {number}" for master, number in sorted(others.items())))


if __name__ == "__main__":
    sys.exit(main())
