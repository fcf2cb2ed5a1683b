#!/usr/bin/env python3
"""Hold-buffer share: cells that hold repair inserted (named hold<N>, or any HB delay cell) over the area of every standard cell but fill, decap and taps."""

import argparse
import re

from layout import open_layout, report, run

LIMIT = 8.0
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"^HB\d")


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    arguments = parser.parse_args()

    layout, tap_master = open_layout(arguments.def_file)
    cell_area = hold_area = 0.0
    hold_count = 0
    for name, master in layout.components:
        if layout.is_block(master) or layout.is_physical_only(master) or layout.is_tap(master, tap_master):
            continue
        area = layout.area(master)
        cell_area += area
        if HOLD_NAME.match(name) or DELAY_CELL.match(master):
            hold_area += area
            hold_count += 1
    if cell_area == 0:
        return report("hold_buffer_share", False, "no standard cells in the layout")
    value = 100 * hold_area / cell_area
    figure = f"{value:.2f}% of cell area ({hold_count} cells, {hold_area:.1f} of {cell_area:.1f} um2)"
    return report("hold_buffer_share", value <= LIMIT, figure, f"at most {LIMIT:.0f}%")


if __name__ == "__main__":
    run("hold_buffer_share", check)
