#!/usr/bin/env python3
"""Marks an ECO's new cells and spare clusters on its level's picture.

usage: draw_eco.py PICTURE PINS RESOLUTION WIDTH START_DEF ECO_DEF OUTPUT

PICTURE and PINS are what flow/picture.tcl writes for the ECO level. A cell of
ECO_DEF that START_DEF lacks is new; spare cells (spare_N_...) are boxed by
cluster in green, every other new cell is marked in red. Fill and decap cells
are left out.
"""
import collections
import re
import subprocess
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)")
NEW_CELL = "#ff2020"
SPARE = "#30ff30"
MARKER = 12  # pixels across, in the full-size picture


def components(path):
    cells = {}
    units = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and not match.group(2).startswith(("FILLER", "DECAP")):
                    cells[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    if units is None or not cells:
        sys.exit(f"{path}: no units or no components")
    return {name: (x / units, y / units) for name, (x, y) in cells.items()}


def main(picture, pins, resolution, width, start_def, eco_def, output):
    resolution = float(resolution)
    size = subprocess.run(["identify", "-format", "%w %h", picture], check=True,
                          capture_output=True, text=True).stdout.split()
    image_width, image_height = int(size[0]), int(size[1])
    with open(pins) as handle:
        die = handle.readline().split()
    if not die or die[0] != "die":
        sys.exit(f"{pins}: no die box on the first line")
    x0, y0, x1, y1 = (float(value) for value in die[1:5])
    border_x = (image_width - (x1 - x0) / resolution) / 2
    border_y = (image_height - (y1 - y0) / resolution) / 2

    def pixel(x, y):
        return border_x + (x - x0) / resolution, image_height - border_y - (y - y0) / resolution

    start = components(start_def)
    eco = components(eco_def)
    new = {name: place for name, place in eco.items() if name not in start}
    clusters = collections.defaultdict(list)
    draws = []
    for name, (x, y) in sorted(new.items()):
        match = re.match(r"spare_(\d+)_", name)
        if match:
            clusters[match.group(1)].append(pixel(x, y))
            continue
        px, py = pixel(x, y)
        half = MARKER / 2
        draws += ["-fill", NEW_CELL, "-draw", f"rectangle {px - half:.0f},{py - half:.0f} {px + half:.0f},{py + half:.0f}"]
    if not draws or not clusters:
        sys.exit(f"{eco_def}: no new cells or no spare clusters against {start_def}")
    for places in clusters.values():
        xs = [px for px, _ in places]
        ys = [py for _, py in places]
        draws += ["-fill", "none", "-stroke", SPARE, "-strokewidth", "3", "-draw",
                  f"rectangle {min(xs) - 8:.0f},{min(ys) - 8:.0f} {max(xs) + 8:.0f},{max(ys) + 8:.0f}",
                  "-stroke", "none"]
    subprocess.run(["convert", picture, *draws, "-resize", f"{width}x", "-colors", "64", output], check=True)
    print(f"{output}: {len(new) - sum(len(places) for places in clusters.values())} new cells, "
          f"{len(clusters)} spare clusters")


if __name__ == "__main__":
    if len(sys.argv) != 8:
        sys.exit(__doc__)
    main(*sys.argv[1:])
