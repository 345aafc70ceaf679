#!/usr/bin/env python3
# Flat timing across both levels

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

SDC = {"func": "constraints/menard_top.sdc", "shift": "constraints/menard_top_shift.sdc"}
CORNERS = ["slow", "fast"]
LANE_CLASSES = ["pix_in", "pix_ready", "cfg", "ctl", "code_ready", "code_out", "sts", "scan_in", "scan_out", "lane_id"]
CHECKS = ["setup", "hold"]


class FlatError(Exception):
    pass


def say(message):
    print(f"so_flat: {message}", flush=True)


def openroad(script, environment, log, timeout):
    if shutil.which("openroad") is None:
        raise FlatError("openroad is not installed")
    try:
        with open(log, "w") as output:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script], env=dict(os.environ, **environment),
                                    stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise FlatError(f"{script} timed out after {timeout} s, log {log}")
    if result.returncode != 0:
        raise FlatError(f"{script} failed, log {log}: {tail(log)}")


def tail(log, lines=3):
    with open(log) as output:
        return " | ".join(output.read().splitlines()[-lines:])


# Netlists and parasitics of both levels
def prepare(arguments, work):
    inputs = {}
    if arguments.source == "signoff":
        for level in ("top", "lane"):
            folder = os.path.join(arguments.signoff_dir, getattr(arguments, f"{level}_config"))
            inputs[f"{level}_netlist"] = os.path.join(folder, "layout", "final.v")
            if not os.path.exists(inputs[f"{level}_netlist"]):
                raise FlatError(f"sign-off output {inputs[f'{level}_netlist']} is missing")

            # Take the one SPEF whose name holds the corner
            spefs = sorted(glob.glob(os.path.join(folder, "parasitics", "*.spef")))
            for corner in CORNERS:
                found = [path for path in spefs if corner in os.path.basename(path)]
                if len(found) != 1:
                    raise FlatError(f"{len(found)} SPEF files for the {corner} corner in {folder}/parasitics: "
                                    + (" ".join(map(os.path.basename, spefs)) or "none"))
                inputs[f"{level}_spef_{corner}"] = found[0]
        say(f"reading sign-off's netlists and extracted parasitics under {arguments.signoff_dir}")
        return inputs

    if arguments.source == "files":
        for level in ("top", "lane"):
            inputs[f"{level}_netlist"] = getattr(arguments, f"{level}_netlist")
            for corner in CORNERS:
                inputs[f"{level}_spef_{corner}"] = getattr(arguments, f"{level}_spef").replace("{corner}", corner)
        missing = [path for path in inputs.values() if not path or not os.path.exists(path)]
        if missing:
            raise FlatError("inputs missing: " + " ".join(map(str, missing)))
        return inputs

    for level in ("top", "lane"):
        database = getattr(arguments, f"{level}_db")
        if not database or not os.path.exists(database):
            raise FlatError(f"{level} database {database} is missing")
        netlist = os.path.join(work, f"menard_{level}.v")
        say(f"writing the {level} netlist from {database}")
        openroad("scripts/so_netlist.tcl", {"SO_DB": database, "SO_NETLIST": netlist}, os.path.join(work, f"netlist_{level}.log"),
                 arguments.timeout)
        inputs[f"{level}_netlist"] = netlist

        # Extract once, or estimate for a trial on a placed database
        spef = os.path.join(work, f"menard_{level}.spef")
        method = "estimate" if arguments.trial else "extract"
        environment = {"SO_DB": database, "SO_SPEF": spef, "SO_PARASITICS": method}
        if level == "top" and arguments.trial:
            environment["SO_LANE_LIB"] = arguments.lane_lib or ""
        say(f"{method.replace('ate', 'ating')} the {level} parasitics")
        openroad("scripts/so_spef.tcl", environment, os.path.join(work, f"spef_{level}.log"), arguments.timeout)
        for corner in CORNERS:
            inputs[f"{level}_spef_{corner}"] = spef
    return inputs


