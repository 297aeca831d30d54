#!/usr/bin/env python3
# Checks that two DEFs of one block share outline, rows, pins and macros.

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter
from fractions import Fraction

NAME = "compare_layouts"
PLACEMENTS = ("PLACED", "FIXED", "COVER")
PIN_ATTRIBUTES = ("NET", "SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY")
SKIPPED_SECTIONS = ("NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
                    "SLOTS", "NONDEFAULTRULES", "STYLES", "SCANCHAINS", "PINPROPERTIES")
COMMENT = re.compile(r"(^|\s)#.*")
SHOWN = 20


class DefError(Exception):
    pass


class Reader:
    def __init__(self, path, handle):
        self.path = path
        self.handle = handle
        self.number = 0
        self.stream = self.lines()

    def lines(self):
        for text in self.handle:
            self.number += 1
            if "#" in text:
                text = COMMENT.sub("", text)
            tokens = text.replace(";", " ; ").split()
            if tokens:
                yield tokens

    def fail(self, message, line=None):
        raise DefError(f"{self.path} line {line or self.number}: {message}")

    def statement(self, tokens):
        """Completes a statement that starts with tokens, returning it without the semicolon."""
        words = list(tokens)
        while words[-1] != ";":
            more = next(self.stream, None)
            if more is None:
                self.fail(f"{words[0]} statement is not closed")
            words.extend(more)
        if words.index(";") != len(words) - 1:
            self.fail(f"two statements on one line after {words[0]}")
        return words[:-1]

    def section(self, closing):
        """Yields (line, tokens) for every statement of a section up to its END line."""
        pending = []
        start = self.number
        for tokens in self.stream:
            if not pending and tokens[0] == "END":
                if tokens[1:] != [closing]:
                    self.fail(f"'{' '.join(tokens)}' inside {closing}")
                return
            if not pending:
                start = self.number
            while ";" in tokens:
                cut = tokens.index(";")
                pending.extend(tokens[:cut])
                yield start, pending
                pending = []
                tokens = tokens[cut + 1:]
                start = self.number
            pending.extend(tokens)
        self.fail(f"{closing} section is not closed")

    def skip(self, closing):
        # Read the raw lines here, which keeps the large NETS sections cheap.
        for text in self.handle:
            self.number += 1
            if "END" in text and text.split()[:2] == ["END", closing]:
                return
        self.fail(f"{closing} section is not closed")


class Layout:
    def __init__(self, reader):
        self.reader = reader
        self.units = None
        self.die = None
        self.rows = []
        self.pins = {}
        self.pins_declared = None
        self.pins_statements = 0
        self.macros = {}
        self.components_declared = None
        self.components_found = 0

    def micron(self, token, line):
        if self.units is None:
            self.reader.fail("coordinate before UNITS DISTANCE MICRONS", line)
        try:
            return Fraction(int(token), self.units)
        except ValueError:
            self.reader.fail(f"'{token}' is not an integer", line)

    def points(self, tokens, start, line):
        """Reads ( x y ) groups from tokens[start:], returning them and the index after them."""
        found = []
        index = start
        while index < len(tokens) and tokens[index] == "(":
            if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                self.reader.fail("malformed point", line)
            found.append((self.micron(tokens[index + 1], line), self.micron(tokens[index + 2], line)))
            index += 4
        return found, index


# Statements

def parse_row(layout, tokens, line):
    fail = layout.reader.fail
    if len(tokens) < 6:
        fail("short ROW statement", line)
    site, orient = tokens[2], tokens[5]
    x = layout.micron(tokens[3], line)
    y = layout.micron(tokens[4], line)
    count = (1, 1)
    step = (Fraction(0), Fraction(0))
    rest = tokens[6:]
    if rest[:1] == ["DO"]:
        if len(rest) < 4 or rest[2] != "BY" or not (rest[1] + rest[3]).isdigit():
            fail("malformed ROW DO clause", line)
        count = (int(rest[1]), int(rest[3]))
        rest = rest[4:]
        if rest[:1] == ["STEP"]:
            if len(rest) < 3:
                fail("malformed ROW STEP clause", line)
            step = (layout.micron(rest[1], line), layout.micron(rest[2], line))
            rest = rest[3:]
    if rest and rest[0] != "+":
        fail(f"unexpected '{rest[0]}' in ROW", line)
    layout.rows.append((site, x, y, orient, count, step))


