#!/usr/bin/env python3
# Bad inputs for the sign-off scripts

import argparse
import json
import os
import re
import sys


def say(message):
    print(f"so_faults: {message}", flush=True)


def write(path, text):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as output:
        output.write(text)


# Stop one clock gate: both enables tied low
def stop_gate(arguments):
    with open(arguments.netlist) as source:
        text = source.read()
    match = re.search(r"(sg13g2_slgcp_1\s+(\S+)\s*\()(.*?)(\);)", text, re.S)
    if not match:
        sys.exit(f"so_faults: no sg13g2_slgcp_1 in {arguments.netlist}")
    pins = re.sub(r"\.(GATE|SCE)\s*\([^)]*\)", lambda pin: f".{pin.group(1)}(1'b0)", match.group(3))
    write(arguments.out, text[:match.start(3)] + pins + text[match.end(3):])
    say(f"{arguments.out}: clock gate {match.group(2)} stopped")


# Take one flop off its chain: its scan input tied low
def cut_chain(arguments):
    with open(arguments.netlist) as source:
        text = source.read()
    flops = list(re.finditer(r"sg13g2_sdf\w+\s+(\S+)\s*\((.*?)\);", text, re.S))
    if len(flops) < 100:
        sys.exit(f"so_faults: too few scan flops in {arguments.netlist}")
    flop = flops[len(flops) // 2]
    pins = re.sub(r"\.SCD\s*\([^)]*\)", ".SCD(1'b0)", flop.group(2))
    write(arguments.out, text[:flop.start(2)] + pins + text[flop.end(2):])
    say(f"{arguments.out}: {flop.group(1)} taken off its chain")


# Drop the parasitics of one loaded net
def drop_net(arguments):
    with open(arguments.spef) as source:
        text = source.read()
    for match in re.finditer(r"\*D_NET (\S+) [^\n]*\n(.*?)\*END\n", text, re.S):
        connections = re.findall(r"^\*[IP] (\S+) ([IOB])", match.group(2), re.M)
        if len(connections) >= 3 and any(direction == "I" for _, direction in connections):
            write(arguments.out, text[:match.start()] + text[match.end():])
            net = match.group(1)
            if net.startswith("*"):
                names = re.search("^" + re.escape(net) + r" (\S+)$", text, re.M)
                if not names:
                    sys.exit(f"so_faults: {net} is not in the name map of {arguments.spef}")
                net = names.group(1)
            net = net.replace("\\", "")
            write(arguments.out + ".net", net + "\n")
            say(f"{arguments.out}: parasitics of {net} removed")
            return
    sys.exit(f"so_faults: no loaded net in {arguments.spef}")


# Add a clock-path slew limit to a copy of an SDC
def limit_sdc(arguments):
    with open(arguments.sdc) as source:
        text = source.read()
    write(arguments.out, text + f"\n# Clock-path slew limit for the check's own test\nset_max_transition -clock_path {arguments.limit} [all_clocks]\n")
    say(f"{arguments.out}: clock-path slew limit {arguments.limit} ns")


# Lose the reset of one register behind a control output
def drop_reset(arguments):
    with open(arguments.design) as source:
        design = json.load(source)
    target = [path for path in design["files"] if path.endswith("/menard_drain.sv")]
    if not target:
        sys.exit("so_faults: no menard_drain.sv in the design")
    with open(target[0]) as source:
        text = source.read()
    line = "      queue_count <= '0;\n"
    if line not in text:
        sys.exit(f"so_faults: no reset of queue_count in {target[0]}")
    copy = os.path.join(os.path.dirname(arguments.out), "menard_drain.sv")
    write(copy, text.replace(line, "", 1))
    design["files"] = [copy if path == target[0] else path for path in design["files"]]
    write(arguments.out, json.dumps(design, indent=2) + "\n")
    say(f"{arguments.out}: the drain's queue count keeps no reset")


# Sign-off reports with drops beyond each level's share
def ir_reports(arguments):
    for level, drop in (("lane", 1.2), ("top", 1.9)):
        path = os.path.join(arguments.out, f"menard_{level}", "report.json")
        write(path, json.dumps({"name": f"menard_{level}", "verdict": "FAIL", "figures": {"ir_drop_pct": drop}}, indent=2) + "\n")
        say(f"{path}: ir_drop_pct {drop}")


def main():
    parser = argparse.ArgumentParser(description="Write a bad input for one of the sign-off scripts")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("stop-gate")
    command.add_argument("netlist")
    command.add_argument("out")
    command.set_defaults(run=stop_gate)
    command = commands.add_parser("cut-chain")
    command.add_argument("netlist")
    command.add_argument("out")
    command.set_defaults(run=cut_chain)
    command = commands.add_parser("drop-net")
    command.add_argument("spef")
    command.add_argument("out")
    command.set_defaults(run=drop_net)
    command = commands.add_parser("limit-sdc")
    command.add_argument("sdc")
    command.add_argument("limit")
    command.add_argument("out")
    command.set_defaults(run=limit_sdc)
    command = commands.add_parser("drop-reset")
    command.add_argument("design")
    command.add_argument("out")
    command.set_defaults(run=drop_reset)
    command = commands.add_parser("ir-reports")
    command.add_argument("out")
    command.set_defaults(run=ir_reports)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
