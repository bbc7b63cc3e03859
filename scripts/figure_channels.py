#!/usr/bin/env python3
"""Plain channel widths at the top"""

import argparse
import sys

from figure_odb import read


def neighbour_label(gap, die):
    if gap["neighbour"] != "rows":
        return gap["neighbour"] if gap["neighbour"] != "die edge" else f"die edge ({gap['side']})"
    if gap["side"] in ("west", "east"):
        return f"cell rows ({gap['side']})"

    # Rows toward the die's centre line are the spine strip, rows toward its edge the PHY strip
    middle = (die[1] + die[3]) / 2
    return "spine strip" if (gap["side"] == "north") == (gap["centre_y"] < middle) else "PHY strip"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", required=True, help="final top database (6_final.odb)")
    parser.add_argument("--partition", default="ssc_channel", help="master of the partitions")
    parser.add_argument("--limit", type=float, required=True, help="widest plain channel, um")
    args = parser.parse_args()

    outline = read(args.final, mode="outline", partition=args.partition).get("gaps")
    if not outline:
        print(f"FAIL: no outline was read from {args.final}")
        return 1
    partitions = outline["partitions"]
    if len(partitions) < 2:
        print(f"FAIL: {args.final} holds {len(partitions)} instances of {args.partition}, so there is no channel")
        return 1
    for gap in outline["gaps"]:
        box = partitions[gap["partition"]]
        gap["centre_y"] = (box[1] + box[3]) / 2

    # List each gap once, a channel between two partitions under the pair's names
    rows = {}
    for gap in outline["gaps"]:
        label = neighbour_label(gap, outline["die"])
        key = tuple(sorted((gap["partition"], label))) if label in partitions else (gap["partition"], label)
        rows.setdefault(key, gap)

    print(f"Plain space around the partitions of {args.final}")
    for name, box in sorted(partitions.items()):
        print(f"  {name} at {box[0]:.3f} {box[1]:.3f} to {box[2]:.3f} {box[3]:.3f} um")
    print(f"  {'between':34s} {'width um':>9s} {'cells':>6s}")
    failures = []
    for (first, second), gap in sorted(rows.items()):
        width = gap["width_um"]
        note = "abuts" if abs(width) < 1e-6 else ""
        print(f"  {first + ' and ' + second:34s} {width:9.3f} {gap['cells']:6d}  {note}".rstrip())
        if width < -1e-6:
            failures.append(f"{first} overlaps {second} by {-width:.3f} um")
        elif width > args.limit + 1e-6:
            failures.append(f"the channel between {first} and {second} is {width:.3f} um wide, "
                            f"at most {args.limit:g} um")
        if gap["cells"]:
            plural = "cell" if gap["cells"] == 1 else "cells"
            failures.append(f"the channel between {first} and {second} holds {gap['cells']} {plural}, for example "
                            + ", ".join(gap["examples"]))

    between = [gap["width_um"] for (first, second), gap in rows.items() if first in partitions and second in partitions]
    if not between:
        failures.append("no two partitions face each other across a channel")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"ok: channels between partitions {min(between):.3f} to {max(between):.3f} um, every plain gap at most "
          f"{args.limit:g} um and empty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