def split_options(tokens):
    """Splits '- name ... + KEY args + KEY args' into the head and the option groups."""
    head = []
    groups = []
    for token in tokens:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
        else:
            head.append(token)
    return head, groups


def new_port():
    return {"shapes": [], "status": "UNPLACED", "location": (), "orient": ""}


def parse_pin(layout, tokens, line):
    fail = layout.reader.fail
    head, groups = split_options(tokens)
    if len(head) != 2 or head[0] != "-":
        fail(f"unparsed pin statement '{' '.join(tokens[:6])}'", line)
    name = head[1]
    attributes = {}
    ports = []
    for group in groups:
        keyword = group[0] if group else ""
        if keyword in PIN_ATTRIBUTES or keyword.startswith("ANTENNA"):
            attributes[keyword] = " ".join(group[1:])
        elif keyword == "PORT":
            ports.append(new_port())
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            if not ports:
                ports.append(new_port())
            index = 1
            while index < len(group) and group[index] != "(":
                index += 1
            found, end = layout.points(group, index, line)
            if end != len(group) or not found or (keyword == "LAYER" and len(found) != 2):
                fail(f"unparsed pin statement: pin {name}, {keyword} shape", line)
            if keyword == "LAYER":
                (x1, y1), (x2, y2) = found
                found = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
            ports[-1]["shapes"].append((keyword, " ".join(group[1:index]), tuple(found)))
        elif keyword in PLACEMENTS:
            if not ports:
                ports.append(new_port())
            found, end = layout.points(group, 1, line)
            if len(found) != 1 or end != len(group) - 1:
                fail(f"unparsed pin statement: pin {name}, {keyword} placement", line)
            ports[-1].update(status=keyword, location=found[0], orient=group[-1])
        else:
            fail(f"unparsed pin statement: pin {name}, option '+ {keyword}'", line)
    if name in layout.pins:
        fail(f"pin {name} is given twice", line)
    records = []
    for port in ports:
        shapes = tuple(sorted(port["shapes"], key=repr))
        records.append((shapes, port["status"], port["location"], port["orient"]))
    layout.pins[name] = {"attributes": attributes, "ports": sorted(records, key=repr)}


def parse_macro(layout, tokens, line):
    head, groups = split_options(tokens)
    name, master = head[1], head[2]
    status, location, orient = "UNPLACED", (), ""
    for group in groups:
        if group and group[0] in PLACEMENTS:
            found, end = layout.points(group, 1, line)
            if len(found) != 1 or end != len(group) - 1:
                layout.reader.fail(f"macro {name}: unparsed {group[0]} placement", line)
            status, location, orient = group[0], found[0], group[-1]
    if name in layout.macros:
        layout.reader.fail(f"macro {name} is given twice", line)
    layout.macros[name] = {"master": master, "status": status, "location": location,
                           "orient": orient}


def count_of(reader, statement):
    if len(statement) != 2 or not statement[1].isdigit():
        reader.fail(f"unparsed {statement[0]} header")
    return int(statement[1])


