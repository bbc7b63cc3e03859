#!/usr/bin/env python3
# Four-state reset check of ssc_top

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_SEQ_PREFIX = "asap7sc7p5t_SEQ_RVT"


class CheckFailure(Exception):
    pass


def say(message):
    print(f"four-state: {message}", flush=True)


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
            raise CheckFailure(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log_path}")
    if result.returncode != 0:
        with open(log_path) as log:
            for line in log.read().splitlines()[-5:]:
                print(f"  {line}", flush=True)
        raise CheckFailure(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log_path}")


def copy_sources(files, source_dir, out_dir):
    copies = []
    for path in files:
        copy = os.path.join(out_dir, path)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(need_file(os.path.join(source_dir, path)), copy)
        copies.append(copy)
    return copies


def apply_case(case, out_dir):
    target = os.path.join(out_dir, case["file"])
    with open(need_file(target)) as handle:
        lines = handle.read().splitlines(keepends=True)
    hits = [index for index, line in enumerate(lines) if line.strip() == case["remove"]]
    if len(hits) != 1:
        raise CheckFailure(f"case: '{case['remove']}' found {len(hits)} times in {case['file']}")
    del lines[hits[0]]
    with open(target, "w") as handle:
        handle.writelines(lines)
    say(f"case: removed line {hits[0] + 1} of {case['file']}: {case['remove']}")


# make an LVT clock gate model from the kit's RVT one and its latch primitive
def write_clock_gate_model(out_dir):
    kit_dir = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms/asap7/verilog/stdcell")
    matches = sorted(name for name in os.listdir(kit_dir) if name.startswith(KIT_SEQ_PREFIX)) \
        if os.path.isdir(kit_dir) else []
    if not matches:
        raise CheckFailure(f"missing kit Verilog model {KIT_SEQ_PREFIX}* in {kit_dir}")
    with open(os.path.join(kit_dir, matches[0])) as handle:
        text = handle.read()
    latch = re.search(r"^primitive altos_latch \(.*?^endprimitive", text, re.S | re.M)
    gate = re.search(r"^module ICGx1_ASAP7_75t_R .*?^endmodule", text, re.S | re.M)
    if not latch or not gate:
        raise CheckFailure(f"no ICGx1_ASAP7_75t_R or altos_latch in {matches[0]}")
    model = os.path.join(out_dir, "ICGx1_ASAP7_75t_L.v")
    with open(model, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write(latch.group(0) + "\n\n")
        handle.write(gate.group(0).replace("ICGx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_L") + "\n")
    return model


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/checks/four_state")
    parser.add_argument("--case", help="bad-input case file (JSON) applied to a copy of the RTL")
    parser.add_argument("--rtl", default=".", help="folder that holds the design's files, to try an RTL change")
    args = parser.parse_args()

    args.rtl = os.path.abspath(args.rtl)
    os.chdir(ROOT)
    started = time.time()
    out_dir = os.path.abspath(args.out)
    if os.path.isdir(out_dir):
        shutil.rmtree(out_dir)
    os.makedirs(out_dir)

    case = None
    try:
        with open(need_file("designs/ssc_top.json")) as handle:
            design = json.load(handle)
        bench = need_file("tests/four_state/ssc_top_reset_tb.sv")
        macro_model = need_file("sim/fakeregfile_64x64.v")
        yosys = need_tool("yosys")
        iverilog = need_tool("iverilog")
        vvp = need_tool("vvp")
        if args.case:
            with open(need_file(args.case)) as handle:
                case = json.load(handle)
            say(f"case {args.case}: {case['description']}")

        # copy the RTL
        sources = copy_sources(design["files"], args.rtl, out_dir)
        if case:
            apply_case(case, out_dir)
        clock_gate_model = write_clock_gate_model(out_dir)

        # Elaborate with Yosys and simulate what it writes. Icarus 13 rejects variable indices into
        # the crossbars' two-dimensional packed arrays, so it can't read the RTL as written.
        say("elaborating with Yosys")
        stub = os.path.join(out_dir, "cell_stubs.v")
        with open(stub, "w") as handle:
            handle.write("(* blackbox *)\nmodule ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);\n"
                         "endmodule\n")
        elaborated = os.path.join(out_dir, "ssc_top_elaborated.v")
        script = (f"read_verilog -lib {os.path.abspath(macro_model)} {stub}; "
                  f"read_slang {' '.join(sources)} --top ssc_top; "
                  f"hierarchy -check -top ssc_top; proc; "
                  f"write_verilog -noattr {elaborated}")
        run([yosys, "-q", "-p", script], os.path.join(out_dir, "yosys.log"), 300)

        # compile and run
        say("compiling with Icarus")
        simulation = os.path.join(out_dir, "four_state.vvp")
        package = os.path.join(out_dir, "rtl/ssc_pkg.sv")
        run([iverilog, "-g2012", "-o", simulation, "-s", "ssc_top_reset_tb",
             package, elaborated, macro_model, clock_gate_model, bench],
            os.path.join(out_dir, "iverilog.log"), 300)

        say("simulating")
        simulation_log = os.path.join(out_dir, "simulation.log")
        try:
            result = subprocess.run([vvp, "-n", simulation], capture_output=True, text=True, timeout=600)
        except subprocess.TimeoutExpired:
            raise CheckFailure("simulation timed out after 600 s")
        with open(simulation_log, "w") as handle:
            handle.write(result.stdout + result.stderr)
        lines = [line for line in result.stdout.splitlines() if line.strip()]
        for line in lines:
            if line.startswith("four-state:"):
                print(line, flush=True)
        verdicts = [line for line in lines if line.startswith("FOUR-STATE ")]
        if result.returncode != 0 or verdicts != ["FOUR-STATE PASS"]:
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
        say(f"case: failure names {case['expect']} as expected")
        return 0
    say(f"case: the run failed, but not on {case['expect']}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
