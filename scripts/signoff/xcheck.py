#!/usr/bin/env python3
"""Run the four-state bench on a netlist: no control output may be unknown after reset."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cell_models  # noqa: E402

CHECK = "xcheck"
BENCH = pathlib.Path(__file__).resolve().parent / "xcheck_bench.sv"


def fail(text):
    print(f"FAIL {CHECK}: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="netlist files, the top module groyne among them")
    parser.add_argument("--cells", required=True, help="the kit's folder of cell models")
    parser.add_argument("--models", nargs="+", default=[], help="models of the macros")
    parser.add_argument("--work", required=True, help="build folder for the file list and the log")
    try:
        arguments = parser.parse_args()
    except SystemExit as error:
        if error.code:
            fail("bad arguments")
        raise
    try:
        check(arguments)
    except (cell_models.NetlistError, OSError, ValueError) as error:
        fail(f"could not run: {error}")


def check(arguments):
    # The simulator's command, with the options that run the kit's models
    # without their timing, comes from the make files.
    simulator = os.environ.get("SIM", "").split()
    if not simulator:
        raise ValueError("SIM must give the four-state simulator's command")
    shown = pathlib.Path(arguments.work)
    work = shown.resolve()
    work.mkdir(parents=True, exist_ok=True)

    netlists = [pathlib.Path(path).resolve() for path in arguments.netlist]
    cell_types = set()
    modules = []
    for path in netlists:
        text = cell_models.read_text(path)
        cell_types.update(cell_models.instances(text).values())
        modules += cell_models.MODULE.findall(text)
    if "groyne" not in modules:
        raise cell_models.NetlistError("no module groyne in the netlist")
    cell_types -= set(modules)
    macro_models = [pathlib.Path(path).resolve() for path in arguments.models]
    for path in macro_models:
        cell_models.read_text(path)
    models = []
    if any(cell_models.SUFFIX.search(cell) for cell in cell_types):
        models = cell_models.write_cell_models(arguments.cells, cell_types, work / "cells")
    cell_models.check_models(cell_types, models + macro_models, modules)

    file_list = work / "files.f"
    lines = [str(BENCH)] + [str(path) for path in netlists]
    lines += [f"-v {path}" for path in models + macro_models]
    file_list.write_text("\n".join(lines) + "\n")

    log = work / "xcheck.log"
    with open(log, "w") as handle:
        status = subprocess.run([*simulator, "-f", str(file_list)], stdout=handle, stderr=subprocess.STDOUT,
                                cwd=work).returncode
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("XCHECK ") and not re.match(r"XCHECK (PASS|FAIL)", line):
            print(line)
    verdicts = re.findall(r"^XCHECK (PASS|FAIL) (.*)$", text, re.M)
    if len(verdicts) != 1:
        fail(f"the bench gave no verdict (exit {status}), see {shown / log.name}")
    verdict, figure = verdicts[0]
    if verdict != "PASS" or status != 0:
        fail(f"{figure} (exit {status}), see {shown / log.name}")
    print(f"PASS {CHECK}: {figure}, det_ready, grd_valid, apb_pready and apb_pslverr")


if __name__ == "__main__":
    main()
