#!/usr/bin/env python3
# Puts the routing of the changed nets of an ECO into the DEF that holds the new connectivity.

import argparse
import os
import sys
from collections import Counter

NAME = "def_splice"
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
# Keywords that may follow a '+' inside the routing of a regular net.
ROUTING_OPTIONS = ROUTING + ("SHAPE",)
HEADER = ("DESIGN", "UNITS", "DIEAREA")


class SpliceError(Exception):
    pass


def tokens_of(text):
    return text.replace(";", " ; ").split()


def plain(name):
    """A net name without DEF escapes, so that a list may give either spelling."""
    return name.replace("\\", "")


class Statement:
    """One statement of a NETS section with its lines as they are in the file."""

    def __init__(self, path, number, lines):
        self.path = path
        self.number = number
        self.lines = lines
        self.words = [word for line in lines if not line.lstrip().startswith("#")
                      for word in tokens_of(line)]
        if len(self.words) < 3 or self.words[0] != "-" or self.words[-1] != ";":
            self.fail("unparsed net statement")
        self.name = self.words[1]
        self.key = plain(self.name)

    def fail(self, message):
        raise SpliceError(f"{self.path} line {self.number}: {message}")

    def parts(self):
        """Splits the statement into its connections, its other options and its routing."""
        words = self.words[2:-1]
        connections = []
        index = 0
        while index < len(words) and words[index] == "(":
            try:
                end = words.index(")", index)
            except ValueError:
                self.fail(f"net {self.name}: connection not closed")
            connections.append(tuple(words[index + 1:end]))
            index = end + 1
        options = []
        routing = []
        for word in words[index:]:
            if word == "+":
                if routing:
                    routing.append(word)
                else:
                    options.append([])
            elif not options:
                self.fail(f"net {self.name}: unexpected '{word}' among the connections")
            elif routing:
                routing.append(word)
            elif word in ROUTING and options[-1] == []:
                routing = ["+", word]
                options.pop()
            else:
                options[-1].append(word)
        for position, word in enumerate(routing):
            if word == "+" and (position + 1 == len(routing) or routing[position + 1] not in ROUTING_OPTIONS):
                self.fail(f"net {self.name}: option after its routing")
        return connections, [tuple(option) for option in options], routing

    def routing_lines(self):
        """Returns the lines from the one that starts the routing to the end of the statement."""
        for index, line in enumerate(self.lines):
            words = tokens_of(line)
            if words[:1] == ["+"] and words[1:2] and words[1] in ROUTING:
                return self.lines[index:]
            if any(word in ROUTING for word in words):
                self.fail(f"net {self.name}: routing does not start on a line of its own")
        return []


def read_lines(path):
    if not os.path.isfile(path):
        raise SpliceError(f"{path}: no such file")
    # surrogateescape and newline="" keep every byte of the file as it is.
    with open(path, "r", encoding="utf-8", errors="surrogateescape", newline="") as handle:
        return handle.readlines()


def scan(path, lines, wanted):
    """Reads a DEF's header statements, VIAS names and the statements of the wanted nets.

    Returns (header, vias, statements, nets), where statements maps a wanted
    net to its Statement and nets gives (first line index, last line index)
    of every statement of the NETS section.
    """
    header = {}
    vias = set()
    statements = {}
    nets = []
    declared = None
    section = None
    pending = []
    start = 0
    finished = False
    for index, line in enumerate(lines):
        words = tokens_of(line)
        if not words or words[0].startswith("#"):
            if pending:
                pending.append(line)
            continue
        if section is None:
            if words[0] in HEADER:
                header[words[0]] = words
            elif words[:2] == ["END", "DESIGN"]:
                finished = True
                break
            elif words[0] == "NETS":
                if declared is not None:
                    raise SpliceError(f"{path} line {index + 1}: second NETS section")
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    raise SpliceError(f"{path} line {index + 1}: unparsed NETS header")
                declared = int(words[1])
                section = "NETS"
            elif words[0] in ("VIAS", "SPECIALNETS", "COMPONENTS", "PINS", "NONDEFAULTRULES",
                              "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "SLOTS", "STYLES",
                              "SCANCHAINS", "PINPROPERTIES", "PROPERTYDEFINITIONS"):
                section = words[0]
            continue
        if not pending and words[0] == "END":
            if words[1:2] != [section]:
                raise SpliceError(f"{path} line {index + 1}: '{line.strip()}' inside {section}")
            section = None
            continue
        if section == "VIAS" and not pending and words[0] == "-":
            vias.add(words[1])
        if section != "NETS":
            continue
        if not pending:
            if words[0] != "-":
                raise SpliceError(f"{path} line {index + 1}: '{words[0]}' does not start a net")
            start = index
        pending.append(line)
        if ";" in words:
            if words.index(";") != len(words) - 1:
                raise SpliceError(f"{path} line {index + 1}: text after the end of a net")
            nets.append((start, index))
            if plain(pending[0].split()[1]) in wanted:
                statement = Statement(path, start + 1, pending)
                if statement.key in statements:
                    statement.fail(f"net {statement.name} is given twice")
                statements[statement.key] = statement
            pending = []
    if pending or section is not None:
        raise SpliceError(f"{path}: {section or 'net'} section is not closed")
    if not finished:
        raise SpliceError(f"{path}: no END DESIGN, the file looks truncated")
    if declared is None:
        raise SpliceError(f"{path}: no NETS section")
    if declared != len(nets):
        raise SpliceError(f"{path}: NETS says {declared} but holds {len(nets)} nets")
    return header, vias, statements, nets


