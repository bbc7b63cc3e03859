#!/usr/bin/env python3
"""Starting and final utilization"""

import argparse
import sys

from figure_odb import KINDS, fail, read


def utilization(summary):
    areas = summary["area_um2"]
    cells = sum(areas.get(kind, 0.0) for kind in KINDS)
    taps = areas.get("taps", 0.0)
    macros = areas.get("macros", 0.0)
    core = summary["core_area_um2"]
    if core <= 0:
        fail(f"{summary['path']} has no core area")
    return {"cells": cells, "taps": taps, "macros": macros, "core": core,
            "with_taps": (cells + taps + macros) / core, "without_taps": (cells + macros) / core,
            "left_for_cells": (cells + taps) / (core - macros)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name of the level in the report")
    parser.add_argument("--floorplan", required=True, help="database after floorplanning (2_floorplan.odb)")
    parser.add_argument("--final", required=True, help="final database (6_final.odb)")
    parser.add_argument("--target", type=float, help="starting utilization that the specification sets")
    parser.add_argument("--tolerance", type=float, default=0.02, help="allowed distance from the target")
    args = parser.parse_args()

    stages = {"floorplan": utilization(read(args.floorplan)), "final": utilization(read(args.final))}

    # Print both stages with the areas behind them
    print(f"{args.level} utilization, standard cells and macros over the core (taps counted, fill and decap not)")
    print(f"  {'stage':10s} {'cells um2':>10s} {'taps um2':>9s} {'macros um2':>11s} {'core um2':>10s} "
          f"{'util':>7s} {'no taps':>8s} {'outside macros':>15s}")
    for stage, figure in stages.items():
        print(f"  {stage:10s} {figure['cells']:10.1f} {figure['taps']:9.1f} {figure['macros']:11.1f} "
              f"{figure['core']:10.1f} {100 * figure['with_taps']:6.1f}% {100 * figure['without_taps']:7.1f}% "
              f"{100 * figure['left_for_cells']:14.1f}%")

    if args.target is None:
        print(f"{args.level}: starting utilization {100 * stages['floorplan']['with_taps']:.1f}%, "
              f"final {100 * stages['final']['with_taps']:.1f}% (no target at this level)")
        return 0
    start = stages["floorplan"]["with_taps"]
    if abs(start - args.target) > args.tolerance:
        print(f"FAIL: {args.level} starting utilization {100 * start:.1f}%, target {100 * args.target:.0f}% "
              f"within {100 * args.tolerance:.0f} points")
        return 1
    print(f"ok: {args.level} starting utilization {100 * start:.1f}% (target {100 * args.target:.0f}% "
          f"within {100 * args.tolerance:.0f} points), final {100 * stages['final']['with_taps']:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
