#!/usr/bin/env python3
"""Pin plan of both levels"""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

SLICE_BITS = 64
MEAN = "mean arrival"
PIN = "clock pin"
ASYNC = "asynchronous"
CLOCK = "clock input"

# Partition budgets in ps, as constraints/ssc_channel.func.sdc sets them: direction, port pattern, clock,
# reference, max, min. The first row that matches a port is taken.
CHANNEL_BUDGETS = [
    ("in", r"core_clk|phy_rx_clk|ring_clk", None, CLOCK, None, None),
    ("in", r"scan_in\[6\]", "phy_rx_clk", MEAN, 650, -5),
    ("out", r"scan_out\[6\]", "phy_rx_clk", MEAN, 650, -25),
    ("in", r"ring_in_.*|ring_rst_n|scan_in\[7\]", "ring_clk", MEAN, 1000, -5),
    ("out", r"ring_out_.*|scan_out\[7\]", "ring_clk", MEAN, 1000, -25),
    ("in", r"scan_in\[[0-5]\]", "core_clk", MEAN, 650, -5),
    ("out", r"scan_out\[[0-5]\]", "core_clk", MEAN, 650, -25),
    ("in", r"req_.*|rsp_credit|core_rst_n|scan_en|test_mode", "core_clk", MEAN, 250, -30),
    ("out", r"req_credit|rsp_.*", "core_clk", MEAN, 250, -50),
    ("out", r"phy_cmd_.*|phy_wr_data.*|phy_sb_.*", "core_clk", MEAN, 730, 0),
    ("in", r"phy_rd_valid|phy_rd_data.*", "phy_rx_clk", PIN, 670, -10),
    ("in", r"phy_rx_rst_n", None, ASYNC, 1000, None),
]

# Top budgets in ps, as constraints/ssc_top.func.sdc sets them
TOP_BUDGETS = [
    ("in", r"core_clk|ring_clk|phy[0-3]_rx_clk", None, CLOCK, None, None),
    ("any", r"fab[0-3]_.*", "core_clk", MEAN, 450, 0),
    ("out", r"phy[0-3]_.*", "core_clk", MEAN, 650, 0),
    *[("in", rf"phy{n}_rd_.*", f"phy{n}_rx_clk", PIN, 650, 0) for n in range(4)],
    ("in", r"phy[0-3]_rx_rst_n", None, ASYNC, 1000, None),
    *[("any", rf"scan_(in|out)\[{8 * n + 6}\]", f"phy{n}_rx_clk", MEAN, 500, 0) for n in range(4)],
    ("any", r"scan_(in|out)\[(7|15|23|31|39)\]", "ring_clk", MEAN, 500, 0),
    ("any", r"scan_(in|out)\[\d+\]|scan_en|test_mode", "core_clk", MEAN, 500, 0),
    ("in", r"core_rst_n", "core_clk", MEAN, 500, 0),
    ("any", r"ring_cmd_.*|ring_rsp_.*|ring_rst_n", "ring_clk", MEAN, 1600, 0),
]

EDGE_ORDER = ("north", "west", "east", "south")


class Failures:
    def __init__(self):
        self.count = 0

    def fail(self, message):
        print(f"FAIL: {message}", flush=True)
        self.count += 1


def um(value):
    return f"{value / 1000:.3f}"


def ps(value):
    return "" if value is None else f"{value:,}"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 22), b""):
            hasher.update(chunk)
    return hasher.hexdigest()[:12]


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return database, chip.getBlock()


def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def budget_of(rules, name, direction):
    for rule_direction, pattern, clock, reference, late, early in rules:
        if rule_direction != "any" and rule_direction != direction:
            continue
        if re.fullmatch(pattern, name):
            return (clock or split_name(name)[0], reference, late, early)
    return None


def sdc_numbers(path):
    late, early = set(), set()
    with open(path) as sdc:
        for line in sdc:
            line = line.split("#")[0]
            for side, value in re.findall(r"-(max|min)\s+(-?\d+)", line):
                if re.match(r"\s*set_(input|output)_delay", line):
                    (late if side == "max" else early).add(int(value))
            match = re.match(r"\s*set_max_delay\s+(\d+)", line)
            if match:
                late.add(int(match.group(1)))
    return late, early


# Check that every number in a budget table stands in the level's constraints
def check_budgets(failures, rules, sdc, level):
    late, early = sdc_numbers(sdc)
    for _, pattern, _, reference, maximum, minimum in rules:
        if reference == CLOCK:
            continue
        if maximum not in late:
            failures.fail(f"{level} budget {pattern}: max {maximum} ps is not in {sdc}")
        if minimum is not None and minimum not in early:
            failures.fail(f"{level} budget {pattern}: min {minimum} ps is not in {sdc}")


