#!/usr/bin/env python3
# Checks a value-change dump of the top level's ports against the design's port list and clocks.

import argparse
import json
import re
import sys
from pathlib import Path

NAME = "check_port_vcd"
TIME_UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:signed\s*)?"
                  r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)")
SHOWN = 10


class CheckError(Exception):
    pass


def read_design(path):
    try:
        config = json.loads(Path(path).read_text())
        top = config["top"]
        files = config["files"]
        clocks = {clock["port"]: float(clock["period_ns"]) for clock in config["clocks"]}
    except (KeyError, TypeError, ValueError) as error:
        raise CheckError(f"{path}: no top, files or clocks ({error})")
    if not clocks:
        raise CheckError(f"{path} names no clock")

    header = re.compile(r"\bmodule\s+" + re.escape(top) + r"\b[^;]*?\((.*?)\)\s*;", re.S)
    root = Path(path).resolve().parent.parent
    for name in files:
        text = (root / name).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        match = header.search(text)
        if not match:
            continue
        ports = {}
        for part in match.group(1).split(","):
            port = PORT.search(part)
            if not port:
                raise CheckError(f"{name}: unparsed port declaration '{part.strip()}'")
            direction, high, low, port_name = port.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            ports[port_name] = (direction, width)
        if not ports:
            raise CheckError(f"{name}: module {top} has no ports")
        missing = [clock for clock in clocks if clock not in ports]
        if missing:
            raise CheckError(f"clock {', '.join(missing)} is no port of {top}")
        return top, ports, clocks
    raise CheckError(f"no file of {path} holds module {top}")


def tokens(handle):
    for line in handle:
        yield from line.split()


def read_header(stream):
    """Time step in ps and the variables of each scope, up to $enddefinitions."""
    step = None
    scope = []
    variables = {}
    for token in stream:
        if token == "$timescale":
            text = ""
            for part in stream:
                if part == "$end":
                    break
                text += part
            match = re.fullmatch(r"(1|10|100)(s|ms|us|ns|ps|fs)", text)
            if not match:
                raise CheckError(f"unparsed $timescale '{text}'")
            step = int(match.group(1)) * TIME_UNITS[match.group(2)]
        elif token == "$scope":
            next(stream)
            scope.append(next(stream))
            if next(stream) != "$end":
                raise CheckError("unparsed $scope")
        elif token == "$upscope":
            if not scope or next(stream) != "$end":
                raise CheckError("unbalanced $upscope")
            scope.pop()
        elif token == "$var":
            fields = []
            for part in stream:
                if part == "$end":
                    break
                fields.append(part)
            if len(fields) < 4 or not fields[1].isdigit():
                raise CheckError(f"unparsed $var '{' '.join(fields)}'")
            _, width, code, name = fields[:4]
            variables.setdefault("/".join(scope), []).append((name, int(width), code))
        elif token == "$enddefinitions":
            if next(stream) != "$end":
                raise CheckError("unparsed $enddefinitions")
            if step is None:
                raise CheckError("no $timescale")
            return step, variables
        elif token in ("$date", "$version", "$comment"):
            for part in stream:
                if part == "$end":
                    break
        else:
            raise CheckError(f"unexpected '{token}' in the header")
    raise CheckError("no $enddefinitions")


