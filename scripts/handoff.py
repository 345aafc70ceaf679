#!/usr/bin/env python3
# Hand-off views and their manifest

import argparse
import concurrent.futures
import datetime
import glob
import hashlib
import json
import os
import re
import shutil
import struct
import subprocess
import sys

CORNERS = ["slow", "typ", "fast"]
LEVELS = ["lane", "top"]
MODES = ["func", "shift"]
TOLERANCE_NS = 0.002
SDC_WRITER = "flow/handoff/plain_sdc.tcl"
TIMING_SCRIPT = "flow/handoff/timing.tcl"

# Dates written into the GDS and SPEF copies
# The Unix epoch stands for every run, so that equal layouts give equal files.
FIXED_GDS_DATE = (1970, 1, 1, 0, 0, 0)
FIXED_SPEF_DATE = '*DATE "00:00:00 Thursday January 01, 1970"'
FIXED_DATE_TEXT = "1970-01-01 00:00:00"

# Lines of sign-off's timing session that each hand-off SDC stands for
SIGNOFF_SESSION = {
    "set ::clock_tree_built 1": "the clock tree counts as built",
    "set_propagated_clock $clock": "propagated clocks",
    "sta::set_analysis_type_cmd on_chip_variation": "on-chip variation",
    "sta::set_recovery_removal_checks_enabled 1": "recovery and removal checks",
    "sta::set_gated_clk_checks_enabled 1": "clock gating checks",
}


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


# Every copied view with its source: (name in the hand-off, source file, what it is)
def views(arguments, with_top_views):
    lane_signoff = os.path.join(arguments.signoff_dir, arguments.lane_config)
    top_signoff = os.path.join(arguments.signoff_dir, arguments.top_config)
    entries = [("menard_lane.lef", os.path.join(arguments.lane_views, "menard_lane.lef"), "lane abstract")]
    entries += [(f"menard_lane_{corner}.lib", os.path.join(arguments.lane_views, f"menard_lane_{corner}.lib"),
                 f"lane timing view, {corner}") for corner in CORNERS]
    entries.append(("menard_lane.gds", os.path.join(arguments.lane_dir, "6_final.gds"), "lane layout"))
    entries.append(("menard_lane.v", os.path.join(arguments.lane_dir, "6_final.v"), "lane netlist with scan"))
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


def read_json(path):
    try:
        with open(path) as text:
            return json.load(text)
    except (OSError, ValueError) as error:
        raise HandoffError(f"cannot read {shown(path)}: {error}")


# The sign-off report of a configuration, its release run first
def report(arguments, config):
    for folder in (os.path.join(arguments.signoff_dir, "release", config), os.path.join(arguments.signoff_dir, config)):
        path = os.path.join(folder, "report.json")
        if os.path.isfile(path):
            contents = read_json(path)
            written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
            return {"path": path, "name": contents.get("name", config), "verdict": contents.get("verdict", "unknown"),
                    "release": bool(contents.get("release")), "written": written.strftime("%Y-%m-%d %H:%M UTC"),
                    "inputs": contents.get("inputs", {})}
    raise HandoffError(f"no sign-off report of {config} under {arguments.signoff_dir}: the manifest must name the run")


# A file in the build folder as sign-off and the manifest name it, under build/
def in_build(arguments, path):
    inside = os.path.relpath(os.path.abspath(path), os.path.abspath(arguments.build))
    return shown(path) if inside.startswith("..") else os.path.join("build", inside)


def recorded_names(arguments, path):
    return {os.path.relpath(path), in_build(arguments, path)}


def git(*command):
    try:
        result = subprocess.run(["git", *command], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise HandoffError(f"git {' '.join(command)} failed: {error}")
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(command)} failed: {result.stderr.strip()}")
    return result.stdout