def read_def(path, macro_pattern):
    if not os.path.isfile(path):
        raise DefError(f"{path}: no such file")
    if os.path.getsize(path) == 0:
        raise DefError(f"{path}: file is empty")
    is_macro = re.compile(fnmatch.translate(macro_pattern)).match
    with open(path, "r", encoding="utf-8", errors="replace") as handle:
        reader = Reader(path, handle)
        layout = Layout(reader)
        finished = False
        for tokens in reader.stream:
            keyword = tokens[0]
            if keyword == "PROPERTYDEFINITIONS":
                reader.skip(keyword)
                continue
            if keyword == "BEGINEXT":
                reader.skip("ENDEXT")
                continue
            if keyword == "END":
                if tokens[1:] != ["DESIGN"]:
                    reader.fail(f"stray '{' '.join(tokens)}'")
                finished = True
                break
            line = reader.number
            statement = reader.statement(tokens)

            # outline
            if keyword == "UNITS":
                if statement[1:3] != ["DISTANCE", "MICRONS"] or len(statement) != 4 \
                        or not statement[3].isdigit():
                    reader.fail("unparsed UNITS statement", line)
                layout.units = int(statement[3])
            elif keyword == "DIEAREA":
                if layout.die is not None:
                    reader.fail("second DIEAREA", line)
                found, end = layout.points(statement, 1, line)
                if end != len(statement) or len(found) < 2:
                    reader.fail("unparsed DIEAREA statement", line)
                layout.die = tuple(found)
            elif keyword == "ROW":
                parse_row(layout, statement, line)

            # pins and components
            elif keyword == "PINS":
                if layout.pins_declared is not None:
                    reader.fail("second PINS section", line)
                layout.pins_declared = count_of(reader, statement)
                for start, item in reader.section("PINS"):
                    layout.pins_statements += 1
                    parse_pin(layout, item, start)
            elif keyword == "COMPONENTS":
                if layout.components_declared is not None:
                    reader.fail("second COMPONENTS section", line)
                layout.components_declared = count_of(reader, statement)
                for start, item in reader.section("COMPONENTS"):
                    if item[0] != "-" or len(item) < 3:
                        reader.fail(f"unparsed component statement '{' '.join(item[:3])}'", start)
                    layout.components_found += 1
                    if is_macro(item[2]):
                        parse_macro(layout, item, start)
            elif keyword in SKIPPED_SECTIONS:
                reader.skip(keyword)

    # completeness
    if not finished:
        raise DefError(f"{path}: no END DESIGN, the file looks truncated")
    if layout.die is None:
        raise DefError(f"{path}: no DIEAREA")
    if not layout.rows:
        raise DefError(f"{path}: no ROW")
    if layout.pins_declared is None:
        raise DefError(f"{path}: no PINS section")
    if layout.pins_declared != layout.pins_statements:
        raise DefError(f"{path}: PINS says {layout.pins_declared} but holds "
                       f"{layout.pins_statements} pins")
    if layout.components_declared is None:
        raise DefError(f"{path}: no COMPONENTS section")
    if layout.components_declared != layout.components_found:
        raise DefError(f"{path}: COMPONENTS says {layout.components_declared} but holds "
                       f"{layout.components_found} components")
    if not layout.macros:
        raise DefError(f"{path}: no component matches the macro pattern '{macro_pattern}'")
    return layout


# Comparison

def um(value):
    return f"{float(value):.4f}".rstrip("0").rstrip(".") if value % 1 else f"{int(value)}"


def point_text(point):
    return f"({um(point[0])} {um(point[1])})" if point else "none"


def shape_text(shape):
    keyword, options, corners = shape
    label = f"{keyword} {options}".strip()
    return f"{label} " + " ".join(point_text(corner) for corner in corners)


def port_text(port):
    return f"{port[1]} {point_text(port[2])} {port[3]}".strip()


def bounding_box(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return min(xs), min(ys), max(xs), max(ys)


def core_area(rows):
    # A ROW carries no height, so take it from the row pitch, which is exact for abutted rows.
    heights = sorted({row[2] for row in rows})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=Fraction(0))
    left = min(row[1] for row in rows)
    bottom = min(row[2] for row in rows)
    right = max(row[1] + row[4][0] * row[5][0] for row in rows)
    top = max(row[2] + max(row[4][1] - 1, 0) * row[5][1] for row in rows) + pitch
    return left, bottom, right, top


def row_text(row):
    site, x, y, orient, count, step = row
    return (f"{site} {point_text((x, y))} {orient} DO {count[0]} BY {count[1]} "
            f"STEP {um(step[0])} {um(step[1])}")


def compare_pin(name, first, second):
    for key in sorted(set(first["attributes"]) | set(second["attributes"])):
        one = first["attributes"].get(key, "none")
        two = second["attributes"].get(key, "none")
        if one != two:
            return f"pin {name}: {key} {one} vs {two}"
    if len(first["ports"]) != len(second["ports"]):
        return f"pin {name}: {len(first['ports'])} ports vs {len(second['ports'])}"
    for index, (one, two) in enumerate(zip(first["ports"], second["ports"])):
        where = f"pin {name}" + (f" port {index + 1}" if len(first["ports"]) > 1 else "")
        if one[1:] != two[1:]:
            return f"{where}: {port_text(one)} vs {port_text(two)}"
        shapes_one, shapes_two = Counter(one[0]), Counter(two[0])
        if shapes_one != shapes_two:
            lost = [shape_text(shape) for shape in (shapes_one - shapes_two).elements()]
            gained = [shape_text(shape) for shape in (shapes_two - shapes_one).elements()]
            return (f"{where}: shapes {', '.join(lost) or 'none'} in the reference vs "
                    f"{', '.join(gained) or 'none'} in the other")
    return None


