#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_models.py  Timing models against the block's port slacks
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")

# Optimism allowed for rounding, and pessimism above which a sample port is noted
TOLERANCE_NS = 0.001
PESSIMISM_NS = 0.100


class Unread(Exception):
    pass


def read_session(path, kind):
    """Per-port slacks of one session: {(port, check): (direction, slack or None, far end)}."""
    if not os.path.isfile(path):
        raise Unread(f"missing {path}")
    slacks = {}
    references = {}
    corner = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "corner" and len(fields) == 2:
                corner = fields[1]
            elif fields[0] == "reference" and len(fields) == 5 and kind == "block":
                references[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif fields[0] == "constraints" and len(fields) == 3 and kind == "model":
                pass
            elif fields[0] == "slack" and len(fields) == 7 and fields[3] in ("setup", "hold"):
                port, direction, check, value = fields[1:5]
                slack = None if value == "none" else float(value)
                slacks[(port, check)] = (direction, slack, fields[6])
            else:
                raise Unread(f"{path}:{number}: unread line: {line.strip()}")
    if corner is None or not slacks:
        raise Unread(f"{path}: no corner or no port")
    return corner, slacks, references


def read_signoff(path):
    """Sign-off's own slack rows and reference arrivals of one mode and corner."""
    if not os.path.isfile(path):
        raise Unread(f"missing {path}")
    rows = []
    references = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7:
                    raise Unread(f"{path}: unread slack row: {line.strip()}")
                side, role, at_port, value, end, start = fields[1:]
                rows.append((side, role, at_port == "1", float(value), end, start))
            elif fields[0] == "reference":
                if len(fields) != 4:
                    raise Unread(f"{path}: unread reference row: {line.strip()}")
                references[fields[1]] = (fields[2], float(fields[3]))
    if not rows or not references:
        raise Unread(f"{path}: no slack or reference rows")
    return rows, references


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def cross_check(corner, block, block_references, signoff_rows, signoff_references):
    """The block session must reproduce sign-off wherever sign-off names a port."""
    faults = []
    matched = 0
    for clock, (pin, midpoint) in signoff_references.items():
        if clock not in block_references:
            faults.append(f"{corner}: no reference arrival of {clock} in the block session")
            continue
        label, early, late = block_references[clock]
        if label.replace("\\", "") != pin.replace("\\", "") or abs((early + late) / 2 - midpoint) > TOLERANCE_NS:
            faults.append(f"{corner}: reference of {clock} {label} {(early + late) / 2:.4f} ns, sign-off {pin} {midpoint:.4f} ns")
        matched += 1
    for side, role, at_port, value, end, start in signoff_rows:
        check = "setup" if side == "max" else "hold"
        if at_port and (end, check) in block:
            slack = block[(end, check)][1]
            if slack is None or abs(slack - value) > TOLERANCE_NS:
                faults.append(f"{corner}: {end} {check} {slack} ns in the block session, sign-off {value:.4f} ns")
            matched += 1
        elif (start, check) in block and block[(start, check)][0] == "input":
            slack = block[(start, check)][1]
            if slack is None or slack > value + TOLERANCE_NS:
                faults.append(f"{corner}: {start} {check} {slack} ns in the block session, sign-off {value:.4f} ns into {end}")
            matched += 1
    if matched == 0:
        faults.append(f"{corner}: sign-off names no port of the block session")
    return faults, matched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of block_CORNER.tsv and model_CORNER.tsv")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder, OUT/timing/func")
    options = parser.parse_args()

    failures = []
    notes = []
    table = {}
    checked = 0
    for corner in CORNERS:
        try:
            block_corner, block, block_references = read_session(os.path.join(options.work, f"block_{corner}.tsv"), "block")
            model_corner, model, _ = read_session(os.path.join(options.work, f"model_{corner}.tsv"), "model")
            signoff_rows, signoff_references = read_signoff(os.path.join(options.signoff, corner, "sta.tsv"))
        except Unread as error:
            failures.append(str(error))
            continue
        if block_corner != corner or model_corner != corner:
            failures.append(f"{corner}: sessions of {block_corner} and {model_corner}")
            continue

        faults, matched = cross_check(corner, block, block_references, signoff_rows, signoff_references)
        failures.extend(faults)
        print(f"compare: {corner} block session against sign-off's own rows: {matched} rows, {len(faults)} differ")

        for key in sorted(set(block) | set(model)):
            port, check = key
            if key not in block or key not in model:
                # Supply pins are ports of the model only, and never timed
                present = block.get(key) or model.get(key)
                if present[1] is not None:
                    failures.append(f"{corner}: {port} {check} missing in the {'model' if key not in model else 'block'} session")
                continue
            direction, reference, _ = block[key]
            slack = model[key][1]
            if reference is None and slack is None:
                continue
            if reference is None or slack is None:
                failures.append(f"{corner}: {port} {check} timed in one session only (block {reference}, model {slack})")
                continue
            checked += 1
            difference = slack - reference
            entry = table.setdefault((bus_of(port), direction, check), {}).setdefault(corner, [])
            entry.append((reference, slack, difference, port))
            if difference > TOLERANCE_NS:
                failures.append(f"{corner}: {port} {check} model {slack:.4f} ns, block {reference:.4f} ns, optimistic by {difference:.4f} ns")
            elif -difference > PESSIMISM_NS and port.startswith("smp_"):
                notes.append(f"{corner}: {port} {check} model {slack:.4f} ns, block {reference:.4f} ns, pessimistic by {-difference:.4f} ns")

    # Each bus by its worst bit in the block, with the largest optimism over its bits
    print("compare: slacks in ns, block (sign-off's parasitics) / model, model less block")
    print(f"{'port':<16} {'dir':<6} {'check':<6} " + " ".join(f"{corner:>30}" for corner in CORNERS) + "  worst bit difference")
    for (bus, direction, check) in sorted(table):
        cells = []
        spread = None
        for corner in CORNERS:
            entries = table[(bus, direction, check)].get(corner)
            if not entries:
                cells.append(f"{'-':>30}")
                continue
            reference, slack, difference, port = min(entries)
            cells.append(f"{reference:9.4f} / {slack:9.4f} {difference:+8.4f}")
            largest = max(entries, key=lambda entry: entry[2])
            if spread is None or largest[2] > spread[0]:
                spread = (largest[2], largest[3], corner)
        print(f"{bus:<16} {direction:<6} {check:<6} " + " ".join(cells) + f"  {spread[0]:+.4f} {spread[1]} {spread[2]}")

    for note in notes:
        print(f"NOTE: {note}")
    if checked == 0:
        failures.append("no port compared")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        print(f"MODELS FAIL: {len(failures)} faults over {checked} port checks")
        return 1
    print(f"MODELS PASS: {checked} port checks at {len(CORNERS)} corners, none optimistic by more than "
          f"{TOLERANCE_NS:.3f} ns, {len(notes)} sample port checks pessimistic by more than {PESSIMISM_NS:.1f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