# GDS copy with fixed BGNLIB and BGNSTR dates
# Every other byte is copied as it is, and the copy is compared with its
# source afterwards, so that only the date fields can differ.
def copy_gds(source, target):
    with open(source, "rb") as data:
        layout = bytearray(data.read())
    dated = []
    at = 0
    while True:
        if at + 4 > len(layout):
            raise HandoffError(f"{shown(source)} ends inside a record at byte {at}")
        length, kind, datatype = struct.unpack_from(">HBB", layout, at)
        if length < 4 or at + length > len(layout):
            raise HandoffError(f"{shown(source)}: record of {length} bytes at byte {at}")
        if kind in (0x01, 0x05):
            if length != 28 or datatype != 2:
                raise HandoffError(f"{shown(source)}: date record of {length} bytes, data type {datatype}, at byte {at}")
            struct.pack_into(">12h", layout, at + 4, *FIXED_GDS_DATE, *FIXED_GDS_DATE)
            dated.append(at + 4)
        at += length
        if kind == 0x04:
            break
    if any(layout[at:]):
        raise HandoffError(f"{shown(source)} has data after ENDLIB at byte {at}")
    if not dated or layout[2] != 0x00 or layout[dated[0] - 2] != 0x01:
        raise HandoffError(f"{shown(source)} does not begin with HEADER and BGNLIB")
    with open(target, "wb") as data:
        data.write(layout)

    # Compare the copy with its source outside the date fields
    with open(source, "rb") as data:
        original = bytearray(data.read())
    with open(target, "rb") as data:
        copied = bytearray(data.read())
    if len(copied) != len(original):
        raise HandoffError(f"the copy of {shown(source)} has {len(copied)} bytes, not {len(original)}")
    for start in dated:
        original[start:start + 24] = copied[start:start + 24] = bytes(24)
    if copied != original:
        raise HandoffError(f"the copy of {shown(source)} differs outside its date records")
    return len(dated)


# XOR of a GDS copy against its source, which must find nothing
def compare_layouts(arguments, source, target):
    log = os.path.join(arguments.work, "xor", os.path.basename(target) + ".log")
    os.makedirs(os.path.dirname(log), exist_ok=True)
    command = ["strmxor", "-u", "-l", "-n", str(arguments.threads), source, target]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise HandoffError(f"{' '.join(command)} failed: {error}")
    with open(log) as text:
        found = "No differences found" in text.read()
    if result.returncode != 0 or not found:
        raise HandoffError(f"strmxor finds the copy of {shown(source)} different from it (log {shown(log)})")
    say(f"{os.path.basename(target)}: strmxor against {shown(source)} finds no differences")


# SPEF copy with a fixed *DATE line
def copy_spef(source, target):
    with open(source, "rb") as data, open(target, "wb") as copy:
        header = []
        for line in data:
            header.append(line)
            if not line.startswith(b"*") or line.startswith((b"*NAME_MAP", b"*PORTS", b"*D_NET")) or len(header) > 40:
                break
        dates = [index for index, line in enumerate(header) if line.startswith(b"*DATE ")]
        if len(dates) != 1:
            raise HandoffError(f"{shown(source)} has {len(dates)} *DATE lines in its header, not one")
        original = header[dates[0]]
        header[dates[0]] = FIXED_SPEF_DATE.encode() + (b"\r\n" if original.endswith(b"\r\n") else b"\n")
        copy.writelines(header)
        shutil.copyfileobj(data, copy, 1 << 20)
    if os.path.getsize(target) - os.path.getsize(source) != len(header[dates[0]]) - len(original):
        raise HandoffError(f"the copy of {shown(source)} differs in more than its *DATE line")


