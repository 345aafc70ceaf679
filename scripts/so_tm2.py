#!/usr/bin/env python3
# TopMetal2 wide-line spacing (TM2.bR)

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


class SpacingError(Exception):
    pass


def say(message):
    print(f"so_tm2: {message}", flush=True)


# GDS layer and datatype of a named layer in the kit's layer properties
def layer_of(properties, name):
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        if entry.findtext("name") == name:
            layer, datatype = entry.findtext("source").split("@")[0].split("/")
            return int(layer), int(datatype)
    raise SpacingError(f"{properties} has no layer {name}")


def load(arguments, db):
    layout = db.Layout()
    if arguments.gds:
        if not os.path.exists(arguments.gds):
            raise SpacingError(f"{arguments.gds} is missing")
        say(f"reading {arguments.gds}")
        layout.read(arguments.gds)
        return layout, arguments.gds

    # A DEF is read with its LEFs and the platform's layer map
    for path in [arguments.def_file, arguments.map] + arguments.lef:
        if not os.path.exists(path):
            raise SpacingError(f"{path} is missing")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = arguments.map
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config
    say(f"reading {arguments.def_file} with {len(arguments.lef)} LEF files")
    layout.read(arguments.def_file, options)
    return layout, arguments.def_file


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 lines wider than 5 um keep 5 um from a neighbour over a run of 50 um")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds", help="layout to check")
    source.add_argument("--def", dest="def_file", help="DEF to check, with --lef")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--map", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/sg13g2.map"))
    parser.add_argument("--top", help="top cell; default: the layout's only top cell")
    parser.add_argument("--properties", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--report", help="write every violation here")
    arguments = parser.parse_args()
    started = time.time()

    try:
        import klayout.db as db
    except ImportError:
        raise SpacingError(f"{sys.executable} has no klayout module; run it with $PYTHON_EXE")
    if not os.path.exists(arguments.properties):
        raise SpacingError(f"{arguments.properties} is missing")
    topmetal2 = layer_of(arguments.properties, "TopMetal2.drawing")
    inductor = layer_of(arguments.properties, "IND.drawing")
    say(f"TopMetal2 is {topmetal2[0]}/{topmetal2[1]}, inductor marker {inductor[0]}/{inductor[1]}")

    layout, name = load(arguments, db)
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            raise SpacingError(f"{name} has no cell {arguments.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise SpacingError(f"{name} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    micron = 1.0 / layout.dbu

    # Collect TopMetal2 over the whole hierarchy
    def region(layer):
        index = layout.find_layer(layer[0], layer[1])
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    lines = region(topmetal2)
    lines.merge()
    if lines.is_empty():
        raise SpacingError(f"{name} ({top.name}) has no TopMetal2 shape")
    say(f"{top.name}: {lines.count()} merged TopMetal2 polygons")

    # Keep the parts wider than 5 um, outside inductors
    half = int(round(WIDE_UM / 2 * micron))
    wide = (lines - region(inductor)).sized(-half).sized(half)
    say(f"{wide.count()} polygons with parts wider than {WIDE_UM} um")

    # Find any TopMetal2 edge within 5 um of a wide part over a run beyond 50 um
    space = int(round(SPACE_UM * micron))
    run = int(round(RUN_UM * micron)) + 1
    pairs = lines.separation_check(wide, space, False, db.Region.Euclidian, None, run, None)
    count = pairs.count()
    say(f"checked in {time.time() - started:.1f} s")

    report = open(arguments.report, "w") if arguments.report else None
    for index, pair in enumerate(pairs.each()):
        first, second = pair.first, pair.second
        run_um = min(first.length(), second.length()) / micron
        text = (f"space {pair.distance() / micron:.3f} um over {run_um:.1f} um between "
                f"({first.p1.x / micron:.2f}, {first.p1.y / micron:.2f})-({first.p2.x / micron:.2f}, {first.p2.y / micron:.2f}) and "
                f"({second.p1.x / micron:.2f}, {second.p1.y / micron:.2f})-({second.p2.x / micron:.2f}, {second.p2.y / micron:.2f})")
        if report:
            report.write(text + "\n")
        if index < 20:
            say("violation: " + text)
    if report:
        report.close()
    if count:
        raise SpacingError(f"{count} TM2.bR violations in {name}")
    say(f"no TopMetal2 edge within {SPACE_UM} um of a line wider than {WIDE_UM} um over more than {RUN_UM} um")


if __name__ == "__main__":
    try:
        main()
    except SpacingError as error:
        say(f"FAIL {error}")
        sys.exit(1)
    except Exception as error:
        say(f"FAIL crashed: {type(error).__name__}: {error}")
        sys.exit(1)
    print("so_tm2: PASS", flush=True)
