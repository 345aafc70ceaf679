#!/usr/bin/env python3
# Stricter antenna reading of the final layouts

import argparse
import math
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0
KIT_DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Cumulative ratio that each category of the deck is judged on
RATIO_TAGS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
              "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
CATEGORIES = (["Ant.a", "Ant.c"]
              + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
              + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"]
              + ["Ant.g", "Ant.h", "Ant.i"])

# Edits of the kit's deck, in order, each of which must change it
EDITS = [
    ("diode flag off", "s/area(d) > 0.16 ? 1 : 0/0/"),
    ("diode joined at each layer", 's/{ var =>/{ "d" => diode, var =>/'),
    ("no ratio where a diode is joined", "s/area(#{var})/area(d) > 0.16 ? 0 : &/"),
]


class AntennaError(Exception):
    pass


def say(message):
    print(f"so_antenna: {message}", flush=True)


def run_sed(expression, source, target):
    with open(target, "w") as output:
        result = subprocess.run(["sed", "-e", expression, source], stdout=output, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        raise AntennaError(f"sed '{expression}' failed: {result.stderr.strip()}")
    with open(source) as before, open(target) as after:
        old, new = before.read().splitlines(), after.read().splitlines()
    if len(old) != len(new):
        raise AntennaError(f"sed '{expression}' changed the line count of {source}")
    return [number + 1 for number, (line, edited) in enumerate(zip(old, new)) if line != edited]


# Strict copy of the kit's deck
def make_deck(kit_deck, work):
    decks = os.path.join(os.environ.get("PDK_ROOT", ""), KIT_DECKS)
    for path in (kit_deck, os.path.join(decks, "sg13g2_tech_default.json")):
        if not os.path.exists(path):
            raise AntennaError(f"{path} is missing")
    say(f"editing a copy of {kit_deck}")

    # Point the copy at the kit's folder, where the deck finds its rule values
    edits = EDITS + [("kit folder", f"s|^ *script_dir = .*|script_dir = '{decks}'|")]
    source = kit_deck
    for step, (name, expression) in enumerate(edits, 1):
        target = os.path.join(work, f"strict_{step}.drc")
        changed = run_sed(expression, source, target)
        if not changed:
            raise AntennaError(f"edit '{name}' ({expression}) did not take: {kit_deck} is not the deck that it was written for")
        say(f"edit '{name}' changed line {', '.join(str(line) for line in changed)}")
        source = target
    deck = os.path.join(work, "strict.drc")
    os.replace(source, deck)
    for step in range(1, len(edits)):
        os.remove(os.path.join(work, f"strict_{step}.drc"))
    return deck


def last_message(log, errors=False):
    try:
        with open(log, errors="replace") as output:
            lines = [line.strip() for line in output if line.strip()]
    except OSError:
        return ""
    if errors:
        lines = [line for line in lines if line.startswith("ERROR")][:1] or lines
    return lines[-1].split(" : ", 1)[-1] if lines else ""


# KLayout runs, at most jobs at a time
def run_decks(runs, deck, jobs, timeout):
    running = {}
    try:
        run_queue(runs, deck, jobs, timeout, running)
    finally:
        for run in running.values():
            run["process"].kill()
            run["process"].wait()


def run_queue(runs, deck, jobs, timeout, running):
    waiting = list(runs)
    failed = []
    last_report = time.time()
    while waiting or running:
        while waiting and len(running) < jobs:
            run = waiting.pop(0)
            for stale in (run["report"], run["log"]):
                if os.path.exists(stale):
                    os.remove(stale)

            # Give the report as an absolute path, because the deck puts a relative one
            # beside the GDS. Set one thread, because the deck otherwise takes every core.
            command = ["klayout", "-b", "-r", deck, "-rd", f"input={run['gds']}", "-rd", f"topcell={run['cell']}",
                       "-rd", f"report={run['report']}", "-rd", "threads=1"]
            run["output"] = open(run["log"], "w")
            run["process"] = subprocess.Popen(command, stdout=run["output"], stderr=subprocess.STDOUT)
            run["start"] = time.time()
            running[run["name"]] = run
            say(f"{run['name']}: klayout started on {run['gds']} ({run['cell']}), log {run['log']}")

        time.sleep(5)
        for name, run in list(running.items()):
            code = run["process"].poll()
            elapsed = time.time() - run["start"]
            if code is None and elapsed > timeout:
                run["process"].kill()
                run["process"].wait()
                code = "timeout"
            if code is None:
                continue
            run["output"].close()
            run["seconds"] = elapsed
            del running[name]
            if code == "timeout":
                failed.append(f"{name}: klayout timed out after {timeout} s, log {run['log']}")
            elif code != 0:
                failed.append(f"{name}: klayout exited with {code}: {last_message(run['log'], errors=True)} (log {run['log']})")
            else:
                say(f"{name}: klayout done in {elapsed / 60:.1f} min")

        # Report progress once a minute
        if running and time.time() - last_report >= 60:
            last_report = time.time()
            for name, run in running.items():
                say(f"{name}: {(time.time() - run['start']) / 60:.0f} min, {last_message(run['log'])}")
    if failed:
        raise AntennaError("; ".join(failed))


def parse_shape(text):
    match = re.fullmatch(r"(polygon|box): \((.*)\)", text)
    if not match:
        return None
    try:
        points = [tuple(float(number) for number in pair.split(",")) for pair in match.group(2).split(";")]
    except ValueError:
        return None
    if any(len(point) != 2 for point in points):
        return None
    xs = [x for x, y in points]
    ys = [y for x, y in points]
    return min(xs), min(ys), max(xs), max(ys)


# Markers of one report
def read_report(run):
    report = run["report"]
    if not os.path.exists(report):
        raise AntennaError(f"{run['name']}: report {report} is missing")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise AntennaError(f"{run['name']}: report {report} cannot be read: {error}")
    if root.find("categories") is None or root.find("items") is None:
        raise AntennaError(f"{run['name']}: report {report} has no categories or items")

    limits = {}
    for category in root.find("categories").findall("category"):
        name = category.findtext("name")
        match = re.search(r"[:=] *([0-9.]+)\.?$", category.findtext("description") or "")
        limits[name] = float(match.group(1).rstrip(".")) if match else None
    missing = [name for name in CATEGORIES if name not in limits]
    if missing:
        raise AntennaError(f"{run['name']}: report lacks the categories {', '.join(missing)}")
    unknown = [name for name in limits if name not in CATEGORIES]
    if unknown:
        raise AntennaError(f"{run['name']}: report has categories that the script does not know: {', '.join(unknown)}")
    for metal in METALS:
        if limits[f"Ant.b_{metal}"] != LIMIT:
            raise AntennaError(f"{run['name']}: Ant.b_{metal} states a limit of {limits[f'Ant.b_{metal}']}, not {LIMIT:.0f}")

    markers = []
    for item in root.find("items").findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in limits:
            raise AntennaError(f"{run['name']}: a marker names the unknown category {category}")
        values = [value.text or "" for value in item.find("values").findall("value")]
        box = parse_shape(values[0]) if values else None
        if box is None:
            raise AntennaError(f"{run['name']}: cannot read the shape of a {category} marker: {values[:1]}")
        tags = {}
        for value in values[1:]:
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value)
            if not match:
                raise AntennaError(f"{run['name']}: cannot read the value '{value}' of a {category} marker")
            tags[match.group(1)] = float(match.group(2))
        layer = category.split("_", 1)[1] if "_" in category else None
        ratio = tags.get(RATIO_TAGS[layer]) if layer else None
        if layer and ratio is None:
            raise AntennaError(f"{run['name']}: a {category} marker has no {RATIO_TAGS[layer]}")
        markers.append({"category": category, "cell": item.findtext("cell"), "box": box, "ratio": ratio,
                        "tags": tags, "limit": limits[category]})
    return markers