# Sign-off's timing session of one level, mode and corner, as its run folder holds it
def signoff_session(arguments, level, mode, corner):
    config = arguments.lane_config if level == "lane" else arguments.top_config
    run = os.path.join(arguments.signoff_dir, config)
    folders = sorted(glob.glob(os.path.join(run, "timing", mode, f"{corner}_*")))
    if len(folders) != 1:
        raise HandoffError(f"{len(folders)} timing folders for {mode} {corner} under {shown(run)}/timing")
    folder = folders[0]
    script = os.path.join(folder, "sta.tcl")
    facts = os.path.join(folder, "sta.tsv")
    for path in (script, facts):
        if not os.path.isfile(path):
            raise HandoffError(f"sign-off left no {shown(path)}")
    with open(script) as text:
        session = text.read()

    def setting(name):
        match = re.search(rf"^set ::so::{name} (.*)$", session, re.M)
        if not match:
            raise HandoffError(f"no ::so::{name} in {shown(script)}")
        value = match.group(1).strip()
        return re.findall(r'"([^"]*)"', value) if value.startswith("[list") else value.strip('"')

    for line, meaning in SIGNOFF_SESSION.items():
        if line not in session:
            raise HandoffError(f"{shown(script)} no longer holds '{line}' ({meaning}), which the hand-off SDC stands for")
    root = setting("root")
    constraints = [os.path.relpath(path, root) for path in setting("sdc")]
    if len(constraints) != 1 or constraints[0].startswith(".."):
        raise HandoffError(f"{shown(script)} reads {setting('sdc')}, not one file of the project")
    names = setting("vars")
    if len(names) % 2:
        raise HandoffError(f"cannot read ::so::vars in {shown(script)}")
    references = {}
    with open(facts) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "nearest":
                if len(fields) != 2 or "," not in fields[1]:
                    raise HandoffError(f"cannot read '{line.strip()}' in {shown(facts)}")
                clock, pin = fields[1].split(",", 1)
                references[clock] = pin
    figures = read_json(os.path.join(run, "report.json")).get("figures", {})
    slacks = {}
    for check in ("setup", "hold"):
        key = f"{check}_slack_{mode}_{os.path.basename(folder)}_ns"
        if not isinstance(figures.get(key), (int, float)):
            raise HandoffError(f"no figure {key} in {shown(os.path.join(run, 'report.json'))}")
        slacks[check] = float(figures[key])
    return {"level": level, "mode": mode, "corner": corner, "config": config, "folder": folder,
            "libraries": setting("libs"), "spef": setting("spef"), "sdc_library": setting("helper"),
            "constraints": constraints[0], "settings": dict(zip(names[0::2], names[1::2])),
            "references": references, "signoff": slacks}


