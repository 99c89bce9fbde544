#!/usr/bin/env python3
"""Workload power by group, from the table of scripts/report_power_groups.tcl."""

import argparse
import sys
import tomllib

GROUPS = [
    ("Clock", "clock tree"),
    ("Sequential", "registers"),
    ("Combinational", "combinational"),
    ("Macro", "macros (Liberty)"),
]
COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")


class ReportError(Exception):
    pass


def read_table(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    header = "kind\tgroup\tname\tcells\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise ReportError(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 8:
            raise ReportError(f"{path}:{number}: cannot parse {line!r}")
        kind, group, name, cells = fields[:4]
        try:
            count = int(cells) if cells else 0
            values = [float(value) if value else 0.0 for value in fields[4:]]
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot parse {line!r}")
        rows.append((kind, group, name, count, dict(zip(COLUMNS, values))))
    return rows


def macro_estimates(path):
    try:
        with open(path, "rb") as limits:
            settings = tomllib.load(limits)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    estimates = settings.get("power", {}).get("macro_mw")
    if not estimates:
        raise ReportError(f"{path} gives no [power] macro_mw")
    return estimates


def milliwatts(value):
    return f"{1e3 * value:9.3f}"


def line(label, cells, values, total=None):
    text = f"{label:<34}{cells:>8,}" + "".join(f" {milliwatts(values[column])}" for column in COLUMNS)
    if total:
        text += f" {100.0 * values['total_w'] / total:6.1f}%"
    return text


def report(args):
    rows = read_table(args.table)
    groups = {name: (cells, values) for kind, _, name, cells, values in rows if kind == "group"}
    annotation = {name: cells for kind, _, name, cells, _ in rows if kind == "annotation"}
    tool_total = [values for kind, _, _, _, values in rows if kind == "total"]
    macros = {name: (cells, values) for kind, _, name, cells, values in rows if kind == "macro"}
    missing = [name for name, _ in GROUPS if name not in groups]
    if missing:
        raise ReportError(f"{args.table}: no row for the group {', '.join(missing)}")
    if sorted(annotation) != ["annotated", "connected"] or not annotation["connected"] or len(tool_total) != 1:
        raise ReportError(f"{args.table}: no pin counts or no total of the timer")

    # The groups must add up to the timer's own total.
    total = sum(values["total_w"] for _, values in groups.values())
    if abs(total - tool_total[0]["total_w"]) > 1e-6 + 1e-4 * total:
        raise ReportError(f"the groups add up to {total:.6g} W, the timer's total is "
                          f"{tool_total[0]['total_w']:.6g} W")

    estimates = macro_estimates(args.limits)
    unknown = sorted(set(macros) - set(estimates))
    if unknown or not macros:
        raise ReportError(f"no macro estimate in {args.limits} for {unknown or 'the design, which has no macro'}")
    estimate = sum(cells * estimates[name] for name, (cells, _) in macros.items())

    annotated, pins = annotation["annotated"], annotation["connected"]
    heading = f"{'':<34}{'cells':>8}  internal switching   leakage     total  share"
    units = f"{'':<34}{'':>8}        mW        mW        mW        mW"
    out = [
        "Workload power by group",
        "",
        f"layout      {args.layout}",
        f"parasitics  {args.parasitics}",
        f"activity    {args.activity}, {annotated:,} of {pins:,} connected pins annotated "
        f"({100.0 * annotated / pins:.2f}%)",
        "corner      typical (TT Liberty of every threshold, the macros' typical views)",
        "",
        heading,
        units,
    ]
    for name, label in GROUPS:
        cells, values = groups[name]
        out.append(line(label, cells, values, total))
    sums = {column: sum(values[column] for _, values in groups.values()) for column in COLUMNS}
    out.append(line("cells and macros", sum(cells for cells, _ in groups.values()), sums, total))
    out.append("")
    out.append("Macro estimate of the specification, added to each macro instance:")
    for name, (cells, _) in sorted(macros.items()):
        out.append(f"  {name:<20}{cells:>4} x {estimates[name]:.2f} mW = {cells * estimates[name]:7.2f} mW")
    out.append(f"  {'estimate':<20}{sum(cells for cells, _ in macros.values()):>4}"
               f"{'':>14}{estimate:7.2f} mW")
    out.append(f"Total with the estimate: {1e3 * total + estimate:.2f} mW "
               f"({1e3 * total:.2f} mW from Liberty, {estimate:.2f} mW estimated)")

    sections = [
        ("Clock tree by origin", "origin", "Clock"),
        ("Combinational logic by origin", "origin", "Combinational"),
        ("Registers by unit", "unit", "Sequential"),
        ("Macros by type (Liberty)", "macro", ""),
    ]
    for title, kind, group in sections:
        out += ["", title, heading, units]
        part = [(name, cells, values) for row_kind, row_group, name, cells, values in rows
                if row_kind == kind and row_group == group]
        if not part:
            raise ReportError(f"{args.table}: no {kind} rows for {group or 'the macros'}")
        for name, cells, values in sorted(part, key=lambda row: -row[2]["total_w"]):
            out.append(line(f"  {name}", cells, values, total))

    out += ["", "Every cell is reported whole, so the registers' clock pins count with the registers.",
            "Shares are of the cells and macros without the estimate."]
    text = "\n".join(out) + "\n"
    with open(args.out, "w") as report_file:
        report_file.write(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="table from report_power_groups.tcl")
    parser.add_argument("--limits", required=True, help="locked limits with [power] macro_mw")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        report(args)
    except ReportError as error:
        print(f"power_groups: ERROR: {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