def check(options):
    top, ports, clocks = read_design(options.design)
    handshakes = [pair.split(":") for pair in options.handshake]
    for pair in handshakes:
        if len(pair) != 2 or any(name not in ports for name in pair):
            raise CheckError(f"--handshake {':'.join(pair)} does not name two ports of {top}")

    faults = []
    with open(options.vcd) as handle:
        stream = tokens(handle)
        step, variables = read_header(stream)

        # every port and nothing else
        filled = [scope for scope, found in variables.items() if found]
        if len(filled) != 1:
            raise CheckError(f"{len(filled)} scopes hold signals, where one should hold the ports: "
                             f"{', '.join(filled[:SHOWN]) or 'none'}")
        scope = filled[0]
        dumped = {}
        for name, width, code in variables[scope]:
            if name in dumped:
                faults.append(f"{name} is dumped twice")
            dumped[name] = (width, code)
        for name, (direction, width) in ports.items():
            if name not in dumped:
                faults.append(f"port {name} ({direction}, {width} bits) is missing")
            elif dumped[name][0] != width:
                faults.append(f"port {name} has {dumped[name][0]} bits, not {width}")
        for name in dumped:
            if name not in ports:
                faults.append(f"{name} is no port of {top}")

        # values
        names_of = {}
        for name, (width, code) in dumped.items():
            names_of.setdefault(code, []).append(name)
        value = {name: "x" for name in dumped}
        rises = {clock: [] for clock in clocks}
        counts = {tuple(pair): [] for pair in handshakes}
        first_clock = next(iter(clocks))
        time = None
        start = None
        changes = {}

        def signals(code):
            if code not in names_of:
                raise CheckError(f"value of an undeclared signal '{code}' at time {time}")
            return names_of[code]

        def close_step():
            # a handshake counts at a rising edge of the first clock, with the values before it
            if time is not None and first_clock in changes and changes[first_clock] == "1" and value[first_clock] == "0":
                for pair, found in counts.items():
                    if all(value[name] == "1" for name in pair):
                        found.append(time)
            for name, new in changes.items():
                if time is not None and name in rises and value[name] == "0" and new == "1":
                    rises[name].append(time)
                value[name] = new
            changes.clear()

        for token in stream:
            head = token[0]
            if head == "#":
                close_step()
                try:
                    now = int(token[1:])
                except ValueError:
                    raise CheckError(f"unparsed time '{token}'")
                if time is not None and now < time:
                    raise CheckError(f"time goes back from {time} to {now}")
                time = now
                if start is None:
                    start = now
            elif head in "01xXzZ":
                for name in signals(token[1:]):
                    changes[name] = head.lower()
            elif head in "bB":
                bits = token[1:].lower()
                for name in signals(next(stream)):
                    changes[name] = bits[-1] if dumped[name][0] == 1 else bits
            elif head in "rR":
                signals(next(stream))
            elif token == "$dumpoff":
                faults.append(f"the dump is switched off at {(time or 0) * step / 1000:.3f} ns, so every port "
                              f"turns unknown there; cut the dump before it")
                break
            elif token in ("$dumpvars", "$dumpall", "$dumpon", "$end"):
                pass
            elif token == "$comment":
                for part in stream:
                    if part == "$end":
                        break
            else:
                raise CheckError(f"unexpected '{token}' after the header")
        if time is None:
            raise CheckError("the dump holds no time")
        close_step()

    # clocks
    tolerance = options.tolerance_steps * step
    for clock, period_ns in clocks.items():
        edges = rises[clock]
        if len(edges) < 2:
            faults.append(f"clock {clock} rises {len(edges)} times")
            continue
        periods = [(later - earlier) * step for earlier, later in zip(edges, edges[1:])]
        wrong = [period for period in periods if abs(period - period_ns * 1000) > tolerance]
        mean = sum(periods) / len(periods)
        print(f"clock {clock}: {len(edges)} rises, period {min(periods):.1f} to {max(periods):.1f} ps, "
              f"mean {mean:.2f} ps against {period_ns * 1000:.1f} ps")
        if wrong:
            faults.append(f"clock {clock}: {len(wrong)} of {len(periods)} periods differ from "
                          f"{period_ns} ns by more than {tolerance:g} ps (first {wrong[0]:g} ps)")

    # traffic
    for pair, found in counts.items():
        label = ":".join(pair)
        if found:
            print(f"{label}: {len(found)} transfer{'s' if len(found) > 1 else ''}, first at {found[0] * step / 1000:.3f} ns, "
                  f"last at {found[-1] * step / 1000:.3f} ns")
        else:
            print(f"{label}: no transfer")
        if options.busy and not found:
            faults.append(f"{label} has no transfer in the dump")

    cycles = len(rises[first_clock])
    print(f"dump of scope {scope}: {len(dumped)} signals, {start * step / 1000:.3f} to "
          f"{time * step / 1000:.3f} ns, {cycles} cycles of {first_clock}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check that a VCD holds every port of the design's top "
                                     "level, nothing else, and its clocks at their periods.")
    parser.add_argument("--design", required=True, help="design description (JSON) with top, files and clocks")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--handshake", action="append", default=[], metavar="VALID:READY",
                        help="count the transfers of this pair at the rising edges of the first clock")
    parser.add_argument("--busy", action="store_true", help="fail a handshake with no transfer")
    parser.add_argument("--tolerance-steps", type=float, default=1.0,
                        help="allowed error of each clock period in time steps of the dump")
    options = parser.parse_args()

    try:
        faults = check(options)
    except (CheckError, OSError, UnicodeError, StopIteration) as error:
        text = str(error) or "the dump ends early"
        print(f"FAIL {NAME}: could not run: {text}")
        return 1

    for fault in faults[:SHOWN]:
        print(f"fault: {fault}")
    if len(faults) > SHOWN:
        print(f"fault: {len(faults) - SHOWN} more not shown")
    if faults:
        print(f"FAIL {NAME}: {len(faults)} fault{'s' if len(faults) > 1 else ''}")
        return 1
    print(f"PASS {NAME}: every port of the top level, no other signal, clocks at their periods")
    return 0


if __name__ == "__main__":
    sys.exit(main())