def read_pins(failures, block, level):
    die = block.getDieArea()
    pins = []
    supplies = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            failures.fail(f"{level} port {name} has no pin")
            continue
        if bterm.getSigType() in ("POWER", "GROUND"):
            supplies.append((name, boxes))
            continue
        box = boxes[0]
        edges = []
        if box.yMax() == die.yMax():
            edges.append("north")
        if box.yMin() == die.yMin():
            edges.append("south")
        if box.xMin() == die.xMin():
            edges.append("west")
        if box.xMax() == die.xMax():
            edges.append("east")
        if len(edges) != 1:
            where = f"({um(box.xMin())}, {um(box.yMin())}) to ({um(box.xMax())}, {um(box.yMax())}) um"
            failures.fail(f"{level} pin {name} is on {'no edge' if not edges else ' and '.join(edges)}, at {where}")
            continue
        direction = {"INPUT": "in", "OUTPUT": "out"}.get(bterm.getIoType(), "inout")
        pins.append({"name": name, "direction": direction, "edge": edges[0], "layer": box.getTechLayer().getName(),
                     "box": (box.xMin(), box.yMin(), box.xMax(), box.yMax())})
    return pins, supplies


# Mirror the partition's pins in MX: north and south swap, x stays
def mirrored(pins, height):
    flipped = []
    for pin in pins:
        x0, y0, x1, y1 = pin["box"]
        edge = {"north": "south", "south": "north"}.get(pin["edge"], pin["edge"])
        flipped.append(dict(pin, edge=edge, box=(x0, height - y1, x1, height - y0)))
    return flipped


def along(pin):
    x0, y0, x1, y1 = pin["box"]
    return (x0, x1) if pin["edge"] in ("north", "south") else (y0, y1)


# Group each bus into ranges of bits that lie in index order along the edge, cut at every 64-bit slice. A
# bus whose bits lie in name order (0, 1, 10, 11 and so on) is one row.
def group(pins, rules):
    buckets = {}
    for pin in pins:
        budget = budget_of(rules, pin["name"], pin["direction"])
        if budget is None:
            continue
        base, index = split_name(pin["name"])
        key = (base, pin["direction"], pin["edge"], pin["layer"], budget)
        buckets.setdefault(key, []).append((index, pin))

    rows = []
    for key, members in buckets.items():
        base, direction, edge, layer, budget = key
        members.sort(key=lambda member: along(member[1]))
        runs = [[members[0]]]
        for member in members[1:]:
            run = runs[-1]
            previous = run[-1][0]
            step = None if member[0] is None or previous is None else member[0] - previous
            sense = None if len(run) < 2 else previous - run[-2][0]
            if step not in (1, -1) or (sense is not None and step != sense) or \
                    member[0] // SLICE_BITS != previous // SLICE_BITS:
                runs.append([member])
            else:
                run.append(member)
        names = [pin["name"] for _, pin in members]
        by_name = sorted(names)
        in_name_order = ""
        if len(runs) > 2 and names == by_name:
            in_name_order = "name order"
        elif len(runs) > 2 and names == by_name[::-1]:
            in_name_order = "reverse name order"
        if in_name_order:
            runs = [members]
        for run in runs:
            first, last = run[0][0], run[-1][0]
            if first is None:
                label = f"``{base}``"
            elif len(run) == 1:
                label = f"``{base}[{first}]``"
            elif in_name_order:
                low, high = min(index for index, _ in run), max(index for index, _ in run)
                label = f"``{base}[{low}:{high}]`` in {in_name_order}"
            else:
                label = f"``{base}[{first}:{last}]``"
            rows.append({"label": label, "direction": direction, "edge": edge, "layer": layer,
                         "low": min(along(pin)[0] for _, pin in run), "high": max(along(pin)[1] for _, pin in run),
                         "count": len(run), "budget": budget})

    def order(row):
        position = row["low"] if row["edge"] in ("north", "south") else -row["high"]
        return (EDGE_ORDER.index(row["edge"]), position, row["label"])

    return sorted(rows, key=order)


def table(title, rows, note):
    lines = [title, "-" * len(title), "", note, "", ".. list-table::", "   :header-rows: 1",
             "   :widths: 26 6 6 7 6 9 9 12 7 7 14", ""]
    header = ("Port", "Bits", "Dir", "Edge", "Layer", "From (um)", "To (um)", "Clock", "Max (ps)", "Min (ps)",
              "Counted from")
    for number, cell in enumerate(header):
        lines.append(f"   {'*' if number == 0 else ' '} - {cell}")
    for row in rows:
        clock, reference, late, early = row["budget"]
        if reference == ASYNC:
            clock = "none"
            early = "none"
        cells = (row["label"], str(row["count"]), row["direction"], row["edge"], row["layer"],
                 um(row["low"]), um(row["high"]), f"``{clock}``", ps(late) if reference != CLOCK else "",
                 ps(early) if isinstance(early, int) or early is None else early, reference)
        for number, cell in enumerate(cells):
            lines.append(f"   {'*' if number == 0 else ' '} - {cell}".rstrip())
    lines.append("")
    return lines


