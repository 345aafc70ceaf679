#!/usr/bin/env python3
# Hand-off views and their manifest

import argparse
import datetime
import glob
import hashlib
import json
import os
import shutil
import subprocess
import sys

CORNERS = ["slow", "typ", "fast"]


class HandoffError(Exception):
    pass


def say(message):
    print(f"handoff: {message}", flush=True)


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


# Sign-off's SPEF of one corner, or None where sign-off left none
def signoff_spef(folder, corner):
    found = sorted(glob.glob(os.path.join(folder, "parasitics", f"{corner}_*.spef")))
    if len(found) > 1:
        raise HandoffError(f"{len(found)} SPEF files for the {corner} corner in {folder}/parasitics: "
                           + " ".join(map(os.path.basename, found)))
    return found[0] if found else None


# Every view with its source: (name in the hand-off, source file, what it is)
def views(arguments, with_top_views):
    lane_signoff = os.path.join(arguments.signoff_dir, arguments.lane_config)
    top_signoff = os.path.join(arguments.signoff_dir, arguments.top_config)
    entries = [("menard_lane.lef", os.path.join(arguments.lane_views, "menard_lane.lef"), "lane abstract")]
    entries += [(f"menard_lane_{corner}.lib", os.path.join(arguments.lane_views, f"menard_lane_{corner}.lib"),
                 f"lane timing view, {corner}") for corner in CORNERS]
    entries.append(("menard_lane.gds", os.path.join(arguments.lane_dir, "6_final.gds"), "lane layout"))
    if with_top_views:
        entries.append(("menard_top.lef", os.path.join(arguments.top_views, "menard_top.lef"), "top abstract"))
        entries += [(f"menard_top_{corner}.lib", os.path.join(arguments.top_views, f"menard_top_{corner}.lib"),
                     f"top timing view, {corner}") for corner in CORNERS]
    entries.append(("menard_top.gds", os.path.join(arguments.top_dir, "6_final.gds"), "top layout, lanes merged"))
    entries.append(("menard_top.v", os.path.join(arguments.top_dir, "6_final.v"), "top netlist with scan"))

    # Parasitics: sign-off's where it wrote them, else the flow's extraction
    for level, folder, extracted in (("lane", lane_signoff, arguments.lane_views), ("top", top_signoff, arguments.top_views)):
        if level == "top" and not with_top_views:
            continue
        for corner in CORNERS:
            spef = signoff_spef(folder, corner)
            if spef:
                entries.append((f"menard_{level}_{corner}.spef", spef, f"{level} parasitics, {corner}, from sign-off"))
            else:
                entries.append((f"menard_{level}_{corner}.spef", os.path.join(extracted, f"menard_{level}_{corner}.spef"),
                                f"{level} parasitics, {corner}, extracted by the flow"))
    entries += [(os.path.basename(path), path, "constraints") for path in arguments.sdc]
    names = [name for name, _, _ in entries]
    if len(set(names)) != len(names):
        raise HandoffError(f"two views share a name: {' '.join(sorted(names))}")
    return entries


def check_inputs(entries):
    missing = [shown(path) for _, path, _ in entries if not os.path.isfile(path)]
    empty = [shown(path) for _, path, _ in entries if os.path.isfile(path) and os.path.getsize(path) == 0]
    if missing:
        raise HandoffError(f"{len(missing)} inputs missing: {' '.join(missing)}")
    if empty:
        raise HandoffError(f"{len(empty)} inputs empty: {' '.join(empty)}")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# The sign-off report of a configuration, its release run first
def report(arguments, config):
    for folder in (os.path.join(arguments.signoff_dir, "release", config), os.path.join(arguments.signoff_dir, config)):
        path = os.path.join(folder, "report.json")
        if os.path.isfile(path):
            try:
                with open(path) as text:
                    contents = json.load(text)
            except ValueError as error:
                raise HandoffError(f"cannot read {path}: {error}")
            written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
            return {"path": path, "name": contents.get("name", config), "verdict": contents.get("verdict", "unknown"),
                    "release": bool(contents.get("release")), "written": written.strftime("%Y-%m-%d %H:%M UTC"),
                    "inputs": contents.get("inputs", {})}
    raise HandoffError(f"no sign-off report of {config} under {arguments.signoff_dir}: the manifest must name the run")


def git(*command):
    try:
        result = subprocess.run(["git", *command], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise HandoffError(f"git {' '.join(command)} failed: {error}")
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(command)} failed: {result.stderr.strip()}")
    return result.stdout


