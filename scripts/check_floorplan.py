#!/usr/bin/env python3
"""Partition floorplan and scan check"""

import argparse
import os
import re
import shutil
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

SPINE_PORTS = ("req_", "rsp_", "ring_", "core_", "scan_", "test_mode")
PHY_PORTS = ("phy_",)
GRID_HEIGHT_UM = 2.16
ASPECT_RANGE = (2.2, 2.8)
MAX_AREA_UM2 = 10800.0
GRID_WIDTH_UM = 0.432
# M5 tracks of the kit's track plan, and the window for a macro pin column's left edge right of a track centre
M4_TRACK_OFFSET_NM = 12
M4_TRACK_PITCH_NM = 48
M5_TRACK_OFFSET_NM = 12
M5_TRACK_PITCH_NM = 48
PIN_PHASE_LOW_NM = 4
PIN_PHASE_HIGH_NM = 20


class Check:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        print(f"FAIL: {message}", flush=True)
        self.failures.append(message)

    def ok(self, message):
        print(f"ok: {message}", flush=True)

    def expect(self, condition, good, bad):
        if condition:
            self.ok(good)
        else:
            self.fail(bad)
        return condition


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def is_flop(inst):
    master = inst.getMaster()
    return master.isSequential() and inst.findITerm("CLK") is not None and not master.getName().startswith("ICG")


