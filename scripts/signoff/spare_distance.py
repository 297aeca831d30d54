#!/usr/bin/env python3
# Distance from every register of a final DEF to the nearest spare-cell cluster, and the spares' area.

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

NAME = "spare_distance"
PLACEMENTS = ("PLACED", "FIXED", "COVER")
SKIPPED_SECTIONS = ("PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
                    "SLOTS", "NONDEFAULTRULES", "STYLES", "SCANCHAINS", "PINPROPERTIES",
                    "PROPERTYDEFINITIONS")
COMMENT = re.compile(r"(^|\s)#.*")
SWAPPED = ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90")
HISTOGRAM_BINS = 6

# Spare kinds and the masters that they name. A master must start with the
# function and then its drive (x...), so that OA21 does not take OA211.
KINDS = {
    "inv": "INV", "nand2": "NAND2", "nor2": "NOR2", "nand3": "NAND3", "nor3": "NOR3",
    "aoi21": "AOI21", "oai21": "OAI21", "aoi22": "AOI22", "oai22": "OAI22", "and2": "AND2",
    "or2": "OR2", "ao21": "AO21", "oa21": "OA21", "xor2": "XOR2", "xnor2": "XNOR2",
    "buf": "BUF", "dff": "DFF", "tiehi": "TIEHI", "tielo": "TIELO",
}
SPARE = re.compile(r"^spare_(c\d{2,})_([a-z0-9]+)_(\d+)$")
REGISTER = re.compile(r"^(ASYNC_)?(SDF|DFF)")
PHYSICAL_NAMES = {"TAPCELL": "taps", "FILLER": "fill", "DECAP": "decap"}
PHYSICAL_CLASSES = {"CORE WELLTAP": "taps", "CORE SPACER": "fill", "CORE ANTENNACELL": "antenna cells",
                    "ENDCAP": "end caps"}
LEFT_OUT = ("taps", "fill", "decap", "antenna cells", "end caps", "macros")


class InputError(Exception):
    pass


def fail_input(path, message, line=None):
    where = f"{path} line {line}" if line else path
    raise InputError(f"{where}: {message}")


def existing(path):
    if not os.path.isfile(path):
        fail_input(path, "no such file")
    if os.path.getsize(path) == 0:
        fail_input(path, "file is empty")
    return path


# LEF

def read_lef(path, masters):
    """Adds {name: (class, width, height)} of every MACRO in the file to masters."""
    with open(existing(path), encoding="utf-8", errors="replace") as handle:
        lines = [COMMENT.sub("", text).replace(";", " ; ").split() for text in handle]
    index = 0
    while index < len(lines):
        tokens = lines[index]
        index += 1
        if tokens == ["PROPERTYDEFINITIONS"]:
            while index < len(lines) and lines[index] != ["END", "PROPERTYDEFINITIONS"]:
                index += 1
            index += 1
            continue
        if tokens[:1] != ["MACRO"]:
            continue
        if len(tokens) != 2:
            fail_input(path, "unparsed MACRO line", index)
        name = tokens[1]
        start = index
        cell_class, size, block_end = None, None, None
        while index < len(lines):
            tokens = lines[index]
            index += 1
            if tokens == ["END", name]:
                break
            if block_end is not None:
                if tokens == block_end:
                    block_end = None
                continue
            if tokens[:1] == ["PIN"] and len(tokens) >= 2:
                block_end = ["END", tokens[1]]
            elif tokens[:1] == ["OBS"]:
                block_end = ["END"]
            elif tokens[:1] == ["CLASS"]:
                cell_class = " ".join(token for token in tokens[1:] if token != ";")
            elif tokens[:1] == ["SIZE"]:
                if len(tokens) < 4 or tokens[2] != "BY":
                    fail_input(path, f"unparsed SIZE of {name}", index)
                try:
                    size = (float(tokens[1]), float(tokens[3]))
                except ValueError:
                    fail_input(path, f"unparsed SIZE of {name}", index)
        else:
            fail_input(path, f"MACRO {name} is not closed", start)
        if size is None or cell_class is None:
            fail_input(path, f"MACRO {name} has no {'SIZE' if size is None else 'CLASS'}", start)
        masters[name] = (cell_class, size[0], size[1])


# DEF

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
        fail_input(self.path, message, line or self.number)

    def statement(self, tokens):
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
        # Raw lines here keep the large NETS sections cheap.
        for text in self.handle:
            self.number += 1
            if "END" in text and text.split()[:2] == ["END", closing]:
                return
        self.fail(f"{closing} section is not closed")


