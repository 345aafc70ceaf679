#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import so_verilog  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms", "ihp-sg13g2")
SRAM_LIB = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
CELL_LIB = os.path.join(PLATFORM, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
ANY_FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate|slgcp|lgcp)")


class ScanError(Exception):
    pass


def say(message):
    print(f"so_scan: {message}", flush=True)


def run(command, log, timeout, cwd=None):
    say("running " + " ".join(command[:3]) + (" ..." if len(command) > 3 else ""))
    started = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise ScanError(f"{command[0]} timed out after {timeout} s, log {log}")
        except FileNotFoundError:
            raise ScanError(f"{command[0]} is not installed")
    if result.returncode != 0:
        with open(log) as output:
            tail = output.read().splitlines()[-15:]
        raise ScanError(f"{command[0]} failed with exit code {result.returncode}, log {log}:\n  " + "\n  ".join(tail))
    say(f"{command[0]} done in {time.time() - started:.0f} s")


# Connectivity of one module
class Graph:
    def __init__(self, module, models):
        self.module = module
        self.models = models
        self.drivers = {}
        self.loads = {}
        self.cells = {}
        port_directions = so_verilog.bit_directions(module)
        for bit, direction in port_directions.items():
            if direction == "input":
                self.drivers.setdefault(bit, []).append(("port", bit, None))
            elif direction == "output":
                self.loads.setdefault(bit, []).append(("port", bit, None))
        for master, name, pins in module.instances:
            if master not in models:
                raise ScanError(f"no model for {master} (instance {name})")
            model = models[master]
            connections = {}
            for pin, connected in pins.items():
                if not connected:
                    continue
                if pin not in model.directions:
                    raise ScanError(f"{master} has no pin {pin} (instance {name})")
                for pin_bit, net in so_verilog.port_bits(model, pin, connected):
                    connections[pin_bit] = net
                    side = self.drivers if model.directions[pin] == "output" else self.loads
                    side.setdefault(net, []).append(("cell", name, pin_bit))
            self.cells[name] = (master, connections)
        for left, right in module.assigns:
            self.drivers.setdefault(left, []).append(("assign", right, None))
            self.loads.setdefault(right, []).append(("assign", left, None))

    def output_net(self, name, pin):
        return self.cells[name][1].get(pin)

    def single_driver(self, net, where):
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            described = ", ".join(f"{kind} {name}{'/' + pin if pin else ''}" for kind, name, pin in drivers)
            raise ScanError(f"{where}: net {net} has {len(drivers)} drivers ({described})")

    # Scan inputs and ports that a net reaches through buffers and assigns
    def scan_loads(self, net, scan_pins, where):
        found = []
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            self.single_driver(net, where)
            for kind, name, pin in self.loads.get(net, []):
                if kind == "port":
                    if name.startswith("scan_out"):
                        found.append(("port", name, None))
                elif kind == "assign":
                    queue.append(name)
                else:
                    master = self.cells[name][0]
                    if PASS_THROUGH.match(master):
                        queue.append(self.output_net(name, "X"))
                    elif (master, pin) in scan_pins or (master, re.sub(r"\[\d+\]$", "", pin)) in scan_pins:
                        found.append(("cell", name, pin))
        return found

    # Primary clock behind a flop's clock pin
    def clock_root(self, net):
        for _ in range(200):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            kind, name, pin = drivers[0]
            if kind == "port":
                return name
            if kind == "assign":
                net = name
                continue
            master, connections = self.cells[name]
            if not CLOCK_CELLS.match(master):
                return f"{master} {name}"
            net = connections.get("CLK", connections.get("A"))
        return None


def trace_chain(graph, chain, start, finish, lane_chains=None):
    where = f"chain {chain}"
    scan_pins = {(master, "SCD") for master in graph.models if SCAN_FLOP.match(master)}
    if lane_chains is not None:
        scan_pins.add(("menard_lane", "scan_in"))
    order = []
    lanes = []
    net = start
    while True:
        found = graph.scan_loads(net, scan_pins, where)
        if not found:
            last = order[-1] if order else start
            raise ScanError(f"{where} breaks after {last}: net {net} reaches no scan input or port")
        if len(found) > 1:
            raise ScanError(f"{where} forks at net {net} into " + ", ".join(f"{name}/{pin}" if pin else name for _, name, pin in found))
        kind, name, pin = found[0]
        if kind == "port":
            if name != finish:
                raise ScanError(f"{where} ends at port {name}, not {finish}")
            return order, lanes
        master = graph.cells[name][0]
        if master == "menard_lane":
            index = int(re.search(r"\[(\d+)\]$", pin).group(1))
            if index != chain:
                raise ScanError(f"{where} enters {name} at {pin}, not at scan_in[{chain}]")
            lanes.append(name)
            order += [f"{name}/{flop}" for flop in lane_chains[chain]]
            net = graph.output_net(name, f"scan_out[{chain}]")
        else:
            order.append(name)
            net = graph.output_net(name, "Q")
        if net is None:
            raise ScanError(f"{where} stops at {name}, whose output is open")
        if len(order) > 1_000_000:
            raise ScanError(f"{where} loops")