def is_buffer_or_inverter(master):
    signals = [m for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND")]
    inputs = [m for m in signals if m.getIoType() == "INPUT"]
    outputs = [m for m in signals if m.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1 and not master.isSequential() and master.getType() == "CORE"


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_of(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            return iterm
    return None


def clock_port(inst):
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet() if iterm else None
        if net is None:
            return ""
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return ""
        source = driver.getInst()
        if source.getMaster().getName().startswith("ICG"):
            iterm = source.findITerm("CLK")
        elif is_buffer_or_inverter(source.getMaster()):
            iterm = input_of(source)
        else:
            return ""
    return ""


def synchronizer_first_stage(inst, clock, async_ports):
    net = inst.findITerm("D").getNet()
    for _ in range(8):
        if net is None:
            return False
        if any(bterm.getName() in async_ports for bterm in net.getBTerms()):
            return True
        driver = driver_of(net)
        if driver is None:
            return False
        source = driver.getInst()
        if source.getMaster().getName().startswith("TIE"):
            return True
        if is_flop(source):
            return clock_port(source) != clock
        if not is_buffer_or_inverter(source.getMaster()):
            return False
        net = input_of(source).getNet()
    return False


def pin_box(block, bterm):
    pins = bterm.getBPins()
    if not pins:
        return None
    boxes = pins[0].getBoxes()
    return boxes[0] if boxes else None


def check_size(check, block, settings):
    print("== size", flush=True)
    die = block.getDieArea()
    width = um(block, die.dx())
    height = um(block, die.dy())
    print(f"die {width:.3f} x {height:.3f} um", flush=True)
    check.expect(abs(height - float(settings["CHANNEL_HEIGHT_UM"])) < 1e-3,
                 f"height is {height:.2f} um as planned",
                 f"height {height:.3f} um, planned {settings['CHANNEL_HEIGHT_UM']} um")
    steps = height / GRID_HEIGHT_UM
    check.expect(abs(steps - round(steps)) < 1e-6, f"height is {round(steps)} steps of {GRID_HEIGHT_UM} um",
                 f"height {height:.3f} um is not a multiple of {GRID_HEIGHT_UM} um")
    aspect = width / height
    check.expect(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], f"aspect ratio {aspect:.2f}",
                 f"aspect ratio {aspect:.2f} outside {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
    check.expect(width * height <= MAX_AREA_UM2, f"area {width * height:.0f} um2",
                 f"area {width * height:.0f} um2 over {MAX_AREA_UM2:.0f} um2")
    steps = width / GRID_WIDTH_UM
    check.expect(abs(steps - round(steps)) < 1e-6, f"width is {round(steps)} steps of {GRID_WIDTH_UM} um",
                 f"width {width:.3f} um is not a multiple of {GRID_WIDTH_UM} um")


def utilization(block):
    core = block.getCoreArea()
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType().startswith("CORE_SPACER") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight()
    return area / (core.dx() * core.dy())


def check_utilization(check, floorplan_block, block, settings):
    print("== utilization", flush=True)
    target = float(settings["CHANNEL_UTILIZATION"])
    start = utilization(floorplan_block)
    check.expect(abs(start - target) <= 0.02, f"starting utilization {100 * start:.1f}% (target {100 * target:.0f}%)",
                 f"starting utilization {100 * start:.1f}%, target {100 * target:.0f}% within 2 points")
    print(f"utilization now {100 * utilization(block):.1f}%", flush=True)


def check_macros(check, block, settings, legal):
    print("== macros", flush=True)
    halo = float(settings["MACRO_PLACE_HALO"].split()[0])
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check.expect(len(macros) == 8, "eight macros", f"{len(macros)} macros, planned 8")
    core = block.getCoreArea()
    for macro in macros:
        name = macro.getName()
        box = macro.getBBox()
        orient = macro.getOrient()
        if orient not in ("R0", "MY", "MX", "R180"):
            check.fail(f"{name} is turned ({orient}), so its pin edge no longer runs along the rows")
        if not macro.isFixed():
            check.fail(f"{name} is not fixed")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            check.fail(f"{name} lies outside the core")

        # The pin edge must face logic, not another macro
        signal_x = [b.xMin() for m in macro.getMaster().getMTerms() if m.getSigType() == "SIGNAL"
                    for p in m.getMPins() for b in p.getGeometry()]
        west_edge = min(signal_x) < macro.getMaster().getWidth() / 2
        if orient in ("MY", "R180"):
            west_edge = not west_edge
        reach = int(2 * halo * block.getDbUnitsPerMicron())
        for other in macros:
            if other is macro:
                continue
            near = other.getBBox()
            overlap_y = near.yMax() > box.yMin() and near.yMin() < box.yMax()
            if not overlap_y:
                continue
            if west_edge and box.xMin() - reach < near.xMax() <= box.xMin():
                check.fail(f"{name} has its pins facing {other.getName()}")
            if not west_edge and box.xMax() <= near.xMin() < box.xMax() + reach:
                check.fail(f"{name} has its pins facing {other.getName()}")
            if near.xMax() > box.xMin() and near.xMin() < box.xMax() and overlap_y:
                check.fail(f"{name} overlaps {other.getName()}")

    # Pin access: each macro's M4 pins lie on M4 tracks (12 + 48 k nm), and each pin column keeps its
    # centre near midway between two M5 tracks (24 nm wide at 12 + 48 k nm). With a track over the
    # middle of the pins, run 004's detailed routing found no access point (DRT-0255), and with the pins
    # 6 nm off the M4 tracks, run 005's stalled.
    nm = block.getDbUnitsPerMicron() / 1000.0
    aligned = 0
    for macro in macros:
        boxes = [iterm.getBBox() for iterm in macro.getITerms() if iterm.getSigType() == "SIGNAL"]
        off_track = [box for box in boxes
                     if round((box.yMin() + box.yMax()) / 2 / nm - M4_TRACK_OFFSET_NM) % M4_TRACK_PITCH_NM != 0]
        if off_track:
            check.fail(f"{macro.getName()} has {len(off_track)} pins off the M4 tracks")
        columns = {box.xMin() for box in boxes}
        for left in sorted(columns):
            phase = round(left / nm - M5_TRACK_OFFSET_NM) % M5_TRACK_PITCH_NM
            if PIN_PHASE_LOW_NM <= phase <= PIN_PHASE_HIGH_NM:
                aligned += 1
            else:
                check.fail(f"{macro.getName()} has a pin column {phase} nm right of an M5 track centre, "
                           f"outside {PIN_PHASE_LOW_NM} to {PIN_PHASE_HIGH_NM} nm")
    if aligned:
        check.ok(f"{aligned} macro pin columns between M5 tracks")

    # Each slice's pair lies beneath that slice's pins
    for unit in ("u_write_queue", "u_read_fifo"):
        members = sorted((m for m in macros if unit in m.getName()), key=lambda m: m.getName())
        for slice_index, macro in enumerate(members):
            first = pin_box(block, block.findBTerm(f"req_data[{64 * slice_index}]"))
            last = pin_box(block, block.findBTerm(f"req_data[{64 * slice_index + 63}]"))
            if first is None or last is None:
                check.fail(f"slice {slice_index} data pins are not placed")
                continue
            box = macro.getBBox()
            centre = (box.xMin() + box.xMax()) / 2
            reach = (last.xMax() - first.xMin()) / 2 + macro.getMaster().getWidth()
            middle = (first.xMin() + last.xMax()) / 2
            if abs(centre - middle) > reach:
                check.fail(f"{macro.getName()} is {um(block, abs(centre - middle)):.1f} um away from slice {slice_index}")

    # Keep-outs: no cell inside a halo
    if not legal:
        return
    intruders = 0
    margin = int(halo * block.getDbUnitsPerMicron())
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or master.getName().startswith("TAPCELL"):
            continue
        box = inst.getBBox()
        for macro in macros:
            keep = macro.getBBox()
            if (box.xMax() > keep.xMin() - margin and box.xMin() < keep.xMax() + margin
                    and box.yMax() > keep.yMin() - margin and box.yMin() < keep.yMax() + margin):
                intruders += 1
                if intruders <= 10:
                    print(f"{inst.getName()} lies in the keep-out of {macro.getName()}", flush=True)
    check.expect(intruders == 0, f"no cell within {halo} um of a macro", f"{intruders} cells inside macro keep-outs")


def check_pins(check, block, settings):
    print("== pins", flush=True)
    die = block.getDieArea()
    layer = settings.get("CHANNEL_PIN_LAYER", "")
    wrong = 0
    unplaced = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_box(block, bterm)
        if box is None:
            unplaced += 1
            check.fail(f"pin {name} is not placed")
            continue
        north = box.yMax() >= die.yMax()
        south = box.yMin() <= die.yMin()
        if name.startswith(PHY_PORTS):
            expected = south
            side = "south"
        elif name.startswith(SPINE_PORTS):
            expected = north
            side = "north"
        else:
            check.fail(f"pin {name} belongs to no edge of the pin plan")
            continue
        if not expected:
            wrong += 1
            check.fail(f"pin {name} is not on the {side} edge")
        if layer and box.getTechLayer().getName() != layer:
            check.fail(f"pin {name} is on {box.getTechLayer().getName()}, planned {layer}")
    if wrong == 0 and unplaced == 0:
        check.ok("spine and ring pins on the north edge, PHY pins on the south edge")

    # Clock pins at the middle of their edges
    middle = (die.xMin() + die.xMax()) / 2
    for name in ("core_clk", "phy_rx_clk"):
        box = pin_box(block, block.findBTerm(name))
        if box is None:
            continue
        offset = um(block, abs((box.xMin() + box.xMax()) / 2 - middle))
        check.expect(offset < 5.0, f"{name} is {offset:.2f} um from the middle of its edge",
                     f"{name} is {offset:.2f} um from the middle of its edge")


def check_layers(check, block, settings):
    print("== routing layers", flush=True)
    top = settings.get("MAX_ROUTING_LAYER", "")
    check.expect(top == "M6", "signal routing ends on M6", f"MAX_ROUTING_LAYER is {top or 'unset'}, planned M6")
    levels = {layer.getName(): layer.getRoutingLevel() for layer in block.getTech().getLayers()}
    limit = levels.get("M6", 0)
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                name = box.getTechLayer().getName()
                if levels.get(name, 0) > limit:
                    check.fail(f"pin {bterm.getName()} uses {name}, above M6")
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getWireShapeType() in ("STRIPE", "FOLLOWPIN"):
                    supply_layers.add(wire.getTechLayer().getName())
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer().getName() != "M6":
                        check.fail(f"supply pin {bterm.getName()} is on {box.getTechLayer().getName()}, planned M6")
    check.expect(supply_layers == {"M1", "M2", "M5", "M6"}, f"supply grid on {' '.join(sorted(supply_layers))}",
                 f"supply grid on {' '.join(sorted(supply_layers)) or 'nothing'}, planned M1 M2 M5 M6")


def check_fences(check, block, legal):
    print("== edge fences", flush=True)
    regions = {region.getName(): region for region in block.getRegions()}
    for name in ("spine_edge", "phy_edge"):
        region = regions.get(name)
        if region is None:
            check.fail(f"fence {name} is missing")
            continue
        box = region.getBoundaries()[0]
        group = block.findGroup(name)
        members = list(group.getInsts()) if group else []
        outside = 0
        for inst in members:
            if not inst.isPlaced() or (not legal and not is_flop(inst)):
                continue
            own = inst.getBBox()
            if own.xMin() < box.xMin() or own.xMax() > box.xMax() or own.yMin() < box.yMin() or own.yMax() > box.yMax():
                outside += 1
        check.expect(len(members) > 0 and outside == 0, f"fence {name}: {len(members)} cells inside",
                     f"fence {name}: {outside} of {len(members)} cells outside its strip")


def scan_loads(net, scan_out, depth=6):
    """Scan inputs and the scan output port that a net reaches through buffers and inverters"""
    loads = []
    reaches_out = False
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            if any(bterm.getId() == scan_out.getId() for bterm in current.getBTerms()):
                reaches_out = True
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                if iterm.getMTerm().getName() == "SI":
                    loads.append(iterm)
                elif is_buffer_or_inverter(iterm.getInst().getMaster()):
                    output = [i for i in iterm.getInst().getITerms() if i.isOutputSignal()]
                    if output and output[0].getNet() is not None:
                        following.append(output[0].getNet())
        frontier = following
        if not frontier:
            break
    return loads, reaches_out


def check_scan(check, block, settings):
    print("== scan chains", flush=True)
    words = settings["CHANNEL_SCAN_PLAN"].split()
    plan = [(words[i], int(words[i + 1])) for i in range(0, len(words), 2)]
    async_ports = settings.get("CHANNEL_ASYNC_PORTS", "phy_rx_rst_n").split()
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    plain = [inst for inst in flops if inst.findITerm("SI") is None]
    check.expect(not plain, f"all {len(flops)} flops are scan flops", f"{len(plain)} flops are not scan flops")

    chained = set()
    chain = 0
    for clock, count in plan:
        for _ in range(count):
            scan_in = block.findBTerm(f"scan_in[{chain}]")
            scan_out = block.findBTerm(f"scan_out[{chain}]")
            if scan_in is None or scan_out is None or scan_in.getNet() is None:
                check.fail(f"chain {chain} has no scan ports")
                chain += 1
                continue
            net = scan_in.getNet()
            members = []
            while True:
                loads, reaches_out = scan_loads(net, scan_out)
                if reaches_out and members:
                    break
                if len(loads) != 1:
                    check.fail(f"chain {chain} breaks after {len(members)} flops ({len(loads)} scan inputs follow)")
                    members = None
                    break
                inst = loads[0].getInst()
                if inst.getId() in chained or len(members) > len(flops):
                    check.fail(f"chain {chain} loops at {inst.getName()}")
                    members = None
                    break
                chained.add(inst.getId())
                members.append(inst)
                net = inst.findITerm("QN").getNet()
                if net is None:
                    check.fail(f"chain {chain} ends at {inst.getName()}, whose output is open")
                    members = None
                    break
            if members:
                domains = {clock_port(inst) for inst in members}
                check.expect(domains == {clock}, f"chain {chain}: {len(members)} flops on {clock}",
                             f"chain {chain} mixes clocks {' '.join(sorted(domains))}, planned {clock}")
                if synchronizer_first_stage(members[-1], clock, async_ports):
                    check.fail(f"chain {chain} ends on synchronizer first stage {members[-1].getName()}")
            chain += 1
    missing = len(flops) - len(chained)
    check.expect(missing == 0, f"every flop is on one of the {chain} chains", f"{missing} flops are on no chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="database after floorplanning")
    parser.add_argument("--placed", required=True, help="database after placement")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--stage", choices=("global", "detailed"), required=True,
                        help="placement stage; cells are held to keep-outs and fences only once legal")
    args = parser.parse_args()

    for path in (args.floorplan, args.placed, args.config):
        if not os.path.isfile(path):
            print(f"FAIL: input {path} is missing", flush=True)
            return 1

    if odb is None:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("FAIL: neither the odb module nor openroad is available", flush=True)
            return 1
        command = [openroad, "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
        return subprocess.call(command)

    check = Check()
    settings = read_settings(args.config)
    for key in ("CHANNEL_HEIGHT_UM", "CHANNEL_UTILIZATION", "MACRO_PLACE_HALO", "CHANNEL_SCAN_PLAN"):
        if key not in settings:
            check.fail(f"setting {key} is missing from {args.config}")
    if check.failures:
        return 1

    print(f"reading {args.floorplan}", flush=True)
    _, floorplan_block = load(args.floorplan)
    print(f"reading {args.placed}", flush=True)
    _, block = load(args.placed)

    check_size(check, block, settings)
    check_utilization(check, floorplan_block, block, settings)
    legal = args.stage == "detailed"
    check_macros(check, block, settings, legal)
    check_pins(check, block, settings)
    check_layers(check, block, settings)
    check_fences(check, block, legal)
    check_scan(check, block, settings)

    if check.failures:
        print(f"floorplan check: {len(check.failures)} failures", flush=True)
        return 1
    print("floorplan check: passed", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