# Gates from markers
# Fingers of one gate are separate markers. They are joined where they lie
# within 2 um in one category with equal values (one net), and across
# categories where the shape is the same.
def group_gates(markers):
    parent = list(range(len(markers)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    shapes = {}
    nets = {}
    for index, marker in enumerate(markers):
        shape = (marker["cell"], marker["box"])
        if shape in shapes:
            parent[root(index)] = root(shapes[shape])
        shapes.setdefault(shape, index)
        net = nets.setdefault((marker["category"], marker["cell"], tuple(sorted(marker["tags"].items()))), [])
        for other in net:
            if near(markers[other]["box"], marker["box"]):
                parent[root(index)] = root(other)
        net.append(index)

    gates = {}
    for index, marker in enumerate(markers):
        gate = gates.setdefault(root(index), {"cell": marker["cell"], "boxes": [], "categories": {}})
        if marker["box"] not in gate["boxes"]:
            gate["boxes"].append(marker["box"])
        gate["categories"].setdefault(marker["category"], marker)
    return list(gates.values())


def near(first, second, gap=2.0):
    return (first[0] - gap <= second[2] and second[0] - gap <= first[2]
            and first[1] - gap <= second[3] and second[1] - gap <= first[3])


# Instance path of the cell under a point, from the GDS instance names
def instance_path(layout, cell_name, x, y, db):
    cell = layout.cell(cell_name)
    if cell is None:
        return "?", "?"
    point = db.DPoint(x, y)
    path = []
    master = cell.name
    while True:
        probe = db.DBox(point.x - 0.001, point.y - 0.001, point.x + 0.001, point.y + 0.001)
        named = [instance for instance in cell.each_overlapping_inst(probe.to_itype(layout.dbu)) if instance.property(1)]
        if not named:
            break
        instance = min(named, key=lambda candidate: candidate.dbbox().area())
        path.append(str(instance.property(1)))
        point = instance.dcplx_trans.inverted() * point
        cell = instance.cell
        master = cell.name
    return "/".join(path) or "(no instance)", master


# Placements of a cell in the whole layout
def placements(layout, index):
    cell = layout.cell(index)
    if cell.is_top():
        return 1
    count = 0
    for parent in cell.each_parent_inst():
        count += parent.child_inst().size() * placements(layout, parent.parent_cell_index())
    return count


def main():
    parser = argparse.ArgumentParser(description="Antenna ratios with a diode counted only where it is joined at the layer being etched")
    parser.add_argument("--lane-gds", required=True)
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--lane-cell", default="menard_lane")
    parser.add_argument("--top-cell", default="menard_top")
    parser.add_argument("--deck", default=os.path.join(os.environ.get("PDK_ROOT", ""), KIT_DECKS, "antenna.drc"),
                        help="the kit's antenna deck that the strict copy is made from")
    parser.add_argument("--work", default="build/so/antenna")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each klayout run")
    arguments = parser.parse_args()
    started = time.time()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    summary_path = os.path.join(work, "summary.txt")
    if os.path.exists(summary_path):
        os.remove(summary_path)

    try:
        import klayout.db as db
    except ImportError:
        raise AntennaError(f"{sys.executable} has no klayout module; run it with $PYTHON_EXE")
    if subprocess.run(["sh", "-c", "command -v klayout"], stdout=subprocess.DEVNULL).returncode != 0:
        raise AntennaError("klayout is not installed")

    deck = make_deck(arguments.deck, work)

    # Lane and top, side by side
    runs = []
    for name, gds, cell in (("lane", arguments.lane_gds, arguments.lane_cell), ("top", arguments.top_gds, arguments.top_cell)):
        if not os.path.exists(gds):
            raise AntennaError(f"{name}: {gds} is missing")
        runs.append({"name": name, "gds": os.path.abspath(gds), "cell": cell,
                     "report": os.path.join(work, f"{name}.lyrdb"), "log": os.path.join(work, f"{name}.log")})
    run_decks(runs, deck, max(1, min(arguments.jobs, 2)), arguments.timeout)

    # Gates of each report
    failed = []
    summary = [f"{'cell':12} {'worst ratio':>11} {'gates over the limit':>20} {'markers':>7} {'minutes':>7}  GDS"]
    for run in runs:
        markers = read_report(run)
        gates = group_gates(markers)
        say(f"{run['name']}: {len(markers)} markers in {run['report']}, {len(gates)} gates")
        layout = db.Layout()
        if gates:
            say(f"{run['name']}: reading {run['gds']} for instance names")
            layout.read(run["gds"])

        worst = None
        over = []
        for gate in sorted(gates, key=lambda gate: -max((m["ratio"] or math.inf) for m in gate["categories"].values())):
            x = (min(box[0] for box in gate["boxes"]) + max(box[2] for box in gate["boxes"])) / 2
            y = (min(box[1] for box in gate["boxes"]) + max(box[3] for box in gate["boxes"])) / 2
            path, master = instance_path(layout, gate["cell"], x, y, db)
            ordered = [name for name in CATEGORIES if name in gate["categories"]]
            first = gate["categories"][ordered[0]]
            ratios = [gate["categories"][name]["ratio"] for name in ordered if gate["categories"][name]["ratio"] is not None]
            ratio = max(ratios) if ratios else None
            over_limit = any(marker["ratio"] is None or marker["limit"] is None or marker["ratio"] > marker["limit"]
                             for marker in gate["categories"].values())
            rules = ordered[0] if len(ordered) == 1 else f"{ordered[0]} to {ordered[-1]}"
            figure = f"{ratio:.1f}" if ratio is not None else "no ratio given"
            limit = f", limit {first['limit']:g}" if first["limit"] is not None else ""
            place = gate["cell"]
            if gate["cell"] != run["cell"]:
                place += f" ({placements(layout, layout.cell(gate['cell']).cell_index())} placements, reported once)"
            say(f"{run['name']}: gate at ({x:.2f}, {y:.2f}) in {place}, {path} ({master}): "
                f"{figure}, {rules}{limit}{'' if over_limit else ', not over'}")
            if over_limit:
                over.append(figure)
            if ratio is not None and (worst is None or ratio > worst[0]):
                worst = (ratio, f"{path} at ({x:.2f}, {y:.2f})")
        if over:
            failed.append(f"{run['name']}: {len(over)} gates over the limit ({', '.join(over)})")
        worst_text = f"{worst[0]:.1f}" if worst else "none"
        summary.append(f"{run['cell']:12} {worst_text:>11} {len(over):20d} {len(markers):7d} {run['seconds'] / 60:7.1f}  {run['gds']}")
        say(f"{run['name']}: worst ratio {worst_text}{' (' + worst[1] + ')' if worst else ''}, {len(over)} gates over the limit")

    with open(summary_path, "w") as output:
        output.write("\n".join(summary) + "\n")
        output.write(f"verdict: {'FAIL' if failed else 'PASS'}\n")
    for line in summary:
        say(line)
    say(f"summary {summary_path} ({(time.time() - started) / 60:.1f} min)")
    if failed:
        raise AntennaError("; ".join(failed))


if __name__ == "__main__":
    try:
        main()
    except AntennaError as error:
        say(f"FAIL {error}")
        sys.exit(1)
    except Exception as error:
        say(f"FAIL crashed: {type(error).__name__}: {error}")
        sys.exit(1)
    print("so_antenna: PASS", flush=True)
