#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_derate.py  Derated port arcs written into the timing models
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys

GENERATOR = "flow/model_derate.py"

CONSTRAINT_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling",
                    "recovery_rising", "recovery_falling", "removal_rising", "removal_falling"}
EDGE_TYPES = {"rising_edge": "^", "falling_edge": "v"}


class Group:
    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.items = []

    def groups(self, name=None):
        return [item for item in self.items if isinstance(item, Group) and (name is None or item.name == name)]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(r'(\w+)\s*:\s*(.*?)\s*;?\s*$', item)
                if match and match.group(1) == name:
                    return match.group(2).strip('"')
        return None

    def set_attribute(self, name, value):
        for index, item in enumerate(self.items):
            if isinstance(item, str) and re.match(rf'{name}\s*:', item):
                self.items[index] = f"{name} : {value};"
                return
        self.items.insert(0, f"{name} : {value};")


def fail(message):
    print(f"model_derate: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Liberty text
# ============================================================================

def parse(path):
    root = Group("file", "")
    stack = [root]
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            opening = re.match(r'^(\w+)\s*\((.*)\)\s*\{$', text)
            if opening:
                group = Group(opening.group(1), opening.group(2))
                stack[-1].items.append(group)
                stack.append(group)
            elif text == "}":
                if len(stack) == 1:
                    fail(f"{path}:{number}: unbalanced brace")
                stack.pop()
            elif re.match(r'^\w+\s*(:|\()', text):
                stack[-1].items.append(text)
            else:
                fail(f"{path}:{number}: unread line: {text}")
    if len(stack) != 1:
        fail(f"{path}: unclosed group {stack[-1].name}")
    return root


def write(root, path):
    lines = []

    def emit(group, depth):
        lines.append("  " * depth + f"{group.name} ({group.args}) {{")
        for item in group.items:
            if isinstance(item, Group):
                emit(item, depth + 1)
            else:
                lines.append("  " * (depth + 1) + item)
        lines.append("  " * depth + "}")

    for item in root.items:
        emit(item, 0)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def table_values(group):
    for item in group.items:
        if isinstance(item, str) and item.startswith("values"):
            return [float(value) for value in re.findall(r'[-+0-9.eE]+', item.split("(", 1)[1])]
    fail(f"table {group.name} without values")


def table_index(group):
    for item in group.items:
        if isinstance(item, str) and item.startswith("index_1"):
            return [float(value) for value in re.findall(r'[-+0-9.eE]+', item.split("(", 1)[1])]
    fail(f"table {group.name} without index_1")


def set_values(group, values):
    text = 'values("' + ",".join(f"{value:.5f}" for value in values) + '");'
    for index, item in enumerate(group.items):
        if isinstance(item, str) and item.startswith("values"):
            group.items[index] = text
            return
    fail(f"table {group.name} without values")


def set_index(group, points):
    text = 'index_1("' + ", ".join(f"{point:.5f}" for point in points) + '");'
    for index, item in enumerate(group.items):
        if isinstance(item, str) and item.startswith("index_1"):
            group.items[index] = text
            return
    fail(f"table {group.name} without index_1")


def interpolate(points, values, point):
    """Linear in the load, as the timer reads the table."""
    for index in range(len(points) - 1):
        if points[index] <= point <= points[index + 1]:
            share = (point - points[index]) / (points[index + 1] - points[index])
            return values[index] + share * (values[index + 1] - values[index])
    fail(f"load {point} pF outside the table")


def pins(group):
    found = []
    for item in group.groups():
        if item.name == "pin":
            found.append(item)
        elif item.name == "bus":
            found.extend(pins(item))
    return found


# ============================================================================
# Measured arcs
# ============================================================================

def read_arcs(path):
    inputs = {}
    outputs = {}
    with open(path) as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    header = ["direction", "port", "clock_pin", "check", "edge", "transition", "side", "load_pf", "value_ns"]
    if not rows or rows[0] != header:
        fail(f"{path}: unexpected header")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            fail(f"{path}:{number}: unread row")
        direction, port, clock, check, edge, transition, side, load, value = row
        value = float(value)
        if direction == "input":
            key = (port, clock, check, edge)
            inputs.setdefault(key, {})[transition] = value
            if (check == "setup") != (side == "max"):
                fail(f"{path}:{number}: {check} check on the {side} side")
        elif direction == "output":
            key = (port, clock, edge, transition, side)
            outputs.setdefault(key, {})[float(load)] = value
        else:
            fail(f"{path}:{number}: unread direction {direction}")
    return inputs, outputs


def read_pins(path, liberties):
    """Capacitance (pF, rise and fall) and drive delays (ns, by side and transition) of each input."""
    pins = {}
    with open(path) as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    header = ["port", "wire_pf", "loads", "drive_min_rise_ns", "drive_min_fall_ns", "drive_max_rise_ns", "drive_max_fall_ns"]
    if not rows or rows[0] != header:
        fail(f"{path}: unexpected header")
    wanted = {load for row in rows[1:] for load in row[2].split(",")}
    caps = pin_capacitances(liberties, wanted)
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            fail(f"{path}:{number}: unread row")
        wire = float(row[1])
        loads = row[2].split(",")
        rise = wire + sum(caps[load][0] for load in loads)
        fall = wire + sum(caps[load][1] for load in loads)
        drives = [None if value == "-" else float(value) for value in row[3:]]
        pins[row[0]] = ((rise, fall), {("min", "rise"): drives[0], ("min", "fall"): drives[1],
                                       ("max", "rise"): drives[2], ("max", "fall"): drives[3]})
    return pins


def pin_capacitances(liberties, wanted):
    """Rise and fall capacitance of each wanted CELL/PIN in the Liberty files."""
    found = {}
    for path in liberties:
        cell = pin = None
        with open(path, errors="replace") as stream:
            for line in stream:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match and cell:
                    pin = f"{cell}/{match.group(1)}"
                    continue
                match = re.match(r'\s*(capacitance|rise_capacitance|fall_capacitance)\s*:\s*([-+0-9.eE]+)', line)
                if match and pin in wanted:
                    found.setdefault(pin, {})[match.group(1)] = float(match.group(2))
    caps = {}
    for load in wanted:
        values = found.get(load)
        if not values or "capacitance" not in values:
            fail(f"no capacitance of {load} in the Liberty files")
        caps[load] = (values.get("rise_capacitance", values["capacitance"]),
                      values.get("fall_capacitance", values["capacitance"]))
    return caps


def constraint_group(clock, check, edge, values):
    timing = Group("timing", "")
    timing.items.append(f'related_pin : "{clock}";')
    timing.items.append(f"timing_type : {check}_{'rising' if edge == '^' else 'falling'};")
    for transition in ("rise", "fall"):
        if transition in values:
            table = Group(f"{transition}_constraint", "scalar")
            table.items.append(f'values("{values[transition]:.5f}");')
            timing.items.append(table)
    return timing


# ============================================================================
# Views
# ============================================================================

def derate(frame, inputs, outputs, drives, side, extra_loads):
    library = frame.groups("library")[0]
    cells = library.groups("cell")
    if len(cells) != 1:
        fail("the frame holds more than one cell")
    if library.attribute("time_unit") != "1ns":
        fail("the frame's time unit is not 1ns")
    notes = []
    used_inputs = set()
    used_outputs = set()

    for pin in pins(cells[0]):
        name = pin.args.strip('"')
        direction = pin.attribute("direction")
        timings = pin.groups("timing")

        # The drive delay is off every arc, so the chip's driver sees the
        # port's net in the block and times its own delay into it
        if direction == "input" and name in drives:
            (rise, fall), drive = drives[name]
            pin.set_attribute("fall_capacitance", f"{fall:.6f}")
            pin.set_attribute("rise_capacitance", f"{rise:.6f}")
            pin.set_attribute("capacitance", f"{max(rise, fall):.6f}")
            if pin.attribute("clock") == "true":
                for timing in timings:
                    kind = timing.attribute("timing_type")
                    if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                        fail(f"{name}: unexpected clock arc {kind}")
                    inverted = timing.attribute("timing_sense") == "negative_unate"
                    for table in timing.groups():
                        sink = table.name[5:]
                        source = {"rise": "fall", "fall": "rise"}[sink] if inverted else sink
                        delay = drive[(kind[:3], source)]
                        if delay is None:
                            fail(f"{name}: no {kind[:3]} {source} drive delay")
                        set_values(table, [value - delay for value in table_values(table)])

        if direction == "input" and pin.attribute("clock") != "true":
            framed = set()
            kept = []
            for item in pin.items:
                if isinstance(item, Group) and item.name == "timing":
                    kind = item.attribute("timing_type")
                    if kind not in CONSTRAINT_TYPES:
                        fail(f"{name}: unexpected arc {kind}")
                    check = "setup" if kind.startswith(("setup", "recovery")) else "hold"
                    framed.add((item.attribute("related_pin"), check, "^" if kind.endswith("rising") else "v"))
                else:
                    kept.append(item)
            measured = {key[1:]: values for key, values in inputs.items() if key[0] == name}
            for key in sorted(framed - set(measured)):
                fail(f"{name}: arc {key} of write_timing_model has no measured path")
            for key in sorted(set(measured) - framed):
                notes.append(f"{name}: measured arc {key} added beside write_timing_model's")
            for key in sorted(measured):
                kept.append(constraint_group(*key, measured[key]))
                used_inputs.add((name,) + key)
            pin.items = kept

        elif direction == "output":
            # write_timing_model gives an output the capacitance of its net
            # inside the block, which a timer adds to the outside load. The
            # measured delays hold that net already, at the outside load.
            pin.set_attribute("capacitance", "0.0000")
            for timing in timings:
                kind = timing.attribute("timing_type")
                if kind not in EDGE_TYPES:
                    fail(f"{name}: unexpected arc {kind}")
                clock = timing.attribute("related_pin")
                edge = EDGE_TYPES[kind]
                for table in timing.groups():
                    if table.name not in ("cell_rise", "cell_fall"):
                        continue
                    transition = table.name[5:]
                    key = (name, clock, edge, transition, side)
                    if key not in outputs:
                        fail(f"{name}: no measured {side} delay from {clock} {edge} for {transition}")
                    loads = sorted(set(table_index(table)) | set(extra_loads))
                    values = []
                    for load in loads:
                        found = [value for point, value in outputs[key].items() if abs(point - load) <= 1e-9]
                        if len(found) != 1:
                            fail(f"{name}: no measured {side} delay at {load} pF")
                        values.append(found[0])
                    set_values(table, values)
                    set_index(table, loads)
                    used_outputs.add(key)
                for table in timing.groups():
                    if table.name in ("rise_transition", "fall_transition"):
                        loads = table_index(table)
                        slews = table_values(table)
                        points = sorted(set(loads) | set(extra_loads))
                        set_values(table, [interpolate(loads, slews, point) for point in points])
                        set_index(table, points)

    for key in sorted(set(inputs) - used_inputs):
        fail(f"measured arc {key} has no input pin in the frame")
    for key in sorted(key for key in outputs if key[4] == side and key not in used_outputs):
        fail(f"measured delay {key} has no arc in the frame")
    return notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frame", required=True)
    parser.add_argument("--arcs", required=True)
    parser.add_argument("--pins", required=True, help="net capacitance and drive delay of each input")
    parser.add_argument("--liberty", action="append", required=True, help="views of the cells at the inputs")
    parser.add_argument("--loads", required=True, help="the constraints' port loads in pF, with commas")
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    options = parser.parse_args()

    inputs, outputs = read_arcs(options.arcs)
    drives = read_pins(options.pins, options.liberty)
    extra_loads = [float(load) for load in options.loads.split(",")]
    for side, path in (("max", options.late), ("min", options.early)):
        frame = parse(options.frame)
        library = frame.groups("library")[0]
        name = library.args.strip().strip('"')
        if side == "min":
            library.args = f"{name}_early"
        purpose = "setup-type checks (late)" if side == "max" else "hold-type checks (early)"
        library.set_attribute("comment", f'"Written by flow/handoff.tcl and {GENERATOR}: port arcs '
                              f'with the OCV derates of the functional constraints, for {purpose}"')
        notes = derate(frame, inputs, outputs, drives, side, extra_loads)
        write(frame, path)
        for note in notes:
            print(f"model_derate: {note}")
        print(f"model_derate: wrote {path}")


if __name__ == "__main__":
    main()
