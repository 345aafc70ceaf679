#!/usr/bin/env python3
# Small antenna layouts for the stricter antenna reading

import argparse

import klayout.db as db

# GDS layers of the kit's antenna deck
LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
          "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0)}

# One gate of 0.13 x 1.0 um joined through Metal1 and Metal2 to a Metal3
# line of 100 x 0.4 um, a cumulative ratio of about 315 from Metal3 up
GATE = [
    ("Activ", (0.0, 0.0, 2.0, 1.0)),
    ("GatPoly", (0.9, -0.5, 1.03, 1.5)),
    ("GatPoly", (0.7, 1.5, 1.2, 2.0)),
    ("Cont", (0.88, 1.68, 1.04, 1.84)),
    ("Metal1", (0.7, 1.5, 1.3, 2.3)),
    ("Via1", (0.9, 1.9, 1.09, 2.09)),
    ("Metal2", (0.7, 1.7, 1.4, 2.4)),
    ("Via2", (0.9, 1.9, 1.09, 2.09)),
    ("Metal3", (0.7, 1.7, 100.7, 2.1)),
]

# A diode of 1 um2 beside it
DIODE = [
    ("Activ", (5.0, 5.0, 6.0, 6.0)),
    ("Cont", (5.42, 5.42, 5.58, 5.58)),
    ("Metal1", (5.2, 5.2, 5.8, 5.8)),
]

# The diode joined at Metal1, so that it counts from the first layer
JOIN_LOW = [
    ("Metal1", (1.0, 2.0, 5.5, 2.3)),
    ("Metal1", (5.2, 2.0, 5.5, 5.5)),
]

# The diode joined only through Metal4, so that Metal3 is etched without it
JOIN_HIGH = [
    ("Via1", (5.4, 5.4, 5.59, 5.59)),
    ("Metal2", (5.2, 5.2, 5.8, 5.8)),
    ("Via2", (5.4, 5.4, 5.59, 5.59)),
    ("Metal3", (5.2, 5.2, 5.8, 5.8)),
    ("Via3", (5.4, 5.4, 5.59, 5.59)),
    ("Metal4", (5.2, 1.6, 5.8, 5.8)),
    ("Via3", (5.4, 1.8, 5.59, 1.99)),
]


def main():
    parser = argparse.ArgumentParser(description="Write a one-gate sample with its diode joined late or early")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", default="antenna_sample")
    parser.add_argument("--clean", action="store_true", help="join the diode at Metal1")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(arguments.cell)
    shapes = GATE + DIODE + (JOIN_LOW if arguments.clean else JOIN_HIGH)
    for name, (x0, y0, x1, y1) in shapes:
        top.shapes(layout.layer(*LAYERS[name])).insert(db.DBox(x0, y0, x1, y1))
    layout.write(arguments.out)
    joined = "Metal1" if arguments.clean else "Metal4 only"
    print(f"so_antenna_sample: wrote {arguments.out}, one gate with its diode joined at {joined}")


if __name__ == "__main__":
    main()