def check_membership(graph, chains):
    count = {}
    for order in chains.values():
        for flop in order:
            if flop in graph.cells:
                count[flop] = count.get(flop, 0) + 1
    problems = []
    flops = [name for name, (master, _) in graph.cells.items() if ANY_FLOP.match(master)]
    plain = [name for name in flops if not SCAN_FLOP.match(graph.cells[name][0])]
    if plain:
        problems.append(f"{len(plain)} flops without scan, first {plain[0]}")
    missing = [name for name in flops if name not in count]
    if missing:
        problems.append(f"{len(missing)} flops on no chain, first {missing[0]}")
    twice = [name for name, seen in count.items() if seen > 1]
    if twice:
        problems.append(f"{len(twice)} flops on more than one chain, first {twice[0]}")
    return len(flops), problems


def make_models(work, sources, timeout):
    cells = os.path.join(work, "cells.v")
    srams = os.path.join(work, "srams.v")
    for path in [CELL_LIB] + [os.path.join(SRAM_LIB, f"{sram}_typ_1p20V_25C.lib") for sram in SRAMS]:
        if not os.path.exists(path):
            raise ScanError(f"{path} is missing")
    if shutil.which("yosys") is None:
        raise ScanError("yosys is not installed")

    # Cell models from Liberty
    # Yosys skips cells described by a statetable, so the clock gate gets a
    # model of its own from the bench directory.
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {cells}"],
        os.path.join(work, "cells.log"), timeout)

    # SRAM shells
    # A shift never reads an SRAM, so the macros are empty shells.
    libs = " ".join(f"read_liberty -lib {os.path.join(SRAM_LIB, sram + '_typ_1p20V_25C.lib')};" for sram in SRAMS)
    run(["yosys", "-q", "-p", f"{libs} write_verilog -noattr -blackboxes {srams}"], os.path.join(work, "srams.log"), timeout)
    models = {}
    for path in [cells, srams, sources["clock_gate"]]:
        models.update(so_verilog.interfaces(path))
    if "sg13g2_slgcp_1" not in models:
        raise ScanError("no model of sg13g2_slgcp_1")
    return [cells, srams, sources["clock_gate"]], models


