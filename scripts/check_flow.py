#!/usr/bin/env python3
"""Hold a level's routed flow to zero router violations and non-negative
slack at both corners, except where signoff/pending lists the miss. A miss
that the flow's own figures show and sign-off does not is listed under the
project's own key LEVEL_flow_CHECK_CORNER, since sign-off wants no row for
what it finds met."""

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


def read_pending(path):
    keys = []
    try:
        handle = open(path)
    except FileNotFoundError:
        return keys
    with handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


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
    """Edges over capacity in a route log: the total of each final congestion
    report of a global route, and the count that each pattern's first group
    gives for an incremental route."""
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
            reports.append(("global route", int(match.group(3))))
            in_report = False
            continue
        for pattern in patterns:
            match = re.search(pattern, line)
            if match:
                reports.append(("incremental route", int(match.group(1))))
    if in_report:
        raise ValueError(f"{path}: congestion report without its total")
    return reports


def listed(candidate, pending):
    """A row covers its item and every item below it (NAME:CHECK covers all of the check)."""
    name, check, item = (candidate.split(":", 2) + [""])[:3]
    prefixes = [f"{name}:{check}"]
    parts = item.split("/") if item else []
    for count in range(1, len(parts) + 1):
        prefixes.append(f"{name}:{check}:" + "/".join(parts[:count]))
    return any(fnmatch.fnmatchcase(prefix, key) for prefix in prefixes for key in pending)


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
                state = "listed" if listed(candidate, pending) or own in pending else "FAIL"
                if state == "FAIL":
                    failures.append(f"{candidate}: {slack} ps, not in {args.pending}")
            print(f"{candidate:40s} {slack:9.1f} ps  {state}")

    violations = read_violations(args.drc)
    unlisted = [v for v in violations
                if not listed(f"{args.level}:routing:rules/{v[0]}/{v[1]}", pending)]
    print(f"{args.level}:routing {len(violations)} router violations, {len(unlisted)} not listed")
    for kind, layer in sorted(set(unlisted)):
        failures.append(f"{args.level}:routing:rules/{kind}/{layer}: router violation, not in {args.pending}")

    own = f"{args.level}_global_route_overflow"
    if args.route_logs and not args.overflow_pattern:
        failures.append("route logs given without the router's overflow message")
    for log in args.route_logs:
        reports = read_overflow(log, args.overflow_pattern)
        if log == args.route_logs[0] and not any(kind == "global route" for kind, _ in reports):
            failures.append(f"{log}: no final congestion report of a global route")
        for kind, edges in reports:
            state = "ok" if edges == 0 else ("listed" if own in pending else "FAIL")
            print(f"{args.level}: {kind} in {log}: {edges} gcell edges over capacity  {state}")
            if state == "FAIL":
                failures.append(f"{own}: {edges} gcell edges over capacity in {log}, not in {args.pending}")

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
