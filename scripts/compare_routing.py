#!/usr/bin/env python3
# Checks that an ECO'd DEF differs from its start only in the wiring of the nets that the ECO may change.

import argparse
import os
import re
import sys
from collections import Counter

NAME = "compare_routing"
COMMENT = re.compile(r"(^|\s)#.*")
SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES",
            "REGIONS", "GROUPS", "FILLS", "SLOTS", "STYLES", "SCANCHAINS", "PINPROPERTIES",
            "PROPERTYDEFINITIONS")
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
PLACEMENTS = ("PLACED", "FIXED", "COVER", "UNPLACED")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
# Sections read item by item; the others are compared statement by statement.
ITEMS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
SHOWN = 20


class DefError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.die = None
        self.rows = []
        self.sections = {}
        self.counts = Counter()
        self.components = {}
        self.pins = {}
        self.specials = {}
        self.nets = {}
        self.vias = {}


def statements(path, handle):
    """Yields (line number, words) of every statement, with END lines as statements of their own."""
    pending = []
    start = 0
    for number, text in enumerate(handle, 1):
        if "#" in text:
            text = COMMENT.sub("", text)
        words = text.replace(";", " ; ").split()
        if not words:
            continue
        if not pending and words[0] in ("END", "ENDEXT"):
            yield number, words
            continue
        if not pending:
            start = number
        for word in words:
            if word == ";":
                yield start, pending
                pending = []
                start = number
            else:
                pending.append(word)
    if pending:
        raise DefError(f"{path} line {start}: statement '{' '.join(pending[:4])}' is not closed")


def fail(layout, line, message):
    raise DefError(f"{layout.path} line {line}: {message}")


def via_layers(layout, line, words):
    """Layers of a via of the VIAS section: (metal layers, every layer)."""
    if "LAYERS" in words:
        index = words.index("LAYERS")
        bottom, cut, top = words[index + 1:index + 4]
        return (bottom, top), (bottom, cut, top)
    found = [words[index + 1] for index, word in enumerate(words[:-1])
             if word in ("RECT", "POLYGON") and index > 0 and words[index - 1] == "+"]
    if not found:
        fail(layout, line, f"via {words[1]} has neither LAYERS nor RECT")
    return None, tuple(dict.fromkeys(found))


def parse_component(layout, line, words):
    if len(words) < 3 or words[0] != "-":
        fail(layout, line, f"unparsed component '{' '.join(words[:3])}'")
    name, master = words[1], words[2]
    status, location, orient, others = "UNPLACED", None, None, []
    groups = " ".join(words[3:]).split("+")
    for group in groups[1:]:
        parts = group.split()
        if not parts:
            fail(layout, line, f"component {name}: empty option")
        if parts[0] in PLACEMENTS[:3]:
            if len(parts) != 6 or parts[1] != "(" or parts[4] != ")" or parts[5] not in ORIENTATIONS:
                fail(layout, line, f"component {name}: unparsed {parts[0]} placement")
            status, location, orient = parts[0], (int(parts[2]), int(parts[3])), parts[5]
        elif parts[0] == "UNPLACED":
            status = "UNPLACED"
        else:
            others.append(" ".join(parts))
    if groups[0].strip():
        fail(layout, line, f"component {name}: unexpected '{groups[0].strip()}'")
    if name in layout.components:
        fail(layout, line, f"component {name} is given twice")
    layout.components[name] = {"master": master, "status": status, "location": location,
                               "orient": orient, "others": tuple(sorted(others))}


