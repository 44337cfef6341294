#!/usr/bin/env python3
"""Marks a level's signal pins on its picture and reduces it to a width.

usage: draw_pins.py PICTURE PINS RESOLUTION WIDTH OUTPUT

PINS is the list that flow/picture.tcl writes (die box, then one pin a line,
in um). RESOLUTION is the picture's um per pixel. The picture has a border of
equal width on each side of the die. Pins are coloured by interface.
"""
import subprocess
import sys

COLOURS = [
    ("lane", "#ff8c00"),   # PHY side
    ("ahb", "#00e5ff"),    # AHB-Lite
    ("nav", "#ffe000"),    # processor link
    ("dump", "#40ff40"),   # partition to top
    ("upd", "#40ff40"),
    ("code", "#40ff40"),
    ("dsk", "#40ff40"),
    ("sts", "#40ff40"),
]
MARKER = 14  # pixels across, in the full-size picture


def colour(name):
    for prefix, value in COLOURS:
        if name.startswith(prefix):
            return value
    return "#ffffff"


def main(picture, pins, resolution, width, output):
    resolution = float(resolution)
    size = subprocess.run(["identify", "-format", "%w %h", picture], check=True,
                          capture_output=True, text=True).stdout.split()
    image_width, image_height = int(size[0]), int(size[1])
    with open(pins) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0][0] != "die":
        sys.exit(f"{pins}: no die box on the first line")
    x0, y0, x1, y1 = (float(value) for value in lines[0][1:5])
    border_x = (image_width - (x1 - x0) / resolution) / 2
    border_y = (image_height - (y1 - y0) / resolution) / 2
    if border_x < 0 or border_y < 0:
        sys.exit(f"{picture}: smaller than the die at {resolution} um a pixel")
    draws = []
    for name, *box in lines[1:]:
        if len(box) != 4:
            sys.exit(f"{pins}: unreadable line for {name}")
        px = border_x + ((float(box[0]) + float(box[2])) / 2 - x0) / resolution
        py = image_height - border_y - ((float(box[1]) + float(box[3])) / 2 - y0) / resolution
        half = MARKER / 2
        draws += ["-fill", colour(name), "-draw",
                  f"rectangle {px - half:.0f},{py - half:.0f} {px + half:.0f},{py + half:.0f}"]
    if not draws:
        sys.exit(f"{pins}: no pins")
    subprocess.run(["convert", picture, *draws, "-resize", f"{width}x", "-colors", "64", output], check=True)


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    main(*sys.argv[1:])
