#!/usr/bin/env python3
"""Database reader for the figure scripts"""

import json
import os
import re
import shutil
import subprocess
import sys

# Kinds of cell, in table order. Taps, fill and macros are not counted as cells, as in the sign-off's
# own cell counts.
KINDS = ("registers", "logic", "ties", "synthesis buffers", "port buffers", "repair buffers",
         "clock buffers", "clock gates", "hold cells")
PHYSICAL = ("taps", "fill and decap")

CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|delaybuf|cts|.*_clk_root)")
HOLD_NAMES = re.compile(r"^hold\d+$")
# Port buffers include the read data buffers beside the partition pins (flow/ssc_top/post_clock.tcl)
PORT_NAMES = re.compile(r"^(input\d+|output\d+|.*_port_buffer|scan_out_buffer_\d+|phy\d_rd_buffer_\d+)$")
REPAIR_NAMES = re.compile(r"^(rebuffer|split|wire|max_cap|max_length|load_slew|place|fanout|buffer|repeater|clone)\d+$")
SYNTHESIS_NAMES = re.compile(r"^_\d+_(_\d+)?$")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SUMMARY_TAG = "FIGURE_DATABASE "


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def read(path, mode="cells", partition="ssc_channel"):
    """Summarize one database in an OpenROAD session of its own, and return the summary"""
    if not os.path.isfile(path):
        fail(f"input {path} is missing")
    openroad = shutil.which(os.environ.get("OPENROAD", "openroad"))
    if openroad is None:
        fail("openroad is not on the path")
    command = [openroad, "-python", "-no_init", "-no_splash", "-exit", "-threads", "4",
               os.path.abspath(__file__), mode, path, partition]
    print(f"reading {path}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    summaries = [line[len(SUMMARY_TAG):] for line in lines if line.startswith(SUMMARY_TAG)]
    if result.returncode != 0 or len(summaries) != 1:
        # OpenROAD aborts on a file that is not a database, so its last words are the reason
        words = [line for line in (result.stderr + result.stdout).splitlines()
                 if line.strip() and not line.startswith(("[WARNING", "[INFO", "Signal", "Stack"))
                 and not re.match(r"^\s*\d+# ", line)]
        reason = words[-1].strip() if words else "no output"
        reason = reason.removeprefix("what():").removeprefix("FAIL:").strip()
        status = f"signal {-result.returncode}" if result.returncode < 0 else f"exit {result.returncode}"
        fail(f"openroad could not read {path} ({status}): {reason}")
    try:
        return json.loads(summaries[0])
    except json.JSONDecodeError as error:
        fail(f"unreadable summary of {path}: {error}")


def leaf_name(name):
    return re.split(r"(?<!\\)/", name)[-1]


def unit_name(name):
    parts = re.split(r"(?<!\\)/", name)
    return parts[0] if len(parts) > 1 else "(top level)"


def classify(inst):
    master = inst.getMaster()
    master_name = master.getName()
    kind = master.getType()
    leaf = leaf_name(inst.getName())
    if master.isBlock():
        return "macros"
    if kind.startswith("CORE_SPACER") or master_name.startswith(("FILLER", "DECAP")):
        return "fill and decap"
    if kind == "CORE_WELLTAP" or master_name.startswith("TAPCELL"):
        return "taps"
    if kind.startswith("CORE_TIE") or master_name.startswith("TIE"):
        return "ties"
    if master_name.startswith("ICG"):
        return "clock gates"
    if master.isSequential():
        return "registers"

    signals = [term for term in inst.getITerms() if not term.getMTerm().getSigType() in ("POWER", "GROUND")]
    inputs = [term for term in signals if term.getIoType() == "INPUT"]
    outputs = [term for term in signals if term.getIoType() == "OUTPUT"]
    if len(inputs) == 1 and len(outputs) == 1:
        on_clock = any(term.getNet() is not None and term.getNet().getSigType() == "CLOCK" for term in signals)
        if on_clock or CLOCK_NAMES.match(leaf):
            return "clock buffers"
        if HOLD_NAMES.match(leaf):
            return "hold cells"
        if PORT_NAMES.match(leaf):
            return "port buffers"
        if REPAIR_NAMES.match(leaf):
            return "repair buffers"
        if SYNTHESIS_NAMES.match(leaf):
            return "logic" if master_name.startswith(("INV", "CKINV")) else "synthesis buffers"
        return None
    if SYNTHESIS_NAMES.match(leaf):
        return "logic"
    if REPAIR_NAMES.match(leaf):
        return "repair buffers"
    return None


def summarize(path, mode, partition):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    block = chip.getBlock()
    scale = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale]

    die = block.getDieArea()
    core = block.getCoreArea()
    summary = {
        "path": path,
        "design": block.getName(),
        "die": box(die),
        "core": box(core),
        "core_area_um2": core.dx() * core.dy() / scale / scale,
        "counts": {},
        "area_um2": {},
        "flavours": {},
        "units": {},
        "unknown": [],
        "unknown_count": 0,
        "no_flavour": [],
        "macros": [],
    }

    # Count every instance by kind, flavour and unit
    kinds = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = classify(inst)
        kinds[inst.getName()] = kind
        if kind is None:
            summary["unknown_count"] += 1
            if len(summary["unknown"]) < 10:
                summary["unknown"].append(f"{inst.getName()} ({master.getName()})")
            continue
        summary["counts"][kind] = summary["counts"].get(kind, 0) + 1
        area = master.getWidth() * master.getHeight() / scale / scale
        summary["area_um2"][kind] = summary["area_um2"].get(kind, 0.0) + area
        if kind == "macros":
            summary["macros"].append({"name": inst.getName(), "master": master.getName(),
                                      "orient": inst.getOrient(), "box": box(inst.getBBox())})
            continue
        match = FLAVOUR.search(master.getName())
        if match is None:
            if len(summary["no_flavour"]) < 10:
                summary["no_flavour"].append(f"{inst.getName()} ({master.getName()})")
            flavour = "?"
        else:
            flavour = match.group(1)
        counts = summary["flavours"].setdefault(kind, {})
        counts[flavour] = counts.get(flavour, 0) + 1
        units = summary["units"].setdefault(unit_name(inst.getName()), {})
        units[kind] = units.get(kind, 0) + 1

    summary["hold_paths"], summary["hold_ports"] = trace_hold_cells(block, kinds)
    if mode == "outline":
        summary["gaps"] = measure_gaps(block, box, partition)
    return summary


