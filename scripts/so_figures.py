#!/usr/bin/env python3
# Figures that sign-off does not measure

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

LANE_UTILIZATION_PCT = 52.0
LANE_UTILIZATION_SPREAD = 1.0
CHANNEL_MAX_UM = 30.0
SRAMS = {"RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"}
SRAM_COUNT = 14
CELL_ESTIMATES = {"lane": 15000, "top": 12000, "all": 72000}
IR_LEVEL_PCT = 1.5
IR_TOTAL_PCT = 3.0


def say(message):
    print(f"so_figures: {message}", flush=True)


# FIGURE lines of one database
def read_database(path, timeout):
    if not os.path.exists(path):
        return None, f"{path} is missing"
    if shutil.which("openroad") is None:
        return None, "openroad is not installed"
    say(f"reading {path}")
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "scripts/so_figures.tcl"], env=dict(os.environ, SO_DB=path),
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"openroad timed out on {path}"
    lines = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("FIGURE ")]
    if result.returncode != 0 or ["done"] not in lines:
        return None, f"openroad could not read {path}: {(result.stdout + result.stderr).strip().splitlines()[-1:]}"
    figures = {"macros": {}, "channels": []}
    for fields in lines:
        if fields[0] == "macro":
            figures["macros"][fields[1]] = int(fields[2])
        elif fields[0] == "channel":
            figures["channels"].append((fields[1], fields[2], float(fields[3])))
        elif fields[0] != "done":
            figures[fields[0]] = float(fields[1])
    return figures, None


# Worst drop of each rail in a sign-off report
def read_ir(path):
    if not os.path.exists(path):
        return None, f"{path} is missing"
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    rails = {key[len("ir_drop_pct_"):]: value for key, value in figures.items() if key.startswith("ir_drop_pct_")}
    if "ir_drop_pct" in figures:
        rails.setdefault("worst", figures["ir_drop_pct"])
    if not rails:
        return None, f"{path} has no ir_drop_pct figure"
    return rails, None


