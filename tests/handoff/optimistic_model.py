#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# optimistic_model.py  Model copy with one input setup arc cut
# ----------------------------------------------------------------------------

import argparse
import os
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import model_derate  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--view", required=True, help="file name of the view to cut")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--cut", type=float, required=True, help="ns taken off the setup arc")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    for name in os.listdir(options.models):
        if name.endswith(".lib"):
            shutil.copy(os.path.join(options.models, name), options.out)

    path = os.path.join(options.out, options.view)
    view = model_derate.parse(path)
    cell = view.groups("library")[0].groups("cell")[0]
    cut = 0
    for pin in model_derate.pins(cell):
        if pin.args.strip('"') != options.pin:
            continue
        for timing in pin.groups("timing"):
            if timing.attribute("timing_type") != "setup_rising":
                continue
            for table in timing.groups():
                values = model_derate.table_values(table)
                model_derate.set_values(table, [value - options.cut for value in values])
                cut += 1
    if cut == 0:
        print(f"optimistic_model: no setup arc of {options.pin} in {path}")
        return 1
    model_derate.write(view, path)
    print(f"optimistic_model: {cut} tables of {options.pin} in {path} cut by {options.cut} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
