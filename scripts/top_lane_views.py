#!/usr/bin/env python3
"""Provisional lane views for the top flow"""

import argparse
import pathlib

MICRONS = 1000
PERIOD = 8.5

# Ports, in the order they stand along their edge
NORTH = [("pix_data", 8, "input"), ("pix_valid", 1, "input"), ("pix_ready", 1, "output")]
SOUTH = [
    ("core_clk", 1, "input"),
    ("core_rst_n", 1, "input"),
    ("scan_en", 1, "input"),
    ("test_mode", 1, "input"),
    ("scan_in", 4, "input"),
    ("scan_out", 4, "output"),
    ("lane_id", 2, "input"),
    ("code_data", 32, "output"),
    ("code_valid", 1, "output"),
    ("code_last", 1, "output"),
    ("code_ready", 1, "input"),
    ("cfg_valid", 1, "input"),
    ("cfg_addr", 5, "input"),
    ("cfg_data", 24, "input"),
    ("ctl_start", 1, "input"),
    ("ctl_hold", 1, "input"),
    ("ctl_limit_en", 1, "input"),
    ("ctl_limit", 16, "input"),
    ("sts_frames", 16, "output"),
    ("sts_held", 1, "output"),
]

# Lane port budgets: setup at an input pin is the period less its budget,
# and an output is valid that long after the clock.
INPUT_BUDGET = {"pix_data": 4.0, "pix_valid": 4.0}
OUTPUT_BUDGET = {"pix_ready": 4.0}
OTHER_BUDGET = 4.5

# Scan pins meet the first and last flop of a chain, so they are timed as
# flop pins rather than by the functional budgets.
SCAN_SETUP = 1.0
SCAN_CLOCK_TO_OUTPUT = 1.5
RESET_RECOVERY = 0.5

# Fast corner: outputs and hold scaled from the slow figures
CORNERS = {
    "slow": {"name": "slow_1p08V_125C", "voltage": 1.08, "temperature": 125, "scale": 1.0, "hold": 0.30},
    "typ": {"name": "typ_1p20V_25C", "voltage": 1.20, "temperature": 25, "scale": 0.62, "hold": 0.22},
    "fast": {"name": "fast_1p32V_m40C", "voltage": 1.32, "temperature": -40, "scale": 0.42, "hold": 0.15},
}

SRAM_TABLE_WIDTH = 702.8
PIN_PITCH = 1.92
PIN_WIDTH = 0.20
PIN_DEPTH = 1.00
STRAP_WIDTH = 2.20
STRAP_PITCH = 75.6


def bits(ports):
    for name, width, direction in ports:
        for index in range(width):
            yield (f"{name}[{index}]" if width > 1 else name), name, direction


def snap(value, grid=0.005):
    return round(round(value / grid) * grid, 3)