def read_def(path):
    if not os.path.isfile(path):
        raise DefError(f"{path}: no such file")
    if os.path.getsize(path) == 0:
        raise DefError(f"{path}: file is empty")
    layout = Layout(path)
    section = None
    declared = {}
    finished = False
    with open(path, encoding="utf-8", errors="surrogateescape") as handle:
        for line, words in statements(path, handle):
            keyword = words[0]
            if section is None:
                if keyword == "END":
                    if words[1:] != ["DESIGN"]:
                        fail(layout, line, f"stray '{' '.join(words)}'")
                    finished = True
                    break
                if keyword in SECTIONS:
                    if keyword in layout.sections:
                        fail(layout, line, f"second {keyword} section")
                    layout.sections[keyword] = []
                    if len(words) == 2 and words[1].isdigit():
                        declared[keyword] = int(words[1])
                    elif keyword != "PROPERTYDEFINITIONS":
                        fail(layout, line, f"unparsed {keyword} header")
                    section = keyword
                elif keyword == "DIEAREA":
                    layout.die = words
                elif keyword == "ROW":
                    layout.rows.append(words)
                elif keyword == "ENDEXT":
                    fail(layout, line, "ENDEXT without BEGINEXT")
                else:
                    layout.header.append(words)
                continue
            if keyword == "END":
                if words[1:] != [section]:
                    fail(layout, line, f"'{' '.join(words)}' inside {section}")
                section = None
                continue
            if section != "PROPERTYDEFINITIONS" and (words[0] != "-" or len(words) < 2):
                fail(layout, line, f"'{' '.join(words[:3])}' does not start an item of {section}")
            layout.counts[section] += 1
            if section not in ITEMS:
                layout.sections[section].append(words)
            if section == "COMPONENTS":
                parse_component(layout, line, words)
            elif section == "VIAS":
                layout.vias[words[1]] = via_layers(layout, line, words)
            elif section in ("PINS", "SPECIALNETS", "NETS"):
                table = {"PINS": layout.pins, "SPECIALNETS": layout.specials, "NETS": layout.nets}[section]
                if words[1] in table:
                    fail(layout, line, f"{section} item {words[1]} is given twice")
                table[words[1]] = (line, " ".join(words))
    if section is not None:
        raise DefError(f"{path}: {section} section is not closed")
    if not finished:
        raise DefError(f"{path}: no END DESIGN, the file looks truncated")
    for keyword, count in declared.items():
        if count != layout.counts[keyword]:
            raise DefError(f"{path}: {keyword} says {count} but holds {layout.counts[keyword]}")
    for keyword in ("COMPONENTS", "NETS"):
        if keyword not in layout.sections:
            raise DefError(f"{path}: no {keyword} section")
    if layout.die is None:
        raise DefError(f"{path}: no DIEAREA")
    return layout


def read_lef_vias(paths):
    """Vias and layer types of LEF files: ({via: (metal layers, every layer)}, {layer: type})."""
    vias = {}
    types = {}
    for path in paths:
        if not os.path.isfile(path):
            raise DefError(f"{path}: no such file")
        via = None
        layer = None
        with open(path, encoding="utf-8", errors="surrogateescape") as handle:
            for text in handle:
                words = COMMENT.sub("", text).replace(";", " ; ").split()
                if not words:
                    continue
                if via is None and layer is None:
                    if words[0] == "VIA" and ";" not in words and len(words) >= 2:
                        via, found = words[1], []
                    elif words[0] == "LAYER" and len(words) == 2:
                        layer = words[1]
                elif via is not None:
                    if words == ["END", via]:
                        vias[via] = (None, tuple(dict.fromkeys(found)))
                        via = None
                    elif words[0] == "LAYER":
                        found.append(words[1])
                elif words == ["END", layer]:
                    layer = None
                elif words[0] == "TYPE":
                    types[layer] = words[1]
            if via is not None:
                raise DefError(f"{path}: via {via} is not closed")
    return vias, types


# Nets

