#!/usr/bin/env python3
"""Hold the routed levels, the flat clock arrivals and the bench figures to the targets that sign-off leaves out."""

import argparse
import json
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

UTILIZATION_TARGET = 62.0
UTILIZATION_TOLERANCE = 1.0
SLVT_LIMIT = 32.0
IR_DROP_LIMIT = 3.0
PERIOD = 900.0
PORT_WINDOW = max(0.05 * PERIOD, 30.0)
SKEW_LIMIT = 2 * PORT_WINDOW
LATENCY_LIMITS = {
    "respray_latency_cycles": ("at most", 10),
    "respray_latency_spread_cycles": ("exactly", 0),
    "credit_latency_cycles": ("at most", 7),
}
CHECKS = ("utilization", "floorplan", "slvt", "ir_drop", "clock_skew", "latency")
LAYOUT_CHECKS = ("utilization", "floorplan", "slvt", "latency")


class Unreadable(Exception):
    pass


def standard_cells(design, library):
    """Counted cells: no fill, decap, tap or macro."""
    found = []
    for component in design.components.values():
        master = library.masters.get(component.master)
        if master is None:
            raise Unreadable(f"{design.path}: no LEF for {component.master}")
        if master.kind.startswith("CORE") and not master.kind.startswith(("CORE SPACER", "CORE WELLTAP")):
            found.append(master)
    return found


# routed partition

