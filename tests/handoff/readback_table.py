#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# readback_table.py  Chip-level port slacks against the block's
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")


class Unread(Exception):
    pass


def read_table(path):
    if not os.path.isfile(path):
        raise Unread(f"missing {path}")
    slacks = {}
    links = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("corner", "reference"):
                continue
            if fields[0] == "slack" and len(fields) == 7:
                slacks[(fields[1], fields[3])] = (fields[2], None if fields[4] == "none" else float(fields[4]))
            elif fields[0] == "link" and len(fields) == 4:
                links[(fields[1], fields[2])] = float(fields[3])
            else:
                raise Unread(f"{path}:{number}: unread line: {line.strip()}")
    if not slacks:
        raise Unread(f"{path}: no port")
    return slacks, links


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def block_port(chip_port):
    """Channel and block port of a chip port. The ring's chip ports belong to channel 0 (in) and 1 (out)."""
    match = re.match(r"channel(\d)_(.*)$", chip_port)
    if match:
        return match.group(1), match.group(2)
    return ("0" if chip_port.startswith("ring_in") else "1"), chip_port


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    failures = []
    rows = {}
    links = {}
    for corner in CORNERS:
        try:
            block, _ = read_table(os.path.join(options.work, f"block_{corner}.tsv"))
            chip, corner_links = read_table(os.path.join(options.work, f"chip_{corner}.tsv"))
        except Unread as error:
            failures.append(str(error))
            continue
        for (link, check), slack in corner_links.items():
            links.setdefault((link, check), {})[corner] = slack
        for (port, check), (direction, slack) in chip.items():
            channel, name = block_port(port)
            if (name, check) not in block:
                # Supply pins are ports of the model only, and never timed
                if slack is not None:
                    failures.append(f"{corner}: chip port {port} has no block port {name}")
                continue
            reference = block[(name, check)][1]
            if slack is None and reference is None:
                continue
            if slack is None or reference is None:
                failures.append(f"{corner}: {port} {check} timed at one level only (block {reference}, chip {slack})")
                continue
            key = (bus_of(name), direction, check)
            cell = rows.setdefault(key, {}).setdefault(corner, {"block": reference, "0": None, "1": None})
            cell["block"] = min(cell["block"], reference)
            cell[channel] = slack if cell[channel] is None else min(cell[channel], slack)

    print("readback: worst bit of each bus in ns, block (sign-off's parasitics) / channel 0 / channel 1")
    print(f"{'port':<16} {'dir':<6} {'check':<6} " + " ".join(f"{corner:>28}" for corner in CORNERS))
    for key in sorted(rows):
        cells = []
        for corner in CORNERS:
            cell = rows[key].get(corner)
            if cell is None:
                cells.append(f"{'-':>28}")
            else:
                first = "-" if cell["0"] is None else f"{cell['0']:.3f}"
                second = "-" if cell["1"] is None else f"{cell['1']:.3f}"
                cells.append(f"{cell['block']:8.3f} / {first:>8} / {second:>8}")
        print(f"{key[0]:<16} {key[1]:<6} {key[2]:<6} " + " ".join(cells))
    for (link, check) in sorted(links):
        values = " ".join(f"{links[(link, check)].get(corner, float('nan')):28.3f}" for corner in CORNERS)
        print(f"{link:<16} {'link':<6} {check:<6} {values}")

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        print(f"READBACK FAIL: {len(failures)} faults")
        return 1
    print(f"READBACK PASS: {len(rows)} port groups at {len(CORNERS)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
