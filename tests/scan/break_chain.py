#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_chain.py  Netlist with one scan chain broken, for bad-scan
# ----------------------------------------------------------------------------

import argparse
import re
import sys

from trace_chains import Netlist, NetlistError, output_pins, trace

# ============================================================================
# Text edits
# ============================================================================

def instance_span(text, name):
    """Start and end of one instance statement in the netlist text"""
    spelled = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
    match = re.search(r"^\s*\w+\s+" + re.escape(spelled) + r"\s*\(", text, re.MULTILINE)
    if not match:
        raise NetlistError(f"instance {name} not found in the text")
    end = text.index(");", match.end())
    return match.start(), end + 2


def connection(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise NetlistError(f"{name} has no {pin} connection")
    return match.group(1)


def reconnect(text, name, pin, net_text):
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net_text})",
                               text[start:end])
    if count != 1:
        raise NetlistError(f"{name} has no {pin} connection")
    return text[:start] + statement + text[end:]


# ============================================================================
# Faults
# ============================================================================

# domain: the middle of chain 3 (sample) and of chain 8 (output) exchange their
# tails, so that both chains cross a clock domain.
# enable: one flop of chain 5 has its scan enable tied low, which the tracing
# cannot see and the shift must.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=["domain", "enable"], required=True)
    parser.add_argument("--library", action="append", required=True)
    options = parser.parse_args()

    try:
        text = open(options.netlist).read()
        chains, failures, _ = trace(Netlist(options.netlist, output_pins(options.library)))
        if failures:
            raise NetlistError(f"the netlist is already broken: {failures[0]}")

        if options.fault == "domain":
            sample = chains[3][1]
            output = chains[8][1]
            cut_sample = len(sample) // 2
            cut_output = len(output) // 2
            sample_q = connection(text, sample[cut_sample - 1], "Q")
            output_q = connection(text, output[cut_output - 1], "Q")
            text = reconnect(text, output[cut_output], "SCD", sample_q)
            text = reconnect(text, sample[cut_sample], "SCD", output_q)
            print(f"break_chain: {output[cut_output]} takes scan data from chain 3, "
                  f"{sample[cut_sample]} from chain 8")
        else:
            flop = chains[5][1][200]
            text = reconnect(text, flop, "SCE", "1'b0")
            print(f"break_chain: {flop} (chain 5, flop 201) has scan enable tied low")
    except (NetlistError, OSError, KeyError, IndexError) as error:
        print(f"break_chain: {error}")
        return 1

    with open(options.output, "w") as output_file:
        output_file.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
