#!/usr/bin/env python3
# Picture of a DEF with the macros, the main units' registers in colour, the spare clusters and the pins, as a PPM

import argparse
import fnmatch
import re
import sys

import numpy

# Synthesis leaves names only on registers, so the units show by them.
UNITS = [
    ("row processors", (230, 80, 60), ["u_dec.u_array.*"]),
    ("scheduler", (240, 200, 40), ["u_dec.u_sched.*"]),
    ("rotators", (80, 200, 90), ["u_dec.u_read_rotator.*", "u_dec.u_write_rotator.*"]),
    ("posterior and Q", (70, 140, 240), ["u_dec.u_post.*", "u_dec.u_q.*"]),
    ("minima, signs, code", (170, 90, 220), ["u_dec.u_min.*", "u_dec.u_sign.*", "u_dec.u_reader.*"]),
    ("input", (60, 210, 210), ["u_inbuf.*", "u_stream.*"]),
    ("readout and grader", (250, 140, 200), ["u_grader.*", "u_readout.*", "u_seq.*"]),
    ("APB and registers", (180, 180, 255), ["u_apb.*", "u_regs.*"]),
]
OTHER = (95, 95, 95)
MACRO = (40, 60, 90)
MACRO_EDGE = (200, 200, 200)
PIN = (255, 255, 255)
SPARE = (255, 255, 255)
SKIP = ("TAPCELL", "FILLER", "DECAP")


def read_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        with open(name) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            block = re.search(r"CLASS\s+BLOCK", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), bool(block))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--legend", help="MVG file of a legend below the picture scaled to --legend-width")
    parser.add_argument("--legend-width", type=int, default=640)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    with open(args.def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    width = int(round((die[2] - die[0]) * args.scale))
    height = int(round((die[3] - die[1]) * args.scale))
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)

    def box(x, y, w, h, colour, edge=None):
        left = max(int(x * args.scale), 0)
        right = min(max(left + 1, int((x + w) * args.scale)), width)
        top = max(height - int((y + h) * args.scale), 0)
        bottom = min(max(top + 1, height - int(y * args.scale)), height)
        if colour is not None:
            image[max(top, 0):bottom, max(left, 0):right] = colour
        if edge:
            image[max(top, 0):bottom, [max(left, 0), right - 1]] = edge
            image[[max(top, 0), bottom - 1], max(left, 0):right] = edge

    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    macros = []
    clusters = {}
    counts = {name: 0 for name, _, _ in UNITS}
    for match in re.finditer(r"- (\S+) (\S+)\s+\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", text[start:end]):
        name, master, x, y, orient = match.groups()
        if master.startswith(SKIP):
            continue
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        w, h, block = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = int(x) / units, int(y) / units
        if block:
            macros.append((x, y, w, h))
            continue
        plain = name.replace("\\", "")
        cluster = re.match(r"spare_(c\d+)_", plain)
        if cluster:
            left, bottom, right, top = clusters.get(cluster.group(1), (x, y, x + w, y + h))
            clusters[cluster.group(1)] = (min(left, x), min(bottom, y), max(right, x + w), max(top, y + h))
        colour = OTHER
        for unit, unit_colour, patterns in UNITS:
            if any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns):
                colour = unit_colour
                counts[unit] += 1
                break
        box(x, y, w, h, colour)
    for x, y, w, h in macros:
        box(x, y, w, h, MACRO, MACRO_EDGE)

    # spare clusters as rings, which single cells would be too small to show
    for left, bottom, right, top in clusters.values():
        for ring in (3.0, 3.5):
            box(left - ring, bottom - ring, right - left + 2 * ring, top - bottom + 2 * ring, None, SPARE)

    start = text.index("\nPINS")
    end = text.index("END PINS")
    for match in re.finditer(r"PLACED \( (\S+) (\S+) \)", text[start:end]):
        x, y = int(match.group(1)) / units, int(match.group(2)) / units
        box(x - 1.2, y - 1.2, 2.4, 2.4, PIN)

    with open(args.out, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (width, height))
        handle.write(image.tobytes())
    for unit, colour, _ in UNITS:
        print("%-20s %6d registers" % (unit, counts[unit]))
    print("%-20s %6d" % ("spare clusters", len(clusters)))

    # legend
    if args.legend:
        top = round(height * args.legend_width / width) + 6
        entries = [(unit, colour) for unit, colour, _ in UNITS]
        entries += [("other cells", OTHER), ("macros", MACRO_EDGE), ("pins", PIN), ("spare clusters (rings)", SPARE)]
        column = args.legend_width // 4
        with open(args.legend, "w") as handle:
            handle.write("font-size 11\n")
            for index, (label, colour) in enumerate(entries):
                x = 6 + (index % 4) * column
                y = top + (index // 4) * 16
                handle.write("fill rgb(%d,%d,%d) rectangle %d,%d %d,%d\n" % (*colour, x, y, x + 9, y + 9))
                handle.write("fill white text %d,%d '%s'\n" % (x + 14, y + 9, label))


if __name__ == "__main__":
    main()
