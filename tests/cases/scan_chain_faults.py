#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def chain_flops(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        header = re.fullmatch(r"chain (\d+)", line)
        if header:
            current = int(header.group(1))
            chains[current] = []
        elif line.strip():
            chains[current].append(line.strip().replace("\\", ""))
    return chains


# the scan input connection of one instance, by its escaped or plain name
def scan_input(text, name):
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"\w+", name) else re.escape(name) + r"\s"
    found = re.search(r"[A-Za-z0-9_]+\s+" + escaped + r"\s*\((.*?)\);", text, re.S)
    if not found:
        sys.exit(f"scan chain faults: no instance {name}")
    pin = re.search(r"\.SI\(([^()]*)\)", found.group(1))
    if not pin:
        sys.exit(f"scan chain faults: {name} has no SI connection")
    start = found.start(1) + pin.start(1)
    return start, start + len(pin.group(1)), pin.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["swap", "break", "ports"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()

    # ports: scan_in[45] and scan_in[62] trade places, which at the top feeds
    # member 0's chain 5 from member 1's chain 6 and back
    if arguments.fault == "ports":
        first, second = "scan_in[45]", "scan_in[62]"
        if first not in text or second not in text:
            sys.exit(f"scan chain faults: {first} or {second} is not connected")
        text = text.replace(first, "@").replace(second, first).replace("@", second)
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
        print(f"swapped {first} and {second}")
        return

    # swap: the tenth flop of chain 3 and the twentieth of chain 4 trade scan
    # inputs; break: the hundredth flop of chain 7 takes a constant
    chains = chain_flops(arguments.chains)
    if arguments.fault == "swap":
        first = scan_input(text, chains[3][9])
        second = scan_input(text, chains[4][19])
        edits = [(first, second[2]), (second, first[2])]
        print(f"swapped the scan inputs of {chains[3][9]} and {chains[4][19]}")
    else:
        edits = [(scan_input(text, chains[7][99]), "1'b0")]
        print(f"tied the scan input of {chains[7][99]} low")

    for (start, end, _), net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)


if __name__ == "__main__":
    main()