def check_utilization(report, design, library):
    if not design.rows:
        report("partition utilization", False, f"{design.path} has no rows")
        return
    height = library.row_height
    left = min(row[0] for row in design.rows)
    bottom = min(row[1] for row in design.rows)
    right = max(row[0] + row[2] for row in design.rows)
    top = max(row[1] for row in design.rows) + height
    macros = floorplan.macros_of(design, library)
    for component, master in macros:
        box = floorplan.placed_box(component, master)
        left, bottom = min(left, box[0]), min(bottom, box[1])
        right, top = max(right, box[2]), max(top, box[3])
    core = (right - left) * (top - bottom)

    cells = sum(master.width * master.height for master in standard_cells(design, library))
    taps = sum(library.masters[component.master].width * library.masters[component.master].height
               for component in design.components.values()
               if library.masters[component.master].kind.startswith("CORE WELLTAP"))
    blocks = sum(master.width * master.height for _, master in macros)
    share = 100.0 * (cells + taps + blocks) / core
    report("partition utilization", abs(share - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
           f"{share:.1f}% ({UTILIZATION_TARGET:.0f}% within {UTILIZATION_TOLERANCE:.0f} point): cells {cells:.0f}, taps {taps:.0f} and "
           f"{len(macros)} macros {blocks:.0f} um2 over a core of {core:.0f} um2, fill and decap left out")


# routed top

def check_floorplan(report, member, top, library):
    partitions = floorplan.check_top_partitions(report, top, library)
    member_phase = floorplan.check_reserved(report, "member", member, library)
    top_phase = floorplan.check_reserved(report, "top", top, library)
    if not partitions or member_phase is None or top_phase is None:
        report("reserved tracks aligned between levels", False, "a level has no reserved tracks or partitions")
        return
    period = floorplan.RESERVED_PERIOD
    misaligned = []
    for _, (component, _) in sorted(partitions.items()):
        phase = (component.y - top.die[1] + member_phase) % period
        if not math.isclose(phase, top_phase % period, abs_tol=1e-4) and not math.isclose(abs(phase - top_phase % period), period, abs_tol=1e-4):
            misaligned.append(component.name)
    report("reserved tracks aligned between levels", not misaligned,
           f"{len(partitions)} partitions, each origin plus the partition's phase {member_phase} um against the top's {top_phase} um" +
           (f"; misaligned: {misaligned}" if misaligned else ""))


# both levels

def check_slvt(report, level, design, library):
    cells = standard_cells(design, library)
    if not cells:
        report(f"{level} SLVT share", False, f"{design.path} has no standard cells")
        return
    slvt = sum(1 for master in cells if master.name.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    report(f"{level} SLVT share", share <= SLVT_LIMIT,
           f"{share:.1f}% (at most {SLVT_LIMIT:.0f}%): {slvt} SLVT of {len(cells)} cells, fill, decap and taps left out")


def rail_drops(path):
    """Drop per supply net in percent, from the items drop/NET of a sign-off report."""
    try:
        data = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    drops = {}
    for name, check in (data.get("checks") or {}).items():
        for item in check.get("items", []):
            if not item.get("name", "").startswith("drop/"):
                continue
            net = item["name"].split("/", 1)[1]
            match = re.match(r"\s*(-?[0-9.eE+-]+)\s*%", item.get("text", ""))
            if not match:
                raise Unreadable(f"{path}: {item['name']} has no figure ({item.get('text', '')!r})")
            drops[net] = float(match.group(1))
    if not drops:
        raise Unreadable(f"{path}: no static IR drop per supply net (verdict {data.get('verdict')})")
    worst = (data.get("figures") or {}).get("ir_drop_pct")
    if worst is None:
        raise Unreadable(f"{path}: no figure ir_drop_pct")
    if not math.isclose(max(drops.values()), worst, rel_tol=1e-3, abs_tol=1e-3):
        raise Unreadable(f"{path}: ir_drop_pct {worst} is not the worst of {drops}")
    return drops


def check_ir_drop(report, member_path, top_path):
    try:
        member = rail_drops(member_path)
        top = rail_drops(top_path)
    except Unreadable as error:
        report("IR drop of both levels", False, str(error))
        return
    if set(member) != set(top):
        report("IR drop of both levels", False, f"supply nets differ: partition {sorted(member)}, top {sorted(top)}")
        return
    for net in sorted(member):
        total = member[net] + top[net]
        report(f"IR drop of both levels on {net}", total <= IR_DROP_LIMIT,
               f"{total:.2f}% (at most {IR_DROP_LIMIT:.1f}%): partition {member[net]:.2f}% and top {top[net]:.2f}%")


# flat clock arrivals

def read_arrivals(path):
    clocks = None
    arrivals = {}
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        match = re.match(r"#\s*clocks\s+(\w+)", line)
        if match:
            clocks = match.group(1)
            continue
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        try:
            pin, early, late = words[0], float(words[1]), float(words[2])
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        if len(words) != 3:
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        arrivals[pin] = (early + late) / 2
    if clocks is None:
        raise Unreadable(f"{path}: no '# clocks' line")
    return clocks, arrivals


def check_clock_skew(report, paths):
    for corner, path in paths.items():
        name = f"clock skew across levels at {corner}"
        try:
            clocks, arrivals = read_arrivals(path)
        except Unreadable as error:
            report(name, False, str(error))
            continue
        if clocks != "propagated":
            report(name, False, f"{path}: clocks are {clocks}, so there is no tree to measure")
            continue
        # partition registers under any wrapper's prefix
        levels = {"partitions": [], "top": []}
        for pin, arrival in arrivals.items():
            levels["partitions" if re.match(r"[^/]*g_member\[\d+\]\.u_member/", pin) else "top"].append(arrival)
        if not all(levels.values()):
            report(name, False, f"{path}: registers of one level are missing ({', '.join(f'{key} {len(value)}' for key, value in levels.items())})")
            continue
        values = list(arrivals.values())
        skew = max(values) - min(values)
        means = {key: sum(value) / len(value) for key, value in levels.items()}
        report(name, skew <= SKEW_LIMIT,
               f"{skew:.1f} ps (at most {SKEW_LIMIT:.0f} ps) over {len(values)} registers, insertion {min(values):.1f} to "
               f"{max(values):.1f} ps, mean {means['partitions']:.1f} ps in the partitions and {means['top']:.1f} ps in the top")


# bench figures

def partition_rows(design, library):
    """Row of each partition, counted bottom up by the origins in the top's DEF."""
    partitions = floorplan.member_partitions(design, library)
    if not partitions:
        raise Unreadable(f"{design.path}: no lag_member instances")
    bottoms = sorted({round(component.y, 4) for component, _ in partitions.values()})
    return {member: bottoms.index(round(component.y, 4)) for member, (component, _) in partitions.items()}


def check_latency(report, paths, table, rows):
    figures = {}
    members = {}
    for path in paths:
        try:
            lines = pathlib.Path(path).read_text().splitlines()
        except OSError as error:
            report("bench log", False, f"{path}: {error}")
            return
        if not lines or lines[-1].strip() != "BENCH PASS":
            report("bench log", False, f"{path} does not end with BENCH PASS")
            return
        for line in lines:
            match = re.match(r"FIGURE (\w+) (-?[0-9.]+)\s*$", line)
            if match and match.group(1) in LATENCY_LIMITS:
                figures.setdefault(match.group(1), []).append(float(match.group(2)))
            match = re.match(r"respray_latency member (\d+) (-?\d+)\s*$", line)
            if match:
                members.setdefault(int(match.group(1)), []).append(int(match.group(2)))
    for figure, (words, limit) in LATENCY_LIMITS.items():
        if figure not in figures:
            report(figure, False, f"no FIGURE line in {', '.join(str(path) for path in paths)}")
            continue
        value = max(figures[figure])
        passed = value <= limit if words == "at most" else value == limit
        count = len(figures[figure])
        report(figure, passed, f"{value:g} ({words} {limit}), the worst of {count} FIGURE line{'s' if count > 1 else ''}")
    if members:
        latencies = {member: max(values) for member, values in members.items()}
        expected = sorted(rows)
        complete = sorted(latencies) == expected
        spread = max(latencies.values()) - min(latencies.values())
        limit = LATENCY_LIMITS["respray_latency_cycles"][1]
        report("re-spray latency per member", complete and spread == 0 and max(latencies.values()) <= limit,
               ", ".join(f"{member}: {latency}" for member, latency in sorted(latencies.items())) +
               f" cycles (at most {limit}, equal for every member)" +
               ("" if complete else f"; the layout has members {expected}, the bench measured {sorted(latencies)}"))
        if table:
            write_latency_table(table, latencies, rows, paths)


def write_latency_table(path, latencies, rows, logs):
    lines = [
        ".. Generated by make check-targets (scripts/check_targets.py) from the",
        f"   bench log{'s' if len(logs) > 1 else ''} {', '.join(pathlib.Path(log).name for log in logs)}. Edit the generator, not this file.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 30 20 50",
        "",
        "   * - Partition",
        "     - Row",
        "     - Re-spray read latency (cycles)",
    ]
    for member, latency in sorted(latencies.items()):
        lines += [f"   * - {member}", f"     - {rows.get(member, 'none')}", f"     - {latency}"]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", default=[], help="technology, cell, SRAM and partition LEFs")
    parser.add_argument("--member-def", help="routed DEF of lag_member")
    parser.add_argument("--top-def", help="routed DEF of the top (lag_tx or a derivative)")
    parser.add_argument("--member-report", help="sign-off report.json of lag_member")
    parser.add_argument("--top-report", help="sign-off report.json of the top")
    parser.add_argument("--arrivals", nargs=2, metavar=("SS", "FF"), help="flat timing clock arrivals at SS and FF")
    parser.add_argument("--bench-log", nargs="+", default=[], help="bench logs with FIGURE lines")
    parser.add_argument("--latency-table", help="write the per-member re-spray latency as an RST table here")
    parser.add_argument("--only", default=",".join(CHECKS), help=f"comma-separated subset of {', '.join(CHECKS)}")
    arguments = parser.parse_args()

    chosen = arguments.only.split(",")
    unknown = [name for name in chosen if name not in CHECKS]
    if unknown:
        parser.error(f"unknown checks {unknown}")
    report = floorplan.Report()
    needed = {
        "utilization": ("lef", "member_def"),
        "floorplan": ("lef", "member_def", "top_def"),
        "slvt": ("lef", "member_def", "top_def"),
        "ir_drop": ("member_report", "top_report"),
        "clock_skew": ("arrivals",),
        "latency": ("bench_log", "lef", "top_def"),
    }
    for name in chosen:
        missing = [option for option in needed[name] if not getattr(arguments, option)]
        if missing:
            report(name, False, f"not run: no {', '.join('--' + option.replace('_', '-') for option in missing)}")
    chosen = [name for name in chosen if all(getattr(arguments, option) for option in needed[name])]

    designs = {}
    library = floorplan.Library()
    try:
        if any(name in chosen for name in LAYOUT_CHECKS):
            for path in arguments.lef:
                floorplan.read_lef(path, library)
            sites = [master for master in library.masters.values() if master.kind.startswith("CORE")]
            library.row_height = min((master.height for master in sites), default=0.27)
            if any(name in chosen for name in ("utilization", "floorplan", "slvt")):
                designs["member"] = floorplan.read_def(arguments.member_def, library)
            if any(name in chosen for name in ("floorplan", "slvt", "latency")):
                designs["top"] = floorplan.read_def(arguments.top_def, library)
    except (floorplan.Unreadable, Unreadable) as error:
        report("layout input", False, str(error))
        chosen = [name for name in chosen if name not in LAYOUT_CHECKS]

    for name in chosen:
        try:
            if name == "utilization":
                check_utilization(report, designs["member"], library)
            elif name == "floorplan":
                check_floorplan(report, designs["member"], designs["top"], library)
            elif name == "slvt":
                for level in ("member", "top"):
                    check_slvt(report, level, designs[level], library)
            elif name == "ir_drop":
                check_ir_drop(report, arguments.member_report, arguments.top_report)
            elif name == "clock_skew":
                check_clock_skew(report, dict(zip(("SS", "FF"), arguments.arrivals)))
            elif name == "latency":
                rows = partition_rows(designs["top"], library)
                check_latency(report, arguments.bench_log, arguments.latency_table, rows)
        except (floorplan.Unreadable, Unreadable) as error:
            report(name, False, str(error))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
