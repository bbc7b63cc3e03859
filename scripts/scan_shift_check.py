#!/usr/bin/env python3
# Scan shift check of the placed channel

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rdata_out"}
CELL_FILES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VT_SUFFIXES = ["L", "R", "SL"]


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


def write_netlist(odb, out_dir):
    script = os.path.join(out_dir, "write_netlist.tcl")
    netlist = os.path.join(out_dir, "ssc_channel_place.v")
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


def build_graph(instances, assigns):
    loads = {}
    drivers = {}
    for name, instance in instances.items():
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


def trace_chains(instances, assigns):
    loads, drivers = build_graph(instances, assigns)
    scan_flops = {name for name, instance in instances.items() if cell_kind(instance["master"]) == "scan"}
    chains = []
    on_chain = set()
    for chain in range(CHAINS):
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


# hold each chain to the clock that the flow's scan plan gives it
def check_clock_plan(chains, config_path):
    with open(need_file(config_path)) as handle:
        match = re.search(r"^export CHANNEL_SCAN_PLAN\s*=\s*(.+)$", handle.read(), re.M)
    if not match:
        raise CheckFailure(f"no CHANNEL_SCAN_PLAN in {config_path}")
    words = match.group(1).split()
    planned = []
    for clock, count in zip(words[0::2], words[1::2]):
        planned += [clock] * int(count)
    if len(planned) != CHAINS:
        raise CheckFailure(f"the scan plan in {config_path} gives {len(planned)} chains, not {CHAINS}")
    for chain, clock in zip(chains, planned):
        if chain["clocks"] != [clock]:
            raise CheckFailure(f"chain {chain['chain']}: clocked by {', '.join(chain['clocks'])}, planned on {clock}")


# tie one pin of a chain flop for a bad-input case
def apply_case(netlist_path, case, chains):
    with open(netlist_path) as handle:
        text = handle.read()
    chain = chains[case["chain"]]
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
    edited = netlist_path.replace(".v", "_case.v")
    with open(edited, "w") as handle:
        handle.write(text)
    say(f"case: {name} pin {pin} tied to {case['value']}")
    return edited


# build cell models for every threshold voltage
def write_cell_models(out_dir, masters):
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
    undefined = sorted(masters - defined - {"fakeregfile_64x64"})
    if undefined:
        raise CheckFailure(f"no model for cells {', '.join(undefined[:5])}")
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/channel/results/asap7/ssc_channel/base/3_place.odb")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--case", help="bad-input case file (JSON) applied to the written netlist")
    args = parser.parse_args()

    os.chdir(ROOT)
    started = time.time()
    out_dir = os.path.abspath(args.out)
    if os.path.isdir(out_dir):
        shutil.rmtree(out_dir)
    os.makedirs(out_dir)

    case = None
    try:
        odb = need_file(args.odb)
        bench = need_file("tests/scan_shift/ssc_channel_scan_tb.sv")
        macro_model = need_file("sim/fakeregfile_64x64.v")
        iverilog = need_tool("iverilog")
        vvp = need_tool("vvp")
        if args.case:
            with open(need_file(args.case)) as handle:
                case = json.load(handle)
            say(f"case {args.case}: {case['description']}")

        # write and trace the netlist
        say(f"writing the netlist of {odb}")
        netlist = write_netlist(os.path.abspath(odb), out_dir)
        with open(netlist) as handle:
            instances, assigns = parse_netlist(handle.read())
        say(f"{len(instances)} instances read")
        chains = trace_chains(instances, assigns)
        if case:
            netlist = apply_case(netlist, case, chains)
            with open(netlist) as handle:
                instances, assigns = parse_netlist(handle.read())
            chains = trace_chains(instances, assigns)
        for chain in chains:
            say(f"chain {chain['chain']}: {chain['length']} flops on {', '.join(chain['clocks'])}, "
                f"inverts {chain['inverts']}")
        check_clock_plan(chains, "flow/ssc_channel/config.mk")
        with open(os.path.join(out_dir, "chains.json"), "w") as handle:
            json.dump([{key: chain[key] for key in ("chain", "length", "inverts", "clocks")} for chain in chains],
                      handle, indent=2)

        # build the simulation
        masters = {instance["master"] for instance in instances.values()}
        models = write_cell_models(out_dir, masters)
        say("compiling with Icarus")
        simulation = os.path.join(out_dir, "scan.vvp")
        run([iverilog, "-g2012", "-o", simulation, "-s", "ssc_channel_scan_tb", bench, netlist, models, macro_model],
            os.path.join(out_dir, "iverilog.log"), 600)

        # shift every chain
        say("simulating")
        plusargs = []
        for chain in chains:
            plusargs += [f"+length{chain['chain']}={chain['length']}", f"+invert{chain['chain']}={chain['inverts']}"]
        simulation_log = os.path.join(out_dir, "simulation.log")
        try:
            result = subprocess.run([vvp, "-n", simulation] + plusargs, capture_output=True, text=True, timeout=900)
        except subprocess.TimeoutExpired:
            raise CheckFailure("simulation timed out after 900 s")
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
