#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mark_spares.py  Spare clusters marked on a layout picture
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.lay as lay

FILL = 0xFFFF2020
EDGE = 0xFFFFFFFF
HALF_SIZE = 6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--picture", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    image = lay.PixelBuffer.read_png(args.picture)
    width, height = image.width(), image.height()

    die = None
    centres = []
    with open(args.spares) as listing:
        for line in listing:
            fields = line.split()
            if fields[:1] == ["die"] and len(fields) == 5:
                die = [float(value) for value in fields[1:]]
            elif fields[:1] == ["cluster"] and len(fields) == 4:
                centres.append((float(fields[2]), float(fields[3])))
            else:
                sys.exit(f"mark_spares: unread line in {args.spares}: {line.rstrip()}")
    if die is None or not centres:
        sys.exit(f"mark_spares: no die or no cluster in {args.spares}")

    # The picture spans the die, with y downwards
    x_min, y_min, x_max, y_max = die
    scale = width / (x_max - x_min)
    for x, y in centres:
        column = round((x - x_min) * scale)
        row = round((y_max - y) * scale)
        for dx in range(-HALF_SIZE, HALF_SIZE + 1):
            for dy in range(-HALF_SIZE, HALF_SIZE + 1):
                if 0 <= column + dx < width and 0 <= row + dy < height:
                    edge = HALF_SIZE in (abs(dx), abs(dy))
                    image.set_pixel(column + dx, row + dy, EDGE if edge else FILL)

    image.write_png(args.out)
    print(f"mark_spares: {len(centres)} clusters marked on {width} by {height} pixels")


if __name__ == "__main__":
    main()
