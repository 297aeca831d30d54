"""Tables of hold cells written by hold_cells.tcl, one for each stage database of a layout."""

import csv
import pathlib
import re
import sys

STAGES = ["07_repair", "08_cts", "09_cts_repair", "10_global_route", "11_detailed_route", "12_eco", "13_finish"]
HEADER = ["name", "master", "area_um2", "source_kind", "source", "sink_count", "sink_kinds", "first_sink"]


def fail(script, message):
    print(f"FAIL {script}: could not run: {message}")
    sys.exit(1)


def read_table(script, path):
    path = pathlib.Path(path)
    try:
        with path.open() as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        fail(script, str(error))
    if not rows or rows[0] != HEADER:
        fail(script, f"{path} has no header line")
    cells = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(HEADER):
            fail(script, f"{path}:{number}: unparsed line {row!r}")
        record = dict(zip(HEADER, row))
        try:
            record["area_um2"] = float(record["area_um2"])
        except ValueError:
            fail(script, f"{path}:{number}: unparsed area {record['area_um2']!r}")
        cells[record["name"]] = record
    return cells


def read_layout(script, folder):
    """Every stage's table of one layout, in flow order."""
    return {stage: read_table(script, pathlib.Path(folder) / f"{stage}.tsv") for stage in STAGES}


def origins(tables):
    """The stage that first holds each cell."""
    first = {}
    for stage in STAGES:
        for name in tables[stage]:
            first.setdefault(name, stage)
    return first


def port_group(name):
    for prefix in ("det_", "apb_", "scan_in", "grd_"):
        if name.startswith(prefix):
            return prefix.rstrip("_")
    return "other port"


# The end that a cell guards, by the first pins past buffers and delay cells
# that its output reaches and the driver behind it.
def category(record):
    kinds = [re.sub(r"\[\d+\]", "", kind) for kind in record["sink_kinds"].split(",") if kind]
    if any(kind.startswith("fakeram") for kind in kinds):
        return "fakeram input"
    if record["source_kind"] == "input_port":
        return "port " + port_group(record["source"])
    if "output_port" in kinds:
        return "output port"
    if kinds and all(kind == "register/SI" for kind in kinds):
        return "scan input (SI)"
    if "register/D" in kinds:
        return "register D"
    if any(kind.startswith("clock_gate") for kind in kinds):
        return "clock gate enable"
    return "other"
