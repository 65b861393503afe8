import argparse
import csv
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
CHECKS = [("input", "setup"), ("input", "hold"), ("output", "setup"), ("output", "hold")]


def port_slacks(path):
    slacks = {}
    with open(path) as file:
        for row in csv.DictReader(file):
            if row["kind"] == "port":
                slacks[row["name"]] = row
    return slacks


def worst(slacks, direction, check):
    values = [float(row[check]) for row in slacks.values() if row["direction"] == direction and row[check]]
    return min(values) if values else None


def text(value):
    return "" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True)
    parser.add_argument("--levels", nargs="+", default=["lag_member", "lag_tx"])
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    failures = []
    for level in args.levels:
        for run in args.runs:
            mode, corner = run.split("_")
            source = port_slacks(Path(args.timing, level, f"{run}.source.csv"))
            handoff = port_slacks(Path(args.timing, level, f"{run}.readback.csv"))
            for direction, check in CHECKS:
                before = worst(source, direction, check)
                after = worst(handoff, direction, check)
                if before is None and after is None:
                    continue
                difference = None if before is None or after is None else after - before
                if difference is None or abs(difference) > args.tolerance:
                    failures.append(f"{level} {mode} {CORNERS[corner]} {direction} {check}: "
                                    f"source {text(before)} ps, hand-off {text(after)} ps")
                rows.append([level, mode, CORNERS[corner], f"{direction} {check}",
                             text(before), text(after), text(difference)])

            # every port alike, not only the worst
            for name, row in source.items():
                for check in ("setup", "hold"):
                    other = handoff.get(name, {}).get(check, "")
                    if (row[check] == "") != (other == ""):
                        failures.append(f"{level} {mode} {CORNERS[corner]} {name} {check}: "
                                        f"source '{row[check]}', hand-off '{other}'")
                    elif row[check] and abs(float(other) - float(row[check])) > args.tolerance:
                        failures.append(f"{level} {mode} {CORNERS[corner]} {name} {check}: "
                                        f"source {row[check]} ps, hand-off {other} ps")

    header = ["Level", "Mode", "Corner", "Ports and check", "Source (ps)", "Hand-off (ps)", "Difference (ps)"]
    widths = [max(len(str(line[column])) for line in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["Worst port slack of the source constraints and of the written hand-off SDC,",
             f"each read in its own session. The two may differ by at most {args.tolerance} ps.",
             "", rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)), rule]
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip() for line in rows]
    lines += [rule, ""]
    if failures:
        lines += ["Differences beyond the tolerance:", ""] + [f"- {failure}" for failure in failures] + [""]
    Path(args.out).write_text("\n".join(lines))
    print("\n".join(lines))
    if failures:
        print(f"FAILED: {len(failures)} differences between the hand-off SDC and the source beyond {args.tolerance} ps", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
