#!/usr/bin/env python3
# Scan shift check of a placed level

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rdata_out"}
CELL_FILES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VT_SUFFIXES = ["L", "R", "SL"]

LEVELS = {
    "channel": {
        "design": "ssc_channel",
        "odb": "build/channel/results/asap7/ssc_channel/base/3_place.odb",
        "out": "build/checks/scan_shift",
        "bench": "tests/scan_shift/ssc_channel_scan_tb.sv",
        "config": "flow/ssc_channel/config.mk",
        "plan": "CHANNEL_SCAN_PLAN",
        "first_chain": None,
        "models": ["sim/fakeregfile_64x64.v"],
        "macros": {"fakeregfile_64x64"},
        "partition": None,
        "timeout": 900,
    },
    "top": {
        "design": "ssc_top",
        "odb": "build/top/results/asap7/ssc_top/base/3_place.odb",
        "out": "build/checks/scan_shift_top",
        "bench": "tests/scan_shift/ssc_top_scan_tb.sv",
        "config": "flow/ssc_top/config.mk",
        "plan": "TOP_SCAN_PLAN",
        "first_chain": "TOP_FIRST_SPINE_CHAIN",
        "models": [],
        "macros": set(),
        "partition": {"master": "ssc_channel", "lef": "build/views/ssc_channel.lef",
                      "controls": {"scan_en": "scan_en", "test_mode": "test_mode", "core_clk": "core_clk",
                                   "ring_clk": "ring_clk", "phy_rx_clk": "phy{index}_rx_clk"}},
        "timeout": 1800,
    },
}


class CheckFailure(Exception):
    pass


def say(message):
    print(f"scan-shift: {message}", flush=True)


def need_file(path):
    if not os.path.isfile(path):
        raise CheckFailure(f"missing input {path}")
    return path


def need_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckFailure(f"missing tool {name}")
    return path


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckFailure(f"{command[0]} timed out after {timeout} s, see {log_path}")
    if result.returncode != 0:
        raise CheckFailure(f"{command[0]} exited with {result.returncode}, see {log_path}")


def write_netlist(odb, out_dir, design):
    script = os.path.join(out_dir, "write_netlist.tcl")
    netlist = os.path.join(out_dir, f"{design}_place.v")
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_verilog {netlist}\nexit\n")
    run([need_tool("openroad"), "-no_init", "-no_splash", "-threads", "4", "-exit", script],
        os.path.join(out_dir, "write_netlist.log"), 300)
    return need_file(netlist)


# read the netlist
def parse_netlist(text):
    instances = {}
    assigns = []
    body = text.split("endmodule")[0]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "input", "output", "wire", "inout", "//")):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                raise CheckFailure(f"unparsed assign: {statement[:80]}")
            assigns.append((match.group(1).strip(), match.group(2).strip()))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CheckFailure(f"unparsed statement: {statement[:80]}")
        master, name, pins_text = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins_text)}
        instances[name] = {"master": master, "pins": pins}
    return instances, assigns


