#!/usr/bin/env python3
"""Power at the workload, from the sign-off report"""

import argparse
import hashlib
import json
import os
import sys
import tomllib

PARTS = (("internal", "switching", "leakage"), ("clock", "sequential", "combinational", "macro"))


def fail(message):
    print(f"FAIL: {message}", flush=True)
    return 1


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--reports", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--report", help="report.json to read instead of the level's own")
    parser.add_argument("--final", required=True, help="final database that the report must be of")
    args = parser.parse_args()

    # Find the level's name and database in its configuration
    if not os.path.isfile(args.config):
        return fail(f"configuration {args.config} is missing")
    with open(args.config, "rb") as stream:
        try:
            config = tomllib.load(stream)
        except tomllib.TOMLDecodeError as error:
            return fail(f"cannot parse {args.config}: {error}")
    name = config.get("name", os.path.splitext(os.path.basename(args.config))[0])
    database = config.get("files", {}).get("odb")
    if database is None:
        return fail(f"{args.config} names no final database under [files]")

    # Read the power check of the level's last run
    report_path = args.report or os.path.join(args.reports, name, "report.json")
    print(f"reading {report_path}", flush=True)
    if not os.path.isfile(report_path):
        return fail(f"{report_path} is missing, so {name} has no sign-off run to read")
    with open(report_path) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            return fail(f"cannot parse {report_path}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        return fail(f"{report_path} has no checks section")
    if report.get("name") != name:
        return fail(f"{report_path} is the report of {report.get('name')}, not of {name}")
    check = report["checks"].get("power")
    if not isinstance(check, dict):
        return fail(f"{report_path} has no power check, so the run left it out (not run: "
                    f"{', '.join(report.get('not_run', [])) or 'none listed'})")
    figures = check.get("figures", {})
    if not isinstance(figures.get("power_mw"), dict) or not isinstance(figures["power_mw"].get("value"), (int, float)):
        reasons = "; ".join(item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass")
        return fail(f"{name}: the power check ({check.get('status', 'no status')}) gave no power_mw figure: "
                    f"{reasons or 'no reason given'}")

    # Hold the report to the database that the figures are quoted for
    recorded = report.get("inputs", {}).get(database)
    if recorded is None:
        return fail(f"{report_path} does not record the hash of {database}")
    if not os.path.isfile(args.final):
        return fail(f"input {args.final} is missing")
    if sha256(args.final) != recorded:
        return fail(f"{report_path} is of another {os.path.basename(database)} than {args.final}")

    value = figures["power_mw"]["value"]
    print(f"{name} power at the workload, from {report_path} (power check: {check.get('status')})")
    for item in check.get("items", []):
        if item.get("name") == "total":
            print(f"  {item.get('text')}")
    print(f"  {'total':14s} {value:8.2f} mW")
    for group in PARTS:
        parts = [(part, figures.get(f"{part}_power_mw", {}).get("value")) for part in group]
        print("  " + ", ".join(f"{part} {figure:.2f} mW" for part, figure in parts if figure is not None))
    workload = figures.get("workload_ns", {}).get("value")
    energy = figures.get("workload_energy_nj", {}).get("value")
    if workload is not None and energy is not None:
        print(f"  workload of {workload:.0f} ns, {energy:.1f} nJ")
    for note in check.get("notes", []):
        print(f"  note: {note}")
    print(f"ok: {name} {value:.2f} mW, the report is of {args.final}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