def parse_component(reader, tokens, line, units):
    head, groups = [], []
    for token in tokens:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
        else:
            head.append(token)
    if len(head) != 3 or head[0] != "-":
        reader.fail(f"unparsed component statement '{' '.join(tokens[:4])}'", line)
    placement = None
    for group in groups:
        if group[:1] and group[0] in PLACEMENTS:
            if len(group) != 6 or group[1] != "(" or group[4] != ")":
                reader.fail(f"component {head[1]}: unparsed {group[0]} placement", line)
            try:
                placement = (int(group[2]) / units, int(group[3]) / units, group[5])
            except ValueError:
                reader.fail(f"component {head[1]}: coordinates are not integers", line)
    return head[1], head[2], placement


def read_def(path):
    """Returns [(name, master, (x, y, orient) or None)] of the COMPONENTS section."""
    with open(existing(path), encoding="utf-8", errors="replace") as handle:
        reader = Reader(path, handle)
        units = None
        components = None
        declared = None
        finished = False
        for tokens in reader.stream:
            keyword = tokens[0]
            if keyword in SKIPPED_SECTIONS:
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
            if keyword == "UNITS":
                if statement[1:3] != ["DISTANCE", "MICRONS"] or len(statement) != 4 \
                        or not statement[3].isdigit() or int(statement[3]) == 0:
                    reader.fail("unparsed UNITS statement", line)
                units = int(statement[3])
            elif keyword == "COMPONENTS":
                if components is not None:
                    reader.fail("second COMPONENTS section", line)
                if units is None:
                    reader.fail("COMPONENTS before UNITS DISTANCE MICRONS", line)
                if len(statement) != 2 or not statement[1].isdigit():
                    reader.fail("unparsed COMPONENTS header", line)
                declared = int(statement[1])
                components = [parse_component(reader, item, start, units)
                              for start, item in reader.section("COMPONENTS")]
    if not finished:
        fail_input(path, "no END DESIGN, the file looks truncated")
    if components is None:
        fail_input(path, "no COMPONENTS section")
    if declared != len(components):
        fail_input(path, f"COMPONENTS says {declared} but holds {len(components)} components")
    return components


# Cells

def centre(placement, width, height):
    x, y, orient = placement
    if orient in SWAPPED:
        width, height = height, width
    return x + width / 2, y + height / 2


def physical_group(name, cell_class):
    for prefix, group in PHYSICAL_NAMES.items():
        if name.startswith(prefix):
            return group
    for prefix, group in PHYSICAL_CLASSES.items():
        if cell_class.startswith(prefix):
            return group
    return None


def collect(components, masters):
    """Sorts the components into registers, spares, standard cells and the cells left out."""
    registers = []
    spares = []
    cell_area = 0.0
    cells = 0
    left_out = defaultdict(lambda: [0, 0.0])
    unplaced = []
    for name, master, placement in components:
        if master not in masters:
            raise InputError(f"component {name} has master {master}, which the LEF files do not give")
        cell_class, width, height = masters[master]
        if placement is None:
            unplaced.append(name)
            continue
        area = width * height
        group = "macros" if cell_class.startswith(("BLOCK", "PAD", "RING", "COVER")) \
            else physical_group(master, cell_class)
        if group:
            left_out[group][0] += 1
            left_out[group][1] += area
            continue
        cells += 1
        cell_area += area
        point = centre(placement, width, height)
        if name.startswith("spare_"):
            found = SPARE.match(name)
            if not found:
                raise InputError(f"spare {name} does not follow spare_<cluster>_<kind>_<n> "
                                 f"(cluster c00, c01, ...)")
            cluster, kind = found.group(1), found.group(2)
            if kind not in KINDS:
                raise InputError(f"spare {name}: kind {kind} is none of {', '.join(KINDS)}")
            if not re.match(KINDS[kind] + ("" if kind == "dff" else "x"), master):
                raise InputError(f"spare {name} is a {master}, not a {kind}")
            spares.append((name, cluster, kind, area, point))
        elif REGISTER.match(master):
            registers.append((name, point))
    if unplaced:
        raise InputError(f"{len(unplaced)} of the components not placed, among them {unplaced[0]}")
    if not registers:
        raise InputError("no registers (SDF* or DFF* masters outside spare_*)")
    if not spares:
        raise InputError("no spare cells (spare_*)")
    return registers, spares, cell_area, cells, left_out


def nearest(registers, centroids):
    """Returns (distance, register, cluster) of every register to its nearest centroid."""
    found = []
    for name, (x, y) in registers:
        distance, cluster = min((math.hypot(x - cx, y - cy), cluster)
                                for cluster, (cx, cy) in centroids.items())
        found.append((distance, name, cluster))
    return found


# Report

class Parser(argparse.ArgumentParser):
    def error(self, message):
        print(f"FAIL {NAME}: could not run: {message}")
        sys.exit(1)


