#!/usr/bin/env python3
"""Writes the feed points of the static IR drop analysis at both levels.

The top is fed at the chip's bump sites: one site for each supply every 50 um
in both directions, VDD sites at (25 + 50 i, 25 + 50 j) um and VSS sites half a
pitch away along the rows at (50 + 50 i, 25 + 50 j) um, so that both nets get
as many rows, each moved in x onto the nearest M9
strap of its net (the straps run north to south, so y stays). A partition is
fed where the top's M8 straps cross its M5 supply pins, since the top's via
stacks stand there (doc/spec.rst, power grid).

Reads the partition's abstract LEF (its M5 pins) and the top's DEF (its M8 and
M9 straps and the partition's placement), and writes one TOML file for each
level, which the sign-off configuration includes. Any shape it cannot read
stops it with an error.

usage: ir_sources.py PARTITION.lef TOP.def PARTITION_OUT.toml TOP_OUT.toml
"""

import re
import sys

BUMP_PITCH = 50.0
SUPPLIES = ("VDD", "VSS")
BUMP_ORIGIN = {"VDD": (25.0, 25.0), "VSS": (50.0, 25.0)}


def lef_pins(path):
    """M5 rectangles of VDD and VSS in the partition's LEF, its size and its
    cell name, which the top's DEF places."""
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        raise SystemExit(f"{path}: {len(macros)} macros, expected the partition alone")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"{path}: no SIZE")
    pins = {}
    for net in SUPPLIES:
        block = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", text, re.M | re.S)
        if not block:
            raise SystemExit(f"{path}: no pin {net}")
        layer = None
        rects = []
        for line in block.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer != "M5":
                    raise SystemExit(f"{path}: {net} has a shape on {layer}, expected M5 only")
                rects.append(tuple(float(w) for w in words[1:5]))
        if not rects:
            raise SystemExit(f"{path}: pin {net} has no M5 shape")
        pins[net] = rects
    return pins, (float(size.group(1)), float(size.group(2))), macros[0]


def def_grid(path, partition):
    """M8 strap centres (y), M9 strap centres (x), die box and the placements
    of the partition, all in um."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise SystemExit(f"{path}: no units or die area")
    scale = float(units.group(1))
    die_box = tuple(int(v) / scale for v in die.groups())
    places = [(name, int(x) / scale, int(y) / scale, orient) for name, x, y, orient in re.findall(
        rf"^\s*- (\S+) {partition} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)]
    if not places:
        raise SystemExit(f"{path}: no placed instance of {partition}")
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"{path}: no SPECIALNETS")
    straps = {}
    for net in SUPPLIES:
        body = re.search(rf"^\s*- {net} (.*?)(?=^\s*- |\Z)", section.group(0), re.M | re.S)
        if not body:
            raise SystemExit(f"{path}: no special net {net}")
        m8, m9 = set(), set()
        for layer, x0, y0, x1, y1 in re.findall(
                r"(M8|M9) \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", body.group(1)):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if layer == "M8" and y0 == y1:
                m8.add(int(y0) / scale)
            elif layer == "M9" and x0 == x1:
                m9.add(int(x0) / scale)
            else:
                raise SystemExit(f"{path}: {net} {layer} strap is not in its layer's direction")
        if not m8 or not m9:
            raise SystemExit(f"{path}: {net} has no M8 or no M9 straps")
        straps[net] = (sorted(m8), sorted(m9))
    return straps, die_box, places


def partition_sources(pins, size, straps, places):
    """Each crossing of a partition M5 pin with a top M8 strap of its net, in
    the partition's own coordinates. Every placement must give the same
    crossings, since the partitions share one abstract."""
    results = []
    for name, x, y, orient in places:
        if orient != "N":
            raise SystemExit(f"{name} is placed {orient}; only N is handled")
        points = {}
        for net in SUPPLIES:
            m8 = [c - y for c in straps[net][0] if 0.0 <= c - y <= size[1]]
            points[net] = [(round((r[0] + r[2]) / 2, 4), round(c, 4))
                           for r in pins[net] for c in m8 if r[1] <= c <= r[3]]
            if not points[net]:
                raise SystemExit(f"{name}: no M8 strap of {net} crosses its M5 pins")
        results.append(points)
    for other in results[1:]:
        if other != results[0]:
            raise SystemExit("the partitions do not see the M8 straps at the same places")
    return results[0]


def top_sources(straps, die_box):
    points = {}
    x_low, y_low, x_high, y_high = die_box
    for net in SUPPLIES:
        m9 = straps[net][1]
        points[net] = []
        y = BUMP_ORIGIN[net][1]
        while y <= y_high:
            x = BUMP_ORIGIN[net][0]
            while x <= x_high:
                nearest = min(m9, key=lambda strap: abs(strap - x))
                points[net].append((round(nearest, 4), round(y, 4)))
                x += BUMP_PITCH
            y += BUMP_PITCH
    return points


def write(path, layer, points, about):
    with open(path, "w") as out:
        out.write("# Generated by scripts/ir_sources.py; do not edit. Rerun it after a change\n")
        out.write("# of either level's floorplan or grid (make ir-sources).\n")
        for line in about:
            out.write(f"# {line}\n")
        out.write("[power]\n")
        for net in SUPPLIES:
            rows = ", ".join(f'["{layer}", {x}, {y}]' for x, y in sorted(points[net]))
            out.write(f"sources.{net} = [{rows}]\n")


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    lef, top_def, partition_out, top_out = sys.argv[1:]
    pins, size, partition_cell = lef_pins(lef)
    straps, die_box, places = def_grid(top_def, partition_cell)
    partition = partition_sources(pins, size, straps, places)
    top = top_sources(straps, die_box)
    write(partition_out, "M5", partition, [
        "Feed points of the partition's drop analysis: each crossing of its M5",
        "supply pins with the top's M8 straps, in the partition's coordinates.",
        f"{len(partition['VDD'])} VDD and {len(partition['VSS'])} VSS points."])
    write(top_out, "M9", top, [
        "Feed points of the top's drop analysis: the bump sites, one for each",
        "supply every 50 um in both directions, each on the nearest M9 strap.",
        f"{len(top['VDD'])} VDD and {len(top['VSS'])} VSS points."])


if __name__ == "__main__":
    main()