def compare_macro(name, first, second):
    for key in ("master", "status", "orient", "location"):
        if first[key] != second[key]:
            one, two = first[key], second[key]
            if key == "location":
                one, two = point_text(one), point_text(two)
            return f"macro {name}: {key} {one} vs {two}"
    return None


def compare_named(kind, first, second, compare_one):
    differences = []
    for name in sorted(set(first) | set(second)):
        if name not in second:
            differences.append(f"{kind} {name} only in the reference")
        elif name not in first:
            differences.append(f"{kind} {name} only in the other")
        else:
            found = compare_one(name, first[name], second[name])
            if found:
                differences.append(found)
    return differences


def pins_of(layout, supply):
    return {name: pin for name, pin in layout.pins.items()
            if (pin["attributes"].get("USE") in ("POWER", "GROUND")) == supply}


def compare(reference, other):
    """Returns a list of (group, reference count, other count, differences)."""
    groups = []

    # outline
    differences = []
    if reference.die != other.die:
        differences.append("die area " + " ".join(map(point_text, reference.die)) + " vs "
                           + " ".join(map(point_text, other.die)))
    groups.append(("die area", 1, 1, differences))
    differences = []
    core_one, core_two = core_area(reference.rows), core_area(other.rows)
    if core_one != core_two:
        differences.append(f"core area {point_text(core_one[:2])} {point_text(core_one[2:])} vs "
                           f"{point_text(core_two[:2])} {point_text(core_two[2:])}")
    groups.append(("core area", 1, 1, differences))
    rows_one, rows_two = Counter(reference.rows), Counter(other.rows)
    differences = [f"row {row_text(row)} only in the reference"
                   for row in sorted((rows_one - rows_two).elements(), key=repr)]
    differences += [f"row {row_text(row)} only in the other"
                    for row in sorted((rows_two - rows_one).elements(), key=repr)]
    groups.append(("rows", len(reference.rows), len(other.rows), differences))

    # pins and macros
    for title, supply in (("signal pins", False), ("supply pins", True)):
        first, second = pins_of(reference, supply), pins_of(other, supply)
        groups.append((title, len(first), len(second),
                       compare_named("pin", first, second, compare_pin)))
    groups.append(("macros", len(reference.macros), len(other.macros),
                   compare_named("macro", reference.macros, other.macros, compare_macro)))
    return groups


def main():
    parser = argparse.ArgumentParser(description="Compare the outline, rows, pins and macros "
                                     "of two DEF files.")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--other", required=True)
    parser.add_argument("--macro-pattern", default="fakeram*")
    options = parser.parse_args()

    try:
        reference = read_def(options.reference, options.macro_pattern)
        other = read_def(options.other, options.macro_pattern)
    except (DefError, OSError, UnicodeError) as error:
        print(f"FAIL {NAME}: could not run: {error}")
        return 1

    groups = compare(reference, other)
    differences = [text for group in groups for text in group[3]]
    for text in differences[:SHOWN]:
        print(f"difference: {text}")
    if len(differences) > SHOWN:
        print(f"difference: {len(differences) - SHOWN} more not shown")

    print(f"{'group':<12} {'reference':>10} {'other':>10} {'differences':>12}")
    for title, count_one, count_two, found in groups:
        print(f"{title:<12} {count_one:>10} {count_two:>10} {len(found):>12}")

    if differences:
        listed = "; ".join(differences[:3])
        more = ", ..." if len(differences) > 3 else ""
        noun = "difference" if len(differences) == 1 else "differences"
        print(f"FAIL {NAME}: {len(differences)} {noun}: {listed}{more}")
        return 1
    left, bottom, right, top = bounding_box(reference.die)
    print(f"PASS {NAME}: die {float(right - left):.2f} x {float(top - bottom):.2f} um, "
          f"{len(reference.rows)} rows, {len(reference.pins)} pins, "
          f"{len(reference.macros)} macros equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