def net_parts(layout, line, text):
    """Splits a net statement into connections, other options and routing words."""
    words = text.split()
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        try:
            end = words.index(")", index)
        except ValueError:
            fail(layout, line, f"net {name}: connection not closed")
        connections.append(tuple(word for word in words[index + 1:end] if word not in ("+", "SYNTHESIZED")))
        index = end + 1
    options = []
    routing = []
    for word in words[index:]:
        if routing:
            routing.append(word)
        elif word == "+":
            options.append([])
        elif not options:
            fail(layout, line, f"net {name}: unexpected '{word}' among the connections")
        elif word in ROUTING and options[-1] == []:
            options.pop()
            routing = ["+", word]
        else:
            options[-1].append(word)
    return Counter(connections), sorted(" ".join(option) for option in options), routing


class Shapes:
    """Decodes the routing of a regular net into shapes, each tagged with the layers it draws on."""

    def __init__(self, layout, line, name, vias, types):
        self.layout = layout
        self.line = line
        self.name = name
        self.vias = vias
        self.types = types

    def fail(self, message):
        fail(self.layout, self.line, f"net {self.name}: {message}")

    def via(self, name):
        if name in self.layout.vias:
            return self.layout.vias[name]
        if name in self.vias:
            return self.vias[name]
        self.fail(f"via {name} is defined neither in the DEF nor in a LEF given by --lef")

    def next_layer(self, name, layer):
        metals, every = self.via(name)
        if metals is None:
            metals = tuple(each for each in every if self.types.get(each) in ("ROUTING", "MASTERSLICE"))
        if layer not in metals or len(metals) != 2:
            self.fail(f"via {name} does not join layer {layer} to one other metal")
        return metals[1] if metals[0] == layer else metals[0]

    def point(self, words, index, previous):
        try:
            end = words.index(")", index)
        except ValueError:
            self.fail("point not closed")
        values = words[index + 1:end]
        if len(values) not in (2, 3):
            self.fail(f"unparsed point ( {' '.join(values)} )")
        coordinates = []
        for axis, value in enumerate(values[:2]):
            if value == "*":
                if previous is None:
                    self.fail("'*' in the first point of a path")
                coordinates.append(previous[axis])
            else:
                try:
                    coordinates.append(int(value))
                except ValueError:
                    self.fail(f"'{value}' is not a coordinate")
        extension = values[2] if len(values) == 3 else None
        return (coordinates[0], coordinates[1], extension), end + 1

    def decode(self, words):
        """Returns a Counter of shapes; a shape is (kind, layers, geometry)."""
        shapes = Counter()
        index = 0
        layer = None
        style = ()
        point = None
        mask = None
        while index < len(words):
            word = words[index]
            if word in ("+", "NEW"):
                if word == "+" and index + 1 < len(words) and words[index + 1] == "SHAPE":
                    style += ("SHAPE", words[index + 2])
                    index += 3
                    continue
                if word == "+":
                    if index + 1 >= len(words) or words[index + 1] not in ROUTING:
                        self.fail(f"'+ {words[index + 1] if index + 1 < len(words) else ''}' in its routing")
                    index += 1
                if index + 1 >= len(words):
                    self.fail("routing ends without a layer")
                layer, style, point, mask = words[index + 1], (), None, None
                index += 2
            elif word == "TAPER":
                style += ("TAPER",)
                index += 1
            elif word in ("TAPERRULE", "STYLE"):
                style += (word, words[index + 1])
                index += 2
            elif word == "MASK":
                mask = words[index + 1]
                index += 2
            elif word == "(":
                new, index = self.point(words, index, point)
                if point is not None:
                    ends = tuple(sorted((point, new), key=repr))
                    shapes[("wire", (layer,), (style, mask) + ends)] += 1
                point, mask = new, None
            elif word == "VIRTUAL":
                point, index = self.point(words, index + 1, point)
            elif word == "RECT":
                values = words[index + 1:index + 7]
                if len(values) != 6 or values[0] != "(" or values[5] != ")" or point is None:
                    self.fail("unparsed RECT")
                try:
                    box = tuple(int(value) for value in values[1:5])
                except ValueError:
                    self.fail(f"unparsed RECT ( {' '.join(values[1:5])} )")
                absolute = (point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3])
                shapes[("rect", (layer,), (style, mask) + absolute)] += 1
                mask = None
                index += 7
            else:
                if point is None:
                    self.fail(f"via {word} without a point")
                orient = ""
                if index + 1 < len(words) and words[index + 1] in ORIENTATIONS:
                    orient = words[index + 1]
                    index += 1
                shapes[("via", self.via(word)[1], (word, orient, mask, point[:2]))] += 1
                following = words[index + 1] if index + 1 < len(words) else "NEW"
                if following not in ("NEW", "+"):
                    layer = self.next_layer(word, layer)
                mask = None
                index += 1
        return shapes


