#!/usr/bin/env python3
"""Hold a level's routed flow to zero router violations, non-negative slack
at both corners and no global-route overflow, except where signoff/pending
lists the miss with its figure, and the flow does no worse than that figure.
A miss that the flow's own figures show and sign-off does not is listed under
the project's own key LEVEL_flow_CHECK_CORNER, since sign-off wants no row for
what it finds met.

The figure opens the row's reason: "-3.5 ps" for slack, "2 router
violations" for the rules of the router, and "1 gcell edge" for the edges
that the router reports over their free tracks. The congestion report's
total, which counts against the capacity left after the layer adjustment,
is given in the same row as "congestion total of 8". A row that the gate
relies on without the figure in that form fails it."""

import argparse
import fnmatch
import re
import sys

CORNERS = {"slow": "SS", "fast": "FF"}


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            figures[fields[0]] = float(fields[1])
    return figures


# figures that open a pending row's reason, and the unit that the gate reads
FIGURES = {
    "slack": (re.compile(r"([+-]?\d+(?:\.\d+)?) ps\b"), "-N.N ps"),
    "routing": (re.compile(r"(\d+) router violations?\b"), "N router violations"),
    "edges": (re.compile(r"(\d+) gcell edges?\b"), "N gcell edges"),
    "congestion": (re.compile(r".*?\bcongestion total of (\d+)\b"), "congestion total of N"),
}


OVERFLOW_LABELS = {
    "edges": "{count} gcell edges over their free tracks",
    "congestion": "congestion total of {count} over the adjusted capacity",
}


def read_pending(path):
    rows = {}
    try:
        handle = open(path)
    except FileNotFoundError:
        return rows
    with handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                fields = line.split(None, 1)
                rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def row_figure(key, reason, kind):
    pattern, form = FIGURES[kind]
    match = pattern.match(reason)
    if not match:
        raise LookupError(f"pending row {key} gives no figure in the form '{form}'")
    return float(match.group(1))


def judge(keys, pending, kind, measured, within):
    """State of a miss that the rows named by keys may list: 'listed' when
    one of them gives a figure that the measured one stays within."""
    if not keys:
        return "FAIL", "not in the pending list"
    figures = []
    for key in keys:
        try:
            figures.append(row_figure(key, pending[key], kind))
        except LookupError as error:
            return "FAIL", str(error)
    if any(within(measured, figure) for figure in figures):
        return "listed", ""
    shown = ", ".join(f"{figure:g}" for figure in figures)
    return "FAIL", f"worse than the figure of pending row {' '.join(keys)} ({shown})"


def read_violations(path):
    violations = []
    kind = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*violation type:\s*(\S+)", line)
            if match:
                kind = match.group(1)
                continue
            match = re.search(r"on Layer (\S+)", line)
            if match and kind:
                violations.append((kind, match.group(1)))
                kind = None
    if kind:
        raise ValueError(f"{path}: violation {kind} without a layer")
    with open(path) as handle:
        if handle.read().strip() and not violations:
            raise ValueError(f"{path}: report not empty, but no violation read from it")
    return violations


def read_overflow(path, patterns):
    """Overflow in a route log: the total of each final congestion report of
    a global route, and the count of edges over their free tracks that each
    pattern's first group gives after a global or incremental route."""
    reports = []
    in_report = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if "Final congestion report" in line:
            in_report = True
            continue
        if in_report and line.startswith("Total"):
            match = re.search(r"(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
            if not match:
                raise ValueError(f"{path}: unparsed congestion total: {line}")
            reports.append(("congestion", int(match.group(3))))
            in_report = False
            continue
        for pattern in patterns:
            match = re.search(pattern, line)
            if match:
                reports.append(("edges", int(match.group(1))))
    if in_report:
        raise ValueError(f"{path}: congestion report without its total")
    return reports


def listing(candidate, pending):
    """Rows that list a sign-off item: a row covers its item and every item
    below it (NAME:CHECK covers all of the check)."""
    name, check, item = (candidate.split(":", 2) + [""])[:3]
    prefixes = [f"{name}:{check}"]
    parts = item.split("/") if item else []
    for count in range(1, len(parts) + 1):
        prefixes.append(f"{name}:{check}:" + "/".join(parts[:count]))
    return [key for key in pending
            if any(fnmatch.fnmatchcase(prefix, key) for prefix in prefixes)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--route-logs", nargs="*", default=[])
    parser.add_argument("--overflow-pattern", action="append", default=[],
                        help="regular expression of the router's message for edges left over their free tracks")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    failures = []
    figures = read_figures(args.figures)
    pending = read_pending(args.pending)

    for check in ("setup", "hold"):
        for corner in CORNERS:
            name = f"{check}_wns_{corner}_ps"
            if name not in figures:
                failures.append(f"{name} missing from {args.figures}")
                continue
            slack = figures[name]
            candidate = f"{args.level}:slack:{check}/func/{CORNERS[corner]}"
            own = f"{args.level}_flow_{check}_{CORNERS[corner]}"
            state = "ok"
            if slack < 0:
                keys = listing(candidate, pending) + ([own] if own in pending else [])
                state, reason = judge(keys, pending, "slack", slack, lambda value, figure: value >= figure)
                if state == "FAIL":
                    failures.append(f"{candidate}: {slack} ps, {reason}")
            print(f"{candidate:40s} {slack:9.1f} ps  {state}")

    # each violation counts against the first row that lists it
    violations = read_violations(args.drc)
    counts = {}
    unlisted = []
    for kind, layer in violations:
        keys = listing(f"{args.level}:routing:rules/{kind}/{layer}", pending)
        if keys:
            counts[keys[0]] = counts.get(keys[0], 0) + 1
        else:
            unlisted.append((kind, layer))
    print(f"{args.level}:routing {len(violations)} router violations, {len(unlisted)} not listed")
    for kind, layer in sorted(set(unlisted)):
        failures.append(f"{args.level}:routing:rules/{kind}/{layer}: router violation, not in {args.pending}")
    for key, count in sorted(counts.items()):
        state, reason = judge([key], pending, "routing", count, lambda value, figure: value <= figure)
        print(f"{key}: {count} router violations  {state}")
        if state == "FAIL":
            failures.append(f"{key}: {count} router violations, {reason}")

    own = f"{args.level}_global_route_overflow"
    if args.route_logs and not args.overflow_pattern:
        failures.append("route logs given without the router's overflow message")
    for log in args.route_logs:
        reports = read_overflow(log, args.overflow_pattern)
        if log == args.route_logs[0] and not any(kind == "congestion" for kind, _ in reports):
            failures.append(f"{log}: no final congestion report of a global route")
        for kind, count in reports:
            state, reason = "ok", ""
            if count > 0:
                keys = [own] if own in pending else []
                state, reason = judge(keys, pending, kind, count, lambda value, figure: value <= figure)
            label = OVERFLOW_LABELS[kind].format(count=count)
            print(f"{args.level}: {label} in {log}  {state}")
            if state == "FAIL":
                failures.append(f"{own}: {label} in {log}, {reason}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("PASS" if not failures else f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
