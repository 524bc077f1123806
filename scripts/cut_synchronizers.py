#!/usr/bin/env python3
"""Cut a flat netlist at the outputs of the reset synchronizers.

The output net of each synchronizer's second stage is driven from a new input
port instead, so that an equivalence proof can hold the synchronized resets
directly. Both netlists of a proof get the same cut.
"""

import argparse
import re
import sys

STAGES = {
    "rst$_SDFF_PP1_": "reset_clk_cut",
    "u_sync_cfg.stage2_n": "reset_cfg_cut",
}


def fail(message):
    print(f"synchronizer cut failed: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="egf")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        fail(str(error))

    header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\(", text)
    if header is None:
        fail(f"no module {args.top} in {args.netlist}")

    for stage, port in STAGES.items():
        pattern = re.compile(r"(\\" + re.escape(stage) + r"\S*\s*\((?:[^;]*?))\.QN\((\w+)\)", re.S)
        matches = pattern.findall(text)
        if len(matches) != 1:
            fail(f"{len(matches)} instances of {stage} with a QN net in {args.netlist}")
        net = matches[0][1]
        text = pattern.sub(lambda match: match.group(1) + ".QN()", text, count=1)
        text = text.replace(header.group(0), header.group(0) + port + ", ", 1)
        header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\(", text)
        body = text.index(";", header.end()) + 1
        text = text[:body] + f"\n input {port};" + text[body:]
        end = text.rindex("endmodule")
        text = text[:end] + f" assign {net} = {port};\n" + text[end:]
        print(f"synchronizer cut: {stage} output {net} now driven by input {port}")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