# Comparison

def compare_components(start, other):
    counts = Counter()
    differences = []
    for name in sorted(set(start.components) | set(other.components)):
        one, two = start.components.get(name), other.components.get(name)
        if two is None:
            counts["removed"] += 1
            differences.append(f"cell {name} ({one['master']}) removed")
            continue
        if one is None:
            counts["added"] += 1
            differences.append(f"cell {name} ({two['master']}) added")
            continue
        if one["master"] != two["master"]:
            counts["resized"] += 1
            differences.append(f"cell {name} resized from {one['master']} to {two['master']}")
        if one["location"] != two["location"]:
            counts["moved"] += 1
            differences.append(f"cell {name} moved from {one['location']} to {two['location']}")
        if one["orient"] != two["orient"]:
            counts["orientation"] += 1
            differences.append(f"cell {name} turned from {one['orient']} to {two['orient']}")
        if one["status"] != two["status"]:
            counts["status"] += 1
            differences.append(f"cell {name} changed from {one['status']} to {two['status']}")
        if one["others"] != two["others"]:
            counts["options"] += 1
            differences.append(f"cell {name} options {' + '.join(one['others']) or 'none'} vs "
                               f"{' + '.join(two['others']) or 'none'}")
    return counts, differences


def compare_named(kind, first, second):
    differences = []
    for name in sorted(set(first) | set(second)):
        if name not in second:
            differences.append(f"{kind} {name} only in the start")
        elif name not in first:
            differences.append(f"{kind} {name} only in the other")
        elif first[name][1] != second[name][1]:
            differences.append(f"{kind} {name} differs")
    return differences


def compare_lists(kind, first, second):
    one = Counter(" ".join(words) for words in first)
    two = Counter(" ".join(words) for words in second)
    differences = [f"{kind} '{text[:60]}' only in the start" for text in sorted((one - two).elements())]
    differences += [f"{kind} '{text[:60]}' only in the other" for text in sorted((two - one).elements())]
    return differences


def compare_nets(start, other, lef_vias, types):
    """Returns the names of rerouted nets, of nets with other pins or options, and the layers touched."""
    rerouted, connected, touched = [], [], set()
    for name in sorted(set(start.nets) | set(other.nets)):
        one, two = start.nets.get(name), other.nets.get(name)
        if one is not None and two is not None and one[1] == two[1]:
            continue
        parts = []
        shapes = []
        for layout, item in ((start, one), (other, two)):
            if item is None:
                parts.append((Counter(), None, []))
                shapes.append(Counter())
                continue
            line, text = item
            parts.append(net_parts(layout, line, text))
            shapes.append(Shapes(layout, line, name, lef_vias, types).decode(parts[-1][2]))
        if parts[0][0] != parts[1][0] or parts[0][1] != parts[1][1]:
            connected.append(name)
        if shapes[0] != shapes[1]:
            rerouted.append(name)
            for kind, layers, geometry in ((shapes[0] - shapes[1]) + (shapes[1] - shapes[0])).elements():
                touched.update(layers)
    return rerouted, connected, touched


def read_names(path):
    if not os.path.isfile(path):
        raise DefError(f"{path}: no such file")
    with open(path, encoding="utf-8") as handle:
        return {line.strip() for line in handle if line.strip()}