def table(heading, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [heading] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def write_manifest(arguments, rows, runs, commit, changed, run_log):
    lines = [
        f".. Written by make handoff (scripts/handoff.py) on {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC.",
        "   Do not edit: make handoff writes it anew.",
        "",
        "=================",
        "Hand-off manifest",
        "=================",
        "",
        f"The hand-off views of the post-ECO assembly, the lane ``{arguments.lane_config}`` and the top",
        f"``{arguments.top_config}``, as ``make handoff`` copied them to ``{shown(arguments.out)}/``. They were",
        f"copied at commit ``{commit}``" + (f", with {changed} tracked files changed in the working tree." if changed else ".")
        + " The sizes are in bytes.",
        "",
        "Sign-off runs",
        "=============",
        "",
    ]
    lines += table(["Configuration", "Verdict", "Release run", "Report written", "Files recorded by the run"],
                   [[f"``{run['name']}``", run["verdict"], "yes" if run["release"] else "no", run["written"],
                     f"{run['matched']} of these views, all equal"] for run in runs], [22, 12, 12, 24, 30])
    if run_log:
        lines += [f"The sign-off run log begins: ``{run_log}``.", ""]
    lines += ["Views", "=====", ""]
    lines += table(["File", "Size", "SHA-256", "Contents and source"],
                   [[f"``{name}``", f"{size:,}", f"``{sha}``", f"{what} (``{source}``)"] for name, size, sha, what, source in rows],
                   [18, 10, 40, 32])
    os.makedirs(os.path.dirname(os.path.abspath(arguments.manifest)), exist_ok=True)
    with open(arguments.manifest, "w") as text:
        text.write("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description="Copy the hand-off views of the post-ECO assembly and write their manifest")
    parser.add_argument("action", choices=["check", "write"],
                        help="check: the inputs of the top's views exist; write: copy every view and write the manifest")
    parser.add_argument("--lane-dir", required=True, help="build folder of the lane, with 6_final.gds")
    parser.add_argument("--lane-views", required=True, help="folder of the lane's LEF, Liberty and extracted SPEF")
    parser.add_argument("--top-dir", required=True, help="build folder of the top, with 6_final.odb, .gds and .v")
    parser.add_argument("--top-views", required=True, help="folder of the top's LEF, Liberty and extracted SPEF")
    parser.add_argument("--signoff-dir", default="build/signoff")
    parser.add_argument("--lane-config", default="menard_lane_eco")
    parser.add_argument("--top-config", default="menard_top_eco")
    parser.add_argument("--sdc", nargs="+", required=True, help="constraint files of both levels and modes")
    parser.add_argument("--run-log", help="log of the make signoff run, whose first line is quoted")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--manifest", default="runs/handoff_manifest.rst")
    arguments = parser.parse_args()

    # Inputs of the top's views
    if arguments.action == "check":
        entries = views(arguments, with_top_views=False) + [("6_final.odb", os.path.join(arguments.top_dir, "6_final.odb"), "")]
        check_inputs(entries)
        say(f"{len(entries)} inputs present: lane views in {shown(arguments.lane_views)}, top in {shown(arguments.top_dir)}")
        return

    entries = views(arguments, with_top_views=True)
    check_inputs(entries)
    say(f"{len(entries)} views present")

    # Sign-off runs, and the views that each recorded
    hashes = {path: digest(path) for _, path, _ in entries}
    runs = []
    for config in (arguments.lane_config, arguments.top_config):
        run = report(arguments, config)
        recorded = run["inputs"]
        matched = 0
        for _, path, _ in entries:
            name = os.path.relpath(path)
            if name in recorded:
                if recorded[name] != hashes[path]:
                    raise HandoffError(f"{name} has changed since {shown(run['path'])} recorded it")
                matched += 1
        run["matched"] = matched
        runs.append(run)
        say(f"{run['name']}: {run['verdict']}{', release run' if run['release'] else ''}, report of {run['written']}, "
            f"{matched} views equal to the run's inputs")
    if not sum(run["matched"] for run in runs):
        raise HandoffError("neither sign-off run recorded any of these views, so they cannot be tied to the runs")

    # Commit, leaving the manifest itself out
    commit = git("rev-parse", "HEAD").strip()
    manifest = os.path.relpath(os.path.abspath(arguments.manifest), git("rev-parse", "--show-toplevel").strip())
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line[3:] != manifest]
    run_log = None
    if arguments.run_log and os.path.isfile(arguments.run_log):
        with open(arguments.run_log) as text:
            run_log = text.readline().strip()

    # Copy the views
    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    os.makedirs(arguments.out)
    rows = []
    for name, path, what in entries:
        target = os.path.join(arguments.out, name)
        shutil.copyfile(path, target)
        if digest(target) != hashes[path]:
            raise HandoffError(f"the copy of {shown(path)} differs from it")
        rows.append((name, os.path.getsize(target), hashes[path], what, shown(path)))
        say(f"{name:24} {os.path.getsize(target):>12,} bytes  {hashes[path][:16]}  from {shown(path)}")
    write_manifest(arguments, rows, runs, commit, len(changed), run_log)
    say(f"manifest written to {arguments.manifest}, views in {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except HandoffError as error:
        say(f"FAIL {error}")
        sys.exit(1)
    print("handoff: PASS", flush=True)
