#!/usr/bin/env python3
"""Cell accounting of both levels"""

import argparse
import os
import sys

from figure_odb import KINDS, PHYSICAL, read

STAGES = (("synthesis", "1_synth.odb"), ("placed", "3_place.odb"), ("tree", "4_cts.odb"), ("routed", "6_final.odb"))


def cells(counts):
    return sum(counts.get(kind, 0) for kind in KINDS)


def table(title, columns, rows):
    """Simple reStructuredText table, also readable as printed"""
    widths = [max(len(str(row[index])) for row in [columns] + rows) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(text).ljust(width) if index == 0 else str(text).rjust(width)
                                       for index, (text, width) in enumerate(zip(columns, widths))), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) if index == 0 else str(text).rjust(width)
                               for index, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines += [rule, ""]
    return lines


def number(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--channel", required=True, help="channel results folder")
    parser.add_argument("--top", required=True, help="top results folder")
    parser.add_argument("--channel-run", default="", help="name of the channel run, for the tables")
    parser.add_argument("--top-run", default="", help="name of the top run, for the tables")
    parser.add_argument("--copies", type=int, default=4, help="partition instances in the top")
    parser.add_argument("--out", required=True, help="file for the tables")
    args = parser.parse_args()

    levels = {"ssc_channel": (args.channel, args.channel_run or args.channel),
              "ssc_top": (args.top, args.top_run or args.top)}
    summaries = {}
    failures = []
    for level, (folder, run) in levels.items():
        print(f"== {level} ({run})", flush=True)
        for stage, file_name in STAGES:
            summary = read(os.path.join(folder, file_name))
            if summary["unknown_count"]:
                plural = "cell" if summary["unknown_count"] == 1 else "cells"
                failures.append(f"{level} {stage}: {summary['unknown_count']} {plural} of no known kind, for example "
                                + ", ".join(summary["unknown"]))
            summaries[level, stage] = summary
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        print("FAIL: the name rules in scripts/figure_odb.py do not cover these cells")
        return 1

    # Kinds of cell at each stage, per level
    lines = []
    columns = ["Kind"] + [stage for stage, _ in STAGES]
    for level, (folder, run) in levels.items():
        counts = [summaries[level, stage]["counts"] for stage, _ in STAGES]
        rows = [[kind] + [number(count.get(kind, 0)) for count in counts] for kind in KINDS]
        rows.append(["cells"] + [number(cells(count)) for count in counts])
        rows += [[kind] + [number(count.get(kind, 0)) for count in counts] for kind in PHYSICAL + ("macros",)]
        lines += table(f"{level}, {run}", columns, rows)

    # The whole block, each partition copy and the top's own cells
    totals = []
    for stage, _ in STAGES:
        channel = cells(summaries["ssc_channel", stage]["counts"])
        top = cells(summaries["ssc_top", stage]["counts"])
        totals.append((channel, top, args.copies * channel + top))
    rows = [[f"ssc_channel, one copy"] + [number(channel) for channel, _, _ in totals],
            [f"ssc_top, own cells"] + [number(top) for _, top, _ in totals],
            [f"block, {args.copies} partitions and top"] + [number(block) for _, _, block in totals]]
    for kind in ("hold cells", "clock buffers", "clock gates"):
        rows.append([f"block {kind}"] + [number(args.copies * summaries["ssc_channel", stage]["counts"].get(kind, 0)
                                                + summaries["ssc_top", stage]["counts"].get(kind, 0))
                                         for stage, _ in STAGES])
    lines += table("Block", columns, rows)

    # Units of each level, synthesized and routed
    for level, (folder, run) in levels.items():
        first = summaries[level, "synthesis"]["units"]
        last = summaries[level, "routed"]["units"]
        rows = []
        for unit in sorted(set(first) | set(last)):
            rows.append([unit, number(cells(first.get(unit, {}))), number(cells(last.get(unit, {}))),
                         number(last.get(unit, {}).get("registers", 0)),
                         number(last.get(unit, {}).get("hold cells", 0)),
                         number(last.get(unit, {}).get("clock buffers", 0))])
        columns = ["Unit", "synthesis", "routed", "registers", "hold cells", "clock buffers"]
        lines += table(f"{level} by unit, {run}", columns, rows)

    # Hold cells of the routed levels, by the pins that they delay
    for level, (folder, run) in levels.items():
        paths = summaries[level, "routed"]["hold_paths"]
        ports = summaries[level, "routed"]["hold_ports"]
        rows = [[path, number(count)] for path, count in sorted(paths.items(), key=lambda item: -item[1])]
        rows.append(["hold cells", number(sum(paths.values()))])
        lines += table(f"{level} hold cells by the pins they delay, {run}", ["Path", "cells"], rows)
        busiest = sorted(ports.items(), key=lambda item: -item[1])[:6]
        if busiest:
            ports = ", ".join(f"{port} {number(count)}" for port, count in busiest)
            lines += [f"Hold cells behind input ports: {ports}", ""]

    print("\n".join(lines))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write(".. Written by scripts/cell_accounting.py\n\n" + "\n".join(lines))
    print(f"ok: tables written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
