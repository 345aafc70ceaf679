#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

PDK = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
SRAM_MODELS = [
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
CELL_MODELS = ["sg13g2_stdcell/verilog/sg13g2_stdcell.v", "sg13g2_stdcell/verilog/sg13g2_udp.v"]
BENCH = "tb/fourstate/menard_fourstate_tb.sv"


def say(message):
    print(f"so_fourstate: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after both resets")
    parser.add_argument("--design", default="design.json", help="design description with the RTL file list")
    parser.add_argument("--work", default="build/so/fourstate")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    started = time.time()

    # Collect the sources
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if not os.path.exists(arguments.design):
        fail(f"{arguments.design} is missing")
    with open(arguments.design) as description:
        rtl = json.load(description)["files"]
    sources = rtl + [os.path.join(PDK, path) for path in SRAM_MODELS + CELL_MODELS] + [BENCH]
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        fail(f"missing sources: {' '.join(missing)}")
    say(f"{len(rtl)} RTL files from {arguments.design}, SRAM models with FUNCTIONAL, the kit's clock gate model")

    # Elaborate
    os.makedirs(arguments.work, exist_ok=True)
    image = os.path.join(arguments.work, "menard_fourstate.vvp")
    compile_log = os.path.join(arguments.work, "iverilog.log")
    if os.path.exists(image):
        os.remove(image)
    say("elaborating with iverilog -g2012")
    try:
        result = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "menard_fourstate_tb", "-o", image] + sources,
                                capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"iverilog timed out after {arguments.timeout} s")
    with open(compile_log, "w") as log:
        log.write(result.stdout + result.stderr)
    messages = (result.stdout + result.stderr).splitlines()

    # The kit's cell library uses ifnone on edge-sensitive paths, which Icarus
    # only skips; count those apart so that the rest stays readable.
    skipped = [line for line in messages if "ifnone with an edge-sensitive path" in line]
    others = [line for line in messages if line not in skipped]
    say(f"iverilog: {len(skipped)} ifnone timing paths of the cell library skipped, {len(others)} other messages (log {compile_log})")
    for line in others:
        print("  " + line, flush=True)
    if result.returncode != 0 or not os.path.exists(image):
        errors = [line for line in others if ": error:" in line]
        fail(f"iverilog could not elaborate menard_top: {len(errors)} errors, first: {errors[0] if errors else 'see log'}")

    # Simulate
    say("simulating")
    simulation_log = os.path.join(arguments.work, "vvp.log")
    try:
        result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"vvp timed out after {arguments.timeout} s")
    with open(simulation_log, "w") as log:
        log.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("FOURSTATE")]
    for line in lines:
        print("so_fourstate: bench: " + line[len("FOURSTATE "):], flush=True)
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}, log {simulation_log}")
    if "FOURSTATE PASS" not in lines:
        verdict = "the bench failed" if "FOURSTATE FAIL" in lines else "the bench ended without a verdict"
        unknown = [re.sub(r"^FOURSTATE unknown ", "", line) for line in lines if line.startswith("FOURSTATE unknown ")]
        fail(f"{verdict}" + (f"; unknown: {'; '.join(unknown)}" if unknown else "") + f" (log {simulation_log})")
    say(f"no control output unknown after reset ({time.time() - started:.0f} s)")
    print("so_fourstate: PASS", flush=True)


if __name__ == "__main__":
    main()