def main():
    parser = argparse.ArgumentParser(description="Table of the figures that sign-off does not measure")
    parser.add_argument("--lane-floorplan", default="build/menard_lane/2_floorplan.odb")
    parser.add_argument("--lane-db", default="build/menard_lane/6_final.odb")
    parser.add_argument("--top-db", default="build/menard_top/6_final.odb")
    parser.add_argument("--flat", default="build/so/flat/func_slow/clock.txt", help="clock arrivals of a flat run with a tree")
    parser.add_argument("--signoff-dir", default="build/signoff")
    parser.add_argument("--top-config", default="menard_top", help="sign-off configuration of the top, a folder under --signoff-dir")
    parser.add_argument("--lane-config", default="menard_lane", help="sign-off configuration of the lane, a folder under --signoff-dir")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    rows = []
    missed = []
    unread = []

    def row(figure, value, target, verdict):
        rows.append((figure, value, target, verdict))
        if verdict == "MISSED":
            missed.append(figure)
        elif verdict == "UNREAD":
            unread.append(figure)

    # Lane utilization at the floorplan and as built
    floorplan, problem = read_database(arguments.lane_floorplan, arguments.timeout)
    if floorplan:
        value = floorplan["utilization_pct"]
        low, high = LANE_UTILIZATION_PCT - LANE_UTILIZATION_SPREAD, LANE_UTILIZATION_PCT + LANE_UTILIZATION_SPREAD
        row("lane utilization, floorplan", f"{value:.1f}%", f"{low:.0f} to {high:.0f}%", "met" if low <= value <= high else "MISSED")
    else:
        row("lane utilization, floorplan", problem, f"about {LANE_UTILIZATION_PCT:.0f}%", "UNREAD")
    lane, problem = read_database(arguments.lane_db, arguments.timeout)
    if lane:
        row(f"lane utilization, {os.path.basename(arguments.lane_db)}", f"{lane['utilization_pct']:.1f}%", "reported", "")
    else:
        row("lane utilization, built", problem, "reported", "UNREAD")

    # Channels between lanes
    top, problem = read_database(arguments.top_db, arguments.timeout)
    if top and len(top["channels"]) == 3:
        for west, east, width in top["channels"]:
            row(f"channel {west} to {east}", f"{width:.2f} um", f"0 to {CHANNEL_MAX_UM:.0f} um",
                "met" if 0 < width <= CHANNEL_MAX_UM else "MISSED")
    else:
        row("channels between lanes", problem or f"{len(top['channels'])} channels found, not 3", f"at most {CHANNEL_MAX_UM:.0f} um", "UNREAD")

    # SRAMs in all
    if top and lane:
        lanes = top["macros"].get("menard_lane", 0)
        top_srams = sum(count for name, count in top["macros"].items() if name in SRAMS)
        lane_srams = sum(count for name, count in lane["macros"].items() if name in SRAMS)
        total = top_srams + lanes * lane_srams
        row("SRAMs", f"{total} ({top_srams} + {lanes} x {lane_srams})", f"exactly {SRAM_COUNT}", "met" if total == SRAM_COUNT else "MISSED")
    else:
        row("SRAMs", "databases not read", f"exactly {SRAM_COUNT}", "UNREAD")

    # Cells per level and in all
    if top and lane:
        lanes = top["macros"].get("menard_lane", 0)
        counts = {"lane": lane["cells"], "top": top["cells"], "all": top["cells"] + lanes * lane["cells"]}
        for level, count in counts.items():
            estimate = CELL_ESTIMATES[level]
            row(f"cells, {level}", f"{count:,.0f} ({100.0 * (count - estimate) / estimate:+.0f}%)", f"about {estimate:,}", "")
    else:
        row("cells", "databases not read", "estimates", "UNREAD")

    # Skew and insertion delay of both levels together
    if os.path.exists(arguments.flat):
        with open(arguments.flat) as clock:
            latencies = [line.split() for line in clock if line.startswith("LATENCY ")]
        for _, clock, level, count, minimum, mean, maximum in latencies:
            row(f"{clock} insertion, {level}", f"{float(minimum):.3f} to {float(maximum):.3f} ns, mean {float(mean):.3f}",
                "reported", "")
            if level == "all":
                row(f"{clock} skew, both levels", f"{float(maximum) - float(minimum):.3f} ns", "reported", "")
        if not latencies:
            row("skew and insertion", f"{arguments.flat} holds no latency", "reported", "UNREAD")
    else:
        row("skew and insertion", f"no flat run with a tree ({arguments.flat})", "reported", "UNREAD")

    # IR drop of each level and of both
    drops = {}
    for level in ("lane", "top"):
        rails, problem = read_ir(os.path.join(arguments.signoff_dir, getattr(arguments, f"{level}_config"), "report.json"))
        if rails:
            drops[level] = rails
            for rail, value in sorted(rails.items()):
                row(f"IR drop, {level}, {rail}", f"{value:.2f}%", f"at most {IR_LEVEL_PCT}%", "met" if value <= IR_LEVEL_PCT else "MISSED")
        else:
            row(f"IR drop, {level}", problem, f"at most {IR_LEVEL_PCT}%", "UNREAD")
    if len(drops) == 2:
        for rail in sorted(set(drops["lane"]) & set(drops["top"])):
            value = drops["lane"][rail] + drops["top"][rail]
            row(f"IR drop, both levels, {rail}", f"{value:.2f}%", f"at most {IR_TOTAL_PCT}%", "met" if value <= IR_TOTAL_PCT else "MISSED")

    # Table
    width = max(len(figure) for figure, _, _, _ in rows)
    value_width = max(len(str(value)) for _, value, _, _ in rows)
    say(f"{'figure':{width}}  {'value':{value_width}}  {'target':18}  verdict")
    for figure, value, target, verdict in rows:
        say(f"{figure:{width}}  {str(value):{value_width}}  {target:18}  {verdict}")
    if missed or unread:
        problems = []
        if missed:
            problems.append(f"missed: {', '.join(missed)}")
        if unread:
            problems.append(f"could not read: {', '.join(unread)}")
        say("FAIL " + "; ".join(problems))
        sys.exit(1)
    print("so_figures: PASS", flush=True)


if __name__ == "__main__":
    main()