# The Liberty files of a session, as sign-off read them
# The lane's view is taken from the hand-off. Sign-off repairs some kit
# files into its own folder, and each such copy must equal the kit's file.
def liberty(arguments, session):
    found = []
    for path in session["libraries"]:
        name = os.path.basename(path)
        if re.fullmatch(r"menard_lane_(slow|typ|fast)\.lib", name):
            found.append(os.path.join(arguments.out, name))
            continue
        marker = f"/signoff/{session['config']}/liberty/"
        if marker in path:
            copy = os.path.join(arguments.signoff_dir, session["config"], "liberty", path.split(marker, 1)[1])
            kit = glob.glob(os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref", "*", "lib", name))
            if not os.path.isfile(copy) or len(kit) != 1 or digest(copy) != digest(kit[0]):
                raise HandoffError(f"sign-off's copy {shown(copy)} has no equal file in $PDK_ROOT")
            found.append(kit[0])
            continue
        if not os.path.isfile(path):
            raise HandoffError(f"sign-off read {path}, which is missing here")
        found.append(path)
    return found


def sessions(arguments):
    found = []
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                found.append(signoff_session(arguments, level, mode, corner))
    return found


# Plain SDC of a session, evaluated from the constraints as sign-off read them
def write_sdc(arguments, session, recorded):
    if session["constraints"] not in recorded:
        raise HandoffError(f"sign-off recorded no hash of {session['constraints']}")
    if digest(session["constraints"]) != recorded[session["constraints"]]:
        raise HandoffError(f"{session['constraints']} has changed since sign-off read it")
    name = f"menard_{session['level']}_{session['mode']}_{session['corner']}.sdc"
    target = os.path.join(arguments.out, name)
    mode = "functional mode" if session["mode"] == "func" else "scan shift"
    title = f"Menard-CMP {session['level']}, {mode}, {session['corner']} corner"
    settings = " ".join(f"{key} {value}" for key, value in session["settings"].items())
    references = " ".join(f"{{{clock}}} {{{pin}}}" for clock, pin in sorted(session["references"].items()))
    command = ["tclsh", SDC_WRITER, session["constraints"], target, title, settings, references, session["sdc_library"]]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise HandoffError(f"{SDC_WRITER} on {session['constraints']} failed: {error}")
    if result.returncode != 0 or not os.path.isfile(target):
        raise HandoffError(f"{SDC_WRITER} on {session['constraints']} failed:\n{result.stdout}{result.stderr}")
    with open(target) as text:
        written = text.read()
    for pattern in (r"^\s*source\s", r"^[^#\n]*mean_(clock_)?arrival", r"^[^#\n]*::env", r"^[^#\n]*\{\*\}", r"^\s*(if|foreach)\s"):
        found = re.search(pattern, written, re.M)
        if found:
            raise HandoffError(f"{shown(target)} still holds '{found.group(0).strip()}'")
    return name


# Plain OpenSTA on the hand-off's netlist, Liberty, SPEF and SDC of one session
def time_session(arguments, session, sdc):
    level, mode, corner = session["level"], session["mode"], session["corner"]
    label = f"{level} {mode} {corner}"
    spef = os.path.join(arguments.out, f"menard_{level}_{corner}.spef")
    if os.path.basename(session["spef"]) != os.path.basename(arguments.spef_sources[(level, corner)]):
        raise HandoffError(f"{label}: sign-off timed {session['spef']}, the hand-off holds a copy of "
                           f"{shown(arguments.spef_sources[(level, corner)])}")
    environment = dict(os.environ, HANDOFF_LIBERTY=" ".join(liberty(arguments, session)),
                       HANDOFF_NETLIST=os.path.join(arguments.out, f"menard_{level}.v"), HANDOFF_DESIGN=f"menard_{level}",
                       HANDOFF_SDC=sdc, HANDOFF_SPEF=spef)
    log = os.path.join(arguments.work, "timing", f"{level}_{mode}_{corner}.log")
    os.makedirs(os.path.dirname(log), exist_ok=True)
    command = [arguments.sta, "-no_init", "-no_splash", "-exit", TIMING_SCRIPT]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise HandoffError(f"{label}: {' '.join(command)} failed: {error}")
    with open(log) as text:
        lines = text.read().splitlines()
    errors = [line for line in lines if line.startswith("Error")]
    if result.returncode != 0 or errors:
        raise HandoffError(f"{label}: OpenSTA stopped with {result.returncode}: {(errors or lines[-1:] or ['no output'])[0]} (log {shown(log)})")
    plain = {}
    for check in ("setup", "hold"):
        values = [line.split()[2] for line in lines if line.startswith(f"handoff-timing {check} ")]
        if len(values) != 1 or not re.fullmatch(r"-?[0-9]+\.[0-9]+", values[0]):
            raise HandoffError(f"{label}: cannot read the worst {check} slack in {shown(log)}")
        plain[check] = float(values[0])
    return {"plain": plain, "log": log}


# Compare every session with sign-off, four at a time
def check_timing(arguments, runs):
    def one(entry):
        session, sdc = entry
        result = time_session(arguments, session, sdc)
        rows = []
        for check in ("setup", "hold"):
            difference = result["plain"][check] - session["signoff"][check]
            rows.append({"level": session["level"], "mode": session["mode"], "corner": session["corner"], "check": check,
                         "signoff": session["signoff"][check], "plain": result["plain"][check], "difference": difference,
                         "pass": abs(difference) <= TOLERANCE_NS + 1e-9})
        marks = ", ".join(f"{row['check']} {row['plain']:+.6f} against {row['signoff']:+.6f} ns"
                          + ("" if row["pass"] else " OFF") for row in rows)
        say(f"timing {session['level']} {session['mode']} {session['corner']}: {marks}")
        return rows

    rows = []
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        for future in [pool.submit(one, entry) for entry in runs]:
            try:
                rows += future.result()
            except HandoffError as error:
                failures.append(str(error))
    if failures:
        raise HandoffError("plain timing of the hand-off could not run: " + "; ".join(failures))
    missed = [row for row in rows if not row["pass"]]
    if missed:
        raise HandoffError(f"{len(missed)} slacks differ from sign-off by over {TOLERANCE_NS * 1000:.0f} ps: "
                           + "; ".join(f"{row['level']} {row['mode']} {row['corner']} {row['check']} "
                                       f"{row['plain']:+.6f} against {row['signoff']:+.6f} ns" for row in missed))
    return rows


def kit_name(path):
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        root = os.environ.get(variable)
        if root and path.startswith(root.rstrip("/") + "/"):
            return f"${variable}{path[len(root.rstrip('/')):]}"
    return path


def revision(path):
    with open(path, errors="replace") as text:
        for number, line in enumerate(text):
            match = re.search(r"revision\s*:\s*\"\$Revision:\s*(\S+)\s*\$\"", line)
            if match:
                return f" (revision {match.group(1)})"
            if number > 60:
                break
    return ""


def table(heading, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [heading] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def simple_table(heading, rows):
    widths = [max(len(str(row[column])) for row in [heading] + rows) for column in range(len(heading))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(heading, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def write_manifest(arguments, rows, runs, commit, changed, run_log, timing, libraries):
    lines = [
        f".. Written by make handoff (scripts/handoff.py) on {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC.",
        "   Do not edit: make handoff writes it anew.",
        "",
        "=================",
        "Hand-off manifest",
        "=================",
        "",
        f"The hand-off views of the post-ECO assembly, the lane ``{arguments.lane_config}`` and the top",
        f"``{arguments.top_config}``, as ``make handoff`` wrote them to ``{in_build(arguments, arguments.out)}/``. They were",
        f"written at commit ``{commit}``" + (f", with {changed} tracked files changed in the working tree." if changed else ".")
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
    lines += [
        "Views",
        "=====",
        "",
        f"The GDS and SPEF files are copies whose dates are set to {FIXED_DATE_TEXT} UTC (the BGNLIB and",
        "BGNSTR records of the GDS, the ``*DATE`` line of the SPEF), so that equal layouts give equal files.",
        "Every other byte is that of the source, which ``make handoff`` compares after each copy, and",
        "``strmxor`` finds no difference between each GDS copy and its source. The other views are copied",
        "unchanged. Each SDC file is one mode at one corner, written from the file in ``constraints/`` that",
        "sign-off read for it, which equals the one that its run recorded. It reads no other file, and its",
        "port budgets count from the register that sign-off found nearest the mean clock arrival at that",
        "corner.",
        "",
    ]
    lines += table(["File", "Size", "SHA-256", "Contents and source"],
                   [[f"``{name}``", f"{size:,}", f"``{sha}``", f"{what} (``{source}``)"] for name, size, sha, what, source in rows],
                   [18, 10, 40, 32])
    lines += [
        "Timing of the views",
        "===================",
        "",
        "``make handoff`` timed each level, mode and corner in a plain OpenSTA session (``sta``, with",
        "``flow/handoff/timing.tcl``) that read only the hand-off's netlist, SPEF and SDC, the lane's",
        "Liberty for the top, and the kit's Liberty that sign-off read. The worst setup and hold slacks",
        f"must lie within {TOLERANCE_NS * 1000:.0f} ps of sign-off's figures, which come from the same parasitics",
        f"(``{in_build(arguments, os.path.join(arguments.signoff_dir, arguments.lane_config, 'report.json'))}`` and",
        f"``{in_build(arguments, os.path.join(arguments.signoff_dir, arguments.top_config, 'report.json'))}``). Recovery and removal",
        "checks count as setup and hold, as in sign-off. Every slack below is within that limit.",
        "",
    ]
    lines += simple_table(["Level", "Mode", "Corner", "Check", "Sign-off (ns)", "Plain STA (ns)", "Difference (ps)"],
                          [[row["level"], row["mode"], row["corner"], row["check"], f"{row['signoff']:+.6f}",
                            f"{row['plain']:+.6f}", f"{row['difference'] * 1000:+.3f}"] for row in timing])
    lines += ["The kit's Liberty read with them, the files that sign-off read:", ""]
    lines += [f"* ``{kit_name(path)}``{revision(path)}" for path in libraries]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.manifest)), exist_ok=True)
    with open(arguments.manifest, "w") as text:
        text.write("\n".join(lines).rstrip() + "\n")


def arguments_parser():
    parser = argparse.ArgumentParser(description="Write the hand-off views of the post-ECO assembly, time them and write their manifest")
    parser.add_argument("action", choices=["check", "write", "fault"],
                        help="check: the inputs of the top's views exist; write: copy every view, write the SDC, "
                             "time the views and write the manifest; fault: the timing check on a bad SDC, which it must fail")
    parser.add_argument("--lane-dir", required=True, help="build folder of the lane, with 6_final.gds and 6_final.v")
    parser.add_argument("--lane-views", required=True, help="folder of the lane's LEF, Liberty and extracted SPEF")
    parser.add_argument("--top-dir", required=True, help="build folder of the top, with 6_final.odb, .gds and .v")
    parser.add_argument("--top-views", required=True, help="folder of the top's LEF, Liberty and extracted SPEF")
    parser.add_argument("--build", default="build", help="build folder, which sign-off names build/")
    parser.add_argument("--signoff-dir", default="build/signoff")
    parser.add_argument("--lane-config", default="menard_lane_eco")
    parser.add_argument("--top-config", default="menard_top_eco")
    parser.add_argument("--run-log", help="log of the make signoff run, whose first line is quoted")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--work", default="build/handoff_views", help="folder for the timing logs")
    parser.add_argument("--manifest", default="runs/handoff_manifest.rst")
    parser.add_argument("--sta", default="sta", help="OpenSTA command")
    parser.add_argument("--threads", type=int, default=4, help="timing sessions at a time")
    return parser


def main():
    arguments = arguments_parser().parse_args()

    # Inputs of the top's views
    if arguments.action == "check":
        entries = views(arguments, with_top_views=False) + [("6_final.odb", os.path.join(arguments.top_dir, "6_final.odb"), "")]
        check_inputs(entries)
        say(f"{len(entries)} inputs present: lane views in {shown(arguments.lane_views)}, top in {shown(arguments.top_dir)}")
        return

    entries = views(arguments, with_top_views=True)
    arguments.spef_sources = {(name.split("_")[1], name.split("_")[2][:-5]): path
                              for name, path, _ in entries if name.endswith(".spef")}

    # Timing check on an SDC with a larger setup uncertainty
    # The hand-off's own lane SDC of func at slow gets 10 ps more on its first
    # set_clock_uncertainty -setup, so the worst setup slack falls by 10 ps.
    if arguments.action == "fault":
        session = signoff_session(arguments, "lane", "func", "slow")
        good = os.path.join(arguments.out, "menard_lane_func_slow.sdc")
        if not os.path.isfile(good):
            raise HandoffError(f"no {shown(good)}: run make handoff first")
        with open(good) as text:
            constraints = text.read()
        bad, count = re.subn(r"^(set_clock_uncertainty -setup )([0-9.]+)",
                             lambda match: f"{match.group(1)}{float(match.group(2)) + 0.010:.3f}", constraints, count=1, flags=re.M)
        if count != 1:
            raise HandoffError(f"no set_clock_uncertainty -setup in {shown(good)}")
        faulty = os.path.join(arguments.work, "fault", "menard_lane_func_slow.sdc")
        os.makedirs(os.path.dirname(faulty), exist_ok=True)
        with open(faulty, "w") as text:
            text.write(bad)
        say(f"fault: {shown(faulty)} has setup uncertainty 10 ps above {shown(good)}")
        try:
            check_timing(arguments, [(session, faulty)])
        except HandoffError as error:
            say(f"fault caught: {error}")
            return
        raise HandoffError("the timing check passed an SDC with a changed clock uncertainty")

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
            for name in recorded_names(arguments, path) & set(recorded):
                if recorded[name] != hashes[path]:
                    raise HandoffError(f"{name} has changed since {shown(run['path'])} recorded it")
                matched += 1
        run["matched"] = matched
        runs.append(run)
        say(f"{run['name']}: {run['verdict']}{', release run' if run['release'] else ''}, report of {run['written']}, "
            f"{matched} views equal to the run's inputs")
    if not sum(run["matched"] for run in runs):
        raise HandoffError("neither sign-off run recorded any of these views, so they cannot be tied to the runs")

    # Sign-off's timing sessions, read before anything is written
    timed = sessions(arguments)
    say(f"{len(timed)} sign-off timing sessions read from {shown(arguments.signoff_dir)}")

    # Commit, leaving the manifest itself out
    commit = git("rev-parse", "HEAD").strip()
    manifest = os.path.relpath(os.path.abspath(arguments.manifest), git("rev-parse", "--show-toplevel").strip())
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line[3:] != manifest]
    run_log = None
    if arguments.run_log and os.path.isfile(arguments.run_log):
        with open(arguments.run_log) as text:
            run_log = text.readline().strip()

    # Copy the views, with fixed dates in the GDS and SPEF
    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    os.makedirs(arguments.out)
    rows = []
    for name, path, what in entries:
        target = os.path.join(arguments.out, name)
        if name.endswith(".gds"):
            records = copy_gds(path, target)
            compare_layouts(arguments, path, target)
            what += f", {records} dates set to {FIXED_DATE_TEXT}"
        elif name.endswith(".spef"):
            copy_spef(path, target)
            what += f", date set to {FIXED_DATE_TEXT}"
        else:
            shutil.copyfile(path, target)
            if digest(target) != hashes[path]:
                raise HandoffError(f"the copy of {shown(path)} differs from it")
        sha = digest(target)
        rows.append((name, os.path.getsize(target), sha, what, in_build(arguments, path)))
        say(f"{name:26} {os.path.getsize(target):>12,} bytes  {sha[:16]}  from {shown(path)}")

    # Write the SDC of every level, mode and corner
    recorded = {}
    for run in runs:
        recorded.update(run["inputs"])
    checks = []
    for session in timed:
        name = write_sdc(arguments, session, recorded)
        target = os.path.join(arguments.out, name)
        checks.append((session, target))
        rows.append((name, os.path.getsize(target), digest(target),
                     f"{session['level']} constraints, {session['mode']}, {session['corner']}", session["constraints"]))
        say(f"{name:26} {os.path.getsize(target):>12,} bytes  from {session['constraints']}, "
            f"reference pins {', '.join(sorted(session['references'].values())) or 'none'}")

    # Time the views and write the manifest
    say(f"timing {len(checks)} sessions with {arguments.sta}, {arguments.threads} at a time, logs in {shown(arguments.work)}/timing")
    timing = check_timing(arguments, checks)
    libraries = sorted({path for session, _ in checks for path in liberty(arguments, session)
                        if not path.startswith(os.path.abspath(arguments.out)) and not path.startswith(arguments.out)})
    write_manifest(arguments, rows, runs, commit, len(changed), run_log, timing, libraries)
    say(f"manifest written to {arguments.manifest}, views in {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except HandoffError as error:
        say(f"FAIL {error}")
        sys.exit(1)
    print("handoff: PASS", flush=True)
