#!/usr/bin/env python3
# Small TopMetal2 layouts for the TM2.bR check

import argparse

import klayout.db as db

# Pairs of lines as (x0, y0, x1, y1) in um; only the first pair's space
# depends on the variant
PAIRS = [
    ("wide strap and a line 4 um away over 100 um", (0, 0, 10, 200), (14, 20, 17, 120)),
    ("wide strap and a line 6 um away over 100 um", (100, 0, 110, 200), (116, 20, 119, 120)),
    ("wide strap and a line 4 um away over 40 um", (200, 0, 210, 200), (214, 0, 217, 40)),
    ("two 4 um lines 2.5 um apart over 150 um", (300, 0, 304, 150), (306.5, 0, 310.5, 150)),
    ("a line of exactly 5 um and a line 3 um away over 100 um", (400, 0, 405, 200), (408, 50, 411, 150)),
    ("wide horizontal strap and a line 4.5 um above over 80 um", (0, 300, 300, 312), (50, 316.5, 130, 319.5)),
]


def main():
    parser = argparse.ArgumentParser(description="Write a TopMetal2 sample with known TM2.bR violations")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clean", action="store_true", help="move the offending lines out of reach")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_sample")
    layer = layout.layer(134, 0)
    expected = 0
    for index, (what, first, second) in enumerate(PAIRS):
        if arguments.clean and index in (0, 5):
            shift = 3.0 if index == 0 else 0.0
            lift = 3.0 if index == 5 else 0.0
            second = (second[0] + shift, second[1] + lift, second[2] + shift, second[3] + lift)
        elif index in (0, 5):
            expected += 1
        for x0, y0, x1, y1 in (first, second):
            top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))
        print(f"so_tm2_sample: {what}{' (moved clear)' if arguments.clean and index in (0, 5) else ''}")
    layout.write(arguments.out)
    print(f"so_tm2_sample: wrote {arguments.out}, {expected} pairs break TM2.bR")


if __name__ == "__main__":
    main()