def main():
    parser = argparse.ArgumentParser(description="Compare the cells, pins, outline and wiring of a "
                                     "DEF with those of the DEF that an ECO started from.")
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--other", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the vias that the nets use")
    parser.add_argument("--allow", help="nets that may change, one a line")
    parser.add_argument("--keep", default="", help="layers that must not change, separated by commas")
    options = parser.parse_args()

    try:
        lef_vias, types = read_lef_vias(options.lef)
        allowed = read_names(options.allow) if options.allow else set()
        start = read_def(options.start)
        other = read_def(options.other)
        rerouted, connected, touched = compare_nets(start, other, lef_vias, types)
    except (DefError, OSError, UnicodeError) as error:
        print(f"FAIL {NAME}: could not run: {error}")
        return 1

    # outline, pins, cells and special nets
    failures = []
    counts, cell_differences = compare_components(start, other)
    failures += cell_differences
    if start.die != other.die:
        failures.append(f"die area {' '.join(start.die[1:])} vs {' '.join(other.die[1:])}")
    failures += compare_lists("row", start.rows, other.rows)
    failures += compare_lists("header statement", start.header, other.header)
    for section in sorted(set(start.sections) | set(other.sections)):
        if section not in ITEMS:
            failures += compare_lists(section, start.sections.get(section, []),
                                      other.sections.get(section, []))
    failures += compare_named("pin", start.pins, other.pins)
    failures += compare_named("special net", start.specials, other.specials)

    # nets
    plain = {name.replace("\\", "") for name in allowed}
    changed = sorted(set(rerouted) | set(connected))
    for name in changed:
        if name.replace("\\", "") not in plain:
            what = "rerouted" if name in rerouted else "connected otherwise"
            if name in rerouted and name in connected:
                what = "rerouted and connected otherwise"
            failures.append(f"net {name} {what}, and it is not allowed to change")
    keep = {layer for layer in options.keep.split(",") if layer}
    for layer in sorted(keep & touched):
        failures.append(f"layer {layer} is to be kept but carries changed shapes")

    print(f"{'item':<26} {'start':>9} {'other':>9}")
    print(f"{'cells':<26} {len(start.components):>9} {len(other.components):>9}")
    print(f"{'nets':<26} {len(start.nets):>9} {len(other.nets):>9}")
    print(f"{'special nets':<26} {len(start.specials):>9} {len(other.specials):>9}")
    print(f"{'pins':<26} {len(start.pins):>9} {len(other.pins):>9}")
    for key in ("added", "removed", "resized", "moved", "orientation", "status", "options"):
        print(f"cells {key:<20} {counts[key]:>9}")
    print(f"{'nets rerouted':<26} {len(rerouted):>9}")
    print(f"{'nets connected otherwise':<26} {len(connected):>9}")
    print(f"changed nets: {' '.join(changed) or 'none'}")
    print(f"masks touched: {' '.join(sorted(touched)) or 'none'}")
    if types:
        layers = [layer for layer, kind in types.items() if kind in ("ROUTING", "CUT")]
        print(f"masks unchanged: {' '.join(layer for layer in layers if layer not in touched)}")

    for text in failures[:SHOWN]:
        print(f"difference: {text}")
    if len(failures) > SHOWN:
        print(f"difference: {len(failures) - SHOWN} more not shown")
    if failures:
        listed = "; ".join(failures[:3])
        more = ", ..." if len(failures) > 3 else ""
        noun = "difference" if len(failures) == 1 else "differences"
        print(f"FAIL {NAME}: {len(failures)} {noun}: {listed}{more}")
        return 1
    print(f"PASS {NAME}: {len(rerouted)} nets rerouted, {len(connected)} connected otherwise, all allowed; "
          f"no cell added, removed, resized or moved; masks touched: {' '.join(sorted(touched)) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
