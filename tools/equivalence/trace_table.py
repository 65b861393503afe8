#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict


def read_vcd(path, patterns):
    wanted = [re.compile(pattern) for pattern in patterns]
    codes = defaultdict(list)
    scope = []
    values = {}
    times = []
    changes = defaultdict(dict)
    time = 0
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = " ".join(words[4:-1])
                if any(pattern.search(name) for pattern in wanted):
                    codes[words[3]].append(f"{scope[-1]}:{name}")
            elif words[0].startswith("#"):
                time = int(words[0][1:])
                times.append(time)
            elif words[0][0] in "01xz" and words[0][1:] in codes:
                for name in codes[words[0][1:]]:
                    changes[name][time] = words[0][0]
            elif words[0][0] == "b" and len(words) == 2 and words[1] in codes:
                for name in codes[words[1]]:
                    changes[name][time] = words[0][1:]
    return sorted(set(times)), changes


def group_buses(names):
    buses = defaultdict(list)
    for name in names:
        found = re.match(r"(.*)\[(\d+)\]$", name)
        if found:
            buses[found.group(1)].append((int(found.group(2)), name))
        else:
            buses[name].append((None, name))
    return buses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("patterns", nargs="+", help="regular expressions on signal names")
    parser.add_argument("--side", choices=["golden", "candidate", "both"], default="both")
    args = parser.parse_args()

    times, changes = read_vcd(args.vcd, args.patterns)
    names = sorted(name for name in changes if args.side == "both" or name.startswith(args.side + ":"))
    print("signal".ljust(60) + " ".join(f"{t:>6}" for t in times))
    for bus, bits in sorted(group_buses(names).items()):
        row = []
        for t in times:
            value = ""
            for index, name in sorted(bits, key=lambda bit: -1 if bit[0] is None else -bit[0]):
                history = changes[name]
                past = [when for when in history if when <= t]
                value += history[max(past)] if past else "?"
            if len(value) > 4 and set(value) <= {"0", "1"}:
                value = f"{int(value, 2):x}h"
            row.append(f"{value:>6}")
        print(bus.ljust(60)[:60] + " ".join(row))


if __name__ == "__main__":
    main()
