#!/usr/bin/env python3
"""SLVT share of cells"""

import argparse
import sys

from figure_odb import KINDS, read


def flavour_counts(summary):
    counts = {"L": 0, "R": 0, "SL": 0, "?": 0}
    for kind in KINDS:
        for flavour, count in summary["flavours"].get(kind, {}).items():
            counts[flavour] += count
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--channel", required=True, help="final partition database (6_final.odb)")
    parser.add_argument("--top", required=True, help="final top database (6_final.odb)")
    parser.add_argument("--copies", type=int, default=4, help="partition instances in the top")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share of cells")
    args = parser.parse_args()

    levels = {"ssc_channel": read(args.channel), "ssc_top": read(args.top)}
    failures = []
    for level, summary in levels.items():
        if summary["no_flavour"]:
            failures.append(f"{level}: cells of no known threshold voltage, for example "
                            + ", ".join(summary["no_flavour"]))
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1

    # Add up the whole block: each partition copy and the top's own cells
    counts = {level: flavour_counts(summary) for level, summary in levels.items()}
    counts["block"] = {flavour: args.copies * counts["ssc_channel"][flavour] + counts["ssc_top"][flavour]
                       for flavour in counts["ssc_channel"]}
    labels = {"ssc_channel": "ssc_channel, one copy", "ssc_top": "ssc_top, own cells",
              "block": f"block, {args.copies} partitions and top"}

    print("SLVT share of cells in the final netlists (taps, fill, decap and macros left out)")
    print(f"  {'level':34s} {'cells':>8s} {'LVT':>8s} {'RVT':>8s} {'SLVT':>8s} {'SLVT share':>11s}")
    for level, flavours in counts.items():
        total = sum(flavours.values())
        if total == 0:
            failures.append(f"{labels[level]} has no cells")
            continue
        share = flavours["SL"] / total
        print(f"  {labels[level]:34s} {total:8d} {flavours['L']:8d} {flavours['R']:8d} {flavours['SL']:8d} "
              f"{100 * share:10.1f}%")
        if share > args.limit:
            failures.append(f"{labels[level]}: SLVT is {100 * share:.1f}% of cells, at most {100 * args.limit:.0f}%")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"ok: every level and the whole block at or below {100 * args.limit:.0f}% SLVT")
    return 0


if __name__ == "__main__":
    sys.exit(main())
