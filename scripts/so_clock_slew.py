#!/usr/bin/env python3
# Clock tree slew against the constraints' clock-path limit

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

SDC = {
    "lane": {"func": "constraints/menard_lane.sdc", "shift": "constraints/menard_lane_shift.sdc"},
    "top": {"func": "constraints/menard_top.sdc", "shift": "constraints/menard_top_shift.sdc"},
}


class SlewError(Exception):
    pass


def say(message):
    print(f"so_clock_slew: {message}", flush=True)


# Clock-path slew limits of one SDC, as {clock or "*": ns}
def read_limits(path):
    if not os.path.exists(path):
        raise SlewError(f"{path} is missing")
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    limits = {}
    for line in text.splitlines():
        code = line.split("#", 1)[0]
        if "set_max_transition" not in code or "-clock_path" not in code:
            continue
        value = re.search(r"set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)", code)
        if re.search(r"\[all_clocks\]", code):
            clocks = ["*"]
        else:
            found = re.search(r"\[get_clocks\s+(?:\{([^}]*)\}|(\S+?))\]", code)
            clocks = (found.group(1) or found.group(2)).split() if found else []
        if not value or not clocks:
            raise SlewError(f"{path}: cannot read '{line.strip()}'")
        for clock in clocks:
            limits[clock] = float(value.group(1))
    return limits


def main():
    parser = argparse.ArgumentParser(description="Slew at every clock tree pin, at each corner and mode")
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("--db", required=True, help="database with a built clock tree")
    parser.add_argument("--spef", help="parasitics; {corner} stands for the corner")
    parser.add_argument("--macro-lib", help="lane timing view for the top; {corner} stands for the corner")
    parser.add_argument("--sdc", action="append", help="MODE=FILE, in place of the level's own")
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--work", default="build/so/clock_slew")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    started = time.time()

    if not os.path.exists(arguments.db):
        raise SlewError(f"{arguments.db} is missing")
    if shutil.which("openroad") is None:
        raise SlewError("openroad is not installed")
    if arguments.level == "top" and not arguments.macro_lib:
        raise SlewError("the top needs the lane's timing views (--macro-lib)")
    for corner in arguments.corners.split(","):
        for pattern in (arguments.macro_lib, arguments.spef):
            if pattern and not os.path.exists(pattern.replace("{corner}", corner)):
                raise SlewError(f"{pattern.replace('{corner}', corner)} is missing")
    modes = dict(SDC[arguments.level])
    for entry in arguments.sdc or []:
        mode, path = entry.split("=", 1)
        modes[mode] = path

    # Limits of each mode
    limits = {mode: read_limits(path) for mode, path in modes.items()}
    for mode, found in limits.items():
        say(f"{mode}: " + (", ".join(f"{clock} {value} ns" for clock, value in found.items()) if found
                           else f"{modes[mode]} sets no clock-path slew limit"))

    # One session a corner and mode
    results = []
    sessions = [(corner, mode) for mode in modes for corner in arguments.corners.split(",")]
    if not any(limits.values()):
        sessions = sessions[:1]
    for corner, mode in sessions:
        reports = os.path.abspath(os.path.join(arguments.work, f"{mode}_{corner}"))
        os.makedirs(reports, exist_ok=True)
        environment = dict(os.environ, SO_DB=arguments.db, SO_CORNER=corner, SO_MODE=mode, SO_SDC=modes[mode],
                           SO_LIMITS=" ".join(f"{clock} {value}" for clock, value in limits[mode].items()),
                           SO_REPORTS=reports,
                           SO_SPEF=(arguments.spef or "").replace("{corner}", corner),
                           SO_MACRO_LIB=(arguments.macro_lib or "").replace("{corner}", corner))
        log = os.path.join(reports, "session.log")
        say(f"{mode} {corner}: reading {arguments.db}")
        try:
            with open(log, "w") as output:
                result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", "scripts/so_clock_slew.tcl"],
                                        env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise SlewError(f"{mode} {corner}: openroad timed out after {arguments.timeout} s")
        with open(log) as output:
            lines = [line for line in output.read().splitlines() if line.startswith("so_clock_slew:")]
        for line in lines:
            print(line, flush=True)
        if result.returncode == 3:
            raise SlewError(f"no clock tree in {arguments.db}")
        verdict = [line for line in lines if " RESULT " in line]
        if result.returncode != 0 or not verdict:
            raise SlewError(f"{mode} {corner}: the session ended without a result (exit {result.returncode}), log {log}")
        results.append((corner, mode, verdict[0]))

    if not any(limits.values()):
        say(f"N/A: the tree is built, but no SDC of the {arguments.level} sets set_max_transition -clock_path, "
            f"so there is no limit to hold it to ({time.time() - started:.0f} s)")
        return
    over = [(corner, mode, line) for corner, mode, line in results if not re.search(r" over 0 ", line)]
    say(f"{len(results)} sessions in {time.time() - started:.0f} s")
    if over:
        counts = [(corner, mode, re.search(r" over (\d+) ", line).group(1)) for corner, mode, line in over]
        raise SlewError("; ".join(f"{mode} {corner}: {count} pins over the limit" for corner, mode, count in counts))
    print("so_clock_slew: PASS", flush=True)


if __name__ == "__main__":
    try:
        main()
    except SlewError as error:
        say(f"FAIL {error}")
        sys.exit(1)
