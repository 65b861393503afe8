#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--index", type=int, default=100)
    parser.add_argument("--output", help="invert the buffer that drives this output port")
    arguments = parser.parse_args()
    text = Path(arguments.netlist).read_text()

    # an output buffer becomes an inverter, a difference at a port
    if arguments.output:
        buffer = re.search(r"^(\s*)BUF\w+_ASAP7_75t_(\w+)(\s+\S+\s*\(\.A\([^()]*\),\s*\.Y\(" +
                           re.escape(arguments.output) + r"\)\);)", text, re.M)
        if not buffer:
            sys.exit(f"netlist gate fault: no buffer drives {arguments.output}")
        text = text[:buffer.start()] + f"{buffer.group(1)}INVx2_ASAP7_75t_{buffer.group(2)}{buffer.group(3)}" + text[buffer.end():]
        print(f"the buffer that drives {arguments.output} is now an inverter")

    # one exclusive-or gate becomes its complement, a difference inside the
    # logic that keeps every pin and net
    else:
        gates = list(re.finditer(r"^(\s*)XOR2(x\w+_ASAP7_75t_\w+)(\s+\S+)", text, re.M))
        if len(gates) <= arguments.index:
            sys.exit(f"netlist gate fault: only {len(gates)} XOR2 gates")
        gate = gates[arguments.index]
        text = text[:gate.start()] + f"{gate.group(1)}XNOR2{gate.group(2)}{gate.group(3)}" + text[gate.end():]
        print(f"XOR2{gate.group(2)}{gate.group(3)} is now XNOR2{gate.group(2)}")

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)


if __name__ == "__main__":
    main()
