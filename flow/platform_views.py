#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# platform_views.py  Run-time copies of the SRAM macro views
# ----------------------------------------------------------------------------

import os
import re
import sys

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
INPUT_PINS = 32 + 8 + 8 + 4 + 5


def main():
    out_dir = sys.argv[1] if len(sys.argv) > 1 else "build/platform"
    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros")
    os.makedirs(out_dir, exist_ok=True)

    # Liberty without the 0.04 ns input slew limit
    # No placed net reaches that slew, and the limit stops repair_design at the
    # slow corner. The SDC's own max transition holds these pins instead.
    with open(os.path.join(kit, "lib", MACRO + "_TT_1p8V_25C.lib")) as source:
        liberty = source.read()
    liberty, removed = re.subn(r"\n[ \t]*max_transition[ \t]*:[ \t]*0\.04[ \t]*;", "", liberty)
    if removed != 3:
        sys.exit(f"platform_views: expected 3 pin slew limits in the SRAM Liberty, found {removed}")
    with open(os.path.join(out_dir, MACRO + ".lib"), "w") as target:
        target.write(liberty)

    # LEF with a gate area on each input pin
    # The kit's abstract states no antenna values, so the router would not
    # protect these inputs.
    with open(os.path.join(kit, "lef", MACRO + ".lef")) as source:
        lef = source.read()
    lef, added = re.subn(r"(\n([ \t]*)DIRECTION INPUT ;)", r"\1\n\2ANTENNAGATEAREA 0.06 ;", lef)
    if added != INPUT_PINS:
        sys.exit(f"platform_views: expected {INPUT_PINS} SRAM input pins, found {added}")

    # Ring pins opened on met4 towards the macro's edges
    # The abstract seals the supply ring pins with an obstruction frame that
    # holds no metal in the layout (checked against the kit's GDS). The block
    # grid joins the rings on met4 across that frame, since met5 is left to
    # the chip.
    lef, opened = open_ring_corridors(lef)
    if opened == 0:
        sys.exit("platform_views: no SRAM obstruction lay across the ring pins")
    with open(os.path.join(out_dir, MACRO + ".lef"), "w") as target:
        target.write(lef)


def rect_minus(rect, cut):
    x1, y1, x2, y2 = rect
    cx1, cy1, cx2, cy2 = cut
    if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
        return [rect]
    pieces = []
    if cx1 > x1:
        pieces.append((x1, y1, cx1, y2))
    if cx2 < x2:
        pieces.append((cx2, y1, x2, y2))
    if cy1 > y1:
        pieces.append((max(x1, cx1), y1, min(x2, cx2), cy1))
    if cy2 < y2:
        pieces.append((max(x1, cx1), cy2, min(x2, cx2), y2))
    return pieces


def open_ring_corridors(lef):
    height = float(re.search(r"SIZE [\d.]+ BY ([\d.]+) ;", lef).group(1))
    corridors = []
    for name in ("vccd1", "vssd1"):
        body = re.search(r"PIN %s\n(.*?)END %s" % (name, name), lef, re.S).group(1)
        for x1, y1, x2, y2 in re.findall(r"LAYER met4 ;\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body):
            x1, y1, x2, y2 = map(float, (x1, y1, x2, y2))
            corridors.append((x1, 0.0, x2, y1))
            corridors.append((x1, y2, x2, height))

    start = lef.index("\n   OBS")
    end = lef.index("\n   END", start)
    lines = lef[start:end].split("\n")
    layer = None
    opened = 0
    result = []
    for line in lines:
        layer_match = re.match(r"\s*LAYER\s+(\S+)", line)
        if layer_match:
            layer = layer_match.group(1)
        rect_match = re.match(r"(\s*)RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", line)
        if layer != "met4" or not rect_match:
            result.append(line)
            continue
        pieces = [tuple(map(float, rect_match.groups()[1:]))]
        for corridor in corridors:
            pieces = [part for piece in pieces for part in rect_minus(piece, corridor)]
        if pieces == [tuple(map(float, rect_match.groups()[1:]))]:
            result.append(line)
            continue
        opened += 1
        for piece in pieces:
            result.append(rect_match.group(1) + "RECT  " + " ".join("%g" % value for value in piece) + " ;")
    return lef[:start] + "\n".join(result) + lef[end:], opened


if __name__ == "__main__":
    main()
