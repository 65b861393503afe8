#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


# one exclusive-or gate of the netlist becomes its complement, a change that
# keeps every pin and net and alters one function
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--index", type=int, default=100)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    gates = list(re.finditer(r"^(\s*)XOR2(x\w+_ASAP7_75t_\w+)(\s+\S+)", text, re.M))
    if len(gates) <= arguments.index:
        sys.exit(f"netlist gate fault: only {len(gates)} XOR2 gates")
    gate = gates[arguments.index]
    text = text[:gate.start()] + f"{gate.group(1)}XNOR2{gate.group(2)}{gate.group(3)}" + text[gate.end():]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    print(f"XOR2{gate.group(2)}{gate.group(3)} is now XNOR2{gate.group(2)}")


if __name__ == "__main__":
    main()