def session(arguments, work, inputs, corner, mode, level="flat"):
    reports = os.path.join(work, f"{mode}_{corner}" if level == "flat" else f"views_{mode}_{corner}")
    label = f"{mode} {corner}" if level == "flat" else f"views {mode} {corner}"
    os.makedirs(reports, exist_ok=True)
    environment = {
        "SO_LEVEL": level,
        "SO_CORNER": corner,
        "SO_MODE": mode,
        "SO_SDC": SDC[mode],
        "SO_TOP_NETLIST": inputs["top_netlist"],
        "SO_LANE_NETLIST": inputs["lane_netlist"],
        "SO_TOP_SPEF": inputs[f"top_spef_{corner}"],
        "SO_LANE_SPEF": inputs[f"lane_spef_{corner}"],
        "SO_LANE_VIEW": inputs[f"lane_view_{corner}"],
        "SO_TREE": "0" if arguments.trial else "1",
        "SO_REPORTS": reports,
    }
    log = os.path.join(reports, "session.log")
    started = time.time()
    if shutil.which("sta") is None:
        raise FlatError("sta is not installed")
    try:
        with open(log, "w") as output:
            result = subprocess.run(["sta", "-no_splash", "-exit", "scripts/so_flat_pins.tcl"], env=dict(os.environ, **environment),
                                    stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise FlatError(f"{label}: sta timed out after {arguments.timeout} s, log {log}")
    with open(log) as output:
        text = output.read()
    match = re.search(r"RESULT corner (\S+) mode (\S+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+) unannotated (\d+)", text)
    if result.returncode != 0 or not match:
        raise FlatError(f"{label}: sta ended without a result (exit {result.returncode}), log {log}: {tail(log)}")
    errors = [line for line in text.splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    if errors:
        raise FlatError(f"{label}: {errors[0]} (log {log})")
    warnings = len([line for line in text.splitlines() if line.startswith("Warning")])
    unannotated = [line for line in text.splitlines() if line.startswith("so_flat: unannotated driver")]
    for line in unannotated[:10]:
        print(f"so_flat: {label}: {line[len('so_flat: '):]}", flush=True)
    if len(unannotated) > 10:
        say(f"{label}: {len(unannotated) - 10} more unannotated drivers in {log}")
    figures = {
        "setup": float(match.group(3)), "setup_tns": float(match.group(4)),
        "hold": float(match.group(5)), "hold_tns": float(match.group(6)),
        "unannotated": int(match.group(7)), "warnings": warnings, "seconds": time.time() - started, "log": log,
        "pins": lane_pins(os.path.join(reports, "pins.txt"), label),
    }
    return figures


# Worst slack through each lane pin class, from one session's pins.txt
def lane_pins(path, label):
    if not os.path.exists(path):
        raise FlatError(f"{label}: the lane pin report {path} is missing")
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].startswith("PINS_BEGIN") or not lines[-1].startswith("PINS_END"):
        raise FlatError(f"{label}: the lane pin report {path} is incomplete")
    found = {}
    for line in lines[1:-1]:
        fields = line.split()
        if len(fields) != 8 or fields[0] != "PINS" or fields[1] not in LANE_CLASSES or fields[2] not in CHECKS:
            raise FlatError(f"{label}: unreadable line in {path}: {line}")
        name, check, slack = fields[1:4]
        if slack not in ("none", "tied") and not re.fullmatch(r"-?[0-9.]+", slack):
            raise FlatError(f"{label}: unreadable slack in {path}: {line}")
        found[(name, check)] = {"slack": slack if slack in ("none", "tied") else float(slack), "pins": int(fields[4]),
                                "failing": int(fields[5]), "start": fields[6], "end": fields[7]}
    missing = [f"{name} {check}" for name in LANE_CLASSES for check in CHECKS if (name, check) not in found]
    if missing:
        raise FlatError(f"{label}: the lane pin report {path} has no section for {', '.join(missing)}")
    for name in LANE_CLASSES:
        if all(found[(name, check)]["slack"] == "none" for check in CHECKS):
            raise FlatError(f"{label}: no path through the lane's {name} pins")
    return found


# Lane views of each corner, held to those that the top's sign-off read
def lane_views(arguments, inputs, corners):
    recorded = {}
    if arguments.source == "signoff":
        report = os.path.join(arguments.signoff_dir, arguments.top_config, "report.json")
        try:
            with open(report) as text:
                recorded = json.load(text).get("inputs", {})
        except (OSError, ValueError) as error:
            raise FlatError(f"cannot read the top's sign-off inputs in {report}: {error}")
    for corner in corners:
        path = arguments.lane_views.replace("{corner}", corner)
        if not os.path.exists(path):
            raise FlatError(f"lane view {path} is missing")
        inputs[f"lane_view_{corner}"] = os.path.abspath(path)
        if arguments.source != "signoff":
            continue
        with open(path, "rb") as view:
            digest = hashlib.sha256(view.read()).hexdigest()
        name = os.path.relpath(path)
        if name not in recorded:
            say(f"note: the top's sign-off did not read {name}, so the views column is a trial")
        elif recorded[name] != digest:
            raise FlatError(f"{name} has changed since the top's sign-off read it")
        else:
            say(f"timing the top on {name}, as its sign-off did")


def figure(value):
    return f"{value:.3f}" if isinstance(value, float) else value


# View-to-flat difference through each lane pin class
def view_to_flat(work, sessions, results, compared):
    heading = ["Pin class", "Mode", "Corner", "Setup flat", "Setup views", "Difference", "Hold flat", "Hold views", "Difference"]
    rows = []
    gaps = []
    worst = {}
    for name in LANE_CLASSES:
        for corner, mode in sessions:
            row = [name, mode, corner]
            for check in CHECKS:
                flat = results[(corner, mode)]["pins"][(name, check)]["slack"]
                views = compared[(corner, mode)]["pins"][(name, check)]["slack"]
                difference = ""
                if isinstance(flat, float) and isinstance(views, float):
                    difference = f"{flat - views:+.3f}"
                    if flat - views < worst.get(check, (0,))[0]:
                        worst[check] = (flat - views, name, mode, corner)
                elif flat != views:
                    gaps.append(f"{name} {check} in {mode} at {corner}: flat {figure(flat)}, views {figure(views)}")
                row += [figure(flat), figure(views), difference]
            rows.append(row)
    widths = [max(len(str(row[column])) for row in rows + [heading]) for column in range(len(heading))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(heading, widths)), rule]
    lines += [" ".join(str(text).ljust(width) for text, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    lines.append("")
    lines.append("Slack in ns, worst over the four lanes. Difference is flat minus views, so a negative value is the views' optimism.")
    for gap in gaps:
        lines.append(f"Timed at one level only: {gap}.")
    with open(os.path.join(work, "view_to_flat.rst"), "w") as table:
        table.write("\n".join(lines) + "\n")
    say("view-to-flat difference through the lane pins (ns)")
    for line in lines:
        say(line)
    for check, (difference, name, mode, corner) in sorted(worst.items()):
        say(f"views optimistic by {-difference:.3f} ns at most for {check}, through {name} in {mode} at {corner}")
    say(f"table written to {os.path.join(work, 'view_to_flat.rst')}")


def main():
    parser = argparse.ArgumentParser(description="Time both levels flat, with the lanes' own netlist and parasitics")
    parser.add_argument("--source", choices=["signoff", "odb", "files"], default="signoff")
    parser.add_argument("--signoff-dir", default="build/signoff")
    parser.add_argument("--top-config", default="menard_top", help="sign-off configuration of the top, a folder under --signoff-dir")
    parser.add_argument("--lane-config", default="menard_lane", help="sign-off configuration of the lane, a folder under --signoff-dir")
    parser.add_argument("--top-db")
    parser.add_argument("--lane-db")
    parser.add_argument("--top-netlist")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--top-spef", help="with --source files; {corner} stands for slow or fast")
    parser.add_argument("--lane-spef", help="with --source files; {corner} stands for slow or fast")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--lane-lib", help="lane timing view, for estimating the top's parasitics in a trial")
    parser.add_argument("--lane-views", default="build/menard_lane/views/menard_lane_{corner}.lib",
                        help="lane timing views that the top is timed on for the comparison; {corner} stands for slow or fast")
    parser.add_argument("--trial", action="store_true", help="placed databases: estimated parasitics, ideal clocks")
    parser.add_argument("--work", default="build/so/flat")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    if arguments.trial and arguments.source == "signoff":
        raise FlatError("a trial reads placed databases or their files, not sign-off's outputs")
    started = time.time()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    if arguments.trial:
        say("TRIAL on placed databases: parasitics estimated from placement, clocks ideal; not a sign-off figure")

    inputs = prepare(arguments, work)

    # One session a corner and mode
    sessions = [(corner, mode) for mode in arguments.modes.split(",") for corner in arguments.corners.split(",")]
    unknown = [f"{mode} {corner}" for corner, mode in sessions if mode not in SDC or corner not in CORNERS]
    if unknown:
        raise FlatError(f"unknown corner or mode: {', '.join(unknown)}")
    lane_views(arguments, inputs, sorted({corner for corner, mode in sessions}))

    # Flat sessions first, then the top on the lane views
    results = {}
    compared = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = {pool.submit(session, arguments, work, inputs, corner, mode, level): (level, corner, mode)
                   for level in ("flat", "views") for corner, mode in sessions}
        for future in concurrent.futures.as_completed(futures):
            level, corner, mode = futures[future]
            figures = future.result()
            (results if level == "flat" else compared)[(corner, mode)] = figures
            say(f"{'' if level == 'flat' else 'views '}{mode} {corner} done in {figures['seconds']:.0f} s")

    # Table
    failed = []
    say(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9} {'unannotated':>11}")
    for corner, mode in sessions:
        figures = results[(corner, mode)]
        say(f"{mode:6} {corner:6} {figures['setup']:10.3f} {figures['setup_tns']:10.3f} {figures['hold']:9.3f} "
            f"{figures['hold_tns']:9.3f} {figures['unannotated']:11d}")
        if figures["setup"] < 0:
            failed.append(f"setup {figures['setup']:.3f} ns in {mode} at {corner}")
        if figures["hold"] < 0:
            failed.append(f"hold {figures['hold']:.3f} ns in {mode} at {corner}")
        if figures["unannotated"]:
            failed.append(f"{figures['unannotated']} unannotated drivers in {mode} at {corner}")
        if compared[(corner, mode)]["unannotated"]:
            failed.append(f"{compared[(corner, mode)]['unannotated']} unannotated drivers in the top on the views in {mode} at {corner}")
    view_to_flat(work, sessions, results, compared)
    say(f"reports under {work} ({time.time() - started:.0f} s)")
    if failed:
        raise FlatError("; ".join(failed))
    return arguments.trial


if __name__ == "__main__":
    try:
        trial = main()
    except FlatError as error:
        say(f"FAIL {error}")
        sys.exit(1)
    print("so_flat: PASS" + (" (trial on placed databases, not a sign-off figure)" if trial else ""), flush=True)