def read_names(path):
    if not os.path.isfile(path):
        raise SpliceError(f"{path}: no such file")
    with open(path, encoding="utf-8") as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        raise SpliceError(f"{path}: names no net")
    repeated = [name for name, count in Counter(map(plain, names)).items() if count > 1]
    if repeated:
        raise SpliceError(f"{path}: {repeated[0]} is listed twice")
    return names


def without_end(line):
    """Drops the semicolon that closes a statement, keeping the line ending."""
    body = line.rstrip("\r\n")
    ending = line[len(body):]
    stripped = body.rstrip()
    if not stripped.endswith(";"):
        raise SpliceError(f"no semicolon at the end of '{body.strip()}'")
    return stripped[:-1].rstrip() + ending


def splice(connectivity_path, routed_path, names, freed=()):
    """Splices the routing of names, and of the freed nets, whose old routing it replaces."""
    freed_keys = {plain(name) for name in freed}
    names = list(names) + [name for name in freed if plain(name) not in {plain(other) for other in names}]
    wanted = {plain(name) for name in names}
    lines = read_lines(connectivity_path)
    header, vias, statements, _ = scan(connectivity_path, lines, wanted)
    routed_header, routed_vias, routed_statements, _ = scan(routed_path, read_lines(routed_path), wanted)
    for keyword in HEADER:
        if header.get(keyword) != routed_header.get(keyword):
            raise SpliceError(f"{keyword} differs: {' '.join(header.get(keyword, ['none']))} in "
                              f"{connectivity_path}, {' '.join(routed_header.get(keyword, ['none']))} "
                              f"in {routed_path}")

    replacement = {}
    for name in names:
        if plain(name) not in statements:
            raise SpliceError(f"net {name} is not in the NETS of {connectivity_path}")
        old = statements[plain(name)]
        old_connections, old_options, old_routing = old.parts()
        old_lines = old.lines
        if plain(name) in freed_keys:
            if not old_routing:
                old.fail(f"freed net {name} has no routing to replace")
            kept = len(old.lines) - len(old.routing_lines())
            old_lines = old.lines[:kept]
            if not old_lines:
                old.fail(f"freed net {name}: routing starts on its first line")
            old_lines = old_lines[:-1] + [old_lines[-1].rstrip("\r\n") + " ;" + old_lines[-1][len(old_lines[-1].rstrip("\r\n")):]]
        elif old_routing:
            old.fail(f"net {name} already has routing")
        if plain(name) not in routed_statements:
            raise SpliceError(f"net {name} is not in the NETS of {routed_path}")
        new = routed_statements[plain(name)]
        new_connections, new_options, new_routing = new.parts()
        if not new_routing or "(" not in new_routing:
            new.fail(f"net {name} is not routed")
        if Counter(old_connections) != Counter(new_connections):
            new.fail(f"net {name} connects other pins than in {connectivity_path}")
        if old_options != new_options:
            new.fail(f"net {name} has other options than in {connectivity_path}")
        # A via made by the routing session would need a VIAS entry that the
        # connectivity DEF lacks.
        made = sorted((set(new_routing) & routed_vias) - vias)
        if made:
            new.fail(f"net {name} uses vias {', '.join(made)} that {connectivity_path} does not define")
        body = new.routing_lines()
        if not body:
            new.fail(f"net {name}: no routing lines")
        replacement[old.number - 1] = (len(old.lines), old_lines[:-1] + [without_end(old_lines[-1])] + body)
    return lines, replacement


def main():
    parser = argparse.ArgumentParser(description="Splice the routing of the changed nets of an ECO "
                                     "into the DEF that holds the new connectivity.")
    parser.add_argument("--connectivity", required=True, help="DEF with the new connectivity")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--freed", help="held nets that the routing session freed and routed again, one a line")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        names = read_names(options.nets)
        freed = []
        if options.freed and os.path.isfile(options.freed) and os.path.getsize(options.freed) > 0:
            freed = read_names(options.freed)
        elif options.freed and not os.path.isfile(options.freed):
            raise SpliceError(f"{options.freed}: no such file")
        lines, replacement = splice(options.connectivity, options.routed, names, freed)
        temporary = options.output + ".part"
        with open(temporary, "w", encoding="utf-8", errors="surrogateescape", newline="") as handle:
            index = 0
            while index < len(lines):
                if index in replacement:
                    count, new_lines = replacement[index]
                    handle.writelines(new_lines)
                    index += count
                else:
                    handle.write(lines[index])
                    index += 1
        os.replace(temporary, options.output)
    except (SpliceError, OSError, UnicodeError) as error:
        print(f"FAIL {NAME}: {error}")
        return 1
    added = sum(len(new_lines) - count for count, new_lines in replacement.values())
    print(f"PASS {NAME}: {len(replacement)} nets routed from {options.routed}, {added} lines added "
          f"to {options.connectivity}, written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