def write_netlist(database, netlist, work, timeout):
    if not os.path.exists(database):
        raise ScanError(f"{database} is missing")
    environment = dict(os.environ, SO_DB=database, SO_NETLIST=netlist)
    log = os.path.join(work, os.path.basename(netlist) + ".log")
    say(f"writing the netlist of {database}")
    with open(log, "w") as output:
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", "scripts/so_netlist.tcl"], env=environment,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise ScanError("openroad is not installed")
        except subprocess.TimeoutExpired:
            raise ScanError(f"openroad timed out after {timeout} s")
    if result.returncode != 0 or not os.path.exists(netlist):
        raise ScanError(f"openroad could not write {netlist}, log {log}")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("--lane-db", help="lane database to write the netlist from")
    parser.add_argument("--lane-netlist", help="lane netlist, in place of --lane-db")
    parser.add_argument("--top-db", help="top database to write the netlist from")
    parser.add_argument("--top-netlist", help="top netlist, in place of --top-db")
    parser.add_argument("--work", required=True, help="directory for netlists, models, build and logs")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    started = time.time()
    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)
    sources = {
        "clock_gate": "tb/scan/sg13g2_slgcp_1.v",
        "driver": "tb/scan/menard_scan_driver.sv",
        "bench": f"tb/scan/menard_{arguments.level}_scan_tb.sv",
    }
    for path in sources.values():
        if not os.path.exists(path):
            raise ScanError(f"{path} is missing")

    # Netlists
    netlists = {}
    for level in ["lane", "top"] if arguments.level == "top" else ["lane"]:
        database = getattr(arguments, f"{level}_db")
        netlist = getattr(arguments, f"{level}_netlist")
        if netlist:
            if not os.path.exists(netlist):
                raise ScanError(f"{netlist} is missing")
        elif database:
            netlist = os.path.join(work, f"menard_{level}.v")
            write_netlist(database, netlist, work, arguments.timeout)
        else:
            raise ScanError(f"give --{level}-db or --{level}-netlist")
        netlists[level] = netlist
        say(f"{level} netlist {netlist}")

    models_files, models = make_models(work, sources, arguments.timeout)

    # Trace the lane chains
    say("tracing the lane chains")
    lane_module = so_verilog.read(netlists["lane"]).get("menard_lane")
    if lane_module is None:
        raise ScanError(f"{netlists['lane']} holds no module menard_lane")
    lane = Graph(lane_module, models)
    lane_chains = {}
    for chain in range(4):
        lane_chains[chain], _ = trace_chain(lane, chain, f"scan_in[{chain}]", f"scan_out[{chain}]")
        roots = {lane.clock_root(lane.cells[flop][1].get("CLK")) for flop in lane_chains[chain]}
        say(f"lane chain {chain}: {len(lane_chains[chain])} flops, clocked from {', '.join(sorted(map(str, roots)))}")
        if roots != {"core_clk"}:
            raise ScanError(f"lane chain {chain} has flops clocked from {sorted(map(str, roots))}, not core_clk alone")
    flop_count, problems = check_membership(lane, lane_chains)
    say(f"lane: {flop_count} flops, {sum(map(len, lane_chains.values()))} on chains")
    if problems:
        raise ScanError("lane: " + "; ".join(problems))
    chains = lane_chains
    chain_count = 4

    # Trace the top chains through the lanes
    if arguments.level == "top":
        say("tracing the top chains")
        top_module = so_verilog.read(netlists["top"]).get("menard_top")
        if top_module is None:
            raise ScanError(f"{netlists['top']} holds no module menard_top")
        models["menard_lane"] = lane_module
        top = Graph(top_module, models)
        chains = {}
        for chain in range(5):
            order, lanes = trace_chain(top, chain, f"scan_in[{chain}]", f"scan_out[{chain}]", lane_chains)
            own = [flop for flop in order if not flop.startswith(tuple(f"{name}/" for name in lanes))]
            expected_lanes = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"] if chain < 4 else []
            clock = "core_clk" if chain < 4 else "hclk"
            roots = {top.clock_root(top.cells[flop][1].get("CLK")) for flop in own}
            say(f"top chain {chain}: {' '.join(lanes) or 'no lane'} and {len(own)} top flops, "
                f"{len(order)} flops in all, top flops clocked from {', '.join(sorted(map(str, roots)))}")
            if lanes != expected_lanes:
                raise ScanError(f"top chain {chain} passes {lanes or 'no lane'}, not {expected_lanes or 'no lane'}")
            if roots != {clock}:
                raise ScanError(f"top chain {chain} has flops clocked from {sorted(map(str, roots))}, not {clock} alone")
            chains[chain] = order
        flop_count, problems = check_membership(top, chains)
        say(f"top: {flop_count} top flops, {flop_count + 4 * sum(map(len, lane_chains.values()))} with the lanes")
        if problems:
            raise ScanError("top: " + "; ".join(problems))
        chain_count = 5

    # Build the bench
    if shutil.which("verilator") is None:
        raise ScanError("verilator is not installed")
    bench = f"menard_{arguments.level}_scan_tb"
    build = os.path.join(work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    files = models_files + [netlists["lane"]] + ([netlists["top"]] if arguments.level == "top" else [])
    files += [sources["driver"], sources["bench"]]
    run(["verilator", "--binary", "--timing", "-j", "4", "--top-module", bench, "--Mdir", build,
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
         "--x-initial", "unique", "-CFLAGS", "-O1"] + [os.path.abspath(path) for path in files],
        os.path.join(work, "verilator.log"), arguments.timeout)

    # Shift
    plusargs = [f"+length{chain}={len(order)}" for chain, order in chains.items()]
    simulation_log = os.path.join(work, "shift.log")
    run([os.path.join(build, "V" + bench), f"+seed={arguments.seed}", "+verilator+rand+reset+2",
         f"+verilator+seed+{arguments.seed}"] + plusargs, simulation_log, arguments.timeout)
    with open(simulation_log) as output:
        lines = output.read().splitlines()
    results = {}
    for line in lines:
        if line.startswith("SCAN "):
            print("so_scan: bench: " + line[5:], flush=True)
            match = re.match(r"SCAN chain (\d+) (ok|FAIL)", line)
            if match:
                results[int(match.group(1))] = match.group(2)
    if sorted(results) != list(range(chain_count)):
        raise ScanError(f"the bench reported chains {sorted(results)}, not 0 to {chain_count - 1}; log {simulation_log}")
    failed = [chain for chain, verdict in results.items() if verdict != "ok"]
    if failed:
        raise ScanError(f"chains {failed} did not shift intact")
    say(f"{arguments.level}: {chain_count} chains, {sum(map(len, chains.values()))} flops, every pattern came out intact "
        f"after exactly the chain length ({time.time() - started:.0f} s)")


if __name__ == "__main__":
    try:
        main()
    except (ScanError, so_verilog.NetlistError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
    except Exception as error:
        say(f"FAIL crashed: {type(error).__name__}: {error}")
        raise
    print("so_scan: PASS", flush=True)