def trace_hold_cells(block, kinds):
    """Count the hold cells by the pins that they delay and where those paths start"""
    passing = ("hold cells", "port buffers", "repair buffers")
    reached = {}

    def sinks(inst):
        name = inst.getName()
        if name in reached:
            return reached[name]
        reached[name] = set()
        found = set()
        for term in inst.getITerms():
            if term.getIoType() != "OUTPUT" or term.getNet() is None:
                continue
            if term.getNet().getBTerms():
                found.add("output port")
            for sink in term.getNet().getITerms():
                if sink.getIoType() != "INPUT":
                    continue
                other = sink.getInst()
                if kinds.get(other.getName()) in passing:
                    found |= sinks(other)
                elif other.getMaster().isBlock():
                    found.add("macro pin")
                elif kinds.get(other.getName()) == "registers":
                    found.add("scan input" if sink.getMTerm().getName() == "SI" else "data input")
                else:
                    found.add("logic")
        reached[name] = found
        return found

    def source(inst):
        for _ in range(100):
            inputs = [term for term in inst.getITerms() if term.getIoType() == "INPUT" and term.getNet() is not None]
            if not inputs:
                return "none", None
            net = inputs[0].getNet()
            if net.getBTerms():
                return "port", re.sub(r"\[\d+\]$", "", net.getBTerms()[0].getName())
            drivers = [term.getInst() for term in net.getITerms() if term.getIoType() == "OUTPUT"]
            if not drivers:
                return "none", None
            inst = drivers[0]
            if kinds.get(inst.getName()) not in passing:
                if inst.getMaster().isBlock():
                    return "macro or partition", None
                return ("register", None) if kinds.get(inst.getName()) == "registers" else ("logic", None)
        return "logic", None

    paths = {}
    ports = {}
    for inst in block.getInsts():
        if kinds.get(inst.getName()) != "hold cells":
            continue
        found = sinks(inst)
        sink = next((kind for kind in ("scan input", "data input", "macro pin", "output port") if kind in found),
                    "logic")
        start, port = source(inst)
        key = f"{sink} from {start}"
        paths[key] = paths.get(key, 0) + 1
        if port is not None:
            ports[port] = ports.get(port, 0) + 1
    return paths, ports


def measure_gaps(block, box, partition):
    """Plain space on each side of every partition, out to the next partition, cell row or die edge"""
    die = box(block.getDieArea())
    partitions = sorted((inst.getName(), box(inst.getBBox())) for inst in block.getInsts()
                        if inst.getMaster().isBlock() and inst.getMaster().getName() == partition)
    rows = [box(row.getBBox()) for row in block.getRows()]
    cells = None

    def overlap(low_a, high_a, low_b, high_b):
        return low_a < high_b and low_b < high_a

    # Each side as its axis (lower and upper index of a box) and the direction outwards
    sides = (("west", 0, 2, -1), ("east", 0, 2, 1), ("south", 1, 3, -1), ("north", 1, 3, 1))
    gaps = []
    for name, outline in partitions:
        for side, lower, upper, direction in sides:
            along = (1, 3) if lower == 0 else (0, 2)
            edge = outline[upper] if direction > 0 else outline[lower]

            def distance(other):
                if direction > 0:
                    return other[lower] - edge if other[upper] > edge else None
                return edge - other[upper] if other[lower] < edge else None

            def beside(other):
                return overlap(outline[along[0]], outline[along[1]], other[along[0]], other[along[1]])

            # Find the nearest partition, cell row or die edge outwards
            near = [((die[upper] - edge) if direction > 0 else (edge - die[lower]), "die edge")]
            for other, other_box in partitions:
                if other != name and beside(other_box) and distance(other_box) is not None:
                    near.append((distance(other_box), other))
            for row in rows:
                if beside(row) and distance(row) is not None:
                    near.append((max(0.0, distance(row)), "rows"))
            width, neighbour = min(near, key=lambda item: (round(item[0], 6), item[1] == "die edge"))

            # Count the instances inside the gap, fill and taps included
            inside = []
            if width > 0:
                if cells is None:
                    cells = [(inst.getName(), box(inst.getBBox())) for inst in block.getInsts()
                             if not inst.getMaster().isBlock()]
                span = (edge, edge + width) if direction > 0 else (edge - width, edge)
                inside = [cell for cell, cell_box in cells
                          if beside(cell_box) and overlap(span[0], span[1], cell_box[lower], cell_box[upper])]
            gaps.append({"partition": name, "side": side, "neighbour": neighbour, "width_um": width,
                         "span_um": [outline[along[0]], outline[along[1]]], "cells": len(inside),
                         "examples": inside[:5]})
    return {"die": die, "partitions": dict(partitions), "gaps": gaps}


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("cells", "outline"):
        fail("usage: openroad -python figure_odb.py cells|outline DATABASE PARTITION_MASTER")
    print(SUMMARY_TAG + json.dumps(summarize(sys.argv[2], sys.argv[1], sys.argv[3])), flush=True)