def write_lef(path, width, height, north_x, north_layer, south_layer):
    lines = [
        "# Provisional abstract of menard_lane, written by scripts/top_lane_views.py",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO menard_lane",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN menard_lane 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    def pin(name, direction, layer, x, y0, y1):
        lines.extend([
            f"  PIN {name}",
            f"    DIRECTION {direction.upper()} ;",
            "    USE CLOCK ;" if name == "core_clk" else "    USE SIGNAL ;",
            "    PORT",
            f"      LAYER {layer} ;",
            f"        RECT {snap(x - PIN_WIDTH / 2):.3f} {y0:.3f} {snap(x + PIN_WIDTH / 2):.3f} {y1:.3f} ;",
            "    END",
            f"  END {name}",
        ])

    # Pixel pins, north edge
    for k, (name, _, direction) in enumerate(bits(NORTH)):
        pin(name, direction, north_layer, north_x + k * PIN_PITCH, height - PIN_DEPTH, height)

    # Other pins, south edge, centred in the gap between the table SRAMs
    south = list(bits(SOUTH))
    gap_centre = width / 2
    first = snap(round((gap_centre - (len(south) - 1) * PIN_PITCH / 2) / 0.48) * 0.48)
    if first < SRAM_TABLE_WIDTH or first + (len(south) - 1) * PIN_PITCH > width - SRAM_TABLE_WIDTH:
        raise SystemExit("south pins do not fit between the table SRAMs")
    for k, (name, _, direction) in enumerate(south):
        pin(name, direction, south_layer, first + k * PIN_PITCH, 0.0, PIN_DEPTH)

    # Supply straps on TopMetal1 over the whole height
    for net, use, offset in (("VDD", "POWER", 20.0), ("VSS", "GROUND", 20.0 + STRAP_PITCH / 2)):
        lines.extend([f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"])
        x = offset
        while x + STRAP_WIDTH < width - 10.0:
            lines.extend(["      LAYER TopMetal1 ;", f"        RECT {snap(x):.3f} 0.000 {snap(x + STRAP_WIDTH):.3f} {height:.3f} ;"])
            x += STRAP_PITCH
        lines.extend(["    END", f"  END {net}"])

    # Blockages on the lane's own routing layers
    lines.append("  OBS")
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        lines.extend([f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"])
    lines.extend(["  END", "END menard_lane", "", "END LIBRARY", ""])
    path.write_text("\n".join(lines))


def scalar(value):
    return f'values ("{value:.4f}") ;'


def write_liberty(path, corner, settings, width, height):
    scale = settings["scale"]
    name = f"menard_lane_{settings['name']}"
    out = [
        f"/* Provisional timing view of menard_lane, {settings['name']}, written by scripts/top_lane_views.py */",
        f"library ({name}) {{",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ns" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  pulling_resistance_unit : "1kohm" ;',
        '  leakage_power_unit : "1nW" ;',
        "  capacitive_load_unit (1, pf) ;",
        "  nom_process : 1 ;",
        f"  nom_temperature : {settings['temperature']} ;",
        f"  nom_voltage : {settings['voltage']} ;",
        "  slew_lower_threshold_pct_rise : 20 ;",
        "  slew_upper_threshold_pct_rise : 80 ;",
        "  slew_lower_threshold_pct_fall : 20 ;",
        "  slew_upper_threshold_pct_fall : 80 ;",
        "  input_threshold_pct_rise : 50 ;",
        "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
    ]
    widths = sorted({width_ for _, width_, _ in NORTH + SOUTH if width_ > 1})
    for w in widths:
        out.extend([
            f"  type (bus{w}) {{",
            "    base_type : array ;",
            "    data_type : bit ;",
            f"    bit_width : {w} ;",
            f"    bit_from : {w - 1} ;",
            "    bit_to : 0 ;",
            "    downto : true ;",
            "  }",
        ])
    out.extend([
        "  cell (menard_lane) {",
        f"    area : {width * height:.1f} ;",
        "    dont_use : true ;",
        "    dont_touch : true ;",
        "    is_macro_cell : true ;",
    ])

    def arcs(port, direction):
        if port == "core_clk":
            return ["      clock : true ;", "      capacitance : 0.0100 ;"]
        if port == "lane_id":
            return ["      capacitance : 0.0020 ;"]
        if port == "core_rst_n":
            # Release of the lane's reset synchronizer, as a flop reset pin
            return [
                "      capacitance : 0.0020 ;",
                "      timing () {",
                '        related_pin : "core_clk" ;',
                "        timing_type : recovery_rising ;",
                f"        rise_constraint (scalar) {{ {scalar(RESET_RECOVERY * scale)} }}",
                "      }",
                "      timing () {",
                '        related_pin : "core_clk" ;',
                "        timing_type : removal_rising ;",
                f"        rise_constraint (scalar) {{ {scalar(settings['hold'])} }}",
                "      }",
            ]
        if direction == "input":
            if port == "scan_in":
                setup = SCAN_SETUP
            else:
                setup = PERIOD - INPUT_BUDGET.get(port, OTHER_BUDGET)
            hold = settings["hold"]
            return [
                "      capacitance : 0.0020 ;",
                "      timing () {",
                '        related_pin : "core_clk" ;',
                "        timing_type : setup_rising ;",
                f"        rise_constraint (scalar) {{ {scalar(setup * scale)} }}",
                f"        fall_constraint (scalar) {{ {scalar(setup * scale)} }}",
                "      }",
                "      timing () {",
                '        related_pin : "core_clk" ;',
                "        timing_type : hold_rising ;",
                f"        rise_constraint (scalar) {{ {scalar(hold)} }}",
                f"        fall_constraint (scalar) {{ {scalar(hold)} }}",
                "      }",
            ]
        if port == "scan_out":
            valid = SCAN_CLOCK_TO_OUTPUT
        else:
            valid = PERIOD - OUTPUT_BUDGET.get(port, OTHER_BUDGET)
        return [
            "      max_capacitance : 0.3000 ;",
            "      timing () {",
            '        related_pin : "core_clk" ;',
            "        timing_type : rising_edge ;",
            f"        cell_rise (scalar) {{ {scalar(valid * scale)} }}",
            f"        cell_fall (scalar) {{ {scalar(valid * scale)} }}",
            f"        rise_transition (scalar) {{ {scalar(0.15 * scale)} }}",
            f"        fall_transition (scalar) {{ {scalar(0.15 * scale)} }}",
            "      }",
        ]

    for port, width_, direction in NORTH + SOUTH:
        if width_ > 1:
            out.extend([f"    bus ({port}) {{", f"      bus_type : bus{width_} ;", f"      direction : {direction} ;"])
        else:
            out.extend([f"    pin ({port}) {{", f"      direction : {direction} ;"])
        out.extend(arcs(port, direction))
        out.append("    }")
    out.extend(["  }", "}", ""])
    path.write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--width", type=float, default=1660.32)
    parser.add_argument("--height", type=float, default=529.2)
    parser.add_argument("--north-x", type=float, default=400.32, help="first pixel pin, from the lane's west edge")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    lef = args.out / "menard_lane.lef"
    print(f"top_lane_views: writing {lef} ({args.width} x {args.height} um)")
    write_lef(lef, args.width, args.height, args.north_x, "Metal2", "Metal2")
    for corner, settings in CORNERS.items():
        lib = args.out / f"menard_lane_{corner}.lib"
        print(f"top_lane_views: writing {lib}")
        write_liberty(lib, corner, settings, args.width, args.height)
    print("top_lane_views: done")


if __name__ == "__main__":
    main()
