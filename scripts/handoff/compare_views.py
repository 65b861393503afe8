#!/usr/bin/env python3
"""Compare the ECO'd partition's abstract and timing views with the released ones."""

import argparse
import bisect
import difflib
import re
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def tokens(text, path):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}: cannot read at character {position}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        found.append(token[1:-1] if token.startswith('"') else token)
    return found


def parse(path):
    words = tokens(Path(path).read_text(), path)
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            stack.pop()
            if not stack:
                raise Unreadable(f"{path}: unbalanced braces")
            index += 1
            continue
        if index + 1 >= len(words):
            raise Unreadable(f"{path}: ends inside '{word}'")
        following = words[index + 1]
        if following == ":":
            stack[-1].attributes[word] = words[index + 2]
            index += 3
            if index < len(words) and words[index] == ";":
                index += 1
        elif following == "(":
            close = words.index(")", index + 2)
            arguments = [item for item in words[index + 2:close] if item != ","]
            index = close + 1
            if index < len(words) and words[index] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes[word] = arguments
                if index < len(words) and words[index] == ";":
                    index += 1
        else:
            raise Unreadable(f"{path}: unexpected '{word} {following}'")
    if len(stack) != 1:
        raise Unreadable(f"{path}: unbalanced braces")
    return root


def numbers(strings):
    return [float(value) for item in strings for value in item.split(",") if value.strip()]


def table_of(group, templates):
    template = templates.get(group.arguments[0] if group.arguments else "", {})
    axes = []
    for name in ("index_1", "index_2"):
        values = group.attributes.get(name, template.get(name))
        if values is not None:
            axes.append(numbers(values))
    rows = [numbers([row]) for row in group.attributes.get("values", [])]
    if not rows:
        raise Unreadable(f"{group.kind} without values")
    return axes, rows


def arcs(path):
    """Every table of every timing group, by pin, related pin, kind and occurrence."""
    root = parse(path)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} libraries")
    library = libraries[0]
    templates = {group.arguments[0]: group.attributes for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells")
    found = {}

    def visit(pin):
        seen = {}
        for timing in (group for group in pin.groups if group.kind == "timing"):
            name = (pin.arguments[0], timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"),
                    timing.attributes.get("timing_sense", ""), "early" if "sdf_cond" in timing.attributes else "late")
            seen[name] = seen.get(name, 0) + 1
            for table in (group for group in timing.groups if group.kind in TABLES):
                try:
                    found[name + (seen[name], table.kind)] = table_of(table, templates)
                except Unreadable as error:
                    raise Unreadable(f"{path}: pin {pin.arguments[0]}: {error}")

    for group in cells[0].groups:
        if group.kind == "pin":
            visit(group)
        elif group.kind == "bus":
            for pin in (member for member in group.groups if member.kind == "pin"):
                visit(pin)
    if not found:
        raise Unreadable(f"{path}: no timing arcs")
    return found


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    left, right = axis[upper - 1], axis[upper]
    share = (point - left) / (right - left)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def value_at(table, points):
    axes, rows = table
    if len(axes) <= 1:
        flat = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return flat[0] if not axes else interpolate(axes[0], flat, points[0])
    column = [interpolate(axes[1], row, points[1]) for row in rows]
    return interpolate(axes[0], column, points[0])


def largest_shift(base, eco):
    """Largest change at the released table's points, the ECO'd table interpolated where its axes differ."""
    axes, rows = base
    worst = (0.0, 0.0, 0.0)
    for row_index, row in enumerate(rows):
        for column_index, released in enumerate(row):
            if eco[0] == axes and len(eco[1]) == len(rows) and len(eco[1][row_index]) == len(row):
                changed = eco[1][row_index][column_index]
            else:
                points = []
                if axes:
                    points.append(axes[0][row_index] if len(axes) > 1 or len(rows) > 1 else axes[0][column_index])
                if len(axes) > 1:
                    points.append(axes[1][column_index])
                changed = value_at(eco, points)
            if abs(changed - released) > abs(worst[0]):
                worst = (changed - released, released, changed)
    return worst


def compare_lef(base, eco):
    def lines(path):
        return [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    before, after = lines(base), lines(eco)
    if before == after:
        return []
    return list(difflib.unified_diff(before, after, str(base), str(eco), n=1, lineterm=""))


def table(header, rows):
    widths = [max(len(str(line[column])) for line in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip() for line in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="folder of the released partition's views")
    parser.add_argument("--eco", required=True, help="folder of the ECO'd partition's views")
    parser.add_argument("--threshold", type=float, default=1.0, help="ps; arcs that moved by more are listed")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base, eco = Path(arguments.base), Path(arguments.eco)
    try:
        differences = compare_lef(base / "lag_member.lef", eco / "lag_member.lef")
    except OSError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1

    moved = []
    counts = []
    for corner, name in CORNERS.items():
        try:
            before = arcs(base / f"lag_member_{corner}.lib")
            after = arcs(eco / f"lag_member_{corner}.lib")
        except (OSError, Unreadable, ValueError) as error:
            print(f"FAIL: {error}", file=sys.stderr)
            return 1
        for key in sorted(set(before) | set(after)):
            pin, related, kind, sense, side, _, table_kind = key
            label = [name, pin, related, kind + (f" {sense}" if sense else ""), side, table_kind]
            if key not in after:
                moved.append(label + ["removed", "", ""])
            elif key not in before:
                moved.append(label + ["added", "", ""])
            else:
                shift, released, changed = largest_shift(before[key], after[key])
                if abs(shift) > arguments.threshold:
                    moved.append(label + [f"{shift:+.2f}", f"{released:.2f}", f"{changed:.2f}"])
        counts.append(f"{name} {len(before)} tables released, {len(after)} ECO'd")

    header = ["Corner", "Pin", "Related pin", "Arc", "Side", "Table", "Largest shift (ps)", "Released (ps)", "ECO'd (ps)"]
    arc_count = len({tuple(row[:5]) for row in moved})
    lines = [f"Timing arcs of the partition that moved by more than {arguments.threshold:g} ps between",
             f"{base} and {eco}, each table at the released view's points.",
             f"Tables compared: {'; '.join(counts)}. Listed: {arc_count} arcs, in {len(moved)} tables.", ""]
    lines += table(header, moved) if moved else ["No arc moved by more than the threshold."]
    lines += ["", "LEF: " + ("equal, comment lines aside." if not differences else "DIFFERENT.")]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:3]))
    print(f"arcs moved by more than {arguments.threshold:g} ps: {arc_count}, listed in {arguments.out}")
    if differences:
        print("\n".join(differences[:40]))
        print(f"FAIL: {eco / 'lag_member.lef'} differs from {base / 'lag_member.lef'}")
        return 1
    print(f"PASS: {eco / 'lag_member.lef'} equals {base / 'lag_member.lef'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
