#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"scan chains: {message}", file=sys.stderr)
    sys.exit(1)


def read_chain_file(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = re.fullmatch(r"chain (\d+)", line)
        if header:
            current = int(header.group(1))
            if current in chains:
                fail(f"{path}:{number}: chain {current} recorded twice")
            chains[current] = []
        elif line.startswith("  ") and current is not None:
            chains[current].append(line.strip())
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")
    return chains


# the stitch step prints one line per chain, the last run's set counts
def read_stitch_log(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        found = re.fullmatch(r"scan chain +(\d+): +(\d+) flops", line.strip())
        if found:
            chain, length = int(found.group(1)), int(found.group(2))
            if chain == 0:
                lengths = {}
            lengths[chain] = length
    return lengths


def complete(lengths, count, source):
    if sorted(lengths) != list(range(count)):
        fail(f"{source} records chains {sorted(lengths)}, not 0 to {count - 1}")
    for chain, length in lengths.items():
        if length < 1:
            fail(f"{source} records chain {chain} empty")
    return [lengths[chain] for chain in range(count)]


# chain count of a level from the width of its scan_in port
def scan_width(netlist, module):
    text = Path(netlist).read_text()
    header = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not header:
        fail(f"{netlist} has no module {module}")
    port = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", header.group(1), re.M)
    if not port:
        fail(f"{module} in {netlist} has no input scan_in[N:0]")
    return int(port.group(1)) + 1, header.group(1)


def masters_used(netlists, pattern):
    masters = set()
    for netlist in netlists:
        for line in Path(netlist).read_text().splitlines():
            found = re.match(r"\s*(" + pattern + r"\w*_ASAP7_75t_\w+)\s", line)
            if found:
                masters.add(found.group(1))
    return sorted(masters)


# the models written from Liberty leave out the clock gate, here a zero-delay
# latch, and the tap, fill and decap cells, here empty
def clock_gate_model(master):
    return "\n".join([
        f"module {master} (GCLK, ENA, SE, CLK);",
        "  output GCLK;",
        "  input ENA, SE, CLK;",
        "  reg enable;",
        "  always @(CLK or ENA or SE)",
        "    if (!CLK)",
        "      enable = ENA | SE;",
        "  assign GCLK = CLK & enable;",
        "endmodule",
        "",
    ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["member", "top"], required=True)
    parser.add_argument("--top-module", default="lag_tx")
    parser.add_argument("--member-chains", required=True)
    parser.add_argument("--top-log")
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    member_chains, _ = scan_width(arguments.netlists[0], "lag_member")
    member_file = read_chain_file(arguments.member_chains)
    member = complete({chain: len(flops) for chain, flops in member_file.items()},
                      member_chains, arguments.member_chains)
    if arguments.level == "member":
        lengths = member
    else:
        if not arguments.top_log:
            fail("the top needs the placement log that records its chains")
        chains, body = scan_width(arguments.netlists[-1], arguments.top_module)
        members = len(re.findall(r"^\s*lag_member\s", body, re.M))
        own_count = chains - members * member_chains
        own = complete(read_stitch_log(arguments.top_log), own_count, arguments.top_log)
        lengths = own + member * members
        print(f"scan chains: {arguments.top_module} has {chains} scan inputs, {own_count} for its own chains "
              f"and {member_chains} for each of {members} partitions")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "lengths.hex").write_text("".join(f"{length:x}\n" for length in lengths))
    (out / "chain_count").write_text(f"{len(lengths)}\n")
    gates = masters_used(arguments.netlists, "ICG")
    physical = masters_used(arguments.netlists, "(?:TAPCELL|FILLER|DECAP)")
    models = [clock_gate_model(master) for master in gates]
    models += [f"module {master};\nendmodule\n" for master in physical]
    (out / "extra_cells.v").write_text("".join(models))
    print(f"scan chains: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} in all; {len(gates)} clock gate and {len(physical)} physical cell models")


if __name__ == "__main__":
    main()
