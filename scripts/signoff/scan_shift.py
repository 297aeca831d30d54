#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist and check each chain's output."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cell_models  # noqa: E402

CHECK = "scan_shift"
HERE = pathlib.Path(__file__).resolve().parent
PERIOD_NS = 10
EXTRA_CYCLES = 256


def fail(text):
    print(f"FAIL {CHECK}: {text}")
    sys.exit(1)


def run(command, log, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    return result.returncode


def read_chains(path):
    """Chain lines with the flops that follow each, as written by scan_chains.tcl."""
    chains = []
    for number, line in enumerate(cell_models.read_text(path).splitlines(), 1):
        words = line.split()
        if len(words) == 7 and words[0] == "chain":
            index, scan_in, scan_out, length, inversions, clocks = words[1:]
            chains.append({"index": int(index), "in": scan_in, "out": scan_out, "length": int(length),
                           "inversions": int(inversions), "clocks": clocks.split(","), "flops": []})
        elif len(words) == 2 and words[0] == "flop" and chains:
            chains[-1]["flops"].append(cell_models.plain_name(words[1]))
        else:
            raise cell_models.NetlistError(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        raise cell_models.NetlistError(f"{path} holds no chains")
    for chain in chains:
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            raise cell_models.NetlistError(f"chain {chain['index']} lists {len(chain['flops'])} flops, "
                                           f"not {chain['length']}")
    return chains


def bit_port(name):
    match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+)\])?", name)
    if not match:
        raise cell_models.NetlistError(f"unparsed port name {name}")
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def write_bench(path, top, ports, chains, holds):
    """A bench that shifts a pseudo-random stream into every chain while a
    shift register of the chain's length predicts what leaves it."""
    clocks = sorted({clock for chain in chains for clock in chain["clocks"]})
    widths = {name: width for _, width, name in ports}
    directions = {name: direction for direction, _, name in ports}
    driven = {}
    for chain in chains:
        for end, direction in ((chain["in"], "input"), (chain["out"], "output")):
            base, _ = bit_port(end)
            if directions.get(base) != direction:
                raise cell_models.NetlistError(f"{top} has no {direction} {base}")
            driven[base] = direction
    for name in list(holds) + clocks:
        if directions.get(name) != "input":
            raise cell_models.NetlistError(f"{top} has no input {name}")

    lines = ["`timescale 1ns/1ps", "", "module scan_shift_bench;", ""]
    lines.append("    reg shift_clock = 1'b0;")
    lines.append(f"    always #{PERIOD_NS / 2} shift_clock = ~shift_clock;")
    lines.append("")
    connections = []
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width else ""
        if name in clocks:
            connections.append(f".{name}(shift_clock)")
        elif name in holds:
            connections.append(f".{name}({max(width, 1)}'d{holds[name]})")
        elif name in driven and direction == "input":
            lines.append(f"    reg {vector}drive_{name} = '0;")
            connections.append(f".{name}(drive_{name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            lines.append(f"    wire {vector}out_{name};")
            connections.append(f".{name}(out_{name})")
    lines.append("")
    lines.append(f"    {top} dut (")
    lines.append(",\n".join(f"        {connection}" for connection in connections))
    lines.append("    );")
    lines.append("")
    lines.append("    integer cycles = 0;")
    lines.append("    always @(posedge shift_clock) cycles <= cycles + 1;")

    checks = []
    for chain in chains:
        number = chain["index"]
        length = chain["length"]
        parity = chain["inversions"] % 2
        in_base, in_bit = bit_port(chain["in"])
        out_base, out_bit = bit_port(chain["out"])
        scan_in = f"drive_{in_base}" + ("" if in_bit is None else f"[{in_bit}]")
        scan_out = f"out_{out_base}" + ("" if out_bit is None else f"[{out_bit}]")
        expected = f"model_{number}[{length - 1}] ^ 1'b{parity}"
        seed = 0x1D872B41 ^ (number * 0x9E3779B9 & 0xFFFFFFFF) or 1
        lines += [
            "",
            f"    // chain {number}: {length} flops, {chain['inversions']} inversions",
            f"    reg [{length}:0] model_{number};",
            f"    reg [31:0] stream_{number} = 32'h{seed:08x};",
            f"    integer checked_{number} = 0;",
            f"    integer errors_{number} = 0;",
            f"    always @(posedge shift_clock) model_{number} <= {{model_{number}[{length - 1}:0], {scan_in}}};",
        ]
        checks += [
            f"        if (cycles >= {length}) begin",
            f"            checked_{number} = checked_{number} + 1;",
            f"            if ({scan_out} !== ({expected})) begin",
            f"                if (errors_{number} == 0)",
            f"                    $display(\"chain {number}: cycle %0d gives %b, expected %b\", cycles, {scan_out}, "
            f"{expected});",
            f"                errors_{number} = errors_{number} + 1;",
            "            end",
            "        end",
            f"        stream_{number} = {{stream_{number}[30:0], stream_{number}[31] ^ stream_{number}[21] ^ "
            f"stream_{number}[1] ^ stream_{number}[0]}};",
            f"        {scan_in} = stream_{number}[0];",
        ]
    lines += ["", "    // outputs checked and new bits driven between the clock edges",
              "    always @(negedge shift_clock) begin", *checks, "    end", ""]

    longest = max(chain["length"] for chain in chains)
    lines += ["", "    initial begin", f"        repeat ({longest + EXTRA_CYCLES}) @(posedge shift_clock);",
              "        @(negedge shift_clock);", "        #1;"]
    for chain in chains:
        number = chain["index"]
        lines.append(f"        $display(\"SCAN_SHIFT chain=%0d flops=%0d inversions=%0d checked=%0d errors=%0d\", "
                     f"{number}, {chain['length']}, {chain['inversions']}, checked_{number}, errors_{number});")
    lines += ["        $display(\"SCAN_SHIFT END\");", "        $finish;", "    end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="database or DEF that holds the chains")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files, for a DEF")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--netlist", required=True, help="the netlist written with the database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="the kit's folder of cell models")
    parser.add_argument("--models", nargs="+", default=[], help="models of the macros")
    parser.add_argument("--hold", nargs="+", default=[], metavar="PORT=VALUE", help="inputs held while shifting")
    parser.add_argument("--work", required=True, help="build folder for the bench and the simulator")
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
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    holds = {}
    for hold in arguments.hold:
        name, _, value = hold.partition("=")
        if value not in ("0", "1"):
            raise ValueError(f"--hold takes PORT=0 or PORT=1, not {hold}")
        holds[name] = value
    threads = os.environ.get("THREADS", "2")

    # chains from the database
    router = os.environ.get("ROUTER")
    if not router:
        raise ValueError("ROUTER must name the layout tool")
    chain_file = work / "chains.txt"
    chain_file.unlink(missing_ok=True)
    arguments_text = " ".join(["--design", arguments.design, "--top", arguments.top, "--output", str(chain_file), "--liberty",
                               *arguments.liberty] + (["--lef", *arguments.lef] if arguments.lef else []))
    environment = dict(os.environ, SIGNOFF_ARGS=arguments_text)
    log = work / "chains.log"
    status = run([*router.split(), "-threads", threads, "-exit", str(HERE / "scan_chains.tcl")], log, environment)
    verdicts = [line for line in log.read_text().splitlines() if re.match(r"(PASS|FAIL) scan_chains", line)]
    if status != 0 or len(verdicts) != 1 or not verdicts[0].startswith("PASS"):
        raise cell_models.NetlistError(verdicts[-1] if verdicts else f"the chain reader stopped, see {log}")
    chains = read_chains(chain_file)

    # netlist against the chains
    netlist = cell_models.read_text(arguments.netlist)
    ports = cell_models.top_ports(netlist, arguments.top)
    placed = cell_models.instances(netlist)
    for chain in chains:
        for flop in chain["flops"]:
            if flop not in placed:
                raise cell_models.NetlistError(f"chain {chain['index']} flop {flop} is not in the netlist")

    # cell models by flavour
    models = cell_models.write_cell_models(arguments.cells, set(placed.values()), work / "cells", edge_flops=True)
    macro_models = [pathlib.Path(path) for path in arguments.models]
    for path in macro_models:
        cell_models.read_text(path)
    cell_models.check_models(set(placed.values()), models + macro_models,
                             cell_models.MODULE.findall(netlist))

    bench = work / "scan_shift_bench.v"
    write_bench(bench, arguments.top, ports, chains, holds)

    # The kit's models and the netlist carry no timing that matters here, so
    # their warnings are left out of the log.
    simulator = os.environ.get("VERILATOR", "verilator").split()
    build = work / "obj"
    command = [*simulator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "scan_shift_bench", "-Mdir", str(build), "-o", "scan_shift_bench",
               "-j", threads, "--build-jobs", threads, "-CFLAGS", "-O1", "--output-split", "20000",
               str(bench), arguments.netlist]
    for path in models + macro_models:
        command += ["-v", str(path)]
    if run(command, work / "build.log") != 0:
        raise cell_models.NetlistError(f"the bench did not build, see {work / 'build.log'}")
    run_log = work / "run.log"
    status = run([str(build / "scan_shift_bench"), "+verilator+rand+reset+2", "+verilator+seed+7"], run_log)

    # results
    text = run_log.read_text()
    results = {}
    for line in text.splitlines():
        match = re.fullmatch(r"SCAN_SHIFT chain=(\d+) flops=(\d+) inversions=(\d+) checked=(\d+) errors=(\d+)",
                             line.strip())
        if match:
            number, flops, inversions, checked, errors = map(int, match.groups())
            results[number] = (flops, inversions, checked, errors)
        elif line.startswith("chain "):
            print(line)
    if status != 0 or "SCAN_SHIFT END" not in text or sorted(results) != sorted(c["index"] for c in chains):
        raise cell_models.NetlistError(f"the simulation ended early, see {run_log}")

    failed = []
    flops = 0
    for chain in chains:
        length, inversions, checked, errors = results[chain["index"]]
        flops += length
        print(f"chain {chain['index']:2d}  {','.join(chain['clocks']):<9} {length:5d} flops  "
              f"{inversions:5d} inversions  {checked:4d} bits checked  {errors} wrong")
        if checked < EXTRA_CYCLES or errors:
            failed.append(f"chain {chain['index']} {errors} of {checked} bits wrong")
    figure = f"{len(chains)} chains, {flops} flops, {EXTRA_CYCLES} or more bits through each"
    if failed:
        fail(f"{figure}; {'; '.join(failed)}")
    print(f"PASS {CHECK}: {figure}, none wrong")


if __name__ == "__main__":
    main()