def supply_table(levels):
    lines = ["Supply pins", "-----------", "",
             "Each supply pin is a set of straps across the block, which you reach by vias from the layer above.",
             "", ".. list-table::", "   :header-rows: 1", "", "   * - Block", "     - Net", "     - Layer",
             "     - Straps", "     - Width (um)", "     - Direction"]
    for level, supplies in levels:
        for name, boxes in sorted(supplies):
            layers = sorted({box.getTechLayer().getName() for box in boxes})
            widths = sorted({min(box.xMax() - box.xMin(), box.yMax() - box.yMin()) for box in boxes})
            horizontal = sum(1 for box in boxes if box.xMax() - box.xMin() > box.yMax() - box.yMin())
            direction = "horizontal" if horizontal == len(boxes) else "vertical" if horizontal == 0 else "both"
            cells = (f"``{level}``", f"``{name}``", ", ".join(layers), str(len(boxes)),
                     ", ".join(um(width) for width in widths), direction)
            for number, cell in enumerate(cells):
                lines.append(f"   {'*' if number == 0 else ' '} - {cell}")
    lines.append("")
    return lines


# Hold every partition copy in the top to the channel database's pins, moved by its orientation
def partitions(failures, top_block, channel_block):
    width = channel_block.getDieArea().xMax()
    height = channel_block.getDieArea().yMax()
    expected = {}
    for bterm in channel_block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if boxes:
            expected[bterm.getName()] = (boxes[0].xMin(), boxes[0].yMin(), boxes[0].xMax(), boxes[0].yMax())
    found = []
    for inst in top_block.getInsts():
        master = inst.getMaster()
        if master.getName() != channel_block.getName():
            continue
        box = inst.getBBox()
        orient = inst.getOrient()
        found.append((inst.getName(), orient, box.xMin(), box.yMin(), box.xMax() - box.xMin(), box.yMax() - box.yMin()))
        if (master.getWidth(), master.getHeight()) != (width, height):
            failures.fail(f"{inst.getName()} is {um(master.getWidth())} by {um(master.getHeight())} um in the top, "
                          f"the channel database {um(width)} by {um(height)} um")
            continue
        if orient not in ("R0", "MX"):
            failures.fail(f"{inst.getName()} is placed in {orient}, for which the pin plan has no table")
            continue
        wrong = 0
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            if name not in expected:
                continue
            x0, y0, x1, y1 = expected[name]
            if orient == "MX":
                y0, y1 = height - y1, height - y0
            place = (box.xMin() + x0, box.yMin() + y0, box.xMin() + x1, box.yMin() + y1)
            pin_box = iterm.getBBox()
            if (pin_box.xMin(), pin_box.yMin(), pin_box.xMax(), pin_box.yMax()) != place:
                if wrong < 3:
                    failures.fail(f"{inst.getName()}/{name} is at ({um(pin_box.xMin())}, {um(pin_box.yMin())}) um "
                                  f"in the top, ({um(place[0])}, {um(place[1])}) um from the channel database")
                wrong += 1
        if wrong:
            failures.fail(f"{inst.getName()}: {wrong} of its pins differ from the channel database")
        else:
            print(f"{inst.getName()} in {orient}: every pin where the channel database puts it", flush=True)
    if not found:
        failures.fail(f"the top has no instance of {channel_block.getName()}")
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--channel-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--channel-sdc", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--channel-run", required=True, help="run that made the channel database, such as 008")
    parser.add_argument("--top-run", required=True, help="run that made the top database")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    for path in (args.channel_odb, args.top_odb, args.channel_sdc, args.top_sdc):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"FAIL: input {path} is missing or empty", flush=True)
            return 1

    if odb is None:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("FAIL: neither the odb module nor openroad is available", flush=True)
            return 1
        command = [openroad, "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
        return subprocess.call(command)

    # Hold the budget tables to the constraints
    failures = Failures()
    check_budgets(failures, CHANNEL_BUDGETS, args.channel_sdc, "channel")
    check_budgets(failures, TOP_BUDGETS, args.top_sdc, "top")

    print(f"reading {args.channel_odb}", flush=True)
    try:
        _, channel = load(args.channel_odb)
        print(f"reading {args.top_odb}", flush=True)
        _, top = load(args.top_odb)
    except RuntimeError as error:
        print(f"FAIL: {error}", flush=True)
        return 1

    # Find every pin's edge and budget
    channel_pins, channel_supplies = read_pins(failures, channel, "channel")
    top_pins, top_supplies = read_pins(failures, top, "top")
    print(f"channel: {len(channel_pins)} pins on edges, top: {len(top_pins)}", flush=True)

    for pins, rules, level in ((channel_pins, CHANNEL_BUDGETS, "channel"), (top_pins, TOP_BUDGETS, "top")):
        for pin in pins:
            if budget_of(rules, pin["name"], pin["direction"]) is None:
                failures.fail(f"{level} port {pin['name']} ({pin['direction']}) has no budget in the pin plan's table")

    # Group the pins into ranges, and check the partition copies in the top
    height = channel.getDieArea().yMax()
    channel_rows = group(channel_pins, CHANNEL_BUDGETS)
    mirrored_rows = group(mirrored(channel_pins, height), CHANNEL_BUDGETS)
    top_rows = group(top_pins, TOP_BUDGETS)
    copies = partitions(failures, top, channel)

    if failures.count:
        print(f"pin plan: {failures.count} failures, {args.output} not written", flush=True)
        return 1

    # Write the document
    channel_die = channel.getDieArea()
    top_die = top.getDieArea()
    lines = [
        f".. Generated by scripts/pin_plan.py (make pin-plan) from the final databases of channel run "
        f"{args.channel_run} and top run {args.top_run}.",
        f"   Channel {args.channel_odb}, sha256 {digest(args.channel_odb)}.",
        f"   Top {args.top_odb}, sha256 {digest(args.top_odb)}. Do not edit by hand.",
        "",
        "Spreadwing-SSC pin plan",
        "=======================",
        "",
        f"These tables are read from the final databases of channel run {args.channel_run} and top run "
        f"{args.top_run}. The partition ``{channel.getName()}`` is {um(channel_die.xMax())} um by "
        f"{um(channel_die.yMax())} um and the top ``{top.getName()}`` {um(top_die.xMax())} um by "
        f"{um(top_die.yMax())} um. Coordinates are in um from the block's lower left corner, along the edge: x on "
        "the north and south edges, y on the west and east edges.",
        "",
        "A range such as ``req_data[64:127]`` has its first named bit at the From end and its last at the To end, "
        "with the bits in index order between them. A bus in name order has its bits ordered as their names sort "
        "as text (0, 10 to 19, 1, 20 to 29, 2, 30, 31, 3 to 9) from the From end, and one in reverse name order "
        "from the To end. Buses of 256 bits are listed by 64-bit slice.",
        "",
        "Each row gives the clock that times the port and its budget in the functional mode, counted from the mean "
        "clock arrival at the block's registers or from the clock pin. An asynchronous port has only a maximum "
        "delay to its synchronizers. In the shift mode every port has 5,200 ps and 0 ps against clocks of 10 ns. "
        "The partition's budgets are derived in the floorplan description, and the top's are explained in the "
        "integration notes.",
        "",
        "Partition copies",
        "----------------",
        "",
        "The partition is placed four times in the top. The origin is the lower left corner of the copy's outline. "
        "Each copy's pins were compared with the channel database, moved by the copy's orientation, and every pin "
        "matches.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Instance",
        "     - Orientation",
        "     - Origin (um)",
        "     - Size (um)",
    ]
    for name, orient, x, y, width, box_height in copies:
        lines += [f"   * - ``{name}``", f"     - {orient}", f"     - {um(x)}, {um(y)}",
                  f"     - {um(width)} x {um(box_height)}"]
    lines.append("")
    lines += table(f"``{channel.getName()}`` in R0", channel_rows,
                   "This is the partition as it is built, with the spine edge north and the PHY edge south, as "
                   "``u_ch2`` and ``u_ch3`` are placed.")
    lines += table(f"``{channel.getName()}`` in MX", mirrored_rows,
                   "This is the partition mirrored about its horizontal axis, as ``u_ch0`` and ``u_ch1`` are placed. "
                   "The spine edge is south and the PHY edge north, and every pin keeps its x coordinate.")
    lines += table(f"``{top.getName()}``", top_rows,
                   "These are the top's own ports. Every PHY port lies straight out from the partition pin that it "
                   "feeds.")
    lines += supply_table([(channel.getName(), channel_supplies), (top.getName(), top_supplies)])

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as output:
        output.write("\n".join(lines))
    print(f"pin plan: {len(channel_rows)} partition rows, {len(top_rows)} top rows, written to {args.output}",
          flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