def main():
    parser = Parser(description="Distance from every register to the nearest spare-cell cluster, "
                    "and the spare cells' share of the standard-cell area.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-distance", type=float, default=30.0)
    parser.add_argument("--min-share", type=float)
    parser.add_argument("--max-share", type=float)
    options = parser.parse_args()
    if options.max_distance <= 0:
        parser.error("--max-distance must be positive")

    try:
        masters = {}
        for path in options.lef:
            read_lef(path, masters)
        if not masters:
            raise InputError("no MACRO in the LEF files")
        components = read_def(options.def_file)
        registers, spares, cell_area, cells, left_out = collect(components, masters)
    except (InputError, OSError, UnicodeError) as error:
        print(f"FAIL {NAME}: could not run: {error}")
        return 1

    # clusters
    members = defaultdict(list)
    for name, cluster, kind, area, point in spares:
        members[cluster].append(point)
    centroids = {cluster: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                 for cluster, points in sorted(members.items())}
    distances = nearest(registers, centroids)
    worst, worst_register, worst_cluster = max(distances)
    limit = options.max_distance
    beyond = [entry for entry in distances if entry[0] > limit]

    # spares by kind
    kinds = Counter(kind for _, _, kind, _, _ in spares)
    kind_area = Counter()
    for _, _, kind, area, _ in spares:
        kind_area[kind] += area
    spare_area = sum(kind_area.values())
    share = 100.0 * spare_area / cell_area
    print(f"{'spare kind':<12} {'cells':>7} {'area um2':>10}")
    for kind in KINDS:
        if kinds[kind]:
            print(f"{kind:<12} {kinds[kind]:>7} {kind_area[kind]:>10.2f}")
    print(f"{'total':<12} {len(spares):>7} {spare_area:>10.2f}")
    print()

    # clusters with the registers nearest to each
    served = defaultdict(list)
    for distance, name, cluster in distances:
        served[cluster].append(distance)
    print(f"{'cluster':<8} {'x um':>8} {'y um':>8} {'spares':>7} {'registers':>10} {'farthest um':>12}")
    for cluster, (x, y) in centroids.items():
        nearest_here = served.get(cluster, [])
        farthest = f"{max(nearest_here):.2f}" if nearest_here else "-"
        print(f"{cluster:<8} {x:>8.2f} {y:>8.2f} {len(members[cluster]):>7} {len(nearest_here):>10} "
              f"{farthest:>12}")
    print()

    # histogram
    step = limit / HISTOGRAM_BINS
    counts = [0] * (HISTOGRAM_BINS + 1)
    for distance, _, _ in distances:
        counts[min(int(distance // step), HISTOGRAM_BINS - 1) if distance <= limit else HISTOGRAM_BINS] += 1
    labels = [f"{step * i:.4g}-{step * (i + 1):.4g}" for i in range(HISTOGRAM_BINS)] + [f">{limit:.4g}"]
    print("registers by distance to the nearest cluster centroid, um")
    print(" ".join(f"{label:>9}" for label in labels))
    print(" ".join(f"{count:>9}" for count in counts))
    print()

    # area
    excluded = ", ".join(f"{left_out[group][0]} {group} {left_out[group][1]:.1f} um2"
                         for group in LEFT_OUT if group in left_out)
    print(f"standard cells  {cell_area:10.1f} um2 in {cells} cells, spares included")
    print(f"left out        {excluded or 'nothing'}")
    print(f"spares          {spare_area:10.1f} um2 in {len(spares)} cells, {share:.2f}% of the standard cells")
    print(f"registers       {len(registers)}, clusters {len(centroids)}")
    print(f"largest distance {worst:.2f} um, register {worst_register} to cluster {worst_cluster} "
          f"(Euclidean, cell centre to cluster centroid)")

    # verdict
    failures = []
    if beyond:
        failures.append(f"{len(beyond)} of {len(registers)} registers farther than {limit:g} um "
                        f"from every cluster centroid (Euclidean), the farthest {worst_register} "
                        f"at {worst:.2f} um from {worst_cluster}")
    if options.min_share is not None and share < options.min_share:
        failures.append(f"spares {share:.2f}% of the standard-cell area, under {options.min_share:g}%")
    if options.max_share is not None and share > options.max_share:
        failures.append(f"spares {share:.2f}% of the standard-cell area, over {options.max_share:g}%")
    if failures:
        print(f"FAIL {NAME}: {'; '.join(failures)}")
        return 1
    print(f"PASS {NAME}: all {len(registers)} registers within {limit:g} um of a cluster centroid "
          f"(Euclidean), largest {worst:.2f} um ({worst_register} to {worst_cluster}); "
          f"{len(centroids)} clusters, {len(spares)} spares, {share:.2f}% of the standard-cell area")
    return 0


if __name__ == "__main__":
    sys.exit(main())