def port_width(text, name):
    match = re.search(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?" + re.escape(name) + r"\s*;", text, re.M)
    if not match:
        raise CheckFailure(f"the netlist has no port {name}")
    if match.group(1) is None:
        return 1
    return abs(int(match.group(1)) - int(match.group(2))) + 1


# read the partition's pins from its abstract
def read_partition_pins(lef_path, master):
    with open(need_file(lef_path)) as handle:
        text = handle.read()
    match = re.search(r"^MACRO\s+" + re.escape(master) + r"\s*$(.*?)^END\s+" + re.escape(master) + r"\s*$",
                      text, re.M | re.S)
    if not match:
        raise CheckFailure(f"no MACRO {master} in {lef_path}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        if not direction or direction.group(1) not in ("INPUT", "OUTPUT"):
            raise CheckFailure(f"{lef_path}: pin {name} has no input or output direction")
        bus = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (name, None)
        entry = pins.setdefault(base, {"direction": direction.group(1), "bits": set()})
        if entry["direction"] != direction.group(1):
            raise CheckFailure(f"{lef_path}: bus {base} mixes directions")
        entry["bits"].add(bit)
    for base, entry in pins.items():
        if None in entry["bits"]:
            if len(entry["bits"]) > 1:
                raise CheckFailure(f"{lef_path}: {base} is both a bus and a single pin")
            entry["width"] = None
        else:
            entry["width"] = max(entry["bits"]) + 1
            if entry["bits"] != set(range(entry["width"])):
                raise CheckFailure(f"{lef_path}: bus {base} has gaps")
    if not pins:
        raise CheckFailure(f"{lef_path}: {master} has no signal pins")
    return pins


# split a partition pin's connection into one net per bit, bit 0 first
def pin_bits(instance_name, pin, net_text, width):
    if not net_text:
        return []
    if net_text.startswith("{"):
        if not net_text.endswith("}"):
            raise CheckFailure(f"unparsed connection of {instance_name} pin {pin}")
        nets = [net.strip() for net in net_text[1:-1].split(",")]
        nets.reverse()
    else:
        nets = [net_text]
    if len(nets) != (width or 1):
        raise CheckFailure(f"{instance_name} pin {pin} has {len(nets)} bits connected, its abstract has {width or 1}")
    if width is None:
        return [(pin, nets[0])]
    return [(f"{pin}[{bit}]", net) for bit, net in enumerate(nets)]


def build_graph(instances, assigns, partition_pins=None):
    loads = {}
    drivers = {}
    for name, instance in instances.items():
        if partition_pins is not None and instance["master"] == partition_pins["master"]:
            for pin, net_text in instance["pins"].items():
                entry = partition_pins["pins"].get(pin)
                if entry is None:
                    raise CheckFailure(f"{name} connects pin {pin}, which its abstract does not have")
                for bit_pin, net in pin_bits(name, pin, net_text, entry["width"]):
                    if not net:
                        continue
                    if entry["direction"] == "OUTPUT":
                        drivers[net] = (name, bit_pin)
                    else:
                        loads.setdefault(net, []).append((name, bit_pin))
            continue
        for pin, net in instance["pins"].items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for target, source in assigns:
        loads.setdefault(source, []).append(("assign", target))
        drivers[target] = ("assign", source)
    return loads, drivers


def cell_kind(master):
    if master.startswith("SDFH"):
        return "scan"
    if master.startswith("BUF") or master.startswith("HB"):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    return "other"


# follow a net through buffers, inverters and assigns to the scan inputs it reaches
def next_stage(net, loads, instances, chain):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == f"scan_out[{chain}]":
            found.append(("port", None, inversions))
        for name, pin in loads.get(current, []):
            if name == "assign":
                pending.append((pin, inversions))
                continue
            kind = cell_kind(instances[name]["master"])
            if kind == "scan" and pin == "SI":
                found.append(("flop", name, inversions))
            elif kind in ("buffer", "inverter") and pin == "A":
                output = instances[name]["pins"].get("Y")
                if output:
                    pending.append((output, inversions + (kind == "inverter")))
    return found


def clock_source(instance, instances, drivers):
    net = instance["pins"].get("CLK")
    for _ in range(64):
        if net is None:
            return "?"
        driver = drivers.get(net)
        if driver is None:
            return net
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        master = instances[name]["master"]
        if master.startswith("ICG"):
            net = instances[name]["pins"].get("CLK")
        elif cell_kind(master) in ("buffer", "inverter"):
            net = instances[name]["pins"].get("A")
        else:
            return f"{name} ({master})"
    return "?"


def trace_chains(instances, loads, drivers, chain_numbers):
    scan_flops = {name for name, instance in instances.items() if cell_kind(instance["master"]) == "scan"}
    chains = []
    on_chain = set()
    for chain in chain_numbers:
        net = f"scan_in[{chain}]"
        stages = []
        inversions = 0
        while True:
            found = next_stage(net, loads, instances, chain)
            if not found:
                where = f"flop {len(stages)} ({stages[-1]})" if stages else "scan_in"
                raise CheckFailure(f"chain {chain}: output of {where} reaches no scan input and no scan_out[{chain}]")
            if len(found) > 1:
                names = ", ".join(str(item[1] or f"scan_out[{chain}]") for item in found[:3])
                raise CheckFailure(f"chain {chain}: flop {len(stages)} fans out to {len(found)} scan inputs ({names})")
            kind, name, path_inversions = found[0]
            inversions += path_inversions
            if kind == "port":
                break
            if name in on_chain:
                raise CheckFailure(f"chain {chain}: {name} is reached twice")
            on_chain.add(name)
            stages.append(name)
            inversions += 1
            net = instances[name]["pins"].get("QN")
            if not net:
                raise CheckFailure(f"chain {chain}: {name} has no QN connection")
        clocks = sorted({clock_source(instances[name], instances, drivers) for name in stages})
        chains.append({"chain": chain, "length": len(stages), "inverts": inversions % 2,
                       "clocks": clocks, "stages": stages})
    missing = scan_flops - on_chain
    if missing:
        example = sorted(missing)[0]
        raise CheckFailure(f"{len(missing)} scan flops are on no chain, for example {example}")
    plain = sorted(name for name, instance in instances.items()
                   if re.match(r"(DFF|DHL|DLL|SDFL)", instance["master"]))
    if plain:
        raise CheckFailure(f"{len(plain)} registers are not on a chain, for example {plain[0]}")
    return chains


# every load a net reaches through buffers, inverters and assigns
def fan_out(net, loads, instances):
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            if name == "assign":
                reached.append(("port", pin, inversions))
                pending.append((pin, inversions))
                continue
            kind = cell_kind(instances[name]["master"])
            if kind in ("buffer", "inverter") and pin == "A" and instances[name]["pins"].get("Y"):
                pending.append((instances[name]["pins"]["Y"], inversions + (kind == "inverter")))
            else:
                reached.append((name, pin, inversions))
    return reached


# the driver behind a net, back through buffers, inverters and assigns
def fan_in(net, drivers, instances):
    inversions = 0
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None, net, inversions
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        kind = cell_kind(instances[name]["master"])
        if kind not in ("buffer", "inverter"):
            return name, pin, inversions
        inversions += kind == "inverter"
        net = instances[name]["pins"].get("A")
    return None, net, inversions


# The partitions are black boxes here, so their chains are held only to reach the right
# partition pins from the top's ports, in and out on the same partition chain.
def check_partition_links(instances, loads, drivers, master, chains_per_partition, first_chain):
    links = {}
    for chain in range(first_chain):
        expected_bit = chain % chains_per_partition
        reached = fan_out(f"scan_in[{chain}]", loads, instances)
        if len(reached) != 1 or reached[0][0] == "port" or instances[reached[0][0]]["master"] != master:
            names = ", ".join(f"{name} {pin}" for name, pin, _ in reached[:3]) or "nothing"
            raise CheckFailure(f"chain {chain}: scan_in[{chain}] reaches {names}, not one {master} scan input")
        partition, pin_in, inverts_in = reached[0]
        if pin_in != f"scan_in[{expected_bit}]":
            raise CheckFailure(f"chain {chain}: scan_in[{chain}] reaches {partition} {pin_in}, "
                               f"not scan_in[{expected_bit}]")
        source, pin_out, inverts_out = fan_in(f"scan_out[{chain}]", drivers, instances)
        if source != partition or pin_out != f"scan_out[{expected_bit}]":
            found = f"{source} {pin_out}" if source else f"undriven net {pin_out}"
            raise CheckFailure(f"chain {chain}: scan_out[{chain}] is driven from {found}, "
                               f"not {partition} scan_out[{expected_bit}]")
        links.setdefault(partition, []).append((chain, (inverts_in + inverts_out) % 2))
    partitions = sorted(name for name, instance in instances.items() if instance["master"] == master)
    for partition in partitions:
        if len(links.get(partition, [])) != chains_per_partition:
            raise CheckFailure(f"{partition} carries {len(links.get(partition, []))} of the top's chains, "
                               f"not {chains_per_partition}")
    return links


# The stub ignores the partitions' shift controls and clocks, so hold each to its top port here.
# A partition's index is that of its group of chains, as the shift constraints count it.
def check_partition_controls(instances, drivers, links, chains_per_partition, controls):
    for partition in sorted(links):
        index = links[partition][0][0] // chains_per_partition
        ports = []
        for pin, port_pattern in controls.items():
            port = port_pattern.format(index=index)
            net = instances[partition]["pins"].get(pin)
            if not net:
                raise CheckFailure(f"{partition}: {pin} is not connected")
            source, found, inversions = fan_in(net, drivers, instances)
            if source is not None or found != port or inversions:
                if source:
                    where = f"{source} {found}"
                elif inversions:
                    where = f"{found} through {inversions} inverters"
                else:
                    where = found
                raise CheckFailure(f"{partition}: {pin} comes from {where}, not the port {port}")
            ports.append(port)
        say(f"{partition}: shift controls and clocks come from {', '.join(ports)}")


# read a scan plan and its first chain from a flow configuration
def read_scan_plan(config_path, plan_name, first_name):
    with open(need_file(config_path)) as handle:
        text = handle.read()
    match = re.search(r"^export " + plan_name + r"\s*=\s*(.+)$", text, re.M)
    if not match:
        raise CheckFailure(f"no {plan_name} in {config_path}")
    words = match.group(1).split()
    planned = []
    for clock, count in zip(words[0::2], words[1::2]):
        planned += [clock] * int(count)
    first = 0
    if first_name:
        match = re.search(r"^export " + first_name + r"\s*=\s*(\d+)\s*$", text, re.M)
        if not match:
            raise CheckFailure(f"no {first_name} in {config_path}")
        first = int(match.group(1))
    return first, planned


# hold each chain to the clock that the flow's scan plan gives it
def check_clock_plan(chains, planned):
    for chain, clock in zip(chains, planned):
        if chain["clocks"] != [clock]:
            raise CheckFailure(f"chain {chain['chain']}: clocked by {', '.join(chain['clocks'])}, planned on {clock}")


# tie one pin of a chain flop, or every load of one net, for a bad-input case
def apply_case(netlist_path, case, chains):
    with open(netlist_path) as handle:
        text = handle.read()
    if "net" in case:
        text, count = re.subn(r"\.(\w+)\s*\(" + re.escape(case["net"]) + r"\s*\)", rf".\1({case['value']})", text)
        if count == 0:
            raise CheckFailure(f"case: net {case['net']} has no load")
        say(f"case: every load of {case['net']} tied to {case['value']}, {count} in all")
        return write_case_netlist(netlist_path, text)
    chain = next((chain for chain in chains if chain["chain"] == case["chain"]), None)
    if chain is None or not 1 <= case["flop"] <= chain["length"]:
        raise CheckFailure(f"case: chain {case['chain']} has no flop {case['flop']}")
    name = chain["stages"][case["flop"] - 1]
    pin = case["pin"]
    pattern = re.compile(re.escape(name) + r"\s*\((.*?)\);", re.S)
    match = pattern.search(text)
    if not match:
        raise CheckFailure(f"case: instance {name} not found")
    body = match.group(1)
    new_body, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({case['value']})", body)
    if count != 1:
        raise CheckFailure(f"case: pin {pin} of {name} not found")
    text = text[:match.start(1)] + new_body + text[match.end(1):]
    say(f"case: {name} pin {pin} tied to {case['value']}")
    return write_case_netlist(netlist_path, text)


def write_case_netlist(netlist_path, text):
    edited = netlist_path.replace(".v", "_case.v")
    with open(edited, "w") as handle:
        handle.write(text)
    return edited


# build cell models for every threshold voltage
def write_cell_models(out_dir, masters, known):
    kit_dir = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms/asap7/verilog/stdcell")
    sources = []
    for group in CELL_FILES:
        matches = sorted(name for name in os.listdir(kit_dir) if name.startswith(f"asap7sc7p5t_{group}_RVT")) \
            if os.path.isdir(kit_dir) else []
        if not matches:
            raise CheckFailure(f"missing kit Verilog model asap7sc7p5t_{group}_RVT in {kit_dir}")
        sources.append(os.path.join(kit_dir, matches[0]))

    # Give scan flops 10 ps from clock to QN. The kit's models have no delay, and a flop behind a
    # clock gate sees its edge a few delta cycles late and can take its neighbour's new value.
    texts = []
    for source in sources:
        with open(source) as handle:
            texts.append(handle.read())
    kit_text = "\n".join(texts)
    kit_text = re.sub(r"(module SDFH\w+.*?)buf \(QN, int_fwire_IQN\);", r"\1buf #0.01 (QN, int_fwire_IQN);",
                      kit_text, flags=re.S)
    if "buf #0.01 (QN" not in kit_text:
        raise CheckFailure("could not add the clock-to-QN delay to the SDFH models")

    models = os.path.join(out_dir, "asap7_cells.v")
    with open(models, "w") as handle:
        for suffix in VT_SUFFIXES:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", kit_text))
            handle.write("\n")
        handle.write("module TAPCELL_ASAP7_75t_L;\nendmodule\n")

    defined = set(re.findall(r"^module\s+(\w+)", open(models).read(), re.M))
    undefined = sorted(masters - defined - known)
    if undefined:
        raise CheckFailure(f"no model for cells {', '.join(undefined[:5])}")
    return models


# Stand in for the partition with its pins alone and every output at 0, because its own
# chains are shifted at its own level and only the spine's chains are simulated here.
def write_partition_stub(out_dir, master, pins):
    names = sorted(pins)
    lines = [f"module {master} ({', '.join(names)});"]
    for name in names:
        entry = pins[name]
        direction = "input" if entry["direction"] == "INPUT" else "output"
        range_text = f"[{entry['width'] - 1}:0] " if entry["width"] else ""
        lines.append(f"  {direction} {range_text}{name};")
    for name in names:
        if pins[name]["direction"] == "OUTPUT":
            lines.append(f"  assign {name} = '0;")
    lines.append("endmodule")
    stub = os.path.join(out_dir, f"{master}_stub.v")
    with open(stub, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return stub


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), default="channel")
    parser.add_argument("--odb", help="placed database (default: the level's 3_place.odb)")
    parser.add_argument("--out", help="work folder (default: the level's folder under build/checks)")
    parser.add_argument("--case", help="bad-input case file (JSON) applied to the written netlist")
    args = parser.parse_args()
    level = LEVELS[args.level]

    os.chdir(ROOT)
    started = time.time()
    out_dir = os.path.abspath(args.out or level["out"])
    if os.path.isdir(out_dir):
        shutil.rmtree(out_dir)
    os.makedirs(out_dir)

    case = None
    try:
        odb = need_file(args.odb or level["odb"])
        bench = need_file(level["bench"])
        level_models = [need_file(path) for path in level["models"]]
        iverilog = need_tool("iverilog")
        vvp = need_tool("vvp")
        if args.case:
            with open(need_file(args.case)) as handle:
                case = json.load(handle)
            say(f"case {args.case}: {case['description']}")
        first_chain, planned = read_scan_plan(level["config"], level["plan"], level["first_chain"])
        partition = level["partition"]
        partition_pins = None
        if partition:
            partition_pins = {"master": partition["master"],
                              "pins": read_partition_pins(partition["lef"], partition["master"])}

        # write and trace the netlist
        say(f"writing the netlist of {odb}")
        netlist = write_netlist(os.path.abspath(odb), out_dir, level["design"])
        with open(netlist) as handle:
            text = handle.read()
        instances, assigns = parse_netlist(text)
        say(f"{len(instances)} instances read")
        scan_ports = port_width(text, "scan_in")
        if port_width(text, "scan_out") != scan_ports or first_chain + len(planned) != scan_ports:
            raise CheckFailure(f"the scan plan in {level['config']} gives {len(planned)} chains from chain "
                               f"{first_chain}, but the netlist has {scan_ports} scan ports")
        chain_numbers = range(first_chain, scan_ports)
        loads, drivers = build_graph(instances, assigns, partition_pins)
        chains = trace_chains(instances, loads, drivers, chain_numbers)
        if case:
            netlist = apply_case(netlist, case, chains)
            with open(netlist) as handle:
                instances, assigns = parse_netlist(handle.read())
            loads, drivers = build_graph(instances, assigns, partition_pins)
            chains = trace_chains(instances, loads, drivers, chain_numbers)
        for chain in chains:
            say(f"chain {chain['chain']}: {chain['length']} flops on {', '.join(chain['clocks'])}, "
                f"inverts {chain['inverts']}")
        check_clock_plan(chains, planned)
        with open(os.path.join(out_dir, "chains.json"), "w") as handle:
            json.dump([{key: chain[key] for key in ("chain", "length", "inverts", "clocks")} for chain in chains],
                      handle, indent=2)

        # check the partitions' chains up to their pins
        stub = None
        if partition:
            chains_per_partition = partition_pins["pins"]["scan_in"]["width"]
            links = check_partition_links(instances, loads, drivers, partition["master"], chains_per_partition,
                                          first_chain)
            for name in sorted(links):
                numbers = [chain for chain, _ in links[name]]
                inverted = [str(chain) for chain, inverts in links[name] if inverts]
                say(f"{name}: chains {numbers[0]} to {numbers[-1]} reach its scan pins, "
                    f"inverted on {', '.join(inverted) if inverted else 'none'}")
            check_partition_controls(instances, drivers, links, chains_per_partition, partition["controls"])
            stub = write_partition_stub(out_dir, partition["master"], partition_pins["pins"])

        # build the simulation
        masters = {instance["master"] for instance in instances.values()}
        known = set(level["macros"]) | ({partition["master"]} if partition else set())
        models = write_cell_models(out_dir, masters, known)
        say("compiling with Icarus")
        simulation = os.path.join(out_dir, "scan.vvp")
        bench_top = os.path.splitext(os.path.basename(bench))[0]
        sources = [bench, netlist, models] + level_models + ([stub] if stub else [])
        run([iverilog, "-g2012", "-o", simulation, "-s", bench_top] + sources,
            os.path.join(out_dir, "iverilog.log"), 600)

        # shift every chain
        say("simulating")
        plusargs = []
        for chain in chains:
            plusargs += [f"+length{chain['chain']}={chain['length']}", f"+invert{chain['chain']}={chain['inverts']}"]
        simulation_log = os.path.join(out_dir, "simulation.log")
        try:
            result = subprocess.run([vvp, "-n", simulation] + plusargs, capture_output=True, text=True,
                                    timeout=level["timeout"])
        except subprocess.TimeoutExpired:
            raise CheckFailure(f"simulation timed out after {level['timeout']} s")
        with open(simulation_log, "w") as handle:
            handle.write(result.stdout + result.stderr)
        lines = [line for line in result.stdout.splitlines() if line.strip()]
        for line in lines:
            if line.startswith("scan-shift: chain"):
                print(line, flush=True)
        verdicts = [line for line in lines if line.startswith("SCAN-SHIFT ")]
        if result.returncode != 0 or verdicts != ["SCAN-SHIFT PASS"]:
            for line in (result.stdout + result.stderr).splitlines()[-5:]:
                if not line.startswith("scan-shift: chain"):
                    print(f"  {line}", flush=True)
            raise CheckFailure(f"simulation did not pass, see {simulation_log}")
        for chain in chains:
            expected = f"scan-shift: chain {chain['chain']} length {chain['length']} inverts {chain['inverts']} ok"
            if expected not in lines:
                raise CheckFailure(f"simulation gave no result for chain {chain['chain']}, see {simulation_log}")
    except CheckFailure as failure:
        say(f"FAIL: {failure}")
        say(f"took {time.time() - started:.0f} s")
        if case:
            return judge_case(case, simulation_log_text(out_dir) + str(failure))
        return 1

    say(f"took {time.time() - started:.0f} s")
    if case:
        say("case: the bad input was not detected")
        return 1
    say("PASS")
    return 0


def simulation_log_text(out_dir):
    path = os.path.join(out_dir, "simulation.log")
    if not os.path.isfile(path):
        return ""
    with open(path) as handle:
        return handle.read()


# A bad input counts as detected only when the failure names what the case broke.
def judge_case(case, evidence):
    if case["expect"] in evidence:
        say(f"case: failure names '{case['expect']}' as expected")
        return 0
    say(f"case: the run failed, but not on '{case['expect']}'")
    return 1


if __name__ == "__main__":
    sys.exit(main())
