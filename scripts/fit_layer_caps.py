#!/usr/bin/env python3
"""Fit each routing layer's capacitance per micron to an extraction.

Reads a routed DEF and the SPEF extracted from it, and fits each net's total
capacitance to its routed length on each layer by least squares. The figures
in flow/top/libs.tcl (set_wire_parasitics) came from this script on run T16's
6_final.def and 6_final.spef, signal nets and clock nets apart.

usage: fit_layer_caps.py DEF SPEF [--clock] [--min-length UM]
"""
import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def routed_lengths(path, clock):
    """{net: {layer: um}} for the signal (or clock) nets of a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "\nNETS " not in text:
        sys.exit(f"fit_layer_caps: {path} has no UNITS or NETS section")
    dbu = int(units.group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    lengths = {}
    for statement in section.split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        if ("+ USE CLOCK" in statement) != clock:
            continue
        name = statement.split()[1]
        per_layer = {}
        for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            tokens = segment.split()
            if not tokens:
                continue
            layer = tokens[0]
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                step = (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / dbu
                per_layer[layer] = per_layer.get(layer, 0.0) + step
                previous = point
        lengths[name] = per_layer
    return lengths


def net_capacitances(path):
    """{net: farads} from the *D_NET lines of a SPEF."""
    names = {}
    caps = {}
    unit = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1e-12, "FF": 1e-15}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                _, name, total = line.split()[:3]
                caps[names.get(name, name)] = float(total)
            elif in_map and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
    if unit is None or not caps:
        sys.exit(f"fit_layer_caps: {path} has no *C_UNIT or no *D_NET")
    return {name.replace("\\", ""): value * unit for name, value in caps.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--clock", action="store_true", help="fit the clock nets instead of the signal nets")
    parser.add_argument("--min-length", type=float, default=20.0, help="shortest net fitted, in um")
    args = parser.parse_args()
    lengths = routed_lengths(args.def_file, args.clock)
    caps = net_capacitances(args.spef_file)
    rows, totals = [], []
    for name, per_layer in lengths.items():
        cap = caps.get(name.replace("\\", ""))
        if cap is None or sum(per_layer.values()) < args.min_length:
            continue
        rows.append([per_layer.get(layer, 0.0) for layer in LAYERS])
        totals.append(cap)
    if len(rows) < 10 * len(LAYERS):
        sys.exit(f"fit_layer_caps: only {len(rows)} nets matched between the DEF and the SPEF")
    lengths_um = np.array(rows)
    caps_f = np.array(totals)
    fit, *_ = np.linalg.lstsq(lengths_um, caps_f, rcond=None)
    misfit = np.median(np.abs(lengths_um @ fit - caps_f) / caps_f)
    print(f"{len(rows)} {'clock' if args.clock else 'signal'} nets of {args.min_length:g} um or more, median misfit {misfit:.0%}")
    for layer, value, column in zip(LAYERS, fit, lengths_um.T):
        print(f"{layer:10s} {value * 1e15:7.4f} fF/um over {column.sum():10.0f} um")
    mean = caps_f.sum() / lengths_um.sum()
    print(f"length-weighted mean {mean * 1e15:.4f} fF/um")


if __name__ == "__main__":
    main()
